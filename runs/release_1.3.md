# Release 1.3

Release 1.3 is commit 0e32b46: the function of c0f4a3c with the closure
steps of `runs/timing_closure.md` (section Closing release 1.3 on four
seeds), the 26-tap source input delay (`runs/receiver_budget_1.3.md`) and
the netlist smoke case of a table entry. `make full` ran on a clean clone
of it with an empty build folder and an empty HOME, on a machine of 15
cores with nothing else of the project running, with yosys 0.69,
nextpnr-ecp5, Verilator 5.046 and Icarus Verilog 13:

    git clone <repository> full14/repo && cd full14/repo && git checkout 0e32b46
    env -i PATH=$PATH HOME=<empty folder> make full

It started at 14:34 UTC and took 11,213 s.

## Constraints against release 1.2 (8aebcec)

Run on the release commit 0e32b46:

    $ git diff 8aebcec -- constraints/
    $

The diff is empty: the LPF is byte for byte that of release 1.2, so there
is no line to explain. Every FREQUENCY line stands,
`src_clk` included at 82.5 MHz, which is also the top of the table's range
of `src_clk` (Scaler specification, section Timing table), so a listed
timing needs no constraint of its own. Every pin site, bank and I/O
standard of release 1.0 stands. Release 1.3 adds no port to `scaler_top`,
and `scripts/check_pins.py` passes on the LPF (232 of 259 pins, 0 errors).

## Place and route

`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static`, production
LPF, `flow/place_near_pins.py` before placement (output stages pulled 0.46),
no allow-fail option, four seeds side by side (834 to 878 s each, 878 s for
the four). Seed 1 is the committed seed. nextpnr exited 0 on every seed.

| Clock (MHz) | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 75.00 | 86.72 | 88.5 | 93.0 | 89.8 |
| mem_clk | 125.00 | 140.13 | 138.1 | 130.4 | 137.8 |
| mem_clk slack | | 0.86 ns | 0.76 ns | 0.33 ns | 0.74 ns |
| capture_clk | 125.00 | 223.31 | 219.5 | 239.0 | 219.5 |
| pnl_clk | 60.00 | 91.82 | 114.6 | 116.6 | 106.8 |
| src_clk | 82.50 | 100.39 | 115.8 | 109.3 | 102.8 |
| osc_sys | 25.00 | 135.94 | 154.2 | 132.3 | 140.8 |
| osc_panel | 30.00 | 247.22 | 231.4 | 245.8 | 231.0 |

Every seed meets every clock. The worst paths:

    s1 core_clk  core.index_code -> host table_geometry read (2 LUTs)               1.44 ns logic, 10.09 ns routing
    s2 core_clk  core.queue.read_pointer -> core.state CE (10 LUTs)                 2.75 ns logic, 8.56 ns routing
    s3 core_clk  core.queue.read_pointer -> core.state CE (10 LUTs)                 2.75 ns logic, 8.01 ns routing
    s4 core_clk  core.state -> core.windows.last_word (6 LUTs)                      1.92 ns logic, 9.23 ns routing
    s1 mem_clk   trainer.tap_load_n -> DQ 1 DELAYF LOADN (route only)               0.56 ns logic, 6.58 ns routing
    s2 mem_clk   controller desc_pop -> write_desc_fifo.slot1 (4 LUTs)              1.50 ns logic, 5.74 ns routing
    s3 mem_clk   write_desc_fifo gray_at_write -> block RAM read address (2 LUTs)   1.27 ns logic, 6.40 ns routing
    s4 mem_clk   controller idle -> handshake mem_idle count (4 LUTs)               1.50 ns logic, 5.76 ns routing

The steps that took the release 1.3 function (core_clk on seed 4 only,
mem_clk missing on seed 2) to this are in `runs/timing_closure.md`, section
Closing release 1.3 on four seeds.

`link_eclk` has no figure of its own (Clocks and resets, section Link start).
The 128 ODDR71B parallel inputs, 12 of them constant, arrive at most 7.232 ns
after `pnl_clk` against 15.666 ns (16.67 ns less an assumed 1.0 ns setup) on
every seed (`flow/serializer_inputs.py`: 7.220, 7.232, 6.359 and 6.494 ns).

