# Release 1.3.3

Release 1.3.3 is commit 1cb4c36. It repairs one fault of release 1.3.2 and
adds no function.

Under a proven lock the mode detector found a frame with fewer active lines
than the lock's only at its VS, or at the lock's frame limit when its VS
came late. A change to a timing of the lock's line with fewer active lines,
on a clock within the sixteenth that the rate check allows, sends lines of
the locked raster until its first line without DE where the lock has an
active line, and that line was not taken as a change. Black then followed
the rest of the new frame up to its VS or limit and up to one panel frame
and a third more, so it came later than two panel frames after that line
whenever the rest was long, as for a lock near the low end of the rate
range. At the CI geometry a listed timing of 53 active lines at 3.75 kHz
that changed to 26 active lines 2.4% faster was lost at the limit 219.3 us
after the change, and black came 244.1 us (2.29 panel frames) after its
first line without DE.

The detector now ends a proven lock at a blanking line after the frame's
first active line while the frame has fewer active lines than the lock's,
at the end of that line (`mode_detect.lines_any`, `short_line`). A line
that ends with the VS, or in the cycle after it, whose compare is still
the previous frame's, is left to the frame end. The loss then comes before
the next VS. When that VS arrives before the loss reset, during it or
before a set has formed after it, a register without reset
(`mode_detect.short_seen`) sets `reopen` at the VS, and the first set
formed before the frame's first DE opens the frame, as after a loss found
at a frame end (Scaler specification, sections Mode detection, Source loss
and relock, Loss to black and Relock).

A change within the rate tolerance can be seen only at its first line
that differs from the lock, so black is counted from that line: within
17.04 ms of it in production (derived) and 1.31 panel frames at the CI
geometry. Counted from the change itself it is later than two panel frames
when that line starts more than about 16.3 ms after the change, as for a
24 Hz lock (README known issue 41).

The VERSION register still reads 0x0103, since it holds a major and a minor
number only.

The release is one new run of `make full`, not an ECO: no routed design
was edited and no ECO or metal-change script or patch exists in the tree.

## Runs

`make full` ran on a clean clone of 1cb4c36 with an empty build folder and
an empty HOME, with yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046,
Icarus Verilog 13 and the system Python 3.13.5 with NumPy 2.2.4:

    git clone <repository> full19/repo && cd full19/repo && git checkout 1cb4c36
    env -i PATH=/usr/local/sbin:/usr/local/bin:/usr/sbin:/usr/bin:/sbin:/bin HOME=<empty folder> make full

It ran from 21:44:29 to 00:17:47 UTC on 2026-12-25 and 26, 9,198 s. From
22:47 to 23:16 UTC `.ci/run` of a clean clone of 17460a6 ran beside it on
the same 15-core machine (section CI). At 1,317 s into the run a stop
signal sent to every `tb_top` process on the machine, meant for a
testbench run of the working tree, ended the 16 plain full-length runs that
were running and both SDRAM round trips. The other 12 plain runs started
after it and passed, and no other stage runs a `tb_top` process at that
time or was touched. Its exit is nonzero for those two simulation
stages and for the five out-of-context stages that miss their targets
(section Out of context).

The two simulation stages were then run again in the same clone, with the
commands and options of `flow/full.sh`, into new folders, from 23:36 UTC:

    env -i PATH=<as above> HOME=<empty folder> FULL_OUT=build/full/sim_round_trip_rerun \
        bash flow/full_runs.sh full_m1_sdram_fast full_m1_sdram_slow
    env -i PATH=<as above> HOME=<empty folder> FULL_OUT=build/full/sim_plain_rerun \
        nice -n 5 bash flow/full_runs.sh --jobs 16 --ideal-delay <the 28 plain runs>

The plain runs ran from 23:36:50 to 01:10:34 UTC (5,629 s) and the round
trips from 23:36:45 to 02:22:48 UTC (9,963 s), on the machine alone after
00:18. The runs that the signal ended left no result, and none of their
figures is used.

