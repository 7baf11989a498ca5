r03: placement on the 45% die
=============================

The flat netlist (106,275 cells) was placed on the die sized for 45%
starting utilization, 2871.32 x 1914.88 um. The first try at an exact 3:2
width (2872.24 um) stopped in the macro script:

::

  [ERROR FLW-0902] u_forward_metric_ram0.u_sram at x 2454.1 puts a reserved met4 track on its pins

The forward-metric RAMs stand flush with the east core edge, so their x
follows the core width, and at that width a reserved track crossed their
met4 pin row. Two sites less (2871.32 um) leave 0.78 um of clearance, and
the ratio is 1.4995.

Global placement took 5 minutes and detailed placement 30 seconds at eight
threads.

::

  worst slack max 0.521
  tns max 0.000
  worst slack min 0.125
     0.521 ns  depth  16  u_sample_interface.length_err  sample_tvalid -> u_sample_interface.length_err/D
     1.303 ns  depth  21  u_branch_metric_unit.g_lane[2].u_lane.ref_q[5]  u_branch_metric_unit.step[0]/CLK -> ...ref_q[5]/D
  instances 155272, cells 849803 um2, macros 1710292 um2, utilization 48.3%
  starting utilization 44.97% of a 2831 x 1871 um core
  floorplan checks passed

The worst path is the sample input, which has 5.2 ns of the period used
outside the block and 16 levels of framing logic to the LENGTH_ERR register.
The worst internal paths are the branch-metric lanes' reference selection.
The rotator paths that led in r01 now have more than 1.3 ns. Slack at this
stage is an estimate, with placement parasitics and ideal clocks.

Not run: clock tree, routing and the full sign-off.

The first CI run on this netlist failed its flow checks: the SDC's cut of the
test clock mux's clk arc named ``u_apb_clock_mux/u_cell``, which the flat
netlist calls ``u_apb_clock_mux.u_cell``. With the cut missing, 139 APB
registers had two clocks and the early sign-off reported the name as not
found. The SDC now uses the flat name, and both pass. The r03 slack above was
read with the cut missing; its worst paths are on clk alone and do not
change.
