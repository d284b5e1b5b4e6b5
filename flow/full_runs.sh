#!/usr/bin/env bash
# usage: flow/full_runs.sh [--jobs N] [--build-jobs N] [--threads N] [--ideal-delay] [--list] [--summary] [CASE...]
# Production-geometry runs of the top-level testbench. FULL_SOURCE names
# another tree to take rtl/, tb/ and model/ from (a snapshot while others edit), and
# FULL_OUT another output folder. --ideal-delay builds the DELAYF and DELAYG
# models without delay, for the runs that do not set an SDRAM round trip. --summary judges the
# named cases already run in the output folder again, without building.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
out=${FULL_OUT:-$root/build/full/sim}
jobs=11
build_jobs=3
threads=1
ideal=0
list=0
summary_only=0
selected=()
while [ $# -gt 0 ]; do
    case "$1" in
        --jobs) jobs=$2; shift ;;
        --build-jobs) build_jobs=$2; shift ;;
        --threads) threads=$2; shift ;;
        --ideal-delay) ideal=1 ;;
        --list) list=1 ;;
        --summary) summary_only=1 ;;
        *) selected+=("$1") ;;
    esac
    shift
done
mkdir -p "$out"
summary=$out/summary.txt
start=$SECONDS
source_tree=${FULL_SOURCE:-$root}
cases=("${selected[@]}")
[ $summary_only -eq 0 ] || [ ${#cases[@]} -gt 0 ] || mapfile -t cases < <(ls "$out/cases")

# the build and the runs, left out with --summary
if [ $summary_only -eq 0 ]; then

# numbered model frames of the three modes, and the numbered rectangle checked
# against whole frames once per mode
model=$out/model
scene=$root/tests/cases/desktop_office.json
for mode in 1 2 3; do
    (cd "$source_tree" && python3 -m model.run --scene "$scene" --geometry full --mode $mode --frames 2 --stamps 64 \
        --no-paths --out "$model/m$mode") > "$out/model_m$mode.log" 2>&1 &
done
(cd "$source_tree" && python3 - "$scene" > "$out/stamp_check.log" 2>&1) <<'PY' &
import sys
from model import geometry, registers, scenes, stamp
scene = scenes.load_scene(sys.argv[1])
regs = registers.scene_registers(scene)
panel_w, panel_h = geometry.panel_size("full")
failed = 0
for mode, number in ((1, 63), (2, 42), (3, 51)):
    width, height = geometry.source_size("full", mode)
    src = scenes.render(scene, width, height).frame(number % 2)
    wrong = stamp.check(src, number, geometry.STEPS[mode], panel_w, panel_h, regs)
    print("mode %d frame %d: %d pixels outside the numbered rectangle differ" % (mode, number, wrong))
    failed += wrong != 0
sys.exit(failed)
PY

# model frames of the table entries that the host reference fits to the
# panel (aspect fit), each timing first checked against the rates of the range
entries=$root/tests/cases/entries/full_table.json
table_runs=()
if (cd "$source_tree" && python3 - "$entries" "$model" > "$out/table_entries.txt" 2> "$out/table_entries.log") <<'PY'
import json, os, sys
from model import table
listing = json.load(open(sys.argv[1]))
os.makedirs(sys.argv[2], exist_ok=True)
for item in listing["entries"]:
    fields = dict(item["entry"])
    fields.pop("fit")
    border = fields.pop("border")
    table.host_entry(pixel_clock=item["pixel_clock"], fit="aspect", border=border, **fields)
    path = os.path.join(sys.argv[2], "entry_%s.json" % item["name"])
    json.dump(item["entry"], open(path, "w"))
    print(item["name"], 4 + item["index"], os.path.join(os.path.dirname(sys.argv[1]), listing["scene"]), path)
PY
then
    mapfile -t table_runs < "$out/table_entries.txt"
else
    echo "FAIL table entries refused by the host reference (see $out/table_entries.log)"
    exit 1
fi
for run in "${table_runs[@]}"; do
    set -- $run
    (cd "$source_tree" && python3 -m model.run --scene "$3" --geometry full --mode "$2" --entry "$4" --frames 2 --stamps 64 \
        --no-paths --out "$model/t_$1") > "$out/model_t_$1.log" 2>&1 &
done

# test pattern frames at the production panel size and the trim words of a line
rm -rf "$model/patterns"
mkdir -p "$model/patterns"
(cd "$source_tree" && python3 - "$model/patterns" > "$out/patterns.log" 2>&1) <<'PY' &
import os, sys
from model import geometry, patterns, ppm
out = sys.argv[1]
width, height = geometry.panel_size("full")
for select in (2, 3, 5, 6):
    ppm.write_ppm(os.path.join(out, "select_%d.ppm" % select), patterns.draw(select, width, height, (0, 0, 0)))
for fill in ("5ac396", "a53c69"):
    color = tuple(int(fill[index:index + 2], 16) for index in (0, 2, 4))
    ppm.write_ppm(os.path.join(out, "fill_%s.ppm" % fill), patterns.draw(1, width, height, color))
with open(os.path.join(out, "trim.txt"), "w") as words:
    for clock in range(width // 4):
        words.write("%d %s\n" % (clock, format(patterns.trim_word(clock), "07b")))
PY

# testbench at CI=0
build=$out/obj
rtl=$(find "$source_tree/rtl" -name '*.v' | sort)
models=$(ls "$source_tree"/tb/models/*.v)
thread_flags=()
[ "$threads" -gt 1 ] && thread_flags=(--threads "$threads" -CFLAGS "-DTB_THREADS=$threads")
[ "$ideal" -eq 1 ] && thread_flags+=(+define+TB_DELAYF_IDEAL)
verilator --cc --exe --build --timing -j "$build_jobs" -O2 -GCI=0 "${thread_flags[@]}" \
    --timescale 1ns/1fs --no-sched-zero-delay \
    -Wno-fatal -Wno-WIDTH -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    --top-module tb_top -I"$source_tree/tb/top" --Mdir "$build" -o tb_top \
    -CFLAGS "-O2 -DTB_FULL -I$source_tree/tb/top" \
    "$source_tree/tb/models/sdram_x16.sv" $models $rtl "$source_tree/tb/top/tb_top.sv" "$source_tree"/tb/top/*.cpp \
    > "$out/build.log" 2>&1
built=$?
model_ok=0
wait || true
for mode in 1 2 3; do
    [ -f "$model/m$mode/stamp.txt" ] || { echo "FAIL model of mode $mode (see $out/model_m$mode.log)"; model_ok=1; }
done
[ -f "$model/patterns/trim.txt" ] || { echo "FAIL pattern model (see $out/patterns.log)"; model_ok=1; }
table_models=
for run in "${table_runs[@]}"; do
    set -- $run
    [ -f "$model/t_$1/stamp.txt" ] || { echo "FAIL model of entry $1 (see $out/model_t_$1.log)"; model_ok=1; }
    table_models="$table_models t_$1"
done
if [ $built -ne 0 ]; then
    echo "FAIL testbench build (see $out/build.log)"
    grep -E "%Error" "$out/build.log" | head -n 20
    exit 1
fi
[ $model_ok -eq 0 ] || exit 1

cases=("${selected[@]}")
if [ ${#cases[@]} -eq 0 ]; then
    mapfile -t cases < <("$build/tb_top" --list)
fi
if [ $list -eq 1 ]; then
    printf "%s\n" "${cases[@]}"
    exit 0
fi
echo "built in $((SECONDS - start)) s, running ${#cases[@]} cases, $jobs at a time"

run_case() {
    local name=$1
    local dir=$out/cases/$name
    rm -rf "$dir"
    mkdir -p "$dir"
    local begin=$SECONDS
    local extra=() table
    for table in $table_models; do
        extra+=(--model "$table=$model/$table")
    done
    "$build/tb_top" "$name" --out "$dir" --per-frame --progress --model 1="$model/m1" --model 2="$model/m2" --model 3="$model/m3" \
        "${extra[@]}" --patterns "$model/patterns" > "$dir/log" 2> "$dir/progress"
    echo $? > "$dir/status"
    echo $((SECONDS - begin)) > "$dir/wall"
    echo "done $name ($(cat "$dir/wall") s)"
}
export -f run_case
export out build model table_models

printf "%s\n" "${cases[@]}" | xargs -P "$jobs" -I{} bash -c 'run_case {}'
fi

passed=0
failed=0
{
    if [ -n "${FULL_SOURCE:-}" ]; then
        tree="sources from $source_tree"
    else
        tree="commit $(git -C "$root" rev-parse --short HEAD 2>/dev/null)$(git -C "$root" diff --quiet HEAD -- rtl tb model 2>/dev/null || echo ", with uncommitted changes")"
    fi
    echo "full-length runs, $(date -u +%Y-%m-%dT%H:%MZ), $tree"
    for name in "${cases[@]}"; do
        dir=$out/cases/$name
        status=$(cat "$dir/status" 2>/dev/null || echo missing)
        wall=$(cat "$dir/wall" 2>/dev/null || echo "?")
        # the pattern run holds mem_clk in reset and the memory test runs
        # read the capture registers themselves, so they have no capture log
        capture_log=1
        case "$name" in full_patterns|full_memtest_*) capture_log=0 ;; esac
        if [ "$status" = 0 ] && grep -q "^case $name: PASS" "$dir/log" && [ $capture_log -eq 1 ] &&
            ! grep -q "^  capture: trained" "$dir/log"; then
            echo "FAIL $name passed without the capture settings line"
        elif [ "$status" = 0 ] && grep -q "^case $name: PASS" "$dir/log"; then
            echo "PASS $name, wall $wall s"
        else
            echo "FAIL $name (exit $status), wall $wall s"
            tail -n 3 "$dir/progress" 2>/dev/null
        fi
        grep -E "^  (wall|figures|[0-9]+ panel frames|FAIL|.*after the loss|.*stable VS|drop |repeat |panel frame at|capture: |capture taps at training)" "$dir/log" | head -n 30
    done
    if ! grep -q "outside the numbered rectangle" "$out/stamp_check.log" || grep -qv ": 0 pixels" "$out/stamp_check.log"; then
        echo "FAIL numbered rectangle against whole frames"
        cat "$out/stamp_check.log"
    else
        echo "PASS numbered rectangle against whole frames"
    fi
} > "$summary"
cat "$summary"
passed=$(grep -c "^PASS" "$summary")
failed=$(grep -c "^FAIL" "$summary")
echo "full runs took $((SECONDS - start)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
