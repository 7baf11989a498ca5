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

![placement](doc/placement.png)

The picture shows the placed block (run r03): cell density in blue, the
seven SRAM macros in grey.

## Status

The block is not signed off, and `make signoff` has not yet run end to end.
Its first run (r09, commit `22b1543`) rebuilt every stage through global
routing and reached detailed routing, where it was lost with the machine
before it wrote a routed database. So no routed GDS exists yet, and the
checks that need one (timing with extracted parasitics, routing, antennas,
IR drop, DRC and LVS) have not run. The misses known so far stand in
`signoff/pending`.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at ss_100C_1v60 | 13.021 ns, WNS >= 0 | +0.802 ns after placement, -0.0004 ns after global routing (estimates, no extraction) | r09 |
| hold at ff_n40C_1v95 | 0.05 ns uncertainty | +0.145 ns after global routing (estimate) | r09 |
| cycles per symbol, source always valid | at most 32 | 32.000 | bench run workload, CI on `903609b` |
| last sample to last LLR | at most 3,200 cycles | 1,657 (workload), at most 1,122 (one-window train) | bench runs workload, shortest |
| survivor loop | within 32 cycles | last write in cycle 31 at LANES = 3 | RTL assertion, every bench run |
| starting utilization | 45% | 44.97%, 50.2% after global routing | flow/config.mk, r09 |
| size | about 37,000 cells | 106,275 cells at LANES = 3 | synthesis, r02 |
| clock skew | at most 0.6 ns | 3.28 ns at ss, 1.29 ns at ff | r09, `scripts/clock_report.tcl` |
| clock insertion delay | at most 3.5 ns | 8.97 ns at ss, 3.51 ns at ff | r09, `scripts/clock_report.tcl` |
| idle standard-cell power | at most 15% of full load | 6.1% (56.26 mW full load, 3.46 mW idle) with the clock tree, placement parasitics | `scripts/idle_power.sh` on the clock-tree database of r09 |
| static IR drop | 3% per rail | not measured, no routed database | |
| scan | eight balanced chains | 8 chains of 1,337 or 1,338 flops, shift simulation passes | `scripts/scan_shift.sh` on the clock-tree netlist of r05 |
| global route | no overflow | 276 units at the mouth of the south logic column | r09 |
| detailed route | no violation | 559 after 20 passes, all at SRAM met4 pin faces | r09 |

Flow figures come from the runs in `runs/runs.rst`, each with its commit.
They are estimates from placement or global-route parasitics, and the SRAMs
have typical-only timing views. The bench and mutant figures are from CI on
commit `903609b`.

The design is flat, so the timing that `signoff` reports for `cpm_detector`
is the flat timing of the block.

Closed: the specification with its floorplan and clocking
(`doc/specification.rst`), the interface (`doc/interface.rst`), the review
table (`doc/design_review.rst`), the verification notes
(`doc/verification.rst`), the bit-true model (`model/`), the RTL (`rtl/`,
LANES = 3), the testbench (`tb/`, eleven runs, all passing), the mode
constraints (`constraints/`), and the flow scripts for every stage (`flow/`).
The sign-off groups lock, design, bench, coverage and mutants pass in CI. On
the clock-tree database of r05 the checks size, structure, equiv, gatesim,
crossings, placement and macros passed when run alone with `--only`. The
four-state simulation, the scan shift simulation and the idle-power check
pass on the netlists named in the table.

Open, by class:
- timing: clock skew and insertion delay, whose causes are read in runs r05
  and r07, and setup and hold with extracted parasitics;
- layout: the global-route overflow at the south column mouth, and the
  detailed-route markers at the turned SRAMs' met4 pins (review row D6);
- decks: DRC and LVS, which need a GDS;
- electrical: IR drop, slew, capacitance and fanout on the routed design;
- function: the `rtl` check, which fails on the clock-tree netlist of r05;
- goals: the size is 2.9 times the planned 37,000 cells.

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
