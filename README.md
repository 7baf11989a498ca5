# cpm_detector

`cpm_detector` is the noncoherent multi-h CPM soft detector of a satellite
telemetry burst receiver, built for sky130hd at 76.8 MHz. It takes complex
baseband at four samples per symbol from the channelizer on an AXI4-Stream
port, and returns two 6-bit LLRs per symbol to the LDPC decoder on a second
AXI4-Stream port. The signal is quaternary CPM with the modulation indices
4/16 and 5/16 in turn and a 2RC pulse. A per-survivor front end with three
metric lanes forms 16 correlations, 16 references and 64 branch metrics per
symbol in real time, and a sliding-window max-log BCJR back end runs a
forward and two backward recursions over 32-symbol windows held in four SRAM
banks. The configuration registers are on an APB port with its own clock.

![layout](doc/layout.png)

The picture shows the routed block of runs r47 and r50 (the same layout)
from its GDS, with the seven SRAM macros in red.

## Status

The block is not signed off. Run r50 is `RUN=r50 THREADS=12 make signoff`
on a clean clone of `a8b6bd6` (`runs/r50_release.rst`). It gave SIGNOFF
FAIL with 28 checks passed. The rebuilt group found all eight hand-off
views equal to the committed ones and failed only on its pending row,
which is now removed. Two groups are open: slew over 1 ns at 62 pins at
ss (electrical), and the cell count, which misses the plan (size).
Routing, DRC and LVS pass. r50 repeated r47 byte for byte up to the
detailed route and in every figure after it, so the figures below hold for
both runs. Release 1.0 (tag `v1.0`) remains the design of
`b5f13e4` with the records of r20.

Trial r51 (`runs/r51_eco_slew_mending.rst`) found that 58 of the 62 slew
pins lie on nets that the ECO's electrical repair judged by the wire load
model (review row D37). The ECO now mends every signal net over a limit on
the extraction before that repair. On r47's last ECO database the step
left only the 4 pins of the two clk launch trunks. No release run has used
the step yet, so the figures below are those of `a8b6bd6`.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at ss_100C_1v60 | 13.021 ns, WNS >= 0 | passes (+0.032 ns), extracted | r50 sign-off |
| hold, both modes, every corner | 0.05 ns uncertainty | passes (+0.075 ns) | r50 sign-off |
| cycles per symbol, source always valid | at most 32 | 32.000 | bench run workload, sign-off bench in r50 |
| last sample to last LLR | at most 3,200 cycles | 1,657 (workload), 2,158 (long train of one-window bursts at W = 32) | bench run workload; the train in `runs/r52_release.rst` |
| survivor loop | within 32 cycles | last write in cycle 31 at LANES = 3 | RTL assertion, every bench run |
| starting utilization | 45% | 45.18% for the current netlist on the 2,871.32 x 1,914.88 um die | floorplan check, r50 |
| size | about 37,000 cells | 104,484 cells at LANES = 3, missed | r50 sign-off |
| clock skew | at most 0.6 ns | 0.724 ns at ss, 0.294 ns at ff (clk); pclk 0.141 ns at ss | r50 final database, `scripts/clock_report.tcl` with the hand-off's corner extractions |
| clock insertion delay | at most 3.5 ns | 4.259 ns at ss, 1.556 ns at ff | r50, same |
| clk port skew and clock pin slew | sign-off clocks check | passes | r50 sign-off |
| idle standard-cell power | at most 15% of full load | 6.9% (5.935 mW idle, 86.331 mW full load, tt_025C_1v80) on the hand-off's typical extraction, every pin annotated | r50, `scripts/idle_power.sh -s` on the final netlist |
| static IR drop | 3% per rail | 0.99% (17.8 mV) worst rail, 6 mW per SRAM | r50 sign-off |
| scan | eight balanced chains | shift simulation passes through the eight chains of the final netlist (10,697 flip-flops, 1,337 or 1,338 a chain); the four-state simulation passes | r50, `scripts/scan_shift.sh`, `scripts/fourstate.sh` |
| global route | no overflow | none in the main route; the incremental routes of the ECO finish with congestion, so `-allow_congestion` stays | r50 |
| detailed route, DRC, LVS | none | 7 router markers after the main route, 6 after the ECO, all NS_Metal at the SRAM pins that the patches cover; routing check, DRC and LVS pass | r50 sign-off |
| antennas | none | none; the ECO routed one net a round along the die margin on met1 | r50 sign-off |
| slew and capacitance | Liberty and SDC limits | slew over 1 ns at 62 pins at ss (worst 1.31 ns), no capacitance result | r50 sign-off |

Flow figures come from the runs in `runs/runs.rst`, each with its commit.
They are estimates from placement or global-route parasitics, and the SRAMs
have typical-only timing views. Slack marked sign-off is from extracted
parasitics with the SRAMs' typical views, so it is an estimate too. The
bench and mutant figures are from the sign-off of r50 and from CI.

The design is flat, so the timing that `signoff` reports for `cpm_detector`
is the flat timing of the block.

Closed: the specification with its floorplan and clocking
(`doc/specification.rst`), the interface (`doc/interface.rst`), the review
table (`doc/design_review.rst`), the verification notes
(`doc/verification.rst`), the bit-true model (`model/`), the RTL (`rtl/`,
LANES = 3), the testbench (`tb/`, twelve runs, all passing), the mode
constraints (`constraints/`), the flow scripts for every stage (`flow/`),
and the hand-off views of r47, which r50 wrote again byte for byte
(`handoff/`, `doc/integration.rst`), from a database that is not signed
off. In r50 every sign-off group passed but electrical, which is open, and
rebuilt, which failed only on its stale pending row.

