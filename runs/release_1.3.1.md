# Release 1.3.1

Release 1.3.1 is commit a935c8c: the RTL of e17c206 with the placement of
1531662. It repairs three faults of release 1.3 and adds no function.

- A source that changed to a timing whose every line agrees with the
  proven lock (the same line total and active clocks, other active lines)
  froze the last picture, because a frame end that no candidate matched
  kept the lock and only discarded the frame. Such a frame end is now a
  fault and a loss (1978433), and the frame that starts at its VS is opened
  after the loss reset, so the relock takes it (e17c206).
- A stopped `osc_panel`, which takes the PLL_UL lock with it, left the
  backlight on and the link running, because the lock entered only the
  `osc_panel` domain. The lock is now taken in `osc_sys` (54ac8af).
- `flow/crossings.py` bounded a Gray pointer by the receiving period. The
  bound is now the shorter of the launching and receiving periods less the
  setup (674df0b, 67bd64f).

The VERSION register still reads 0x0103, since it holds a major and a minor
number only.

The release is one new run of `make full`, not an ECO: no routed design
was edited and no ECO or metal-change script or patch exists in the tree.

## Runs

`make full` ran on a clean clone of a935c8c with an empty build folder and
an empty HOME, on a machine of 15 cores with nothing else of the project
running, with yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046 and Icarus
Verilog 13:

    git clone <repository> full17/repo && cd full17/repo && git checkout a935c8c
    env -i PATH=$PATH HOME=<empty folder> make full

It ran from 03:48:58 to 07:05:45 UTC on 2026-12-25, 11,812 s. Its exit
is nonzero for the three out-of-context stages that miss their targets
(`ooc frame_store seed1`, `ooc frame_store seed2`, `ooc scaler_core
seed2`, section Out of context) and for no other stage.

The commits after 1531662 change documents, run records and the
testbench (a935c8c: one helper for the first source VS after a time,
used by three cases, with the same results); the RTL and the flow are
those of e17c206 and 1531662.

An earlier make full of e17c206 (from 23:58 UTC on 2026-12-24) met every
clock on seeds 1, 2 and 4, but on seed 3 `mem_clk` reached 122.5 MHz
against 125: the placer had put one of the three block RAMs of the write
data FIFO at X37, across the die from the controller that reads it (X100
to X120 on the other seeds), and the read address route took 4.96 of the
8 ns:

    Source memory.write_data_fifo.rd_bin_next_LUT4_Z_2.F
    routing  4.96  7.98 Net memory.write_data_fifo.rd_bin_next[3] (121,59) -> (37,70)
    Sink memory.write_data_fifo.block_ram.slice[2].ram.ADB8

`flow/place_near_pins.py` now puts those three RAMs on the free EBR sites
nearest to (112, 58), where the controller's read side settled on every
seed (1531662). The place and route of the four seeds was first run at
1531662 from the netlist of that earlier run; the release run gives
configurations byte for byte equal to those on all four seeds, and the
same bitstream.

## Constraints against release 1.3 (0e32b46)

Run on the release commit a935c8c:

    $ git diff 0e32b46 a935c8c -- constraints/
    $

The diff is empty. Release 1.3.1 adds no port to `scaler_top`, and
`scripts/check_pins.py` passes on the LPF (232 of 259 pins, 0 errors).

## Place and route

`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static`,
production LPF, `flow/place_near_pins.py` before placement, no allow-fail
option, four seeds side by side in the release run (906 to 1,243 s each,
beside the full-length simulations that start with them). Seed 1 is the
committed seed. nextpnr exited 0 on every seed.

| Clock (MHz) | Target | e17c206 seed 3 (earlier run) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|
| core_clk | 75.00 | 90.1 | 94.2 | 87.6 | 93.1 | 96.1 |
| mem_clk | 125.00 | 122.5 FAIL | 141.0 | 136.0 | 133.7 | 134.5 |
| capture_clk | 125.00 | 228.8 | 219.5 | 211.7 | 229.0 | 207.7 |
| pnl_clk | 60.00 | 112.8 | 105.0 | 109.9 | 119.3 | 112.8 |
| src_clk | 82.50 | 92.4 | 98.8 | 106.8 | 100.2 | 92.6 |
| osc_sys | 25.00 | 147.5 | 129.6 | 146.4 | 141.1 | 142.1 |
| osc_panel | 30.00 | 223.4 | 236.4 | 211.6 | 228.5 | 255.4 |

