r08: detailed route of the r05 database
=======================================

The global route of r05 (eight units of overflow at the history RAM's north
face, let through) was routed in detail with the flow's settings at six
threads, beside other runs. The router converged in three passes and then
stayed near 550 violations for the remaining 60:

=========  ==========
pass       violations
=========  ==========
0          49,496
1          23,813
2          21,014
3          2,748
4          695
10         556
30         557
50         602
63         555
=========  ==========

Every marker of pass 30 lies on met4 or met3 at an SRAM pin face: the west
faces of the forward-metric RAMs (x near 2,453 um), the faces of the bank
pairs toward their logic columns (x near 1,401 and 1,621 um) and both faces
of the history RAM.

::

  324 violation type: NS Metal      (met4)
  215 violation type: Metal Spacing (183 met4, 24 met3)
   18 violation type: Short
  violation type: NS Metal
        srcs: net:net14628
        bbox = (418.1400, 1066.9900) - (418.2900, 1067.1800) on Layer met4
  violation type: Metal Spacing
        srcs: inst:u_metric_bank_switch.u_metric_bank0.u_sram net:net20073
        bbox = (1400.3200, 1419.6500) - (1400.5500, 1419.7600) on Layer met4

The turned SRAMs present their met4 data pins as 0.38 um by 1.06 um stubs
across met4's vertical direction. Pin access found 2,655 access points on
the macros, all planar and none by via, so every pin is reached by a
wrong-way met4 jog. The jog meets the pin off its centre line (NS Metal, a
notch at the macro edge) or comes within spacing of the macro's own met4
obstruction just inside the face. No number of passes removes these, because
each pin has no other access. The finding is row D6 of the review.

After the 64th pass antenna checking found 174 violations and inserted 899
diodes, and a second routing round began. It was stopped in its 19th pass
(1,092 violations) to give its threads to the run of ``make signoff``, so
this run left no routed database.