The routes into the 140 SDRAM output stages and out to their pins
(`flow/output_stage_routes.py`) are at most 5.48 ns and 3.56 ns:

| Seed | Worst route into a stage, ns (tiles) | Worst route to the pins, ns (tiles) | Even pull |
|---|---|---|---|
| 1 | 5.44 (107) | 3.56 (56) | 0.54 |
| 2 | 5.12 (97) | 3.56 (56) | 0.53 |
| 3 | 4.57 (83) | 3.46 (57) | 0.51 |
| 4 | 5.48 (104) | 3.54 (60) | 0.54 |

Neither route is on a worst path, so the pull of 0.46, the mean even pull
of the four trial seeds at 0.35, stays; the script's linear model now asks
for about 0.53, which was not run.

| Timing budget (Timing budgets) | Release 1.3 | Release 1.2 |
|---|---|---|
| SDRAM address, command and write data | close, output registers in the I/O cells (unchanged) | close |
| read capture, routed lane spread | closes with 0.441 ns on every seed (limit 0.5 ns) | closes with 0.441 ns |
| receiver input at 82.5 MHz | closes with 0.19 ns setup and 0.21 ns hold margin with assumed figures, 26 taps of DELAYG on all 51 source pins of every seed (`flow/src_pin_routes.py`); `runs/receiver_budget_1.3.md` | misses setup by 0.47 ns with assumed receiver figures; the registers had 0 taps, which left -0.57 ns of hold |
| LVDS skew with the trim | misses by 0.065 ns (unchanged, README, known issue 4) | misses by 0.065 ns |
| SPI | closes (its pins keep 0 taps, 0.82 ns setup needed against 2.0 ns) | closes |

## Hold, crossings and DQ routes

| Check | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| hold, 67,747 register pairs from the SDF (`flow/hold_check.py`) | 0 violations, worst +0.394 ns | 0, +0.228 ns | 0, +0.228 ns | 0, +0.394 ns |
| clock crossings (`flow/crossings.py`) | pass | pass | pass | pass |
| worst routed crossing delay | 5.219 ns | 5.611 ns | 5.385 ns | 5.382 ns |
| DQ pad-to-register lane spread (`flow/dq_routes.py`, limit 0.5 ns) | 0.441 ns | 0.441 ns | 0.441 ns | 0.441 ns |

Every seed has 70,488 clocked inputs, 57 synchronized or bounded structures
with 1,402 first stages, 20 asynchronous reset inputs, 0 unsynchronized
inputs and 96 pad loopbacks (release 1.2: 54 structures, 532 first stages).
The worst crossing is the storage of the request FIFO (distributed RAM,
read in `mem_clk`). The structures that release 1.3 adds, with their routed
worst and rule on seed 1:

| Structure | Bits | Launch, capture | Worst ns | Rule ns |
|---|---|---|---|---|
| committed table into the source input (`source.table_commit.capture`) | 864 | core_clk, src_clk | 2.092 | 12.12 |
| table request (`source.table_commit.request_sync`) | 1 | core_clk, src_clk | 1.440 | 12.12 |
| table acknowledge and wanted levels (`table_commit_sender.handshake_sync`) | 2 | src_clk, core_clk | 1.121 | 13.33 |
| watchdog synchronizer with the five-bit code (`source.watchdog.sync`) | 9 | src_clk, core_clk | 1.408 | 13.33 |

The input FIFO's frame end carries the code and the entry's generation, so
it adds no structure. The buffer manager and `scaler_core` read the
committed table in `core_clk`, where it is held. The hold check compares
register pairs of one clock source only (README, known issue 3).

## Utilization

Seed 1 packs 56,067 TRELLIS_COMB (67%), 45,123 TRELLIS_FF (53%), 103 DP16KD
of 208, 65 MULT18X18D of 156, 212 TRELLIS_IO, 115 IOLOGIC (51 of them with
the source input delay) and 90 SIOLOGIC (release 1.2: 48,956 and 37,257, 97
DP16KD, 65 MULT18X18D, 115 and 90). Against the estimates of the
requirements and release 1.2, from the synthesis statistics
(`flow/unit_utilisation.py`, LUT4 equivalents with a CCU2C counted as two):

