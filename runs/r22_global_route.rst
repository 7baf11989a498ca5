r22: shared SRAM tie nets and the balanced tree, to global route
================================================================

Two changes after the release run were taken from synthesis to global
route at four threads on the synthesized netlist of r19, to judge them at
the earliest stages that show them:

- commit ``6be58c5``: the tied inputs on one face of an SRAM share one tie
  cell for each value (``flow/scripts/sram_ties.tcl``). In r17, r19 and
  r20 the router joined addr1[6] and addr1[7] of forward-metric RAM 1,
  four pins 0.68 um apart on separate tie nets, and LVS reported the short;
- commit ``d54f922``: the trims chosen again on the complete tree and delay
  cells for early port registers and SRAM clock pins (run r21).

The floorplan moved 61 tied pins onto shared nets and removed 61 tie cells.

==============================  =======================  =======================
stage                           r17 (r19, r20 equal)     r22
==============================  =======================  =======================
setup after placement           +0.761 ns                +0.804 ns
clk skew at ss, after the tree  1.408 ns                 0.699 ns
clk skew at ff                  0.574 ns                 0.282 ns
latest clk sink at ss           4.467 ns                 4.148 ns
pclk skew at ss                 0.703 ns                 0.693 ns
setup, hold after the tree      +0.047, +0.110 ns        +0.066, +0.132 ns
global-route overflow           682                      652 (met3 204, met4 445)
setup before repair             -0.995 ns                -1.094 ns, 102 endpoints
setup after repair              +0.012 ns                +0.005 ns
antenna nets after repair       9                        6
==============================  =======================  =======================

Two port registers and one SRAM clock pin (``FLW-0945``, ``FLW-0948``)
were delayed on this placement. The earliest sink at ss is now
``u_status_crossing.u_acknowledge_sync`` at 3.449 ns.

The main detailed route was then run at eight threads on this database. It
stopped at its limit of 20 passes with 154 markers (r17: 176), 55 of them
at forward-metric RAM 1 (r17: 62). Ten of them lie at the tied addr1[4]
to addr1[7] pins (x 2,453 um, y 85.7 to 87.9 um), all on the one shared
net36: 7 shorts against the macro's obstruction and 3 NS_Metal. Two tie
nets no longer meet there, but the pin face is still not routed clean.

Not done: the ECO and the sign-off of these changes, so the LVS short, the
port-skew check and the routed skew are not yet shown closed. Where the
remaining overflow lies was not read.
