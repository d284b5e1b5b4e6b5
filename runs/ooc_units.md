# Out-of-context timing of the core units

Every `core_clk` unit of the scaler core was placed and routed alone with
`flow/ooc.sh` (yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11.1
`--out-of-context --placer static`, LFE5U-85F, speed grade 7, CABGA554) at
100 MHz, the 75 MHz `core_clk` with one third of margin. Seeds 1 and 2 ran
side by side, at most four jobs at a time. The figures before are of
7118a1d, and those after are of 7118a1d with the core files of the commit that
adds this record. The tile
classifier was timed as it stands at 7118a1d and was not changed.

```
flow/ooc.sh tilemap_store 100 1 OUT rtl/core/tilemap_store.v
flow/ooc.sh scaler_core 100 1 OUT rtl/core/*.v rtl/lanes/*.v rtl/common/ram_sdp.v
flow/ooc.sh tile_classifier 100 1 OUT rtl/source/tile_classifier.v rtl/common/ram_sdp.v
```

## Results

| Unit | LUT4 before | LUT4 after | FF before | FF after | EBR | MULT | Fmax before, seeds 1 / 2 (MHz) | Fmax after, seeds 1 / 2 (MHz) |
|---|---|---|---|---|---|---|---|---|
| `rule_lane` | 3,172 | 3,172 | 1,828 | 1,828 | 0 | 0 | 176.03 / 175.81 | 176.03 / 175.81 |
| `interp_lane` | 1,720 | 1,732 | 1,700 | 1,774 | 0 | 12 | 153.66 / 144.38 | 136.48 / 150.72 |
| `window_buffer` | 5,593 | 5,692 | 4,575 | 4,683 | 18 | 0 | 141.58 / 141.78 | 142.69 / 140.15 |
| `tilemap_store` | 965 | 967 | 277 | 1,151 | 48 | 0 | 113.53 / 111.37 | 158.73 / 161.50 |
| `blend_weight` | 358 | 358 | 431 | 431 | 0 | 5 | 160.28 / 163.56 | 160.28 / 163.56 |
| `blender` | 544 | 574 | 540 | 816 | 0 | 12 | 145.16 / 151.98 | 161.21 / 162.65 |
| `osd` | 135 | 135 | 47 | 47 | 3 | 0 | 150.97 / 148.83 | 150.97 / 148.83 |
| `color_lut` | 71 | 71 | 124 | 124 | 7 | 0 | 166.83 / 167.06 | 166.83 / 167.06 |
| `scaler_core` (the units above, host queue, output buffer) | 27,203 | 27,481 | 19,441 | 21,087 | 80 | 65 | 98.00 FAIL / 88.42 FAIL | 102.25 / 110.64 |
| `tile_classifier` | 1,064 | | 784 | | 4 | 0 | 106.21 / 105.34 | not changed |

LUT4 is the nextpnr TRELLIS_COMB count. The units whose RTL did not change
were run again from the changed tree and gave the same figures, because the
flow is deterministic for one netlist and seed. The interpolator lane alone
lost 17 MHz on seed 1 to placement (weight copy to MULT18X18D, 3.37 ns of
routing) and is still above the target. Its change is for the whole core.

## Causes and stages added

The tile-map store was the slowest unit. Each block's read data (5.05 ns
clock to output) went through the four-block select before its first
register. That is the same 5.67 ns of logic as the `core_clk` path of seed
4 of c1e26f0 in Timing closure of the FIFO paths, section Results.

    clk-to-q  5.05  5.05 Source maps[0].blocks[7].storage.0.0.DOB5
    routing   2.05  7.09 Net maps[0].block_lower[7][5] (73,70) -> (73,47)
    setup     0.00  8.81 Source group_lower[1]_TRELLIS_FF_Q_6.DI
    5.67 ns logic, 3.14 ns routing

Both ports of every block now have a fabric register beside the block, so
the block output reaches only that register (5.05 ns logic and 1.25 ns
routing after). The entries arrive four cycles after their address instead
of three.

