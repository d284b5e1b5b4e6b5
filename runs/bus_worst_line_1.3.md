# Busiest output line of the SDRAM bus, release 1.3

The full-length table runs reported a busiest output line of 976 for
1920x1200 with reduced blanking but 1048 to 1072 for 1280x1024, 1366x768 and
1600x1200, 1272 for 1280x720 at 50 Hz, and, after the switches of
`full_switch_1080p_1280x1024` and `full_switch_1280x1024_1440x900`, 1360
(1280x1024) and 1312 (1440x900). The Scaler specification derived 1020 of
1417 `mem_clk` cycles as the worst case. This record explains the
difference. No simulation or build was run for it. The figures come from
the logs of the three runs at 885dad9 named below, from reading the RTL and
testbench at 0e32b46, and from arithmetic (`scripts/bus_prefetch.py`).

## What the testbench counts

`tb_top.sv` sums eight words per READ or WRITE command at the SDRAM pins
over a sliding window of 1417 `mem_clk` cycles and keeps the largest sum per
output frame. The figure is data cycles only. The specification's 1020
includes 103 cycles of turnaround, bank switches and refresh, so the
comparable steady-state figure is 480 + 437 = 917 words.

## Cause

The window buffer requests source lines 0 to 5 at every output frame start
(`fetch_limit` 5), whatever the step, and `read_port` accepts each line as
soon as the 512-word read data FIFO has room for all of it. The core takes
0.6 words per `mem_clk` cycle, so line k is accepted ((k + 1) W - 512) / 0.6
cycles after the first word, while the SDRAM reads a line in about 1.065 W
cycles. Below 377 words the first two lines are read back to back, below 298
the first three, below 182 all six. After the prefetch `fetch_limit` rises
once per output line to the next nearest row plus 3, and every step is below
one, so the steady state reads at most one line per output line. A step of
0.5 only halves the steady-state reads (one line every second output line)
and changes nothing at the frame start.

The busiest window of every timing therefore lies in the prefetch. When the
source is in vertical blanking the window holds the prefetch reads and a few
writes, which matches the steady runs. When the source is active, the write
backlog fills the cycles between line reads and the bus is nearly full,
which matches 720p50 (50 Hz against 60.02 Hz, so the phase moves every
frame) and the switch runs.

| Source | W | Lines back to back | Reads in 1417 cycles (model) | Measured busiest line | Longest write wait | FIFO peak, derived | FIFO peak, measured |
|---|---|---|---|---|---|---|---|
| 1920x1200 RB | 480 | 1 | 960 | 976 | 506 | 173 | not in these logs |
| 1080p (switch run) | 480 | 1 | 960 | 976 | 506 | 168 | 160 |
| 1600x1200 RB | 400 | 1 | 1040 | 1048 to 1072 | 439 | 131 | not in these logs |
| 1366x768 | 342 | 2 | 1026 | 1048 to 1072 | 741 | 144 | not in these logs |
| 1280x1024, steady run | 320 | 2 | 1074 | 1056, 1072 (switch run, before) | 694 | 167 | 83 |
| 1280x1024, after switch | 320 | 2 | 1074 | 1240 to 1360 | 694 | 167 | 85 to 151 |
| 1440x900 RB, after switch | 360 | 2 | 1080 | 1272 to 1312 | 780 | 155 | 76 to 85 |
| 1280x720 at 50 Hz | 320 | 2 | 1074 | 1200 to 1272 | 694 | 120 | 98 to 104 |
| range, 712 pixels at 82.5 M pairs/s | 178 | 6 | 1068 | not run | 1150 | 396 | not run |

Lines from the logs:

    full_table_720p50: busiest output line 1272 of 1417 mem_clk cycles busy, write FIFO high-water 104 of 512
    full_switch_1080p_1280x1024: output frame at 50022.346 us: bus 49.8%, busiest line 976 words, write FIFO peak 160
    full_switch_1080p_1280x1024: output frame at 183335.300 us: bus 31.5%, busiest line 1360 words, write FIFO peak 151

The model reads-only figures (960, 1040, 1026, 1074) sit 16 to 32 words
below the measured lines of the steady runs, the few writes in the window.
With writes the model leaves 267 to 395 cycles per window, and the measured
1200 to 1360 fill most of them. The write FIFO peaks of 104 (720p50) and 151
(1280x1024 after the switch) match a wait of two back-to-back line reads
(103 and 150 words arriving), not the one line that the specification
assumed outside 720p.

## Change

The Scaler specification, section Table mode bandwidth and depths, now
gives the prefetch arithmetic, the table above and the range corner. The
bus can be busy for nearly the whole output line at the frame start, which
needs no bus margin because reads wait for no write. The write FIFO must
hold the backlog of the longest run of reads, about 396 of 512 words at the
range corner (six lines of 178 words, 9.2 us at 41.25 M words/s), against
about 184 stated before. The listed timings stay at or below about 173.

## Not checked

- The model is arithmetic, not the RTL. It takes a line read as 1.065 W
  cycles and a read latency of 15 cycles, and ignores a write run in progress
  when a read is accepted (up to 64 words more wait).
- The logs of the 1920x1200, 1280x1024, 1366x768 and 1600x1200 steady runs
  were not at hand, only their busiest lines as quoted. Their write FIFO peaks
  are not compared.
- No run places the prefetch in the source's active lines on purpose, and no
  case covers a narrow source at a high pair rate, so the range corner of
  about 396 words is not measured.
