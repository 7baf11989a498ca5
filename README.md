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

The block is not signed off. The RTL, the reference model, the testbench and
the flow through placement are complete at full size, and the scan chains,
the clock tree and global routing have run once. The clock tree misses its
skew and insertion-delay limits, global routing needs a floorplan fix at the
history RAM, and detailed routing, GDS and the full sign-off are open.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at ss_100C_1v60 | 13.021 ns, WNS >= 0 | +0.521 ns after placement; -0.001 ns after the clock tree (estimates, no extraction) | r03, r05 |
| hold at ff_n40C_1v95 | 0.05 ns uncertainty | +0.040 ns after the clock tree (estimate) | r05 |
| cycles per symbol, source always valid | at most 32 | 32.000 | bench run workload |
| last sample to last LLR | at most 3,200 cycles | 1,657 (workload), at most 1,122 (one-window train) | bench runs workload, shortest |
| survivor loop | within 32 cycles | last write in cycle 31 at LANES = 3 | RTL assertion, every bench run |
| starting utilization | 45% | 44.97% | flow/config.mk, r03 |
| size | about 37,000 cells | 106,275 cells at LANES = 3 | synthesis, r02 |
| clock skew | at most 0.6 ns | 2.62 ns at ss, 1.14 ns at ff | r05, `scripts/clock_report.tcl` |
| clock insertion delay | at most 3.5 ns | 8.82 ns at ss, 3.52 ns at ff | r05, `scripts/clock_report.tcl` |
| idle standard-cell power | at most 15% of full load | 2.2% (41.6 mW full load, 0.90 mW idle), before the clock tree | `scripts/idle_power.sh` on r03 |
| static IR drop | 3% per rail | not measured yet | |
| scan | eight balanced chains | eight chains stitched after global placement; shift simulation not built | r05 |
| global route | no overflow | 8 units at the history RAM's north face | r04 |

Flow figures come from the runs in `runs/runs.rst`, each with its commit. The bench and mutant figures are from CI on commits `3dfbde0` and `7d6ae94` (all six steps passed), coverage from a sign-off run on commit `8c69237`, and idle power from `scripts/idle_power.sh` on r03. They are
estimates from placement parasitics and ideal or unextracted clocks, and the
SRAMs have typical-only timing views.

Closed: the specification with its floorplan and clocking
(`doc/specification.rst`), the interface (`doc/interface.rst`), the review
table (`doc/design_review.rst`), the verification notes
(`doc/verification.rst`), the bit-true model (`model/`), the RTL (`rtl/`,
LANES = 3), the testbench (`tb/`, eleven runs, all passing), the mode
constraints (`constraints/`), synthesis, floorplan, power grid, placement and
scan stitching (`flow/`). The sign-off groups lock, design, bench, coverage
(99.2% of lines, 99.0% of branches) and mutants pass, and the early sign-off
passes on the placed database. The four-state simulation and the idle-power
check pass.

Open: the size is 2.9 times the planned 37,000 cells; clock skew and
insertion delay; the global-route residue at the history RAM; detailed
routing, GDS and the hand-off views; the full sign-off run; the routed-DEF
check and the scan shift simulation on a routed netlist; IR drop.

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
| `make idle-power` | idle against full-load standard-cell power on the placed netlist |

`build/` is a working folder and is never committed.
