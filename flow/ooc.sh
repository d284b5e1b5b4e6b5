#!/usr/bin/env bash
# usage: flow/ooc.sh TOP FREQ SEED OUTDIR file.v...
# FREQ is one target in MHz for every clock (100), or a target per clock net
# (pnl_clk=80,core_clk=100)
set -euo pipefail
top=$1 freq=$2 seed=$3 out=$4
shift 4
mkdir -p "$out"
export TMPDIR=/tmp

yosys -q -l "$out/synth.log" -p "read_verilog $*; synth_ecp5 -nowidelut -top $top -json $out/$top.json"

# per-clock targets go in through a pre-pack script
clocks=()
target=(--freq "$freq")
if [[ $freq == *=* ]]; then
    IFS=, read -r -a clocks <<< "$freq"
    : > "$out/clocks.py"
    for clock in "${clocks[@]}"; do
        [[ $clock =~ ^[A-Za-z_][A-Za-z0-9_.]*=[0-9]+(\.[0-9]+)?$ ]] || {
            echo "ooc: bad clock target '$clock', expected NET=MHZ" >&2
            exit 1
        }
        echo "ctx.addClock(\"${clock%%=*}\", ${clock#*=})" >> "$out/clocks.py"
    done
    target=(--pre-pack "$out/clocks.py")
fi

status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
    --json "$out/$top.json" "${target[@]}" --seed "$seed" --placer static \
    --report "$out/report.json" -l "$out/pnr.log" >/dev/null 2>&1 || status=1
grep -q "Max frequency for clock" "$out/pnr.log" || {
    tail -n 20 "$out/pnr.log" >&2
    exit 1
}

grep -E "Max frequency for clock|TRELLIS_COMB:|TRELLIS_FF:|DP16KD:|MULT18X18D:" "$out/pnr.log" | tail -n 12

# Every named clock must be timed, and every timed clock named, because a
# misspelt net or a clock left without loads would otherwise pass untimed and
# a clock left out of the list would be timed at the default target.
if [ "${#clocks[@]}" -gt 0 ]; then
    timed=$(sed -n -E "s/.*Max frequency for clock +'([^']+)'.*/\1/p" "$out/pnr.log" | sort -u)
    for clock in "${clocks[@]}"; do
        grep -qxF "${clock%%=*}" <<< "$timed" || {
            echo "ooc: clock ${clock%%=*} has no Max frequency line in $out/pnr.log" >&2
            status=1
        }
    done
    for net in $timed; do
        [[ ",$freq" == *",$net="* ]] || {
            echo "ooc: clock $net is timed but has no target of its own" >&2
            status=1
        }
    done
fi
exit "$status"
