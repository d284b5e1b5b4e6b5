#!/usr/bin/env bash
# usage: flow/synth.sh OUTDIR CI(0|1) file.v...
set -euo pipefail
out=$1 ci=$2
shift 2
mkdir -p "$out"
export TMPDIR=/tmp

yosys -q -l "$out/synth.log" -p "
read_verilog -DSYNTHESIS $*
chparam -set CI $ci scaler_top
synth_ecp5 -nowidelut -noflatten -top scaler_top
tee -q -o $out/stat.txt stat
flatten
opt_clean
tee -q -o $out/stat_flat.txt stat
write_json $out/scaler_top.json
write_verilog -noattr $out/scaler_top_netlist.v
"

grep -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|MULT18X18D|CCU2C|TRELLIS_DPR16X4)$" "$out/stat_flat.txt"
