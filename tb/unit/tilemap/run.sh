#!/usr/bin/env bash
# usage: run.sh [SEED]; TILEMAP_RTL may name a copy of rtl/ with a planted fault
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
seed=${1:-1}
rtl=${TILEMAP_RTL:-$root/rtl}
out=$root/build/unit_tilemap
mkdir -p "$out"
if ! verilator --binary --timing -j 3 -O2 -Wno-fatal --top-module tilemap_tb --Mdir "$out/obj" -o tilemap_tb \
        "$here/tilemap_tb.sv" "$rtl/core/tilemap_store.v" > "$out/build.log" 2>&1; then
    echo "FAIL tilemap: build, see $out/build.log"
    exit 1
fi
"$out/obj/tilemap_tb" +seed="$seed" > "$out/log" 2>&1
status=$?
grep -E "^(error|PASS|FAIL)" "$out/log"
[ "$status" -eq 0 ] && grep -q "^PASS tilemap" "$out/log"
