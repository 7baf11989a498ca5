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

The picture shows the routed block of run r33 from its GDS, with the seven
SRAM macros in red.

## Status

The block is not signed off. Run r33 is `RUN=r33 make signoff` on a clean
clone of commit `ff9f593`, run end to end without a stop
(`runs/r33_release.rst`). It gave SIGNOFF FAIL with 24 checks passed. It is
the first release run with the clock trunks routed first in the
detailed-route stage, which took the clk skew at ss from 0.803 ns (r29) to
0.614 ns, and with the ECO's repair to margins, which took the slew results
at ss from 305 to 214 pins. Setup failed by 0.068 ns on one endpoint.
Routing, antenna, drc, electrical and rebuilt stay open in
`signoff/pending`. Rebuilt compared the views of r29, which are replaced by
r33's. Of the own checks the scan shift, the four-state simulation, the
final floorplan check and the idle-power check pass, and the routed-DEF
check and the clock report fail.

Three changes came after r33 and have not yet been through a release run,
so the views and figures here are r33's. The power-grid stage blocks the
met4 track that stands 0.31 um from each bank's west face, under the
wide-metal spacing (trial r36 on r33's global route: 7 router markers, none
of them met4 spacing, against 32, `runs/r36_face_tracks.rst`). The ECO puts
a buffer beside every SRAM input over half of its antenna limit (trials r34
and r35, `runs/r34_antenna_buffers.rst`), and keeps buf_2 and clkbuf_2 out
of its repair, as it already kept the smallest buffers. Release 1.0 (tag
`v1.0`) remains the design of `b5f13e4` with the records of r20.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at ss_100C_1v60 | 13.021 ns, WNS >= 0 | -0.068 ns on one endpoint, extracted | r33 sign-off |
| hold, both modes, every corner | 0.05 ns uncertainty | passes (+0.081 ns) | r33 sign-off |
| cycles per symbol, source always valid | at most 32 | 32.000 | bench run workload, sign-off bench in r33 |
| last sample to last LLR | at most 3,200 cycles | 1,657 (workload), at most 1,122 (one-window train) | bench runs workload, shortest |
| survivor loop | within 32 cycles | last write in cycle 31 at LANES = 3 | RTL assertion, every bench run |
| starting utilization | 45% | 45.18% for the current netlist on the 2,871.32 x 1,914.88 um die, 48.5% after placement | floorplan check, r33 |
| size | 212,000 cells at most (locked) | 104,484 cells counted by the sign-off size check at LANES = 3 | r33 sign-off |
| clock skew | at most 0.6 ns | 0.614 ns at ss, 0.334 ns at ff (clk); pclk 0.138 ns at ss; 0.556 ns at ss after the tree | r33, `scripts/clock_report.tcl` on the final database |
| clock insertion delay | at most 3.5 ns | 4.117 ns at ss, 1.648 ns at ff | r33, same |
| clk port skew and clock pin slew | sign-off clocks check | passes: port skew 0.434 ns at ss against 0.5 ns, clock pin slew 103 ps at tt against 150 ps | r33 sign-off |
| idle standard-cell power | at most 15% of full load | 6.9% (5.981 mW idle, 86.973 mW full load, tt_025C_1v80, 6_final.spef, every pin annotated) | r33, `scripts/idle_power.sh -s` on the final netlist |
| static IR drop | 3% per rail | 0.99% VDD, 0.98% VSS, 6 mW per SRAM | r33 sign-off |
| scan | eight balanced chains | shift simulation passes through the eight chains of the final netlist (10,697 flip-flops, lags spread by one) | r33, `scripts/scan_shift.sh` |
| global route | no overflow | none in the main route; the incremental routes after repair finish with congestion, so `-allow_congestion` stays | r33 |
| detailed route, DRC, LVS | none | 32 router markers after the main route; routing check 16 met4 spacing and 12 NS_Metal results, DRC 24 m4.1 and 1 m4.2, all at SRAM faces; LVS passes | r33 sign-off |
| antennas | none | 3 nets at SRAM input pins, one at a history RAM data pin on met4 and two at metric bank 1 address pins on met3 | r33 sign-off |
| slew and capacitance | Liberty and SDC limits | slew over 1 ns at 214 pins at ss (worst 1.869 ns on a scan_en branch), capacitance at 2 pins in shift (218.2 fF on a wire buffer of the second ECO round against 181.3 fF) | r33 sign-off |

