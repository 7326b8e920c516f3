#!/usr/bin/env bash
# Core unit testbenches
set -euo pipefail

root="$(cd "$(dirname "$0")/../../.." && pwd)"

# Simulator output below BUILD_DIR, named benches or all of them
build="${BUILD_DIR:-$root/build}/unit/core"
cell_models="${FLOW_HOME:?FLOW_HOME must point to the flow installation}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
rtl="$root/rtl"
sim="$root/sim"

# Files of each bench
declare -A files
files[fps_distance_lane_tb]="$rtl/fps_distance_lane.sv"
files[fps_argmax_tree_tb]="$rtl/fps_argmax_tree.sv"
files[fps_sram_tb]="$rtl/fps_clock_gate.sv $rtl/fps_sram_256x256.sv $rtl/fps_sram_256x128.sv $rtl/fps_sram_256x64.sv $sim/fakeram7_256x256.sv $sim/fakeram_256x128.sv $sim/fakeram_256x64.sv $cell_models"
files[fps_load_unit_tb]="$rtl/fps_load_unit.sv"
core_files="$rtl/fps_pkg.sv $rtl/fps_clock_gate.sv $rtl/fps_sram_256x256.sv $rtl/fps_sram_256x128.sv $rtl/fps_sram_256x64.sv $sim/fakeram7_256x256.sv $sim/fakeram_256x128.sv $sim/fakeram_256x64.sv $rtl/fps_load_unit.sv $rtl/fps_point_store.sv $rtl/fps_min_store.sv $rtl/fps_distance_lane.sv $rtl/fps_argmax_tree.sv $rtl/fps_control.sv $cell_models"
files[fps_core_tb]="$core_files"
engine_files="$rtl/fps_pkg.sv $(ls "$rtl"/*.sv | grep -v fps_pkg.sv | tr '\n' ' ') $sim/fakeram7_256x256.sv $sim/fakeram_256x128.sv $sim/fakeram_256x64.sv $cell_models"
files[fps_engine_smoke_tb]="$engine_files"

benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
    benches=(fps_sram_tb fps_distance_lane_tb fps_argmax_tree_tb fps_load_unit_tb fps_core_tb fps_engine_smoke_tb)
fi

passed=0
failed=0
for bench in "${benches[@]}"; do
    echo "== $bench"
    out="$build/$bench"
    rm -rf "$out"
    mkdir -p "$out"

    # Build with the simulator, four threads at most
    if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-TIMESCALEMOD --timescale 1ns/1ps \
        --top-module "$bench" -Mdir "$out" -o "$bench" \
        ${files[$bench]} "$root/tests/unit/core/$bench.sv" > "$out/build.log" 2>&1; then
        echo "build failed, see $out/build.log"
        failed=$((failed + 1))
        continue
    fi

    # Run and keep the log
    if "$out/$bench" | tee "$out/run.log" && grep -q "^PASS" "$out/run.log"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
