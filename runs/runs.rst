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
r03    9f57a86     flat, 45% die of 2871.32 x 1914.88       placement    +0.521      0        +0.125     not run   not run     0.850 (48.3%)
r04    88b0cca     r03 placed database, route alone         global rt.   not read    -        -          8         not run     -
r05    88b0cca     scan chains, clock tree, repair          clock tree   -0.001      -0.001   +0.040     8         not run     not read
r06    22b1543     history RAM at y 694.02, route alone     global rt.   not read    -        -          5         not run     -
r07    22b1543     port and SRAM clock buffers (r03 place)  clock tree   +0.005      0        -0.041     not run   not run     not read
r08    88b0cca     r05 routed in detail, 64 passes          detail rt.   not read    -        -          8         554 (DRT)   not read
r09    22b1543     make signoff on a clean clone            detail rt.   -0.0004     -0.0004  +0.145     276       559 (DRT)   not read (50.2%)
r10    903609b     make signoff end to end, GDS             sign-off     -1.185      -5.376   -0.127     276       559 (DRT)   0.965 (50.5%)
r11    6852113     keep on flops, -nordff, pins on met3     global rt.   -2.215      -413.6   not read   1,000     not run     0.868 (48.7%)
r12    6852113     r11 with routability-driven placement    global rt.   -0.711 pl.  -        not read   3,431     not run     0.873 (48.8%)
r13    6852113     r11 netlist, r10 macro heights           global rt.   not read    -        -          230       not run     not read
r14    6852113     designed clock tree on r11 placement     clock tree   +0.175      0        +0.148     not run   not run     not read
r15    bf6c6c2     release run, ECO of 1cc317c              sign-off     -2.876      -8.071   passes     593       201 (DRT)   52.3% final
r16    8cb5eaa     unit gates at the launch point           global rt.   -2.823      -364.3   not read   1,091     not run     not read
r17    0a4d1cf     density 0.60, ECO of c1c2df6             sign-off     -1.932      -6.314   passes     682       176 (DRT)   48.5% placed
r18    ed42301     r17 from a clean clone, stopped in ECO   ECO          -0.682 ext  -5.174   +0.039     682       176 (DRT)   48.5% placed
r19    0e1fdb6     r17's flow from a clean clone            sign-off     -1.932      -6.314   passes     682       176 (DRT)   48.5% placed
r20    b5f13e4     ECO in two rounds, release run           sign-off     -0.094      -0.297   passes     682       176 (DRT)   48.5% placed
r21    d54f922     trims on the complete tree (r17 place)   clock tree   +0.247      0        +0.145     not run   not run     not read
r22    d54f922     shared SRAM tie nets, r21's tree         global rt.   -1.094      -        +0.132     652       154 (DRT)   not read
r23    a2d465d     r22's flow, release run                  sign-off     +0.059      0        +0.037     652       154 (DRT)   0.970 final
r24    08e9c40     SRAM pins on met3 tracks                 detail rt.   +0.008      0        +0.110     0         24 (DRT)    not read
r25    bb29c25     early registers delayed (r24 place)      clock tree   +0.042      0        +0.110     not run   not run     not read
r26    c4ee2c6     chains end on clk flops, release run     sign-off     -1.275      -26.95   +0.074     0         31 (DRT)    0.972 final
r27    c4ee2c6     trim choice trials (r26 place)           clock tree   +0.027      0        +0.104     not run   not run     not read
r28    c4ee2c6     ECO capacity released (r26 route)        ECO          +0.134 ext  0        +0.070     not run   30 (DRT)    not read
r29    b7b9020     ECO capacity released, release run       sign-off     +0.131      0        +0.068     0         31 (DRT)    0.971 final
r30    b7b9020     trunk guides without iterations (r26)    detail rt.   not read    -        -          0         419 (DRT)   not read
r31    b7b9020     ECO to margins, on extraction (r26)      ECO          +0.047 ext  0        +0.089     not run   11 (DRT)    not read
r32    238393e     trunks routed first, lifted (r26 route)  detail rt.   not read    -        -          0         32 (DRT)    not read
r33    ff9f593     trunks first, ECO on extraction          sign-off     -0.068      -0.068   +0.081     0         32 (DRT)    0.974 final
r34    ff9f593     antenna buffers, diode round (r29)       ECO          not read    -        -          not run   30 (DRT)    not read
r35    ff9f593     antenna buffers, check each round        ECO          not read    -        -          not run   30 (DRT)    not read
r36    ff9f593     met4 tracks blocked at bank faces        detail rt.   not read    -        -          0         7 (DRT)     not read
r37    6145257     release run, stopped by hand             clock tree   not read    -        -          not run   not run     not read
r38    fe0d4b4     cut resistances in the extraction        global rt.   not read    -        -          not run   not run     not read
r39    c22b246     release run, stopped by hand             placement    not read    -        -          not run   not run     not read
r40    ff9f593     trims chosen on r33's extraction         sign-off db  not read    -        -          -         -           -
r41    ed42313     judged third ECO round, release run      sign-off     +0.048      0        +0.076     0         7 (DRT)     0.976 final
r42    c7ea4e2     met4 pin patches, release run            sign-off     +0.033      0        +0.075     0         7 (DRT)     0.975 final
r43    c7ea4e2     met4 patches at SRAM pins, r41 db        final db     not read    -        -          -         0 NS (DRT)  -
r44    b78605b     antenna repairs on r41's ECO database    ECO db       not read    -        -          -         6 (DRT)     -
r45    a84cdd4     met1 margin routes, r41's ECO database   ECO db       not read    -        -          -         6 (DRT)     -
r46    9eb3882     relays on clk trunks beyond 1,000 um     clock tree   +0.031      0        +0.094     not run   not run     not read
r47    c0a7794     met1 margin routes, release run          sign-off     +0.032      0        +0.075     0         7 (DRT)     0.975 final
r48    c0a7794     clk trees of seven stages, variant e     clock tree   +0.038      0        +0.136     not run   not run     not read
r49    a4c8862     clock trunks routed in detail alone      detail rt.   not read    -        -          -         0 (trunks)  -
r50    a8b6bd6     views of r47 committed, release run      sign-off     +0.032      0        +0.075     0         7 (DRT)     0.975 final
r51    a8b6bd6     ECO step for nets over the limits        ECO db       +0.109      0        +0.085     -         6 (DRT)     -
r52    236fe08     mended start rule, release run           sign-off     +0.062      0        +0.078     0         7 (DRT)     0.981 final
=====  ==========  =======================================  ===========  ==========  =======  =========  ========  ==========  ====================

