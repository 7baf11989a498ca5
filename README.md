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

The picture shows the routed block of run r10 from its GDS, with the seven
SRAM macros in red.

## Status

The block is not signed off. `make signoff` ran end to end in run r10 on
commit `903609b`, wrote the routed database and GDS, and gave SIGNOFF FAIL
with 18 checks passed and 10 failed (rtl, grid, routing, antenna, ir, drc,
lvs, slack, clocks, electrical). Of the own checks the scan shift and the
four-state simulation pass on the final netlist. Every miss stands in
`signoff/pending`, and `runs/r10_release.rst` gives the figures.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at ss_100C_1v60 | 13.021 ns, WNS >= 0 | -1.185 ns, 9 of 21,978 endpoints, extracted | r10 sign-off |
| hold at ff_n40C_1v95 | 0.05 ns uncertainty | func +0.077 ns; shift -0.146 ns at ff and -0.127 ns at ss, 10 endpoints each | r10 sign-off |
| cycles per symbol, source always valid | at most 32 | 32.000 | bench run workload, CI on `903609b` |
| last sample to last LLR | at most 3,200 cycles | 1,657 (workload), at most 1,122 (one-window train) | bench runs workload, shortest |
| survivor loop | within 32 cycles | last write in cycle 31 at LANES = 3 | RTL assertion, every bench run |
| starting utilization | 45% | 44.97%, 50.5% final | flow/config.mk, r10 |
| size | about 37,000 cells | 106,275 cells at LANES = 3 | synthesis, r02 |
| clock skew | at most 0.6 ns | 3.28 ns at ss, 1.29 ns at ff | r10, `scripts/clock_report.tcl` |
| clock insertion delay | at most 3.5 ns | 8.97 ns at ss, 3.51 ns at ff | r10, `scripts/clock_report.tcl` |
| idle standard-cell power | at most 15% of full load | 6.1% (56.26 mW full load, 3.46 mW idle) with the clock tree, placement parasitics | `scripts/idle_power.sh` on the clock-tree database of r09 |
| static IR drop | 3% per rail | not measured, the check stops on 179 cells with unconnected supply pins | r10 sign-off |
| scan | eight balanced chains | 8 chains of 1,337 or 1,338 flops, shift simulation passes on the final netlist | r10, `scripts/scan_shift.sh` |
| global route | no overflow | 276 units at the mouth of the south logic column | r10 |
| detailed route, DRC, LVS | none | 559 router markers, 701 DRC results (m4.1, m4.2) at SRAM pin faces, 1 short | r10 |

Flow figures come from the runs in `runs/runs.rst`, each with its commit.
They are estimates from placement or global-route parasitics, and the SRAMs
have typical-only timing views. Slack marked sign-off is from extracted
parasitics with the SRAMs' typical views, so it is an estimate too. The
bench and mutant figures are from CI on commit `903609b`.

The design is flat, so the timing that `signoff` reports for `cpm_detector`
is the flat timing of the block.

Closed: the specification with its floorplan and clocking
(`doc/specification.rst`), the interface (`doc/interface.rst`), the review
table (`doc/design_review.rst`), the verification notes
(`doc/verification.rst`), the bit-true model (`model/`), the RTL (`rtl/`,
LANES = 3), the testbench (`tb/`, eleven runs, all passing), the mode
constraints (`constraints/`), and the flow scripts for every stage (`flow/`).
In r10 the sign-off checks design, bench, size, structure, coverage,
placement, mutants, equiv, crossings, gatesim, parasitics, corners, macros,
power, constrained, exceptions, sdc and goals passed on the routed design.

Open, by class:
- timing: setup (-1.185 ns) and shift hold (-0.146 ns at ff), clock skew and
  insertion delay, port skew and clock slew;
- electrical: slew, capacitance, antennas (161 nets), and the 716 supply
  pins of late cells, which also stop the IR-drop check;
- layout: the global-route overflow at the south column mouth, the
  detailed-route markers at the SRAM pins (review row D6), and the clock
  trunk shapes on met2;
- decks: DRC (701 results at the SRAM pins) and LVS (one short);
- function: the `rtl` check, whose cause is register merging in synthesis;
- goals: the size is 2.9 times the planned 37,000 cells, and the idle-power
  check on the final netlist.

## RTL freeze

The RTL is frozen at commit `22b1543`. It last changed at `b6bc937`. A later
change to `rtl/` names in its commit message the report, review row or
failing test that calls for it. The outline derived by
`flow/config.mk` (2,871.32 um by 1,914.88 um) is held by the goal on
die_area_um2 in `signoff/cpm_detector.toml`.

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
| `make cts`, `make route`, `make gds` | the clock tree with its hold repair, global and detailed routing, and the final database with GDS |
| `make signoff` | every stage from synthesis, the whole `signoff run` and the own checks below, in `build/` |
| `make clock-report ODB=... SDC=... [SPEF=...]` | skew and insertion delay over every clock sink, SRAM pins included |
| `make check-routed DEF=...` | the routed-DEF check of the reserved met4 tracks, the clock layer rule and the padding |
| `make scan-shift` | the scan shift simulation through every chain of the final netlist |
| `make idle-power` | idle against full-load standard-cell power on the placed netlist |

`build/` is a working folder and is never committed.
