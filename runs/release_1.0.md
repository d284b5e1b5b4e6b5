# Release 1.0

Release 1.0 is commit 23ab3af. `make full` ran on a clean clone of it with
an empty build folder and an empty HOME, on this machine (15 cores, shared
with a clean-clone CI run for part of the time), with yosys 0.69,
nextpnr-ecp5 0.11.1, Verilator 5.046 and Icarus Verilog:

    git clone /work/main release-23ab3af && cd release-23ab3af && make full

Its RTL is that of 722b75a. The commits after 23ab3af change documents, run
records and test time guards, and baf8119 moves a per-tile test in
`flow/place_near_pins.py` out of its inner loop without changing which
flip-flops it picks; that commit was not routed again. An earlier release run on 97000e2 was
stopped after place and route, because its logs reported a placement
validity error (`runs/timing_closure.md`, last section).

## Place and route

`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static`, production
LPF, `flow/place_near_pins.py` before placement, no allow-fail option, four
seeds side by side (15.3 to 18.0 minutes each). Seed 1 is the committed seed.

| Clock (MHz) | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 75.00 | 94.7 | 80.2 | 92.2 | 83.9 |
| mem_clk | 125.00 | 129.2 | 128.3 | 117.7 FAIL | 130.6 |
| capture_clk | 125.00 | 208.1 | 184.8 | 202.1 | 205.3 |
| pnl_clk | 60.00 | 113.0 | 115.2 | 116.5 | 125.7 |
| src_clk | 74.25 | 148.8 | 158.4 | 152.0 | 144.6 |
| osc_sys | 25.00 | 138.2 | 142.8 | 139.9 | 142.7 |
| osc_panel | 30.00 | 280.1 | 242.0 | 266.0 | 265.1 |
| nextpnr exit status | | 0 | 0 | 1 | 0 |
| placement validity errors in the log | | 0 | 0 | 0 | 0 |

Seeds 1, 2 and 4 meet every clock, so the rule of the committed seed and at
least one other is met. Seed 3 misses `mem_clk` on the write side of the
read data FIFO, whose full compare reaches the block RAM address:

    seed 3  read_data_fifo.wr_gray -> wr_full -> wr_push -> storage ADA2   1.52 ns logic, 6.98 ns routing (one hop of 4.44 ns)

`link_eclk` has no figure of its own (Clocks and resets, section Link start).
The 124 ODDR71B parallel inputs driven by registers arrive at most 6.60 ns
after `pnl_clk` against 15.67 ns (16.67 ns less an assumed 1.0 ns setup),
on every seed (`flow/serializer_inputs.py`).

## Hold, crossings and DQ routes

| Check | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| hold, 47,681 register pairs from the SDF (`flow/hold_check.py`) | 0 violations, worst +0.228 ns | 0, +0.228 ns | 0, +0.394 ns | 0, +0.363 ns |
| clock crossings (`flow/crossings.py`) | pass | pass | pass | pass |
| worst routed crossing delay, against 8.0 ns | 5.11 ns | 5.72 ns | 5.09 ns | 5.11 ns |
| worst Gray pointer bit | 1.65 ns | 1.52 ns | 1.40 ns | 1.62 ns |
| DQ pad-to-register lane spread (`flow/dq_routes.py`, limit 0.5 ns) | 0.441 ns | 0.441 ns | 0.441 ns | 0.441 ns |

Every seed has 49,189 clocked inputs, 44 synchronized or bounded structures
with 479 first stages, 0 unsynchronized inputs and 96 pad loopbacks. The
worst crossing is the read of the capture ring into `mem_clk`. The hold
check compares register pairs of one clock source only, with nextpnr's own
hold figures (Hold analysis of nextpnr-ecp5, `runs/hold_analysis.md`).

## Utilization

