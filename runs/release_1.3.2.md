# Release 1.3.2

Release 1.3.2 is commit 0044077, whose RTL is that of 114299f. It repairs
one fault of release 1.3.1 and adds no function.

A source that changed to a timing whose every line agrees with the proven
lock (the same line total and active clocks, other active lines) was found
only at the VS that ends the first frame of the new timing, because the
mode detector compares counts of `src_clk` cycles and lines and never the
rate of `src_clk`. Black then followed from the next output frame start, so
counted from the change it came later than two panel frames whenever that
first frame ended late: 2.67 panel frames at the CI geometry for a change
from mode 3 (54 MHz) to a timing of mode 3's line at 14.1 MHz. The
requirements count the two panel frames from the change of the source
clock (Lost source).

The source watchdog now counts toggles of `src_alive` (one per four
`src_clk` cycles) in windows of `RATE_WINDOW` `core_clk` cycles, 8192
(109 us) in production and 2048 at the CI geometry. The last whole window
of a lock before the watchdog sees it proven is the reference, and every
whole window after that which lies more than a sixteenth away from it ends
the lock as a loss (ERROR bit 3). A clock change beyond a sixteenth is so
found within two windows. The mode detector also ends a proven lock at an
active line past the lock's active lines, instead of at that frame's end,
and that line finds a stopped VS when DE runs on before the frame limit
(Scaler specification, sections Source loss and relock, Loss to black and
Mode detection).

A change whose clock stays within a sixteenth of the lock's is still found
only at its first line that differs from the lock, and a frame of fewer
active lines at its frame end, so black can come up to about 33.7 ms
(2.02 panel frames) after such a change for a 60 Hz lock. It is listed as
README known issue 41.

The VERSION register still reads 0x0103, since it holds a major and a minor
number only.

The release is one new run of `make full`, not an ECO: no routed design
was edited and no ECO or metal-change script or patch exists in the tree.

## Runs

`make full` ran on a clean clone of 0044077 with an empty build folder and
an empty HOME, with yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046 and
Icarus Verilog 13:

    git clone <repository> full18/repo && cd full18/repo && git checkout 0044077
    env -i PATH=$PATH HOME=<empty folder> make full

It ran from 12:22:53 to 15:45:03 UTC on 2026-12-25, 12,130 s. Its exit
is nonzero for the three out-of-context stages that miss their targets
(`ooc frame_store seed1`, `ooc frame_store seed2`, `ooc scaler_core
seed2`, section Out of context) and for no other stage.

For 74 minutes of the run, from 13:10 to 14:24 UTC, `.ci/run` of a clean
clone of 7690c21 ran beside it on the same 15-core machine, so the wall
times of the simulations are longer than on an idle machine.

The commits after 0044077 change documents, run records and the unit
testbenches (7690c21: the rate bench and the mode detector bench, section
Testbench cases); the RTL and the flow are those of 0044077.

## Constraints against release 1.3.1 (a935c8c)

    $ git diff a935c8c 0044077 -- constraints/
    $

The diff is empty. Release 1.3.2 adds no port to `scaler_top`, and
`scripts/check_pins.py` passes on the LPF (232 of 259 pins, 0 errors).

## Place and route

`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static`,
production LPF, `flow/place_near_pins.py` before placement, no allow-fail
option, four seeds side by side (16.8 to 19.9 minutes each). Seed 1 is the
committed seed. nextpnr exited 0 on every seed, and every seed meets every
clock.

| Clock (MHz) | Target | 1.3.1 (a935c8c) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|
| core_clk | 75.00 | 87.6 to 96.1 | 85.3 | 95.2 | 94.7 | 90.1 |
| mem_clk | 125.00 | 133.7 to 141.0 | 138.8 | 142.9 | 139.1 | 135.4 |
| capture_clk | 125.00 | 207.7 to 229.0 | 236.8 | 221.5 | 221.5 | 226.2 |
| pnl_clk | 60.00 | 105.0 to 119.3 | 106.8 | 110.3 | 111.9 | 110.5 |
| src_clk | 82.50 | 92.6 to 106.8 | 100.5 | 107.8 | 104.7 | 104.5 |
| osc_sys | 25.00 | 129.6 to 146.4 | 137.3 | 140.0 | 137.4 | 130.4 |
| osc_panel | 30.00 | 211.6 to 255.4 | 205.6 | 240.7 | 237.4 | 244.9 |