| Unit | Estimate LUT4 | Release 1.3 | Release 1.2 | Estimate EBR / MULT | Measured EBR / MULT |
|---|---|---|---|---|---|
| source input and mode detector (`src_input`) | 1,500 | 3,343 | 1,133 | 2 / 0 | 2 / 0 |
| tile classifier | 5,000 | 1,262 | 1,227 | 12 / 8 | 4 / 0 |
| tile maps, window buffers, lanes, blender (`scaler_core`) | 39,500 | 29,238 | 26,317 | 94 / 92 | 86 / 65 |
| frame store, with the read capture trainer and the memory test | 4,000 | 11,124 | 11,064 | 12 / 0 | 7 / 0 |
| panel timing, LVDS and test patterns (`panel_out`) | 1,500 | 2,502 | 2,474 | 4 / 0 | 4 / 0 |
| host port, registers and the timing table | 1,500 | 2,100 | 1,244 | 0 / 0 | 0 / 0 |
| buffer manager, clocking and the pixel bus stages | | 486 | 225 | | 0 / 0 |
| whole design | 53,000 | 50,057 | 43,685 | 124 / 100 | 103 / 65 |

`src_input` and `host_port` exceed their estimates because the 864-bit
table is held three times and each entry has its own registered compares
(README, known issue 34).

## Out-of-context units

Each unit alone, `--out-of-context`, a third above its clock, seeds 1 and 2
(`flow/ooc.sh`, `flow/ooc_panel.sh`, `flow/ooc_fstore.sh`), as at release
1.2. Figures are those after routing.

| Unit | Clock | Target (MHz) | seed 1 | seed 2 | Release 1.2 |
|---|---|---|---|---|---|
| `scaler_core` | core_clk | 100 | 100.55 | 89.81 FAIL | 114.5 / 102.4 |
| `tile_classifier` | core_clk | 100 | 104.30 | 103.20 | 103.7 / 103.7 |
| rule lane behind `lane_window` | core_clk | 100 | 176.87 | 177.02 | 184.0 / 180.6 |
| interpolator lane behind `lane_window` | core_clk | 100 | 155.91 | 155.55 | 152.6 / 156.8 |
| `host_port` with the timing table | core_clk | 100 | 126.25 | 115.30 | 119.9 / 113.7 |
| `panel_out` with the pattern generator | pnl_clk | 80 | 121.86 | 122.50 | 130.7 / 122.1 |
| `panel_out` | core_clk | 100 | 158.78 | 164.80 | 145.0 / 158.3 |
| `panel_out` | osc_sys | 33.3 | 141.68 | 140.08 | 134.4 / 137.9 |
| `src_input` | src_clk | 110 | 109.96 FAIL | 109.57 FAIL | 115.5 / 115.7 |
| `src_input` | core_clk | 100 | 126.77 | 138.08 | 174.3 / 181.5 |
| frame store with the memory test | mem_clk | 167 | 119.56 FAIL | 117.67 FAIL | 153.8 / 148.9 FAIL |
| frame store | core_clk | 100 | 116.40 | 115.26 | 117.3 / 112.0 |
| frame store | capture_clk | 167 | 476.87 | 417.54 | 497.5 / 437.1 |

Three units miss their out-of-context target:

- `scaler_core` on seed 2 (89.81 MHz): `state` -> `frame_init` (4.44 ns of
  routing across the die) -> the window buffer's request -> `rd_req_words`
  enable, 1.29 ns logic and 9.84 ns routing. The core alone spreads over the
  whole die. In the full design `core_clk` meets 75 MHz with 15.6 to 24.0%
  margin on every seed.
- `src_input` on `src_clk`, by 0.05 and 0.44 MHz: the mode detector's
  `mode_value` encoding into `proven`, 10 LUT levels (2.33 ns logic, 6.76
  ns routing). The same unit gave 122.58 / 120.16 at aacb89a and 111.4 on
  seed 1 at ec7c977; the logic did not change, so this is the placer's
  spread. In the full design `src_clk` meets 82.5 MHz with 21.7% margin at
  worst.
