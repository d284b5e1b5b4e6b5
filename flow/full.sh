#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

rtl=$(find rtl -name '*.v' | sort)
lpf=constraints/scaler.lpf
out=build/full
mkdir -p "$out"
status=0

# wall seconds and exit status of each stage
printf 'stage\tseconds\texit\n' > "$out/stages.tsv"
timed() {
    local name=$1 start=$SECONDS result
    shift
    "$@"
    result=$?
    printf '%s\t%d\t%d\n' "$name" $((SECONDS - start)) "$result" >> "$out/stages.tsv"
    return $result
}

# full-length simulations of all three modes, side by side with synthesis and
# place and route. The plain runs have the lower priority, so that the two
# round trips, the longest stage, and place and route keep their cores.
plain="full_m1_steady full_m2_steady full_m1_drop_repeat full_m2_drop_repeat full_m1_loss_clock
    full_m1_loss_syncs full_m2_loss_clock full_m2_loss_syncs full_mode_change
    full_m3_steady full_m3_drop_repeat full_m3_loss_clock full_m3_loss_syncs full_mode_change_1_to_3
    full_mode_change_3_to_2 full_m3_cvt_reduced full_unsupported_1366 full_unsupported_1600x1200
    full_patterns full_memtest_pass full_memtest_fault
    full_table_1920x1200_rb full_table_1280x1024 full_table_1366x768 full_table_1600x1200_rb full_table_720p50
    full_switch_1080p_1280x1024 full_switch_1280x1024_1440x900"
FULL_OUT=build/full/sim_plain timed "simulation plain, all three modes" nice -n 5 bash flow/full_runs.sh \
    --jobs 16 --ideal-delay $plain > "$out/sim_plain.log" 2>&1 &
plain_pid=$!
FULL_OUT=build/full/sim_round_trip timed "simulation round trip" bash flow/full_runs.sh full_m1_sdram_fast \
    full_m1_sdram_slow > "$out/sim_round_trip.log" 2>&1 &
round_trip_pid=$!

# synthesis
timed synthesis python3 flow/cached.py --stamp build/synth/ci0.stamp --inputs $rtl flow/synth.sh -- \
    bash flow/synth.sh build/synth 0 $rtl || exit 1
python3 flow/unit_utilisation.py build/synth/stat.txt > "$out/utilisation.md" || status=1

# place and route, four seeds side by side
start=$SECONDS
pnr_pids=()
for seed in 1 2 3 4; do
    timed "place and route seed$seed" python3 flow/cached.py --stamp "$out/seed$seed.stamp" \
        --inputs build/synth/scaler_top.json "$lpf" flow/pnr.sh flow/place_near_pins.py -- \
        bash flow/pnr.sh build/synth/scaler_top.json "$lpf" "$seed" "$out/seed$seed" &
    pnr_pids+=($!)
done
wait "${pnr_pids[@]}"
printf 'place and route, four seeds\t%d\t0\n' $((SECONDS - start)) >> "$out/stages.tsv"
python3 flow/pnr_summary.py "$out"/seed{1,2,3,4} --json "$out/pnr_summary.json" > "$out/pnr_summary.md"
timing=$?
cat "$out/pnr_summary.md"

# hold from the routed SDF of each seed
for seed in 1 2 3 4; do
    timed "hold seed$seed" python3 flow/hold_check.py "$out/seed$seed/routed.sdf" \
        > "$out/seed$seed/hold.txt" 2>&1 || status=1
    echo "seed$seed hold: $(head -n 1 "$out/seed$seed/hold.txt")"
done

# routed delays of the clock crossings
for seed in 1 2 3 4; do
    timed "crossings seed$seed" python3 flow/crossings.py "$out/seed$seed/routed.json" "$out/seed$seed/report.json" \
        --markdown "$out/seed$seed/crossings.md" > "$out/seed$seed/crossings.txt" 2>&1 || status=1
    echo "seed$seed crossings: $(tail -n 1 "$out/seed$seed/crossings.txt"), $(grep -m 1 'clocked inputs' \
        "$out/seed$seed/crossings.txt")"
done

# the crossing check must refuse a Gray pointer bit routed longer than its
# launching period (mem_clk, 8.0 ns) though shorter than the receiving one
planted=$out/seed1/crossings_planted
timed "crossings planted route seed1" python3 flow/plant_crossing_delay.py "$out/seed1/report.json" \
    "$planted.json" --cell '^memory\.read_data_fifo\.wr_to_rd\.' --delay 9.0 > "$planted.txt" 2>&1 || status=1
