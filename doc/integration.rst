Integration
===========

The ``cpm_detector`` block is delivered to the chip as a hard macro on
sky130hd with its seven SRAMs merged in. The chip sees a rectangle with signal
pins on its edges, supply pins on met5 straps, and every fourth met4 track
free for the chip's north-south buses outside the SRAMs. This document gives
what the chip needs to place, route, time, test and power the block. The
ports and registers are given in the interface specification.

Views
-----

Every view is written by ``make handoff`` from the final database of one run,
as the last flow step of ``make signoff``. The views go to ``build/handoff/``,
the small ones to ``build/handoff/views/``, each with a header naming its
generator, database and run. After a release run ``make handoff-commit``
copies the small views into ``handoff/``, where they are committed. The
sign-off compares each committed view but the manifest with the one just
built, so a rerun of the same commit must write them byte for byte. The
large views are listed with their sizes and SHA-256 sums in the manifest.

========================  ==================================  ========================================================
view                      file                                written by
========================  ==================================  ========================================================
abstract                  handoff/cpm_detector.lef            flow/scripts/handoff_views.tcl
pin order                 handoff/cpm_detector_pins.txt       flow/scripts/handoff_views.tcl
scan chain summary        handoff/cpm_detector_scan.txt       flow/scripts/handoff_views.tcl
timing models             handoff/cpm_detector_*.lib          flow/scripts/handoff_timing.tcl, one corner a session
constraints, both modes   handoff/cpm_detector_*.sdc          flow/scripts/handoff_timing.tcl
manifest                  handoff/cpm_detector_manifest.txt   scripts/handoff_package.sh
GDS, SRAMs merged         cpm_detector.gds.gz                 copy of the flow's 6_final.gds, rebuilt by ``make gds``
netlist                   cpm_detector.v                      write_verilog, cells without signal pins left out
netlist with supplies     cpm_detector_pg.v                   write_verilog -include_pwr_gnd, every cell
parasitics                cpm_detector_CORNER.spef            kit's max, nominal, min RC rules
scan chain order          cpm_detector_scan_chains.txt        flow/scripts/handoff_views.tcl
rule package              rules/                              scripts/handoff_package.sh
========================  ==================================  ========================================================

The run is named on the command line, and the database defaults to the flow's
final database::

  RUN=r52 make signoff
  make handoff RUN=r52
  make handoff HANDOFF_ODB=path/6_final.odb HANDOFF_GDS=path/6_final.gds RUN=r52
  make handoff-commit

The target reads the abstract back through OpenROAD's LEF reader and compares
it with the database (scripts/handoff_check_abstract.tcl). It stops on a
missing or changed pin, on a supply shape off met5, on an obstruction that
overlaps a pin or a reserved track, and on any part of the outline that is
neither obstructed nor free by rule. It also checks that the GDS has
``cpm_detector`` as its only top cell, the outline of the abstract and seven
SRAM instances with layout.

Outline and placement
---------------------

The die is 2871.32 um by 1914.88 um with its origin at the lower left corner,
and the core is inset 20.24 um east and west and 21.76 um south and north.
The abstract allows the R0 orientation only. The block is placed at an x that
is a multiple of 0.92 um and a y that is a multiple of 0.68 um, which keeps
its met2 and met4 pins and reserved tracks on the chip's tracks (met4 from
0.46 um at 0.92 um, met3 from 0.34 um at 0.68 um).

Pins
----

Signal pins lie on the die edge, met3 on the west and east edges and met2 on
the south edge. The north edge has no signal pin. The regions are fixed by
the floorplan, and the order within a region is chosen by the pin placer of
the run, so the order is taken from the pin order view (edge, place on the
edge, pin, direction, layer and centre).

==========  ===========================================================  ==========================================
edge        pins                                                         region
==========  ===========================================================  ==========================================
west        sample_tdata, sample_tvalid, sample_tready, sample_tuser,    within 200 um of mid-height
            sample_tlast
