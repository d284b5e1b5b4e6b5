#!/usr/bin/env bash
# usage: tb/unit/cdc/run.sh [SEED]
# CDC_RTL may name a folder with copies of async_fifo.v, pulse_sync.v, reset_sync.v and
# sync_bits.v from rtl/common, for example with a planted fault. WATCHDOG_RTL may name a copy
# of rtl/source/src_watchdog.v in the same way, for the mode lock and the rate check. CDC_OUT
# sets the build folder.
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
seed=${1:-1}
tb=$root/tb/unit/cdc
rtl=${CDC_RTL:-$root/rtl/common}
out=${CDC_OUT:-$root/build/unit_cdc}
[ -n "${CDC_RTL:-}" ] && out=$out/copy
mkdir -p "$out"

for file in async_fifo.v pulse_sync.v reset_sync.v sync_bits.v; do
    if [ ! -f "$rtl/$file" ]; then
        echo "FAIL no $file in $rtl"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

sources=("$tb/cdc_checks.sv" "$rtl/pulse_sync.v" "$rtl/reset_sync.v" "$rtl/async_fifo.v" "$root/tb/models/DP16KD.v"
         "$tb/fifo_bench.sv" "$tb/primitive_bench.sv" "$tb/cdc_tb.sv")

# the RTL synchronizer, and the skewed stand-in that shows multi-bit Gray steps
build() {
    local name=$1
    shift
    verilator --binary --timing --timescale 1ps/1ps --no-sched-zero-delay -j 3 -O2 \
        -Wno-fatal -Wno-WIDTH -Wno-lint -Wno-style \
        --top-module cdc_tb --Mdir "$out/obj_$name" -o cdc_tb "$@" "${sources[@]}" \
        > "$out/build_$name.log" 2>&1
}

build rtl "$rtl/sync_bits.v" &
rtl_build=$!
build skewed +define+SKEWED_SYNC "$tb/skewed_sync_bits.sv" &
skewed_build=$!

status=0
total_passed=0
total_failed=0
for name in rtl skewed; do
    if [ "$name" = rtl ]; then
        wait "$rtl_build"
    else
        wait "$skewed_build"
    fi
    built=$?

    log=$out/run_$name.log
    if [ "$built" -ne 0 ]; then
        echo "FAIL build of the $name testbench (see $out/build_$name.log)"
        grep -E "%Error" "$out/build_$name.log" | head -n 20
        total_failed=$((total_failed + 1))
        status=1
        continue
    fi

    timeout 300 "$out/obj_$name/cdc_tb" +seed="$seed" +verilator+seed+"$seed" > "$log" 2>&1
    ran=$?
    grep -E "^(MISS|FAIL|PASS)" "$log"

    summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1)
    if [[ $summary =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
        total_passed=$((total_passed + BASH_REMATCH[1]))
        total_failed=$((total_failed + BASH_REMATCH[2]))
    else
        echo "FAIL no summary from the $name testbench (exit $ran, see $log)"
        total_failed=$((total_failed + 1))
    fi
    [ "$ran" -ne 0 ] && status=1
done

# a bench of the source watchdog through the skewed stand-in: its top
# module, the name of its result lines, the pattern of the log lines shown,
# and the pattern of a result line that must be there (empty for none)
watchdog=${WATCHDOG_RTL:-$root/rtl/source/src_watchdog.v}
watchdog_bench() {
    local top=$1 name=$2 shown=$3 required=$4
    local bench_out=$out/$5
    [ -n "${WATCHDOG_RTL:-}" ] && bench_out=${bench_out}_copy
    mkdir -p "$bench_out"
    local log=$bench_out/run.log
    if [ ! -f "$watchdog" ]; then
        echo "FAIL $name: no $watchdog"
        total_failed=$((total_failed + 1))
        status=1
        return
    fi
    if ! verilator --binary --timing --timescale 1ps/1ps --no-sched-zero-delay -j 3 -O2 \
            -Wno-fatal -Wno-WIDTH -Wno-lint -Wno-style \
            --top-module "$top" --Mdir "$bench_out/obj" -o "$top" \
            "$tb/cdc_checks.sv" "$tb/skewed_sync_bits.sv" "$watchdog" "$tb/$top.sv" \
            > "$bench_out/build.log" 2>&1; then
        echo "FAIL $name: build failed (see $bench_out/build.log)"
        grep -E "%Error" "$bench_out/build.log" | head -n 20
        total_failed=$((total_failed + 1))
        status=1
        return
    fi
    timeout 300 "$bench_out/obj/$top" +seed="$seed" +verilator+seed+"$seed" > "$log" 2>&1
    local ran=$?
    grep -E "$shown" "$log" | head -n 40
    local result=
    [ -n "$required" ] && result=$(grep -E "$required" "$log" | tail -n 1)
    local summary
    summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1)
    if { [ -z "$required" ] || [ -n "$result" ]; } && [[ $summary =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
        [ -n "$result" ] && echo "$result"
        total_passed=$((total_passed + BASH_REMATCH[1]))
        total_failed=$((total_failed + BASH_REMATCH[2]))
    else
        echo "FAIL $name: no result (exit $ran, see $log)"
        total_failed=$((total_failed + 1))
    fi
    [ "$ran" -ne 0 ] && status=1
}

watchdog_bench watchdog_bench "watchdog mode lock" "^MISS" "^(PASS|FAIL) watchdog mode lock" watchdog
watchdog_bench rate_bench "watchdog rate check" "^(MISS|PASS|FAIL)|^rate: worst" "" rate

echo "$total_passed passed, $total_failed failed"
if [ "$total_failed" -ne 0 ] || [ "$total_passed" -eq 0 ]; then
    status=1
fi
exit $status
