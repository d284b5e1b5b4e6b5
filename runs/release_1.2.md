# Release 1.2

Release 1.2 is commit 8aebcec. `make full` ran on a clean clone of it with
an empty build folder and an empty HOME, on this machine (15 cores, nothing
else running but document work), with yosys 0.69, nextpnr-ecp5 0.11.1,
Verilator 5.046 and Icarus Verilog:

    git clone /work/main release12 && cd release12 && HOME=$(mktemp -d) make full

It started at 00:08 UTC and took 9,131 s (2 h 32 min). It exits 1 only because the frame store misses its out-of-context target; every other stage passed. The commits after 8aebcec change documents and run records only.

## Constraints against release 1.1

`git diff b824d77 8aebcec -- constraints/` changes one line:

    -FREQUENCY PORT "src_clk" 74.25 MHZ;
    +FREQUENCY PORT "src_clk" 82.5 MHZ;

The source clock is constrained at 82.5 MHz, the highest pair clock of a
165 MHz receiver, because an unsupported source such as 1600x1200 at 60 Hz
(81.0 MHz as pairs) must still be measured by the mode detector (Clocks and
resets, and Timing budgets, section Receiver input at 74.25 and 82.5 MHz).
Every pin site, bank and I/O standard of release 1.0 stands; release 1.2
adds no port.

## Place and route

`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static`, production
LPF, `flow/place_near_pins.py` before placement, no allow-fail option, four
seeds side by side (10.2 to 11.6 minutes each). Seed 1 is the committed seed.

| Clock (MHz) | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 75.00 | 88.1 | 84.3 | 88.0 | 78.2 |
| mem_clk | 125.00 | 134.1 | 145.4 | 141.9 | 140.9 |
| capture_clk | 125.00 | 209.0 | 216.5 | 222.6 | 209.4 |
| pnl_clk | 60.00 | 112.5 | 113.3 | 107.2 | 107.0 |
| src_clk | 82.50 | 105.7 | 114.9 | 110.2 | 104.5 |
| osc_sys | 25.00 | 142.8 | 129.9 | 136.1 | 134.1 |
| osc_panel | 30.00 | 233.1 | 230.6 | 218.4 | 245.8 |
| nextpnr exit status | | 0 | 0 | 0 | 0 |

Every seed meets every clock. `mem_clk` keeps 0.54, 1.12, 0.95 and 0.90 ns
of slack (7.3% above 125 MHz at worst, on seed 1), against 2.5% at worst on
the passing seeds of release 1.1. The worst paths:

    seed 1 mem_clk   write_data_fifo.rd_flush (104,20) -> take and slot select -> slot1            1.29 ns logic, 6.17 ns routing
    seed 2 mem_clk   controller read_done timer -> burst timer of bank 1                             1.50 ns logic, 5.38 ns routing
    seed 3 mem_clk   controller read_done timer -> burst timer                                       1.50 ns logic, 5.55 ns routing
    seed 4 mem_clk   controller write beat (109,56) -> right edge copy of the beat state             1.08 ns logic, 6.01 ns routing
    seed 4 core_clk  core_rst (32,7) -> window buffers' rd_data_ready (103,64) -> read port count (103,14)
                     2.02 ns logic, 10.77 ns routing

