# Release 1.3

Release 1.3 is commit PENDING. Its function is that of c0f4a3c, and the
closure that follows it has not ended, so every figure of the release run
below reads PENDING. `make full` is to run on a clean clone of the release
commit with an empty build folder and an empty HOME, on this machine (15
cores), with yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046 and Icarus
Verilog:

    git clone /work/main release13 && cd release13 && HOME=$(mktemp -d) make full

It started at PENDING and took PENDING s. Its exit status and the stages
with a nonzero exit are PENDING.

## Constraints against release 1.2 (8aebcec)

Run in the worktree of 885dad9 (after c0f4a3c):

    $ git diff 8aebcec -- constraints/
    $

The diff is empty: the LPF is byte for byte that of release 1.2, so there
is no line to explain. Every FREQUENCY line stands,
`src_clk` included at 82.5 MHz, which is also the top of the table's range
of `src_clk` (Scaler specification, section Timing table), so a listed
timing needs no constraint of its own. Every pin site, bank and I/O
standard of release 1.0 stands. Release 1.3 adds no port to `scaler_top`,
and `scripts/check_pins.py` passes on the LPF (232 of 259 pins, 0 errors).
The diff is to be run again on the release commit: PENDING.

## Place and route

`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static`, production
LPF, `flow/place_near_pins.py` before placement, no allow-fail option, four
seeds side by side (PENDING minutes each). Seed 1 is the committed seed.

| Clock (MHz) | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 75.00 | PENDING | PENDING | PENDING | PENDING |
| mem_clk | 125.00 | PENDING | PENDING | PENDING | PENDING |
| capture_clk | 125.00 | PENDING | PENDING | PENDING | PENDING |
| pnl_clk | 60.00 | PENDING | PENDING | PENDING | PENDING |
| src_clk | 82.50 | PENDING | PENDING | PENDING | PENDING |
| osc_sys | 25.00 | PENDING | PENDING | PENDING | PENDING |
| osc_panel | 30.00 | PENDING | PENDING | PENDING | PENDING |
| nextpnr exit status | | PENDING | PENDING | PENDING | PENDING |

The rule is that the committed seed and at least one other meet every
clock. The worst paths of each seed: PENDING. The trial of the RTL of
71f7e6a (seeds 1 and 2, section Runs before the release run) missed
`core_clk` in the buffer manager's frame-end check, which reads the height
and generation of the frame's entry from its five-bit code (README, known
issue 33).

`link_eclk` has no figure of its own (Clocks and resets, section Link start).
The 128 ODDR71B parallel inputs, 12 of them constant, arrive at most
PENDING ns after `pnl_clk` against 15.67 ns (16.67 ns less an assumed 1.0 ns
setup) on every seed (`flow/serializer_inputs.py`: PENDING).

| Timing budget (Timing budgets) | Release 1.3 | Release 1.2 |
|---|---|---|
| SDRAM address, command and write data | PENDING | close, output registers in the I/O cells |
| read capture, routed lane spread | PENDING | closes with 0.441 ns |
| receiver input at 82.5 MHz | PENDING | misses setup by 0.47 ns with assumed receiver figures (README, known issue 26) |
| LVDS skew with the trim | PENDING | misses by 0.065 ns (README, known issue 4) |
| SPI | PENDING | closes |

## Hold, crossings and DQ routes

| Check | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| hold, PENDING register pairs from the SDF (`flow/hold_check.py`) | PENDING | PENDING | PENDING | PENDING |
| clock crossings (`flow/crossings.py`) | PENDING | PENDING | PENDING | PENDING |
| worst routed crossing delay | PENDING | PENDING | PENDING | PENDING |
| DQ pad-to-register lane spread (`flow/dq_routes.py`, limit 0.5 ns) | PENDING | PENDING | PENDING | PENDING |

Every seed has PENDING clocked inputs, PENDING synchronized or bounded
structures with PENDING first stages, PENDING unsynchronized inputs and
PENDING pad loopbacks (release 1.2: 54 structures, 532 first stages, 0 and
96). The structures that release 1.3 adds are in `flow/crossings.txt` and
Clocks and resets, section Crossings: the committed table of 864 bits into
`src_clk` (`src_input.table_commit.capture`), its request
(`table_commit.request_sync`) and its acknowledge and wanted levels back
into `core_clk` (`timing_table.table_commit_sender.handshake_sync`). The
watchdog's synchronizer grows from 6 to 9 bits with the five-bit code, and
the input FIFO's frame end carries the code and the entry's generation, so
neither adds a structure. The buffer manager and `scaler_core` read the
committed table in `core_clk`, where it is held, so that read is no
crossing. The hold check compares register pairs of one clock source only
(README, known issue 3).

