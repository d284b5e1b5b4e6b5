#!/usr/bin/env bash
# usage: tb/run_xcheck.sh [--plant]
# --plant forces one output unknown for 100 ns, which must fail the run.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/tb/xcheck
mkdir -p "$out"

plant=()
[ "${1:-}" = --plant ] && plant=(+plant_x)

rtl=$(find "${TB_RTL:-$root/rtl}" -name '*.v' | sort)
if ! iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb \
        "$root/tb/xcheck/timescale.v" "$root"/tb/models/*.v $rtl "$root/tb/xcheck/xcheck_tb.v" > "$out/build.log" 2>&1; then
    grep -v "timescale" "$out/build.log" | head -n 20
    echo "0 passed, 1 failed"
    exit 1
fi
vvp -n "$out/xcheck.vvp" "${plant[@]}" > "$out/run.log" 2>&1
status=$?
grep -E "^(unknown|xcheck)" "$out/run.log"
if [ $status -eq 0 ] && grep -q "^xcheck: .* 0 unknown" "$out/run.log"; then
    echo "1 passed, 0 failed"
else
    echo "0 passed, 1 failed"
    exit 1
fi
