# Full-length runs at production geometry

The top-level testbench was built at production geometry (`CI=0`) from a
clean worktree of fb24da9 and run with `flow/full_runs.sh`: 1920x1080 and
1280x720 sources at 74.25 MHz into a 2560x1440 panel at 60 MHz, the system
and panel oscillators at +150 and -250 ppm with 50 ppm of slow drift, the
source at +300 ppm (1080p) or -200 ppm (720p) with its own drift. Every
output frame is compared bit for bit with the model frame that the buffer
rule chose, and the 16-bit number stamped into every source frame is checked
against that choice. The scene is desktop_office, with 64 numbered frames
per mode, and the numbered rectangle of the model was checked against whole
frames (0 pixels differ at both modes).

The nine runs below used the build without DQ input delays
(`--ideal-delay`), nine side by side on a machine shared with other jobs.
The two SDRAM round-trip runs need the delayed DQ inputs and are reported
separately.

    flow/full_runs.sh --ideal-delay --jobs 9 full_m1_steady full_m2_steady ...
    full-length runs, 2026-12-21T17:12Z, commit fb24da9
    10 passed, 0 failed

## Results

| Run | Wall | Frames compared | Latency, first / last pixel (source frames) | Bus busy, mean / busiest line | Write FIFO peak | Events |
|---|---|---|---|---|---|---|
| full_m1_steady | 3411 s | 12 (11 new) | 0.988 / 1.008 | 49.8% / 68.9% | 160 of 512 | none |
| full_m2_steady | 3429 s | 13 (11 new) | 1.988 / 2.008 | 21.2% / 76.2% | 59 | none |
| full_m1_drop_repeat | 2261 s | 7 | 1.026 / 1.047 | 49.8% / 93.2% | 162 | 1 repeat, 1 drop |
| full_m2_drop_repeat | 2609 s | 9 | 2.023 / 2.088 | 20.9% / 84.1% | 99 | 1 drop, 1 repeat |
| full_m1_loss_clock | 3064 s | 11 (5 black) | 1.720 / 1.740 | 31.7% / 93.7% | 160 | black 17.01 ms after loss, relock 1.756 |
| full_m1_loss_syncs | 3049 s | 11 (5 black) | 1.719 / 1.739 | 31.7% / 93.7% | 160 | black 17.01 ms, relock 1.755 |
| full_m2_loss_clock | 3158 s | 12 (6 black) | 1.988 / 2.008 | 13.8% / 88.7% | 90 | black 17.01 ms, relock 1.752 |
| full_m2_loss_syncs | 3142 s | 12 (6 black) | 1.988 / 2.008 | 13.8% / 89.2% | 102 | black 17.01 ms, relock 1.751 |
| full_mode_change | 3084 s | 11 (3 black) | 1.728 / 1.748 | 28.9% / 88.7% | 160 | old frame bit-exact at 1080p, black 12.13 ms, relock 1.760 |

Limits: latency 2.1 source frames, black within two panel frames (33.32
ms), relock within three stable source frames. Every run reports 0 output
FIFO underflows, 0 input FIFO overflows and 0 write FIFO overflows. The
lowest output FIFO level in an active cycle before the last line is 473
entries (7.88 us of pixels) in every run; the last line is left out
because the FIFOs drain there by design.

The drops and repeats come from a source offset of 4% in each direction,
applied in the order that the measured completion phase makes quickest.
FRAMES_DROPPED and FRAMES_REPEATED match the buffer rule's count in both
runs, and no other drop or repeat occurred in any run. The 4% offset
stretches the source frame, so the drop and repeat runs report latency
without holding it to 2.1; the largest, 2.088 at the last pixel, is
below it anyway.

Each loss was caused in the cycle of an output frame start, so the
detection just misses that start, which is the worst panel phase. The
panel showed the last whole frame until black, and the first new frame
was bit-exact. The mode change came at output line 400 of a 1080p frame,
which finished at its own geometry.

The 1080p latency of 0.99 and the 720p latency of 1.99 are the two ends of
the same bound: both sources run at 60 Hz against the 60.02 Hz panel, so
the completion phase against the output frame start stays where the
start-up put it for the whole run. The specification's bound is 2.00 plus
prefetch, and the runs stay under 2.1.

