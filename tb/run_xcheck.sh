#!/usr/bin/env bash
# usage: tb/run_xcheck.sh [--plant | --build-only]
# --plant forces one DQ drive enable unknown for 100 ns after training, which
# must fail the run. --build-only compiles the bench and stops.
# TB_RTL names another RTL folder, TB_OUT another build folder (the run goes
# to its xcheck/), XCHECK_TIMEOUT the wall-time limit in seconds.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
out=${TB_OUT:-$root/build/tb}/xcheck
mkdir -p "$out"

plant=()
build_only=0
case "${1:-}" in
    --plant) plant=(+plant_x) ;;
    --build-only) build_only=1 ;;
    "") ;;
    *) echo "usage: tb/run_xcheck.sh [--plant | --build-only]"; exit 2 ;;
esac

rtl=$(find "${TB_RTL:-$root/rtl}" -name '*.v' | sort)
if ! iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb \
        "$root/tb/xcheck/timescale.v" "$root"/tb/models/*.v $rtl \
        "$root/tb/xcheck/xcheck_sdram.v" "$root/tb/xcheck/xcheck_tb.v" > "$out/build.log" 2>&1; then
    grep -v -e "timescale" -e ": warning: " "$out/build.log" | head -n 20
    echo "FAIL xcheck build"
    echo "0 passed, 1 failed"
    exit 1
fi
if [ $build_only -eq 1 ]; then
    echo "PASS xcheck build"
    echo "1 passed, 0 failed"
    exit 0
fi

# SDRAM power-up wait, initialization, training and one tracking run
start=$SECONDS
timeout "${XCHECK_TIMEOUT:-7200}" vvp -n "$out/xcheck.vvp" "${plant[@]}" > "$out/run.log" 2>&1
status=$?
grep -E "^(unknown|xcheck)" "$out/run.log"
[ $status -eq 124 ] && echo "xcheck: stopped after ${XCHECK_TIMEOUT:-7200} s"
if [ $status -eq 0 ] && grep -q "^xcheck: .* 0 unknown" "$out/run.log"; then
    echo "PASS xcheck ($((SECONDS - start)) s)"
    echo "1 passed, 0 failed"
else
    echo "FAIL xcheck (exit $status, $((SECONDS - start)) s)"
    echo "0 passed, 1 failed"
    exit 1
fi