east        llr_tdata, llr_tvalid, llr_tready, llr_tuser, llr_tlast      within 150 um of mid-height
south       apb_*, presetn                                               west of the south metric banks
south       clk, pclk, rst_n                                             column between the south metric banks
south       test_mode, scan_en, scan_in, scan_out                        east of the south metric banks
==========  ===========================================================  ==========================================

On the south edge every region keeps 30 um from the SRAMs beside it. Each
edge lists its pins from south to north (west, east) or from west to east
(south) in the abstract and in the pin order view.

Port budgets and drivers
------------------------

The constraints of both modes are delivered as the block reads them, written
by write_sdc after they are read on the final database. Each input and output
delay is taken against the clock arrival at one register whose arrival lies
nearest the mean of its clock (``-reference_pin``), so the chip meets a
budget counted from the block's own clock arrival and not from its clock pin.
Every input is driven by a sky130_fd_sc_hd__buf_4 and every output carries
15 fF, with a 1.0 ns transition limit on the block.

==========================================  ======  =====  ========  ========
ports                                       clock   mode   max (ns)  min (ns)
==========================================  ======  =====  ========  ========
sample_tdata, _tvalid, _tuser, _tlast (in)  clk     func   5.2       0.0
sample_tready (out)                         clk     func   5.2       0.0
llr_tdata, _tvalid, _tuser, _tlast (out)    clk     func   6.5       0.0
llr_tready (in)                             clk     func   6.5       0.0
apb inputs and outputs                      pclk    func   9.0       0.0
scan_in (in), scan_out (out)                clk     func   6.5       0.0
every other port but clk and test_mode      clk     shift  16.0      0.0
rst_n, presetn to the reset logic           none    func   5.0       no hold
rst_n, presetn to the reset logic           none    shift  20.0      no hold
==========================================  ======  =====  ========  ========

test_mode and scan_en are held at 0 in functional mode by case analysis, and
test_mode at 1 in shift mode.

Clocks
------

=====  ==========  =====  ===================================================
clock  period      mode   relation
=====  ==========  =====  ===================================================
clk    13.021 ns   func   core clock, 76.8 MHz
pclk   20.0 ns     func   APB clock, asynchronous to clk
clk    40.0 ns     shift  scan clock, also clocks the APB registers
=====  ==========  =====  ===================================================

clk and pclk are asynchronous. The settings and status cross by a handshake,
each direction bounded by one period of the receiving clock with no hold
requirement, so the chip may derive the two clocks from any sources. pclk is
not used in shift mode.

The clock tree inside the block is built and propagated. The timing models
carry the insertion delay in their arcs with the source latency set to 0, so
the chip adds only the latency up to the block's clock pins.

The insertion delay that the chip must balance against, over every register
and SRAM clock pin of the final database of run r52, with the hand-off SPEF
of each corner (``scripts/clock_report.tcl``):

=====  ============  ========  =========  ========  =========
clock  corner        min (ns)  mean (ns)  max (ns)  skew (ns)
=====  ============  ========  =========  ========  =========
clk    ss_100C_1v60  3.548     3.871      4.278     0.730
clk    ff_n40C_1v95  1.262     1.390      1.520     0.258
pclk   ss_100C_1v60  2.544     2.685      2.753     0.209
pclk   ff_n40C_1v95  0.891     0.937      0.962     0.071
=====  ============  ========  =========  ========  =========

The SRAM clock pins lie between 0.32 ns before and 0.25 ns after the clk
mean at ss. Skew at ss and insertion delay miss the block's limits (0.6 ns
and 3.5 ns).

Resets and first access
-----------------------

rst_n and presetn are asserted asynchronously and released through a
two-stage synchronizer on their own clock. The recommended sequence is:

