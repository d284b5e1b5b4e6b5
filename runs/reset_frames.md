# Panel frames around resets, compared exactly

Until this run the top-level testbench accepted black anywhere in a window
that opened at a `core_clk`, `mem_clk` or `pnl_clk` reset and closed two panel
frames after its release, so a design that blanked longer than needed passed.
Every panel frame that meets such a window is now compared with one image,
taken from the Scaler specification, section Resets, and the buffer rule. The
`src_clk` and watchdog resets open no window. Their frames were already
compared with the buffer rule's choice, which treats them as a loss.

| Frame | Required image |
|---|---|
| output frame started before a core or mem reset | its chosen frame up to one cut, black after it. The cut may fall no earlier than the reset and at most 520 active link words after it (512 words of output FIFO, 8 for the link word and serializer registers and the time estimate of the reset), 776 after a mem reset, which lets the core draw up to eight more lines from its window |
| first panel frame whose first pixel follows a pnl reset release within one panel frame | the frame chosen at the first output frame start after the release |
| later frame whose output frame started before a pnl reset | black, because that output frame was discarded |
| frame cut by a pnl reset or a link stop | not compared (malformed at the receiver) |
| every other frame | the frame that the buffer rule chose at the last output frame start before its first pixel, black when it chose none |

The specification states that after a `pnl_clk` reset the output FIFOs
discard up to the next start-of-frame entry, "so the first panel frame after
the reset starts with a whole output frame". That is read as requiring the
first panel frame to show an output frame, the one started after the reset.
The same row applies to a PLL_UL loss, which resets `pnl_clk`. The
specification gives no bound on how far the output frame under way continues
after a `mem_clk` reset, and the bound above is derived from the output FIFO
depth and the window of five source rows.

## Results

Run with `TB_BUILD_JOBS=3 bash tb/run_sim.sh --jobs 3` at the commit that adds
this record, every case of the CI geometry: the model self-test and 33 of 39
cases passed, 6 failed (907 s for
the cases). The wall time of every case lies between 34 s and 124 s, except
`capture_drift` at 288 s. The six failures follow.