SDRAM efficiency: at 1080p the bus is busy 49.8% of the frame for 62.2 M
words/s of traffic (the budget's 71% of the usable 87.5 M at 70%
efficiency), and 93% in the busiest output line, where a read of the next
line and the source writes overlap. Bus busy counts eight words for each
READ or WRITE command at the pins.

## SDRAM round trips at full size

`full_m1_sdram_fast` (device 0 at 4.0 ns) and `full_m1_sdram_slow` (8.0 ns)
were built with the delayed DQ inputs and run side by side with the others,
cut to four output frames. They ran at 7 to 22 us of simulated time per wall
second, and were stopped after 7,462 s of wall time:

    full_m1_sdram_fast: simulated 75.188 ms in 7462 s, 3 panel frames, 2 new source frames, 0 failures
    full_m1_sdram_slow: simulated 76.081 ms in 7452 s, 3 panel frames, 2 new source frames, 0 failures

At both round trips the capture trained at full size and three panel
frames, two of them new source frames, were compared bit-exact with no
failure. The runs were cut before their fourth frame, so the figures of the
table above were not produced for them. The round trips are covered at the
CI geometry by the capture cases and by `tb/unit/capture`.

## Not covered

- Tracking runs per frame are not reported: the testbench does not read
  CAPTURE_TRACKS in these runs. The bus figures include the tracking reads.
- The smallest read deadline slack is stood in for by the lowest output
  FIFO level.
- One scene only, and the DQ inputs without delay in the nine runs above.
- The frame store at 1080p line length (`tb/unit/fstore/run.sh --full`) was
  not run at fb24da9.

## Release run

The same nine runs and the two round trips, cut to two output frames each,
ran again in the release run of 23ab3af, with the crossing FIFO and SDRAM
controller changes of this round. Their figures are in
`runs/release_1.0.md`.

## Capture settings and tracking

In the release run the fast and slow round trips printed the same summary
to the microsecond, and their SDRAM models differed only in 16,509 against
16,511 activates and 10,103 against 10,104 precharges. Neither log showed
what training had chosen. Every full-length run now reads CAPTURE_STATUS and
the four capture counters over SPI half a panel frame after each output
frame start, and the taps and windows after each training and at the end.
The log has one line per output frame and a summary line, and the run fails
when an output frame outside a reset window holds no tracking run while the
capture reads trained before and after it. `flow/full_runs.sh` fails a run
whose log lacks the summary line, and `--summary` judges a folder of runs
again without building.

The two round trips were run again at the CI geometry (`tb/run_sim.sh
full_m1_sdram_fast full_m1_sdram_slow`, about 50 s each):

| Figure | 4.0 ns | 8.0 ns |
|---|---|---|
| capture phase after training | 22 | 46 |
| read latency | 13 | 13 |
| taps, lanes 0 to 11 | 69 69 56 56 74 74 51 51 79 79 63 63 | the same |
| windows | 116 116 113 113 107 107 103 103 97 97 116 116 | the same |
| tracking runs, tap moves, phase moves | 1 in each of 4 output frames, 0, 0 | the same |
| SDRAM model, device 0 | 705 activates, 462 precharges | 707 activates, 463 precharges |

Every other figure of the two logs is equal. The 4 ns between the round
trips is 24 phase steps of 166.7 ps, and training took up all of it in the
capture clock phase. The taps only remove the skew between lanes, which is
the same at both round trips, and the sample point stayed in the same
`mem_clk` cycle, so the read latency is 13 in both. Downstream of the
capture nothing depends on the round trip. The controller spaces its
commands by the CAS latency and the burst length (`READ_TO_WRITE` in
`sdram_ctrl`), and the read port reserves room in the read data FIFO when it
takes a request, so the command sequence at the pins is the same cycle by
cycle. Only the cycle in which a read word enters the read data FIFO follows
`read_latency`, and that is equal here. The panel latency, the bus load and
the FIFO levels are therefore equal by design and need no fix. The one part
that differs is the training itself: after the sweep ends at phase 47 it
steps back 25 steps at the fast round trip and 1 at the slow one, 560 ns
each. The refresh and pattern bursts of those 13 us then fall differently,
which most likely accounts for the two activates and one precharge. This
was inferred from the RTL and not traced cycle by cycle.

