r02: flat synthesis
===================

Kept module boundaries stop ABC at every port of the 30 modules. Four
recipes were tried on the flat netlist first, in Yosys alone, and timed
unplaced at ss with repair_design for fanout only:

==============================================  ========  ==========  ========
recipe                                          cells     area (mm2)  WNS (ns)
==============================================  ========  ==========  ========
flow mapping, flat                              101,331   0.727       -0.57
ABC default script, no clock period             65,512    0.665       -29.1
Booth multipliers, ABC default script           60,839    0.636       -35.5
flow mapping, Booth and full-adder cells        75,116    0.715       -3.18
==============================================  ========  ==========  ========

The unplaced -0.57 ns was a 437-fanout register that placement buffers, and
the logic behind it is about 7.4 ns. Only the flow's delay-oriented mapping
meets the period, so it stays, without kept boundaries. In the flow, flat,
the netlist has 106,275 cells and 0.672 mm2 of standard cells. Placed on the
r01 die it gave:

::

  global place report_worst_slack   worst slack max 0.74
  detailed place report_worst_slack worst slack max 0.76
  detailed place report_tns         tns max 0.00
  Design area 2563376 um^2 47% utilization.

The die was then sized for 45% starting utilization of the flat netlist:
2871.32 x 1914.88 um, with a core of 2830.84 x 1871.36 um (688 rows). The width is two sites short of an exact 3:2 so that the forward-metric RAMs, flush with the east core edge, keep their met4 pins 0.78 um clear of the reserved tracks.
