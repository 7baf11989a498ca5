Design review
=============

The plan was reviewed for faults in ordinary operation, at limits, under
errors and across mode changes, and against its budgets. Each row gives the
failing case, its severity, the fix taken and the test or run that covers
it. Rows R1 to R15 come from the review of the plan before any design work.
Rows S1 and S2 come from a second review of the plan. Rows D1 to D36 are
faults found in the design since.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 8 29 29 29

   * - row
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - A reference rotated every symbol by a quantized phasor, with the oldest term removed by one phasor for its whole angle, drifts (7 falls to 0.8 after 20,000 symbols) or overflows.
     - References are kept in a fixed frame. A term enters and leaves rotated by the same table phasor, and the sum is rotated only on its way to the branch metrics.
     - ``model/cpm_model.py check``: 20,000 noise-free symbols, correct metric within 109 to 110, no sign error; ``check --rotate-sum`` fails. Bench run noise_free (1,200 symbols, bit-exact).
   * - R2
     - serious
     - The first N-1 symbols of a burst subtracted history rows that the burst never wrote, so the first burst's LLRs were unknown.
     - Nothing is removed until N-1 symbols have entered, and every survivor starts from zero.
     - Bench run back_to_back (burst C follows others at another phase and OBS_LEN, bit-exact). ``scripts/fourstate.sh``: the netlist from an unknown start, SRAMs included, gives 40 known LLRs.
   * - R3
     - serious
     - Macro pin rows on the north and south faces cross reserved met4 tracks at every offset.
     - Every macro is turned R90 or R270 so that its met4 pins stand on an east or west face between reserved tracks.
     - Floorplan check ``scripts/check_floorplan.tcl`` (orientation and x offset).
   * - R4
     - serious
     - The history RAM turned at the north edge did not fit and its read pins were far from their logic.
     - The history RAM stands in the centre band (R270), write face west, read face east, with capture registers next to its read pins.
     - Floorplan check; signoff electrical (not run yet).
   * - R5
     - serious
     - Capture was timed in no mode, and the crossings became unchecked clk paths in test mode.
     - The shift mode holds test_mode at 1 and leaves scan_en free, so shift and capture are timed at 40 ns with hold.
     - CI flow check in mode shift on the placed database (constraints/shift.sdc, every endpoint timed); signoff timing in mode shift (not run yet).
   * - R6
     - serious
     - A window length written during one burst was used for the last windows of the burst before.
     - The core keeps a pending copy and an active copy per burst, and each bank keeps its own window descriptor.
     - Bench runs back_to_back and short_last (settings written during the burst before).
   * - R7
     - serious
     - After a one-symbol last window at W = 32, a burst at W = 8 needed a second bank before any was free.
     - W is 16 to 32. A burst starts only under the start rule (D1, D39), and the least gap is stated.
     - Bench run short_last (W = 32 then 16, and the train of D1).
   * - R8
     - moderate
     - Back-to-back one-window bursts ran a warm-up that fed nothing, so the flush grew by 512 cycles a burst.
     - A recursion whose result feeds nothing is skipped.
     - Bench run short_last: a train of eight one-window bursts, each flush at most 1,122 cycles against 3,200.
   * - R9
     - moderate
     - At eight lanes two states a cycle needed two history reads, and at three lanes a destination straddled two cycles.
     - Metrics are regrouped by destination, a 16-word queue feeds the bank, and the oldest terms are read by predecessor ahead of the update.
     - ``scripts/run_bench.sh -l 3`` and ``-l 8``.
   * - R10
     - moderate
     - The flush could start while the last symbol's words were still being written.
     - A window is published only when its last word is written.
     - Bench run partial_window (20-symbol last windows).
   * - R11
     - moderate
     - Inserted clock gates had their test pin tied low, so shift lost clock edges.
     - The synthesis script connects every inserted gate's SCE to scan_en.
     - Scan shift simulation (not built yet).
   * - R12
     - moderate
     - After a core reset alone the core ran on defaults while the registers read otherwise.
     - The core asks for a reload and holds sample_tready low until the whole set has arrived.
     - Bench run core_reset.
   * - R13
     - moderate
     - presetn during a load changed the held data under a pending request.
     - The crossing's held-data register has no reset, and the reset values cross in a normal transfer.
     - Bench run apb_reset.
   * - R14
     - moderate
     - TDATA widths were not whole bytes.
     - sample_tdata is 32 bits and llr_tdata 16 bits.
     - Interface specification and bench.
   * - R15
     - moderate
     - Port 1 inputs of corner RAMs had no room for a tie.
     - Every face with a used or tied pin has a channel.
     - Routed DEF and signoff routing (not run yet).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 29 29 29

   * - row
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - After a core reset alone, a burst could start on a default or half-loaded settings set before the reload ended.
     - sample_tready stays low until a complete set has arrived after the reset, and the set crosses as one word.
     - Bench run core_reset: the second burst's settings are written before the reset, and its first sample is offered in the first cycle after the release.
   * - S2
     - serious
     - A following burst changed the settings while the previous burst's last symbol was still in the front end.
     - Every unit latches the settings when the first sample, symbol or word of a burst reaches it.
     - Bench run back_to_back: B follows A in the next slot with other indices, OBS_LEN and METRIC_SHIFT. A branch-metric unit that reads the live settings fails it.