| Case | Wall | Failing line |
|---|---|---|
| `reset_pnl` | 48 s | panel frame 10 at 1131.136 us (pnl reset) shows black, expected source frame 9 (first output frame started after the pnl reset, 19.124 us after the release and 8.337 us after the frame's first pixel) |
| `panel_reset_commit` | 51 s | the same, 18.314 us after the release and 5.195 us after the first pixel |
| `power_pll_ul_loss` | 50 s | the same after the relock, 54.103 us after the release and 43.317 us after the first pixel |
| `link_relock_alignment` | 53 s | the same, 19.982 us after the release and 9.196 us after the first pixel |
| `commit_pending` | 50 s | the same, and: panel frame at 1230.995 us still has the default timing after 1216.919 us |
| `core_reset_mid_write` | 59 s | FRAMES_IN 6, the buffer rule counted 16 |

Three faults of the design are behind them. The first panel frame after a
`pnl_clk` reset or a PLL_UL relock is black, because the core finishes the
output frame under way into the discarding FIFOs and starts the next one 15 to
54 us after the release, after the restarted panel frame has begun. A fix is
to let `panel_out` send a pulse that makes `scaler_core` abandon its output
frame at the reset, or to hold the panel timing in its first blanking line
until a start-of-frame entry heads the FIFOs. The second is that a timing
commit written while PLL_UL is unlocked is applied one frame after the panel
timing starts again, while the Scaler interface, section Where requests meet,
applies it at the first frame wrap after the restart. The third is that
`buffer_manager` clears FRAMES_IN, FRAMES_DROPPED and FRAMES_REPEATED on the
`core_clk` reset, while the Scaler interface clears them only by the host
reset. The counters should take the host reset instead.

Frames of the passing reset cases, as the run reports them:

| Case | Cut frame | Then |
|---|---|---|
| `reset_core` | source frame 8 to line 52, 1152 active words before the reset and 512 after it | black, black, source frame 11 |
| `reset_mem` | source frame 8 to line 55, 608 words after the reset | black twice (no output frame start while the core waits for its rows), then the buffer rule's black until source frame 14 |
| `core_reset_mid_write`, short reset with 14 words in the write FIFO | source frame 8 to line 64 | black, black, source frame 11 |
| `core_reset_mid_write`, held reset released 0.6 `core_clk` cycles before the first pair of source frame 15 | | black, then source frame 15 bit-exact |

## Planted faults

Each copy of `rtl/` lies in the build folder and was run with
`TB_RTL=<copy>/rtl TB_OUT=<copy>/out bash tb/run_sim.sh CASE`. The first two
were also run with the testbench of 2a05ffd (`git archive 2a05ffd`), which
has the window compare.

| Planted change | Case | 2a05ffd | This run |
|---|---|---|---|
| `panel_out` keeps the first start-of-frame entry after a pnl reset back for one more frame | `reset_pnl` | passes | fails |
| `scaler_core` draws the first frame with `read_valid` after a core reset black | `reset_core` | passes | fails |
| `buffer_manager` keeps `latest` on a loss | `loss_with_latest_pending` | no such case | fails |
| data pair 5 sent two bit times late from the second serializer start on | `link_relock_alignment` | no such case | fails |
| `registers` stores timing copy writes while the timing commit is pending | `commit_pending` | no such case | fails |
| the core's output buffer outside the core reset | `reset_core` | not run | passes |

The failing lines:

    reset_pnl, extra black frame:
    FAIL at 1344.556 us: panel frame 11 at 1237.809 us (pnl reset) shows black, expected source frame 9 (chosen by the buffer rule)
    reset_core, first chosen frame dropped:
    FAIL at 1499.561 us: panel frame 12 at 1392.817 us (core reset) shows black, expected source frame 11 (chosen by the buffer rule)
    FAIL at 1926.201 us: core reset: source frame 11, the first to start after it, was completed but never shown
    loss_with_latest_pending, latest kept:
    FAIL at 1926.277 us: panel frame 16 (first pixel 1827.498 us) differs from black in 8530 pixels
    FAIL at 1926.277 us: panel frame 16 carries the number of source frame 11
    FAIL at 1926.277 us: panel frame 16 at 1827.498 us carries the number of source frame 11, which waited in latest at the loss
    link_relock_alignment, pair 5 late after the relock:
    15 of 16 data pairs word-aligned to their clock pairs over 1 frames before and 12 after the relock
    FAIL at 2860.357 us: link 1 pair 1 after the relock: 10804 of 27648 active words match at the clock pair's slots, every word matches 2 bit times later
    commit_pending, copy open:
    FAIL at 1106.534 us: the timing copy changed while its commit was pending
    FAIL at 1760.162 us: timing commit pending through PLL_UL unlock: panel frame at 1337.662 us has a mixed or unknown timing: H_TOTAL 90, ...

With the output buffer outside the reset, `reset_core` still showed exactly
512 words after the reset, so that buffer held nothing when the reset came in
this case, and the change is not caught. The cut is bounded above only. A
design that blanked the output frame under way at once, dropping the words in
the output FIFOs, would pass, because how many words the FIFOs hold at the
reset is not seen at the pins.

## Commit timing

`commit_pending` holds a timing commit pending by writing it while PLL_UL is
unlocked. COMMIT read 1 22 times before the set was applied. Writes to the
timing copy and a second timing commit were refused with ERROR bit 6 and the
copy kept its value, PWR_T1 to PWR_T4 were written meanwhile without an error,
and COMMIT written 3 committed the power set and refused the timing one
(ERROR 0x0040). The power-up after the relock used that power set (T1 1.399
us and T2 2.521 us against 1.320 and 2.600), and the panel took the pending
timing unchanged, one frame late as noted above.

COMMIT bit 1 was not seen at 1. The power sequencer takes a set in any state,
so the handshake ends within about 0.2 us, and the first read after the
commit ended 6.385 us after it at 6.5 MHz. No input that the testbench drives
within the interface limits holds a power commit pending, so writes to PWR_T*
while it is pending remain untested. A force on the sequencer's commit
receiver in `tb_top.sv` would allow it.

## Not checked

The specification's `core_reset_mid_write` resets the core with the write
FIFO above 200 words. At the CI geometry the write FIFO peaks at 45 words,
and 19 in the middle third of a source frame, so the case resets it at 14.
The check of `check_loss_sequence` takes a frame shown between the loss and
black by its first pixel, so a loss between an output frame start and that
frame's first pixel is reported as a failure. `loss_with_latest_pending`
places the loss after the first pixel for that reason.

## Fixes

The three faults were fixed in the RTL and the whole CI set was run again
with `TB_BUILD_JOBS=3 bash tb/run_sim.sh --jobs 3`: the model self-test and
all 53 cases passed (1115 s for the cases, on a shared machine).

| Case | Before | After |
|---|---|---|
| `reset_pnl` | first frame after the reset black | source frame 9, output frame started 0.044 us after the release |
| `panel_reset_commit` | the same | passes, first frame after the reset has the new timing |
| `power_pll_ul_loss` | the same after the relock | passes |
| `link_relock_alignment` | the same | passes, 16 of 16 pairs aligned |
| `commit_pending` | black frame, new timing one frame late | passes, COMMIT read 1 6 times before the first new frame |
| `core_reset_mid_write` | FRAMES_IN 6, rule 16 | FRAMES_IN 16 |
| `mode3_reset_pnl` | first frame black | passes |

The core now sees the `pnl_clk` reset as a level, writes nothing to the
output FIFOs while it is high, and abandons its output frame at the release.
Groups of that frame still in the core leave without their start marker. The
first panel frame after the restart repeats its last blanking line until a
start-of-frame entry heads the FIFOs and each holds 256 entries. After a
soft reset it did not wait (first pixel 10.74 us after the output frame
start, the eight blanking lines). After a PLL_UL relock it waited two lines
(13.40 us), because the 512 stale entries are stepped out at one per cycle
first. `link_relock_alignment` runs one panel frame longer, because the
two waiting lines moved the end of its last checked frame past the run.

A timing commit taken at the start after a receiver reset is now sent once
more and completes only when a frame wrap has taken it. The receiver keeps
`wanted` high until then, and the sender decides at the end of each
handshake. `formal/run_models.sh` passed 14 of 15 runs, the new variant
`timing_commit_deliver_at_start` caught among them. The variant
`load_before_ack_falls` was still caught, but by the sampling check, so its
expected message was changed and the variant run again alone, where it
gave that message. The whole script was not run again after that change. The frame counters take the host reset.

Not run: the routed crossing check (`flow/crossings.py` needs a routed
design) for the new crossing `panel.panel_reset_sync`, a planted copy
without the start-marker mask (the race it closes was not provoked), and a
copy with the wait removed.
