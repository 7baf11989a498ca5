r21: trims chosen on the complete tree, delayed port registers
================================================================

The clock-tree stage (``make cts``) was run six times on the placed
database of r17 (``3_place.odb``, commit ``0a4d1cf``), at four threads or
fewer, beside the runs r19 and r20. Each variant was judged with
``scripts/clock_report.tcl`` on its ``4_cts.odb`` at ss and ff, on
placement parasitics. None was routed.

Cause
-----

The region means of r17's tree were read on its ``4_cts.odb`` with one
trim cell per region (57 regions). The trims had been chosen for a latest
region mean of 3.880 ns, but after the stage the means ran from 3.06 to
4.41 ns. The free-running region at the west edge (the sample interface's
port registers, 2.5 mm of trunk from the clk pin) had been given the slowest
trim, clkdlybuf4s50_1, and ended as the latest region at 4.41 ns::

  clock_trim_5451  sky130_fd_sc_hd__clkdlybuf4s50_1 clock_free_294  n 20 min 4.284 mean 4.413 max 4.467

The trims are chosen inside the tree builder's hook, before the flow's
legalization, the APB tree, the test clock buffer and the timing repair, and
the choice is not made again afterwards. The nearer regions could not be
held back far enough either: 33 of the 57 trims were at the slowest master,
and none at the fastest (clkbuf_4).
The core reset synchronizer, a port register beside the clk pin, was the
earliest sink (review row D19).

Variants
--------

=====  ===========================================================  ==========  ==========  ==========  ===========
trial  change against r17                                           skew ss     skew ff     latest ss   hold bufs
=====  ===========================================================  ==========  ==========  ==========  ===========
r17    none                                                         1.408       0.574       4.467       834
t1     repeater halfway along trunks over 1.5 mm, trims again       1.714       0.737       4.988       1,378
t2     trims again, from their first choice                         1.577       0.654       4.853       1,417
t3     trims again from the fastest master, after the repair        0.830       0.378       4.157       1,417
t4     t3 ahead of the repair, port registers delayed               0.732       0.301       4.158       1,439
t5     t4 without dlygate4sd3_1, SRAM clock pins delayed            0.879       0.331       4.157       1,437
t6     t4 with SRAM clock pins delayed                              0.612       0.283       4.158       1,445
=====  ===========================================================  ==========  ==========  ==========  ===========

Skew and latest sink are in ns over every clk sink, SRAM pins included. The
last column counts the hold buffers of the functional repair after the
tree. On placement parasitics the repeaters of t1 cost 0.52 to 0.73 ns each
and saved less on the wire, so t1 was dropped. In t2 the second choice
started from the first one, so the latest region kept its slow trim and every
region was pulled toward it. The clk tree of t6 is in ``flow/scripts/cts.tcl``
and ``flow/scripts/post_cts.tcl`` from commit ``d54f922``.

t6 at ss::

  clock  corner   sinks      min     mean      max     skew
  clk    slow     10562    3.546    3.878    4.158    0.612
  clk    fast     10562    1.333    1.491    1.617    0.283
  pclk   slow       143    2.033    2.612    2.736    0.703

The second choice found a latest region mean of 3.767 ns. Five port
registers (both stages of the core reset synchronizer among them) and three
SRAM clock pins got a delay cell, and every SRAM clock pin lies within
0.21 ns of the mean. Setup after the stage is +0.247 ns and hold +0.145 ns
(r17: +0.047 and +0.110 ns).

Open
----

- The skew at ss is still 12 ps over 0.6 ns on placement parasitics, and
  the insertion delay 0.66 ns over 3.5 ns. The farthest regions set the
  insertion delay through the launch buffer and its 2.5 mm trunk.
- The functional hold repair after the tree adds about 600 more buffers
  than in r17. The cause was not read.
- The tree of t6 has not been routed, and the port-skew check of the
  sign-off has not run on it. Routed trunks partly on met2 (the routed-DEF
  check of r17) are slower than the placement estimate, so the routed skew
  can differ.