## Utilization

Seed 1 packs PENDING TRELLIS_COMB, PENDING TRELLIS_FF, PENDING DP16KD of 208,
PENDING MULT18X18D of 156, 212 TRELLIS_IO, PENDING IOLOGIC and PENDING
SIOLOGIC (release 1.2: 48,956 and 37,257, 97 DP16KD, 65 MULT18X18D, 115 and
90). Against the estimates of the requirements and release 1.2, from the
synthesis statistics (`flow/unit_utilisation.py`, LUT4 equivalents with a
CCU2C counted as two):

| Unit | Estimate LUT4 | Release 1.3 | Release 1.2 | Estimate EBR / MULT | Measured EBR / MULT |
|---|---|---|---|---|---|
| source input and mode detector (`src_input`) | 1,500 | PENDING | 1,133 | 2 / 0 | PENDING |
| tile classifier | 5,000 | PENDING | 1,227 | 12 / 8 | PENDING |
| tile maps, window buffers, lanes, blender (`scaler_core`) | 39,500 | PENDING | 26,317 | 94 / 92 | PENDING |
| frame store, with the read capture trainer and the memory test | 4,000 | PENDING | 11,064 | 12 / 0 | PENDING |
| panel timing, LVDS and test patterns (`panel_out`) | 1,500 | PENDING | 2,474 | 4 / 0 | PENDING |
| host port, registers and the timing table | 1,500 | PENDING | 1,244 | 0 / 0 | PENDING |
| buffer manager, clocking and the pixel bus stages | | PENDING | 225 | | PENDING |
| whole design | 53,000 | PENDING | 43,685 | 124 / 100 | PENDING |

Before the release run, 5a803ff gave 50,046 LUT4 equivalents, with
`src_input` (3,343) and `host_port` (2,100) above their estimates (README,
known issue 34).

## Out-of-context units

Each unit alone, `--out-of-context`, a third above its clock, seeds 1 and 2
(`flow/ooc.sh`, `flow/ooc_panel.sh`, `flow/ooc_fstore.sh`), as at release
1.2. Figures are those after routing.

| Unit | Clock | Target (MHz) | seed 1 | seed 2 | Release 1.2 |
|---|---|---|---|---|---|
| `scaler_core` | core_clk | 100 | PENDING | PENDING | 114.5 / 102.4 |
| `tile_classifier` | core_clk | 100 | PENDING | PENDING | 103.7 / 103.7 |
| rule lane behind `lane_window` | core_clk | 100 | PENDING | PENDING | 184.0 / 180.6 |
| interpolator lane behind `lane_window` | core_clk | 100 | PENDING | PENDING | 152.6 / 156.8 |
| `host_port` with the timing table | core_clk | 100 | PENDING | PENDING | 119.9 / 113.7 |
| `panel_out` with the pattern generator | pnl_clk | 80 | PENDING | PENDING | 130.7 / 122.1 |
| `panel_out` | core_clk | 100 | PENDING | PENDING | 145.0 / 158.3 |
| `panel_out` | osc_sys | 33.3 | PENDING | PENDING | 134.4 / 137.9 |
| `src_input` | src_clk | 110 | PENDING | PENDING | 115.5 / 115.7 |
| `src_input` | core_clk | 100 | PENDING | PENDING | 174.3 / 181.5 |
| frame store with the memory test | mem_clk | 167 | PENDING | PENDING | 153.8 / 148.9 FAIL |
| frame store | core_clk | 100 | PENDING | PENDING | 117.3 / 112.0 |
| frame store | capture_clk | 167 | PENDING | PENDING | 497.5 / 437.1 |

The frame store's `mem_clk` target has not been met in any release (README,
known issue 2). `tilemap_store` is timed alone outside `make full`
(`runs/classifier_map_write_1.3.md`).

## Full-length runs

`flow/full_runs.sh` at production geometry (`CI=0`): the sources of the
three modes, the release 1.2 sources of another size and the release 1.3
listed timings into the 2560x1440 panel at 60 MHz, the oscillators a few
hundred ppm apart with slow drift, every output frame compared bit for bit
with the model frame that the buffer rule chose, and every source frame
number checked against that choice (scene desktop_office). The
twenty-eight plain runs use the DELAYF model without delay
(`--ideal-delay`) and run side by side, sixteen at a time, at a lower
priority than the round trips. PENDING of 28 passed in PENDING s.

