#!/usr/bin/env bash
# usage: tb/unit/source/run.sh [--fail-fast]
# DETECT_RTL may name a copy of rtl/source, for example one with a planted fault,
# next to copies of rtl/common and rtl/host. --fail-fast runs no source
# timing after a mode_detect failure.
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tb/unit/source
rtl=${DETECT_RTL:-$root/rtl/source}
out=$root/build/unit_source
[ -n "${DETECT_RTL:-}" ] && out=$out/copy_$(printf "%s" "$rtl" | md5sum | cut -c1-8)
mkdir -p "$out"
fail_fast=0
[ "${1:-}" = --fail-fast ] && fail_fast=1

detect_ok=0
if ! verilator --binary --timing -j "${DETECT_JOBS:-3}" -O2 --timescale 1ns/1ps \
        -Wno-fatal -Wno-WIDTH -Wno-lint -Wno-style \
        --top-module detect_tb --Mdir "$out/obj" -o detect_tb \
        "$rtl/mode_detect.v" "$here/detect_bench.sv" "$here/detect_tb.sv" \
        > "$out/build.log" 2>&1; then
    echo "FAIL mode_detect build (see $out/build.log)"
    grep -E "%Error" "$out/build.log" | head -n 20
else
    # the two geometries, the table cases and the relock cases run side by
    # side; the limit only ends a hang, so it allows for a loaded machine
    start=$SECONDS
    stop=()
    [ $fail_fast -eq 1 ] && stop=(+stop_on_fail)
    rm -f "$out"/run_*.log
    for part in production ci table relock; do
        (timeout 900 "$out/obj/detect_tb" +part=$part "${stop[@]}" > "$out/run_$part.log" 2>&1
         echo "exit $?" >> "$out/run_$part.log") &
    done
    # with --fail-fast the first part that fails ends the others
    if [ $fail_fast -eq 1 ]; then
        for part in production ci table relock; do
            wait -n
            if grep -q "^FAIL" "$out"/run_*.log 2>/dev/null; then
                pkill -f "$out/obj/detect_tb" 2>/dev/null
                break
            fi
        done
    fi
    wait
    detect_ok=1
    for part in production ci table relock; do
        log=$out/run_$part.log
        grep -E "^(FAIL|PASS|production|ci|mode_detect)" "$log" | head -n 40
        grep -q "^PASS mode_detect $part$" "$log" && [ "$(tail -n 1 "$log")" = "exit 0" ] || detect_ok=0
    done
    echo "mode_detect ran $((SECONDS - start)) s"
fi

if [ $fail_fast -eq 1 ] && [ $detect_ok -eq 0 ]; then
    echo "source timings not run after the mode_detect failure"
    exit 1
fi

# source timings through src_input, one run each
common=$(cd "$rtl/../common" && pwd)
host=$(cd "$rtl/../host" && pwd)
if ! verilator --binary --timing -j "${DETECT_JOBS:-3}" -O2 --timescale 1ns/1ps \
        -Wno-fatal -Wno-WIDTH -Wno-lint -Wno-style \
        --top-module timing_tb --Mdir "$out/obj_timing" -o timing_tb \
        "$rtl/src_input.v" "$rtl/mode_detect.v" "$rtl/src_watchdog.v" "$rtl/pin_register.v" \
        "$host/commit_receiver.v" "$common/async_fifo.v" "$common/pulse_sync.v" "$common/sync_bits.v" "$common/reset_sync.v" \
        "$root/tb/models/DP16KD.v" "$root/tb/models/DELAYG.v" "$here/timing_tb.sv" > "$out/build_timing.log" 2>&1; then
    echo "FAIL source timings build (see $out/build_timing.log)"
    grep -E "%Error" "$out/build_timing.log" | head -n 20
    timings_failed=20
else
    start=$SECONDS
    rm -f "$out"/timing_*.log
    seq 0 19 | xargs -P "${DETECT_JOBS:-3}" -I{} sh -c \
        "timeout 300 '$out/obj_timing/timing_tb' +timing={} > '$out/timing_{}.log' 2>&1; echo \$? >> '$out/timing_{}.log'"
    timings_passed=0
    timings_failed=0
    for index in $(seq 0 19); do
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
fi

# loaded table at production parameters, one run per case
table=$out/table
host=$(cd "$rtl/../host" && pwd)
mkdir -p "$table"
cases=29
cases_passed=0
cases_failed=0
checks_passed=0
checks_failed=0
if ! verilator --binary --timing -j "${DETECT_JOBS:-3}" -O2 --timescale 1ns/1ps \
        -Wno-fatal -Wno-WIDTH -Wno-lint -Wno-style \
        --top-module table_tb --Mdir "$table/obj" -o table_tb \
        -y "$rtl" -y "$common" -y "$host" -y "$root/tb/models" \
        "$here/table_tb.sv" > "$table/build.log" 2>&1; then
    echo "FAIL table build (see $table/build.log)"
    grep -E "%Error" "$table/build.log" | head -n 20
    cases_failed=$cases
else
    start=$SECONDS
    rm -f "$table"/case_*.log
    seq 0 $((cases - 1)) | xargs -P "${DETECT_JOBS:-3}" -I{} sh -c \
        "timeout 900 '$table/obj/table_tb' +case={} > '$table/case_{}.log' 2>&1; echo \$? >> '$table/case_{}.log'"
    for index in $(seq 0 $((cases - 1))); do
        log=$table/case_$index.log
        counts=$(sed -n "s/^table $index checks: \([0-9]*\) passed, \([0-9]*\) failed$/\1 \2/p" "$log")
        if [ -n "$counts" ]; then
            checks_passed=$((checks_passed + ${counts% *}))
            checks_failed=$((checks_failed + ${counts#* }))
        else
            checks_failed=$((checks_failed + 1))
        fi
        if grep -q "^PASS table $index " "$log" && [ "$(tail -n 1 "$log")" = 0 ] && [ -n "$counts" ]; then
            cases_passed=$((cases_passed + 1))
            grep -E "^PASS" "$log"
        else
            cases_failed=$((cases_failed + 1))
            echo "FAIL table $index (exit $(tail -n 1 "$log"))"
            grep -E "^(table $index:|FAIL|%Error)" "$log" | head -n 20
        fi
    done
    echo "table cases: $cases_passed passed, $cases_failed failed, checks $checks_passed passed, $checks_failed failed, $((SECONDS - start)) s"
fi
[ "$detect_ok" -eq 1 ] && [ "$timings_failed" -eq 0 ] && [ "$cases_failed" -eq 0 ]