The whole core missed 100 MHz on both seeds at the blender multipliers. The
weight register was shared by the three channels of a lane, and the
MULT18X18D was placed far from it and from the product register:

    seed 2  clk-to-q  0.46  0.46 Source blend.lanes[2].channels[2].weight_1_TRELLIS_FF_Q_1.Q
            routing   4.12  4.59 Net blend.lanes[2].channels[0].weight_1[0] (112,57) -> (36,58)
            logic     3.50  8.08 Source blend.lanes[2].channels[2].product_TRELLIS_FF_Q_DI_MULT18X18D_P9.P10
            routing   3.23 11.31 Net blend.lanes[2].channels[2].product_TRELLIS_FF_Q_DI[10] (36,58) -> (89,57)
            3.96 ns logic, 7.35 ns routing

Each channel now has its own weight register, kept apart in synthesis, and
the product is registered once more before the rounding add. The blender
takes four cycles instead of three.

The frame mode fanned out from one register to the 1,536-bit block select of
the window buffer, the group issue, the per-lane tile phase adders and the
lane phases. That is the path of seeds 2 and 4 in First full place and
route, section Worst paths and their cause. With the two fixes above it was
the worst path of seed 2 out of context:

    seed 2  clk-to-q  0.46  0.46 Source frame_mode2_TRELLIS_FF_Q.Q
            routing   3.32  4.87 Net source_lines[10] (111,19) -> (97,57)
            setup     0.00  8.89 Source issue_upper_address_TRELLIS_FF_Q_1.DI
            2.76 ns logic, 6.12 ns routing

The group issue (tile column limit, step, lane tile phase), each lane pair
(lane phases) and each lane and block row of the window buffer now take
their own registered copy of the mode, kept apart in synthesis. A copy
follows the mode register by one cycle, long before the first group of a
frame issues, so no cycle of the pipeline moves. The sequencer keeps the
original register, because it uses the mode in the cycle after it is
latched.

Seed 2 of the whole core then fell to 87.49 MHz on the receive control of
the window buffer. The edge-pixel registers of the line pads took `take` as
their enable, which pulled the acceptance logic towards the line buffers:

    seed 2  clk-to-q  0.46  0.46 Source windows.pad_pending_TRELLIS_FF_Q.Q
            routing   2.93  4.98 Net rd_data_ready (46,29) -> (100,29)
            routing   3.28  9.29 Net rd_data_valid_LUT4_B_Z_LUT4_D_Z[3] (100,29) -> (50,15)
            setup     0.00 11.43 Source windows.last_word_TRELLIS_FF_Q.CE
            1.71 ns logic, 9.72 ns routing

The edge pixel and its last-word flag are now sampled from every offered
word while no pad is pending. A pad only follows a taken word, so the value
used is the same.

Seed 1 then missed on the interpolator lanes, whose stage 5 weight register
fed the three channel multipliers of each corner:

    seed 1  clk-to-q  0.46  0.46 Source lanes[0].side.interp.weights_TRELLIS_FF_Q_18.Q
            routing   4.29  4.75 Net lanes[0].side.interp.weights[1] (94,53) -> (18,58)
            logic     3.50  8.24 Source lanes[0].side.interp.channels[1].products_TRELLIS_FF_Q_DI_MULT18X18D_P9.P4
            routing   2.50 10.74 Net lanes[0].side.interp.channels[1].products_TRELLIS_FF_Q_DI[4] (18,58) -> (55,57)
            3.96 ns logic, 6.78 ns routing

Every multiplier now has its own copy of that register, kept apart in
synthesis. The lane depth stays at 9.

| Step | `scaler_core` seed 1 (MHz) | seed 2 (MHz) |
|---|---|---|
| 7118a1d | 98.00 FAIL | 88.42 FAIL |
| tile-map register, blender stage, mode copies in the window buffer and lanes | 109.55 | 112.55 |
| mode copy for the group issue | 115.55 | 87.49 FAIL |
| edge pixel sampled without `take` | 93.09 FAIL | 101.06 |
| weight copy per interpolator multiplier | 102.25 | 110.64 |

## Whole design

The changed core was also synthesized with `flow/synth.sh` (CI=0) and
routed with `flow/pnr.sh` on seeds 1 and 2, with the other units as at
7118a1d, so the figures show the core change alone. The RTL of 7118a1d
differs from 859c45b only in a comment, so the 859c45b figures of Timing
closure of the FIFO paths are the reference.