In the earlier run of e17c206 seeds 1, 2 and 4 met every clock (`mem_clk`
146.1, 145.1 and 146.5 MHz). In the release run every seed meets every
clock. The worst paths:

    s1 core_clk  from core.queue.commit_end                       2.75 ns logic, 7.86 ns routing
    s2 core_clk  from core.overlay.char_storage (EBR output)      5.46 ns logic, 5.95 ns routing
    s3 core_clk  from lane 2 interpolator corner_weight           3.96 ns logic, 6.78 ns routing
    s4 core_clk  from core.windows.rd_req_words                   3.60 ns logic, 6.81 ns routing
    s1 mem_clk   from memory.handshake.mem_open                   1.71 ns logic, 5.38 ns routing
    s2 mem_clk   from memory.controller.head_train                1.71 ns logic, 5.64 ns routing
    s3 mem_clk   trainer.tap_load_n -> DQ DELAYF LOADN            0.56 ns logic, 6.92 ns routing
    s4 mem_clk   trainer.tap_load_n -> DQ DELAYF LOADN            0.56 ns logic, 6.87 ns routing

## Checks of the routed design, every seed

| Check | Result |
|---|---|
| hold from the routed SDF | 67,754 pairs, 0 violations, worst +0.228 ns (+0.394 on seed 3) |
| clock crossings | 58 structures, 1,403 first stages, 0 unsynchronized, 846 waived, worst routed 4.89 to 5.44 ns, every Gray pointer under 1.84 ns against its bound |
| planted 9.0 ns pointer route (seed 1) | refused: `memory.read_data_fifo.wr_to_rd ... routed 9.000 ns above bound 8.000 ns` |
| ODDR71B parallel inputs | worst 5.63 to 6.26 ns against 15.67 ns |
| DQ pad to capture register | lane spread 0.441 ns at worst |
| SDRAM output stages | into a stage 5.17 to 5.70 ns, to the pins 3.44 to 3.70 ns, even pull 0.53 to 0.55 (set 0.46) |
| source pin input delay | 26 taps on 51 pins |
| bitstream | packs from seed 1 |

The planted route was also given to `flow/crossings.py` of 6ff86ac with its
list: it passed there, against a bound of 13.30 ns, which is the fault of
the previous rule.

The crossing list has one structure more than release 1.3 (58 against 57).
`clock_reset.panel_lock_sync` (PLL_UL lock into `osc_panel`) is gone, and
`clock_reset.link_sys_sync` (the lock and `link_running` into `osc_sys`)
and `clock_reset.lost_sync` (`link_lost` into `osc_panel`) are new.
`link_lost` drives STOP and `link_rst` through the same OR as the
sequencer's registers, and the waivers of those paths name it.

## Out of context

| Unit | Clock (target MHz) | seed 1 | seed 2 |
|---|---|---|---|
| scaler_core | clk (100) | 100.55 | 89.81 FAIL |
| tile_classifier | clk (100) | 104.30 | 103.20 |
| rule lane | clk (100) | 176.87 | 177.02 |
| interpolator | clk (100) | 155.91 | 155.55 |
| host_port | clk (100) | 126.25 | 115.30 |
| panel_out | pnl_clk (80) / osc_sys (33.3) / core_clk (100) | 122.34 / 137.44 / 170.88 | 121.80 / 146.22 / 158.38 |
| src_input | src_clk (110.01) / core_clk (100) | 119.96 / 142.90 | 113.49 / 131.32 |
| frame store | mem_clk (167) / core_clk (100) / capture_clk (167) | 119.56 FAIL / 116.40 / 476.87 | 117.67 FAIL / 115.26 / 417.54 |

`src_input` now meets its target on both seeds (109.96 / 109.57 at 1.3).
The figures are those of the earlier run of e17c206 to the hundredth.
`scaler_core` and the frame store give the figures of release 1.3 to the
hundredth, since neither changed; both stay open (README known issues 2
and 33).

## Utilization

50,062 LUT4 equivalents (50,057 at 1.3), 56,072 COMB and 45,129 FF packed,
103 DP16KD, 65 MULT18X18D.

## Simulations

All of the release run, at the CI geometry unless named.

