#!/usr/bin/env bash
# usage: tb/run_sim.sh [--quick] [--coverage] [--grade 7E] [--jobs N] [--fail-fast] [--build-only] [CASE...]
# --fail-fast ends each case at its first failure, stops the running cases
# and starts no further case once one has failed; the cases stopped or not
# run are reported as failed. --build-only builds the testbench and stops.
# TB_RTL names another RTL folder, for example a copy with a planted fault,
# TB_MODELS another folder of simulation models, TB_OUT another build folder.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
out=${TB_OUT:-$root/build/tb}
mkdir -p "$out"
out=$(cd "$out" && pwd)
[ -n "${TB_RTL:-}" ] && TB_RTL=$(cd "$TB_RTL" && pwd)
[ -n "${TB_MODELS:-}" ] && TB_MODELS=$(cd "$TB_MODELS" && pwd)

quick=0
fail_fast=0
build_only=0
coverage=0
grade=
cores=$(nproc)
jobs=${TB_JOBS:-$(( cores > 10 ? 10 : cores ))}
selected=()
while [ $# -gt 0 ]; do
    case "$1" in
        --quick) quick=1 ;;
        --fail-fast) fail_fast=1 ;;
        --build-only) build_only=1 ;;
        --coverage) coverage=1 ;;
        --jobs) jobs=$2; shift ;;
        --grade) grade=$2; shift ;;
        *) selected+=("$1") ;;
    esac
    shift
done

passed=0
failed=0

