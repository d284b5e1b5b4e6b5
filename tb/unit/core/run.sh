#!/usr/bin/env bash
# usage: tb/unit/core/run.sh [SEED]
# CORE_RTL may name a copy of rtl/core, for example one with a planted fault.
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
seed=${1:-1}
rtl=${CORE_RTL:-$root/rtl/core}
out=$root/build/core/unit
mkdir -p "$out"

python3 "$root/tb/unit/core/gen_cases.py" --seed "$seed" "$out/cases"

build=$out/obj
verilator --cc --exe --build -j 2 -O2 -Wno-fatal -Wno-PROCASSINIT -Wno-WIDTH \
    --top-module scaler_core -GPANEL_WIDTH=128 -GPANEL_HEIGHT=72 \
    -GMODE1_WIDTH=96 -GMODE1_HEIGHT=54 -GMODE2_WIDTH=64 -GMODE2_HEIGHT=36 -GMODE3_WIDTH=80 -GMODE3_HEIGHT=45 \
    --Mdir "$build" -o core_sim \
    "$rtl"/*.v "$root"/rtl/lanes/*.v "$root"/rtl/common/ram_sdp.v "$root/tb/unit/core/core_main.cpp" \
    > "$build.log" 2>&1 || { tail -n 20 "$build.log"; exit 1; }

log=$build/run.log
status=0
mapfile -t names < "$out/cases/cases.txt"
cases=()
for name in "${names[@]}"; do
    cases+=("$out/cases/$name.txt")
done
"$build/core_sim" "$seed" "${cases[@]}" > "$log" || status=1
cat "$log"

summary=$(tail -n 1 "$log")
if [[ ! $summary =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]] || [[ ${BASH_REMATCH[2]} -ne 0 ]] ||
   [[ ${BASH_REMATCH[1]} -ne ${#names[@]} ]]; then
    status=1
fi
exit $status
