r29: ECO with the spare capacity released, through sign-off
============================================================

``RUN=r29 make signoff`` ran at seven threads on a clean clone of commit
``b7b9020`` from 03:04 UTC, with no stop or resume. Against r26 it changes
only the ECO, which now sets every global-routing layer adjustment to zero
before its incremental routes (``25c05c8``, review row D25, trial r28).

Flow
----

The databases up to the main detailed route are byte for byte those of r26
(3_place.odb, 4_cts.odb and 5_2_drt.odb have the same checksums), so the
placement, the clock tree, the global route with no overflow and the 31
markers after 20 passes are r26's figures. The ECO repeats trial r28 at seven
threads:

===================================  ======================  ======================
ECO                                  r26                     r29
===================================  ======================  ======================
round 1, setup on extraction         -0.829 ns               -0.829 ns
round 2, setup on extraction         -2.187 ns               -0.044 ns
nets routed again in round 2         247                     110
distinct markers after the ECO       30                      30
antenna nets after the ECO           0                       2
===================================  ======================  ======================

Sign-off
--------

``SIGNOFF FAIL`` with 24 checks passed::

  FAIL  antenna      0 of 1 items passed
        fail nets: 2 nets break an antenna rule: net13701 on met4 at u_reference_unit.u_history_ram.u_sram/din0[6] (ratio 10515.07, at most 10433.24), net20688 on met4 at u_reference_unit.u_history_ram.u_sram/din0[5] (ratio 8960.13, at most 8720.36)
  FAIL  slack        45 of 46 items passed
        fail pending/*: nothing fails under the pending row cpm_detector:slack: remove the row
  SIGNOFF FAIL cpm_detector (not signed off): 24 passed; failed: antenna, slack; open: routing, drc, electrical, rebuilt

=====================================  =========================  =========================
check                                  r26                        r29
=====================================  =========================  =========================
setup, func, ss                        -1.275 ns, 31 endpoints    +0.131 ns
hold, worst of both modes and corners  +0.074 ns                  +0.068 ns
antenna nets                           0                          2
routing: met4 spacing, NS_Metal        16, 11                     19, 11
DRC: m4.1, m4.2                        22, 4                      22, 5
slew over 1 ns at ss                   440 pins                   305 pins
capacitance at ss, func                1 pin                      1 pin
capacitance at ss, shift               3 pins                     1 pin
IR drop, VDD and VSS                   0.98%, 0.97%               0.98%, 0.97%
LVS                                    passes                     passes
=====================================  =========================  =========================

Setup closes, so the slack row goes. The worst setup path runs from
``u_branch_metric_unit.step[1]`` to ``g_lane[1].u_lane.ref_i[2]``, and the
worst hold is +0.068 ns at ff in both modes.

The two antenna nets end at data pins of the history RAM's west face, and
each already carries diodes from the first round (``net13701`` has 43), to
which repair_antennas adds none (``GRT-0243``). They miss by 0.8% and 2.8%.

The worst slew is 1.989 ns on ``net11294``, whose detour comes from the main
route (trial r31). Capacitance fails at ``u_forward_metric_ram0.u_sram``
dout0[10] (28.39 fF against 27.56 fF) in the functional mode and at
``wire21028`` (197.5 fF against 181.3 fF), a buffer on a scan_en branch, in
the shift mode. The routing check keeps 19 met4 spacing results between the
west face of metric bank 3 and ``net111`` at x 1,620.9 um and 11 NS_Metal
results on the SRAM face lines, three of them on SRAM clock nets. The DRC
results lie at the same points. Rebuilt compared the views of r26, and the
views of r29 are committed now. Mutants passed with the same survivors.

Own checks
----------

The clock report on the final database with 6_final.spef::

  pclk   slow       143    2.493    2.586    2.623    0.130
  clk    slow     10562    3.367    3.768    4.170    0.803
  clk    fast     10562    1.282    1.466    1.753    0.471

The routed-DEF check finds no shape on a reserved track, no signal on met5
and every padded side free, and 19,398 of 30,206 clock trunk shapes below
met3 (review row D27, trial r30). The final floorplan check and the scan
shift through the eight chains (10,697 flip-flops, lags spread by one)
passed. The four-state simulation passed. Idle power read 5.967 mW against
86.773 mW at full load (6.9%, every one of 408,594 pins annotated from
6_final.spef). The run ended at 07:44 UTC, 4 hours 40 minutes after its
start, beside trials at eight threads, with 9 of its steps passed and cts,
route, signoff, routed and clock failed. The cts and route steps fail on
the clock report and the routed-DEF check that close them.
