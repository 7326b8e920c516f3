#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step and count it
step() {
    local name="$1"
    shift
    local log="build/ci/${name}.log"
    local start=$SECONDS
    echo "ci: ${name} ..."
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: PASS ${name} ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: FAIL ${name} ($((SECONDS - start)) s), last lines of ${log}:"
        tail -n 25 "$log"
    fi
}

mkdir -p build/ci

# Reference model and generated cases
step model python3 model/test_model.py
step cases python3 model/gen_cases.py --check

# Unit benches
step unit-core bash tests/unit/core/run.sh
step unit-link bash tests/unit/link/run.sh

# Bench, mutants and the locked files
step function make function

# Bench runs with the handshake protocol checkers
step handshake bash tb/run.sh

# Flow at full size, with its checks
for target in ${CI_FLOW_TARGETS:-synth equiv place check-floorplan check-floorplan-bad early droute finish equiv-final}; do
    step "$target" make "$target"
done

echo "ci: failed steps: ${failures[*]:-none}"
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
