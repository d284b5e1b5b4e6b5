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
for run in "ci scenes 30 1,2" "ci synthetic 30 1,2" "ci synthetic 0 1,2" "full hmi_panel,photo_gallery 10 1,2" \
           "ci scenes 30 3" "ci synthetic 30 3" "ci scenes 0 2,3,1" "full hmi_panel,photo_gallery 10 3"; do
    set -- $run
    name=$1_$2_$3_${4//,/}
    if python3 "$here/check.py" --geometry "$1" --frames "$2" --gaps "$3" --modes "$4" --seed "$seed" --rtl "$rtl" \
            --out "$out/$name" 2> "$out.$name.log"; then
        passed=$((passed + 1))
    else
        echo "FAIL classifier $1 $2 (gaps $3, modes $4), see $out.$name.log"
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