| Check | Result | Wall (s) |
|---|---|---|
| line coverage (`tb/run_sim.sh --coverage`) | 98.7% over 106 cases, all passing, with the selftest 107 passed (target 90%) | 4,303 |
| netlist smoke test (`tb/run_netlist.sh`) | passes in mode 1, mode 3 and table entry 15 | 1,171 |
| planted netlist faults (`--fault data`, `--fault stuck`) | each fails all three smoke cases, as required (stuck: no first source frame on the panel by 1493 us) | 1,038 and 991 |
| four-state Icarus run (`tb/run_xcheck.sh`) | 0 unknown in 115,080 samples of 153 control outputs and `spi_miso`, to 418,911 ns | 106 |
| frame store at 1080p line length (`tb/unit/fstore/run.sh --full`) | 9 of 9 pass; 2,160 lines read, 1,072,800 stored words checked, write FIFO at most 161 of 512, smallest deadline slack 4.23 us | 903 |
| 28 plain full-length runs at production geometry (`flow/full_runs.sh`) | 28 of 28 passing and bit-exact, with the numbered-rectangle check 29 passed | 8,230 |
| SDRAM round trips, 4.0 and 8.0 ns (`full_m1_sdram_fast`, `full_m1_sdram_slow`) | both pass: trained once (phase 22 and 46, read latency 13), 4 panel frames compared bit for bit (1 black, 3 new source frames), latency 0.987 / 1.007, a tracking run in each output frame without a move, no underflow, write FIFO 161 of 512 | 11,725 and 11,420 (7.1 and 7.3 us simulated per wall second) |

The 28 plain full-length runs:

| Runs | Result |
|---|---|
| all three modes steady, drop and repeat, clock and sync losses, the three mode changes, the CVT variant of mode 3 (16) | latency at most 2.008 source frames at the last pixel outside the 4%-off drop and repeat runs (2.024 / 2.088 in `full_m2_drop_repeat`), black 17.01 ms after a loss and 12.13 ms after a mode change (limit 33.32), relock 1.751 to 1.826 source frames (limit 3), no underflow or FIFO overflow, write FIFO at most 162 of 512 |
| five table entries and two switches to listed timings (7) | table latency at most 1.680 source frames; the switches black 12.13 ms after the change and relock in 1.766 and 1.746 source frames |
| both unsupported sources, the test patterns, the memory test with and without a fault (5) | pass; `full_memtest_pass` latency 2.004 at the last pixel after the test, write FIFO 161 of 512 |

## Testbench cases for the three repairs

Each case was run on the RTL before its repair and after it.

| Case | Before | After |
|---|---|---|
| `mode3_fewer_lines_unsupported` | fails: no loss after the frame end that shows the change, STATUS 0x5af8 with bit 3 set | passes: loss 0.13 us after the VS, first black pixel 177.7 us after the change |
| `mode3_fewer_lines_listed` | fails: entry never taken, STATUS 0x60f8, SOURCE_MODE 0, old pictures repeated | passes: SOURCE_MODE 13 |
| `line_missing` (changed to the new rule) | fails: no black frame, ERROR bit 3 not set | passes, relock 2.15 source frames from the VS (3.15 before the late open of e17c206) |
| mode detector bench, three parts | fails 9, 9 and 4 checks | passes |
| `power_osc_panel_stop`, `power_osc_panel_stop_defaults` | fail: backlight on and the link running for the whole 20 us stop | pass: backlight off 0.136 us after LOCK falls, `link_rst` up 0.096 us after it, T3 and T4 inside the stop |
| planted pointer route | passes with the previous rule | refused |

The EHXPLLL model of the testbench now restarts its outputs from a
reference that returns after a gap (`runs/osc_panel_stop.md`).

## CI

`.ci/run` on a clean clone of a935c8c with an empty HOME, on the same
machine with nothing else of the project running, after the release run
(07:08 to 07:33 UTC):

    PASS lint (11 s)
    PASS xcheck-build (0 s)
    PASS pins (0 s)
    PASS model-test (53 s)
    PASS unit (1263 s)
    PASS sim (1168 s)
    PASS synth (113 s)
    PASS pack (9 s)
    PASS mutants (1319 s)
    all targets took 1449 s
    9 passed, 0 failed

1,454 s with the package step, against the aim of 20 minutes (README,
known issue 13). The top-level cases are 106 and the selftest, all passing,
and 37 of 37 planted faults are caught.