Records: ``r01_hierarchical.rst``, ``r02_flat.rst``, ``r03_placement.rst``,
``r04_global_route.rst``, ``r05_clock_tree.rst``, ``r06_history_ram.rst``,
``r07_clock_tree.rst``, ``r08_detailed_route.rst``, ``r09_release.rst``, ``r10_release.rst``,
``r11_pin_tracks.rst``, ``r11_pin_access.rst``, ``r12_routability.rst``,
``r13_macro_heights.rst``, ``r14_clock_tree.rst``, ``r15_release.rst``,
``r16_release.rst``, ``r17_density.rst``, ``r19_release.rst``,
``r20_release.rst``, ``r21_clock_balance.rst``, ``r22_global_route.rst``,
``r23_release.rst``, ``r24_pin_tracks.rst`` (r24 and r25),
``r26_release.rst``, ``r27_clock_balance.rst``, ``r28_eco_capacity.rst``,
``r29_release.rst``, ``r30_clock_trunk_guides.rst``,
``r31_eco_electrical.rst``, ``r32_clock_trunks.rst``, ``r33_release.rst``,
``r34_antenna_buffers.rst`` (r34 and r35), ``r36_face_tracks.rst``,
``r38_global_route.rst`` (r37 and r38), ``r40_trim_choice.rst``,
``r41_release.rst`` (r39 and r41), ``r42_release.rst``, ``r43_pin_patches.rst``,
``r44_antenna_trials.rst`` (r44 and r45), ``r46_clock_relays.rst``,
``r47_release.rst``, ``r48_clock_stages.rst``, ``r49_trunk_detail_route.rst``,
``r50_release.rst``, ``r51_eco_slew_mending.rst``, ``r52_release.rst``.

Own checks
----------

The four-state simulation (``scripts/fourstate.sh``, Icarus with the kit's
cell models) runs the synthesized netlist of r03 from an unknown power-up
state, SRAM contents included, through a 40-symbol burst on the reset
settings. No control output was unknown after reset and all 40 LLR transfers
were known (56 s). With the reset pin of the core's CONFIG_LOADED register
tied off in a scratch copy of the netlist, sample_tready stays unknown and
the script fails.

The idle-power check (``scripts/idle_power.sh``) replays the bench's
workload, recorded at the RTL's ports, into the placed netlist of r03 with
scan chains stitched, one SAIF file for each window, and has OpenROAD report
standard-cell power at tt_025C_1v80 with placement parasitics. The replay's
outputs matched the recording at every clock.

============  ======================  ==========  ==================
window        time (ns)               power (mW)  pins annotated
============  ======================  ==========  ==================
full load     658.6 to 133,899.7      41.583      369,551 of 369,551
idle          156,476.2 to 176,476.2  0.904       369,551 of 369,551
============  ======================  ==========  ==================

Idle power is 2.2% of full load against the limit of 15%. The figure has no
clock tree yet, so it is optimistic, and it must be read again on the routed
netlist. The SRAM macros, which the target leaves out, drew 13.4 mW at full
load and 11.5 mW in idle. With the idle window replaced by a second
full-load window the ratio is 87.2% and the script fails.