1. Hold rst_n and presetn low with clk and pclk running.
2. Release presetn. apb_ready stays low for two pclk cycles after the release,
   and a transfer whose setup phase is sampled at one of the first two rising
   pclk edges is held by two wait states or one.
3. Release rst_n. sample_tready and llr_tvalid are low for the two cycles
   after the release.
4. Write the settings if other than the reset values. A written value
   reaches the core within 400 ns at the rated clocks (LOAD_PENDING in
   STATUS). sample_tready stays low until the core holds a complete set
   (CONFIG_LOADED in STATUS), which at the rated clocks is within 300 ns of
   the later of the two releases.
5. Offer the first sample of a burst with sample_tuser high.

The outcome of each reset alone is given in the interface specification
(Resets). The register map is in the interface specification (Registers).

Scan
----

The flow replaces every flip-flop by a scan flip-flop and stitches eight
chains from scan_in[i] to scan_out[i], balanced to within one flip-flop.
Each chain starts at a buffer beside its scan_in port and ends on a flip-flop
of clk, so scan_out is timed against clk alone in both modes.
test_mode is held at 1 for the whole test. It routes clk to the APB
registers, bypasses both reset synchronizers and lets scan_en open every
clock gate. rst_n and presetn then drive the reset pins directly, so they
must change only while clk is stopped, and their shift-mode budgets carry no
hold check. scan_en at 1 selects shift. Shift and capture both run on clk at
40 ns (25 MHz).

The flow writes no chain order file. ``make handoff`` traces every chain in
the database from its scan_in port through the SCD pins and writes the order
(chain, place, instance) and a summary with each chain's length and end
flip-flops. A chain that does not end at its scan_out port stops the target.

Power
-----

The block has one supply pair, VDD at 1.8 V and VSS, and both are pins on the
met5 straps. The straps are 1.6 um wide and run east to west across the core
in pairs 3.4 um apart at a pitch of 102.76 um, one set of pairs counted from
the south core edge and one from the north edge. They end at the core edge,
20.24 um inside the die, and are fed at both ends. met5 carries nothing else.

==========================  ==================================================
load                        figure
==========================  ==================================================
SRAMs                       6 mW each, 42 mW for the seven
standard cells, full load   86.762 mW at tt_025C_1v80, final netlist with
                            its SPEF (run r52, scripts/idle_power.sh)
standard cells, idle        6.273 mW (7.2%, limit 15%), same netlist
static IR drop, VDD         0.99% (17.9 mV) worst, at metric bank 2's supply
                            pins (1,192.7, 363.5 um), 76 source points
static IR drop, VSS         0.98% (17.7 mV) worst, at metric bank 2's ground
                            pins (1,192.7, 363.5 um), 76 source points
==========================  ==================================================

The power figures replay the bench's workload into the final netlist, with
the full-load window from 658.6 to 133,899.7 ns and the idle window (no
burst, clocks running) from 156,476.2 to 176,476.2 ns, and the activity
annotates all 415,535 pins. The IR figures are from the sign-off of run r52
with 6 mW per SRAM. The chip must hold its own share of the 3% limit on each
rail above the block's pins.

Reserved tracks and rules
-------------------------

Every fourth met4 track is kept free for the chip, at x = 0.46 um + 3.68 k um
in block coordinates, over the whole height of the die outside the SRAM
outlines. The block's router sees each as an obstruction one wire (0.3 um)
wide, so no block metal lies within 0.45 um of a reserved track's centre.
The met4 straps of the block's grid lie midway between reserved tracks, at a
pitch of 29.44 um. The other rules of the build are:

- cells with five or more signal pins, scan flip-flops included, and the tie
  cells have one free site on each side;
- clock nets from the root to the last buffer level route on met3 and met4
  apart from pin access (MIN_CLK_ROUTING_LAYER met3);
- signals route on met1 to met4 and met5 carries only the supply straps.

