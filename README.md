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

The picture shows the routed block of run r52 from its GDS, with the seven
SRAM macros in red.

## Status

The block is not signed off. Run r52 is `RUN=r52 THREADS=12 make signoff`
on a clean clone of `236fe08` (`runs/r52_release.rst`), the first layout
of the mended sample and settings logic (review rows D38 to D40) and of the
ECO step that mends nets over the limits on the extraction (review row
D37). It gave SIGNOFF FAIL with 21 groups passed. Bench, coverage, mutants
and gatesim failed on the run stall_long of that commit's bench, which
still expected the discard after an overrun to run at the sample rate, and
crossings on one unlisted path of the new start rule. With the bench and
the crossing entry of `88a22c9`, whose RTL, constraints and flow equal
those of `236fe08`, the same groups and design pass on r52's build
(`runs/r52/signoff_function_88a22c9.txt`), and rebuilt finds all eight
committed views equal to r52's. Two groups are open: slew over 1 ns at 3
pins at ss, all at the ends of clk launch trunks (electrical), and the cell
count, which misses the plan (size). Routing, DRC, LVS, antennas, IR drop
and timing pass. Release 1.0 (tag `v1.0`) remains the design of `b5f13e4`
with the records of r20.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at ss_100C_1v60 | 13.021 ns, WNS >= 0 | passes (+0.062 ns), extracted | r52 sign-off |
| hold, both modes, every corner | 0.05 ns uncertainty | passes (+0.078 ns) | r52 sign-off |
| cycles per symbol, source always valid | at most 32 | 32.000 | bench run workload, sign-off bench on `88a22c9` with r52's build |
| last sample to last LLR | at most 3,200 cycles | 1,657 (workload), 2,158 (long train of one-window bursts at W = 32) | bench run workload; the train in `runs/r52_release.rst` |
| survivor loop | within 32 cycles | last write in cycle 31 at LANES = 3 | RTL assertion, every bench run |
| starting utilization | 45% | 45.29% for the current netlist on the 2,871.32 x 1,914.88 um die | floorplan check, r52 |
| size | about 37,000 cells | 106,440 cells at LANES = 3, missed | r52 sign-off |
| clock skew | at most 0.6 ns | 0.730 ns at ss, 0.258 ns at ff (clk); pclk 0.209 ns at ss | r52 final database, `scripts/clock_report.tcl` with the hand-off's corner extractions |
| clock insertion delay | at most 3.5 ns | 4.278 ns at ss, 1.520 ns at ff | r52, same |
| clk port skew and clock pin slew | sign-off clocks check | passes | r52 sign-off |
| idle standard-cell power | at most 15% of full load | 7.2% (6.273 mW idle, 86.762 mW full load, tt_025C_1v80) on the hand-off's typical extraction, every pin annotated | r52, `scripts/idle_power.sh -s` on the final netlist |
| static IR drop | 3% per rail | 0.99% (17.9 mV) worst rail, 6 mW per SRAM | r52 sign-off |
| scan | eight balanced chains | shift simulation passes through the eight chains of the final netlist (10,708 flip-flops, 1,338 or 1,339 a chain); the four-state simulation passes | r52, `scripts/scan_shift.sh`, `scripts/fourstate.sh` |
| global route | no overflow | none in the main route; the first global route of the stage, before the clock trunks, ends with 1,116 overflow, so `-allow_congestion` stays | r52 |
| detailed route, DRC, LVS | none | 7 router markers after the main route and after each ECO round, at SRAM faces that the patches cover; routing check, DRC and LVS pass | r52 sign-off |
| antennas | none | none | r52 sign-off |
| slew and capacitance | Liberty and SDC limits | slew over 1 ns at 3 pins at ss (worst 1.189 ns, clk region buffer inputs), no capacitance result | r52 sign-off |

Flow figures come from the runs in `runs/runs.rst`, each with its commit.
They are estimates from placement or global-route parasitics, and the SRAMs
have typical-only timing views. Slack marked sign-off is from extracted
parasitics with the SRAMs' typical views, so it is an estimate too. The
bench and mutant figures are from the sign-off groups run on `88a22c9`
with r52's build and from CI.

The design is flat, so the timing that `signoff` reports for `cpm_detector`
is the flat timing of the block.

Closed: the specification with its floorplan and clocking
(`doc/specification.rst`), the interface (`doc/interface.rst`), the review
table (`doc/design_review.rst`), the verification notes
(`doc/verification.rst`), the bit-true model (`model/`), the RTL (`rtl/`,
LANES = 3), the testbench (`tb/`, twelve runs, all passing), the mode
constraints (`constraints/`), the flow scripts for every stage (`flow/`),
and the hand-off views of r52 (`handoff/`, `doc/integration.rst`), from a
database that is not signed off.

Open, by class (figures of r52, `signoff/pending`):
- clocks: skew (0.730 ns at ss) and insertion delay (4.278 ns). Single trim
  cells cannot balance the regions much below 0.63 ns (trial r40), relay
  buffers on the long trunks make the latest sink later at the clock-tree
  stage (trial r46) and in the ECO (trial r51), and the balanced tree of
  seven stages reaches 3.948 ns and 0.550 ns at the clock-tree stage
  (trial r48): the 2.4 mm trunk to the far regions, a buffer either side
  of it and the three levels below a region take about 3.6 ns at ss on
  their own;
- routed-DEF rules: 19,560 of 30,814 clock trunk shapes below met3. The
  long ones lie at the trunks' mouth north of the clk pin, where the met4
  tracks left by the reserved tracks and straps run out; most of the rest
  are under 20 um at the tree cells' pins (review row D27, trial r49).
  Launch cells spread along the south edge, the remedy that this points
  to, raised the skew to 0.972 ns at the clock-tree stage in a first
  trial, whose cause was not read. Trunks routed again one at a time in
  the ECO kept their met2 (trial r51);
- electrical: 3 slew results at ss, at the inputs of the region buffers at
  the ends of clk launch trunks, which the ECO step leaves to the clock tree
  (review rows D27, D34, D37);
- abstract: the pins carry no antenna values (ANTENNAGATEAREA,
  ANTENNADIFFAREA), so the chip's antenna check sees no gate behind them
  (integration notes, Open items);
- global route: the stage's first global route still needs
  `-allow_congestion`;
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
rows D38 to D40). A later change to `rtl/` names in its commit message the report, review row or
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
