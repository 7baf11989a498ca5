r24 and r25: SRAM pins on met3 tracks, early registers delayed
===============================================================

On the routed databases of r17 to r23 almost every router marker sits at a
turned SRAM's met4 pin face. The routed DEF of r20 shows why. Each pin of
forward-metric RAM 0 and metric bank 0 has its centre 0.15 um above a met3
track, so the router brings met3 in on the track, drops a via3 outside the
face and jogs 0.15 um up inside the pin::

  NEW met3 ( 2425810 1596300 ) ( 2452260 1596300 )
  NEW met4 ( 2452260 1596300 ) ( 2453180 1596300 )
  NEW met4 ( 2453180 1596300 ) ( 2453180 1596450 0 )

The 0.3 um wire on the track reaches 0.11 um below the 0.38 um pin, into
the macro's met4 beside it. That is the Short against the macro in the
router's report (box 2453.18 to 2453.33 um by 0.11 um) and the m4.1 width
result of the layout check at the same place. The pin centres of every face
lie on a 0.68 um grid, so one height in each track pitch clears them all.
The offsets found on the floorplan of r22 were 0.15 um (north banks and
forward-metric RAM 0), 0.53 um (south banks and forward-metric RAM 1) and
0.27 um (history RAM).

Commit ``08e9c40`` moves the banks and forward-metric RAMs 0.15 um off the
core edges, onto the track heights. A first try also moved the history RAM
(0.41 um up, with the gcell rule widened to 2.0 um), and the floorplan check
then found its ring without a via from either strap set, so the history RAM
keeps its height of r22.

Run r24 took the synthesized netlist of r19 through floorplan, placement,
clock tree, global route and the main detailed route at four threads (seven
for the detailed route), with the flow of ``08e9c40`` and the clk half of
the early-register delays of ``bb29c25`` in its working tree. Run r25 is the
clock-tree stage of ``bb29c25`` on r24's placement.

Clipped route of two faces
--------------------------

``flow/scripts/pin_access_trial.tcl`` routed only the 132 nets of the west
face of forward-metric RAM 0 and the east face of metric bank 0 (146 pins),
at two threads with no pass limit, once on r22's placement and once on
r24's:

=======================  ==============================  ===================
placement                markers at the end              met4 on the faces
=======================  ==============================  ===================
r22, pins off the track  67 (51 Short, 16 NS_Metal),     
                         still 67 after 16 stubborn
                         passes, stopped
r24, pins on the track   2 NS_Metal from the fifth pass  60 via3 in the pin,
                                                         48 via3 partly in
                                                         it, 29 met4 stubs
=======================  ==============================  ===================

Flow figures
------------

==============================  ======================  ======================
stage                           r22 (r23 equal)         r24
==============================  ======================  ======================
setup after placement           +0.804 ns               +0.910 ns
clk skew at ss after the tree   0.699 ns                0.557 ns
pclk skew at ss                 0.693 ns                0.659 ns (r25: 0.130)
latest clk sink at ss           4.148 ns                4.150 ns
global-route overflow           652                     0
setup before repair             -1.094 ns               -0.970 ns, 83 endpoints
setup after repair              +0.005 ns               +0.008 ns
antenna nets after repair       6                       6
main detailed route, 20 passes  154 markers             24 markers
==============================  ======================  ======================

The overflow of r17 to r23 lay at the SRAM pin faces and at the mouth of
the south logic column. With the pins on tracks the global router removes
it in 21 of its 30 extra passes. r25 delayed 5 clk and 17 pclk registers
(``FLW-0949``) and left setup at +0.042 ns and hold at +0.110 ns after the
tree.

The 24 markers of r24 are 13 Metal Spacing results on met4 at the west
faces of metric banks 3 and 1 (x 1,620.7 um) and 11 NS_Metal results on the
face lines of six macros, four on tied-pin nets (``net36`` at
forward-metric RAM 1 among them) and three on SRAM clock nets. The detailed
route's counts fell from 57,183 after the first pass to 19 after the
twelfth and ended at 24 after the twentieth.

The routed-DEF check on r24's main route found 19,222 of 30,215 clock trunk
shapes below met3 (r23 after its ECO: 18,671 of 29,564). The longest lie in
the channel in front of metric bank 2's east face (x 1,407 to 1,435 um, y 36
to 738 um) and in the die margin south of the core (met1 at y 13.8 um). On
r23's database the global router gave ``clknet_clock_launch_4694`` a met4
guide from y 20.7 to 738.3 um at x 1,414.5 to 1,421.4 um, and the detailed
router laid 220.8 um of that trunk on met2 inside it, so the layer rule is
lost in the detailed route, not in the guides.

ECO
---

The ECO of ``0714cdb`` then ran its two rounds on r24's routed database at
six threads:

==============================  ======================  ======================
ECO                             round 1                 round 2
==============================  ======================  ======================
setup on the extraction         -0.623 ns, TNS -1.859   -0.868 ns, TNS -18.430
hold on the extraction          -0.301 ns               +0.047 ns
buffers inserted                61 (5 for hold)         11
shift-mode delay cells          8                       1
nets routed again               1,088                   208
diodes in the antenna rounds    706, 188                71, 50
distinct router markers         13                      11
antenna nets left               10                      4
==============================  ======================  ======================

Round 2 started further from closure than in r23 (-0.010 ns), so setup at
sign-off on these heights is not known to pass. Its result was not
extracted, and the closing report on placement parasitics (+0.561 ns) is
no sign-off figure.

Not run: fill, the layout check and the sign-off of r24, so the DRC, LVS,
setup and electrical results at the new heights are not known.