- the frame store on `mem_clk` (119.56 / 117.67 against 167, 153.8 / 148.9
  at release 1.2): the worst path on both seeds is the trainer's one-hot
  state through its hold and tap-load logic into the state registers' set
  and reset, 8 LUT levels, 2.27 ns logic and 6.1 to 6.2 ns routing. The
  same flow at 9eac889, whose frame store differs from the release only in
  the write port's data word, gave 157.36 MHz on seed 1 (154.25 at c84eb48,
  before the local reset of the controller), so the drop is the placer's
  spread of that path, not a logic change. The target has not been met in
  any release (README, known issue 2).

`tilemap_store` is timed alone outside `make full`
(`runs/classifier_map_write_1.3.md`).

## Full-length runs

`flow/full_runs.sh` at production geometry (`CI=0`): the sources of the
three modes, the release 1.2 sources of another size and the release 1.3
listed timings into the 2560x1440 panel at 60 MHz, the oscillators a few
hundred ppm apart with slow drift, every output frame compared bit for bit
with the model frame that the buffer rule chose, and every source frame
number checked against that choice (scene desktop_office). The
twenty-eight plain runs use the DELAYF and DELAYG models without delay
(`--ideal-delay`) and ran side by side, sixteen at a time, at a lower
priority than the round trips: 28 of 28 passed, and the numbered rectangle
check against whole frames passed, in 7,606 s.

| Run | Result | Wall (s) | Frames compared | Latency, first / last pixel (source frames) | Bus busy, mean / busiest line | Write FIFO peak | Events |
|---|---|---|---|---|---|---|---|
| full_m1_steady | PASS | 4740 | 12 (11 new) | 0.988 / 1.008 | 47.7% / 68.9% | 161 |  |
| full_m2_steady | PASS | 4816 | 13 (11 new) | 1.988 / 2.008 | 20.4% / 75.7% | 59 |  |
| full_m1_drop_repeat | PASS | 3142 | 8 (6 new) | 1.026 / 1.047 | 46.7% / 93.2% | 162 | drop and repeat |
| full_m2_drop_repeat | PASS | 3753 | 10 (7 new) | 2.024 / 2.088 | 19.9% / 81.3% | 77 | drop and repeat |
| full_m1_loss_clock | PASS | 4416 | 11 (6 new) | 1.720 / 1.740 | 31.1% / 93.2% | 161 | black 17.01 ms, relock 1.756 |
| full_m1_loss_syncs | PASS | 4358 | 11 (6 new) | 1.719 / 1.739 | 31.1% / 94.9% | 161 | black 17.01 ms, relock 1.755 |
| full_m2_loss_clock | PASS | 4539 | 12 (6 new) | 1.988 / 2.008 | 13.6% / 87.5% | 88 | black 17.01 ms, relock 1.752 |
| full_m2_loss_syncs | PASS | 4614 | 12 (6 new) | 1.988 / 2.008 | 13.6% / 87.0% | 102 | black 17.01 ms, relock 1.751 |
| full_mode_change | PASS | 4248 | 11 (8 new) | 1.728 / 1.748 | 28.5% / 86.4% | 161 | black 12.13 ms, relock 1.760 |
| full_m3_steady | PASS | 4609 | 12 (11 new) | 0.925 / 1.005 | 33.1% / 74.0% | 101 |  |
| full_m3_drop_repeat | PASS | 2867 | 8 (6 new) | 0.961 / 1.044 | 32.4% / 91.5% | 105 | drop and repeat |
| full_m3_loss_clock | PASS | 4300 | 11 (6 new) | 1.720 / 1.800 | 21.6% / 90.9% | 101 | black 17.01 ms, relock 1.818 |
| full_m3_loss_syncs | PASS | 4296 | 11 (6 new) | 1.720 / 1.800 | 21.6% / 90.9% | 101 | black 17.01 ms, relock 1.818 |
| full_mode_change_1_to_3 | PASS | 4298 | 11 (8 new) | 1.728 / 1.808 | 34.1% / 91.5% | 161 | black 12.13 ms, relock 1.826 |
| full_mode_change_3_to_2 | PASS | 4189 | 11 (8 new) | 1.728 / 1.748 | 22.7% / 89.8% | 130 | black 12.13 ms, relock 1.760 |
| full_m3_cvt_reduced | PASS | 2411 | 7 (5 new) | 1.997 / 2.004 | 29.6% / 74.0% | 92 |  |
| full_unsupported_1366 | PASS | 3605 | 9 (3 new) | 1.678 / 1.698 | 21.3% / 94.3% | 161 | black 11.29 ms, relock 1.713 |
| full_unsupported_1600x1200 | PASS | 3337 | 9 (4 new) | 1.679 / 1.758 | 24.9% / 87.5% | 101 | black 11.30 ms, relock 0.776 |
| full_patterns | PASS | 2633 | 0 (0 new) | 0.000 / 0.000 |  |  |  |
| full_memtest_pass | PASS | 3781 | 14 (10 new) | 1.985 / 2.004 | 47.3% / 68.9% | 161 |  |
| full_memtest_fault | PASS | 1610 | 4 (0 new) | 0.000 / 0.000 | 15.9% / 23.7% | 0 |  |
| full_table_1920x1200_rb | PASS | 2281 | 7 (6 new) | 1.015 / 1.022 | 51.3% / 68.9% | 162 |  |
| full_table_1280x1024 | PASS | 2142 | 7 (6 new) | 1.017 / 1.036 | 29.2% / 75.7% | 84 |  |
| full_table_1366x768 | PASS | 2149 | 7 (6 new) | 1.010 / 1.023 | 23.6% / 74.0% | 71 |  |
| full_table_1600x1200_rb | PASS | 2252 | 7 (6 new) | 1.014 / 1.020 | 42.8% / 74.0% | 121 |  |
| full_table_720p50 | PASS | 2473 | 9 (6 new) | 1.680 / 1.537 | 17.6% / 89.8% | 105 |  |
| full_switch_1080p_1280x1024 | PASS | 2688 | 10 (7 new) | 1.729 / 1.748 | 32.8% / 96.0% | 161 | black 12.13 ms, relock 1.766 |
| full_switch_1280x1024_1440x900 | PASS | 2515 | 10 (7 new) | 1.723 / 1.729 | 25.1% / 92.6% | 86 | black 12.13 ms, relock 1.746 |