Flow figures come from the runs in `runs/runs.rst`, each with its commit.
They are estimates from placement or global-route parasitics, and the SRAMs
have typical-only timing views. Slack marked sign-off is from extracted
parasitics with the SRAMs' typical views, so it is an estimate too. The
bench and mutant figures are from the sign-off of r33 and from CI.

The design is flat, so the timing that `signoff` reports for `cpm_detector`
is the flat timing of the block.

Closed: the specification with its floorplan and clocking
(`doc/specification.rst`), the interface (`doc/interface.rst`), the review
table (`doc/design_review.rst`), the verification notes
(`doc/verification.rst`), the bit-true model (`model/`), the RTL (`rtl/`,
LANES = 3), the testbench (`tb/`, eleven runs, all passing), the mode
constraints (`constraints/`), the flow scripts for every stage (`flow/`),
and the hand-off views of r33 (`handoff/`, `doc/integration.rst`), written
from a database that is not signed off. In r33 the sign-off checks lock,
design, size, bench, coverage, structure, placement, crossings, equiv,
grid, parasitics, corners, power, macros, exceptions, clocks, sdc,
constrained, ir, gatesim, mutants, rtl, lvs and goals passed on the routed
design, and slack in 44 of its 45 items.

Open, by class:
- setup: -0.068 ns at ss on one endpoint in r33, where the project's own
  extraction reads +0.157 ns; not yet read further;
- clocks: skew (0.614 ns at ss) and insertion delay (4.117 ns). The global
  router's extra iterations that remove overflow move launch trunks onto
  met2 and met1 despite the clock layer range (review row D27, 19,238 of
  30,273 trunk shapes below met3 in r33, the longest 387.32 um on met1). The
  trim choice reads its trials 0.12 ns early (review row D26, trials in
  `runs/r27_clock_balance.rst`);
- electrical: 214 slew results at ss and two capacitance results in shift,
  on wire buffers of the ECO's second round (review row D28);
- antennas: three nets at SRAM input pins (review row D29, change after r33);
- layout and decks: 16 met4 spacing results at metric bank 1's west face
  and 12 NS_Metal results on the SRAM face lines, with the DRC results at
  the same places (review rows D24 and D30, change after r33);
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
| `make eco` | the ECO on the routed database again, in `ECO_ROUNDS` rounds (two), each with extraction at three corners, electrical, setup and hold repair, shift-mode hold, incremental route and antenna repair; the last round's result is extracted and judged, and one more round runs on any miss (`ECO_EXTRA_ROUNDS`) |
| `make handoff [RUN=...]` | the views for chip integration from the final database (abstract LEF, Liberty at three corners, netlists, SPEF, SDC, GDS, rule package), in `build/handoff` |
| `make handoff-commit` | copies the small views of the last `make handoff` into `handoff/`, which the sign-off compares with the views it finds built |
| `make signoff` | every stage from synthesis, the whole `signoff run` and the own checks below, in `build/` |
| `make clock-report ODB=... SDC=... [SPEF_SLOW=... SPEF_FAST=...]` | skew and insertion delay over every clock sink, SRAM pins included, on one extraction for each corner (the hand-off's in `make signoff`) |
| `make check-routed DEF=...` | the routed-DEF check of the reserved met4 tracks, the clock layer rule and the padding |
| `make scan-shift` | the scan shift simulation through every chain of the final netlist |
| `make idle-power` | idle against full-load standard-cell power on a netlist (the final one with the hand-off's typical SPEF in `make signoff`) |

`build/` is a working folder and is never committed.
