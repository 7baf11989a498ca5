r33: release run of ff9f593
===========================

``RUN=r33 THREADS=7 make signoff`` ran on a clean clone of ``ff9f593`` from
09:18 to about 13:00. It is the first full run with the clock trunks routed first
in the detailed-route stage (review row D27) and the ECO's repair to margins
with drivers resized on the extraction (review row D28).

.. code-block:: text

   SIGNOFF FAIL cpm_detector (not signed off): 24 passed; failed: slack; open: routing, antenna, drc, electrical, rebuilt

==============================  =======================================  =======================================
item                            r29                                      r33
==============================  =======================================  =======================================
setup, ss, func                 +0.131 ns                                -0.068 ns on one endpoint
                                                                         (u_reference_unit.swapped to
                                                                         g_lane[1].ref_i[1])
hold                            +0.068 ns                                +0.081 ns
main-route markers              31                                       32 (19 met4 spacing, 13 NS_Metal)
routing results at sign-off     19 met4 spacing, 11 NS_Metal             16 met4 spacing (metric bank 1, west
                                                                         face), 12 NS_Metal
DRC                             22 m4.1, 5 m4.2                          24 m4.1, 1 m4.2
antenna                         2 nets (history RAM din0[6], din0[5])    3 nets: history RAM din0[11] on met4
                                                                         (9,873 against 9,738), metric bank 1
                                                                         addr0[8] and addr0[6] on met3
                                                                         (12,373 against 8,873 and 12,417
                                                                         against 10,785)
slew over 1 ns, ss              305 pins, worst 1.989 ns                 214 pins, worst 1.869 ns (ANTENNA_7227
                                                                         and u_forward_clock_gate SCE)
capacitance                     RAM0 dout0[10] in func, wire21028 in     wire21077 (218.2 fF) and wire21069
                                shift                                    (186.7 fF) in shift, none in func
clk skew, ss / ff               0.803 / 0.471 ns                         0.614 / 0.334 ns
clk insertion, ss               3.367 to 4.170 ns                        3.503 to 4.117 ns
trunk shapes below met3         19,398 of 30,206                         19,238 of 30,273, longest met1 387.32 um
idle power                      6.9%                                     6.9% (5.981 of 86.973 mW)
==============================  =======================================  =======================================

The skew fell by 0.19 ns with the trunks routed first, as trial r32 showed
after the main route. The project's own clock report reads +0.157 ns of
setup on its extraction of the same database, while the sign-off reads
-0.068 ns. That path was not read further in this session.

The two capacitance results in shift are clkbuf_2 wire buffers that the
second ECO round inserted (absent from the first round's output), each
driving SCE pins on a scan_en branch, the kind that trial r31 left at 1.67
and 1.59 ns.
No later round reads them on their routed wires. The spacing results moved
from bank 3's west face to bank 1's, on the same track 0.31 um from the face
(trial r36). The two antenna nets at bank 1 are nets that the second ECO round created,
each driven by one of its wire buffers.

Not run: ``signoff run --release``, since the verdict is FAIL.
