#!/usr/bin/env bash
# usage: scripts/scan_shift.sh NETLIST
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  [ $# -gt 0 ] && echo "$*"
  echo "SCAN FAIL"
  exit 1
}

netlist=${1:-}
[ -n "$netlist" ] && [ -s "$netlist" ] || fail "netlist not found: ${netlist:-none given}"
build=build/scan_shift
mkdir -p "$build" || fail

# scan flop count
# Instances and SCD pins are counted apart, so a scan flop that lost its SCD
# connection shows up here rather than as an odd lag.
flops=$(grep -cE '^ *sky130_fd_sc_hd__s(e)?df[a-z0-9]*_[0-9]+ ' "$netlist")
pins=$(grep -oE '\.SCD *\(' "$netlist" | wc -l)
echo "scan flops $flops, SCD pins $pins"
[ "$flops" -gt 0 ] || fail "no scan flops"
[ "$flops" -eq "$pins" ] || fail "scan flop and SCD pin counts differ"

# memory models
# Icarus wants the memory declared before the blocks that use it, and the
# per-access messages are turned off
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
for name in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
  awk '/^reg \[DATA_WIDTH-1:0\] +mem/ { next } { print } /^  reg  csb0_reg;/ { print "reg [DATA_WIDTH-1:0]    mem [0:RAM_DEPTH-1];" }' \
    "$sram/$name.v" | sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' > "$build/$name.v" || fail
done

# Flops and latches get a 1 ns clock-to-Q. With #0, a flop on a short branch
# of the zero-delay clock tree updates before the next flop in its chain has
# sampled, and chains come out short.
start=$(date +%s)
rm -f "$build/sim" "$build/run.log"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
iverilog -g2005 -DFUNCTIONAL -DUNIT_DELAY=#1 -o "$build/sim" -s scan_shift_tb \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$build"/sky130_sram_*.v "$netlist" tb/scan_shift_tb.v \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; fail "compile failed"; }

timeout 1200 vvp -n "$build/sim" +flops="$flops" > "$build/run.log" 2>&1
status=$?
grep -E '^ *[0-7] +[0-9]+-[0-9]+ |^chain |^scan flops |^SCAN FAIL: ' "$build/run.log"
echo "run time $(( $(date +%s) - start )) s"

[ $status -eq 0 ] || fail "simulator exit status $status"
grep -q 'SCAN FAIL' "$build/run.log" && fail
grep -qx "SCAN PASS" "$build/run.log" || fail "no result line"
echo "SCAN PASS"