Every run had 0 output FIFO underflow pulses and 0 input and write FIFO
overflows, the lowest output FIFO level before the last line was 473
entries (7.88 us), and the 25 runs that report the read capture trained
once and tracked in every output frame without moving a tap. The latency stays under 2.1 source frames in
every steady, loss, change and table run (2.008 at most); the drop and
repeat runs, whose sources are 4% off, reach 2.024 / 2.088 in mode 2 and
are reported, not held to the limit. Black follows a loss within 17.01 ms
and a source change within 12.13 ms (limit 33.32 ms), and every relock
takes 1.751 to 1.826 source frames (limit 3), the switches to listed
timings 1.766 and 1.746. `full_patterns` judges the patterns on the
received link words (5 pattern frames and the trim frame, 0 wrong words on
the 20 pairs), and `full_memtest_fault` the memory test report (DQ 37
stuck at 0 reported in MEMTEST_DQ and CAPTURE_LANE_FAIL, one interrupt with
ERROR bit 10), so neither compares source frames.

The busiest line column is the most data words in any 1417-cycle window,
which falls in the window prefetch at an output frame start
(`runs/bus_worst_line_1.3.md`): 976 words for 1920x1200 with reduced
blanking, 1048 to 1072 for 1280x1024, 1366x768 and 1600x1200, 1272 for
720p50 and 1312 and 1360 after the switches, with write FIFO peaks of 71 to
162 of 512 (README, known issue 37).

The fast and slow SDRAM round trips (`full_m1_sdram_fast`, device 0 at a
4.0 ns round trip, and `full_m1_sdram_slow`, 8.0 ns) used the delayed DQ
inputs and the delayed source inputs and ran for two output frames after
the start, 11,093 and 11,143 s at 7.5 us per wall second (9.2 to 9.4 at
release 1.2, before the source input delay cells). Both passed: each
trained once (phase 22 and 46, read latency 13, the same taps and windows),
compared four panel frames bit for bit (one black, three new source frames)
with latency 0.987 / 1.007, a tracking run in each output frame without a
move, no underflow and write FIFO high-water 161 of 512 words.

