r46: relay buffers on the long clk trunks, at the clock-tree stage
==================================================================

In r41 the far clk regions are reached by launch trunks of up to 2.5 mm
from the clk pin, each driven by one clkbuf_16. At the clock-tree stage the
launch stage took up to 1.017 ns and the region stage up to 0.761 ns at ss,
and the latest sink arrived at 4.147 ns against the insertion limit of
3.5 ns. This trial asked whether a relay buffer halfway along each long
trunk would shorten the latest branches enough for the trim cells of the
near regions to come down with them.

The clock-tree script of 9eb3882 was changed in a scratch copy alone: a
region whose Manhattan distance from the launch point exceeded 1,000 um got
a clkbuf_16 at the midpoint between the launch point and the region
buffer. ``make cts THREADS=3`` ran on r41's placed database, and the
clock report was read at the stage's end with placement parasitics.

===========================  ==============  ==============================
clk at ss, clock-tree stage  r41             relays beyond 1,000 um (r46)
===========================  ==============  ==============================
relays                       0               46 of 57 regions
launch stage, max (ns)       1.017           0.675
relay stage, mean / max      -               0.541 / 0.725
region stage, max (ns)       0.761           0.615
trim stage, mean (ns)        0.806           0.833
earliest / latest sink (ns)  3.590 / 4.147   3.773 / 4.361
skew (ns)                    0.556           0.588
===========================  ==============  ==============================

The relays took 0.34 ns off the launch and region stages of the far
branches and added 0.41 to 0.73 ns of their own, so every branch with a
relay became later, and the trims of the near regions grew to match. The
change was not kept. The latest branch passes ten stages with it and nine
without, and the insertion limit needs fewer stages, not shorter wires.

Not run: a relay beyond 1,500 um, and the routed figures of the variant.
