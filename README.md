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

The picture shows the routed block of run r41 from its GDS, with the seven
SRAM macros in red.

## Status

The block is not signed off. Run r41 is `RUN=r41 THREADS=12 make signoff`
on a clean clone of commit `ed42313`, run end to end without a stop
(`runs/r41_release.rst`). It gave SIGNOFF FAIL with 17 checks passed. Setup
and hold pass at every corner (+0.048 ns and +0.076 ns), for the first
time in a release run, after a third ECO round that the ECO's judgement of
its second round called for. The router's markers fell from 32 to 7 and the
sign-off's routing results from 28 to 6, with no met4 spacing result left,
once the met4 tracks beside the bank faces were blocked.

Two faults of the flow, both fixed in `efe1aff`, kept part of r41's
sign-off from running. The name fix has not yet been through a run, and the
hand-off fix ran to its end on r41's database after the run. The ECO named its antenna buffers
from a stem that begins with a digit, so no Verilog parser read the final
netlist, and rtl, structure, crossings, equiv, gatesim, power and ir
stopped with an error, as did the scan shift and four-state simulations.
The hand-off stopped on the obstructions beside the bank faces, so r41 has
no views and no idle-power figure. The committed views in `handoff/` are
still those of r33. Release 1.0 (tag `v1.0`) remains the design of
`b5f13e4` with the records of r20.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at ss_100C_1v60 | 13.021 ns, WNS >= 0 | passes (+0.048 ns), extracted | r41 sign-off |
| hold, both modes, every corner | 0.05 ns uncertainty | passes (+0.076 ns) | r41 sign-off |
| cycles per symbol, source always valid | at most 32 | 32.000 | bench run workload, sign-off bench in r41 |
| last sample to last LLR | at most 3,200 cycles | 1,657 (workload), at most 1,122 (one-window train) | bench runs workload, shortest |
| survivor loop | within 32 cycles | last write in cycle 31 at LANES = 3 | RTL assertion, every bench run |
| starting utilization | 45% | 45.18% for the current netlist on the 2,871.32 x 1,914.88 um die | floorplan check, r41 |
| size | 212,000 cells at most (locked) | 104,484 cells counted by the sign-off size check at LANES = 3 | r41 sign-off |
| clock skew | at most 0.6 ns | 0.717 ns at ss, 0.294 ns at ff (clk); pclk 0.141 ns at ss | r41 final database, `scripts/clock_report.tcl` with the hand-off's corner extractions, read after the run |
| clock insertion delay | at most 3.5 ns | 4.252 ns at ss, 1.556 ns at ff | r41, same |
| clk port skew and clock pin slew | sign-off clocks check | passes | r41 sign-off |
| idle standard-cell power | at most 15% of full load | 6.9% (5.981 mW idle, 86.973 mW full load, tt_025C_1v80) on the final report's extraction; not run in r41 | r33, `scripts/idle_power.sh -s` on the final netlist |
| static IR drop | 3% per rail | 0.99% VDD, 0.98% VSS, 6 mW per SRAM; could not run in r41 | r33 sign-off |
| scan | eight balanced chains | shift simulation passes through the eight chains of the final netlist (10,697 flip-flops); could not run in r41 | r33, `scripts/scan_shift.sh` |
| global route | no overflow | none in the main route; the incremental routes of two ECO rounds finish with congestion, so `-allow_congestion` stays | r41 |
| detailed route, DRC, LVS | none | 7 router markers after the main route; routing check 6 NS_Metal results, DRC 12 m4.1, all at SRAM faces; LVS passes | r41 sign-off |
| antennas | none | 2 nets at SRAM address pins on met3, antenna-buffer nets of the third ECO round | r41 sign-off |
| slew and capacitance | Liberty and SDC limits | slew over 1 ns at 63 pins at ss (worst 1.302 ns), no capacitance result | r41 sign-off |

Flow figures come from the runs in `runs/runs.rst`, each with its commit.
They are estimates from placement or global-route parasitics, and the SRAMs
have typical-only timing views. Slack marked sign-off is from extracted
parasitics with the SRAMs' typical views, so it is an estimate too. The
bench and mutant figures are from the sign-off of r41 and from CI.

The design is flat, so the timing that `signoff` reports for `cpm_detector`
is the flat timing of the block.