The new assertion was seen to fail on a copy of the RTL in which the frame
store never asks for tracking (`track_pulse` held at 0):

    FAIL at 946.714 us: 0 capture tracking runs in the 1 output frames from 301.371 us to 408.061 us, CAPTURE_TRACKS 0 then 0

`full_m1_steady` and the fast round trip at the CI geometry fail this way,
and both pass on the design. The summary check was seen to fail on the
release log of `full_m1_sdram_fast`, which has no capture line
(`FAIL full_m1_sdram_fast passed without the capture settings line`).

Moving `full_end` by the extra reads exposed a race in the counter check at
the CI geometry: a completion inside the SPI read of FRAMES_IN made the
register read one less than the buffer rule (`FRAMES_IN 5, the buffer rule
counted 6`). The testbench now reads the counters again when a buffer rule
event falls inside the read, and notes it.

Neither round trip drifts in these runs, so tracking runs every frame but
never moves a tap or the phase. A drift is covered only by `capture_drift`
at the CI geometry and by `tb/unit/capture`.

One production-geometry round trip (`full_m1_sdram_fast`, cut to two output
frames as before) ran on one core from a copy of the RTL of 3f42a4b and the testbench with
the capture prints, before the counter re-read was added. It passed in 5,806 s
(83.5 ms simulated, 4 panel frames compared, 3 of them new source frames)
with the same capture setting as at the CI geometry: phase 22, read latency
13, the same taps and windows, one training, and at least one tracking run
in each of the 4 judged output frames, with no tap or phase move. Its
figures equal those of the release run. The summary of that run broke,
because the script was edited while it ran, and `flow/full_runs.sh
--summary` judged the folder again: `PASS full_m1_sdram_fast, wall 5806 s`.
The slow round trip was not run at full size.

## The 1600x900 mode and the release runs again (75916bd)

`flow/full_runs.sh --ideal-delay --jobs 16` ran the nine plain runs of the
release and the seven mode-3 runs side by side from a snapshot of 75916bd,
which holds the 1600x900 mode, the settable LVDS trim, the capture prints
and the reset fixes (16 runs on 15 cores with a CI run beside them for the
first half, 2,855 to 3,575 s each, 3,972 s in all). All 17 checks passed:

    full-length runs, 2026-12-22T05:35Z, commit 75916bd
    17 passed, 0 failed

| Run | Wall s | Panel frames (new) | Max latency, first / last pixel | Bus busy: mean, frame, line | Write FIFO peak | Loss to black, relock |
|---|---|---|---|---|---|---|
| full_m1_steady | 3,565 | 12 (11) | 0.988 / 1.008 | 47.7, 49.8, 68.9% | 160 | |
| full_m2_steady | 3,575 | 13 (11) | 1.988 / 2.008 | 20.4, 22.1, 75.7% | 58 | |
| full_m1_drop_repeat | 3,030 | 8 (6), 1 drop, 1 repeat | 1.026 / 1.047 | 46.7, 50.7, 93.2% | 161 | |
| full_m2_drop_repeat | 3,198 | 10 (7), 1 drop, 1 repeat | 2.024 / 2.088 | 19.9, 22.2, 81.3% | 77 | |
| full_m1_loss_clock | 3,438 | 11 (6) | 1.720 / 1.740 | 31.1, 49.8, 93.2% | 160 | 17.01 ms, 1.756 |
| full_m1_loss_syncs | 3,411 | 11 (6) | 1.719 / 1.739 | 31.1, 49.8, 94.9% | 160 | 17.01 ms, 1.755 |
| full_m2_loss_clock | 3,481 | 12 (6) | 1.988 / 2.008 | 13.6, 22.1, 87.5% | 86 | 17.01 ms, 1.752 |
| full_m2_loss_syncs | 3,478 | 12 (6) | 1.988 / 2.008 | 13.6, 22.1, 87.0% | 103 | 17.01 ms, 1.751 |
| full_mode_change (1080p to 720p) | 3,392 | 11 (8) | 1.728 / 1.748 | 28.5, 49.8, 86.4% | 160 | 12.13 ms, 1.760 |
| full_m3_steady | 3,502 | 12 (11) | 0.925 / 1.005 | 33.1, 34.6, 74.0% | 100 | |
| full_m3_drop_repeat | 3,001 | 8 (6), 1 drop, 1 repeat | 0.961 / 1.044 | 32.4, 35.3, 92.0% | 104 | |
| full_m3_loss_clock | 3,405 | 11 (6) | 1.720 / 1.800 | 21.6, 34.6, 90.9% | 100 | 17.01 ms, 1.818 |
| full_m3_loss_syncs | 3,407 | 11 (6) | 1.720 / 1.800 | 21.6, 34.6, 90.9% | 100 | 17.01 ms, 1.818 |
| full_mode_change_1_to_3 | 3,417 | 11 (8) | 1.728 / 1.808 | 34.1, 49.8, 90.9% | 160 | 12.13 ms, 1.826 |
| full_mode_change_3_to_2 | 3,358 | 11 (8) | 1.728 / 1.748 | 22.7, 34.6, 89.8% | 131 | 12.13 ms, 1.760 |
| full_m3_cvt_reduced | 2,855 | 7 (5) | 1.997 / 2.004 | 29.6, 34.6, 74.0% | 91 | |

