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
