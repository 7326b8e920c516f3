#!/usr/bin/env bash
# Testbench build and runs
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${FPS_TB_BUILD:-$root/build/tb}
jobs=${FPS_TB_JOBS:-4}
cd "$root" || exit 2

# Collect the sources, packages first
if [ -f design.json ]; then
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
else
  mapfile -t rtl < <(ls rtl/*_pkg.sv 2>/dev/null; ls rtl/*.sv | grep -v '_pkg\.sv$')
fi
models=(sim/*.sv)
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
bench=(tb/fps_tb_pkg.sv tb/fps_reset_watch.sv tb/fps_ring_agent.sv tb/fps_load_source.sv tb/fps_output_sink.sv
       tb/fps_engine_tb.sv tb/fps_handshake_check.sv tb/fps_handshake_tb.sv)
if [ ! -f "$cells" ]; then
  echo "missing cell models $cells"
  echo "0 passed, 1 failed"
  exit 1
fi

# Build once, wrapped with the handshake checkers
mkdir -p "$build" "$build/logs"
echo "building the testbench in $build"
start=$(date +%s)
if ! verilator --binary --timing -j "$jobs" -Wno-fatal --timescale 1ns/1ps --top-module fps_handshake_tb \
     -Mdir "$build" -o fps_engine_tb "${rtl[@]}" "${models[@]}" "$cells" "${bench[@]}" > "$build/logs/build.log" 2>&1
then
  grep -m 20 '%Error' "$build/logs/build.log"
  echo "build failed, see $build/logs/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# Run each entry of runs.txt, with the core clock of the sign-off
passed=0
failed=0
total_start=$(date +%s%N)
while read -r line; do
  [ -z "$line" ] && continue
  case "$line" in \#*) continue ;; esac
  name=$(echo "$line" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/${name//[^A-Za-z0-9_=,.+-]/_}.log"
  run_start=$(date +%s%N)
  # shellcheck disable=SC2086
  timeout 120 "$build/fps_engine_tb" $line +period_ns=0.727 > "$log" 2>&1
  status=$?
  seconds=$(awk -v a="$run_start" -v b="$(date +%s%N)" 'BEGIN { printf "%.1f", (b - a) / 1e9 }')
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  printf '%-4s %-60s %6s s  %s\n' "$verdict" "$name" "$seconds" "$figures"
  if [ "$verdict" = FAIL ]; then
    grep -m 5 'ERROR\|BENCH FAIL\|%Error' "$log" | sed 's/^/     /'
  fi
done < tb/runs.txt
total=$(awk -v a="$total_start" -v b="$(date +%s%N)" 'BEGIN { printf "%.1f", (b - a) / 1e9 }')
echo "all runs took $total s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
