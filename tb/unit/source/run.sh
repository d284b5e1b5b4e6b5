#!/usr/bin/env bash
# usage: tb/unit/source/run.sh
# DETECT_RTL may name a copy of rtl/source, for example one with a planted fault.
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tb/unit/source
rtl=${DETECT_RTL:-$root/rtl/source}
out=$root/build/unit_source
[ -n "${DETECT_RTL:-}" ] && out=$out/copy_$(printf "%s" "$rtl" | md5sum | cut -c1-8)
mkdir -p "$out"

if ! verilator --binary --timing -j "${DETECT_JOBS:-3}" -O2 --timescale 1ns/1ps \
        -Wno-fatal -Wno-WIDTH -Wno-lint -Wno-style \
        --top-module detect_tb --Mdir "$out/obj" -o detect_tb \
        "$rtl/mode_detect.v" "$here/detect_bench.sv" "$here/detect_tb.sv" \
        > "$out/build.log" 2>&1; then
    echo "FAIL mode_detect build (see $out/build.log)"
    grep -E "%Error" "$out/build.log" | head -n 20
    exit 1
fi

start=$SECONDS
timeout 300 "$out/obj/detect_tb" > "$out/run.log" 2>&1
status=$?
grep -E "^(FAIL|PASS|production|ci|mode_detect)" "$out/run.log" | head -n 40
echo "mode_detect ran $((SECONDS - start)) s, exit $status"
[ "$status" -eq 0 ] && grep -q "^PASS mode_detect$" "$out/run.log"
