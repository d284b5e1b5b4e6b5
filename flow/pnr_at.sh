#!/usr/bin/env bash
# usage: flow/pnr_at.sh REV SEED... : synthesize a commit in isolation and route it on the seeds given
set -uo pipefail
cd "$(dirname "$0")/.."
rev=$(git rev-parse --short "$1")
shift
out=$PWD/build/pr/$rev
rm -rf "$out/src"
mkdir -p "$out/src"
git archive "$rev" | tar -x -C "$out/src"
cd "$out/src"
rtl=$(find rtl -name '*.v' | sort)
bash flow/synth.sh "$out/synth" 0 $rtl > "$out/synth.out" 2>&1 || { echo "synthesis failed"; exit 1; }
for seed in "$@"; do
    bash flow/pnr.sh "$out/synth/scaler_top.json" constraints/scaler.lpf "$seed" "$out/seed$seed" &
done
wait
cd "$out"
python3 "$out/src/flow/pnr_summary.py" $(for seed in "$@"; do echo "seed$seed"; done) --json "$out/pnr_summary.json" | tee "$out/pnr_summary.md"