| Clock (MHz) | Target | 859c45b seed 1 | seed 2 | after seed 1 | seed 2 |
|---|---|---|---|---|---|
| core_clk | 75.00 | 75.8 | 73.2 FAIL | 85.51 | 88.09 |
| mem_clk | 125.00 | 102.7 FAIL | 126.0 | 124.91 FAIL | 129.43 |
| pnl_clk | 60.00 | 96.6 | 97.9 | 104.05 | 99.91 |
| src_clk | 74.25 | 179.6 | 154.5 | 135.06 | 175.50 |
| osc_panel | 30.00 | 279.5 | 245.2 | 277.39 | 252.65 |
| nextpnr exit status | | 1 | 1 | 1 | 0 |

Utilization after: 34,785 TRELLIS_COMB, 29,305 TRELLIS_FF, 97 DP16KD, 65
MULT18X18D. On seed 1 the worst `core_clk` path is the SPI chip select
crossing the die (1.39 ns logic, 10.30 ns routing), and mem_clk misses by
0.09 MHz on the write FIFO count, both outside the core. On seed 2 the worst
`core_clk` path is the sequencer's own mode register into the window
buffer's request compare:

    clk-to-q  0.46  0.46 Source core.frame_mode2_TRELLIS_FF_Q.Q
    routing   3.74  4.20 Net core.frame_mode2 (39,26) -> (109,32)
    setup     0.00 11.35 Source core.windows.rows_ahead_TRELLIS_FF_Q_3.DI
    2.47 ns logic, 8.88 ns routing

## Alignment, latency and tests

The tile-map stage adds one cycle between the issue of a group and the
lanes. The window read, the valid, first and last flags and the OSD result
are delayed by one more cycle to match. The blender stage adds one cycle
after the lanes, and the valid, flag and OSD pipes into the output stage are
one longer. The color table path is unchanged relative to the blender
output.

The lane unit testbench (`tb/unit/lanes/run.sh` with its output in a
private build folder) passed 770,513 of 770,513 vectors after the last lane
change. The top-level testbench ran on the RTL and testbench of 7118a1d,
once as they stand and once with the changed core files. All 14 cases and
the model self-test passed on both. Every figure line that the cases print
(frames compared, completions, drops, repeats, underflows, `core_clk`
cycles, latency) is the same on both, because the output FIFOs absorb the
two added core cycles. The largest latency is 1.811 source frames
(mode2_drift) against the specification's 2.1. With the tile-map alignment
planted one cycle early in a copy (column shift taken from the third stage
of its pipe), mode1_drift and mode2_drift failed on every compared frame,
with 111 and 211 differing pixels per frame. `make lint` passes for CI=0
and CI=1.

The testbench of the same day, which also prints the latency of the
last pixel and the lowest output FIFO level, passed all 34 cases and the
model self-test with these changes. For mode2_drift and collision it also
ran with the core files of 7118a1d in the same tree. The figures are the
same except that the lowest output FIFO level falls by one entry (395 to 394
in mode2_drift, 391 to 390 in collision). The last-pixel latency is 2.265
source frames in mode2_drift and 2.261 in collision with either core, so
it does not come from this change. It is above the specification's 2.1.
Two cases with a `pnl_clk` reset, panel_reset_commit and reset_pnl, reach
2.220 and 2.189 source frames at the first pixel. They were not run with
the core of 7118a1d.

## Not covered

Seeds 3 and 4 were not run, neither out of context nor for the whole
design. Out of context, the paths from and to the unit ports are not timed.
Hold time is not analysed by nextpnr-ecp5. The tile classifier (106.21 and
105.34 MHz) is limited by its line-buffer RAM output feeding an adder
without a fabric register:

    clk-to-q  5.05  5.05 Source line_buffer.storage.0.1.DOB3
    setup     0.00  9.49 Source s3_even_up_TRELLIS_FF_Q_15.DI
    6.28 ns logic, 3.22 ns routing

The interpolator multipliers still limit seed 1 of the whole core out of
context (102.25 MHz, the weight copy at (75,9) and its MULT18X18D at (5,10),
3.96 ns logic and 5.82 ns routing). A register after each product would need
an interpolator depth of 10. The mode register of the sequencer into the
window buffer (seed 2 of the whole design above) can be replaced by a second
register loaded in the same cycle as `frame_mode2`, which keeps its timing.