`core_clk` on seed 4 keeps 4% of margin on `core_rst` used as logic in the
window buffers' read handshake, whose read port lies across the die (README,
known issue 1). The register stages and
placement that closed the four seeds are in `runs/timing_closure.md`,
section Closing release 1.2 on four seeds: the pixel bus stage into the
frame store (release 1.1's seed 4 `core_clk` path), the crossing FIFOs on
the DP16KD output registers with their compares registered (the write data
FIFO path of release 1.1's seed 4 `mem_clk`), the registered training
pattern term, the DQ release copies without reset, the mode detector's
registered compares and the SDRAM output stages pulled towards the
controller.

`link_eclk` has no figure of its own (Clocks and resets, section Link start).
The 128 ODDR71B parallel inputs, 12 of them constant, arrive at most 6.02
ns after `pnl_clk` against 15.67 ns (16.67 ns less an assumed 1.0 ns setup)
on every seed (`flow/serializer_inputs.py`: 5.95, 5.59, 6.02 and 5.40 ns).

## Hold, crossings and DQ routes

| Check | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| hold, 54,142 register pairs from the SDF (`flow/hold_check.py`) | 0 violations, worst +0.394 ns | 0, +0.228 ns | 0, +0.228 ns | 0, +0.228 ns |
| clock crossings (`flow/crossings.py`) | pass | pass | pass | pass |
| worst routed crossing delay | 5.53 ns | 5.17 ns | 6.03 ns | 5.18 ns |
| DQ pad-to-register lane spread (`flow/dq_routes.py`, limit 0.5 ns) | 0.441 ns | 0.441 ns | 0.441 ns | 0.441 ns |

Every seed has 55,919 clocked inputs, 54 synchronized or bounded structures
with 532 first stages, 0 unsynchronized inputs and 96 pad loopbacks. The
worst crossing is the request FIFO's distributed RAM read into `mem_clk` on
every seed. The structures added in release 1.2 are in `flow/crossings.txt`
and Clocks and resets, section Crossings: the source measurements, proven,
fault and unsupported levels into `core_clk` with the candidate code in the
input FIFO entry (`src_watchdog.sync`, `src_input` FIFO), the memory test
request level into `mem_clk` (`frame_store.request_sync`) and the memory
test report with its request and acknowledge toggles
(`capture_report.request_sync`, `ack_sync`, the held report waived as
held from its request until acknowledged). The pattern selection and fill
color travel in the committed panel set through the existing commit
handshake, so they add no structure. The pixel bus stage adds no crossing.
The hold check compares register pairs of one clock source only (README,
known issue 3).

## Utilization

Seed 1 packs 48,956 TRELLIS_COMB, 37,257 TRELLIS_FF, 97 DP16KD of 208, 65
MULT18X18D of 156, 212 TRELLIS_IO, 115 IOLOGIC and 90 SIOLOGIC (release
1.1: 44,947 and 34,636, the rest equal). Against the estimates of the
requirements and release 1.1, from the synthesis statistics
(`flow/unit_utilisation.py`, LUT4 equivalents with a CCU2C counted as two):

| Unit | Estimate LUT4 | Release 1.2 | Release 1.1 | Estimate EBR / MULT | Measured EBR / MULT |
|---|---|---|---|---|---|
| source input and mode detector (`src_input`) | 1,500 | 1,133 | 747 | 2 / 0 | 2 / 0 |
| tile classifier | 5,000 | 1,227 | 1,227 | 12 / 8 | 4 / 0 |
| tile maps, window buffers, lanes, blender (`scaler_core`) | 39,500 | 26,317 | 26,317 | 94 / 92 | 80 / 65 |
| frame store, with the read capture trainer and the memory test | 4,000 | 11,064 | 8,741 | 12 / 0 | 7 / 0 |
| panel timing, LVDS and test patterns (`panel_out`) | 1,500 | 2,474 | 1,627 | 4 / 0 | 4 / 0 |
| host port and registers | 1,500 | 1,244 | 895 | 0 / 0 | 0 / 0 |
| buffer manager, clocking and the pixel bus stages | | 225 | 217 | | 0 / 0 |
| whole design | 53,000 | 43,685 | 39,772 | 124 / 100 | 97 / 65 |

The frame store grew by 2,323 LUT4 equivalents: the memory test, the
training choice with its per-bit marks and the two report snapshots, and
the third output buffer entry and registered compares of the crossing
FIFOs. The panel output grew by 847, most of it the pattern generator's
comparators, and passes its estimate by 974; the source input grew by 386
for the candidate and lock states, the measurements and the registered
compares, and the host port by 349 for the new registers. The two pixel
bus stages are 52 flip-flops each. Nothing was padded.

## Out-of-context units

Each unit alone, `--out-of-context`, a third above its clock, seeds 1 and 2
(`flow/ooc.sh`, `flow/ooc_panel.sh`, `flow/ooc_fstore.sh`). The lanes are
timed behind the block select of lane 3 (`flow/ooc_lanes.v`), the host port
and the source input with their pin registers left in the fabric, and the
panel output with fabric stand-ins for its ODDR71B and DELAYF cells whose
parallel inputs are registered on `pnl_clk`. Figures are those after
routing.

| Unit | Clock | Target (MHz) | seed 1 | seed 2 | Release 1.1 |
|---|---|---|---|---|---|
| `scaler_core` | core_clk | 100 | 114.5 | 102.4 | 114.5 / 102.4 |
| `tile_classifier` | core_clk | 100 | 103.7 | 103.7 | 103.7 / 103.7 |
| rule lane behind `lane_window` | core_clk | 100 | 184.0 | 180.6 | 184.0 / 180.6 |
| interpolator lane behind `lane_window` | core_clk | 100 | 152.6 | 156.8 | 152.6 / 156.8 |
| `host_port` | core_clk | 100 | 119.9 | 113.7 | 132.3 / 145.4 |
| `panel_out` with the pattern generator | pnl_clk | 80 | 130.7 | 122.1 | not run |
| `panel_out` | core_clk | 100 | 145.0 | 158.3 | not run |
| `panel_out` | osc_sys | 33.3 | 134.4 | 137.9 | not run |
| `src_input` | src_clk | 110 | 115.5 | 115.7 | not run |
| `src_input` | core_clk | 100 | 174.3 | 181.5 | not run |
| frame store with the memory test | mem_clk | 167 | 153.8 FAIL | 148.9 FAIL | 152.7 / 151.7 FAIL |
| frame store | core_clk | 100 | 117.3 | 112.0 | 116.8 / 113.7 |
| frame store | capture_clk | 167 | 497.5 | 437.1 | 442.7 / 455.2 |

Every unit but the frame store meets its target on both seeds. The core
units give the figures of release 1.1 again, because their RTL and the
tools are unchanged. The host port lost margin to the registers that
release 1.2 added to its write decode (worst path `spi.bus_addr` into the
clock enable of `file.h_active`, 1.92 ns of logic and 6.88 ns of routing).
The frame store misses 167 MHz on `mem_clk` after four attempts: its worst
paths are the controller's issue logic into `head_access_ready` (seed 1
from `head_train`, seed 2 from the registered pick, 1.71 ns of logic and
4.8 to 5.0 ns of routing), and it meets 125 MHz in the full device on every
seed (README, known issue 2).

## Full-length runs

`flow/full_runs.sh` at production geometry (`CI=0`): 1920x1080, 1280x720 and
1600x900 sources and the release 1.2 sources of another size into the
2560x1440 panel at 60 MHz, the oscillators a few hundred ppm apart with slow
drift, every output frame compared bit for bit with the model frame that
the buffer rule chose, and every source frame number checked against that
choice (scene desktop_office). The twenty-one plain runs used the DELAYF
model without delay (`--ideal-delay`) and ran side by side, sixteen at a
time, at a lower priority than the round trips; all twenty-one and the
numbered rectangle check passed in 7,464 s.

| Run | Result | Wall | Frames compared | Latency, first / last pixel (source frames) | Bus busy, mean / busiest line | Write FIFO peak | Events |
|---|---|---|---|---|---|---|---|
| full_m1_steady | PASS | 4864 s | 12 (1 black, 11 new) | 0.988 / 1.008 | 47.7% / 68.9% | 160 | none |
| full_m2_steady | PASS | 4839 s | 13 (2 black, 11 new) | 1.988 / 2.008 | 20.4% / 75.7% | 59 | none |
| full_m1_drop_repeat | PASS | 3706 s | 8 (1 black, 6 new) | 1.026 / 1.047 | 46.7% / 93.2% | 162 | repeat, drop |
| full_m2_drop_repeat | PASS | 4166 s | 10 (2 black, 7 new) | 2.024 / 2.088 | 19.9% / 81.3% | 77 | drop, repeat |
| full_m1_loss_clock | PASS | 4681 s | 11 (5 black, 6 new) | 1.720 / 1.740 | 31.1% / 93.2% | 160 | black 17.01 ms, relock 1.756 |
| full_m1_loss_syncs | PASS | 4622 s | 11 (5 black, 6 new) | 1.719 / 1.739 | 31.1% / 94.9% | 160 | black 17.01 ms, relock 1.755 |
| full_m2_loss_clock | PASS | 4735 s | 12 (6 black, 6 new) | 1.988 / 2.008 | 13.6% / 87.5% | 88 | black 17.01 ms, relock 1.752 |
| full_m2_loss_syncs | PASS | 4745 s | 12 (6 black, 6 new) | 1.988 / 2.008 | 13.6% / 87.0% | 103 | black 17.01 ms, relock 1.751 |
| full_mode_change | PASS | 4538 s | 11 (3 black, 8 new) | 1.728 / 1.748 | 28.5% / 86.4% | 160 | black 12.13 ms, relock 1.760 |
| full_m3_steady | PASS | 4765 s | 12 (1 black, 11 new) | 0.925 / 1.005 | 33.1% / 74.0% | 101 | none |
| full_m3_drop_repeat | PASS | 3435 s | 8 (1 black, 6 new) | 0.961 / 1.044 | 32.4% / 92.0% | 104 | repeat, drop |
| full_m3_loss_clock | PASS | 4596 s | 11 (5 black, 6 new) | 1.720 / 1.800 | 21.6% / 90.9% | 101 | black 17.01 ms, relock 1.818 |
| full_m3_loss_syncs | PASS | 4528 s | 11 (5 black, 6 new) | 1.720 / 1.800 | 21.6% / 90.9% | 101 | black 17.01 ms, relock 1.818 |
| full_mode_change_1_to_3 | PASS | 4620 s | 11 (3 black, 8 new) | 1.728 / 1.808 | 34.1% / 90.9% | 160 | black 12.13 ms, relock 1.826 |
| full_mode_change_3_to_2 | PASS | 4517 s | 11 (3 black, 8 new) | 1.728 / 1.748 | 22.7% / 89.8% | 131 | black 12.13 ms, relock 1.760 |
| full_m3_cvt_reduced | PASS | 3053 s | 7 (2 black, 5 new) | 1.997 / 2.004 | 29.6% / 74.0% | 91 | none |
| full_unsupported_1366 | PASS | 2684 s | 9 (6 black, 3 new) | 1.678 / 1.698 | 21.3% / 94.3% | 160 | black 11.29 ms, relock 1.713 |
| full_unsupported_1600x1200 | PASS | 2480 s | 9 (5 black, 4 new) | 1.679 / 1.758 | 24.9% / 87.5% | 101 | black 11.30 ms, relock 0.776 |
| full_patterns | PASS | 1777 s | 0 (0 black, 0 new) | 0.000 / 0.000 | -% / -% | - | none |
| full_memtest_pass | PASS | 3238 s | 14 (3 black, 10 new) | 1.985 / 2.004 | 47.3% / 68.9% | 160 | none |
| full_memtest_fault | PASS | 951 s | 4 (4 black, 0 new) | 0.000 / 0.000 | 15.9% / 23.7% | 0 | none |

Limits: latency 2.1 source frames with 60 Hz sources, black within two
panel frames (33.32 ms), relock within three stable source frames. Every
run reports 0 output FIFO underflows, 0 input FIFO overflows and 0 write
FIFO overflows, and the lowest output FIFO level in an active cycle before
the last line is 473 entries (7.88 us). Every run trained at phase 37 with
read latency 12 and one training before any test, and had at least one
tracking run in every output frame that it judged. The drops and repeats
are those of the buffer rule for a source 4% fast and 4% slow. The relock
figures of the three modes after a loss (1.751 to 1.818) match release 1.1
within 0.001 frames.

The release 1.2 runs:

- `full_unsupported_1366`: 1366x768 as pairs for four source frames, then
  1080p. One ERROR bit 9 event, read 13.5 us after the third VS, no other
  ERROR bit; black 11.29 ms after the change, relock 1.713 source frames,
  the 1080p frames bit-exact after it.
- `full_unsupported_1600x1200`: 1600x1200 with reduced blanking for three
  frames, then 1600x900. One ERROR bit 9 event and no other; relock 0.776
  source frames, the 1600x900 frames bit-exact.
- `full_patterns`: every pattern for one panel frame at 2560x1440 with no
  source: 5 pattern frames checked bit-exact at the panel receiver model,
  the link identification frame bit-exact, the trim frame with 0 wrong of
  18,432,000 active words on the 20 pairs and 0 wrong of 954,240 blanking
  words, no underflow after the fill was applied.
- `full_memtest_pass`: the memory test on a fault-free board across an
  output frame: MEMTEST_STATUS 0x0003 (done, pass), every DQ and address
  field 0, STATUS bit 15 seen while it ran, and 10 new source frames
  bit-exact after the retraining.
- `full_memtest_fault`: DQ 37 stuck at 0: MEMTEST_STATUS 0x0009 (done,
  failed), MEMTEST_DQ2 0x0020, CAPTURE_LANE_FAIL 0x0010 and CAPTURE_BIT_FAIL2
  0x0020 after the training, which fails (ERROR bit 8), and every panel
  frame black.

The fast and slow SDRAM round trips (`full_m1_sdram_fast`, device 0 at a
4.0 ns round trip, and `full_m1_sdram_slow`, 8.0 ns) used the delayed DQ
inputs and ran for two output frames after the start, 8,913 and 9,063 s at
9.2 to 9.4 us per wall second beside the other stages. Both passed: each
trained once (phase 22 and 46, read latency 13, the same taps and windows),
compared four panel frames bit for bit (one black, three new source frames)
with latency 0.987 / 1.007, a tracking run in each output frame, no
underflow and write FIFO high-water 160 of 512 words.

## Checks at the CI geometry

| Check | Result | Wall |
|---|---|---|
| line coverage of the top-level testbench (`tb/run_sim.sh --coverage`) | 97.8% over 79 cases of all three modes, all 79 and the model self-test passing (target 90%) | 2,802 s |
| netlist smoke test on the synthesized netlist (`tb/run_netlist.sh`) | both cases pass: `netlist_smoke` (mode 1) and `netlist_smoke_m3` (mode 3), every panel frame black or the model frame of the number it carries | 729 s |
| planted netlist faults (`--fault data`, `--fault stuck`, in copies of the release netlist) | each caught by both smoke cases | 642 s, 629 s |
| four-state Icarus run (`tb/run_xcheck.sh`) | 0 unknown in 115,126 samples of 153 control outputs and MISO, to 418.8 us, through SDRAM initialization, training and the first tracking run | 87 s |
| bitstream (`ecppack --compress`, seed 1) | packs | |
| frame store at 1080p line length (`tb/unit/fstore/run.sh --full`) | 9 checks pass, 1,072,800 stored words and 2,160 read lines checked | 842 s |

## CI

A clean clone of 8aebcec with an empty HOME ran `.ci/run` on an otherwise
idle machine before the release run, in 1,260 s with the package step: 8
targets passed and 0 failed. The targets took 1,256 s in three lanes; the
planted faults took the longest lane (1,256 s), the top-level testbench
952 s (79 cases and the model self-test, 866 s of cases), the unit
testbenches 390 s and the model tests 43 s (152 passed). All 22 runnable
planted faults were caught; M1 (deleted) and M14, M17 and M18
(equivalent) are listed and not run. This is 56 s over the 20-minute aim
(README, known issue 13).

## Wall times

`make full` took 9,131 s (2 h 32 min, 00:08 to 02:40 UTC) and exited with
status 2 (`make` reports the script's exit 1). The only stages with a
nonzero exit are the two frame store out-of-context runs. The simulations
ran from the start beside synthesis, place and route and the later stages.

| Stage (`build/full/stages.tsv`) | Seconds |
|---|---|
| synthesis | 106 |
| place and route, four seeds side by side | 699 |
| hold, crossings, serializer inputs, DQ routes, per seed | 3 to 13 each |
| bitstream | 4 |
| out-of-context units, sixteen runs side by side | 700 (longest, `scaler_core` seed 2) |
| line coverage | 2,802 |
| netlist smoke test, modes 1 and 3 | 729 |
| planted netlist faults | 642 and 629 |
| four-state run | 87 |
| frame store at 1080p line length | 842 |
| twenty-one plain full-length runs, side by side | 7,464 |
| two round-trip runs, side by side | 9,131 |

## Moved from the README

Until release 1.3 the README's status section carried the text and rows
below, which this record lacked. They are copied unchanged. The timing
budgets of the release run stood in its summary table:

| Item | Result | Commit |
|---|---|---|
| Timing budgets (Timing budgets) | SDRAM address and command and write data close as at release 1.1 (output registers in the I/O cells); read capture closes with the routed lane spread of 0.441 ns; the receiver input closes at 74.25, 54 and 48.875 MHz and misses setup by 0.47 ns at 82.5 MHz with assumed receiver figures (README, known issue 26); LVDS skew with the trim misses by 0.065 ns (README, known issue 4); SPI closes | 8aebcec |

The rest stood after that table, each row with the commit that it named.

Release 1.2 adds to release 1.1 the sources of another size, the panel test
patterns, the SDRAM memory test with the training choice, VERSION 0x0102
and the bring-up procedure (Scaler interface, section Bring-up procedure).
Its closure added a register stage on the pixel bus into the frame store
and the buffer manager, put the crossing FIFOs on the DP16KD output
registers, registered the mode detector's compares and several controller
and trainer terms, and placed the SDRAM output stages part of the way
towards the controller (`runs/timing_closure.md`, section Closing release
1.2 on four seeds). The table below holds the figures of the separate runs
made before the release run, each with its commit.

| Item | Result | Commit |
|---|---|---|
| Sources of another size | mode detector with search, candidate and lock states: a blanking line in a mode window makes a candidate, the first two active lines that match exactly lock it, the candidate's code travels with its frame, a loss only for a lock that has completed a frame, an unsupported state (STATUS bit 14, ERROR bit 9 once per change of the source) and the measurements LINE_CLOCKS, LINE_ACTIVE, FRAME_TOTAL and FRAME_LINES; watchdog lock after four equal samples; mode windows checked at elaboration (fails yosys, Verilator and Icarus on overlapping parameters); `src_clk` constrained at 82.5 MHz | 4ff034a, 3a6b1e8 |
| Mode detector unit testbench at production parameters (`tb/unit/source`) | 18 timings as the receiver sends them pass (the three modes, both 1600x900 variants and CVT normal blanking, 1080p30 as pairs shown as mode 1; 1366x768, 1360x768, 1280x960, 1280x1024, 1440x900 and 1680x1050 with both blankings, 1600x1200 DMT and reduced blanking, 1920x1080 CVT reduced blanking and 800x600 each unsupported with exactly one event between the third and fourth VS); fails on a planted one-frame unsupported rule | 10243e7 |
| Unsupported sources at the CI geometry | `unsupported_blanking_in_window`, `unsupported_active_over_limit` (one ERROR bit 9 event, no bit 3 or 5, STATUS and the four measurements read over SPI), `unsupported_clock_stop` (two events, measurements 0 while stopped), `unsupported_from_mode3` (one loss, one unsupported event, relock 1.70 source frames) and `unsupported_same_total` (relock 2.09, was 3.09 before 3a6b1e8) pass; all five fail on the RTL of release 1.1 | a0f916d |
| Panel test patterns | generator after the output FIFOs on `pnl_clk` (fill, bars, ramp, trim, link identification, border and grid), selection and fill in the committed panel set, model `model/patterns.py` (30 model tests). Six cases pass: every pattern bit-exact with no source and the core and mem domains held in reset, changes checked frame by frame, trim words on all 20 pairs (6,912 active words each), six receivers with two links swapped each fail the identification check, on and off with a source running without underflow, no OSD or color table on a pattern | 722ba7a, 82b61aa |
| SDRAM memory test | data bus test (36 words) and address test (24 single-bit addresses) through the training port, 23.5 to 24.1 us at 125 MHz plus a training of 140.6 us; training chooses from the lanes and bits that pass and marks the rest (CAPTURE_LANE_FAIL, CAPTURE_BIT_FAIL). Twelve cases pass: a fault-free test across an output frame start with tracking disarmed, DQ 37 stuck at 0 and at 1, DQ 55 and 56 shorted, A12, A2 and BA1 open at one device, device 1 absent, each reported exactly; a `mem_clk` and a `core_clk` reset in mid-test with an access in the first cycle after each; a second request refused; a request during training | ced9735, 983f20a |
| Frame store out of context with the memory test | 144.95 / 153.78 MHz on `mem_clk` (seeds 1 and 2) against 167, and 152.70 / 151.72 for release 1.1 with the same script in the same session; the worst paths are the crossing FIFO's flush logic (seed 1) and the trainer's state enable (seed 2), not the new logic (`runs/ooc_fstore.md`) | 149bacc |
| Panel output and source input out of context (`runs/ooc_units.md`) | `src_input` 123.95 / 114.60 MHz on `src_clk` against 110 after the mode detector's compares were registered (84.32 / 92.26 before), 154.20 / 144.68 on `core_clk` against 100; `panel_out` 122.20 / 123.29 MHz on `pnl_clk` against 80, 154.87 / 156.59 on `core_clk`, 144.28 / 142.05 on `osc_sys` against 33.33 (seeds 1 and 2) | c7912ab |
| Frame store out of context, fourth attempt | 142.21 / 143.47 MHz on `mem_clk` (seeds 1 and 2) against 167, from 137.87 / 143.86 at 356d209; the crossing FIFO block RAMs use the DP16KD output registers and its flush and full compares are registered, and the worst paths are now trainer resets with 5 ns or more of routing; best pair 152.51 / 145.01 at 12ee9fb (`runs/ooc_fstore.md`) | 33cec88 |
| Place and route of the merged design, four seeds (`runs/pnr_release12_function.md`) | seeds 2 and 3 meet every clock; seed 1 misses `mem_clk` at 124.9 MHz (the memory test word in the `dq_out` path) and seed 4 at 121.4 MHz, so the committed seed missed; closed for the release in `runs/timing_closure.md`. `core_clk` 86.3, 91.6, 86.2, 75.1 and `src_clk` 92.6, 92.9, 91.8, 90.0 MHz against 82.5. Hold 0 violations over 53,308 pairs, crossings pass (54 structures), ODDR71B inputs at most 6.03 ns, DQ spread 0.441 ns on every seed; 42,000 LUT4 equivalents | RTL of b5e0cea |
| Place and route, one seed each (not the merged design) | sources branch: `src_clk` 96.4 MHz against 82.5 on seed 1; patterns branch: `pnl_clk` 114.8, `core_clk` 95.5, `mem_clk` 143.7 MHz on seed 1, crossings pass (51 structures), ODDR71B inputs at most 6.25 ns | 4ff034a, 8cb124e |
| Utilization growth (LUT4 equivalents, `flow/unit_utilisation.py`) | `src_input` 747 to 1,036, `panel_out` 1,627 to 2,224, frame store about 1,140 logic cells and 1,510 flip-flops more; packed whole design 46,177 TRELLIS_COMB and 36,201 TRELLIS_FF on the memory test branch | 4ff034a, 8829c17, ced9735 |
| Full-length runs at production geometry (`runs/full_length.md`) | 11 of 11 pass: 1366x768 as pairs then 1080p and 1600x1200 reduced blanking then 1600x900 (one ERROR bit 9 event, every other bit 0, relock 1.713 and 0.776 source frames, frames bit-exact after), every pattern bit-exact in one 2560x1440 frame with the trim words on all 20 pairs, the memory test passing on a good board with 10 new frames bit-exact after it and reporting DQ 37 stuck at 0 exactly, and the six loss runs of the three modes (black 17.01 ms, relock 1.751 to 1.818 source frames, within 0.001 of release 1.1) | RTL of 3a3d2c4 |
| Left from release 1.1 | `link_trim` takes its set through `commit_receiver`; the netlist smoke test checks the frame number of every panel frame in modes 1 and 3, and both planted netlist faults fail both cases again; every case checks that no read word past a line's end reaches the core (0 of 35,765 line requests) | 6499638 |
| Planted faults | rows M20 to M26 drawn in the watchdog lock, the candidate lock, buffer rule 1 with the dropped flag, the pattern generator, the unsupported total change, the training choice and the memory test compare; all seven caught (`scripts/mutants.py run --only`; M22 by `unsupported_same_total`, now its first case) | fab451a, 361b321 |

## Not run or not met

The frame store misses its out-of-context target on `mem_clk` (153.8 / 148.9
MHz against 167) after four attempts. Hold was checked between registers of
one clock source only. The receiver input budget misses setup by 0.47 ns at
82.5 MHz and the LVDS skew budget by 0.065 ns, both with assumed figures
(Timing budgets). The round trips ran for two output frames after the
start, not ten. Nothing was run on hardware.