## Checks at the CI geometry

| Check | Result | Wall (s) |
|---|---|---|
| line coverage of the top-level testbench (`tb/run_sim.sh --coverage`) | 98.6% over 102 cases, all passing, with the selftest 103 passed (target 90%, release 1.2 97.8% over 79 cases) | 3,985 |
| netlist smoke test on the synthesized netlist (`tb/run_netlist.sh`), mode 1, mode 3 and table entry 15 | 3 of 3 pass, 8 panel frames compared in each (4 black, 4 new source frames, every number following the buffer rule) | 1,075 |
| planted netlist faults (`--fault data`, `--fault stuck`) | each fails all three smoke cases (no first source frame on the panel in time) | 935 and 1,167 |
| four-state Icarus run (`tb/run_xcheck.sh`) | 0 unknown in 115,137 samples of 153 control outputs and `spi_miso`, to 418,879 ns | 166 |
| bitstream (`ecppack --compress`, seed 1) | packs | 2 |
| frame store at 1080p line length (`tb/unit/fstore/run.sh --full`) | 9 of 9 pass | 992 |

## CI

A clean clone of the release commit 0e32b46 with an empty HOME ran
`.ci/run` on an otherwise idle machine before the release run: 9 targets
passed, 0 failed, in 1,290 s with the package step, against the aim of 20
minutes. The longest lane was the first (unit testbenches 1,130 s, with
lint, the pin check, the model tests, synthesis and pack 1,286 s); the
planted faults took 1,160 s (37 of 37 caught, 0 not plantable) and the
top-level cases 1,035 s (103 cases and the selftest) (`runs/ci_time.md`,
README, known issue 13).

## Wall times

`make full` started at 14:34 UTC and took 11,213 s; it exited with
status 1 (make 2), which stands for the stages with a nonzero exit, the
out-of-context runs of `scaler_core` seed 2, `src_input` and the frame
store, whose targets are missed (section Out-of-context units).

| Stage (`build/full/stages.tsv`) | Seconds |
|---|---|
| synthesis | 116 |
| place and route, four seeds side by side | 878 |
| hold, crossings, serializer inputs, DQ routes and source pins, per seed | 4 to 13 each |
| bitstream | 2 |
| out-of-context units, sixteen runs side by side | 41 to 564 |
| line coverage | 3,985 |
| netlist smoke test, three cases | 1,075 |
| planted netlist faults | 935 and 1,167 |
| four-state run | 166 |
| frame store at 1080p line length | 992 |
| twenty-eight plain full-length runs, side by side | 7,606 |
| two round-trip runs, side by side | 11,213 |

## Runs before the release run

These are the figures of the separate runs made on the way to release 1.3,
each with its commit. They stood in the README's status section until the
release record took them.

