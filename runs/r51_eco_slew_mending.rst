r51: nets over the slew limit mended in the ECO
===============================================

r47 and r50 end with 62 pins over the 1 ns slew limit at ss in both modes,
on eight nets and the port scan_out[3]. The ECO's judgement of its last round reads the same pins,
and the round's own report at its start already lists the worst of them
(clock_region_4794/A, the output of owner_warmup[3], scan_out[3]), so the
round repaired none of these. Its log (r47 and r50 alike) shows why:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0034] Found 49 slew violations.
   [INFO FLW-0987] 0 drivers of nets over the limits on the extraction take a stronger cell

The ECO session reads the three extractions and estimates nothing, so
``repair_design`` judges every net by the wire load model. A routed net
that is over the limit on the extraction passes its judgement unchanged.
The step after it, which gives the driver of such a net the next drive
strength, resized none of them. Five of the six signal nets are driven by a
cell at its largest size (an sdfrbp_2 flip-flop, an a221oi_4 and three
buf_16), the sixth by a clkbuf_8, which the step leaves alone, and two nets
are clk launch trunks, which it skips. The scan-out port's driver, a buf_6,
was missed because the step read only instance pins.

============================  ======  ========  ======  ========  ==========================
net                           pins    worst     fanout  diodes    driver
============================  ======  ========  ======  ========  ==========================
clknet_clock_launch_4826      2       1.31 ns   1       1         clkbuf_16, 2,541 um
owner_warmup[3]               6       1.09 ns   3       2         sdfrbp_2, 300 um
_066323_                      3       1.09 ns   2       0         a221oi_4, 181 um
clknet_clock_launch_5201      2       1.07 ns   1       1         clkbuf_16, 2,228 um
net16131                      13      1.06 ns   1       12        clkbuf_8, 563 um
net21187                      17      1.06 ns   20      0         buf_16, 1,245 um
net11876                      12      1.04 ns   1       11        buf_16, 1,107 um
net15645                      6       1.02 ns   7       0         buf_16, 942 um
============================  ======  ========  ======  ========  ==========================

Lengths are the half perimeter of the pins. The table was read from r47's
last ECO database with its own extraction by a scratch script that reads
instance pins only. The 62nd pin is the port scan_out[3], driven by a buf_6.

Change
------

A step ahead of ``repair_design`` reads the violators on the extraction,
with scan_en and test_mode free, and mends each signal net once. The driver
takes the next drive strength where there is one. Otherwise a logic driver
gets a buf_8 beside it for all of its loads, and a buffer driver hands the
loads beyond half its reach to a buf_8 halfway out to them. A new buffer
that would fall on an SRAM or within 50 um of it is put outside, on the
nearest side. A pin reported at a port is read through the port's net.

Three ways of treating the two clk launch trunks were tried with it. Each
trial is one more ECO round (``eco.tcl`` of a scratch clone) on r47's
``5_2_eco_3.odb`` with r47's extraction of it, followed by
the extraction at three corners, the judgement and ``scripts/clock_report.tcl``
on the result, all at three threads. A to C ran beside the release run
r50.

* A: a clkbuf_16 relay on each trunk, halfway between driver and load.
  The step then read 8 nets (the port net not yet), and the legalizer moved
  one relay off metric bank 3 into its channel.
* B: as A, with the relays and buffers kept 50 um clear of the SRAMs, and
  the port net read (9 nets: 1 driver resized, 6 buffers, 2 relays).
* C: no relay; the trunks' wires are taken off and their loads joined
  again, so that the incremental route lays them out afresh.
* D: the step as committed, which leaves the clock nets alone. Its ECO
  round and judgement ran at eight threads, once r50 had reached its
  sign-off.

Results
-------

=========================  ==============  ==============  ==============  ==============  ==============
item                       r47, round 3    A               B               C               D
=========================  ==============  ==============  ==============  ==============  ==============
slew pins over 1 ns        62              1 (scan_out)    0               11              4 (trunks)
capacitance                0               0               0               0               0
setup, hold (judge)        +0.032, +0.084  +0.125, +0.007  +0.129, +0.038  +0.109, +0.085  +0.109, +0.085
clk skew at ss             0.724 ns        0.768 ns        0.953 ns        0.745 ns        0.731 ns
latest sink at ss          4.259 ns        4.299 ns        4.483 ns        4.275 ns        4.261 ns
clk skew at ff             0.294 ns        0.311 ns        0.370 ns        0.295 ns        0.295 ns
router markers             6               6               6               6               6
=========================  ==============  ==============  ==============  ==============  ==============

The r47 column is the release run's own judgement of its last round, and
``scripts/clock_report.tcl`` on the same database and extraction, which
reads the same clock figures as r47's final report.

The signal nets close in both A and B. The relays close the trunks' slew
(0.46 and 0.35 ns at the region buffers in B) but make the latest sink
later. The latest sink at ss, ``u_correlator_bank.sym_z[330]``, lies under
trunk 4826 (its clock path read back through the database: tap, node,
region 4794, launch 4826, front-end gate copy, trim 5560, root), whose trim cell is already the fastest candidate (clkbuf_4),
and a clkbuf_16 at ss takes 0.626 ns with 0.55 ns of input slew and
0.197 pF (``report_dcalc`` in B), far more than the trunk's wire delay that
the relay saves. This agrees with trial r46 at the clock-tree stage. The
incremental route also laid the first half of each trunk in B on met1 and
met2 (4826: 659 um of met2 and 452 um of met1 against 123 um on met3 and
met4; 5201: 627 and 646 um), so a relay adds to the trunk shapes below met3
that the routed-DEF check counts.

In C the incremental route laid the trunks out much as before: 584 um of
met2 on trunk 4826 (566 um in r47) and 363 um on trunk 5201 (418 um), with
1.34 and 1.03 ns at their region buffers. It also left a new net with seven
diodes at 1.02 ns, which a one-round trial leaves as it is. The trunks leave the
launch row through the met4 columns at the mouth that r49 found too few,
and routing them again one at a time does not add columns.

D is the step without any clock change. The four pins left are the two
trunks' region buffer inputs and their diodes, at the r47 figures, and the
clock figures move by at most 0.007 ns. Setup and hold equal C's.

The step is committed as in D. The trunks stay in the electrical miss with
their cause, the met2 they carry (566 and 418 um; 4826's longest segment,
485 um, runs up the mouth at x 1,401.85 um in r50's routed-DEF check), see
review rows D27 and D37, since a relay
costs the latest region more than its slew is worth to the clock targets.

Not run: the sign-off on any trial database, the routed-DEF check of the
trial databases, and a full ECO of three rounds with the step.