The worst paths of `core_clk` and `mem_clk`:

    s1 core_clk  core.state -> core.groups.lane_phases (LSR)          2.23 ns logic, 9.87 ns routing
    s2 core_clk  core.windows.rd_req_words -> memory.reader           3.61 ns logic, 6.87 ns routing
    s3 core_clk  core.index_code -> host table geometry (LSR)         1.81 ns logic, 9.13 ns routing
    s4 core_clk  core.state -> core.windows.last_word                 1.93 ns logic, 9.18 ns routing
    s1 mem_clk   trainer.tap_load_n -> DQ DELAYF LOADN                0.66 ns logic, 6.64 ns routing
    s2 mem_clk   trainer.tap_load_n -> DQ DELAYF LOADN                0.66 ns logic, 6.44 ns routing
    s3 mem_clk   trainer.tap_load_n -> DQ DELAYF LOADN                0.66 ns logic, 6.63 ns routing
    s4 mem_clk   memory.controller idle -> memory.handshake.mem_idle  1.51 ns logic, 5.87 ns routing

No worst path passes through the source watchdog or the mode detector.

## Checks of the routed design, every seed

| Check | Result |
|---|---|
| hold from the routed SDF | 67,953 pairs, 0 violations, worst +0.228 ns |
| clock crossings | 58 structures, 1,403 first stages, 0 unsynchronized, 846 waived, worst routed 5.23 to 6.42 ns (the request FIFO's distributed RAM, bound 7.64 to 8.00 ns), every Gray pointer under 1.62 ns against its bound |
| planted 9.0 ns pointer route (seed 1) | refused |
| ODDR71B parallel inputs | worst 5.83 to 7.13 ns against 15.67 ns |
| DQ pad to capture register | lane spread 0.441 ns at worst |
| SDRAM output stages | into a stage 5.45 to 6.02 ns, to the pins 3.43 to 3.54 ns, even pull 0.55 to 0.56 (set 0.46) |
| source pin input delay | 26 taps on 51 pins |
| bitstream | packs from seed 1 |

The rate check adds no crossing: it counts the `src_alive` toggles that
the watchdog already takes through its synchronizer.

## Out of context

| Unit | Clock (target MHz) | seed 1 | seed 2 |
|---|---|---|---|
| scaler_core | clk (100) | 100.55 | 89.81 FAIL |
| tile_classifier | clk (100) | 104.30 | 103.20 |
| rule lane | clk (100) | 176.87 | 177.02 |
| interpolator | clk (100) | 155.91 | 155.55 |
| host_port | clk (100) | 126.25 | 115.30 |
| panel_out | pnl_clk (80) / osc_sys (33.3) / core_clk (100) | 122.34 / 137.44 / 170.88 | 121.80 / 146.22 / 158.38 |
| src_input | src_clk (110.01) / core_clk (100) | 120.74 / 119.37 | 117.36 / 138.01 |
| frame store | mem_clk (167) / core_clk (100) / capture_clk (167) | 119.56 FAIL / 116.40 / 476.87 | 117.67 FAIL / 115.26 / 417.54 |

Only `src_input` changed, and it meets both clocks on both seeds (119.96 /
113.49 on `src_clk` at 1.3.1). The other units give the figures of release
1.3.1 to the hundredth. `scaler_core` seed 2 and the frame store stay open
(README known issues 2 and 33).

## Utilization

50,187 LUT4 equivalents (50,062 at 1.3.1; the source input grows from
3,343 to 3,471), 56,221 COMB and 45,206 FF packed, 103 DP16KD, 65
MULT18X18D.

## Simulations

All of the release run, at the CI geometry unless named.

| Check | Result | Wall (s) |
|---|---|---|
| line coverage (`tb/run_sim.sh --coverage`) | 98.7% over 107 cases, all passing, with the selftest 108 passed (target 90%) | 4,836 |
| netlist smoke test (`tb/run_netlist.sh`) | passes in mode 1, mode 3 and table entry 15 | 1,094 |
| planted netlist faults (`--fault data`, `--fault stuck`) | each fails all three smoke cases, as required | 999 and 1,001 |
| four-state Icarus run (`tb/run_xcheck.sh`) | 0 unknown in 115,080 samples of 153 control outputs and `spi_miso`, to 418,911 ns | 106 |
| frame store at 1080p line length (`tb/unit/fstore/run.sh --full`) | 9 of 9 pass; 2,160 lines read, 1,072,800 stored words checked, write FIFO at most 161 of 512, smallest deadline slack 4.23 us | 873 |
| 28 plain full-length runs at production geometry (`flow/full_runs.sh`) | 28 of 28 passing and bit-exact, with the numbered-rectangle check 29 passed | 9,779 |
| SDRAM round trips, 4.0 and 8.0 ns (`full_m1_sdram_fast`, `full_m1_sdram_slow`) | both pass: trained once (phase 22 and 46, read latency 13), 4 panel frames compared bit for bit (1 black, 3 new source frames), latency 0.987 / 1.007, a tracking run in each output frame without a move, no underflow | 12,033 and 11,686 (6.9 and 7.1 us simulated per wall second) |

The summary of the 28 plain full-length runs (`build/full/sim_plain/summary.txt`)
is, apart from its wall times and date, line for line that of the release
run of 1.3.1: latency at most 2.008 source frames at the last pixel outside
the 4%-off drop and repeat runs (2.024 / 2.088 in `full_m2_drop_repeat`),
black 17.01 ms after a loss and 12.13 ms after a mode change or a switch
(limit 33.32), relock 1.746 to 1.826 source frames (limit 3), no underflow
or FIFO overflow, write FIFO at most 162 of 512. The drop and repeat runs
step the source clock by 4% under a proven lock and keep it, as the rate
tolerance of a sixteenth allows.

## Testbench cases

Each case was run on the RTL of a935c8c and on that of 0044077.

| Case | a935c8c | 0044077 |
|---|---|---|
| `mode3_slow_clock_change` (new) | fails: loss at the first frame end of the new timing, 203.1 us after the clock change; first black pixel 284.5 us after it, 2.67 panel frames | passes: loss 3.4 us after the clock change, first black pixel 71.1 us (0.67 panel frames) after it, first window pixel of the entry 1.40 source frames after its first stable VS |
| `mode3_fewer_lines_listed`, `_unsupported` (loss now expected from the rate check) | fail: loss 85.7 us after the clock change, at the frame end | pass: loss 30.7 and 25.6 us after the clock change, black 71.1 us after it |
| rate bench (`tb/unit/cdc/rate_bench.sv`, new) | not applicable; fails on a watchdog copy without the rate fault and on one with a tolerance of an eighth | passes: steps of 4 and 5.5% keep the lock, steps of 10 to 50% end it within 0.02 to 1.52 windows, 192 steps at random window phases within 1.89 windows (bound 2) |
| mode detector bench, more active lines than the lock (each built-in mode in both geometries, two table cases) | fails 8 checks: fault at the VS or a line later | passes: fault at the end of the first extra line |
| mode detector bench, VS stop of the reduced-blanking variant of mode 3 with DE running (new) | fails: fault 79 lines after the missing VS (frame limit) | passes: fault at the end of the first active line, 24 lines after it |

Three top-level cases steered the source clock by up to 8 or 10% to place
a completion: `collision`, `table_top_border_latency` and
`loss_with_latest_pending`. With the rate check that steering is a change of
the source (on 114299f `table_top_border_latency` failed and `collision`
read ERROR bit 3). Their steering now stays within a twentieth of the
locked rate, and `collision` and `loss_with_latest_pending` now fail on a
loss while steering; with the old steering all three fail.

The mode detector bench's VS stop cases sent only active lines after the
VS stopped, which the new rule finds at the first extra line before the
frame limit. They now send the raster without its VS, so they still test
the frame limit, and the table case stops DE with the VS and expects the
limit counted from the last active start.

## CI

`.ci/run` on a clean clone of 51fa140 with an empty HOME, on
the same machine with nothing else of the project running, after the
release run (15:47 to 16:12 UTC):

    PASS lint (9 s)
    PASS xcheck-build (1 s)
    PASS pins (0 s)
    PASS model-test (52 s)
    PASS unit (1311 s)
    PASS sim (1194 s)
    PASS synth (111 s)
    PASS pack (9 s)
    PASS mutants (1365 s)
    all targets took 1493 s
    9 passed, 0 failed

1,496 s with the package step, against the aim of 20 minutes (README,
known issue 13). The top-level cases are 107 and the selftest, all passing,
and 37 of 37 planted faults are caught. The clean clone of 7690c21 that ran
beside the release run also passed every target (4,436 s under that load). After it, 1dcf585 put
the two watchdog benches under one runner function and the line-end fault
check of the mode detector bench into one function; the CDC and source unit
benches were run again on it alone with the same counts.
