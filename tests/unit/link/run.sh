#!/usr/bin/env bash
# Link unit testbenches
set -euo pipefail

root="$(cd "$(dirname "$0")/../../.." && pwd)"

# Simulator output below BUILD_DIR, named benches or all of them
build="${BUILD_DIR:-$root/build}/unit/link"
rtl="$root/rtl"

# Files of each bench
declare -A files
files[fps_skid_fifo_tb]="$rtl/fps_skid_fifo.sv"
files[fps_compaction_tb]="$rtl/fps_compaction.sv"
files[fps_record_path_tb]="$rtl/fps_compaction.sv $rtl/fps_skid_fifo.sv"
files[fps_ring_node_tb]="$rtl/fps_sync.sv $rtl/fps_reset_sync.sv $rtl/fps_ring_node.sv"
files[fps_link_tb]="$rtl/fps_sync.sv $rtl/fps_reset_sync.sv $rtl/fps_ring_node.sv $rtl/fps_core_link.sv"

# Start states of each bench: 0 is all zeros, other numbers seed a random start
declare -A starts
starts[fps_skid_fifo_tb]="0 1"
starts[fps_compaction_tb]="0"
starts[fps_record_path_tb]="0 1"
starts[fps_ring_node_tb]="0 1 2"
starts[fps_link_tb]="0 1 2 3"

benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
    benches=(fps_skid_fifo_tb fps_compaction_tb fps_record_path_tb fps_ring_node_tb fps_link_tb)
fi

passed=0
failed=0
for bench in "${benches[@]}"; do
    echo "== $bench"
    out="$build/$bench"
    rm -rf "$out"
    mkdir -p "$out"

    # Build with the simulator, four threads at most
    if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-TIMESCALEMOD -Wno-ZERODLY \
        --x-initial unique --x-assign unique \
        --top-module "$bench" -Mdir "$out" -o "$bench" \
        ${files[$bench]} "$root/tests/unit/link/$bench.sv" > "$out/build.log" 2>&1; then
        echo "$bench: build failed, see $out/build.log"
        failed=$((failed + 1))
        continue
    fi

    # Run from each start state
    for start in ${starts[$bench]}; do
        if [ "$start" = 0 ]; then
            arguments="+verilator+rand+reset+0"
        else
            arguments="+verilator+rand+reset+2 +verilator+seed+$start"
        fi
        log="$out/run_$start.log"
        if "$out/$bench" $arguments > "$log" 2>&1 && grep -q "$bench: PASS" "$log"; then
            grep "$bench:" "$log" | sed "s/^/  [start $start] /"
            passed=$((passed + 1))
        else
            grep "$bench:" "$log" | tail -20 | sed "s/^/  [start $start] /"
            echo "$bench: start $start failed, see $log"
            failed=$((failed + 1))
        fi
    done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
