# Release 1.3.1 candidate

The candidate for release 1.3.1 is the RTL of e17c206 with the placement
of 1531662. It repairs three faults of release 1.3 and adds no function.
It is not yet a release, because the make full run below was cut short by
the end of the session before its last full-length runs had finished
(section Not done).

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

## Runs

`make full` ran on a clean clone of e17c206 with an empty build folder and
an empty HOME, with yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046 and
Icarus Verilog 13, from 23:58 UTC:

    git clone <repository> full16/repo && cd full16/repo && git checkout e17c206
    env -i PATH=$PATH HOME=<empty folder> make full

It had not ended when this record was written (section Not done). On seed 3 `mem_clk` reached 122.5 MHz against 125: the
placer had put one of the three block RAMs of the write data FIFO at X37,
across the die from the controller that reads it (X100 to X120 on the other
seeds), and the read address route took 4.96 of the 8 ns:

    Source memory.write_data_fifo.rd_bin_next_LUT4_Z_2.F
    routing  4.96  7.98 Net memory.write_data_fifo.rd_bin_next[3] (121,59) -> (37,70)
    Sink memory.write_data_fifo.block_ram.slice[2].ram.ADB8

`flow/place_near_pins.py` now puts those three RAMs on the free EBR sites
nearest to (112, 58), where the controller's read side settled on every
seed (1531662). The change is after synthesis, so place and route and every
check that reads the routed design were run again at 1531662 from the
netlist of the make full run, with the commands of `flow/full.sh` and the
outputs in `build/pre2`. The simulations, synthesis, utilization and the
out-of-context runs do not read the placement and are those of the make
full run.

## Place and route

Four seeds side by side, production LPF, no allow-fail option, 18 to 25
minutes each on a machine that also ran the simulations of the make full
run.

| Clock (MHz) | Target | e17c206 seed 3 | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|
| core_clk | 75.00 | 90.1 | 94.2 | 87.6 | 93.1 | 96.1 |
| mem_clk | 125.00 | 122.5 FAIL | 141.0 | 136.0 | 133.7 | 134.5 |
| capture_clk | 125.00 | 228.8 | 219.5 | 211.7 | 229.0 | 207.7 |
| pnl_clk | 60.00 | 112.8 | 105.0 | 109.9 | 119.3 | 112.8 |
| src_clk | 82.50 | 92.4 | 98.8 | 106.8 | 100.2 | 92.6 |
| osc_sys | 25.00 | 147.5 | 129.6 | 146.4 | 141.1 | 142.1 |
| osc_panel | 30.00 | 223.4 | 236.4 | 211.6 | 228.5 | 255.4 |

At e17c206 seeds 1, 2 and 4 met every clock (`mem_clk` 146.1, 145.1 and
146.5 MHz). At 1531662 every seed meets every clock. The worst paths:

    s1 core_clk  from core.queue.commit_end                       2.75 ns logic, 7.86 ns routing
    s2 core_clk  from core.overlay.char_storage (EBR output)      5.46 ns logic, 5.95 ns routing
    s3 core_clk  from lane 2 interpolator corner_weight           3.96 ns logic, 6.78 ns routing
    s4 core_clk  from core.windows.rd_req_words                   3.60 ns logic, 6.81 ns routing
    s1 mem_clk   from memory.handshake.mem_open                   1.71 ns logic, 5.38 ns routing
    s2 mem_clk   from memory.controller.head_train                1.71 ns logic, 5.64 ns routing
    s3 mem_clk   trainer.tap_load_n -> DQ DELAYF LOADN            0.56 ns logic, 6.92 ns routing
    s4 mem_clk   trainer.tap_load_n -> DQ DELAYF LOADN            0.56 ns logic, 6.87 ns routing

## Checks of the routed design, every seed of 1531662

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

## Out of context, make full at e17c206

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
`scaler_core` and the frame store give the figures of release 1.3 to the
hundredth, since neither changed; both stay open (README known issues 2
and 33).

## Utilization

50,062 LUT4 equivalents (50,057 at 1.3), 56,072 COMB and 45,129 FF packed,
103 DP16KD, 65 MULT18X18D.

## Simulations

All of the make full run at e17c206, at the CI geometry unless named.

| Check | Result |
|---|---|
| line coverage | 98.7% over 106 cases, all passing (target 90%) |
| full-length runs, first 16 (all three modes steady, drop and repeat, clock and sync losses, the three mode changes, the CVT variant of mode 3) | 16 of 16 bit-exact and passing: latency at most 2.008 source frames outside the 4%-off drop and repeat runs (2.024 / 2.088 reported there), black 17.01 ms after a loss and 12.13 ms after a mode change, relock 1.751 to 1.826 source frames, no underflow or FIFO overflow, write FIFO at most 162 of 512 |
| full-length runs, the next 11 (five table entries, two switches to listed timings, both unsupported sources, the test patterns, the memory test with a fault) | 11 of 11 passing, table latency at most 1.680 source frames |
| netlist smoke test | passes in mode 1, mode 3 and table entry 15 |
| planted netlist fault, data | fails all three smoke cases, as required |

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

## Not done

At 03:14 UTC, when this record was written so that the work could land,
the make full run of e17c206 was still running, and these parts of it had
not finished. They end with the session and were not run again.

- `full_memtest_pass` at production geometry, at 211 ms simulated with no
  failure so far.
- Both SDRAM round trips (`full_m1_sdram_fast` and `full_m1_sdram_slow`),
  at 72.1 and 72.6 ms simulated, three panel frames, no failure so far.
- The planted netlist fault `stuck`, the four-state Icarus run and the frame
  store at 1080p line length, which follow it in `flow/full.sh`.

The RTL of the frame store and the SDRAM controller is that of release 1.3,
where all of these passed, but that is no run of this candidate. The CI of
a clean clone of b664751 (the candidate's RTL and tests) passed all 9
targets in 4,321 s on this machine while the make full run shared it; the
CI time on an idle machine was not measured.
