#!/usr/bin/env bash
# usage: flow/ooc.sh TOP FREQ_MHZ SEED OUTDIR file.v...
set -euo pipefail
top=$1 freq=$2 seed=$3 out=$4
shift 4
mkdir -p "$out"
export TMPDIR=/tmp

yosys -q -l "$out/synth.log" -p "read_verilog $*; synth_ecp5 -nowidelut -top $top -json $out/$top.json"

nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
    --json "$out/$top.json" --freq "$freq" --seed "$seed" --placer static \
    --report "$out/report.json" -l "$out/pnr.log" >/dev/null 2>&1 || {
    tail -n 20 "$out/pnr.log" >&2
    exit 1
}

grep -E "Max frequency for clock|TRELLIS_COMB:|TRELLIS_FF:|DP16KD:|MULT18X18D:" "$out/pnr.log" | tail -n 12