The commits after 1cb4c36 change testbenches, documents and run records
only (section Testbench cases); the RTL and the flow are those of 1cb4c36.

## Constraints against release 1.3.2 (0044077)

    $ git diff 0044077 1cb4c36 -- constraints/
    $

The diff is empty. Release 1.3.3 adds no port to `scaler_top`, and
`scripts/check_pins.py` passes on the LPF (232 of 259 pins, 0 errors).

## Place and route

`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static`,
production LPF, `flow/place_near_pins.py` before placement, no allow-fail
option, four seeds side by side (13.0 to 18.5 minutes each). Seed 1 is the
committed seed. nextpnr exited 0 on every seed, and every seed meets every
clock.

| Clock (MHz) | Target | 1.3.2 (0044077) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|
| core_clk | 75.00 | 85.3 to 95.2 | 85.6 | 90.3 | 92.8 | 87.8 |
| mem_clk | 125.00 | 135.4 to 142.9 | 131.6 | 140.4 | 146.2 | 134.2 |
| capture_clk | 125.00 | 221.5 to 236.8 | 202.9 | 234.8 | 215.2 | 215.6 |
| pnl_clk | 60.00 | 106.8 to 111.9 | 108.5 | 115.0 | 116.0 | 113.7 |
| src_clk | 82.50 | 100.5 to 107.8 | 102.9 | 93.3 | 95.5 | 97.9 |
| osc_sys | 25.00 | 130.4 to 140.0 | 136.9 | 135.7 | 137.1 | 132.2 |
| osc_panel | 30.00 | 205.6 to 244.9 | 250.6 | 240.0 | 226.4 | 242.2 |

The worst paths of `core_clk` and `mem_clk`:

    s1 core_clk  core.index_code -> host table geometry (LSR)         1.44 ns logic, 10.24 ns routing
    s2 core_clk  core.index_code -> host table geometry (LSR)         1.44 ns logic, 9.63 ns routing
    s3 core_clk  core.frame_show -> core.windows.rows_ahead           1.71 ns logic, 9.07 ns routing
    s4 core_clk  core.queue.commit_end -> core.state (CE)             2.75 ns logic, 8.65 ns routing
    s1 mem_clk   trainer.tap_load_n -> DQ DELAYF LOADN                0.56 ns logic, 7.04 ns routing
    s2 mem_clk   trainer.tap_direction -> DQ DELAYF DIRECTION         0.56 ns logic, 6.56 ns routing
    s3 mem_clk   memory.handshake.mem_open -> bank timer reset        1.71 ns logic, 5.13 ns routing
    s4 mem_clk   trainer.state -> trainer.state (LSR)                 2.06 ns logic, 5.39 ns routing

No worst path of the design passes through the mode detector.

## Checks of the routed design, every seed