## Release 1.2: panel output and source input

The panel output (`panel_out` with the pattern generator, panel timing,
power sequencer and `lvds_tx`) and the source input (`src_input` with the
mode detector, the watchdog, the pin registers and the input FIFO) were
placed and routed alone with the same tools and device, each clock a third
above its own frequency. The targets are set per clock net by
`flow/ooc.sh`, which now takes either one frequency for every clock or a
list of `NET=MHZ` pairs that it passes to nextpnr as a pre-pack script.
Seeds 1 and 2 ran side by side, at most four jobs at a time.

```
flow/ooc_panel.sh SEED OUT
flow/ooc.sh src_input src_clk=110,core_clk=100 SEED OUT rtl/source/src_input.v rtl/source/mode_detect.v \
    rtl/source/src_watchdog.v rtl/common/async_fifo.v rtl/common/pulse_sync.v rtl/common/sync_bits.v \
    OUT_PINS/pin_register.v
```

`flow/ooc_panel.sh` copies the panel sources and replaces ODDR71B and
DELAYF in `lvds_tx` by fabric stand-ins. The serializer stand-in registers
its seven parallel inputs on SCLK, which is `pnl_clk`, so the link words and
the clock-pair enable end at timed registers as they do at the ODDR71B. The
delay stand-in folds LOADN and MOVE into its output. The script fails if an
ODDR71B, DELAYF or edge clock primitive is left in the copy, and it times
`osc_sys` (the power sequencer, 25 MHz) at 33.33 MHz besides `pnl_clk` at
80 MHz and `core_clk` at 100 MHz. `link_eclk` has no load out of context.
The source pin registers are timed from a copy of `pin_register.v` without
`syn_useioff`, as for the host port.

`flow/ooc.sh` fails when a named clock has no "Max frequency" line in
`pnr.log`, and when a clock has such a line but no target of its own. nextpnr
only warns about a net that does not exist and times an unnamed clock at its
12 MHz default, both with exit status 0. Each check was seen to fail once:

| Input | Result |
|---|---|
| `src_input src_clock=110,core_clk=100` | "clock src_clock has no Max frequency line", "clock src_clk is timed but has no target of its own", exit 1 |
| `src_input src_clk=110` | "clock core_clk is timed but has no target of its own", exit 1 |
| `panel_out` with `link_eclk=280` added | "clock link_eclk has no Max frequency line", exit 1 |
| `src_input src_clk=110,core_clk=1OO` | "bad clock target 'core_clk=1OO'", exit 1 before nextpnr |
| copy of `flow/ooc_panel.sh` substituting DELAYF alone | "ooc_panel: an I/O or clock primitive is left in the copy", exit 1 |

The single-frequency form still works (`flow/ooc.sh tile_classifier 100 1`,
103.68 MHz, exit 0).

### Results

The figures after are of c7912ab. The figures before are of the source RTL
of aecf86d with the same scripts. The panel RTL did not change.

| Unit | Clock | Target (MHz) | before s1 | before s2 | after s1 | after s2 |
|---|---|---|---|---|---|---|
| `src_input` | `src_clk` | 110 | 84.32 FAIL | 92.26 FAIL | 123.95 | 114.60 |
| `src_input` | `core_clk` | 100 | 166.67 | 167.00 | 154.20 | 144.68 |
| `panel_out` | `pnl_clk` | 80 | | | 122.20 | 123.29 |
| `panel_out` | `core_clk` | 100 | | | 154.87 | 156.59 |
| `panel_out` | `osc_sys` | 33.33 | | | 144.28 | 142.05 |

`src_input` uses 1,036 LUT4 and 957 FF before, 1,043 and 976 after, and 2
DP16KD. `panel_out` uses 2,337 LUT4, 1,799 FF and 4 DP16KD. Every run after
exited with status 0.

