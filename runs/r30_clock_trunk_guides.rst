r30: clock trunk guides from a route without extra iterations
===============================================================

The routed DEF of r26 holds 19,440 clock trunk shapes below met3 beyond pin
access (review row D27). The global router keeps the clock layer range on
its first route, but the extra iterations that remove overflow route nets
again on every layer. Run r30 tried to keep the trunks' first routes through
those iterations, with a hook at the start of the detailed-route stage.

Probes on r26's databases
-------------------------

Each probe ran ``global_route`` with the flow's layer settings on r26's
4_cts.odb (commit ``c4ee2c6``) and summed the guides longer than one gcell
of the 1,284 trunk nets, the nets that the routed-DEF check counts.

================================================  ========  =====================================
route                                             overflow  trunk guides on met1 and met2
================================================  ========  =====================================
every net, 30 extra iterations (r26's route)      0         launch trunks 15,801 um of met2 and
                                                            4,071 um of met1 (``route.guide``)
every net, no extra iteration                     13,672    none
trunk nets alone, 30 extra iterations             0         launch trunks 23,294 um of met2 and
                                                            3,025 um of met1
================================================  ========  =====================================

Even alone, with the other nets marked special, the trunks leave the clock
layers once the iterations run. Their first route crosses SRAM macros and
the iterations take them off the macros on met2 and met1. So the competition
with the signal nets is not the cause. The layer range is lost where the
iterations route a net again.

Trial
-----

The hook routed every net without extra iterations and saved the trunk
guides. It put an obstruction one wire wide on a track under each trunk
guide longer than one gcell on met3 and met4 (8,622 of them), marked the
trunk nets special, and routed the other nets with the flow's 30 iterations,
which ended with no overflow. It then removed the obstructions and wrote the
trunk guides back. The detailed route ran from r26's 5_1_grt.odb at eight
threads with the flow's pass limit of 20.

==================================  ================  ================
detailed route                      r26               r30
==================================  ================  ================
markers after pass 1                26,432            27,449
markers after pass 5                117               503
markers after pass 20               31                419
runtime                             51 min (7 thr.)   50 min (8 thr.)
==================================  ================  ================

Of the 419 markers, 337 are shorts, 67 spacing and 15 NS_Metal results. Six
trunk nets carry most of them (``clknet_clock_launch_281`` 82,
``clknet_clock_region_268`` 60, ``clknet_clock_region_4793`` 59,
``clknet_clock_launch_799`` 59, ``clknet_clock_launch_4824`` 48,
``clknet_clock_launch_5199`` 47), in shorts with the SRAMs on met1 to met4.
Their guides run across the macros: ``clknet_clock_launch_4824`` has one met4
guide from y 6.9 to 1,248.9 um at x 455.4 um, through the history RAM.
A route without extra iterations leaves that overflow in place, so its
trunk guides cannot be used as they are. The change was not committed, and
the routed database was not extracted or checked further.

The next trial (r32) routes the trunks alone with the iterations, which
ends without overflow, and moves each of their long met1 and met2 guides two
layers up.