Latency is in source frames of the run's own mode. Every frame's number was
checked against the buffer rule's choice, every compared frame was
bit-exact, and no run had an underflow, an input or write FIFO overflow, or
an output frame start in the same cycle as a completion. The lowest output
FIFO level in an active cycle before the last line was 474 entries (7.90 us)
in every run. The limits are those of the requirements: latency 2.1 source
frames with 60 Hz sources (the drop and repeat runs move the source by 4%
and report it), black within two panel frames (33.3 ms) and relock within
three stable source frames. The frames shown at each mode change were the
old mode's frame at its own geometry, bit-exact, then black, then the new
mode. The mode-3 write FIFO peak of 104 words lies under the 109 derived in
Scaler specification, section Mode 3 bandwidth and depths, and its busiest
line (92.0% in the drop run) under the 1080p figure.

Each run read the capture settings once per output frame: trained at phase
37 with read latency 12, one training, and at least one tracking run in
every judged output frame, with no tap or phase move. These runs use the
DELAYF model without delay, so every lane's window is the whole 128 taps and
the taps sit at 64; they say nothing of the capture margin, which the round
trips and the capture cases cover.

Not run this round: the slow SDRAM round trip at full size, and the fast one
except at 3f42a4b (above). e805d5f, which changes when the panel power-up
starts after a PLL_UL relock, came after this run; none of these runs loses
PLL_UL, and at power-up the sequence now waits for the end of the link
start sequence as well, which is some microseconds before the first
compared frame.

## Release 1.2: unsupported sources, patterns and the memory test (3a3d2c4)

The RTL of 3a3d2c4 holds the sources of another size, the panel test
patterns and the memory test. Every run below used that RTL, built with
`--ideal-delay`, up to eight runs side by side on the shared machine. The
loss runs came from a snapshot of 3a3d2c4 itself, the unsupported-source and
memory test runs from d6fc7b8 and the pattern run from a1bec8a, which change
only the testbench and `flow/full_runs.sh`.

    FULL_OUT=build/full/sim_loss flow/full_runs.sh --ideal-delay --jobs 4 full_m1_loss_clock ...
    flow/full_runs.sh --ideal-delay --jobs 4 full_patterns full_unsupported_1366 ...
    FULL_OUT=build/full/sim_patterns flow/full_runs.sh --ideal-delay --jobs 1 full_patterns

The unsupported-source runs start the source clock at line 0 once the link
runs, send four frames of the PC timing, then switch to the supported mode
in the same window for six frames. A host poll reads STATUS and ERROR every
50 us and whenever IRQ_N is low (every bit enabled) and clears the bits that
it read, beside the capture reads. The ERROR value before the count was
0x0080 (reset seen) in both runs. Relock is measured as in the loss runs,
from the first stable VS of the new timing to the first new pixel on the
panel. The panel was black for the whole unsupported source, so the loss
runs' black time only gives the next panel frame start here (11.3 ms).

