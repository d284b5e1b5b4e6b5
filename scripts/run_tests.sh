#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/logs

targets=(lint xcheck-build pins model-test unit sim synth pack mutants)

# The targets of one lane run in order and the lanes side by side; no target
# reads another lane's output. The planted faults run at a lower priority,
# so that the top-level cases, whose slowest case bounds the run, keep their
# cores.
lanes=("lint xcheck-build pins model-test unit synth pack" "sim" "mutants")

run_lane() {
    local target start priority status
    for target in $1; do
        start=$SECONDS
        priority=0
        [ "$target" = mutants ] && priority=10
        nice -n "$priority" make --no-print-directory "$target" > "build/logs/$target.log" 2>&1
        status=$?
        echo "$status $((SECONDS - start))" > "build/logs/$target.result"
    done
}

for target in "${targets[@]}"; do
    rm -f "build/logs/$target.result"
done
begin=$SECONDS
for lane in "${lanes[@]}"; do
    run_lane "$lane" &
done
wait

passed=0
failed=0
failures=()
for target in "${targets[@]}"; do
    read -r status seconds < "build/logs/$target.result" 2>/dev/null || { status=missing; seconds=0; }
    if [ "$status" = 0 ]; then
        passed=$((passed + 1))
        echo "PASS $target ($seconds s)"
    else
        failed=$((failed + 1))
        failures+=("$target")
        echo "FAIL $target ($seconds s, exit $status)"
        tail -n 40 "build/logs/$target.log"
    fi
done

echo "all targets took $((SECONDS - begin)) s"
echo "failed targets: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