| Item | Result | Commit |
|---|---|---|
| CI (`.ci/run`, clean clone, empty HOME) | 9 targets passed, 0 failed, in 1,626 s of targets (27 min 10 s with the package step) with seven full-length runs beside it on the machine: 103 top-level cases and the selftest, 37 of 37 runnable planted faults caught (longest lane), cases 1,276 s, unit testbenches 856 s; not timed on an idle machine (README, known issue 13) | c0f4a3c |
| Model (`make model-test`, 268 tests) | the release 1.2 frames of every scene and built-in mode (72 frames, source, map, output and both paths) recomputed and compared by SHA-256 with those of the model of 8aebcec (`scripts/release12_frames.py`): all equal; positions checked against exact fractions, the interpolator, rule cuts and blend weights at all sixteen phases, partial tile columns, window and border; the host reference (`model/table.py`) accepts 17 listed timings in both fits and refuses a 75 Hz source, an 85 MHz clock, a 2048-pixel line and a downscale | 4200b8b |
| Top-level cases at the CI geometry | 103 of 103 pass: the 79 of release 1.2 unchanged, the selftest and 23 table cases (`runs/table_cases.md`), among them a centred window with border, a top border (first pixel 1.215 source frames after the source's, 2.216 with a take at the frame start), a step of 0.8, a width of 90, a 50 Hz source, entries sharing mode 3's totals or its line, two packings on one total, switches between listed timings and from mode 1 (relock within three stable frames), a commit of the locked entry (one ERROR bit 3, relock 1.41 source frames) and of other entries (no ERROR bit), each refusal reason and STATUS and SOURCE_MODE | c0f4a3c |
| Unit testbenches (`make unit`) | lanes 2,613,713 checks (the built-in steps and seven others, every offset, delta and shift); core 10 cases pixel-exact against the model (windows, borders, take line, shift 4, width 2 mod 4, stale generations); buffer manager 8 cases; classifier 6 runs with partial tile columns, 1366x768 and 1920x1200; tile maps every one of 36,864 entries of each map; frame store 9 quick checks with 683-pair lines; host port 119,059 checks at both ranges; mode detector 413 + 413 + 22 checks, 20 source timings and the table bench of 29 cases (599 checks: the listed timings, the collisions with mode 3, generations, a commit of the locked entry, a switch) | c0f4a3c |
| Full-length runs at production geometry (`runs/full_length.md`) | 4 of 7 table runs ended, all passing bit-exact with 6 new source frames each, no underflow or FIFO overflow: 1920x1200 reduced blanking (latency 1.015 / 1.022 source frames, busiest line 976 of 1417 `mem_clk` cycles and write FIFO 162 of 512 against the specification's 1020 and 173), 1280x1024, 1366x768 and 1600x1200 reduced blanking (busiest lines 1048 to 1072 cycles); 720p50 and both switches had not ended, without a failure up to 142 to 149 ms simulated | afe0c66 |
| Utilization (`flow/unit_utilisation.py`) | 50,046 LUT4 equivalents against the estimated 53,000 (43,685 at release 1.2): `scaler_core` 29,238, frame store 11,133, `src_input` 3,343 (estimate 1,500), `panel_out` 2,486, `host_port` 2,100 (estimate 1,500), `tile_classifier` 1,262; packed 56,057 TRELLIS_COMB and 45,043 TRELLIS_FF, 103 DP16KD (97 at release 1.2), 65 MULT18X18D | 5a803ff |
| Out of context, seeds 1 and 2 | `scaler_core` 103.06 / 109.47 MHz against 100 (`runs/ooc_core_r13.md`); rule lane and interpolator behind the lane 3 select 176.87 and 155.91 (seed 1); `tile_classifier` 104.30 / 103.20 and `tilemap_store` 159.59 / 161.52 (`runs/classifier_map_write_1.3.md`); `src_input` 122.58 / 120.16 on `src_clk` against 110 and 127.53 / 152.37 on `core_clk`; `host_port` 126.25 / 115.30 against 100; frame store 146.80 / 153.56 on `mem_clk` against 167, not met (README, known issue 2) | 3f42cad, 56c641d, 6a77dd0, aacb89a |
| Place and route trial, seeds 1 and 2, production LPF | `core_clk` 72.47 and 74.17 MHz against 75, not met (the buffer manager's frame-end check reads the entry's height and generation through 14 LUT levels into the buffer descriptors); `mem_clk` 126.74 and 125.69, `src_clk` 112.20 and 105.60, `pnl_clk` 107.03 and 117.47, `capture_clk` 242.25 and 197.08 MHz | RTL of 71f7e6a |

## Not run or not met

Not met in the release run: the out-of-context targets of `scaler_core`
on seed 2 (89.81 MHz against 100), `src_input` on `src_clk` (109.96 and
109.57 against 110.01) and the frame store on `mem_clk` (119.56 and
117.67 against 167), each met by the full design on every seed (README,
known issues 2 and 33); the LVDS skew budget by 0.065 ns (known issue 4);
CI by 90 s over the aim of 20 minutes (known issue 13). The receiver budget
closes on assumed figures only, since nextpnr does not time the pin to the
I/O register. Hold is checked between registers of one clock source only.
The round trips run for two output frames after the start. The write FIFO
peak at the range corner (about 396 of 512) is derived, not run. The
derived output stage pull of about 0.53 at 0.46 was not run. Nothing was
run on hardware.
