r40: trim cells chosen again on the routed extraction
=====================================================

The trim cells in front of the unit gates are chosen at the clock-tree stage
on placement parasitics. On r33's final database, timed with the sign-off's
slow and fast extractions, the region means below the 57 trims spread from
3.47 to 4.06 ns at ss, and the clk skew is 0.672 ns (record r38). This trial
asked how much of that a second choice on the extraction would recover.

A script on r33's final database set every trim to clkbuf_4 and chose each
one again with ``clock_balance`` of ``flow/scripts/clock_tree.tcl``, against
the latest region mean with clkbuf_4 (3.943 ns). Cells were only swapped:
nothing was legalized or routed again, and the trim nets, which stand beside
the clk pin, kept their extracted wires. Two lists of candidates were tried,
the five cells of the clock-tree stage, and nine (with clkdlybuf4s15_1,
clkdlybuf4s18_1, dlygate4sd1_1 and dlygate4sd2_1 added) chosen in three
passes.

===================================  ===========  ===========  ===========  =================
trims                                min (ns)     max (ns)     skew (ns)    region means (ns)
===================================  ===========  ===========  ===========  =================
as routed in r33                     3.545        4.217        0.672        3.47 to 4.06
every trim clkbuf_4                  2.526        4.113        1.587        not read
five cells, one pass                 not read     4.172        not read     3.62 to 4.08
nine cells, three passes             3.537        4.166        0.629        3.62 to 4.06
===================================  ===========  ===========  ===========  =================

The second and third passes changed nothing. With nine candidates, 28 of
the 57 region means still stand more than 0.06 ns from the target. The
earliest region (``clock_trim_5535``, free domain beside the pin) is 0.32 ns
early with the slowest cell, dlygate4sd3_1, and several others overshoot
the target by up to 0.14 ns with the next cell. One delay cell a region
cannot balance the tree to much better than 0.63 ns at ss, so a choice on
the extraction alone does not close the skew limit, and it was not added to
the ECO. The minimum of the five-cell choice was not read, because the
script counted a tied SRAM clock pin without an arrival.

Not run: a choice of two cells a region, and the free domain's clkbuf_1 as a
second trim.
