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

# the source watchdog's mode lock through the skewed stand-in
watchdog=${WATCHDOG_RTL:-$root/rtl/source/src_watchdog.v}
watchdog_out=$out/watchdog
[ -n "${WATCHDOG_RTL:-}" ] && watchdog_out=$out/watchdog_copy
mkdir -p "$watchdog_out"
log=$watchdog_out/run.log
if [ ! -f "$watchdog" ]; then
    echo "FAIL watchdog mode lock: no $watchdog"
    total_failed=$((total_failed + 1))
    status=1
elif ! verilator --binary --timing --timescale 1ps/1ps --no-sched-zero-delay -j 3 -O2 \
        -Wno-fatal -Wno-WIDTH -Wno-lint -Wno-style \
        --top-module watchdog_bench --Mdir "$watchdog_out/obj" -o watchdog_bench \
        "$tb/cdc_checks.sv" "$tb/skewed_sync_bits.sv" "$watchdog" "$tb/watchdog_bench.sv" \
        > "$watchdog_out/build.log" 2>&1; then
    echo "FAIL watchdog mode lock: build failed (see $watchdog_out/build.log)"
    grep -E "%Error" "$watchdog_out/build.log" | head -n 20
    total_failed=$((total_failed + 1))
    status=1
else
    timeout 300 "$watchdog_out/obj/watchdog_bench" +seed="$seed" +verilator+seed+"$seed" > "$log" 2>&1
    ran=$?
    grep -E "^MISS" "$log" | head -n 20
    result=$(grep -E "^(PASS|FAIL) watchdog mode lock" "$log" | tail -n 1)
    summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1)
    if [ -n "$result" ] && [[ $summary =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
        echo "$result"
        total_passed=$((total_passed + BASH_REMATCH[1]))
        total_failed=$((total_failed + BASH_REMATCH[2]))
    else
        echo "FAIL watchdog mode lock: no result (exit $ran, see $log)"
        total_failed=$((total_failed + 1))
    fi
    [ "$ran" -ne 0 ] && status=1
fi

# the rate check of the source watchdog, at the CI window
rate_out=$out/rate
[ -n "${WATCHDOG_RTL:-}" ] && rate_out=$out/rate_copy
mkdir -p "$rate_out"
log=$rate_out/run.log
if [ ! -f "$watchdog" ]; then
    echo "FAIL watchdog rate check: no $watchdog"
    total_failed=$((total_failed + 1))
    status=1
elif ! verilator --binary --timing --timescale 1ps/1ps --no-sched-zero-delay -j 3 -O2 \
        -Wno-fatal -Wno-WIDTH -Wno-lint -Wno-style \
        --top-module rate_bench --Mdir "$rate_out/obj" -o rate_bench \
        "$tb/cdc_checks.sv" "$tb/skewed_sync_bits.sv" "$watchdog" "$tb/rate_bench.sv" \
        > "$rate_out/build.log" 2>&1; then
    echo "FAIL watchdog rate check: build failed (see $rate_out/build.log)"
    grep -E "%Error" "$rate_out/build.log" | head -n 20
    total_failed=$((total_failed + 1))
    status=1
else
    timeout 300 "$rate_out/obj/rate_bench" +seed="$seed" +verilator+seed+"$seed" > "$log" 2>&1
    ran=$?
    grep -E "^(MISS|PASS|FAIL)" "$log" | head -n 40
    grep -E "^rate: worst" "$log"
    summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1)
    if [[ $summary =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
        total_passed=$((total_passed + BASH_REMATCH[1]))
        total_failed=$((total_failed + BASH_REMATCH[2]))
    else
        echo "FAIL watchdog rate check: no result (exit $ran, see $log)"
        total_failed=$((total_failed + 1))
    fi
    [ "$ran" -ne 0 ] && status=1
fi

echo "$total_passed passed, $total_failed failed"
if [ "$total_failed" -ne 0 ] || [ "$total_passed" -eq 0 ]; then
    status=1
fi
exit $status