Seed 1 packs 42,936 TRELLIS_COMB, 33,590 TRELLIS_FF, 97 DP16KD of 208, 65
MULT18X18D of 156, 212 TRELLIS_IO, 115 IOLOGIC and 90 SIOLOGIC. Against the
estimates of the requirements, from the synthesis statistics
(`flow/unit_utilisation.py`, LUT4 equivalents with a CCU2C counted as two):

| Unit | Estimate LUT4 | Measured LUT4 | Estimate EBR / MULT | Measured EBR / MULT |
|---|---|---|---|---|
| source input and mode detector (`src_input`) | 1,500 | 652 | 2 / 0 | 2 / 0 |
| tile classifier | 5,000 | 1,216 | 12 / 8 | 4 / 0 |
| tile maps, window buffers, lanes, blender (`scaler_core`) | 39,500 | 24,963 | 94 / 92 | 80 / 65 |
| frame store, with the read capture trainer | 4,000 | 8,061 | 12 / 0 | 7 / 0 |
| panel timing and LVDS (`panel_out`) | 1,500 | 1,479 | 4 / 0 | 4 / 0 |
| host port and registers | 1,500 | 1,001 | 0 / 0 | 0 / 0 |
| buffer manager and clocking | | 147 | | 0 / 0 |
| whole design | 53,000 | 37,520 | 124 / 100 | 97 / 65 |

## Out-of-context units

Each unit alone, `--out-of-context`, a third above its clock, seeds 1 and 2
(`flow/ooc.sh`, `flow/ooc_fstore.sh`):

| Unit | Target | seed 1 | seed 2 |
|---|---|---|---|
| `scaler_core` (core_clk) | 100 | 104.7 | 113.5 |
| `tile_classifier` (core_clk) | 100 | 106.2 | 106.3 |
| frame store, `mem_clk` | 167 | 144.0 FAIL | 140.3 FAIL |
| frame store, `core_clk` | 100 | 107.5 | 122.0 |
| frame store, `capture_clk` | 167 | 377.6 | 369.6 |

The frame store misses its out-of-context target on `mem_clk` and meets
125 MHz in the full device on three seeds. Its worst paths are in the
capture trainer's state logic (`runs/ooc_fstore.md`).

## Full-length runs

`flow/full_runs.sh` at production geometry (`CI=0`): 1920x1080 and 1280x720
sources at 74.25 MHz into the 2560x1440 panel at 60 MHz, the oscillators a
few hundred ppm apart with slow drift, every output frame compared bit for
bit with the model frame that the buffer rule chose, and every source frame
number checked against that choice (scene desktop_office). The nine plain
runs used the DELAYF model without delay (`--ideal-delay`) and ran side by
side with place and route and the checks.

| Run | Wall | Frames compared | Latency, first / last pixel (source frames) | Bus busy, mean / busiest line | Write FIFO peak | Events |
|---|---|---|---|---|---|---|
| full_m1_steady | 3465 s | 12 (11 new) | 0.988 / 1.008 | 49.8% / 68.9% | 160 of 512 | none |
| full_m2_steady | 3530 s | 13 (11 new) | 1.988 / 2.008 | 21.2% / 75.7% | 58 | none |
| full_m1_drop_repeat | 2602 s | 7 | 1.026 / 1.047 | 49.8% / 93.2% | 161 | 1 repeat, 1 drop |
| full_m2_drop_repeat | 2821 s | 9 | 2.023 / 2.088 | 20.9% / 84.1% | 97 | 1 drop, 1 repeat |
| full_m1_loss_clock | 3215 s | 11 (5 black) | 1.720 / 1.740 | 31.7% / 93.7% | 160 | black 17.01 ms after loss, relock 1.756 |
| full_m1_loss_syncs | 3218 s | 11 (5 black) | 1.719 / 1.739 | 31.7% / 93.7% | 160 | black 17.01 ms, relock 1.755 |
| full_m2_loss_clock | 3286 s | 12 (6 black) | 1.988 / 2.008 | 13.8% / 88.7% | 89 | black 17.01 ms, relock 1.752 |
| full_m2_loss_syncs | 3273 s | 12 (6 black) | 1.988 / 2.008 | 13.8% / 89.2% | 101 | black 17.01 ms, relock 1.751 |
| full_mode_change | 3269 s | 11 (3 black) | 1.728 / 1.748 | 28.9% / 88.7% | 160 | old frame bit-exact at 1080p, black 12.13 ms, relock 1.760 |