| Run | Wall s | ERROR events | Unsupported event after the third VS | Measured (clocks, active, lines, active lines) | Relock, source frames | Frames after the change |
|---|---|---|---|---|---|---|
| full_unsupported_1366 (1366x768 pairs, then 1080p) | 2,671 | bit 9: 1, every other bit 0 | 13.5 us | 896, 683, 798, 768 | 1.713 | 3 shown, bit-exact |
| full_unsupported_1600x1200 (1600x1200 reduced blanking, then 1600x900) | 2,695 | bit 9: 1, every other bit 0 | 11.6 us | 880, 800, 1235, 1200 | 0.776 | 4 shown, bit-exact |

In both runs no source frame of the unsupported timing was completed or
shown, every STATUS read after the event had bit 14 set and bits 2:0 clear
(1,326 and 1,325 readings), the 1366x768 source never read locked, and
STATUS at the end read the supported mode locked with bit 14 clear. After
the change the measurements read the supported timing (1100, 960, 1125, 1080
and 900, 800, 1000, 900). 1600x900 relocks in under one frame because the
lines of 1600x1200 with reduced blanking keep mode 3 a candidate across the
change, so the first 1600x900 frame completes.

The loss runs measure black time and relock again on this RTL. All six
passed, every compared frame bit-exact, with the figures of 75916bd to
within 0.001 source frames.

| Run | Wall s | Panel frames (new) | Loss to black | Relock, source frames |
|---|---|---|---|---|
| full_m1_loss_clock | 3,246 | 11 (6) | 17.01 ms | 1.756 |
| full_m1_loss_syncs | 3,291 | 11 (6) | 17.01 ms | 1.755 |
| full_m2_loss_clock | 3,419 | 12 (6) | 17.01 ms | 1.752 |
| full_m2_loss_syncs | 3,570 | 12 (6) | 17.01 ms | 1.751 |
| full_m3_loss_clock | 3,123 | 11 (6) | 17.01 ms | 1.818 |
| full_m3_loss_syncs | 3,386 | 11 (6) | 17.01 ms | 1.818 |

The memory test runs use the checks of the CI memory test cases at
production geometry. `full_memtest_pass` requests the test 1080p frames into
the run, placed so that the ports close just before an output frame start.
`full_memtest_fault` plants DQ 37 stuck at 0 from power-up with no source.

| Run | Wall s | Report | Training | Frames |
|---|---|---|---|---|
| full_memtest_pass | 4,216 | MEMTEST_STATUS 0x0003 (done, pass), every DQ, address and failure register 0, no lane or bit marked | one training after the test; mem_ready low for 183.4 us, ERROR bit 10 23.5 us after the ports closed | 14 panel frames, 10 new source frames bit-exact, the first frame started after mem_ready shown |
| full_memtest_fault | 1,401 | MEMTEST_STATUS 0x0009 (done, training failed), MEMTEST_DQ2 0x0020, MEMTEST_FAIL_COLUMN 0x8000, CAPTURE_LANE_FAIL 0x0010, CAPTURE_BIT_FAIL2 0x0020 | failed before the test (ERROR bit 8) and retried after it, 3 trainings in 600 us | 4 panel frames, all black |

ERROR read 0x0420 at the end of the fault-free run: bit 10 and bit 5 for the
frame being written when the test closed the ports. Tracking and training
stayed disarmed from the test start to the training after it.

`full_patterns` holds the core_clk and mem_clk domains in reset from
power-up with no source and commits each pattern in the frame of the one
before, so each panel frame shows the next selection. It passed in 1,759 s:
fill (5a c3 96), color bars, ramp, link identification and border and grid
were each bit-exact in one 2560x1440 frame against `draw()` of
`model/patterns.py` at that size, and the trim frame carried the expected
word on all 20 pairs (921,600 active words each, none wrong, and 954,240
blanking pair words, none wrong). ERROR bit 0 stayed clear and the testbench
saw no underflow pulse once the fill was applied.

