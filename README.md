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

The picture shows the routed block of run r20 from its GDS, with the seven
SRAM macros in red.

## Status

The block is not signed off. Release 1.0 (tag `v1.0`) is the design of
commit `b5f13e4` with the views and records of its release run r20:
`make signoff` on a clean clone of that commit, run end to end without a
stop (`runs/r20_release.rst`). It gave SIGNOFF FAIL with 21 checks passed.
The check rebuilt failed because the committed views were still those of
r17. The views of r20 were then written by `make handoff RUN=r20` from the
same database and committed. The checks that miss are slack (setup only),
clocks (one port register), electrical, antenna, routing, drc and lvs, each
in `signoff/pending`. Of the own checks the scan shift, the four-state
simulation, the floorplan check and the idle-power check pass on the final
database, and the routed-DEF check and the clock report fail. Run r19, the
flow of r17 from a clean clone of commit `0e1fdb6`, reproduced r17 exactly
(`runs/r19_release.rst`).

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at ss_100C_1v60 | 13.021 ns, WNS >= 0 | -0.094 ns, 5 of 25,714 endpoints, TNS -0.297 ns, extracted (r17: -1.932 ns) | r20 sign-off |
| hold, both modes, every corner | 0.05 ns uncertainty | passes (+0.050 ns) | r20 sign-off |
| cycles per symbol, source always valid | at most 32 | 32.000 | bench run workload, sign-off bench in r20 |
| last sample to last LLR | at most 3,200 cycles | 1,657 (workload), at most 1,122 (one-window train) | bench runs workload, shortest |
| survivor loop | within 32 cycles | last write in cycle 31 at LANES = 3 | RTL assertion, every bench run |
| starting utilization | 45% | 45.18% for the current netlist on the 2,871.32 x 1,914.88 um die, 48.5% after placement | r20 floorplan check, r20 |
| size | 212,000 cells at most (locked) | 104,484 cells counted by the sign-off size check at LANES = 3 | r20 sign-off |
| clock skew | at most 0.6 ns | 1.261 ns at ss, 0.571 ns at ff (clk); pclk 0.693 ns at ss | r20, `scripts/clock_report.tcl` on the final database |
| clock insertion delay | at most 3.5 ns | 4.236 ns at ss, 1.732 ns at ff | r20, same |
| clk port skew and clock pin slew | sign-off clocks check | port skew 0.857 ns against 0.5 ns at 1 of 101 port registers (core reset synchronizer) | r20 sign-off |
| idle standard-cell power | at most 15% of full load | 6.8% (5.838 mW idle, 86.115 mW full load, tt_025C_1v80, 6_final.spef, every pin annotated) | r20, `scripts/idle_power.sh -s` on the final netlist |
| static IR drop | 3% per rail | 1.01% VDD, 0.99% VSS, 6 mW per SRAM | r20 sign-off |
| scan | eight balanced chains | shift simulation passes through the eight chains of the final netlist (10,697 flip-flops, 1,337 or 1,338 a chain) | r20, `scripts/scan_shift.sh` |
| global route | no overflow | 682 units, mostly met4 (549) | r20 |
| detailed route, DRC, LVS | none | 176 router markers after the main route, 522 after the ECO, all at SRAM pin faces; DRC 98 results (m4.1 90, m4.2 4, m3.2 4); LVS 1 short (forward-metric RAM 1 addr1[6] with addr1[7]) | r20 |
| antennas | none | 4 nets, all met4 at metric bank 1 data inputs (r17: 9) | r20 sign-off |
| slew and capacitance | Liberty and SDC limits | slew over 1 ns at 247 pins at ss (r17: 427), capacitance at 1 pin (history RAM dout1[27], 28.89 fF against 27.56 fF) | r20 sign-off |

Flow figures come from the runs in `runs/runs.rst`, each with its commit.
They are estimates from placement or global-route parasitics, and the SRAMs
have typical-only timing views. Slack marked sign-off is from extracted
parasitics with the SRAMs' typical views, so it is an estimate too. The
bench and mutant figures are from the sign-off of r20 and from CI.

The design is flat, so the timing that `signoff` reports for `cpm_detector`
is the flat timing of the block.

Closed: the specification with its floorplan and clocking
(`doc/specification.rst`), the interface (`doc/interface.rst`), the review
table (`doc/design_review.rst`), the verification notes
(`doc/verification.rst`), the bit-true model (`model/`), the RTL (`rtl/`,
LANES = 3), the testbench (`tb/`, eleven runs, all passing), the mode
constraints (`constraints/`), the flow scripts for every stage (`flow/`),
and the hand-off views of r20 (`handoff/`, `doc/integration.rst`), written
from a database that is not signed off. In r20 the sign-off checks design,
bench, size, coverage, structure, placement, mutants, crossings, grid,
macros, equiv, parasitics, corners, gatesim, constrained, exceptions, sdc,
power, rtl, ir and goals passed on the routed design.

Open, by class:
- timing: setup at ss (-0.094 ns on 5 endpoints after the ECO's second
  round), clock skew (1.261 ns), insertion delay (4.236 ns) and the port
  skew of the core reset synchronizer (0.857 ns);
- electrical: 247 slew results at ss, not sorted by cause, one capacitance
  result at a history RAM output, and 4 antenna nets;
- layout: global-route overflow (682), the detailed-route markers and
  routing-check shorts at the SRAM pin faces (review row D6), and clock trunk
  shapes below met3 (18,836 of 29,686);
- decks: DRC and LVS at the SRAM pin faces.

A release run names itself in the views' headers only when started as
`RUN=rNN make signoff`; r19 and r20 were started without it, so their views
said `run base` and r20's were written again with `RUN=r20`.

### After release 1.0

Two flow changes follow the release and have been taken only to global
route, so the figures above do not show them:

- commit `6be58c5`: the tied pins on one face of each SRAM share one tie
  cell for each value, against the LVS short between two tie nets at
  forward-metric RAM 1 (review row D21). In r22's main detailed route the
  shared net still left 10 markers against the macro at those pins;
- commit `d54f922`: the clock trims are chosen a second time on the
  complete tree, and early port registers and SRAM clock pins get a delay
  cell toward their mean (review rows D19 and D20). At the clock-tree stage
  the clk skew fell from 1.408 to 0.612 ns at ss on r17's placement
  (`runs/r21_clock_balance.rst`), and to 0.699 ns with global-route overflow
  652 and setup +0.005 ns after repair in r22
  (`runs/r22_global_route.rst`).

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