python3 flow/crossings.py "$out/seed1/routed.json" "$planted.json" >> "$planted.txt" 2>&1
planted_status=$?
if [ $planted_status -eq 1 ] && grep -q '^error: memory\.read_data_fifo\.wr_to_rd: .* routed 9\.000 ns above bound' "$planted.txt"; then
    echo "seed1 crossings with a planted 9.0 ns pointer route: refused"
else
    echo "seed1 crossings with a planted 9.0 ns pointer route: not refused (exit $planted_status)"
    status=1
fi

# ODDR71B parallel inputs against pnl_clk
for seed in 1 2 3 4; do
    timed "serializer inputs seed$seed" python3 flow/serializer_inputs.py "$out/seed$seed/routed.json" \
        "$out/seed$seed/report.json" > "$out/seed$seed/serializer_inputs.txt" 2>&1 || status=1
    echo "seed$seed serializer inputs: $(tail -n 1 "$out/seed$seed/serializer_inputs.txt"), $(grep -m 1 \
        'ODDR71B, ' "$out/seed$seed/serializer_inputs.txt")"
done

# DQ pad to capture register routes per byte lane
for seed in 1 2 3 4; do
    timed "dq routes seed$seed" python3 flow/dq_routes.py "$out/seed$seed/routed.json" "$out/seed$seed/report.json" \
        --sdf "$out/seed$seed/routed.sdf" --max-spread 0.5 > "$out/seed$seed/dq_routes.md" 2>&1 || status=1
    echo "seed$seed dq routes: $(tail -n 1 "$out/seed$seed/dq_routes.md"), $(grep -m 1 'worst lane spread' \
        "$out/seed$seed/dq_routes.md")"
done

# routes into and out of the SDRAM output stages, and the pull that evens them
python3 flow/output_stage_routes.py "$out"/seed{1,2,3,4} > "$out/output_stage_routes.md" 2>&1 || status=1
cat "$out/output_stage_routes.md"

# input delay, register mode and routed delays of the source pins
for seed in 1 2 3 4; do
    timed "source pins seed$seed" python3 flow/src_pin_routes.py "$out/seed$seed/routed.json" \
        "$out/seed$seed/routed.sdf" "$out/seed$seed/scaler.config" --taps 26 \
        > "$out/seed$seed/src_pin_routes.txt" 2>&1 || status=1
    echo "seed$seed source pins: $(tail -n 1 "$out/seed$seed/src_pin_routes.txt"), $(grep -m 1 'taps in the' \
        "$out/seed$seed/src_pin_routes.txt")"
done

# placement picture, floorplan tables and bitstream of the committed seed
python3 flow/placement_png.py "$out/seed1/routed.json" "$out/placement.png" --scale 3 \
    --legend "$out/placement_legend.txt" || status=1
python3 flow/floorplan_report.py "$out/seed1/routed.json" "$out/seed1/pnr.log" > "$out/floorplan.rst" || status=1
if [ -f "$out/seed1/scaler.config" ]; then
    timed bitstream ecppack --compress --input "$out/seed1/scaler.config" --bit "$out/scaler.bit" || status=1
else
    echo "no routed configuration for seed 1, bitstream not packed"
    status=1
fi

# out-of-context timing of the core units, the lanes behind the block select of
# lane 3, the host port, the frame store, the panel output and the source
# input, a third above their clocks
core_files="rtl/core/*.v rtl/lanes/*.v rtl/common/ram_sdp.v"
lane_files="flow/ooc_lanes.v rtl/lanes/lane_window.v rtl/lanes/rule_lane.v rtl/lanes/interp_lane.v
    rtl/lanes/color_distance.v rtl/lanes/lane_delay.v"
source_files="rtl/source/src_input.v rtl/source/mode_detect.v rtl/source/src_watchdog.v
    rtl/host/commit_receiver.v rtl/common/async_fifo.v rtl/common/pulse_sync.v rtl/common/sync_bits.v"
mkdir -p "$out/ooc/pin_src"
# the SPI and source pin registers leave the I/O cells out of context, and
# the source pins their input delay cells, which need a placed pin
sed -e 's/(\* syn_useioff = 1 \*) //' -e 's/if (DELAY_TAPS > 0)/if (0)/' rtl/source/pin_register.v \
    > "$out/ooc/pin_src/pin_register.v"