Limits: latency 2.1 source frames with 60 Hz sources, black within two
panel frames (33.32 ms), relock within three stable source frames. Every
run reports 0 output FIFO underflows, 0 input FIFO overflows and 0 write
FIFO overflows, and the lowest output FIFO level in an active cycle before
the last line is 474 entries (7.90 us). The drops and repeats are those of
the buffer rule for a source 4% fast and 4% slow, and no other drop or
repeat occurred. The drop and repeat runs report latency without holding
it to 2.1, because the offset stretches the source frame. The numbered
rectangle of the model was checked against whole frames (0 pixels differ).
The fast and slow SDRAM round trips (`full_m1_sdram_fast`, device 0 at a
4.0 ns round trip, and `full_m1_sdram_slow`, 8.0 ns) used the delayed DQ
inputs and ran for two output frames after the start, 7,399 and 7,361 s at
11.3 us per wall second. Both trained, compared four panel frames bit for
bit (one black, three new source frames), with latency 0.987 / 1.007,
no underflow and write FIFO high-water 160 of 512 words.

The latencies, loss and relock figures equal those of fb24da9
(`runs/full_length.md`), and the FIFO levels and bus loads differ by at most
two words and 0.5%.

## Checks at the CI geometry

| Check | Result | Wall |
|---|---|---|
| line coverage of the top-level testbench (`tb/run_sim.sh --coverage`) | 97.6% over 35 cases, all 35 and the model self-test passing (target 90%) | 1152 s |
| netlist smoke test on the synthesized netlist (`tb/run_netlist.sh`) | pass: 8 panel frames compared, 4 of them new source frames | 544 s |
| four-state Icarus run (`tb/run_xcheck.sh`) | 0 unknown in 115,124 samples of 153 control outputs and MISO, from 1 us after PLL lock to 416.6 us, through SDRAM initialization (202.8 us), training (done at 362.7 us, read latency 13) and the first tracking run (411.6 us) | 101 s |
| bitstream (`ecppack --compress`, seed 1) | packs | 3 s |
| frame store at 1080p line length (`tb/unit/fstore/run.sh --full`) | 9 checks pass: bus 49.8% busy over a source frame and 92.6% over the busiest output line, write FIFO high-water 160 of 512 words, longest wait of a write group 516 `mem_clk` cycles, smallest read deadline slack 4.22 us, no cycle above the old urgent level | 797 s |

## Wall times

`make full` took 7,474 s (2 h 5 min) and exited with status 2, because seed
3 misses `mem_clk`; every other stage passed. The simulations ran from the
start beside synthesis and place and route.

| Stage (`build/full/stages.tsv`) | Seconds |
|---|---|
| synthesis | 158 |
| place and route, four seeds side by side | 1,083 |
| hold, crossings, serializer inputs, DQ routes, per seed | 3 to 14 each |
| bitstream | 3 |
| out-of-context units, six runs side by side | 768 |
| line coverage | 1,152 |
| netlist smoke test | 544 |
| four-state run | 101 |
| frame store at 1080p line length | 797 |
| nine plain full-length runs, side by side | 3,598 |
| two round-trip runs, side by side | 7,474 |

## Moved from the README

Until release 1.3 the README's status section carried the rows below,
which this record lacked. They are copied unchanged, each with the commit
that it named there.

