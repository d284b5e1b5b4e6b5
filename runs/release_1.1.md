# Release 1.1

Release 1.1 is commit b824d77. `make full` ran on a clean clone of it with
an empty build folder and an empty HOME, on this machine (15 cores, nothing
else running but document work), with yosys 0.69, nextpnr-ecp5 0.11.1,
Verilator 5.046 and Icarus Verilog:

    git clone /work/main release-b824d77 && cd release-b824d77 && HOME=$(mktemp -d) make full

It started at 07:43 UTC and took 7,363 s (2 h 3 min). It exits 1, because seed 4
misses two clocks and the frame store misses its out-of-context target; the
stages with a nonzero exit are named below. Every other stage passed. The
commits after b824d77 change documents and run records only.

## Constraints against release 1.0

`git diff 23ab3af b824d77 -- constraints/` is empty: the LPF has not changed
since eb17839, so every pin site, bank, I/O standard and frequency of
release 1.0 stands. Mode 3 and the LVDS trim added no port.

## Place and route

`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static`, production
LPF, `flow/place_near_pins.py` before placement, no allow-fail option, four
seeds side by side (7.5 to 9.3 minutes each). Seed 1 is the committed seed.

| Clock (MHz) | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 75.00 | 91.4 | 89.5 | 83.5 | 68.1 FAIL |
| mem_clk | 125.00 | 128.1 | 132.2 | 130.3 | 112.2 FAIL |
| capture_clk | 125.00 | 196.1 | 244.3 | 230.9 | 215.5 |
| pnl_clk | 60.00 | 101.1 | 117.9 | 105.3 | 105.8 |
| src_clk | 74.25 | 147.8 | 149.4 | 149.2 | 152.7 |
| osc_sys | 25.00 | 144.5 | 133.0 | 136.7 | 142.3 |
| osc_panel | 30.00 | 269.0 | 249.6 | 252.3 | 259.4 |
| nextpnr exit status | | 0 | 0 | 0 | 1 |

Seeds 1, 2 and 3 meet every clock, so the committed seed and two others
meet the rule. At 730e35d all four seeds met every clock; the only RTL change
since then is the source watchdog's three-sample mode lock (c73e8ef), which
adds four flip-flops, and with it seed 4 places two units apart:

    seed 4 core_clk  source.pix_valid (25,35) -> memory.writer line start, frame end and group logic
                     (83,36), (83,28), (42,69), (36,57) -> writer.data_entry reset input (20,72)
                     5 LUT levels, 1.86 ns logic, 12.83 ns routing
    seed 4 mem_clk   memory.write_data_fifo.rd_flush (98,57) -> discarding -> ram_pop, placed by the
                     block RAM at (45,66) -> fetched_valid_next (98,59) -> room
                     1.29 ns logic, 7.62 ns routing (3.49 and 3.24 ns hops)

Both are placements that spread one unit's logic across the die: the
writer's word logic between the source input on the left and the write FIFO
on the right, and the FIFO read enable taken to its block RAM and back. The
register stages that they justify, a stage on the pixel bus into the frame
store's write port and a read enable of the write data FIFO computed from
registered terms, change the cycle timing of the write path and were not
put in before this release (README, known issue 1).

`link_eclk` has no figure of its own (Clocks and resets, section Link start).
The 124 ODDR71B parallel inputs driven by registers arrive at most 7.33 ns
after `pnl_clk` against 15.67 ns (16.67 ns less an assumed 1.0 ns setup),
on every seed (`flow/serializer_inputs.py`: 7.33, 6.45, 6.98 and 6.67 ns).

## Hold, crossings and DQ routes

