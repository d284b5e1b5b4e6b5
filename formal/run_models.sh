#!/usr/bin/env bash
# usage: formal/run_models.sh [OUTDIR]
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$here/../build/formal}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$out"

passed=0
failed=0

for tool in rumur cc timeout sed grep; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "FAIL missing tool: $tool"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

# run NAME MODEL VARIANT EXPECT [MESSAGE]
# EXPECT is pass, or fail with the error text (an extended regular expression)
# that the counterexample must show. A run that must fail uses one thread, so
# that its search, and with it the counterexample, is the same every time.
run() {
    local name=$1 model=$2 variant=$3 expect=$4 message=${5:-}
    local source=$out/$name.m
    local run_threads=$threads
    [ "$expect" = pass ] || run_threads=1

    if [ "$variant" = none ]; then
        cp "$model" "$source"
    else
        sed "s/^  $variant: 0;/  $variant: 1;/" "$model" > "$source"
        if ! grep -q "^  $variant: 1;" "$source"; then
            echo "FAIL $name: variant $variant not found in $model"
            failed=$((failed + 1))
            return
        fi
    fi

    if ! rumur --quiet --threads "$run_threads" --output "$out/$name.c" "$source" > "$out/$name.rumur.log" 2>&1; then
        echo "FAIL $name: rumur rejected the model"
        tail -n 5 "$out/$name.rumur.log"
        failed=$((failed + 1))
        return
    fi
    if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
        echo "FAIL $name: verifier did not compile"
        tail -n 5 "$out/$name.cc.log"
        failed=$((failed + 1))
        return
    fi

    local start=$SECONDS rc
    timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
    rc=$?
    local seconds=$((SECONDS - start))
    local explored
    explored=$(grep -E "^[[:space:]]*[0-9]+ states, [0-9]+ rules fired" "$out/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')

    if [ "$rc" -eq 124 ]; then
        echo "FAIL $name: no result within $limit s"
        failed=$((failed + 1))
        return
    fi
    if [ -z "$explored" ]; then
        echo "FAIL $name: no state count in the verifier output (exit $rc)"
        failed=$((failed + 1))
        return
    fi

    if [ "$expect" = pass ]; then
        if [ "$rc" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
            echo "PASS $name: no error, $explored, $seconds s wall"
            passed=$((passed + 1))
        else
            echo "FAIL $name: $(grep -A2 'error trace for' "$out/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//')"
            echo "     trace in $out/$name.log"
            failed=$((failed + 1))
        fi
        return
    fi

    if [ "$rc" -ne 0 ] && grep -q "error trace for" "$out/$name.log" && grep -qE "$message" "$out/$name.log"; then
        sed -n '/error trace for/,/End of the error trace/p' "$out/$name.log" > "$out/$name.trace"
        echo "PASS $name: counterexample \"$message\", $explored, trace in $out/$name.trace"
        passed=$((passed + 1))
    else
        echo "FAIL $name: expected counterexample \"$message\" not found (exit $rc)"
        failed=$((failed + 1))
    fi
}

messages=$here/buffer_messages.m
fetch=$here/line_fetch.m
commit=$here/timing_commit.m

run buffer_messages $messages none pass
run buffer_messages_both_rules_old_state $messages VARIANT_BOTH_RULES_OLD_STATE fail \
    'ownership: write is never the displayed buffer'
run buffer_messages_loss_keeps_latest $messages VARIANT_LOSS_KEEPS_LATEST fail \
    'frame completed before a loss or reset shown after it'
run buffer_messages_single_marker $messages VARIANT_SINGLE_MARKER fail \
    'displayed frame not completely written|write acknowledge with no frame marker outstanding'
# latest cleared on loss already keeps every older frame off the display
run buffer_messages_live_mode $messages VARIANT_LIVE_MODE pass

run line_fetch $fetch none pass
run line_fetch_latch_in_frame_start_cycle $fetch VARIANT_LATCH_IN_FRAME_START_CYCLE fail \
    'ownership: fetched buffer is never written'
run line_fetch_both_rules_old_state $fetch VARIANT_BOTH_RULES_OLD_STATE fail \
    'ownership: write is never the displayed buffer'
run line_fetch_no_flush_wait $fetch VARIANT_NO_FLUSH_WAIT fail \
    'stale write words landed in the frame being written'
# the flush handshake alone already keeps stale read words from the fetcher
run line_fetch_no_tag_check $fetch VARIANT_NO_TAG_CHECK pass

run timing_commit $commit none pass
run timing_commit_ack_reset $commit VARIANT_ACK_RESET fail \
    'committed set sampled while it may change'
run timing_commit_no_fresh $commit VARIANT_NO_FRESH fail \
    'commit acknowledged before its set was applied'
run timing_commit_load_before_ack_falls $commit VARIANT_LOAD_BEFORE_ACK_FALLS fail \
    'committed set sampled while it may change'
run timing_commit_deliver_at_start $commit VARIANT_DELIVER_AT_START fail \
    'commit delivered without being applied at a frame wrap'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