| Item | Result | Commit |
|---|---|---|
| RTL of every unit at production width and geometry | written, no stubs: trained SDRAM read capture, refused host accesses with QUEUE_FREE and the reset-seen bit, panel and power timing committed as sets by handshake, power sequencer on the oscillator domain with per-PLL resets, classifier texture count, forwarded SDRAM clocks delayed by 36 taps, retimed crossing FIFO read side, registered write burst start and output release per byte lane in the SDRAM controller | 23ab3af |
| Verilator lint `-Wall`, both geometries | clean, with `-Wno-PROCASSINIT` (power-up register values are intended) and a waiver for reset nets used both ways in `scaler_top` | 23ab3af |
| Pin plan | 232 of 259 pins, 16 LVDS data pairs on A pads of banks 2 and 7, 4 emulated clock pairs on C pads; `scripts/check_pins.py` passes and fails on a planted data pair on a C pad (Pin and bank plan) | 23ab3af |
| Classifier against generated ground truth | 99.91% of scored tiles at 1080p (184,747 of 184,909) and 99.92% at 720p (80,232 of 80,300); held-out set of twelve seeds 99.82% and 99.91%; every scene above 95% alone, the lowest the held-out HMI scene 3616 at 98.71% (`runs/classifier_bar.md`) | 999c92a |
| Classifier RTL and lanes against the model | every map entry equal on nine scenes at both CI sizes, 18 synthetic frames and two scenes at full size; lanes 770,513 vector checks, 0 mismatches (both in `make unit`) | 5c96bb7 |
| Top-level testbench, CI geometry | 35 cases and the model self-test, bit-exact against the model frame chosen by the buffer rule, every frame's number checked against that choice, frames around each reset compared with what the panel must show; 36 of 36 pass. A clean clone with an empty HOME ran `.ci/run` with `make full` running beside it: 8 targets passed, 0 failed, in 35 min on the loaded machine | 5c96bb7 |
| Read capture cases | fast, nominal, slow and between-edge round trips bit-exact after training (read latency 13, 14 at the slowest), a drift carried past the tap range with a phase step and no wrong pixel, a dead lane giving ERROR bit 8, a fixed setting that fails, and the capture registers read over SPI against every snapshot (`capture_snapshot`) | 5c96bb7 |
| DQ capture routes | every capture register two tiles from its pin; lane spread at most 0.441 ns on every seed (limit 0.5 ns) | 23ab3af |
| Murphi models (`make model`) | 14 passed, 0 failed: buffer exchange 223,304 states, line fetch 5,325,728 states, panel timing commit 7,178 states, no error; every fault variant gives its counterexample | 5c96bb7 |
| Planted faults (`tests/mutants.tsv`) | 11 of 11 runnable rows caught in the clean-clone CI run, one of them (M4) in the constraints; rows M9 to M12 were drawn this round in the commit sender, the capture report and the read capture ring, and M10 and M11 are caught by `capture_snapshot`, added for them; M1 stays listed as not run, because the fixed capture edge it changed was deleted | 5c96bb7 |
| Timing budgets (Timing budgets) | SDRAM address and command close with at least 0.92 ns, write data with 0.22 ns of hold on byte 11, read capture with 0.24 ns each side between tracking runs using the routed lane spread; receiver input and SPI (SCK at most 6.5 MHz) close; the LVDS skew budget misses by 0.32 ns | 23ab3af |

The unit estimates of the requirements sum to 53,000 LUT4, 124 EBR and 100
multipliers. The measured design uses 37,520 LUT4 equivalents, 97 EBR and
65 multipliers. The frame store (8,061) is above its estimate of 4,000,
because the read capture trainer compares every lane at every candidate
latency, and the lanes are below theirs. Nothing was padded.

## Not run or not met

Seed 3 misses `mem_clk` (above). The frame store misses its out-of-context
target. The round trips ran for two output frames, not ten. Hold was checked
between registers of one clock source only. The LVDS skew budget misses by
0.32 ns (Timing budgets, section LVDS output skew). Nothing was run on
hardware.
