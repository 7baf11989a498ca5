#!/usr/bin/env bash
# usage: scripts/fourstate.sh NETLIST
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:?netlist}
build=build/fourstate
mkdir -p "$build"

# Icarus wants the memory declared before the blocks that use it, and the
# per-access messages are turned off
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
for name in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
  awk '/^reg \[DATA_WIDTH-1:0\] +mem/ { next } { print } /^  reg  csb0_reg;/ { print "reg [DATA_WIDTH-1:0]    mem [0:RAM_DEPTH-1];" }' \
    "$sram/$name.v" | sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' > "$build/$name.v"
done

# Flops and latches get a 1 ns clock-to-Q. With #0, a flop on a short branch
# of a netlist's zero-delay clock tree updates before the next flop has
# sampled.
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
iverilog -g2005 -DFUNCTIONAL -DUNIT_DELAY=#1 -o "$build/sim" -s fourstate_tb \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$build"/sky130_sram_*.v "$netlist" tb/fourstate_tb.v \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }
vvp -n "$build/sim" > "$build/run.log" 2>&1 || true
grep -E "FOURSTATE|unknown|expected" "$build/run.log" | head -20
grep -q "FOURSTATE PASS" "$build/run.log"
