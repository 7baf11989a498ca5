r44 and r45: antenna nets at the SRAM north faces, trials on r41's ECO database
===============================================================================

r41's sign-off found two antenna nets, both the output nets of antenna
buffers of the third ECO round, into addr0[5] of forward-metric RAM 0 and
of metric bank 1. Both pins are met3 pins in the middle of the macro's north
face, and both macros stand on the core's north edge, so no row lies north
of them. The buffer that the ECO inserts at the pin is moved to the nearest
row outside the macro, 156 um and more from the pin, and its net runs that
length on met3 along the die margin::

  Net: 5_2_eco_3_antenna_buffer_2_1_net21202
    Pin:   u_forward_metric_ram0.u_sram/addr0[5] (sky130_sram_1kbyte_1rw1r_32x256_8)
    Layer: met3
      Partial area ratio: 3196.67
      Required ratio: 2956.40 (Side area) (VIOLATED)

The required ratio is the kit's met3 side-area PWL at the buf_4's 0.891 um2
of drain diffusion. Each diode_2 adds 0.435 um2, about 174 to the ratio,
and a buf_16 (3.564 um2) raises it to 4,026.

Two repairs were tried on r41's ``5_2_eco_3.odb``, the ECO's last
database, each followed by the incremental global route, the detailed
router with the flow's pass limit and ``check_antennas``. Both ran at three
threads beside release run r42.

====================================  ==============  ==============================================
repair                                antenna nets    nets over the ratio afterwards
====================================  ==============  ==============================================
as routed (r41)                       2               RAM 0 addr0[5] 3,197 / 2,956; bank 1 addr0[5] 5,002 / 2,956
``repair_antennas`` once more         2               13 diodes; RAM 0 addr0[5] 4,338 / 3,304; bank 1 addr0[5] 5,210 / 4,869
the two buffers made buf_16           3               RAM 0 addr0[6] 4,425 / 2,956; bank 1 addr0[5] 5,210 / 4,026; an earlier buffer input, met4, 3,060 / 2,956
====================================  ==============  ==============================================

The diodes raised both limits, but their connections lengthened the met3
on the same nets by more. The larger buffers closed RAM 0's addr0[5], and
the legalization that made room for them moved an earlier antenna buffer,
whose net into addr0[6] was routed again at 4,425. The router finished
each trial with the six markers that the database already had.

A third trial, ``repair_antennas -jumper_only`` on the same database, found
the two violations (GRT-0012) and reported no jumper before it was stopped
in its detailed route to make room for the diode trial, so its result was
not read.

Neither change went into the flow. With the buffers of the flow these are
three different repairs that leave the north-face address pins over the
ratio, and the limiting cause is the floorplan: a pin in the middle of a
face on the core edge is at least 156 um of met3 from any cell.

r45: margin routes on met1
--------------------------

The fourth attempt routes such a net so that no long met3 is joined to the
gate when met3 is etched. ``flow/scripts/eco_antenna_margin.tcl``, sourced
at the end of the ECO's antenna buffering, takes each SRAM met3 pin still
over the ratio on a face at the core edge, replaces its net's guides with a
met2 column at the driver, a met1 run in the two gcell rows beyond the face
and met1 to met3 in the pin's gcell, and routes the net again. It ran on
r41's ``5_2_eco_3.odb`` with r41's last antenna report, as the ECO would::

  [INFO FLW-1004] u_forward_metric_ram0.u_sram/addr0[5]: 5_2_eco_3_antenna_buffer_2_1_net21202 routed along the die margin on met1
  [INFO FLW-1004] u_metric_bank_switch.u_metric_bank1.u_sram/addr0[5]: 5_2_eco_3_antenna_buffer_2_3_net21204 routed along the die margin on met1
  [INFO ANT-0002] Found 0 net violations.
  [INFO FLW-1005] 2 antenna nets routed along the die margin

A first version with the guides written by hand gave the same result, and
its routes read 185.38 um of met1 on each net, 9.01 and 22.61 um of met2 and
0.91 and 0.76 um of met3. The router ended with the six markers that the
database already had, which the pin patches of r43 remove. The step is in
the flow from the commit after r42.

====================================  ==============  ==============================================
repair                                antenna nets    nets over the ratio afterwards
====================================  ==============  ==============================================
margin routes on met1 (r45)           0               none
====================================  ==============  ==============================================

Not read in the trial: the slew and timing of the two rerouted nets, and
the sign-off's antenna check, which first runs on the step in the next
release run.