# model checks, unless only named cases run, beside the build and the cases
selftest=
if [ ${#selected[@]} -eq 0 ] && [ $quick -eq 0 ] && [ $build_only -eq 0 ]; then
    SELFTEST_OUT=${SELFTEST_OUT:-$out/selftest} bash "$root/tb/selftest/run.sh" > "$out/selftest.log" 2>&1 &
    selftest=$!
fi
trap wait EXIT

if [ $build_only -eq 0 ]; then
# model frames: the plain scene in every mode, and for mode 1 the same scene
# with a gamma table and with the table and an OSD window
model=$out/model
mkdir -p "$model"
python3 - "$root/tests/cases/ci_mixed.json" "$model" <<'PY' || { echo "FAIL model scenes"; echo "0 passed, 1 failed"; exit 1; }
import json, sys
scene = json.load(open(sys.argv[1]))
lut = dict(scene, name="ci_mixed_lut", registers={"LUT_GAMMA": 0.8})
osd = dict(scene, name="ci_mixed_osd", registers={
    "LUT_GAMMA": 0.8, "OSD_X": 12, "OSD_Y": 40, "OSD_COLS": 4, "OSD_ROWS": 1, "CONTROL": 0x13,
    "OSD_FG_RG": 0xFF00, "OSD_FG_B_BG_R": 0x0020, "OSD_BG_GB": 0x2020, "OSD_BG_ENABLE": 1, "OSD_TEXT": ["TEST"]})
json.dump(lut, open(sys.argv[2] + "/ci_mixed_lut.json", "w"))
json.dump(osd, open(sys.argv[2] + "/ci_mixed_osd.json", "w"))
PY
model_ok=1
model_jobs=()
runs=("1 tests/cases/ci_mixed.json m1" "2 tests/cases/ci_mixed.json m2" "3 tests/cases/ci_mixed.json m3"
      "1 $model/ci_mixed_lut.json m1lut" "1 $model/ci_mixed_osd.json m1osd")
for run in "${runs[@]}"; do
    set -- $run
    rm -f "$model/$3.status"
    ( (cd "$root" && python3 -m model.run --scene "$2" --geometry ci --mode "$1" --frames 6 --stamps 256 --out "$model/$3") \
        > "$model/$3.log" 2>&1; echo $? > "$model/$3.status" ) &
    model_jobs+=($!)
done
wait "${model_jobs[@]}"
# without mode-3 frames the other cases still run, and every case that
# needs them fails for want of its model
mode3_model=1
for run in "${runs[@]}"; do
    set -- $run
    [ "$(cat "$model/$3.status" 2>/dev/null)" = 0 ] && continue
    echo "FAIL model $3"
    tail -n 5 "$model/$3.log"
    if [ "$3" = m3 ]; then
        failed=$((failed + 1))
        mode3_model=0
    else
        model_ok=0
    fi
done
if [ $model_ok -eq 0 ]; then
    echo "$passed passed, $((failed + 1)) failed"
    exit 1
fi

# model frames of every table entry of the CI cases, one folder per entry
# (t_NAME, at the entry's own mode code); a case whose entry failed fails
# for want of its model
entries=$root/tests/cases/entries/ci_table.json
table_runs=()
if python3 - "$entries" "$model" > "$model/table_entries.txt" 2> "$model/table_entries.log" <<'PY'
import json, os, sys
listing = json.load(open(sys.argv[1]))
for item in listing["entries"]:
    path = os.path.join(sys.argv[2], "entry_%s.json" % item["name"])
    json.dump(item["entry"], open(path, "w"))
    print(item["name"], 4 + item["index"], os.path.join(os.path.dirname(sys.argv[1]), listing["scene"]), path)
PY
then
    mapfile -t table_runs < "$model/table_entries.txt"
else
    echo "FAIL table entries ($entries)"
    tail -n 5 "$model/table_entries.log"
    failed=$((failed + 1))
fi
# a plain wait would also take the selftest's status, which its own wait reads below
table_jobs=()
for run in "${table_runs[@]}"; do
    set -- $run
    rm -f "$model/t_$1.status"
    ( (cd "$root" && python3 -m model.run --scene "$3" --geometry ci --mode "$2" --entry "$4" --frames 6 --stamps 256 \
        --out "$model/t_$1") > "$model/t_$1.log" 2>&1; echo $? > "$model/t_$1.status" ) &
    table_jobs+=($!)
done
[ ${#table_jobs[@]} -eq 0 ] || wait "${table_jobs[@]}"
table_models=
for run in "${table_runs[@]}"; do
    set -- $run
    if [ "$(cat "$model/t_$1.status" 2>/dev/null)" = 0 ]; then
        table_models="$table_models t_$1"
    else
        echo "FAIL model t_$1"
        tail -n 5 "$model/t_$1.log"
        failed=$((failed + 1))
    fi
done

# test pattern frames at the CI panel size and the trim words of a line;
# without them the pattern cases fail for want of their model
rm -rf "$model/patterns"
mkdir -p "$model/patterns"
if ! (cd "$root" && python3 - "$model/patterns" > "$model/patterns.log" 2>&1 <<'PY'
import os, sys
from model import geometry, patterns, ppm
out = sys.argv[1]
width, height = geometry.panel_size("ci")
for select in (2, 3, 5, 6):
    ppm.write_ppm(os.path.join(out, "select_%d.ppm" % select), patterns.draw(select, width, height, (0, 0, 0)))
for fill in ("5ac396", "a53c69"):
    color = tuple(int(fill[index:index + 2], 16) for index in (0, 2, 4))
    ppm.write_ppm(os.path.join(out, "fill_%s.ppm" % fill), patterns.draw(1, width, height, color))
with open(os.path.join(out, "trim.txt"), "w") as words:
    for clock in range(width // 4):
        words.write("%d %s\n" % (clock, format(patterns.trim_word(clock), "07b")))
PY
); then
    echo "FAIL model patterns"
    tail -n 5 "$model/patterns.log"
    failed=$((failed + 1))
fi
fi

# testbench build
build=$out/obj
flags=()
if [ $coverage -eq 1 ]; then
    build=$out/obj_coverage
    flags+=(--coverage-line --coverage-user)
fi
# the -7E figures alone, for diagnosis only: a pass needs both grades
if [ "$grade" = 7E ]; then
    build=${build}_7e
    flags+=(-GSDRAM_T_RCD=15.0 -GSDRAM_T_RP=15.0 -GSDRAM_T_RAS=37.0)
fi
# The Verilog sources of the tree are named relative to it, so that a copy
# of the tree generates the same C++ where its sources are the same, and an
# object cache (OBJCACHE, as in tb/objcache.py) can reuse the objects.
cd "$root"
rtl=$(find "${TB_RTL:-rtl}" -name '*.v' | sort)
models_dir=${TB_MODELS:-tb/models}
models=$(ls "$models_dir"/*.v)
if ! verilator --cc --exe --build --timing -j "${TB_BUILD_JOBS:-8}" -O2 "${flags[@]}" \
        --timescale 1ns/1fs --no-sched-zero-delay \
        -Wno-fatal -Wno-WIDTH -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
        --top-module tb_top -Itb/top --Mdir "$build" -o tb_top \
        -CFLAGS "-O2 -I$root/tb/top" \
        "$models_dir/sdram_x16.sv" $models $rtl tb/top/tb_top.sv "$root"/tb/top/*.cpp \
        > "$out/build.log" 2>&1; then
    echo "FAIL testbench build (see $out/build.log)"
    grep -E "%Error" "$out/build.log" | head -n 20
    echo "$passed passed, $((failed + 1)) failed"
    exit 1
fi
if [ $build_only -eq 1 ]; then
    echo "testbench built in $build"
    exit 0
fi

# cases
cases=("${selected[@]}")
if [ ${#cases[@]} -eq 0 ]; then
    if [ $quick -eq 1 ]; then
        cases=(mode2_drift reset_core loss_sync_stop capture_nominal)
    else
        mapfile -t cases < <("$build/tb_top" --list)
    fi
fi

run_case() {
    local name=$1
    local dir=$out/cases/$name
    rm -rf "$dir"
    mkdir -p "$dir"
    if [ "$fail_fast" = 1 ] && [ -e "$out/cases/stop" ]; then
        echo "case $name: not run after an earlier failure" > "$dir/log"
        echo skipped > "$dir/status"
        return
    fi
    local extra=()
    [ "$mode3_model" = 1 ] && extra=(--model 3="$model/m3")
    [ "$fail_fast" = 1 ] && extra+=(--first-failure-ends)
    local table
    for table in $table_models; do
        extra+=(--model "$table=$model/$table")
    done
    "$build/tb_top" "$name" --out "$dir" \
        --model 1="$model/m1" --model 2="$model/m2" --model 1lut="$model/m1lut" --model 1osd="$model/m1osd" \
        --patterns "$model/patterns" "${extra[@]}" > "$dir/log" 2>&1 &
    local pid=$!
    # with --fail-fast a failure elsewhere stops this case
    while [ "$fail_fast" = 1 ] && kill -0 $pid 2> /dev/null; do
        if [ -e "$out/cases/stop" ]; then
            kill $pid 2> /dev/null
            wait $pid
            echo "case $name: stopped after an earlier failure" >> "$dir/log"
            echo stopped > "$dir/status"
            return
        fi
        sleep 1
    done
    wait $pid
    local status=$?
    echo $status > "$dir/status"
    [ $status -eq 0 ] || touch "$out/cases/stop"
}
export -f run_case
export out build model fail_fast mode3_model table_models
mkdir -p "$out/cases"
rm -f "$out/cases/stop"

start=$SECONDS
order=("${cases[@]}")
# with --fail-fast the slow capture cases, first by name, start last
[ "$fail_fast" = 1 ] && mapfile -t order < <(printf "%s\n" "${cases[@]}" | sort -r)
printf "%s\n" "${order[@]}" | xargs -P "$jobs" -I{} bash -c 'run_case {}'

for name in "${cases[@]}"; do
    dir=$out/cases/$name
    status=$(cat "$dir/status" 2>/dev/null || echo missing)
    if [ "$status" = 0 ] && grep -q "^case $name: PASS" "$dir/log"; then
        passed=$((passed + 1))
        echo "PASS $name"
        grep -E "^  " "$dir/log" | head -n 12
    else
        failed=$((failed + 1))
        echo "FAIL $name (exit $status)"
        grep -E "^(case|  )|error" "$dir/log" | head -n 40
    fi
done

if [ -n "$selftest" ]; then
    if wait $selftest; then
        echo "PASS selftest ($(tail -n 1 "$out/selftest.log"))"
        passed=$((passed + 1))
    else
        echo "FAIL selftest"
        grep -E "^FAIL" "$out/selftest.log"
        failed=$((failed + 1))
    fi
fi

if [ $coverage -eq 1 ]; then
    python3 "$root/tb/coverage_report.py" "$out/cases" "${TB_RTL:-$root/rtl}" || failed=$((failed + 1))
fi

echo "cases took $((SECONDS - start)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
