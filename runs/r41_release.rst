r39 and r41: release run of ed42313
===================================

Run r39 was ``make signoff`` of ``c22b246`` at twelve threads, stopped by
hand in placement once the ECO's judgement of its last round (record r38)
was committed. ``RUN=r41 THREADS=12 make signoff`` then ran on a clean clone
of ``ed42313`` from 16:32 to 20:39. It is the first full run with the met4
tracks blocked beside the bank faces, the ECO's antenna buffers, the cut
resistances in the ECO's extraction and the third ECO round on a miss.

.. code-block:: text

   SIGNOFF FAIL cpm_detector (not signed off): 17 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, slack; open: routing, antenna, drc, electrical, rebuilt

Two faults of the flow stopped part of the sign-off. The hand-off stopped on
the new obstructions beside the bank faces, which its abstract took for
reserved tracks:

.. code-block:: text

   [ERROR FLW-0963] obstruction on met4 at 983.790 1209.870 is not a reserved met4 track

The ECO's antenna buffers were named from the stem ``5_2_eco_1``, and a
Verilog name may not begin with a digit, so rtl, structure, crossings,
equiv, gatesim, power and ir could not read the final netlist, nor could the
scan shift and four-state simulations:

.. code-block:: text

   layout/final.v:120770: ERROR: syntax error, unexpected TOK_CONSTVAL

Commit ``efe1aff`` fixes both. The slack group fails only on its pending row,
since setup now passes.

ECO
---

=====================  ====================  ====================  ====================
                       round 1               round 2               round 3
=====================  ====================  ====================  ====================
setup at the start     -0.236 ns             +0.015 ns             -0.325 ns
hold at the start      +0.096 ns             +0.078 ns             +0.083 ns
buffers by repair      105                   22                    5
nets routed again      1,778                 266                   55
diodes                 1,184 and 191         34                    50 and 21
antenna buffers        53, 16, 7             5, 4, 3               3, 4, 4
router markers         7                     6                     6
=====================  ====================  ====================  ====================

The judgement of round 2 read setup -0.325 ns and 200 slew pins, 89 of
them at antenna diodes that the round added after its own repair. Round 3
ran on that, and its judgement read setup +0.048 ns, hold +0.082 ns and 63
slew pins, and the sign-off read the same setup slack and slew pins. The extra round closes
setup, and the diodes and routes of each last round still leave slew misses.

Results
-------

==============================  =======================================  =======================================
item                            r33                                      r41
==============================  =======================================  =======================================
setup, ss, func                 -0.068 ns on one endpoint                +0.048 ns
hold                            +0.081 ns                                +0.076 ns
main-route markers              32 (19 met4 spacing, 13 NS_Metal)        7 (NS_Metal)
routing results at sign-off     16 met4 spacing, 12 NS_Metal             6 NS_Metal
DRC                             24 m4.1, 1 m4.2                          12 m4.1
antenna                         3 nets                                   2 nets, antenna-buffer nets of round 3
                                                                         at addr0[5] of forward-metric RAM 0
                                                                         and metric bank 1 (met3)
slew over 1 ns, ss              214 pins, worst 1.869 ns                 63 pins, worst 1.302 ns
                                                                         (clock_region_4794/A)
capacitance                     2 pins in shift                          none
LVS                             passes                                   passes
clk skew, ss / ff               0.672 / 0.279 ns                         0.717 / 0.294 ns
clk insertion, ss               3.545 to 4.217 ns                        3.534 to 4.252 ns
trunk shapes below met3         19,238 of 30,273                         19,466 of 30,469, longest met1
                                                                         312.11 um
==============================  =======================================  =======================================

The clock figures of both runs are from ``scripts/clock_report.tcl`` with
the kit's maximum rules at ss and minimum rules at ff. For r41 they were read
after the run, on its final database with the SPEFs of a hand-off made with
``efe1aff``'s script, which ran to its end there (``FLW-1001``: 1,557
reserved track slots, 4 tracks beside macro faces left under the cover).
Excerpts are in ``r41/clock_report.txt``. The six NS_Metal results are the seven markers of trial
r36 less one: the clk0 pins of both forward-metric RAMs and of the history
RAM, and tied port-1 pins of the forward-metric RAMs (net23, net32, net36).
On r36's route, read with an odb script, each of these pins is reached by a
met4 wire centred on the macro's face line (x 2,453.18 um for forward-metric
RAM 1), so half of the wire lies inside the pin, and the layout check reads
the overlap as an m4.1 width result.

Not run or failed for the reasons above: the netlist checks of the
sign-off, the scan shift, the four-state simulation, the idle-power figure
and the hand-off views of r41. The committed views stay those of r33.
