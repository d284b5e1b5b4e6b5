#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/logs

passed=0
failed=0
failures=()

for target in lint pins model-test unit sim synth pack mutants; do
    start=$SECONDS
    if make --no-print-directory "$target" > "build/logs/$target.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $target ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$target")
        echo "FAIL $target ($((SECONDS - start)) s)"
        tail -n 40 "build/logs/$target.log"
    fi
done

echo "failed targets: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