! grep -q "syn_useioff\|DELAY_TAPS > 0" "$out/ooc/pin_src/pin_register.v" || status=1
ooc_pids=()
for seed in 1 2; do
    timed "ooc scaler_core seed$seed" bash flow/ooc.sh scaler_core 100 "$seed" "$out/ooc/scaler_core_s$seed" \
        $core_files > "$out/ooc/scaler_core_s$seed.log" 2>&1 &
    ooc_pids+=($!)
    timed "ooc tile_classifier seed$seed" bash flow/ooc.sh tile_classifier 100 "$seed" \
        "$out/ooc/tile_classifier_s$seed" rtl/source/tile_classifier.v rtl/common/ram_sdp.v \
        > "$out/ooc/tile_classifier_s$seed.log" 2>&1 &
    ooc_pids+=($!)
    timed "ooc frame_store seed$seed" bash flow/ooc_fstore.sh "$seed" "$out/ooc/frame_store_s$seed" \
        > "$out/ooc/frame_store_s$seed.log" 2>&1 &
    ooc_pids+=($!)
    for lane in rule_lane_selected interp_lane_selected; do
        timed "ooc $lane seed$seed" bash flow/ooc.sh $lane 100 "$seed" "$out/ooc/${lane}_s$seed" $lane_files \
            > "$out/ooc/${lane}_s$seed.log" 2>&1 &
        ooc_pids+=($!)
    done
    timed "ooc host_port seed$seed" bash flow/ooc.sh host_port 100 "$seed" "$out/ooc/host_port_s$seed" \
        rtl/host/*.v rtl/common/sync_bits.v "$out/ooc/pin_src/pin_register.v" > "$out/ooc/host_port_s$seed.log" 2>&1 &
    ooc_pids+=($!)
    timed "ooc panel_out seed$seed" bash flow/ooc_panel.sh "$seed" "$out/ooc/panel_out_s$seed" \
        > "$out/ooc/panel_out_s$seed.log" 2>&1 &
    ooc_pids+=($!)
    timed "ooc src_input seed$seed" bash flow/ooc.sh src_input src_clk=110,core_clk=100 "$seed" \
        "$out/ooc/src_input_s$seed" $source_files "$out/ooc/pin_src/pin_register.v" \
        > "$out/ooc/src_input_s$seed.log" 2>&1 &
    ooc_pids+=($!)
done
for pid in "${ooc_pids[@]}"; do
    wait "$pid" || status=1
done
grep -H "Max frequency" "$out"/ooc/*/pnr.log | sed "s|$out/ooc/||"

# release checks at the CI geometry
TB_OUT=build/full/coverage timed "line coverage" bash tb/run_sim.sh --coverage --jobs 4 \
    > "$out/coverage.log" 2>&1 || status=1
grep -E "line coverage|passed, " "$out/coverage.log" | tail -n 2
TB_OUT=build/full/release TB_BUILD_JOBS=3 timed "netlist smoke" bash tb/run_netlist.sh \
    > "$out/netlist.log" 2>&1 || status=1
tail -n 2 "$out/netlist.log"
for fault in data stuck; do
    TB_OUT=build/full/release TB_NETLIST_FILE=build/full/release/netlist/synth/scaler_top_netlist.v \
        timed "netlist fault $fault" bash tb/run_netlist.sh --fault "$fault" > "$out/netlist_$fault.log" 2>&1 || status=1
    tail -n 1 "$out/netlist_$fault.log"
done
TB_OUT=build/full/release timed "four-state run" bash tb/run_xcheck.sh > "$out/xcheck.log" 2>&1 || status=1
tail -n 3 "$out/xcheck.log"

# the frame store at 1080p line length
timed "simulation frame store" bash tb/unit/fstore/run.sh --full > "$out/fstore_full.log" 2>&1 || status=1
tail -n 3 "$out/fstore_full.log"

wait $plain_pid || status=1
wait $round_trip_pid || status=1
tail -n 3 "$out/sim_plain.log" "$out/sim_round_trip.log"

cat "$out/stages.tsv"
echo "stages with a nonzero exit: $(awk -F '\t' 'NR > 1 && $3 != 0 { printf "%s%s", sep, $1; sep = ", " }' \
    "$out/stages.tsv")"
[ "$timing" -eq 0 ] || echo "timing not met on every seed"
exit $(( status || timing ))
