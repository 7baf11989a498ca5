r05: scan chains and clock tree
===============================

Global placement of r03 was run again with the scan hook, which stitches
eight chains by placement:

::

  chain 0: 1338 flops from u_correlator_bank.m_prev[1] to u_reference_unit.u5_history[44], 21200 um
  ...
  chain 7: 1337 flops from u_warmup_recursion.state_metric[1][54] to u_warmup_recursion.state_metric[1][116], 17429 um

The chains hold 10,699 flip-flops of both clocks and differ by one in
length.

Before the tree the five coarse unit clock gates are placed beside the clock
pin, the SRAM clock pins are taken off (the tree builder otherwise gives them
a tree of their own, padded to about 1.7 ns after the registers), and the clk
input of the test clock mux is taken off so that the APB tree is built from
pclk alone. After the tree the SRAM pins join their own register tree, the
SDC is read again with clock_tree_built set, and setup and hold are repaired
at both corners. The shift mode then needed 104 hold buffers (234 endpoints,
worst -0.885 ns before, +0.053 ns after).

::

  worst slack max -0.001
  worst slack min 0.040
  clock  corner   sinks      min     mean      max     skew
  pclk   slow       139    2.439    2.484    2.519    0.080
  clk    slow     10568    6.196    7.379    8.819    2.622
  clk    fast     10568    2.372    2.828    3.515    1.144
  [ERROR FLW-0940] 4 clock tree limits missed

The clk tree misses both limits at the slow corner: 8.82 ns of insertion
delay against 3.5 ns and 2.62 ns of skew against 0.6 ns. The clock passes two
levels of gating, the coarse unit gates and the inserted fine gates, and about
eleven stages of roughly 0.5 ns each at ss. The port, driven by a buf_4 in the
constraints, also carries 0.27 pF, which costs 0.8 ns, and root buffers at the
port made the SRAMs later still (15 ns), so they were taken out again. The
latest sinks are six SRAM clock pins, 1.1 to 1.5 ns after the mean: their
capture registers lie behind clock gates, so they hang from the nearest
ungated leaf, which the tree builder pads to match the deepest gated branch.
Neither limit is met yet. 90% of the tree's buffers (2,354 of 2,610) lie
behind the coarse gates, which is what the idle target wants.

Global route after the tree took 18:51 and repaired setup from -0.675 ns to
-0.02 ns (a recovery path from the core reset synchronizer) with hold at
+0.14 ns, and antenna repair took 1,383 violations to 13, with 6,559 diodes.
Detailed routing was then started with the residue of r04 let through. It
left 49,496 violations after its first pass and 23,813 after its second, and
was stopped in its third, so there is no routed database, GDS or DRC count
from this run.