| Run | Clock | Worst path from | to | Logic (ns) | Routing (ns) |
|---|---|---|---|---|---|
| `src_input` before s1 | `src_clk` | line clock count (`clocks[4]`) | `mode` | 3.72 | 8.14 |
| `src_input` before s2 | `src_clk` | line clock count (`clocks[6]`) | `mode` | 3.66 | 7.18 |
| `src_input` after s1 | `src_clk` | registered active-count compare | `mode` | 2.33 | 5.74 |
| `src_input` after s2 | `src_clk` | `lines_since_frame` | `past_line_limit` | 2.68 | 6.04 |
| `src_input` after s1 | `core_clk` | input FIFO write count, read side | input FIFO read pointer | 2.12 | 4.36 |
| `src_input` after s2 | `core_clk` | watchdog clock-stop idle count | `src_loss_reset` enable | 1.92 | 5.00 |
| `panel_out` s1 | `pnl_clk` | applied panel timing set (`frame_active`) | `pattern_pixels` | 2.38 | 5.81 |
| `panel_out` s2 | `pnl_clk` | output FIFO 0 read count | `available` | 3.02 | 5.09 |
| `panel_out` s1 | `core_clk` | output FIFO 1 write count | `room` | 2.38 | 4.08 |
| `panel_out` s2 | `core_clk` | output FIFO 1 write count | `room` | 2.38 | 4.01 |
| `panel_out` s1 | `osc_sys` | power sequencer count | sequencer register enable | 2.33 | 4.60 |
| `panel_out` s2 | `osc_sys` | power sequencer count | sequencer register enable | 2.52 | 4.52 |

### Cause and fix in the mode detector

Both seeds of the source input missed 110 MHz in the mode detector. The line
clock count went through its carry-chain compare with the line limit, the
overrun, the lock state and the frame-end decision into the mode register,
20 steps on seed 1:

    clk-to-q  0.46  0.46 Source detect.clocks_TRELLIS_FF_Q.Q
    routing   1.30  1.76 Net detect.clocks[4] (75,44) -> (76,49)
    setup     0.00 11.86 Source detect.mode_TRELLIS_FF_Q_1.DI
    3.72 ns logic, 8.14 ns routing

The compares of the counts with the mode constants (line window, line and
frame limits, active width, active line count, zero and full tests) are now
registers loaded from the next value of each count. Each register holds the
compare of the count in the same cycle, so no output moves by a cycle. The
state logic then starts from registers, and the worst `src_clk` path of seed
2 is the increment and compare that load one of them.

The changed detector was compared with that of aecf86d in a testbench
outside the repository, both instances side by side with small mode
constants, on random line and frame lengths, active widths, stops and
resets: 20,014,486 cycles with every output equal in every cycle, 102 locks,
102 faults and 30,886 unsupported events. The same bench with the line
window loaded from the present count instead of the next reported its first
difference at cycle 351,406. A bounded proof of the same pair with yosys
`sat` to 45 cycles did not finish in 1,200 s and gave no result.

`make lint` passes. `tb/unit/source/run.sh` passed 826 of 826 mode detector
checks (413 at CI and 413 at production parameters) and 18 of 18 source
timings. The top-level testbench passed these 27 cases: the five
`unsupported_*` cases, `mode3_cvt_normal`, `mode3_cvt_reduced`,
`mode3_drift`, `mode3_lock_relock`, the three `mode3_loss_*` cases,
`mode3_reset_src`, the four `loss_*` cases, `mode_change`, the three
`mode_change_*_to_*` cases, `line_long`, `line_short`, `line_missing`,
`reset_src`, `mode1_drift` and `mode2_drift`.

### Not covered

Seeds 3 and 4 were not run, and `make full` was not run end to end. Its
out-of-context section was run alone from a copy holding only the two new
units, which gave the figures above with exit status 0 for each run in 18
to 28 s, and `bash -n flow/full.sh` and `scripts/check_flow.py` pass. The whole design was not placed and
routed with the changed mode detector. Paths from and to the ports are not
timed out of context, which leaves out the reset inputs, the LVDS outputs
and the source pins. `link_eclk` and the ODDR71B gearing are not timed out
of context. `flow/ooc.sh` gives nextpnr no `--threads 1`, as before, so a
run can use more than one core. The `pattern_*` cases were not run because
the panel RTL did not change, and the other top-level cases, the netlist
smoke test and the full-length runs were not run with the changed detector.
The worst `src_clk` path of seed 2 leaves 0.36 ns of slack at 110 MHz.
