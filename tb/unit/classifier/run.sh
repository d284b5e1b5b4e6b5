#!/usr/bin/env bash
# usage: run.sh [SEED]; CLASSIFIER_RTL may name a copy of rtl/ with a planted fault
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
seed=${1:-1}
rtl=${CLASSIFIER_RTL:-$root/rtl}
out=$root/build/unit_classifier
mkdir -p "$out"
passed=0
failed=0
# sizes: 1 to 3 are the geometry's built-in modes; widths of 2, 4 and 6 mod 8 leave a partial tile column
ci_sizes=1,2,3,90x50,86x27,92x60,32x24
for run in "ci scenes 30 $ci_sizes 16" "ci synthetic 30 $ci_sizes 16" "ci synthetic 0 $ci_sizes 0" \
           "ci scenes 0 3,90x50,2,1 0" "full hmi_panel,photo_gallery 10 1,2,3,1366x768 16" \
           "full random 10 1920x1200,640x480 16"; do
    set -- $run
    name=$1_$2_$3_$5_${4//[,x]/}
    if python3 "$here/check.py" --geometry "$1" --frames "$2" --gaps "$3" --sizes "$4" --blank "$5" --seed "$seed" \
            --rtl "$rtl" --out "$out/$name" 2> "$out.$name.log"; then
        passed=$((passed + 1))
    else
        echo "FAIL classifier $1 $2 (gaps $3, sizes $4, blank $5), see $out.$name.log"
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