The first attempt of this run (d6fc7b8) was stopped after 4,169 s at 205 ms
simulated. Under the trim pattern VS toggles in the active area, and the
panel receiver model began a new 2560x1440 frame every other link clock, so
the run advanced 3 ms in 1,000 s. From a1bec8a the receiver's frame assembly
is switched off at the trim commit, and the trim check reads the link words
alone. With one pixel of the fill model frame changed (red 0x5a to 0x5b at
(100, 200)), the case failed at the fill frame: `differs from fill 5ac396 in
1 pixels, first at (100, 200)`.

The loss batch's own summary was cut short, because `flow/full_runs.sh` was
changed while bash was still reading it, and `--summary` judged its folder
again (7 passed, 0 failed). The CI case `unsupported_same_total` failed on
this RTL with a relock of 3.093 source frames against 3. 3a6b1e8 then
returned an unproven lock whose frame ends at a VS with other active lines
to a candidate of its mode, so the frame that begins there is opened, and
the case passes at 2.09 source frames. These runs were not repeated with
3a6b1e8 or with the later timing changes of the memory test (83c2efe,
5ca13e9), which are not in 3a3d2c4. The same-total path (a shown source that
becomes unsupported and returns) is not run at production size. Only DQ 37
stuck at 0 ran at production size among the board faults.

## Release 1.3: listed timings (afe0c66)

The RTL of afe0c66 (the same as c0f4a3c) holds the timing table. The seven
table runs were built from a clean clone of it and run side by side with
`flow/full_runs.sh --jobs 7` (default DQ delays), with a CI run beside them
for its first hour. Each entry of `tests/cases/entries/full_table.json` is
checked by the host reference against the range and fitted with the aspect
policy, the testbench commits it over SPI before the source starts, and
every output frame is compared bit for bit with the model frame of the
entry that the buffer rule chose. At about 17 us simulated per wall second
a run needs over two hours, and four of the seven had ended when this
record was written.

| Run | Wall s | Frames compared (new) | Latency, first / last pixel (source frames) | Bus busy, mean / busiest line | Write FIFO peak | SOURCE_MODE, ERROR |
|---|---|---|---|---|---|---|
| full_table_1920x1200_rb (154 MHz, pairs at 77 MHz) | 7,745 | 7 (6) | 1.015 / 1.022 | 51.3% / 976 of 1417 cycles (68.9%) | 162 of 512 | 4, 0x0080 |
| full_table_1280x1024 | 7,324 | 7 (6) | 1.017 / 1.036 | 29.2% / 1072 of 1417 (75.7%) | 83 | 5, 0x0080 |
| full_table_1366x768 | 7,673 | 7 (6) | 1.010 / 1.023 | 23.6% / 1048 of 1417 (74.0%) | 71 | 6, 0x0080 |
| full_table_1600x1200_rb | 7,615 | 7 (6) | 1.014 / 1.020 | 42.8% / 1048 of 1417 (74.0%) | 120 | 7, 0x0080 |
| full_table_720p50 | not ended | 4 new frames bit-exact by 149 ms simulated, no failure | | | | |
| full_switch_1080p_1280x1024 | not ended | 4 new frames by 144 ms simulated, no failure | | | | |
| full_switch_1280x1024_1440x900 | not ended | 4 new frames by 142 ms simulated, no failure | | | | |

Every ended run had no underflow pulse, no input or write FIFO overflow,
every frame number checked, 7 completions with no drop or repeat, and the
lowest output FIFO level 473 entries. For 1920x1200 with reduced blanking
the specification gives 1020 of 1417 `mem_clk` cycles in the busiest line
and a write FIFO peak of about 173 words; the run measured 976 and 162. The
busiest line of 1280x1024, 1366x768 and 1600x1200 is higher (1048 to 1072
cycles) than that of 1920x1200, so the specification's worst case is not
the worst line measured; every line stays within its 1417 cycles, and the
cause was not analysed. The
1366x768 run read 9,228 words past line ends in short last bursts (342 words
a line), none of which reached the core.

The switch runs and the 50 Hz run did not end before this record: the
relock of a switch to a listed timing is measured only at the CI geometry
(`table_switch_listed`, `table_switch_from_builtin`) so far.
