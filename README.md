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

The picture shows the routed block of run r23 from its GDS, with the seven
SRAM macros in red.

## Status

The block is not signed off. Run r23 is `RUN=r23 make signoff` on a clean
clone of commit `a2d465d`, run end to end without a stop
(`runs/r23_release.rst`). It gave SIGNOFF FAIL with 21 checks passed. Setup
and hold now pass in both modes at every corner, the clock check passes
(port skew and clock pin slew) and LVS passes. Those three checks failed
only on their pending rows, which are removed. The crossings check failed on
the chain end that placement moved (review row D23, fixed by `dccd545` and
passed on r23's netlist alone), and rebuilt failed because the committed
views were r20's. The views of r23 are now committed in `handoff/`. The
checks still open are electrical, antenna, routing and drc, each in
`signoff/pending`, and rebuilt stands there too, since the flow changes
after r23 make a run of a later commit write other views. Of the own checks the scan shift, the four-state
simulation, the final floorplan check and the idle-power check pass, and
the routed-DEF check and the clock report fail. Release 1.0 (tag `v1.0`) remains the design of
`b5f13e4` with the records of r20.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at ss_100C_1v60 | 13.021 ns, WNS >= 0 | +0.059 ns, extracted (r20: -0.094 ns) | r23 sign-off |
| hold, both modes, every corner | 0.05 ns uncertainty | passes (+0.037 ns, shift at ff) | r23 sign-off |
| cycles per symbol, source always valid | at most 32 | 32.000 | bench run workload, sign-off bench in r23 |
| last sample to last LLR | at most 3,200 cycles | 1,657 (workload), at most 1,122 (one-window train) | bench runs workload, shortest |
| survivor loop | within 32 cycles | last write in cycle 31 at LANES = 3 | RTL assertion, every bench run |
| starting utilization | 45% | 45.18% for the current netlist on the 2,871.32 x 1,914.88 um die, 48.5% after placement | floorplan check, r23 |
| size | 212,000 cells at most (locked) | 104,484 cells counted by the sign-off size check at LANES = 3 | r23 sign-off |
| clock skew | at most 0.6 ns | 0.745 ns at ss, 0.329 ns at ff (clk); pclk 0.688 ns at ss | r23, `scripts/clock_report.tcl` on the final database |
| clock insertion delay | at most 3.5 ns | 4.164 ns at ss, 1.645 ns at ff | r23, same |
| clk port skew and clock pin slew | sign-off clocks check | passes: port skew 0.245 ns at ss against 0.5 ns, clock pin slew 108 ps at tt against 150 ps | r23 sign-off |
| idle standard-cell power | at most 15% of full load | 6.9% (5.943 mW idle, 86.119 mW full load, tt_025C_1v80, 6_final.spef, every pin annotated) | r23, `scripts/idle_power.sh -s` on the final netlist |
| static IR drop | 3% per rail | 1.01% VDD, 1.00% VSS, 6 mW per SRAM | r23 sign-off |
| scan | eight balanced chains | shift simulation passes through the eight chains of the final netlist (10,697 flip-flops, 1,337 or 1,338 a chain) | r23, `scripts/scan_shift.sh` |
| global route | no overflow | 652 units with `-allow_congestion` (r23); none with the SRAM pins on met3 tracks (r24, not signed off) | r23, r24 |
| detailed route, DRC, LVS | none | 154 router markers after the main route, 152 distinct after the ECO, all at SRAM pin faces (r24: 24 after the main route); DRC 95 results (m4.1 88, m4.2 4, m3.2 3); LVS passes | r23, r24 |
| antennas | none | 4 nets, at metric bank 1 din0[5] and bank 3 addr0[2] among them | r23 sign-off |
| slew and capacitance | Liberty and SDC limits | slew over 1 ns at 209 pins at ss (65 diode pins, 57 buffer inputs, 35 SCE pins, 52 others), capacitance at 2 pins (a repair buffer and the history RAM's dout1[21], 29.78 fF against 27.56 fF) | r23 sign-off |

Flow figures come from the runs in `runs/runs.rst`, each with its commit.
They are estimates from placement or global-route parasitics, and the SRAMs
have typical-only timing views. Slack marked sign-off is from extracted
parasitics with the SRAMs' typical views, so it is an estimate too. The
bench and mutant figures are from the sign-off of r23 and from CI.

The design is flat, so the timing that `signoff` reports for `cpm_detector`
is the flat timing of the block.

Closed: the specification with its floorplan and clocking
(`doc/specification.rst`), the interface (`doc/interface.rst`), the review
table (`doc/design_review.rst`), the verification notes
(`doc/verification.rst`), the bit-true model (`model/`), the RTL (`rtl/`,
LANES = 3), the testbench (`tb/`, eleven runs, all passing), the mode
constraints (`constraints/`), the flow scripts for every stage (`flow/`),
and the hand-off views of r23 (`handoff/`, `doc/integration.rst`), written
from a database that is not signed off. In r23 the sign-off checks lock,
design, bench, size, coverage, structure, placement, mutants, grid, macros,
equiv, parasitics, corners, gatesim, constrained, exceptions, sdc, power,
rtl, ir and goals passed on the routed design, and slack, clocks and lvs
passed in every item.

Open, by class:
- timing: clock skew (0.745 ns at ss) and insertion delay (4.164 ns), with
  the clk trunks still partly on met2 (18,671 of 29,564 trunk shapes below
  met3 in the routed DEF), where the detailed router leaves the met4 guides
  that the global router gives them;
- electrical: 209 slew results at ss, 2 capacitance results, and scan_in[4]
  and scan_in[7] with no buffer at the port;
- antennas: 4 nets;
- layout and decks: the routing-check results (92 met4 shorts, 44
  NS_Metal, 12 spacing) and the 95 DRC results at the SRAM pin faces
  (review rows D6 and D24), and the global-route overflow of 652 units;
- verification: three mutants survive the bench (`read0_issued` of metric
  bank 3 and forward-metric RAM 0 stuck at 1, `u_metric_queue.busy` never
  reset).

A release run names itself in the views' headers only when started as
`RUN=rNN make signoff`.

### After run r23

Three flow changes follow r23 and have been taken only to the main detailed
route or the clock tree, so the figures above do not show them
(`runs/r24_pin_tracks.rst`):

- commit `08e9c40`: the banks and forward-metric RAMs stand 0.15 um off
  the core edges, at the heights that put every met4 pin centre on a met3
  track (review row D24). A clipped route of two faces fell from 67 markers
  to 2, and in r24 the global route ended with no overflow, the main
  detailed route with 24 markers and the two ECO rounds with 11 markers
  and 4 antenna nets (r23: 652, 154, 152 and 4). The second ECO round
  started from -0.868 ns on its extraction (r23: -0.010 ns);
- commit `bb29c25`: registers that lead their clock's latest sink by more
  than 0.55 ns at ss get a delay cell toward the mean. At the clock-tree
  stage of r24 and r25 the skew at ss is 0.557 ns on clk and 0.130 ns on
  pclk;
- commit `0714cdb`: the ECO prints its distinct router markers (review row
  D22).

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
| `make eco` | the ECO on the routed database again, in `ECO_ROUNDS` rounds (two), each with extraction at three corners, electrical, setup and hold repair, shift-mode hold, incremental route and antenna repair |
| `make handoff [RUN=...]` | the views for chip integration from the final database (abstract LEF, Liberty at three corners, netlists, SPEF, SDC, GDS, rule package), in `build/handoff` |
| `make handoff-commit` | copies the small views of the last `make handoff` into `handoff/`, which the sign-off compares with the views it finds built |
| `make signoff` | every stage from synthesis, the whole `signoff run` and the own checks below, in `build/` |
| `make clock-report ODB=... SDC=... [SPEF=...]` | skew and insertion delay over every clock sink, SRAM pins included |
| `make check-routed DEF=...` | the routed-DEF check of the reserved met4 tracks, the clock layer rule and the padding |
| `make scan-shift` | the scan shift simulation through every chain of the final netlist |
| `make idle-power` | idle against full-load standard-cell power on a netlist (the final one with its SPEF in `make signoff`) |

`build/` is a working folder and is never committed.