| Check | Result |
|---|---|
| hold from the routed SDF | 67,956 pairs, 0 violations, worst +0.228 ns |
| clock crossings | 58 structures, 1,403 first stages, 0 unsynchronized, 846 waived, worst routed 5.09 to 5.71 ns (the request FIFO's distributed RAM, bound 8.00 ns), every Gray pointer at most 1.63 ns against its bound |
| planted 9.0 ns pointer route (seed 1) | refused |
| ODDR71B parallel inputs | worst 5.47 to 6.94 ns against 15.67 ns |
| DQ pad to capture register | lane spread 0.441 ns at worst |
| SDRAM output stages | into a stage 4.58 to 5.75 ns, to the pins 3.46 to 3.68 ns, even pull 0.51 to 0.55 (set 0.46) |
| source pin input delay | 26 taps on 51 pins |
| bitstream | packs from seed 1 |

The repair adds no crossing: `short_seen` and `reopen` are `src_clk`
registers fed from `src_clk` registers.

## Out of context

| Unit | Clock (target MHz) | seed 1 | seed 2 |
|---|---|---|---|
| scaler_core | clk (100) | 100.55 | 89.81 FAIL |
| tile_classifier | clk (100) | 104.30 | 103.20 |
| rule lane | clk (100) | 176.87 | 177.02 |
| interpolator | clk (100) | 155.91 | 155.55 |
| host_port | clk (100) | 126.25 | 115.30 |
| panel_out | pnl_clk (80) / osc_sys (33.3) / core_clk (100) | 122.34 / 137.44 / 170.88 | 121.80 / 146.22 / 158.38 |
| src_input | src_clk (110.01) / core_clk (100) | 106.06 FAIL / 123.47 | 106.72 FAIL / 123.47 |
| frame store | mem_clk (167) / core_clk (100) / capture_clk (167) | 119.56 FAIL / 116.40 / 476.87 | 117.67 FAIL / 115.26 / 417.54 |

Only `src_input` changed, and it now misses `src_clk` on both seeds
(120.74 / 117.36 at 1.3.2). The worst path of seed 1 runs from the mode
detector's candidate set through the state and line-drop logic back into
the candidate set, 9.43 ns with 2.33 ns of logic in 11 LUT levels. A copy
of the detector that raised the blanking-line fault a register later,
outside the state logic, was run through the same flow (`flow/ooc.sh`,
seeds 1 and 2) and reached 99.85 / 93.09 MHz, through the same candidate
loop, so it was not taken. The other units give the figures of release
1.3.2 to the hundredth. `src_input`, `scaler_core` seed 2 and the frame
store stay open (README known issues 2 and 33). The full design meets
`src_clk` on every seed (93.3 to 102.9 MHz against 82.5).

## Utilization

50,226 LUT4 equivalents (50,187 at 1.3.2; the source input grows from
3,471 to 3,510), 56,260 COMB and 45,208 FF packed, 103 DP16KD, 65
MULT18X18D.

## Simulations

At the CI geometry unless named. The first five rows are of the run, the
last two of the rerun of its full-length stages.

| Check | Result | Wall (s) |
|---|---|---|
| line coverage (`tb/run_sim.sh --coverage`) | 98.5% over 107 cases, all passing, with the selftest 108 passed (target 90%); the cases of 4c483d6 and 329af34 are not in it | 3,555 |
| netlist smoke test (`tb/run_netlist.sh`) | passes in mode 1, mode 3 and table entry 15 | 972 |
| planted netlist faults (`--fault data`, `--fault stuck`) | each fails all three smoke cases, as required | 981 and 877 |
| four-state Icarus run (`tb/run_xcheck.sh`) | 0 unknown in 115,080 samples of 153 control outputs and `spi_miso`, to 418,911 ns | 94 |
| frame store at 1080p line length (`tb/unit/fstore/run.sh --full`) | 9 of 9 pass; 2,160 lines read, 1,072,800 stored words checked, write FIFO at most 161 of 512, smallest deadline slack 4.23 us | 844 |
| 28 plain full-length runs at production geometry (`flow/full_runs.sh`, rerun) | 28 of 28 passing and bit-exact, with the numbered-rectangle check 29 passed | 5,629 |
| SDRAM round trips, 4.0 and 8.0 ns (`full_m1_sdram_fast`, `full_m1_sdram_slow`, rerun) | both pass: trained once (phase 22 and 46, read latency 13), 4 panel frames compared bit for bit (1 black, 3 new source frames), latency 0.987 / 1.007, a tracking run in each output frame without a move, no underflow | 9,881 and 9,846 (8.5 us simulated per wall second) |

The summary of the 28 plain full-length runs
(`build/full/sim_plain_rerun/summary.txt`) is, apart from its wall times
and date, line for line that of the release run of 1.3.2: latency at most
2.008 source frames at the last pixel outside the 4%-off drop and repeat
runs (2.024 / 2.088 in `full_m2_drop_repeat`), black 17.01 ms after a loss
and 12.13 ms after a mode change or a switch (limit 33.32), relock 1.746 to
1.826 source frames (limit 3), no underflow or FIFO overflow, write FIFO at
most 162 of 512. No full-length run changes a lock to fewer active lines of
its own line, so the new rule changes none of these figures.

## Testbench cases

Each case was run on the RTL of 1cb4c36 and on a copy whose
`mode_detect.v` is that of e156f45 (release 1.3.2).

| Case | e156f45 | 1cb4c36 |
|---|---|---|
| `table_fewer_lines_pairs` (new: entry 13, 130 x 73, 53 active lines at 35.632 MHz, to entry 7, 26 active lines at 36.485 MHz, VS two lines before the next first DE) | fails: loss at entry 13's frame limit, 219.3 us after the change and 124.8 us after the HS that ends the first line without DE; first black pixel 244.1 us after that line (limit 213.3) | passes: loss 94.6 us after the change, 0.084 us after that HS (limit 0.136); first black pixel 137.5 us (1.29 panel frames) after the line, 230.1 us after the change; entry 7 relocks in 1.23 source frames; ERROR bits 3, 4 and 5 once each |
| `table_fewer_lines_single` (new: 199 x 77, 60 to 26 active lines, 57.592 to 56.254 MHz) | fails: loss 239.0 us after the change, 145.1 us after the HS; black 246.1 us after the line | passes: loss 0.070 us after the HS (limit 0.107); first black pixel 139.4 us (1.31) after the line, 231.4 us after the change; relock 1.52 source frames |
| `line_missing` (now checks the loss at the missing line) | fails: loss 28.2 us after the HS that ends the missing line, at the VS | passes: loss 0.061 us after that HS (limit 0.094), black 44.7 us after the line, relock 2.15 source frames from the next VS |
| mode detector bench, frames of 1, A/2 and A-1 active lines under each built-in mode's lock, both geometries, and 1920x1200 to 1080 lines with reduced blanking | 12 checks fail in each geometry and 1 in the table part: fault at the VS or the limit | passes: fault within three clocks of the end of the first line without DE |
| mode detector bench, relock after a blanking-line fault with the VS before the loss reset, during it, at the first HS after it and well after it | 56 checks of the relock part fail | passes: the frame of that VS opens late (or, well after the release, normally) and proves the lock at its end |
| mode detector bench, VS with the HS that ends the first blanking line or the last active line; normal frames with the VS at several places; frames of frame_total + 5 lines (new) | pass (unchanged behaviour) | pass; planted copies fail them: without the `!frame_start` guard 3 and 42 checks, without `short_seen` in `reopen` 36, without `lines_any` 76 and 124, a frame limit of `>=` 18, a limit a line late 9 |

The mode detector bench counts on 1cb4c36: production 485, ci 485, table
38 and relock 184 checks passed, source timings 20 of 20, table cases 29 of
29. Its cases of a frame one line short, of DE stopping with the VS
running and of 1920x1200 meeting 1920x1080 with reduced blanking now expect
the fault at the first line without DE instead of at the VS, and its
frame-end reopen cases now place the VS at the HS that ends the first
blanking line, so they still reach the frame-end path.

## CI

`.ci/run` on a clean clone of 17460a6 (the last commit that changes a
test) with an empty HOME, from 22:47 to 23:16 UTC, beside the release run
on the same machine:

    PASS lint (9 s)
    PASS xcheck-build (1 s)
    PASS pins (0 s)
    PASS model-test (53 s)
    PASS unit (1521 s)
    PASS sim (1219 s)
    PASS synth (110 s)
    PASS pack (9 s)
    PASS mutants (1706 s)
    all targets took 1706 s
    9 passed, 0 failed

1,710 s with the package step. The top-level cases are 109 and the
selftest, all passing, and 37 of 37 planted faults are caught. The run
was not repeated on an idle machine, so the CI time against the aim of
20 minutes is that of load (README, known issue 13). A first attempt of
the same run stopped at the package step because the PATH given to it
led to the system Python, which refuses `pip install`; the run above used
the PATH of the earlier CI runs. The commits after 17460a6 change
documents and run records only.