| Check | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| hold, 49,118 register pairs from the SDF (`flow/hold_check.py`) | 0 violations, worst +0.394 ns | 0, +0.228 ns | 0, +0.228 ns | 0, +0.394 ns |
| clock crossings (`flow/crossings.py`) | pass | pass | pass | pass |
| worst routed crossing delay | 5.66 ns | 5.33 ns | 5.18 ns | 5.38 ns |
| worst Gray pointer bit | 1.61 ns | 1.66 ns | 1.58 ns | 1.57 ns |
| DQ pad-to-register lane spread (`flow/dq_routes.py`, limit 0.5 ns) | 0.441 ns | 0.441 ns | 0.441 ns | 0.441 ns |

Every seed has 50,632 clocked inputs, 51 synchronized or bounded structures
with 501 first stages, 0 unsynchronized inputs and 96 pad loopbacks. The
structures added since release 1.0 (the LVDS trim request and acknowledge,
the trained-flag synchronizer, the `link_running` level into the power
sequencer and the panel reset level into `core_clk`) are in
`flow/crossings.txt` and Clocks and resets, section Crossings. Each level and
toggle crossing is bounded by one receiving period, the figure that the check
applies. The worst crossing is the read of the capture ring into `mem_clk`
(seed 1) or the request FIFO (seeds 2 to 4). The hold check compares
register pairs of one clock source only (README, known issue 3).

## Utilization

Seed 1 packs 44,947 TRELLIS_COMB, 34,636 TRELLIS_FF, 97 DP16KD of 208, 65
MULT18X18D of 156, 212 TRELLIS_IO, 115 IOLOGIC and 90 SIOLOGIC. Against the
estimates of the requirements, from the synthesis statistics
(`flow/unit_utilisation.py`, LUT4 equivalents with a CCU2C counted as two):

| Unit | Estimate LUT4 | Measured LUT4 | Release 1.0 | Estimate EBR / MULT | Measured EBR / MULT |
|---|---|---|---|---|---|
| source input and mode detector (`src_input`) | 1,500 | 747 | 652 | 2 / 0 | 2 / 0 |
| tile classifier | 5,000 | 1,227 | 1,216 | 12 / 8 | 4 / 0 |
| tile maps, window buffers, lanes, blender (`scaler_core`) | 39,500 | 26,317 | 24,963 | 94 / 92 | 80 / 65 |
| frame store, with the read capture trainer | 4,000 | 8,741 | 8,061 | 12 / 0 | 7 / 0 |
| panel timing and LVDS (`panel_out`) | 1,500 | 1,627 | 1,479 | 4 / 0 | 4 / 0 |
| host port and registers | 1,500 | 895 | 1,001 | 0 / 0 | 0 / 0 |
| buffer manager and clocking | | 217 | 147 | | 0 / 0 |
| whole design | 53,000 | 39,772 | 37,520 | 124 / 100 | 97 / 65 |

The core grew by 1,354 LUT4 equivalents for mode 3, 1,284 of them the lane
block select (README, known issue 2). The frame store is above its estimate
because the read capture trainer compares every lane at every candidate
latency. The panel output passes its estimate by 127 with the LVDS trim
loader. Nothing was padded.

## Out-of-context units

Each unit alone, `--out-of-context`, a third above its clock, seeds 1 and 2
(`flow/ooc.sh`, `flow/ooc_fstore.sh`). The lanes are timed behind the block
select of lane 3 (`flow/ooc_lanes.v`), and the host port with its SPI pin
registers left in the fabric.

| Unit | Target (MHz) | seed 1 | seed 2 |
|---|---|---|---|
| `scaler_core` (core_clk) | 100 | 114.5 | 102.4 |
| `tile_classifier` (core_clk) | 100 | 103.7 | 103.7 |
| rule lane behind `lane_window` (core_clk) | 100 | 184.0 | 180.6 |
| interpolator lane behind `lane_window` (core_clk) | 100 | 152.6 | 156.8 |
| `host_port` (core_clk) | 100 | 132.3 | 145.4 |
| frame store, `mem_clk` | 167 | 152.7 FAIL | 151.7 FAIL |
| frame store, `core_clk` | 100 | 116.8 | 113.7 |
| frame store, `capture_clk` | 167 | 442.7 | 455.2 |

