r20: the ECO in two rounds, release run
=======================================

r17's worst setup path ran through ``wire20788``, a clkbuf_1 that the ECO's
electrical repair had put on a net it judged without parasitics, since the
ECO reads the extracted SPEF of the database it starts from and a new net
has none. The incremental route then gave that net 0.25 pF, and nothing was
timed after the route (review row D17). Commit ``b5f13e4`` makes the ECO
run in rounds (``ECO_ROUNDS``, two), each extracting its own starting
database at the three corners, and keeps buf_1 and clkbuf_1 out of the
repair. ``make signoff`` ran at seven threads on a clean clone of
``b5f13e4`` from 08:28 UTC, beside r19, and was not stopped or resumed.

Everything up to the main route equalled r17 (176 markers after 20 passes).

================================  =====================  =====================
ECO                               round 1                round 2
================================  =====================  =====================
setup on the extraction, before   -0.682 ns, TNS -5.174  -1.135 ns, TNS -9.570
slew, capacitance results         147, 16                51, 5
buffers, resized cells            55, 105                9, 16
setup endpoints repaired          21                     3
shift-mode delay cells            12                     2
nets routed again                 816                    165
diodes in the antenna rounds      660, 135               77, 40
antenna nets left                 9                      4
router markers at the end         523                    522
================================  =====================  =====================

Round 1 is r17's ECO with the two buffers kept out. Its result read
-1.135 ns on its own extraction, against -1.932 ns at r17's sign-off, and
round 2 repaired what its route had left.

Sign-off
--------

=====================================  =======================  ==========================
check                                  r17                      r20
=====================================  =======================  ==========================
setup, func, ss                        -1.932 ns, 14 endpoints  -0.094 ns, 5 endpoints
setup TNS                              -6.314 ns                -0.297 ns
hold, both modes, every corner         passes                   passes (+0.050 ns)
slew over 1 ns at ss                   427 pins                 247 pins
capacitance                            6 pins                   1 pin
antenna nets                           9                        4
routing: met4 shorts, NS_Metal         107, 45                  107, 45
DRC (m4.1, m4.2, m3.2)                 90, 4, 4                 90, 4, 4
LVS                                    1 short                  1 short
clk port skew at ss                    0.857 ns                 0.857 ns
IR drop VDD                            1.01%                    1.01%
idle power                             6.8%                     6.8% (5.838 / 86.115 mW)
=====================================  =======================  ==========================

The worst setup path is now ``u_reference_unit.swapped`` to the enable of a
fine clock-gate copy (``_195858__clone_2747/GATE``). The worst slew is
3.32 ns at ``_161022_/B2``, and the one capacitance result is the history
RAM's ``dout1[27]`` at 28.89 fF against 27.56 fF. The verdict::

  SIGNOFF FAIL cpm_detector (not signed off): 21 passed; failed: rebuilt; open:
  routing, antenna, drc, lvs, slack, clocks, electrical

rebuilt failed because the committed views were r17's. The views of r20
were written again with ``make handoff RUN=r20`` from its ``6_final.odb``
and committed, and `signoff run --only rebuilt` then passed 8 of 8 on them.
The flow's own final report read +0.12 ns at nominal RC.

The own checks: scan shift, four-state, the final floorplan check and idle
power pass. The clock report fails (clk 2.976 to 4.236 ns at ss, skew
1.261 ns, ff skew 0.571 ns) and the routed-DEF check fails (18,836 of
29,686 clock trunk shapes below met3). The full summary is in
``runs/r20/signoff_summary.txt``.

Not done: a further ECO round was not tried, and the slew pins were not
sorted by cause.
