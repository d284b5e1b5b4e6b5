#!/usr/bin/env bash
# usage: tb/run_netlist.sh [--fault data|stuck]
# TB_RTL names another RTL folder, TB_OUT another build folder (the netlist
# goes to its netlist/), TB_BUILD_JOBS the compile jobs. TB_NETLIST_FILE
# takes an existing netlist instead of synthesizing one.
# The smoke case runs in mode 1 (netlist_smoke), in mode 3 (netlist_smoke_m3)
# and in the timing of one table entry loaded over SPI (netlist_smoke_table,
# entry 15 of tests/cases/entries/netlist_table.json, single pixels).
# Every panel frame must be black or the model frame of the source frame
# number that it carries, and that number must follow the buffer rule.
# --fault plants one fault in a copy of the netlist and passes only if all
# three smoke cases fail on it: data inverts D0 of the first LVDS data serializer,
# stuck ties the D input of the read_valid flip-flop of the buffer manager to 0.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
out=${TB_OUT:-$root/build/tb}/netlist
fault=
while [ $# -gt 0 ]; do
    case "$1" in
        --fault) fault=${2:-}; shift ;;
        *) echo "usage: tb/run_netlist.sh [--fault data|stuck]"; exit 2 ;;
    esac
    shift
done
case "$fault" in
    ""|data|stuck) ;;
    *) echo "FAIL unknown fault '$fault' (data or stuck)"; exit 2 ;;
esac
work=$out
[ -z "$fault" ] || work=$out/fault_$fault
mkdir -p "$work"
export TMPDIR=/tmp

result() {
    if [ -n "$fault" ]; then
        if [ "$1" = "caught" ]; then
            echo "PASS planted netlist fault $fault caught by all three smoke cases"
            exit 0
        fi
        echo "FAIL planted netlist fault $fault not caught ($1)"
        exit 1
    fi
    if [ "$1" = "3 passed, 0 failed" ]; then
        echo "PASS netlist smoke, modes 1 and 3 and a table entry"
    else
        echo "FAIL netlist smoke"
    fi
    echo "$1"
    [ "$1" = "3 passed, 0 failed" ]
    exit $?
}

if [ -n "${TB_NETLIST_FILE:-}" ]; then
    netlist=$TB_NETLIST_FILE
    [ -s "$netlist" ] || { echo "FAIL no netlist $netlist"; result "0 passed, 3 failed"; }
else
    rtl=$(find "${TB_RTL:-$root/rtl}" -name '*.v' | sort)
    netlist=$out/synth/scaler_top_netlist.v
    rm -f "$netlist"
    bash "$root/flow/synth.sh" "$out/synth" 1 $rtl > "$out/synth_run.log" 2>&1
    status=$?
    if [ ! -s "$netlist" ]; then
        echo "FAIL synthesis wrote no netlist (exit $status, see $out/synth_run.log)"
        grep -E "ERROR" "$out/synth_run.log" "$out/synth/synth.log" 2>/dev/null | head -n 5
        result "0 passed, 3 failed"
    fi
    # the summary at the end of the flow script can fail after the netlist is written
    [ $status -eq 0 ] || echo "note: flow/synth.sh exited $status after writing the netlist"
fi

# planted fault, in a copy; a site that is not found is a failure
if [ -n "$fault" ]; then
    planted=$work/scaler_top_netlist.v
    python3 - "$netlist" "$planted" "$fault" <<'PY' || result "the fault could not be planted"
import sys
source, target, kind = sys.argv[1:]
text = open(source).read()
if kind == 'data':
    cell, port = '\\panel.transmitter.data_pair[0].serializer  (', '.D0('
else:
    cell, port = '\\buffers.read_valid_TRELLIS_FF_Q  (', '.DI('
start = text.find(cell)
at = text.find(port, start, text.find(');', start))
if start < 0 or at < 0:
    sys.exit('no %s%s) in %s' % (cell, port, source))
close = text.index('\n', at)
old = text[at:close].rstrip(',')
new = port + '~' + old[len(port):] if kind == 'data' else port + "1'h0)"
print('planted in %s: %s became %s' % (cell.rstrip(' ('), old, new))
open(target, 'w').write(text[:at] + new + text[at + len(old):])
PY
    netlist=$planted
fi