The frame store misses its out-of-context target on `mem_clk` after the three
attempts of `runs/ooc_fstore.md`, and meets 125 MHz in the full device on
seeds 1 to 3 (README, known issue 2).

## Full-length runs

`flow/full_runs.sh` at production geometry (`CI=0`): 1920x1080, 1280x720 and
1600x900 sources into the 2560x1440 panel at 60 MHz, the oscillators a few
hundred ppm apart with slow drift, every output frame compared bit for bit
with the model frame that the buffer rule chose, and every source frame
number checked against that choice (scene desktop_office). The sixteen plain
runs used the DELAYF model without delay (`--ideal-delay`) and ran side by
side at a lower priority than the round trips; all sixteen and the numbered
rectangle check passed in 2,748 s.

| Run | Wall | Frames compared | Latency, first / last pixel (source frames) | Bus busy, mean / busiest line | Write FIFO peak | Events |
|---|---|---|---|---|---|---|
| full_m1_steady | 2681 s | 12 (11 new) | 0.988 / 1.008 | 47.7% / 68.9% | 160 of 512 | none |
| full_m2_steady | 2703 s | 13 (11 new) | 1.988 / 2.008 | 20.4% / 75.7% | 58 | none |
| full_m3_steady | 2610 s | 12 (11 new) | 0.925 / 1.005 | 33.1% / 74.0% | 100 | none |
| full_m1_drop_repeat | 1987 s | 8 | 1.026 / 1.047 | 46.7% / 93.2% | 161 | 1 repeat, 1 drop |
| full_m2_drop_repeat | 2216 s | 10 | 2.024 / 2.088 | 19.9% / 81.3% | 77 | 1 drop, 1 repeat |
| full_m3_drop_repeat | 1976 s | 8 | 0.961 / 1.044 | 32.4% / 92.0% | 104 | 1 repeat, 1 drop |
| full_m1_loss_clock | 2508 s | 11 (5 black) | 1.720 / 1.740 | 31.1% / 93.2% | 160 | black 17.01 ms after loss, relock 1.756 |
| full_m1_loss_syncs | 2519 s | 11 (5 black) | 1.719 / 1.739 | 31.1% / 94.9% | 160 | black 17.01 ms, relock 1.755 |
| full_m2_loss_clock | 2558 s | 12 (6 black) | 1.988 / 2.008 | 13.6% / 87.5% | 86 | black 17.01 ms, relock 1.752 |
| full_m2_loss_syncs | 2523 s | 12 (6 black) | 1.988 / 2.008 | 13.6% / 87.0% | 103 | black 17.01 ms, relock 1.751 |
| full_m3_loss_clock | 2511 s | 11 (5 black) | 1.720 / 1.800 | 21.6% / 90.9% | 100 | black 17.01 ms, relock 1.818 |
| full_m3_loss_syncs | 2483 s | 11 (5 black) | 1.720 / 1.800 | 21.6% / 90.9% | 100 | black 17.01 ms, relock 1.818 |
| full_mode_change (1080p to 720p) | 2513 s | 11 (3 black) | 1.728 / 1.748 | 28.5% / 86.4% | 160 | old frame bit-exact at 1080p, black 12.13 ms, relock 1.760 |
| full_mode_change_1_to_3 | 2509 s | 11 (3 black) | 1.728 / 1.808 | 34.1% / 90.9% | 160 | old frame bit-exact at 1080p, black 12.13 ms, relock 1.826 |
| full_mode_change_3_to_2 | 2413 s | 11 (3 black) | 1.728 / 1.748 | 22.7% / 89.8% | 131 | old frame bit-exact at 1600x900, black 12.13 ms, relock 1.760 |
| full_m3_cvt_reduced | 1672 s | 7 (5 new) | 1.997 / 2.004 | 29.6% / 74.0% | 91 | none |

