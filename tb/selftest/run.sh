#!/usr/bin/env bash
# usage: tb/selftest/run.sh
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${SELFTEST_OUT:-$root/build/tb/selftest}
mkdir -p "$out"

passed=0
failed=0

verdict() {
    if [ "$2" = pass ]; then
        passed=$((passed + 1))
        echo "PASS $1"
    else
        failed=$((failed + 1))
        echo "FAIL $1: $3"
    fi
}

# verdicts of a self-test log: its PASS and FAIL lines, and a failure unless
# its closing line is there
# usage: report LOG PREFIX CLOSING_LINE NAME
report() {
    while read -r verdict text; do
        case "$verdict" in
            PASS) verdict "$2$text" pass ;;
            FAIL) verdict "$2$text" fail "see $1" ;;
        esac
    done < <(grep -E "^(PASS|FAIL) " "$1")
    grep -q "^$3" "$1" || verdict "$4" fail "incomplete, see $1"
}

# sdram rules, case name and the checks that must fire (bit numbers). A
# contending write also breaks the write data setup at the device pins.
if verilator --binary --timing -Wno-WIDTH -Wno-fatal --timescale 1ns/1fs -j 4 \
        --Mdir "$out/sdram" --top-module sdram_selftest -o sdram_selftest \
        "$root/tb/models/sdram_x16.sv" "$root/tb/selftest/sdram_selftest.sv" > "$out/sdram_build.log" 2>&1; then
    while read -r name bits; do
        line=$("$out/sdram/sdram_selftest" +case="$name" 2>&1 | tee "$out/sdram_$name.log" | grep "^case $name:")
        if [ -z "$line" ]; then
            verdict "sdram $name" fail "no result line"
            continue
        fi
        fired=$(echo "$line" | sed -n 's/.*fired \([0-9a-f]*\).*/\1/p')
        mismatches=$(echo "$line" | sed -n 's/.*mismatches \([0-9]*\).*/\1/p')
        mask=0
        for bit in ${bits//,/ }; do
            [ "$bit" = none ] || mask=$((mask | (1 << bit)))
        done
        expected=$(printf "%08x" $mask)
        if [ "$fired" = "$expected" ] && [ "$mismatches" = 0 ]; then
            verdict "sdram $name" pass
        else
            verdict "sdram $name" fail "fired $fired, expected $expected, $mismatches read mismatches"
        fi
    done <<'CASES'
legal none
init_wait 0
init_sequence 1
tRCD 2
tRP 3
tRAS 4
tRAS_max 5
tRC 6
tWR 7
tRRD 8
tMRD 9
tRFC 10
cas_latency 11
refresh_average 12
refresh_row 13
bank_state 14
contention 15,17
command_setup_hold 16
data_setup_hold 17
illegal 18
CASES
else
    verdict "sdram build" fail "see $out/sdram_build.log"
fi

# panel receiver against the reference serializer
if g++ -O2 -std=c++17 -I"$root/tb/top" -o "$out/lvds_selftest" "$root/tb/selftest/lvds_selftest.cpp" > "$out/lvds_build.log" 2>&1; then
    "$out/lvds_selftest" > "$out/lvds.log" 2>&1
    report "$out/lvds.log" "" "4 passed, 0 failed" "lvds selftest"
else
    verdict "lvds build" fail "see $out/lvds_build.log"
fi

# clock primitives
if verilator --binary --timing -Wno-WIDTH -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1fs -j 4 \
        --Mdir "$out/clocks" --top-module clocks_selftest -o clocks_selftest \
        "$root"/tb/models/*.v "$root/tb/selftest/clocks_selftest.sv" > "$out/clocks_build.log" 2>&1; then
    "$out/clocks/clocks_selftest" > "$out/clocks.log" 2>&1
    report "$out/clocks.log" "" "clocks selftest: 0 errors" "clocks selftest"
else
    verdict "clocks build" fail "see $out/clocks_build.log"
fi

# read capture primitives: DELAYF taps and the PLL phase step
if verilator --binary --timing -Wno-WIDTH -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1fs -j 3 \
        --Mdir "$out/capture" --top-module capture_selftest -o capture_selftest \
        "$root"/tb/models/*.v "$root/tb/selftest/capture_selftest.sv" > "$out/capture_build.log" 2>&1; then
    "$out/capture/capture_selftest" > "$out/capture.log" 2>&1
    report "$out/capture.log" "" "capture selftest: 0 errors" "capture selftest"
else
    verdict "capture build" fail "see $out/capture_build.log"
fi

# sdram read windows, round trip, drift and a narrow or dead lane
if verilator --binary --timing -Wno-WIDTH -Wno-fatal --timescale 1ns/1fs -j 3 \
        --Mdir "$out/sdram_capture" --top-module sdram_capture_selftest -o sdram_capture_selftest \
        "$root/tb/models/sdram_x16.sv" "$root/tb/selftest/sdram_capture_selftest.sv" > "$out/sdram_capture_build.log" 2>&1; then
    "$out/sdram_capture/sdram_capture_selftest" > "$out/sdram_capture.log" 2>&1
    report "$out/sdram_capture.log" "sdram " "sdram capture selftest: 0 errors" "sdram capture selftest"
else
    verdict "sdram capture build" fail "see $out/sdram_capture_build.log"
fi

# block RAM model for the netlist smoke test, through the yosys mapping
cells=$(yosys-config --datdir)/ecp5
if (cd "$out" && TMPDIR=/tmp yosys -q -p "read_verilog $root/rtl/common/ram_sdp.v $root/tb/selftest/ram_wrap.v;
        synth_ecp5 -top ram_wrap; rename ram_wrap ram_net; write_verilog -noattr ram_net96.v; design -reset;
        read_verilog $root/rtl/common/ram_sdp.v $root/tb/selftest/ram_wrap.v;
        synth_ecp5 -top ram_wrap9; rename ram_wrap9 ram_net9; write_verilog -noattr ram_net9.v") > "$out/ram_synth.log" 2>&1 &&
   verilator --binary --timing -Wno-fatal -Wno-WIDTH -Wno-lint -Wno-style -Wno-MULTIDRIVEN --timescale 1ns/1ps \
        --top-module ram_selftest -o ram_selftest --Mdir "$out/ram" -I"$cells" "$root/rtl/common/ram_sdp.v" \
        "$root/tb/selftest/ram_wrap.v" "$out/ram_net96.v" "$out/ram_net9.v" "$root/tb/models/DP16KD.v" \
        "$cells/common_sim.vh" "$cells/ccu2c_sim.vh" "$root/tb/selftest/ram_selftest.sv" > "$out/ram_build.log" 2>&1; then
    line=$("$out/ram/ram_selftest" | grep "^ram selftest:")
    if echo "$line" | grep -q " 0 errors" && ! echo "$line" | grep -q ": 0 checks"; then
        verdict "DP16KD model equals ram_sdp at widths 36 and 9 ($line)" pass
    else
        verdict "DP16KD model" fail "${line:-no result}"
    fi
else
    verdict "DP16KD model build" fail "see $out/ram_synth.log and $out/ram_build.log"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
