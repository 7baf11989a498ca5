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

The picture shows the routed block of run r17 from its GDS, with the seven
SRAM macros in red.

## Status

The block is not signed off. Run r17 (`make signoff` on a clean clone of
commit `0a4d1cf`, with the ECO of commit `c1c2df6` after two ECO faults, see
`runs/r17_density.rst`) rebuilt every stage from synthesis to GDS and gave
SIGNOFF FAIL with 21 checks passed. The checks clocks (one port register) and
rebuilt (the committed views were those of r15) failed. The views of r17
were then written again by commit `8713b48` and committed, and
`signoff run --only rebuilt` passed 8 of 8 on them. The checks that still
miss are slack (setup only), electrical, antenna, routing, drc and lvs, each
in `signoff/pending`. Of the own checks the scan shift, the four-state
simulation and the floorplan check pass on the final database, and the
routed-DEF check and the clock report fail. The idle-power check passes
(6.8% of full load, against 17.7% in r15).

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at ss_100C_1v60 | 13.021 ns, WNS >= 0 | -1.932 ns, 14 of 25,714 endpoints, extracted (r15: -2.876 ns) | r17 sign-off |
| hold, both modes, every corner | 0.05 ns uncertainty | passes (func and shift at ss, tt and ff) | r17 sign-off |
| cycles per symbol, source always valid | at most 32 | 32.000 | bench run workload, sign-off bench in r17 |
| last sample to last LLR | at most 3,200 cycles | 1,657 (workload), at most 1,122 (one-window train) | bench runs workload, shortest |
| survivor loop | within 32 cycles | last write in cycle 31 at LANES = 3 | RTL assertion, every bench run |
| starting utilization | 45% | 45.18% for the current netlist on the 2,871.32 x 1,914.88 um die, 48.5% after placement | r11 floorplan check, r17 |
| size | 212,000 cells at most (locked) | 109,132 cells at LANES = 3 after synthesis (the sign-off size check counts 104,484) | r17 synthesis and sign-off |
| clock skew | at most 0.6 ns | 1.261 ns at ss, 0.574 ns at ff (clk); pclk 0.692 ns at ss | r17, `scripts/clock_report.tcl` on the final database |
| clock insertion delay | at most 3.5 ns | 4.240 ns at ss, 1.736 ns at ff | r17, same |
| clk port skew and clock pin slew | sign-off clocks check | port skew 0.857 ns against 0.5 ns at 1 of 101 port registers (core reset synchronizer) | r17 sign-off |
| idle standard-cell power | at most 15% of full load | 6.8% (5.838 mW idle, 86.127 mW full load, tt_025C_1v80, 6_final.spef, every pin annotated); 17.7% in r15 | r17, `scripts/idle_power.sh -s` on the final netlist |
| static IR drop | 3% per rail | passes, 6 mW per SRAM | r17 sign-off |
| scan | eight balanced chains | shift simulation passes through the eight chains of the final netlist (10,697 flip-flops, 1,337 or 1,338 a chain) | r17, `scripts/scan_shift.sh` |
| global route | no overflow | 682 units, mostly met4 (549) | r17 |
| detailed route, DRC, LVS | none | 176 router markers after the main route, 523 after the ECO's antenna rounds, all at SRAM pin faces; DRC 98 results (m4.1 90, m4.2 4, m3.2 4) against 111 in r15; LVS 1 short (forward-metric RAM 1 addr1[6] with addr1[7]) | r17 |
| antennas | none | 9 nets, all met4 at SRAM data inputs (r15: 24) | r17 sign-off |

Flow figures come from the runs in `runs/runs.rst`, each with its commit.
They are estimates from placement or global-route parasitics, and the SRAMs
have typical-only timing views. Slack marked sign-off is from extracted
parasitics with the SRAMs' typical views, so it is an estimate too. The
bench and mutant figures are from the sign-off of r17 and from CI.

The design is flat, so the timing that `signoff` reports for `cpm_detector`
is the flat timing of the block.

Closed: the specification with its floorplan and clocking
(`doc/specification.rst`), the interface (`doc/interface.rst`), the review
table (`doc/design_review.rst`), the verification notes
(`doc/verification.rst`), the bit-true model (`model/`), the RTL (`rtl/`,
LANES = 3), the testbench (`tb/`, eleven runs, all passing), the mode
constraints (`constraints/`), the flow scripts for every stage (`flow/`),
and the hand-off views of r17 (`handoff/`, `doc/integration.rst`), written
from a database that is not signed off. In r17
the sign-off checks design, bench, size, coverage, structure, placement,
mutants, crossings, grid, macros, equiv, parasitics, corners, gatesim,
constrained, exceptions, sdc, power, rtl, ir and goals passed on the routed
design.

Open, by class:
- timing: setup at ss (-1.932 ns behind a buffer that the ECO added and the
  incremental route then loaded with 0.25 pF; the ECO does not check its
  own routed result), clock skew (1.261 ns), insertion delay (4.240 ns) and
  the port skew of the core reset synchronizer (0.857 ns);
- electrical: 427 slew results at ss (139 at antenna diodes, 80 at SCE pins,
  the rest not sorted by cause) and 6 capacitance results, the worst two on
  repair buffers, and 9 antenna nets;
- layout: global-route overflow (682), the detailed-route markers and
  routing-check shorts at the SRAM pin faces (review row D6), and clock trunk
  shapes below met3 (18,807 of 29,680);
- decks: DRC and LVS at the SRAM pin faces;
- release: no v1.0 tag is set, since the design is not signed off and r17
  is not a run of one commit.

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