Limits: latency 2.1 source frames with 60 Hz sources, black within two
panel frames (33.32 ms), relock within three stable source frames. Every
run reports 0 output FIFO underflows, 0 input FIFO overflows and 0 write
FIFO overflows, and the lowest output FIFO level in an active cycle before
the last line is 474 entries (7.90 us). Every run trained at phase 37 with
read latency 12 and one training, and had at least one tracking run in
every output frame. The drops and repeats are those of the buffer rule for
a source 4% fast and 4% slow, and no other drop or repeat occurred; those
runs report latency without holding it to 2.1, because the offset
stretches the source frame. The reduced-blanking source of mode 3 runs
slower than the panel, so its latency nears two frames. The numbered
rectangle of the model was checked against whole frames (0 pixels differ in
each mode).

The fast and slow SDRAM round trips (`full_m1_sdram_fast`, device 0 at a
4.0 ns round trip, and `full_m1_sdram_slow`, 8.0 ns) used the delayed DQ
inputs and ran for two output frames after the start, 7,318 and 7,304 s at
11.5 us per wall second; this is the first full-size slow run since release
1.0. Both trained once (phase 22 and 46, read latency 13, the same taps
and windows), compared four panel frames bit for bit (one black, three new
source frames), with latency 0.987 / 1.007, a tracking run in each output
frame, no underflow and write FIFO high-water 160 of 512 words. Training
absorbs the whole 4 ns difference in the capture phase.

## Checks at the CI geometry

| Check | Result | Wall |
|---|---|---|
| line coverage of the top-level testbench (`tb/run_sim.sh --coverage`) | 97.5% over 55 cases of all three modes, all 55 and the model self-test passing (target 90%) | 1,346 s |
| netlist smoke test on the synthesized netlist (`tb/run_netlist.sh`) | both cases pass: `netlist_smoke` (mode 1) and `netlist_smoke_m3` (mode 3), 8 panel frames compared each, 4 of them new source frames | 552 s |
| four-state Icarus run (`tb/run_xcheck.sh`) | 0 unknown in 115,124 samples of 153 control outputs and MISO, to 418.8 us, through SDRAM initialization (202.8 us), training (done at 362.7 us, read latency 13) and the first tracking run (413.8 us) | 80 s |
| bitstream (`ecppack --compress`, seed 1) | packs | 2 s |
| frame store at 1080p line length (`tb/unit/fstore/run.sh --full`) | 9 checks pass: bus 49.8% busy over a source frame and 92.6% over the busiest output line, write FIFO high-water 160 of 512 words, longest wait of a write group 516 `mem_clk` cycles, smallest read deadline slack 4.22 us, no cycle above the old urgent level | 737 s |

The planted-fault runs of the netlist smoke test (`--fault data`, `--fault
stuck`) are not part of `make full`. With the mode-3 case added, the data
fault was planted in a netlist synthesized from the RTL of a262f1a (before the
watchdog change) and failed both smoke cases; the stuck fault was not run
again.

## Wall times

A clean clone of 3ace41d, which adds only this record and the README to
b824d77, ran `.ci/run` with an empty HOME in 688 s on an otherwise idle
machine with one documentation job beside it: 8 passed, 0 failed.

