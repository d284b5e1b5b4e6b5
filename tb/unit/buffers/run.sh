#!/usr/bin/env bash
# usage: tb/unit/buffers/run.sh
# BUFFERS_RTL may name a copy of rtl/fstore/buffer_manager.v, for example one with a planted fault.
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${BUFFERS_RTL:-$root/rtl/fstore/buffer_manager.v}
out=$root/build/buffers/unit
mkdir -p "$out"

verilator --cc --exe --build -j 2 -O2 -Wno-fatal -Wno-PROCASSINIT --top-module buffer_manager \
    --Mdir "$out/obj" -o buffers_sim "$rtl" "$root/tb/unit/buffers/buffers_main.cpp" \
    > "$out/obj.log" 2>&1 || { tail -n 20 "$out/obj.log"; exit 1; }

log=$out/run.log
status=0
"$out/obj/buffers_sim" > "$log" || status=1
cat "$log"
[[ $(tail -n 1 "$log") =~ ^[1-9][0-9]*\ passed,\ 0\ failed$ ]] || status=1
exit $status