Open, by class (figures of r50, `signoff/pending`):
- clocks: skew (0.724 ns at ss) and insertion delay (4.259 ns). Single trim
  cells cannot balance the regions much below 0.63 ns (trial r40), relay
  buffers on the long trunks make the latest sink later at the clock-tree
  stage (trial r46) and in the ECO (trial r51), and the balanced tree of
  seven stages reaches 3.948 ns and 0.550 ns at the clock-tree stage
  (trial r48): the 2.4 mm trunk to the far regions, a buffer either side
  of it and the three levels below a region take about 3.6 ns at ss on
  their own;
- routed-DEF rules: 19,473 of 30,469 clock trunk shapes below met3. The
  long ones lie at the trunks' mouth north of the clk pin, where the met4
  tracks left by the reserved tracks and straps run out; most of the rest
  are under 20 um at the tree cells' pins (review row D27, trial r49).
  Launch cells spread along the south edge, the remedy that this points
  to, raised the skew to 0.972 ns at the clock-tree stage in a first
  trial, whose cause was not read. Trunks routed again one at a time in
  the ECO kept their met2 (trial r51);
- electrical: 62 slew results at ss. The ECO step of trial r51 mends 58 of
  them; the other 4 are the region buffer inputs and diodes at the ends of
  the two longest clk launch trunks, which carry 566 and 418 um of met2,
  most of it at the mouth for trunk 4826 (review rows D27, D34, D37);
- rebuilt: the committed views are r50's, and the ECO step changes the
  routed database, so the next release run writes other views until they
  are committed from it;
- abstract: the pins carry no antenna values (ANTENNAGATEAREA,
  ANTENNADIFFAREA), so the chip's antenna check sees no gate behind them
  (integration notes, Open items);
- global route: the ECO's incremental routes still need `-allow_congestion`;
- size: the reference unit's phasor rotators and survivor flip-flops and
  the branch-metric lanes' multipliers, built from nand2 and nand3 cells by
  the sky130hd mapping, hold most of the cells at LANES = 3, the fewest
  lanes allowed (specification, Size);
- verification: eight mutants survive the bench, three of the whole draw
  (`read0_issued` of metric bank 3 and forward-metric RAM 0 stuck at 1,
  `u_metric_queue.busy` never reset) and five of the control draw, none of
  them caught, each for the reason in the verification notes (Mutant
  survivors).

The hand-off views name the run that wrote them in
`handoff/cpm_detector_manifest.txt`, which names a release run only when
it was started as `RUN=rNN make signoff`.

## RTL freeze

The RTL is frozen at commit `22b1543`. It last changed at `236fe08` (review
rows D38 to D40). A later
change to `rtl/` names in its commit message the report, review row or
failing test that calls for it. The outline derived by
`flow/config.mk` (2,871.32 um by 1,914.88 um) is held by the locked goal on
die_area_um2 in `signoff/cpm_detector.limits.toml`. After RTL freeze the
synthesis changed (keep on every flip-flop, -nordff, review row D9), which
changes the netlist but not the RTL.

## Tools

The project needs the installed OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout,
Magic and Netgen, the sky130A PDK in `$PDK_ROOT` (sky130_fd_sc_hd and
sky130_sram_macros), Python 3 with NumPy, and `signoff`, the project's
sign-off command. Only SIGNOFF PASS from `signoff` counts as signed off.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, sign-off lock, design, bench and mutants, the bench at LANES 3 and 8, the flow through global placement with its checks, and the early sign-off on the placed database |
| `make bench` | the twelve bench runs in Verilator |
| `make synth`, `make floorplan`, `make place` | the flow, each stage from the saved database of the one before, in `build/flow` |
| `make check-floorplan ODB=...` | the floorplan and scan-target check on a database |
| `make fourstate` | the four-state simulation of the synthesized netlist |
| `make cts`, `make route`, `make gds` | the clock tree with its hold repair, global and detailed routing with the ECO stage, and the final database with GDS |
| `make eco` | the ECO on the routed database again, in `ECO_ROUNDS` rounds (two), each with extraction at three corners, the mending of nets over the limits on that extraction, electrical, setup and hold repair, shift-mode hold, incremental route, antenna repair and antenna buffers, and met1 margin routes for SRAM pins on a face at the core edge; the last round's result is extracted and judged, one more round runs on any miss (`ECO_EXTRA_ROUNDS`), and met4 patches then go over SRAM pins that a wire along the macro face ends in |
| `make handoff [RUN=...]` | the views for chip integration from the final database (abstract LEF, Liberty at three corners, netlists, SPEF, SDC, GDS, rule package), in `build/handoff` |
| `make handoff-commit` | copies the small views of the last `make handoff` into `handoff/`, which the sign-off compares with the views it finds built |
| `make signoff` | every stage from synthesis, the whole `signoff run` and the own checks below, in `build/` |
| `make clock-report ODB=... SDC=... [SPEF_SLOW=... SPEF_FAST=...]` | skew and insertion delay over every clock sink, SRAM pins included, on one extraction for each corner (the hand-off's in `make signoff`) |
| `make check-routed DEF=...` | the routed-DEF check of the reserved met4 tracks, the clock layer rule and the padding |
| `make scan-shift` | the scan shift simulation through every chain of the final netlist |
| `make idle-power` | idle against full-load standard-cell power on a netlist (the final one with the hand-off's typical SPEF in `make signoff`) |

`build/` is a working folder and is never committed.