# Logic, carry and flip-flop cells come from the installed yosys, read in
# place. Its cells_sim.v only declares DP16KD as a black box, so that file is
# left out and the block RAM, multiplier, pad and clocking models are our own.
# The pad model comes first and wins over the yosys one (MODDUP).
cells=$(yosys-config --datdir)/ecp5
library=("$cells/common_sim.vh" "$cells/ccu2c_sim.vh")
defined=("${library[@]}" "$cells/cells_ff.vh" "$cells/cells_io.vh")
for file in "${defined[@]}"; do
    [ -f "$file" ] || { echo "FAIL no $file"; result "0 passed, 3 failed"; }
done
models=()
for model in "$root"/tb/models/*.v; do
    name=$(basename "$model" .v)
    grep -q "^module $name\b" "${defined[@]}" || models+=("$model")
done

model=$out/model
for run in "1 m1" "2 m2" "3 m3"; do
    set -- $run
    (cd "$root" && python3 -m model.run --scene tests/cases/ci_mixed.json --geometry ci --mode "$1" --frames 6 \
        --stamps 256 --out "$model/$2") > "$out/model_$2.log" 2>&1 || { echo "FAIL model $2"; result "0 passed, 3 failed"; }
done

# model frames of the table entry, at its own mode code
entries=$root/tests/cases/entries/netlist_table.json
table_models=()
python3 - "$entries" "$model" > "$out/table_entries.txt" 2> "$out/table_entries.log" <<'PY' || { echo "FAIL table entries ($entries)"; result "0 passed, 3 failed"; }
import json, os, sys
listing = json.load(open(sys.argv[1]))
for item in listing["entries"]:
    path = os.path.join(sys.argv[2], "entry_%s.json" % item["name"])
    json.dump(item["entry"], open(path, "w"))
    print(item["name"], 4 + item["index"], os.path.join(os.path.dirname(sys.argv[1]), listing["scene"]), path)
PY
while read -r name code scene entry; do
    (cd "$root" && python3 -m model.run --scene "$scene" --geometry ci --mode "$code" --entry "$entry" --frames 6 \
        --stamps 256 --out "$model/t_$name") > "$out/model_t_$name.log" 2>&1 || { echo "FAIL model t_$name"; result "0 passed, 3 failed"; }
    table_models+=(--model "t_$name=$model/t_$name")
done < "$out/table_entries.txt"
[ ${#table_models[@]} -gt 0 ] || { echo "FAIL no table entry in $entries"; result "0 passed, 3 failed"; }

if ! verilator --cc --exe --build --timing -j "${TB_BUILD_JOBS:-8}" -O1 --timescale 1ns/1fs --no-sched-zero-delay \
        -Wno-fatal -Wno-WIDTH -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-SPECIFYIGN -Wno-MODDUP \
        -DTB_NETLIST --top-module tb_top -I"$root/tb/top" -I"$cells" --Mdir "$work/obj" -o tb_top \
        -CFLAGS "-O1 -I$root/tb/top" \
        "$root/tb/models/sdram_x16.sv" "${models[@]}" "$root"/tb/models/netlist/*.v "${library[@]}" \
        "$netlist" "$root/tb/top/tb_top.sv" "$root"/tb/top/*.cpp > "$work/build.log" 2>&1; then
    echo "FAIL netlist testbench build (see $work/build.log)"
    grep -E "%Error" "$work/build.log" | head -n 10
    result "0 passed, 3 failed"
fi

# the smoke case in modes 1 and 3 and a table entry; a planted fault must fail all three
smoke_cases=(netlist_smoke netlist_smoke_m3 netlist_smoke_table)
passed=0
failed=0
caught=0
for name in "${smoke_cases[@]}"; do
    mkdir -p "$work/$name"
    "$work/obj/tb_top" --netlist "$name" --out "$work/$name" --model 1="$model/m1" --model 2="$model/m2" \
        --model 3="$model/m3" "${table_models[@]}" > "$work/$name/log" 2>&1
    status=$?
    grep -E "^(case|  )" "$work/$name/log" | head -n 20
    if [ $status -eq 0 ] && grep -q "^case $name: PASS" "$work/$name/log"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        [ $status -eq 1 ] && grep -q "^case $name: FAIL" "$work/$name/log" && caught=$((caught + 1))
    fi
done
if [ -n "$fault" ] && [ $caught -eq ${#smoke_cases[@]} ]; then
    result "caught"
fi
result "$passed passed, $failed failed"
