#!/usr/bin/env bash
# usage: tb/unit/source/run.sh
# DETECT_RTL may name a copy of rtl/source, for example one with a planted fault,
# next to copies of rtl/common and rtl/host.
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tb/unit/source
rtl=${DETECT_RTL:-$root/rtl/source}
out=$root/build/unit_source
[ -n "${DETECT_RTL:-}" ] && out=$out/copy_$(printf "%s" "$rtl" | md5sum | cut -c1-8)
mkdir -p "$out"

detect_ok=0
if ! verilator --binary --timing -j "${DETECT_JOBS:-3}" -O2 --timescale 1ns/1ps \
        -Wno-fatal -Wno-WIDTH -Wno-lint -Wno-style \
        --top-module detect_tb --Mdir "$out/obj" -o detect_tb \
        "$rtl/mode_detect.v" "$here/detect_bench.sv" "$here/detect_tb.sv" \
        > "$out/build.log" 2>&1; then
    echo "FAIL mode_detect build (see $out/build.log)"
    grep -E "%Error" "$out/build.log" | head -n 20
else
    start=$SECONDS
    timeout 300 "$out/obj/detect_tb" > "$out/run.log" 2>&1
    status=$?
    grep -E "^(FAIL|PASS|production|ci|mode_detect)" "$out/run.log" | head -n 40
    echo "mode_detect ran $((SECONDS - start)) s, exit $status"
    [ "$status" -eq 0 ] && grep -q "^PASS mode_detect$" "$out/run.log" && detect_ok=1
fi

# source timings through src_input, one run each
common=$(cd "$rtl/../common" && pwd)
host=$(cd "$rtl/../host" && pwd)
if ! verilator --binary --timing -j "${DETECT_JOBS:-3}" -O2 --timescale 1ns/1ps \
        -Wno-fatal -Wno-WIDTH -Wno-lint -Wno-style \
        --top-module timing_tb --Mdir "$out/obj_timing" -o timing_tb \
        "$rtl/src_input.v" "$rtl/mode_detect.v" "$rtl/src_watchdog.v" "$rtl/pin_register.v" \
        "$host/commit_receiver.v" "$common/async_fifo.v" "$common/pulse_sync.v" "$common/sync_bits.v" "$common/reset_sync.v" \
        "$root/tb/models/DP16KD.v" "$here/timing_tb.sv" > "$out/build_timing.log" 2>&1; then
    echo "FAIL source timings build (see $out/build_timing.log)"
    grep -E "%Error" "$out/build_timing.log" | head -n 20
    exit 1
fi

start=$SECONDS
rm -f "$out"/timing_*.log
seq 0 17 | xargs -P "${DETECT_JOBS:-3}" -I{} sh -c \
    "timeout 300 '$out/obj_timing/timing_tb' +timing={} > '$out/timing_{}.log' 2>&1; echo \$? >> '$out/timing_{}.log'"
timings_passed=0
timings_failed=0
for index in $(seq 0 17); do
    log=$out/timing_$index.log
    if grep -q "^PASS timing $index " "$log" && [ "$(tail -n 1 "$log")" = 0 ]; then
        timings_passed=$((timings_passed + 1))
        grep -E "^PASS" "$log"
    else
        timings_failed=$((timings_failed + 1))
        echo "FAIL timing $index (exit $(tail -n 1 "$log"))"
        grep -E "^(timing|FAIL|%Error)" "$log" | head -n 20
    fi
done
echo "source timings: $timings_passed passed, $timings_failed failed, $((SECONDS - start)) s"
[ "$detect_ok" -eq 1 ] && [ "$timings_failed" -eq 0 ]