Faults found since
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 29 29 29

   * - row
     - severity
     - failing case
     - fix
     - covered by
   * - D1
     - serious
     - A burst that followed a three-window burst whose last window held one symbol overran at its second window, about 22 cycles before the oldest bank was released. A W = 16 burst after a W = 32 one failed the same way.
     - A burst's first sample is taken only while two banks are free, and since row D39 under the start rule. The least gap grows to at most 32W + 64 cycles.
     - Bench run short_last: trains 65 then 70 symbols at W = 32 and 70 at W = 32 then 33 at W = 16 overran before and pass now.
   * - D2
     - moderate
     - When the window before a burst's first window was the last of its burst, an empty step ran the new window's final recursion before its successor's warm-up, with the wrong start.
     - The burst's first window stays in the warm-up place while the burst before it flushes.
     - Sequencer test with random bursts, and bench run short_last.
   * - D3
     - moderate
     - The discard after an overrun waited for a free bank, which stalled the real-time source.
     - Discarding samples no longer waits for a bank for the burst's next window. Since row D40 the discard waits for the start rule, as the gap between bursts does.
     - Bench run stall_long.
   * - D4
     - minor
     - With BURST_LEN 0 the symbol counter wrapped after 65,535 symbols.
     - BURST_LEN 0 cuts a burst at 65,535 symbols (LENGTH_ERR).
     - Model and sample interface; no bench run (the burst is too long for the bench's time).
   * - D5
     - minor
     - The first APB access after presetn is released waits one or two cycles for the reset synchronizer.
     - The interface specification states the one or two wait states.
     - Bench run apb_reset.
   * - D6
     - serious
     - The turned macros put their met4 data pins on east and west faces as 0.38 um stubs running across met4's vertical direction. The detailed router reaches every one of them by a planar met4 jog (2,655 access points, none by via), and the jogs leave notches at the macro edge and sit within spacing of the macro's own met4 obstruction. On the r05 database about 550 met4 markers remained after 35 passes, every one at an SRAM pin face, and run r09 stopped at 559 after 20 passes.
     - The router's pin access offers a via only upward from the pin layer, so every pin is entered on met4 (r11 trial). The flow's LEF copy drops a met3 obstruction line that the layout does not have and adds met4 obstructions between the face pins, which keeps the router from running met4 along the face inside the outline (69 markers to 3 on a clipped route of two faces). Macro heights that put every pin centre on a met3 track were tried and dropped (global-route overflow 1,000 against 230, r11 and r13).
     - Runs r08, r09, r11 (clipped route of two faces) and r15 (signoff routing and drc). Row D24 gives the cause of what r23 still shows (92 met4 shorts, 88 m4.1 results).
   * - D7
     - moderate
     - The request flop of each handshake crossing is reset by the OR of both domain resets (kept so that one reset alone never tears a load). If one domain enters reset while the other leaves it, that reset can be a short pulse on a flop of the other clock, which may leave the settings crossing's held word half loaded.
     - Since row D38 the request is reset by the destination reset alone, through a synchronizer on the source clock, so it is released on that clock and stays low for at least two of its cycles. A load torn by the assertion is never requested, and the next load overwrites it.
     - crossings lists the two synchronizers. No bench run has the two resets overlap.
   * - D8
     - minor
     - Scan chain 2 ends on a pclk register (apb_rdata[7]), while the functional constraints time scan_out against clk.
     - Every chain ends on a single flip-flop of clk, found by tracing its clock pin to the clk port (commit c4ee2c6), and the crossing entry is gone.
     - crossings of r26, 13 of 13.
   * - D9
     - serious
     - Flat synthesis merged equal registers of different units (the forward recursion's fm_addr with its stage tags, llr_tdata sign bits) and moved the rotators' phase registers into the phasor tables as output registers, so the rtl check failed on 8 of 54 outputs and 3,606 registers.
     - Synthesis sets keep on every flip-flop before any optimization and runs with -nordff.
     - rtl check on the synthesized netlist (8 of 8 items, r11) and on the final netlist of r15.
   * - D10
     - serious
     - Cells added after the floorplan's global_connect (hold buffers kept dont_touch, ECO cells) had their supply pins on no net, because global_connect skips dont_touch cells, which also stopped the IR-drop check (716 pins, r10).
     - global_connect runs after every hook that adds cells, before dont_touch is set, and the ECO clears dont_touch first.
     - signoff grid and ir on r15.
   * - D11
     - moderate
     - The flow extracted with nominal RC while the sign-off times ss with the kit's maximum RC rules, so the flow's final setup read 0.48 ns better than the sign-off's (-0.704 against -1.185 ns, r10).
     - The ECO stage extracts each corner with the kit's max, nominal and min rules and repairs against them at ss, tt and ff, shift-mode hold included. The flow's final report still extracts with the platform's nominal rules, so the two do not yet agree (-1.18 against -2.876 ns in r15).
     - Open. Flow and sign-off slack of r15.
   * - D12
     - moderate
     - The stock tree builder moved the unit gates to their sinks and balanced gated and ungated branches with delay chains, giving 8.97 ns of insertion delay and 3.28 ns of skew at ss (r10).
     - A designed tree from the clk pin with a trunk to each region and fine gates of at most six flip-flops (4.33 ns and 0.88 ns at ss, r14). Since r16 the unit gates stand at the launch point, one copy per region of their domain (4.47 ns and 1.41 ns at ss after the tree, r17). The limits are still missed: the farthest regions lie about 2 mm from the pin, and their trunk and the region buffer behind it cost about 1.3 ns.
     - scripts/clock_report.tcl on r14, r15 and r17; signoff clocks.
   * - D13
     - minor
     - The idle-power script counted the supply pins of fill cells as annotated pins on a routed netlist, so its unannotated count wrapped and the script stopped before its result line.
     - The script counts signal pins and ports itself and reads the SPEF when given.
     - A copy of the placed database filled with fill cells (tests/cases/check_floorplan/final_like.tcl), and the final netlist of r15.
   * - D14
     - moderate
     - The unit gates stood below the taps, so in idle the root, trims, launch, region and node buffers and their trunks kept toggling: 11.8 of 17.0 mW of idle power, 17.7% of full load against 15% (r15 final netlist, split by cell group).
     - Each unit gate is copied once for each region of its domain and stands at the launch point, ahead of that region's launch buffer, so a stopped unit stops its trunks too.
     - scripts/idle_power.sh on the final netlist of r17: 6.8% of full load (5.838 against 86.127 mW at tt_025C_1v80, extracted).
   * - D15
     - moderate
     - The unit-gate and fine-gate copies that the tree adds load the scan_en nets, and the repairs after the tree and in the ECO left those nets alone because scan_en is a constant in the functional constraints: 5,573 SCE pins over the slew limit in r15.
     - The tree stage and the ECO lift the case value on scan_en around repair_design and set it again after.
     - signoff electrical on r17: 80 SCE pins over 1 ns at ss (worst 1.39 ns) against 5,573 (worst 14.6 ns) in r15. Not closed.
   * - D16
     - serious
     - At a target density of 0.45 the global placer spread the front end over the whole core. Lane 2's multiplier was split across metric bank 0, and its routed nets went round the macro, so the branch-metric lanes missed setup by 2.876 ns at sign-off although the placement showed +0.09 ns after the tree (r15).
     - Placement density 0.60, which keeps the lanes in the band beside the reference unit (global-route setup before repair -0.995 against -2.823 ns on the same netlist, r17 and r16).
     - signoff slack on r17: -1.932 against -2.876 ns, and no lane path among the worst (row D17 holds the rest).
   * - D17
     - serious
     - The ECO's electrical repair inserts buffers whose nets have no extracted parasitics, so it judges them on estimates, and nothing is timed after the incremental route. In r17 wire20788, a clkbuf_1 so inserted, drove 0.25 pF after the route and set the worst setup path (-1.932 ns at sign-off).
     - The ECO runs in two rounds, each extracting the database it starts from, so the second round repairs the first round's new nets on their routed wires. buf_1 and clkbuf_1 are kept out of the ECO's repair. The antenna rounds stay inside each round, and a third round was not tried.
     - signoff slack on r20: -0.094 ns on 5 endpoints against -1.932 ns on 14 in r17, and 247 slew pins against 427 (runs/r20_release.rst). Not closed.
   * - D18
     - moderate
     - The hand-off timing script looked for the stock tree builder's leaf names to decide whether the clocks were propagated, so the Liberty models and constraints of r15 and r17 were written with ideal clocks after the designed tree had replaced the stock one.
     - The script finds the designed tree by its root cell.
     - Headers of the committed views of r17 (propagated clocks) and signoff rebuilt, 8 of 8.
   * - D19
     - moderate
     - The core reset synchronizer's release flip-flop is a port register (rst_n) and sits on the earliest leaf of the free domain, 0.857 ns before the mean of the port registers at ss against the 0.5 ns limit.
     - After the trims are chosen again (row D20), each clk register on a port path or SRAM clock pin more than 0.25 ns before its mean gets a delay cell in front of its clock pin, chosen to bring it closest to the mean (commit d54f922).
     - signoff clocks on r17 and r20 (0.857 ns) and on r23, where it passes (0.245 ns at ss, no port register over).
   * - D20
     - moderate
     - The trims were chosen inside the tree builder's hook, before the legalizer, the APB tree, the test clock buffer and the timing repair, and never again. In r17 the region means then ran from 3.06 to 4.41 ns at ss, 33 of 57 trims were at the slowest master, and the clk skew was 1.408 ns after the tree.
     - The trims are chosen again from the fastest master once the tree is complete, ahead of the test clock buffer and the repair, with dlygate4sd3_1 as the slowest trim.
     - clock report at the clock-tree stage: 0.612 ns at ss, 0.283 ns at ff on r17's placement (runs/r21_clock_balance.rst), 0.699 and 0.282 ns in r22. On r23's final database 0.745 ns at ss and 0.329 ns at ff (r20: 1.261 and 0.571 ns). Skew and insertion delay still miss at ss.
   * - D21
     - moderate
     - The tie repair gives every tied SRAM pin a tie cell of its own. Four tied addr1 pins of forward-metric RAM 1 stand 0.68 um apart, and the router joined two of them, which LVS reports as a short between two nets (r17, r19, r20).
     - The tied pins on one face of each SRAM share one tie cell for each value (flow/scripts/sram_ties.tcl, 61 pins).
     - Floorplan of r22 (61 pins moved, 61 tie cells removed). r22's main detailed route left 10 markers of the shared net against the macro at those pins (runs/r22_global_route.rst). signoff lvs passes on r23.
   * - D22
     - minor
     - Each detailed_route call in one OpenROAD session lists the markers of every earlier call of the session again, so the ECO's report of r20 held 522 lines for 174 distinct markers, and the records read it as the ECO adding markers.
     - The ECO counts the distinct markers of its report (FLW-0984, commit 0714cdb).
     - Reports of r20 and r23 read again: 176 to 174 and 154 to 152 distinct markers from the main route to the ECO's end (runs/r23_release.rst).
   * - D23
     - minor
     - Placement decides which flip-flop ends each scan chain. In r23 chain 2 ended on the apb reset synchronizer's release flip-flop instead of an apb register, so the crossings check found that crossing unlisted and the entry for the apb registers matching nothing.
     - The stitching ends every chain on a single clk flip-flop, moving the nearest one ahead of the cut behind it (commit c4ee2c6), so the entry is removed.
     - Sign-off of r26: crossings 13 of 13, chain 2 ending on u_status_crossing.dst_data[6] (runs/r26_release.rst).
   * - D24
     - serious
     - Every met4 pin centre of the banks and forward-metric RAMs stood 0.15 um off a met3 track. The router brought met3 in on the track and jogged 0.15 um inside the 0.38 um pin, and the 0.3 um wire reached 0.11 um past the pin into the macro's met4, which the router reports as a short and the layout check as an m4.1 width result.
     - The six macros stand 0.15 um off the core edges, at the heights that put every pin centre on a met3 track (commit 08e9c40). The history RAM keeps its height, since a move onto a track left its ring without vias from the straps.
     - Clipped route of two faces, 67 markers to 2; main route of r24, 154 markers to 24, with no global-route overflow (runs/r24_pin_tracks.rst). Sign-off of r26: no met4 short or met3 result, 16 met4 spacing and 11 NS_Metal results left, DRC 22 m4.1 and 4 m4.2 (runs/r26_release.rst).
   * - D25
     - serious
     - The ECO's incremental global route keeps the main route's layer adjustments, so a net that a round routes again can find no capacity beside its neighbours and goes round the band. In r26 net13119 grew from 632 to 2,087 um with guides up to the north edge of the die, nets with such detours rose from 3 to 14 in the first round, and sign-off read -1.275 ns of setup, 7.47 ns of slew on a scan_en branch and 277.6 fF on u_final_recursion.tag[53].
     - The ECO sets every layer adjustment to zero before its incremental routes, so the few nets of a round may use the capacity that the main route keeps for pin access.
     - Trial r28 on r26's routed database: detoured nets after the first round 7 against 14, setup after it -0.044 ns against -2.187 ns, and after the second round +0.134 ns on the project's extraction (runs/r28_eco_capacity.rst). Sign-off not yet run.
   * - D26
     - moderate
     - The trim choice swaps cells with replace_cell, which drops the placement parasitics of the swapped cell's nets, the root net among them, so every trial read about 0.12 ns early against a target read before any swap. The regions of r26 ended with means from 3.73 to 4.02 ns for a target of 3.75 ns.
     - Open. Reading the target in the same state removes the offset, but the master list leaves a gap of about 0.35 ns between clkdlybuf4s25_1 and clkdlybuf4s50_1, and the skew did not fall (0.555 and 0.602 ns against 0.556 ns).
     - Trials r27a and r27b on r26's placement (runs/r27_clock_balance.rst).
   * - D27
     - serious
     - The global router puts some clk launch trunks on met2 and met1 despite the clock layer range met3 to met4 (clknet_clock_launch_4828: 1,159 um of met2 guide, a 1,049.92 um met2 segment after routing; clknet_clock_launch_1015: 870 um of met1 guide along the south edge). A fresh global route of r26's clock-tree database gives the same guides.
     - Open. The router's layer assignment keeps the range: a global route of the same database with no extra iterations puts these trunks on met3 and met4 alone, with 13,670 units of overflow. The extra iterations that remove the overflow reroute the clock nets on every layer, and do so even with the trunks routed alone. Taking the trunk guides of the route without iterations (r30) failed, because they cross SRAM macros: 419 router markers against 31. The detailed-route stage now routes the trunks alone with the iterations, lifts their long met1 and met2 guides to met3 and met4, routes the other nets with one track held under each trunk guide, and puts the trunk guides back. Trunk shapes below met3 remain (18,994 in r32, the longest 215.28 um) and stay open. On r42's detailed-route database, before the ECO, 19,081 of 30,165 trunk shapes lie below met3; there the guides of clknet_clock_launch_4826 are lifted (met4 from y 62.1 to 793.5 um in the gcell column x 1,400.7 to 1,407.6 um, met2 only in the two end gcells), and the detailed router still drew a 485.26 um met2 segment at x 1,401.85 um inside that column. The router leaves a guide's layer within the guide's gcells, so the remaining shapes come from the detailed router, not from the guides. Routed in detail alone, with every other net's guides set aside (trial r49, runs/r49_trunk_detail_route.rst), the trunks still leave 16,975 of 28,362 shapes below met3, and the longest (clknet_clock_launch_4812, 669.12 um of met2 at x 1,457.97 um from y 49.98 to 719.10 um) runs under its own met4 guide in a column that three to five trunks share at y 300 um, all leaving the launch row at the clk pin northward. A 6.9 um gcell column holds 7.5 met4 tracks at the 0.92 um pitch, about five and a half once every fourth track is reserved and fewer where a 1.6 um strap runs, so the trunks' common mouth is the cause, not the other nets: with the reserved-track obstructions of the mouth columns taken out for a diagnosis only, the long met1 and met2 segments there fell from 51 (5,643.49 um) to 13 (487.49 um). Of the 85 met1 and met2 segments over 20 um (7,862.91 um) with the tracks held, 51 lie at that mouth; the other shapes that the check counts, about 10,800, are shorter than 20 um at the tree cells' pins. Halving the met4 capacity of the mouth in the trunks' own global route took only 41% of that length away (46 segments, 3,312.18 um), since the router then lifted more guides from met2 rather than spreading the trunks; the trunks must leave the launch row through more met4 columns. A first clock tree with its launch cells spread along the south edge raised the skew at the clock-tree stage to 0.972 ns against 0.556 ns (trial r49), and its trunks were not routed.
     - Routed-DEF check of r26 (19,440 of 30,248 trunk shapes below met3); global routes of r26's 4_cts.odb with 30 and with 0 extra iterations (runs/r26_release.rst); trial r30 (runs/r30_clock_trunk_guides.rst); trial r32 on r26's global route: longest trunk segment on met2 183.60 um against 1,049.92 um, clk skew at ss after the main route 0.657 ns against 1.062 ns, 32 markers against 31, 18,994 of 30,075 trunk shapes still below met3 (runs/r32_clock_trunks.rst). Routed-DEF check (scripts/check_routed.tcl) of a DEF written from r42's 5_2_drt.odb and the guides read from the same database.
   * - D28
     - moderate
     - The ECO's electrical repair judges a net by its Steiner tree, which reads short of the routed wire, and never saw test_mode, which case analysis holds constant in both modes. After two rounds in r28, 277 instance pins on 33 nets stood over the 1.0 ns slew limit on the extraction, 22 of those nets within 0.12 ns of it, and test_mode at 1.21 ns.
     - The repair works to 10% slew and capacitance margins with test_mode's case value lifted, and a signal net still over a limit on the extraction gets a stronger driver, which also routes it again.
     - Trial r31 on r26's routed database: 121 instance pins on 14 nets, worst 1.97 ns on a net detoured in the main route, setup +0.047 ns, no capacitance violation (runs/r31_eco_electrical.rst). Sign-off not yet run.
   * - D29
     - serious
     - A long met4 run into an SRAM input pin, which has 0.06 um2 of gate, stays over the antenna ratio however many diodes it carries, since the kit's met4 rule allows at most 11,600 with any diode area. r29 failed on net13701 (43 diodes, 10,515 against 10,433) and net20688 at the history RAM's west face, and r33 on three other SRAM inputs. Buffering only the failing pins moved the failure to a neighbour that the incremental route changed (din0[2] from 22% to 102% of its limit).
     - The ECO puts a buf_4 beside every SRAM input signal pin over half of its limit, read with the tool's own antenna check of the net, and beside every other pin over the ratio, then routes and checks again, up to three times. No diodes are added in that step.
     - Trials r34 and r35 on r29's ECO output (runs/r34_antenna_buffers.rst): each buffered net passes. Sign-off of r41: 2 nets, both nets of antenna buffers of the last ECO round at SRAM address pins (runs/r41_release.rst), so the row stays open.
   * - D30
     - serious
     - The four metric banks stand with their west faces 0.31 um from the edge of the next met4 track, under the 0.4 um that met4 needs beside a shape 3 um wide. The router leaves wires there in the congested column between the banks: all 16 met4 spacing results of r26, 16 of r29's 19 and 15 of r33's 16 stand at that gap, as does r33's one m4.2 result (1,620.85, 613.95 um).
     - The power-grid stage blocks the met4 track beside any macro face closer than the spacing that the layer's table gives for the macro, one obstruction per face, four on this floorplan.
     - Trial r36 on r33's global route: 7 router markers, all NS_Metal, against 32 with 19 met4 spacing (runs/r36_face_tracks.rst). Sign-off of r41: no met4 spacing or m4.2 result (runs/r41_release.rst).
   * - D31
     - serious
     - The ECO's last round routed nets again after judging them, and nothing extracted its result before the sign-off. In r33 net11531 grew from 1,305 to 1,809 um in the last round and failed setup by 0.068 ns, while the project read +0.157 ns on the final report's extraction, which uses the platform's pattern rules instead of the kit's maximum rules.
     - The ECO extracts its last round's result with the kit's rules and cut resistances, judges setup, hold, slew, capacitance and shift-mode hold on it, and runs one more round on any miss. The clock report and idle-power figure read the hand-off's extraction of their corner.
     - Judgement of r33's last round: the sign-off's figures (runs/r38_global_route.rst). Run r41: the third round closed setup at +0.048 ns (runs/r41_release.rst).
   * - D32
     - moderate
     - The repair after global routing can put a buffer on a macro, further from a row than the legalizer searches, and the stage stops with DPL-0036 (r38: wire20742, a buf_16 on metric bank 3).
     - Every cell on a macro is moved just outside the macro's nearest face in the core before each legalization of the stage and of the ECO.
     - Run r41: 10 cells moved at global route, none left unplaced (runs/r41_release.rst).
   * - D33
     - serious
     - The ECO named its antenna buffers from a stem that begins with a digit (``5_2_eco_1_antenna_buffer_...``), which no Verilog name may, so r41's final netlist was read by no parser and seven sign-off checks and two own checks could not run.
     - The buffers are named ``antenna_buffer_`` followed by the stem.
     - Commit efe1aff. Run r42: rtl, structure, crossings, equiv, gatesim, power and ir read the final netlist and pass (runs/r42_release.rst).
   * - D34
     - moderate
     - Each ECO round adds antenna diodes and routes nets again after its electrical repair, so its own result carries new slew misses (r41: 200 slew pins after round 2, 89 of them at diodes; 63 after round 3, worst 1.302 ns).
     - Open. The extra round repairs what the round before it left and leaves its own diodes unrepaired.
     - Runs r33, r41 and r42 (62 slew pins after round 3, runs/r42_release.rst).
   * - D35
     - moderate
     - The router reaches the clock pins and tied port-1 pins of the 1 kbyte macros by a met4 wire along the macro face that ends inside the 0.38 um pin with only 0.15 um of its width over it. The wire and the pin meet in a neck 0.24 um across, which the router reports as NS Metal and the layout check as m4.1 (r41: six pins, six routing and twelve DRC results).
     - After the last ECO round a met4 patch covers each such pin from the wire's outer edge to the pin's far edge over the pin's full height.
     - Trial r43 on r41's final database: router markers at the six pins 6 to 0, width edge pairs 12 to 0 (runs/r43_pin_patches.rst). Run r42: six patches, no routing or DRC result (runs/r42_release.rst). Run r47: the same (runs/r47_release.rst).
   * - D36
     - moderate
     - An SRAM met3 pin in the middle of a face on the core edge is at least 156 um from any row, so the net of its antenna buffer runs that far on met3 along the die margin and stays over the met3 side-area ratio (r41: addr0[5] of forward-metric RAM 0 and metric bank 1, 3,197 and 5,002 against 2,956). More diodes or a buf_16 buffer moved the excess to neighbouring nets.
     - Such a net is guided along the margin on met1 and rises to met3 only in the pin's gcell, so no long met3 is joined to the gate when met3 is etched.
     - Trials r44 and r45 on r41's ECO database: no antenna net with the margin routes (runs/r44_antenna_trials.rst, commit a84cdd4); r42 without the step kept one such net, at metric bank 1. Run r47: one margin route in each ECO round (addr0[2], addr0[4] and addr0[5] of metric bank 1), no antenna net at sign-off (runs/r47_release.rst).
   * - D37
     - moderate
     - The ECO session reads the extractions and estimates no parasitics, so repair_design judges every net by the wire load model (EST-0027). A routed net over the slew limit on the extraction passes it unchanged, and the resize step after it finds no stronger cell for a driver at its largest size (r47: 62 slew pins after the last round, on six signal nets behind an sdfrbp_2, an a221oi_4, a clkbuf_8 and three buf_16, on the port scan_out[3] behind a buf_6, which the step did not read, and on two clk launch trunks).
     - Before repair_design each signal net over a limit on the extraction, port nets included, takes the next drive strength, a buf_8 beside a logic driver, or a buf_8 halfway to the farther half of a buffer driver's loads. The two clk launch trunks stay open (row D27).
     - Trial r51 on r47's last ECO database: the signal nets and the port close, with 4 slew pins left on the two trunks (runs/r51_eco_slew_mending.rst). Run r52: 178, 32 and 5 nets mended in its three ECO rounds, 3 slew pins left at sign-off, all region buffer inputs at the ends of clk launch trunks (runs/r52_release.rst).
   * - D38
     - serious
     - rst_n asserted, INDEX, WINDOW, BURST_LEN and SCALE written while it was held, then a burst offered at the release. The APB side sent the old set when the core's CONFIG_LOADED fell at the assertion, and the request, cleared only with both sides in reset, stayed pending through the core reset. The core took the old set after the release and decoded the burst with it, and the new set arrived about 150 ns later.
     - The destination reset, brought into the source clock by its own synchronizer, clears the request of each crossing and holds the next load until the destination runs again. The set that raises CONFIG_LOADED after a core reset is loaded after the release.
     - Bench run reset_settings.
   * - D39
     - serious
     - A burst with shorter windows than the burst before it, started with two banks free (W = 16 after a two-window burst at W = 32). Its third window needed a bank 1,024 cycles after its first sample, about 30 cycles before the earlier burst's first window was released, so it overran with llr_tready high.
     - The start rule takes a first sample with three banks free, with two when the burst's windows are at least as long as every held window, or with two while the held windows are in their final and forward recursions (specification, Least gap between bursts).
     - Bench run short_last (its six trains).
   * - D40
     - serious
     - A burst whose first sample came during the discard after a BURST_LEN cut or an overrun. sample_tready was high during the discard whatever the banks, so the sample was taken with fewer than two banks free and the burst ended at once with OVERRUN and no LLR.
     - During a discard sample_tready follows the start rule, as with no burst open.
     - Bench run discard_start.