The rule package in ``build/handoff/rules/`` holds the build's own scripts
(padding.tcl before global and detailed placement, reserved_tracks.tcl after
the power grid, layers.tcl before global routing, with the layer settings in
rules.env), the edited SRAM LEFs, and the routed-DEF check with a wrapper
that runs it on any routed DEF of the block::

  cd build/handoff/rules
  FLOW_HOME=/path/to/OpenROAD-flow-scripts ./handoff_rules.sh routed.def

The wrapper reads the kit's LEFs from ``$FLOW_HOME/platforms/sky130hd`` (or
``PLATFORM_DIR``) and the SRAM LEFs beside it, or those named after the DEF.
The check counts shapes on reserved tracks, clock trunk shapes below met3
away from pins, signal shapes on met5 and padding sides short of one site,
and fails if any count is not zero.

Abstract
--------

The abstract has the true outline, every signal pin with its own shape, and
VDD and VSS with every met5 strap as a port shape. The obstructions are:

=====  ========================================================================
layer  obstruction
=====  ========================================================================
li1    whole outline
met1   whole outline
met2   whole outline apart from each pin with one met2 spacing around it
met3   whole outline apart from each pin with one met3 spacing around it
met4   whole outline apart from the reserved tracks outside the SRAMs, each
       kept free 0.45 um either side of its centre
met5   none, as the block holds nothing on met5 but the supply pins
=====  ========================================================================

The chip's router reaches a signal pin only from outside the die edge, may
run met4 wires on the reserved tracks across the block, and may route met5
between the straps. A met4 bus on a reserved track can drop no via into the
block, as met3 is obstructed under it.

Timing models and parasitics
----------------------------

The Liberty models are written by write_timing_model for the functional mode
at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, one corner to a session. With
several corners loaded the model of the fast corner takes the slow delays and
hides the hold checks. The constraints are the functional SDC without its
set_driving_cell, so the driver's delay is not counted into every arc, and
with the source latency set to 0. The SRAMs have a typical view only, which
is used at every corner under the flow's name for that corner.

Each corner has its own SPEF, extracted with the kit's maximum RC rules for
ss_100C_1v60, nominal for tt_025C_1v80 and minimum for ff_n40C_1v95, and
each model reads the SPEF of its corner. Setup is to be checked at
ss_100C_1v60 and hold at ff_n40C_1v95.

Open items
----------

- These views are those of run r52, which is not signed off. Setup
  (+0.062 ns at ss) and hold (+0.078 ns at ff) pass, and the routing check,
  DRC and LVS pass. The clock skew at ss and the insertion delay above
  miss the block's limits. The models carry the block's own slack at each
  corner.
- The pins carry no antenna values (ANTENNAGATEAREA, ANTENNADIFFAREA) in the
  abstract, so the chip's antenna check sees no gate behind them.
- The routed block has no antenna net, and slew over 1 ns at 3 pins at
  ss, the worst 1.189 ns at the end of a clk trunk (run r52).
- The SRAM Liberty is typical at every corner, and the constraints derate its
  delays by 10% either way instead.
- The port budgets name a register pin of the block (``-reference_pin``) and
  are meant for the block's netlist. A chip that times the block from its
  model budgets its ports from the block's clock pins instead.

Figures of the delivered run
----------------------------

.. image:: abstract.png

The abstract of r52 as written by ``make handoff``.

====================================  ==============================================================
item                                  value
====================================  ==============================================================
run and commit                        r52, ``RUN=r52 make signoff`` from ``236fe08``
database                              6_final.odb of r52
GDS size, raw and compressed          182,199,406 and 24,114,648 bytes
signal pins, west, south, east        36, 103, 20
met5 straps, VDD and VSS              38 and 38
obstruction rectangles, met2 to met4  207, 59, 1,558
reserved track segments               1,557 at x = 0.460 + 3.680 k um, outside the SRAMs
scan chain lengths                    four of 1,339 and four of 1,338
SPEF size                             about 145 MB at each corner
====================================  ==============================================================
