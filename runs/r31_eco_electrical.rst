r31: ECO repair to margins and on the extraction
=================================================

Trial r28 ended its two ECO rounds with 277 instance pins on 33 nets over
the 1.0 ns slew limit on the project's extraction (its record gives 279 with
two port pins). Most were nets between 1.00 and 1.12 ns that the ECO's
repair_design had passed, since it judges a net by its Steiner tree, which
reads short of the routed wire. Others were nets that the repair never saw
as failing: ``net11294`` (four pins in a 629 um box, 1.99 ns) runs far
beyond its Steiner tree, and the port net ``test_mode`` (1.21 ns) is held
constant by case analysis in both modes, so it was never repaired.

Change
------

The ECO now lifts the case value of test_mode with that of scan_en for the
electrical repair, runs repair_design with a slew and a capacitance margin
of 10%, and then reads the slew and capacitance violators again with the
extracted parasitics still loaded. The driver of every signal net left on
that list takes the next drive strength of its cell, which also makes the
global router route the net again (``FLW-0987``).

Trial
-----

The trial ran ``make eco`` (two rounds, each with its own extraction at three
corners) on r26's routed database, 5_2_drt.odb of commit ``c4ee2c6``, which
r29 rebuilds unchanged, at eight threads with the change in the working tree.
The output of the second round was extracted at the slow and fast corners
with the kit's maximum and minimum RC rules and read with the functional
constraints, the same way as r28.

==================================  ======================  ======================
second ECO round's output           r28                     r31
==================================  ======================  ======================
drivers resized on the extraction   none                    9 in round 1, 2 in
                                                            round 2
nets routed again                   1,028 and 110           1,724 and 267
distinct router markers             30                      11
setup, extracted                    +0.134 ns               +0.047 ns
hold, extracted                     +0.070 ns               +0.089 ns
TNS                                 0                       0
slew over 1 ns, instance pins       277 on 33 nets,         121 on 14 nets,
                                    worst 1.99 ns           worst 1.97 ns
capacitance                         none                    none
==================================  ======================  ======================

The nets left over the limit are of three kinds:

- ``net11294`` (1.97 ns), whose driver the repair had already made a
  clkbuf_16. Its detour comes from the main route and stays.
- Two launch trunks, ``clknet_clock_launch_4826`` (1.60 ns) and
  ``clknet_clock_launch_4824`` (1.32 ns), routed partly on met2 (review row
  D27). Clock nets are left to the clock tree.
- Buffers that the second round's repair itself inserted on scan_en branch
  nets (``wire21067`` and ``wire21074``, clkbuf_2 on 945 and 889 um of pins,
  1.67 and 1.59 ns) and nets within 0.11 ns of the limit. No later round
  reads them on their routed wires.

Not run on this database: the final stage, the GDS and the sign-off. The
figures are from the project's extraction and ``report_check_types``, so they
are estimates of what a release run will show.