`make full` took 7,363 s and exited with status 2 (`make` reports the
script's exit 1). The simulations ran from the start beside synthesis and
place and route, 677% of one core on average, at most 2.9 GB resident in
one process.

| Stage (`build/full/stages.tsv`) | Seconds |
|---|---|
| synthesis | 70 |
| place and route, four seeds side by side | 562 |
| hold, crossings, serializer inputs, DQ routes, per seed | 2 to 9 each |
| bitstream | 2 |
| out-of-context units, twelve runs side by side | 545 (longest, `scaler_core` seed 2) |
| line coverage | 1,346 |
| netlist smoke test, modes 1 and 3 | 552 |
| four-state run | 80 |
| frame store at 1080p line length | 737 |
| sixteen plain full-length runs, side by side | 2,748 |
| two round-trip runs, side by side | 7,363 |

The stages with a nonzero exit are the two frame store out-of-context runs,
and the summary adds "timing not met on every seed" for seed 4.

## Moved from the README

Until release 1.3 the README's status section carried the rows below,
which this record lacked. The first belongs to the release run and the
others are the separate runs made before it. They are copied unchanged,
each with the commit that it named there (the release run's row with
b824d77).

| Item | Result | Commit |
|---|---|---|
| Design change in this release | the source watchdog takes a mode only after three equal synchronized samples, since the mode-3 code changes two bits at once (c73e8ef); `tb/unit/cdc` drives it through skewed synchronizers, 4,800 locks, and fails on the first-sample lock | b824d77 |
| Mode 3 in the RTL | mode detector with line totals matched within 32 clocks (CI 3), so the CVT reduced-blanking timing locks as mode 3 and CVT normal blanking matches no mode; pairs as at 1080p; classifier at 200 tiles per row with the 4-line last row; frame store at 400 words a line; lane group generator (`lane_groups`) and a per-lane block select (`lane_window`) in front of the rule network and the interpolator; no new pins or LPF sites | e805d5f |
| Growth of the changed units against release 1.0 (LUT4 equivalents, `flow/unit_utilisation.py`) | `scaler_core` 24,963 to 26,317 (+1,354, of which 1,284 the block select and 40 the group generator and mode-3 geometry), `src_input` 652 to 748, `tile_classifier` 1,216 to 1,227, `buffer_manager` 100 to 104; no EBR or multiplier added. The block select is 11% of the window and interpolator unit, more than the tenth that the requirements expected (README, known issue 2) | e805d5f |
| Whole design | 44,948 TRELLIS_COMB, 34,632 TRELLIS_FF, 97 DP16KD, 65 MULT18X18D, 212 TRELLIS_IO; 39,773 LUT4 equivalents against the estimated 53,000 | 730e35d |
| Place and route, four seeds | every clock met on all four seeds: `mem_clk` 127.3, 127.2, 128.3 and 133.3 MHz, `core_clk` 90.1, 83.2, 86.7 and 85.3 MHz, `capture_clk` at least 214.3, `pnl_clk` at least 83.4 MHz. The crossing FIFO's full flag is registered from Gray compares, the controller and trainer logic were restructured, the DQ release copies take their edge's copy (which removed release 1.0's seed-3 path) and the host register read is pipelined (`runs/timing_closure.md`). e805d5f, before the register read change, also met every clock on all four seeds (`core_clk` 80.4 MHz at worst) | RTL of 730e35d |
| Hold, crossings, serializer inputs and DQ routes, every seed | hold 0 violations over 49,110 register pairs, worst +0.228 ns; crossings pass with 51 structures and 501 first stages, none unsynchronized, worst routed delay 5.13 ns, Gray bits at most 1.63 ns; ODDR71B parallel inputs at most 7.93 ns against 15.67 ns; DQ lane spread 0.441 ns (limit 0.5); bitstream packs from seed 1 | RTL of 730e35d |
| Out-of-context units | lanes behind the block select at 100 MHz: rule lane 184.0 / 180.6 MHz, interpolator 152.6 / 156.8 MHz, `scaler_core` 102.5 / 109.5 MHz (8630c19, `runs/ooc_lanes.md`); frame store 151.1 / 153.0 MHz on `mem_clk` against 167 MHz, not met (f137be1, `runs/ooc_fstore.md`) | as named |
| Top-level testbench, CI geometry | 55 cases and the model self-test pass bit-exact (also at 730e35d in its CI run), among them 14 mode-3 cases (drift, lock and relock, loss by clock, syncs and VS, the three mode changes, both CVT timings, each domain reset), the exact reset-frame compare of every panel frame around a reset, `core_reset_mid_write`, `loss_with_latest_pending`, `link_relock_alignment`, `commit_pending`, `power_commit_pending` and `lvds_trim`; slowest case `capture_drift` 402 s on a loaded machine | adb1eb6 |
| Unit testbenches (`make unit`) | lanes 1,323,473 checks (552,960 through `lane_groups` and `lane_window` at steps 12, 8 and 10, both group parities, every odd phase), classifier 8 runs against the model including 1600x900 and 80x45, mode detector 476 checks at both geometries, frame store 9, crossings 152; 0 failures | adb1eb6 |
| Model tests (`make model-test`) | 122 passed, 51 of them for mode 3 (group generator, edges, row pattern, 4-line last tile row) | adb1eb6 |
| Classifier at 1600x900 | 99.92% of scored tiles over the scenes and 99.88% over the held-out seeds, every scene at 99.15% or more, every scored tile of the 4-line last row agreeing (`runs/classifier_bar.md`) | bebf6ac |
| Timing budgets (Timing budgets) | receiver input derived again at 54 and 48.875 MHz: setup and hold margins 2.7 / 1.2 ns and 3.7 / 1.2 ns with the receiver's figures assumed; LVDS skew with the settable trim misses by 0.065 ns (0.015 ns with a non-varying tap), against 0.32 ns at release 1.0 (`runs/lvds_trim.md`) | e805d5f |
| Murphi models (`make model`) | 15 passed, 0 failed; the panel timing commit model follows the new acknowledge rule (8,647 states) and its new fault variant `deliver_at_start` gives a counterexample | e805d5f |
| Full-length runs at production geometry | 16 of 16 pass bit-exact with every frame number checked: the nine plain runs of release 1.0 again and seven of mode 3 (ten or more output frames steady, a drop and a repeat, loss by clock and by syncs at the worst panel phase, the changes 1080p to 1600x900 and 1600x900 to 720p at output line 400, the CVT reduced-blanking timing). Mode 3: latency at most 1.044 source frames (2.004 in the reduced-blanking variant, whose source runs slower than the panel), bus 33.1% busy over a frame and 92.0% over the busiest line, write FIFO peak 104 of 512, black 17.0 ms after a loss, relock 1.82 stable source frames, a tracking run in every output frame; no underflow or overflow in any run (`runs/full_length.md`) | 75916bd |
| Line coverage, netlist smoke test, four-state run | line coverage 97.5% over 55 cases of all three modes, all passing (target 90%; 97.3% at 0e3a1b5 before the register read change); the smoke test passes on the synthesized netlist (8 panel frames compared, 4 of them new source frames, in mode 1 only) and fails on the planted inverted LVDS data bit (`tb/run_netlist.sh --fault data`; both planted faults at 875d1be, `runs/netlist_fault.md`); the four-state run shows 0 unknown on 153 control outputs and MISO to 418.8 us, through SDRAM initialization, training and the first tracking run | 783e174 (RTL of 730e35d) |
| Frame store at 1080p line length (`tb/unit/fstore/run.sh --full`) | 9 checks pass; bus 49.8% busy over a source frame and 92.6% over the busiest output line, write FIFO high-water 160 of 512 words, longest write wait 516 `mem_clk` cycles, smallest read deadline slack 4.22 us, the same as release 1.0 | 783e174 (RTL of 730e35d) |
| CI (`.ci/run` on a clean clone with an empty HOME) | 8 targets passed, 0 failed, in 970 s with four place and route seeds beside it (977 s at adb1eb6 with sixteen full-length runs); planted faults 15 of 15 runnable rows caught (M13 to M19 drawn this round in the mode detector, the lane group generator, the lane select and the trim loader; M1 deleted and M14, M17 and M18 equivalent, listed and not run). On an idle machine a clean clone of 2a05ffd ran in 403 s | 730e35d |

## Not run or not met

Seed 4 misses `core_clk` and `mem_clk` (above). The frame store misses its
out-of-context target on `mem_clk`. Hold was checked between registers of one
clock source only. The LVDS skew budget misses by 0.065 ns (Timing budgets,
section LVDS output skew). The round trips ran for two output frames, not
ten. Nothing was run on hardware.
