#!/usr/bin/env bash
# usage: tb/unit/lanes/run.sh [SEED]
# LANES_RTL may name a copy of rtl/lanes, for example one with a planted fault, and
# GROUPS_RTL a copy of rtl/core/lane_groups.v.
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
seed=${1:-1}
rtl=${LANES_RTL:-$root/rtl/lanes}
groups_rtl=${GROUPS_RTL:-$root/rtl/core/lane_groups.v}
out=$root/build/lanes/unit
mkdir -p "$out"

python3 "$root/tb/unit/lanes/gen_vectors.py" --seed "$seed" "$out/vectors.txt"

status=0
total_passed=0
total_failed=0

# the lane latencies alone, then the rule lane padded to the interpolator
for latencies in "8 9" "9 9"; do
    set -- $latencies
    build=$out/obj_$1_$2
    verilator --cc --exe --build -j 2 -O2 -Wno-PROCASSINIT \
        --top-module lanes_tb -GRULE_LATENCY=$1 -GINTERP_LATENCY=$2 \
        --Mdir "$build" -o lanes_sim \
        "$rtl"/*.v "$root/tb/unit/lanes/lanes_tb.v" "$root/tb/unit/lanes/lanes_main.cpp" \
        > "$build.log" 2>&1 || { tail -n 20 "$build.log"; exit 1; }

    log=$build/run.log
    "$build/lanes_sim" "$out/vectors.txt" "$1" "$2" "$seed" > "$log" || status=1
    cat "$log"

    summary=$(tail -n 1 "$log")
    if [[ $summary =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
        total_passed=$((total_passed + BASH_REMATCH[1]))
        total_failed=$((total_failed + BASH_REMATCH[2]))
    else
        echo "no summary from the run with latencies $1 and $2"
        status=1
    fi
done

# four lanes behind their window selects and the group generator, group by group at the built-in
# steps and seven others
python3 "$root/tb/unit/lanes/gen_groups.py" --seed "$seed" "$out/groups.txt"
build=$out/obj_groups
verilator --cc --exe --build -j 2 -O2 -Wno-PROCASSINIT \
    --top-module window_lanes_tb -GLATENCY=11 \
    --Mdir "$build" -o window_lanes_sim \
    "$rtl"/*.v "$groups_rtl" "$root/tb/unit/lanes/window_lanes_tb.v" "$root/tb/unit/lanes/window_lanes_main.cpp" \
    > "$build.log" 2>&1 || { tail -n 20 "$build.log"; exit 1; }

log=$build/run.log
"$build/window_lanes_sim" "$out/groups.txt" 11 "$seed" > "$log" || status=1
cat "$log"

summary=$(tail -n 1 "$log")
if [[ $summary =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
    total_passed=$((total_passed + BASH_REMATCH[1]))
    total_failed=$((total_failed + BASH_REMATCH[2]))
else
    echo "no summary from the group run"
    status=1
fi

echo "$total_passed passed, $total_failed failed"
if [[ $total_failed -ne 0 || $total_passed -eq 0 ]]; then
    status=1
fi
exit $status
