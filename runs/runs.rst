Runs
====

Every run of the flow that decided something is listed here, with its
record. Slack is at ss_100C_1v60 with placement parasitics unless the stage
says otherwise, hold at ff_n40C_1v95 with ideal clocks before the clock tree.
Area is standard-cell area in the database at that stage.

=====  ==========  =======================================  ===========  ==========  =======  =========  ========  ==========  ====================
run    commit      netlist and change                       stage        WNS (ns)    TNS      hold (ns)  overflow  DRC         area (mm2)
=====  ==========  =======================================  ===========  ==========  =======  =========  ========  ==========  ====================
r01    166e459     kept hierarchy, 129,328 cells, LANES 3   placement    +0.657      0        +0.105     not run   not run     0.934 (48.1% util)
r02    166e459     flat, 106,275 cells, same die            placement    +0.76       0        not read   not run   not run     0.853 (47%)
r03    see README  flat, 45% die 2871.32 x 1914.88 um        placement    +0.521      0        +0.125     not run   not run     0.850 (48.3%)
=====  ==========  =======================================  ===========  ==========  =======  =========  ========  ==========  ====================

Records: ``r01_hierarchical.rst``, ``r02_flat.rst``, ``r03_placement.rst``.

Own checks
----------

The four-state simulation (``scripts/fourstate.sh``, Icarus with the kit's
cell models) runs the synthesized netlist of r03 from an unknown power-up
state, SRAM contents included, through a 40-symbol burst on the reset
settings. No control output was unknown after reset and all 40 LLR transfers
were known (56 s). With the reset pin of the core's CONFIG_LOADED register
tied off in a scratch copy of the netlist, sample_tready stays unknown and
the script fails.
