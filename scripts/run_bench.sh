#!/usr/bin/env bash
# usage: scripts/run_bench.sh [-l LANES] [-r 0|1|2] [RUN ...]
set -euo pipefail
cd "$(dirname "$0")/.."

lanes=""
power_up=0
while getopts "l:r:" option; do
  case $option in
    l) lanes=$OPTARG ;;
    r) power_up=$OPTARG ;;
    *) echo "usage: $0 [-l LANES] [-r 0|1|2] [RUN ...]" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(workload noise_free back_to_back short_last partial_window core_reset apb_reset stall_short stall_long
        framing reset_settings discard_start)
fi

build=build/bench${lanes:+/lanes$lanes}
mkdir -p "$build"

# macro models, with the per-access messages off
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
for name in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
  sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' "$sram/$name.v" > "$build/$name.v"
done

# kit cells that the RTL instantiates, from their Liberty functions
cat > "$build/kit_cells.sv" <<'EOF'
module sky130_fd_sc_hd__sdlclkp_4 (output wire GCLK, input wire SCE, input wire GATE, input wire CLK);
  logic enable;
  always @(CLK or GATE or SCE) if (!CLK) enable <= GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__mux2_2 (output wire X, input wire A0, input wire A1, input wire S);
  assign X = S ? A1 : A0;
endmodule
EOF

# files.f names the RTL in order, from the root or from rtl/
rtl=()
while read -r line; do
  line=${line%%#*}
  line=${line%%//*}
  [ -z "${line// }" ] && continue
  if [ -e "$line" ]; then rtl+=("$line"); else rtl+=("rtl/$line"); fi
done < rtl/files.f

# LANES is a bench parameter that only reaches the design under BENCH_LANES
lane_flags=()
if [ -n "$lanes" ]; then
  lane_flags=(-GLANES="$lanes" -DBENCH_LANES)
fi

verilator --binary --timing --timescale 1ns/1ps -j 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module cpm_detector_tb --Mdir "$build/obj" -o bench "${lane_flags[@]}" \
  "${rtl[@]}" "$build"/sky130_sram_*.v "$build/kit_cells.sv" tb/cpm_detector_tb.sv \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

passed=0
failed=0

# registers without a reset start at zeros, ones or random values (-r 0, 1 or 2)
for run in "${runs[@]}"; do
  log=$build/$run.log
  start=$(date +%s.%N)
  "$build/obj/bench" +verilator+seed+1 +verilator+rand+reset+"$power_up" +test="$run" +period_ns=13.021 > "$log" 2>&1 || true
  seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { print end - start }')
  verdict=$(grep -v -e '^FIGURE ' -e '^- ' -e '^[[:space:]]*$' "$log" | tail -1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log"; then
    passed=$((passed + 1))
    printf 'PASS %-16s %6.1f s\n' "$run" "$seconds"
  else
    failed=$((failed + 1))
    printf 'FAIL %-16s %6.1f s  %s\n' "$run" "$seconds" "$verdict"
  fi
  grep -e '^FIGURE ' -e '^\[.*\] gap ' "$log" | sed 's/^/     /' || true
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
