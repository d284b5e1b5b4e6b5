#!/usr/bin/env bash
# usage: tb/unit/host/run.sh [SEED]
# HOST_RTL may name a copy of rtl/host, for example one with a planted fault.
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
seed=${1:-1}
rtl=${HOST_RTL:-$root/rtl/host}
out=$root/build/unit_host
[ -n "${HOST_RTL:-}" ] && out=$out/copy_$(printf "%s" "$rtl" | md5sum | cut -c1-8)
mkdir -p "$out"

for file in registers.v timing_table.v table_check.v commit_sender.v commit_receiver.v; do
    if [ ! -f "$rtl/$file" ]; then
        echo "FAIL no $file in $rtl"
        exit 1
    fi
done

# production and CI ranges, built side by side
build() {
    verilator --binary --timing -j 2 -O2 --timescale 1ns/1ps \
        -Wno-fatal -Wno-WIDTH -Wno-lint -Wno-style \
        --top-module table_tb -GCI="$1" -GSEED="$seed" --Mdir "$out/obj_ci$1" -o table_tb \
        "$rtl/registers.v" "$rtl/timing_table.v" "$rtl/table_check.v" "$rtl/commit_sender.v" \
        "$rtl/commit_receiver.v" "$root/rtl/common/sync_bits.v" "$root/tb/unit/host/table_tb.sv" \
        > "$out/build_ci$1.log" 2>&1
}

build 0 &
production_build=$!
build 1 &
ci_build=$!

status=0
for ci in 0 1; do
    if [ "$ci" = 0 ]; then wait "$production_build"; else wait "$ci_build"; fi
    built=$?
    log=$out/run_ci$ci.log
    if [ "$built" -ne 0 ]; then
        echo "FAIL table build CI=$ci (see $out/build_ci$ci.log)"
        grep -E "%Error" "$out/build_ci$ci.log" | head -n 20
        status=1
        continue
    fi
    start=$SECONDS
    timeout 600 "$out/obj_ci$ci/table_tb" > "$log" 2>&1
    ran=$?
    grep -E "^(FAIL|production|ci)" "$log" | head -n 40
    echo "table CI=$ci ran $((SECONDS - start)) s, exit $ran"
    if [ "$ran" -ne 0 ] || ! grep -qE "^PASS table (production|ci)$" "$log" ||
            ! grep -qE "^[0-9]+ passed, 0 failed$" "$log"; then
        echo "FAIL table CI=$ci (see $log)"
        status=1
    else
        grep -E "^(PASS|[0-9]+ passed)" "$log"
    fi
done
exit $status