| Run | Result | Wall | Frames compared | Latency, first / last pixel (source frames) | Bus busy, mean / busiest line | Write FIFO peak | Events |
|---|---|---|---|---|---|---|---|
| full_m1_steady | PENDING | | | | | | |
| full_m2_steady | PENDING | | | | | | |
| full_m1_drop_repeat | PENDING | | | | | | |
| full_m2_drop_repeat | PENDING | | | | | | |
| full_m1_loss_clock | PENDING | | | | | | |
| full_m1_loss_syncs | PENDING | | | | | | |
| full_m2_loss_clock | PENDING | | | | | | |
| full_m2_loss_syncs | PENDING | | | | | | |
| full_mode_change | PENDING | | | | | | |
| full_m3_steady | PENDING | | | | | | |
| full_m3_drop_repeat | PENDING | | | | | | |
| full_m3_loss_clock | PENDING | | | | | | |
| full_m3_loss_syncs | PENDING | | | | | | |
| full_mode_change_1_to_3 | PENDING | | | | | | |
| full_mode_change_3_to_2 | PENDING | | | | | | |
| full_m3_cvt_reduced | PENDING | | | | | | |
| full_unsupported_1366 | PENDING | | | | | | |
| full_unsupported_1600x1200 | PENDING | | | | | | |
| full_patterns | PENDING | | | | | | |
| full_memtest_pass | PENDING | | | | | | |
| full_memtest_fault | PENDING | | | | | | |
| full_table_1920x1200_rb | PENDING | | | | | | |
| full_table_1280x1024 | PENDING | | | | | | |
| full_table_1366x768 | PENDING | | | | | | |
| full_table_1600x1200_rb | PENDING | | | | | | |
| full_table_720p50 | PENDING | | | | | | |
| full_switch_1080p_1280x1024 | PENDING | | | | | | |
| full_switch_1280x1024_1440x900 | PENDING | | | | | | |

Limits: latency 2.1 source frames with sources of 23 to 61 Hz (Scaler
specification, section Timing table), black within two panel frames
(33.32 ms), relock within three stable source frames. Output FIFO
underflows, input and write FIFO overflows, the lowest output FIFO level,
the training and the tracking runs of every run: PENDING. The busiest line
of each table run against the specification's worst case of 1020
`mem_clk` cycles and its write FIFO peak against 173: PENDING (README,
known issue 37).

The fast and slow SDRAM round trips (`full_m1_sdram_fast`, device 0 at a
4.0 ns round trip, and `full_m1_sdram_slow`, 8.0 ns) use the delayed DQ
inputs and run for two output frames after the start: PENDING.

## Checks at the CI geometry

| Check | Result | Wall |
|---|---|---|
| line coverage of the top-level testbench (`tb/run_sim.sh --coverage`) | PENDING (target 90%, release 1.2 97.8% over 79 cases) | PENDING |
| netlist smoke test on the synthesized netlist (`tb/run_netlist.sh`), modes 1 and 3 | PENDING | PENDING |
| planted netlist faults (`--fault data`, `--fault stuck`) | PENDING | PENDING |
| four-state Icarus run (`tb/run_xcheck.sh`) | PENDING | PENDING |
| bitstream (`ecppack --compress`, seed 1) | PENDING | |
| frame store at 1080p line length (`tb/unit/fstore/run.sh --full`) | PENDING | PENDING |

## CI

A clean clone of the release commit with an empty HOME is to run `.ci/run`
on an otherwise idle machine: PENDING targets passed, PENDING failed, in
PENDING s of targets (PENDING s with the package step), against the aim of
20 minutes. The longest lane, the top-level cases, the unit testbenches and
the model tests: PENDING. Before the release run, c0f4a3c took 1,626 s of
targets with seven full-length runs beside it (README, known issue 13).

## Wall times

`make full` took PENDING s and exited with status PENDING.

| Stage (`build/full/stages.tsv`) | Seconds |
|---|---|
| synthesis | PENDING |
| place and route, four seeds side by side | PENDING |
| hold, crossings, serializer inputs, DQ routes, per seed | PENDING |
| bitstream | PENDING |
| out-of-context units, sixteen runs side by side | PENDING |
| line coverage | PENDING |
| netlist smoke test, modes 1 and 3 | PENDING |
| planted netlist faults | PENDING |
| four-state run | PENDING |
| frame store at 1080p line length | PENDING |
| twenty-eight plain full-length runs, side by side | PENDING |
| two round-trip runs, side by side | PENDING |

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

PENDING. Known before the release run: the frame store has not met its
out-of-context target on `mem_clk` in any release, hold is checked between
registers of one clock source only, the receiver input budget at 82.5 MHz
and the LVDS skew budget rest on assumed figures, the round trips run for
two output frames after the start, and the netlist smoke test has no case
with a table entry. Nothing was run on hardware.
