r32: clock trunks routed first, with lifted guides
===================================================

Trial r30 showed that the trunk guides of a route without extra iterations
cross SRAM macros, and that the trunks leave met3 and met4 even when routed
alone with the iterations (review row D27). Run r32 keeps the trunk routes
of that second kind and moves their long met1 and met2 guides up.

Change
------

A hook at the start of the detailed-route stage (``detail_route.tcl``, procs
in ``clock_trunks.tcl``) routes the 1,284 trunk nets alone with the flow's
30 iterations, the other nets marked special. Each trunk guide longer than
one gcell on met1 or met2 moves two layers up, to met3 or met4, and its two
end gcells keep the old layer and gain the one between, so that the via
stack still meets the pin or guide there. A first try without those end
gcells stopped the router with ``DRT-0218`` (guide not connected to the
design) on 58 trunk nets, 33 of them launch trunks. One track under each
long trunk guide on met3 and met4 is then held by an obstruction while the
other nets are routed with the trunks marked special, and the obstructions
go and the trunk guides are written back before the router starts.

Trial
-----

The detailed-route stage ran on r26's 5_1_grt.odb (commit ``c4ee2c6``, which
``b7b9020`` rebuilds unchanged) at eight threads with the change in the
working tree. The trunks alone routed with no overflow in 2 s, 145 guides
were lifted, 8,309 tracks were held, and the other nets routed with no
overflow. Both routed databases were extracted with the kit's maximum RC
rules and read with ``scripts/clock_report.tcl``, and the routed DEF with
``scripts/check_routed.tcl``.

=======================================  ======================  ======================
after the main detailed route            r26                     r32
=======================================  ======================  ======================
router markers after pass 5              117                     128
router markers after pass 20             31                      32
clk skew at ss, extracted                1.062 ns                0.657 ns
latest clk sink at ss                    4.471 ns                4.186 ns
clk skew at ff, extracted                0.651 ns                0.361 ns
pclk skew at ss                          0.133 ns                0.138 ns
longest trunk segment on met2            1,049.92 um (final)     183.60 um
longest trunk segment on met1            651.82 um (final)       215.28 um
trunk shapes below met3 beyond access    19,440 of 30,248        18,994 of 30,075
                                         (final)
=======================================  ======================  ======================

The 32 markers lie on SRAM face lines (x 418, 815, 984, 1,400, 1,621,
2,453 and 2,850 um), 19 met4 spacing and 13 NS_Metal results, as in r26.
The long trunk segments on met2 and met1 are gone, and the skew at ss falls
by 0.4 ns at this stage. The count of trunk shapes below met3 hardly
changes. The ten longest that the check lists run from 81.60 to 215.28 um on
met2 and met1, in launch trunks at the south edge and in the south logic
column, and the rest of the 18,994 shapes were not broken down by length or
cause in this trial. That part of row D27 stays open.

Not run on this database: the ECO, the final stage and the sign-off. The
change is committed for the next release run.
