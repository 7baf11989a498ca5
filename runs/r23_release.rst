r23: shared tie nets and the balanced tree through sign-off
===========================================================

``RUN=r23 make signoff`` ran at seven threads on a clean clone of commit
``a2d465d`` from 15:21 UTC, with no stop or resume. It carries the two
changes that r22 had taken only to the main detailed route: the shared tie
nets of the SRAM faces (``6be58c5``) and the trims chosen again on the
complete tree with delay cells for early port registers and SRAM clock pins
(``d54f922``). Everything up to the main route equalled r22 (clk skew 0.699
ns at ss after the tree, overflow 652, 154 markers after 20 passes).

ECO
---

==============================  ======================  ======================
ECO                             round 1                 round 2
==============================  ======================  ======================
setup on the extraction         -1.414 ns, TNS -22.491  -0.010 ns, TNS -0.010
buffers inserted                63                      14
shift-mode delay cells          5                       0
nets routed again               1,164                   198
diodes in the antenna rounds    636, 148                93, 29
distinct router markers         154                     152
antenna nets left                                       4
==============================  ======================  ======================

The router's own counts at the end of each round were 451 and 455. The
detailed-route report lists every marker once for each ``detailed_route``
call of the session, and the distinct markers number 154 and 152. The same
holds for r20, whose 522 are 174 distinct markers (its main route 176), so
the ECO's routes and diodes have added no marker in either run. Commit
``0714cdb`` makes the ECO print the distinct count (``FLW-0984``).

Sign-off
--------

``SIGNOFF FAIL`` with 21 checks passed, against 21 in r20::

  FAIL  crossings    12 of 14 items passed, 190 s
  FAIL  slack        45 of 46 items passed, 620 s
        fail pending/*: nothing fails under the pending row cpm_detector:slack: remove the row
  FAIL  clocks       13 of 14 items passed, 857 s
        fail pending/*: nothing fails under the pending row cpm_detector:clocks: remove the row
  FAIL  lvs          11 of 12 items passed, 1427 s
        fail pending/*: nothing fails under the pending row cpm_detector:lvs: remove the row
  SIGNOFF FAIL cpm_detector (not signed off): 21 passed; failed: crossings, lvs, slack, clocks, rebuilt; open: routing, antenna, drc, electrical

Slack, clocks and LVS now pass in full and fail only on their pending rows,
which are removed. The rebuilt check compared the views of r20 that were
committed, and the views of r23 are committed now.

=====================================  =========================  =========================
check                                  r20                        r23
=====================================  =========================  =========================
setup, func, ss                        -0.094 ns, 5 endpoints     +0.059 ns
hold, worst of both modes and corners  +0.050 ns                  +0.037 ns (shift, ff)
clk port skew at ss                    0.857 ns, 1 register       0.245 ns, none over
LVS                                    1 short (addr1[6], [7])    passes
slew over 1 ns at ss                   247 pins                   209 pins
capacitance at ss                      1 pin                      2 pins
antenna nets                           4                          4
routing: met4 shorts, NS_Metal         107, 45                    92, 44
routing: met4 and met3 spacing         13, 5                      8, 4
DRC: m4.1, m4.2, m3.2                  90, 4, 4                   88, 4, 3
IR drop, VDD and VSS                   1.01%, 0.99%               1.01%, 1.00%
=====================================  =========================  =========================

The 209 slew pins are 65 antenna diode pins, 57 buffer inputs, 35 SCE pins
of clock-gate copies and 52 others (worst ``u_branch_metric_unit.first``
RESET_B and ``place15476/A``, 1.665 ns). The capacitance results are a
repair buffer (``wire20972/X``, 193.4 fF against 181.3 fF) and the history
RAM's ``dout1[21]`` (29.78 fF against 27.56 fF). The electrical check also
found ``scan_in[4]`` and ``scan_in[7]`` wired to their first flip-flop with
no buffer, which r20 did not report. Mutants passed with 27 of 30 and 14 of
20 caught. The survivors are ``read0_issued`` of metric bank 3 and of
forward-metric RAM 0 stuck at 1 and ``u_metric_queue.busy`` never reset,
which the bench does not yet detect.

The crossings check failed because placement now ends scan chain 2 on the
apb reset synchronizer's release flip-flop instead of an apb register. With
the entry naming that flip-flop (commit ``dccd545``), ``signoff run --only
crossings`` on r23's netlist passed 14 of 14.

Own checks
----------

The clock report on the final database with 6_final.spef::

  pclk   slow       143    2.197    2.775    2.884    0.688
  clk    slow     10562    3.419    3.828    4.164    0.745  u_forward_metric_ram0.u_sram/clk0 / ...rdata1[21]
  clk    fast     10562    1.316    1.477    1.645    0.329

The clk skew fell from 1.261 to 0.745 ns at ss and from 0.571 to 0.329 ns
at ff, with the insertion delay at 4.164 ns. Forward-metric RAM 0's clock
pin is now the earliest sink, 0.408 ns before the mean, against 0.043 ns
at the clock-tree stage, where it was too close to the mean for a delay
cell, so the placement parasitics of that stage did not foresee its routed
wire. The routed-DEF check found
18,671 of 29,564 clock trunk shapes below met3 and nothing on reserved
tracks or met5. The scan shift, four-state and final floorplan checks
passed, and idle power read 5.943 mW against 86.119 mW at full load (6.9%,
every one of 408,173 pins annotated from 6_final.spef; r20: 6.8%).

Not done here: the SRAM pin heights and the early-register delays that
followed this run (``runs/r24_pin_tracks.rst``) have not been through an ECO
or sign-off.
