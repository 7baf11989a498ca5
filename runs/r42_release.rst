r42: release run of c7ea4e2
===========================

``RUN=r42 THREADS=12 make signoff`` ran on a clean clone of ``b78605b``
from 21:34. The clone was fast-forwarded to ``c7ea4e2`` at 21:56, while the
clock-tree stage ran and before the route stage began. That commit changes
only the ECO target of the Makefile and adds ``flow/scripts/pin_patches.tcl``,
so the stages before the route stage had the same inputs in both commits,
and the route, ECO, GDS, hand-off and sign-off ran the scripts of
``c7ea4e2``. Trials r43 to r46 ran at three threads beside it, and the
ECO took 2 h 45 min against r41's 2 h 20 min.

.. code-block:: text

   SIGNOFF FAIL cpm_detector (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure, crossings, routing, power, ir, drc; open: antenna, electrical, rebuilt

Every failed group fails only on its pending row: rtl, structure,
crossings, equiv, gatesim, power and ir read the final netlist with the
antenna-buffer names of ``efe1aff`` and pass, and routing and drc pass with
the met4 patches of ``c7ea4e2``::

  [INFO FLW-1003] 6 met4 patches at macro pins
  fail pending/*: nothing fails under the pending row cpm_detector:drc: remove the row

The hand-off ran to its end for the first time since r33, and its views are
committed from this run. The open groups are antenna (one net), electrical
(62 slew pins) and rebuilt (the views committed before the run were r33's).

ECO
---

=====================  ====================  ====================  ====================
                       round 1               round 2               round 3
=====================  ====================  ====================  ====================
setup at the start     -0.236 ns             +0.023 ns             +0.025 ns
hold at the start      +0.096 ns             +0.078 ns             +0.083 ns
buffers by repair      105                   22                    4
nets routed again      1,778                 263                   58
diodes                 1,184 and 191         31 and 11             22 and 11
antenna buffers        53, 16, 9             4, 3, 1               1, 1, 1
router markers         7                     6                     6
=====================  ====================  ====================  ====================

The judgement of round 2 read setup +0.025 ns, hold +0.083 ns and 194 slew
pins, so round 3 ran, and its judgement read setup +0.033 ns, hold
+0.084 ns and 62 slew pins, the sign-off's figures. The last antenna buffer
of round 3 stood at addr0[5] of metric bank 1, a met3 pin in the middle of
the macro's north face on the core edge, and its net kept 5,002 against
2,956 (review row D36, margin routes in ``a84cdd4``, trial r45).

Results
-------

===========================  ==========================  ==========================
item                         r41 (ed42313)               r42 (c7ea4e2)
===========================  ==========================  ==========================
setup, hold (sign-off)       +0.048, +0.076 ns           +0.033, +0.075 ns
slew pins over 1 ns at ss    63, worst 1.302 ns          62, worst 1.296 ns
antenna nets                 2                           1
routing results              6 NS_Metal                  none
DRC results                  12 m4.1                     none
LVS                          passes                      passes
netlist checks               could not read the netlist  pass
static IR drop, worst rail   not run                     0.99% (17.8 mV)
router markers, main route   7                           7
clk skew, insertion at ss    0.717, 4.252 ns             0.709, 4.247 ns
clk skew, insertion at ff    0.294, 1.556 ns             0.289, 1.556 ns
clock trunk shapes below     19,466 of 30,469            19,472 of 30,468
met3 (routed-DEF check)
hand-off                     stopped (FLW-0963)          views written
===========================  ==========================  ==========================

The clock figures are from ``scripts/clock_report.tcl`` on the final
database with the hand-off's slow and fast extractions. The routed-DEF
check finds no shape on a reserved track, no signal on met5 and every padded
cell with its free site, and fails on the clock trunk shapes below met3
(review row D27). The longest is still the 543.42 um met2 segment of
``clknet_clock_launch_4816``.

Own checks
----------

The floorplan check of the final database, the scan shift simulation
through the eight chains (10,697 flip-flops, 1,337 or 1,338 a chain,
434 s) and the four-state simulation pass. Idle power is 6.9% of full load
(5.936 against 86.339 mW at tt_025C_1v80, on the hand-off's typical
extraction, with the activity on all 409,531 pins). The clock report fails
on skew and insertion delay at ss, and the routed-DEF check on the trunk
shapes below met3::

  idle 5.936 mW, full load 86.339 mW, ratio 6.9% (limit 15%)
  SCAN PASS
  FOURSTATE PASS: 160 samples, 40 LLRs, no unknown control output
  [ERROR FLW-0951] 19472 rule violations in build/flow/results/sky130hd/cpm_detector/base/6_final.def

The run ended at 03:04.
