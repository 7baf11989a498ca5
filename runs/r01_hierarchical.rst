r01: first placement, kept hierarchy
====================================

The first synthesis kept every module boundary (SYNTH_HIERARCHICAL = 1),
with the flow's delay-oriented mapping for sky130hd (ABC area script with the
clock period, no Yosys ABC pass, Kogge-Stone carry logic, no full-adder
cells). At LANES = 3 it gave 129,328 cells, 0.765 mm2 of standard cells and
10,869 flip-flops with 286 inserted clock gates.

==========  =========  =================
LANES       cells      standard-cell mm2
==========  =========  =================
3           129,328    0.765
4           138,371    0.811
5           161,382    0.919
==========  =========  =================

Three lanes come nearest the planned 37,000 cells, so the design is built
with LANES = 3. The count is 3.5 times the plan. The reference unit holds
53,000 cells, 36,000 of them in its three phasor rotators, the branch-metric
unit 31,000 and the correlator 21,000. The mapping gives mostly nand2 and
nand3 cells (49,499 nand2_1), because ABC trades area for delay on the
multipliers.

Placed on a 2925.36 x 1950.24 um die, global and detailed placement took 9.7
minutes at eight threads:

::

  worst slack max 0.657
  tns max 0.000
  worst slack min 0.105
     0.657 ns  depth  32  u_reference_unit  u_reference_unit/u4_theta[1]$_DFF_P_/CLK -> u_reference_unit/u_ref_rotator/qs_low[22]$_DFF_P_/D
  instances 180407, cells 934115 um2, macros 1710292 um2, utilization 48.1%

The worst twelve paths all run through the rotator that turns each updated
reference by its new phase. The early sign-off on this database failed its
sdc check, because no port entry gave the drivers, the loads or the shift
budgets. The sign-off configuration now gives them, and the early run
passes.

The cell count is above what the sign-off size check allows, which led to
r02.