Closed: the specification with its floorplan and clocking
(`doc/specification.rst`), the interface (`doc/interface.rst`), the review
table (`doc/design_review.rst`), the verification notes
(`doc/verification.rst`), the bit-true model (`model/`), the RTL (`rtl/`,
LANES = 3), the testbench (`tb/`, eleven runs, all passing), the mode
constraints (`constraints/`), the flow scripts for every stage (`flow/`),
and the hand-off views of r33 (`handoff/`, `doc/integration.rst`), written
from a database that is not signed off. In r41 the sign-off checks lock,
design, bench, size, coverage, grid, placement, macros, mutants,
parasitics, corners, constrained, sdc, clocks, exceptions, lvs and goals
passed on the routed design, and slack in 45 of its 46 items (the 46th is
its pending row, which setup no longer needs).

Open, by class (figures of r41, `signoff/pending`):
- netlist checks: rtl, structure, crossings, equiv, gatesim, power and ir,
  and the scan shift and four-state simulations, could not read r41's final
  netlist (fixed in `efe1aff`, not yet run; all passed in r33);
- clocks: skew (0.717 ns at ss) and insertion delay (4.252 ns). Single trim
  cells cannot balance the regions much below 0.63 ns (trial r40), the far
  regions pass nine stages, and trunk shapes stay below met3 (review row
  D27, 19,466 of 30,469 in r41);
- electrical: 63 slew results at ss, left by the diodes and routes of the
  last ECO round (review row D34);
- antennas: two antenna-buffer nets of the last ECO round at SRAM address
  pins; the ECO's judgement of its last round does not read antennas;
- layout and decks: 6 NS_Metal results and 12 m4.1 results at SRAM clock
  and tied pins, each reached by a met4 wire centred on the macro's face
  line (review row D24);
- rebuilt: no views of r41, so the sign-off compares the views of r33;
- verification: three mutants survive the bench (`read0_issued` of metric
  bank 3 and forward-metric RAM 0 stuck at 1, `u_metric_queue.busy` never
  reset), each equivalent at the ports for the reason in
  `doc/verification.rst`.

A release run names itself in the views' headers only when started as
`RUN=rNN make signoff`.

## RTL freeze

The RTL is frozen at commit `22b1543`. It last changed at `b6bc937`. A later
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
| `make bench` | the eleven bench runs in Verilator |
| `make synth`, `make floorplan`, `make place` | the flow, each stage from the saved database of the one before, in `build/flow` |
| `make check-floorplan ODB=...` | the floorplan and scan-target check on a database |
| `make fourstate` | the four-state simulation of the synthesized netlist |
| `make cts`, `make route`, `make gds` | the clock tree with its hold repair, global and detailed routing with the ECO stage, and the final database with GDS |
| `make eco` | the ECO on the routed database again, in `ECO_ROUNDS` rounds (two), each with extraction at three corners, electrical, setup and hold repair, shift-mode hold, incremental route, antenna repair and antenna buffers, and met1 margin routes for SRAM pins on a face at the core edge; the last round's result is extracted and judged, one more round runs on any miss (`ECO_EXTRA_ROUNDS`), and met4 patches then go over SRAM pins that a wire along the macro face ends in |
| `make handoff [RUN=...]` | the views for chip integration from the final database (abstract LEF, Liberty at three corners, netlists, SPEF, SDC, GDS, rule package), in `build/handoff` |
| `make handoff-commit` | copies the small views of the last `make handoff` into `handoff/`, which the sign-off compares with the views it finds built |
| `make signoff` | every stage from synthesis, the whole `signoff run` and the own checks below, in `build/` |
| `make clock-report ODB=... SDC=... [SPEF_SLOW=... SPEF_FAST=...]` | skew and insertion delay over every clock sink, SRAM pins included, on one extraction for each corner (the hand-off's in `make signoff`) |
| `make check-routed DEF=...` | the routed-DEF check of the reserved met4 tracks, the clock layer rule and the padding |
| `make scan-shift` | the scan shift simulation through every chain of the final netlist |
| `make idle-power` | idle against full-load standard-cell power on a netlist (the final one with the hand-off's typical SPEF in `make signoff`) |

`build/` is a working folder and is never committed.
