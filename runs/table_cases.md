# Timing table cases at the CI geometry

The top-level testbench was run with `tb/run_sim.sh --jobs 2` on the
integrated release 1.3 RTL (integ13 at 1e04ce9, with the model of 4200b8b)
and the table cases of `tb/top/cases_table.cpp`, on a machine shared with
other jobs. Every case and the selftest passed:

    cases took 5090 s
    103 passed, 0 failed

The 80 cases that existed before release 1.3 ran unchanged and passed with
the testbench changes below. The two table cases changed after that run
(`table_top_border_latency` and `table_two_packings`) were run again on their
own and passed (88 s and 78 s).

Each entry is written in `tests/cases/entries/ci_table.json` and drawn by
`python3 -m model.run --mode 4+index --entry`, whose `table.txt` the testbench
commits over SPI before the source clock starts. The source sends the
entry's timing at a clock that gives a 106.67 us frame (the CI panel frame,
60 Hz) or 128 us (50 Hz), with the sync positions in the proportions of the
built-in CI timings.

| Case | Entry (source, window) | Checked | Wall |
|---|---|---|---|
| table_centred_border | 64x48 pairs, 96x68 at (16, 2), border on every side | bit-exact, 2688 border pixels a frame at the entry's color, SOURCE_MODE 4 | 50 s |
| table_top_border_latency | 96x24 pairs, 128x32 at (0, 20), take at line 18 | completion steered 4.8 us after the frame start, shown from that frame: 1.215 source frames, 2.216 with a take at the frame start | 74 s |
| table_step_above_075 | 96x48 pairs, step 0.8 (shift 4), 120x60 | bit-exact, no underflow | 70 s |
| table_width_2mod4 | 90x40 single pixels, 128x56 at (0, 8) | bit-exact including columns 124 to 127 | 49 s |
| table_slow_source | 72x40 pairs at 50 Hz | bit-exact, repeats by the buffer rule, FRAMES_* against the rule | 72 s |
| table_shares_mode3_total | 64 clocks (30 active), 90 lines, mode 3's totals | bit-exact as entry 5 | 59 s |
| mode3_with_shared_entry | mode 3 with that entry loaded | bit-exact as mode 3, SOURCE_MODE 3 | 51 s |
| table_mode3_lines_more_active | mode 3's line, 56 of 100 lines | bit-exact as entry 6 | 55 s |
| mode3_with_tall_entry | mode 3 with that entry loaded | bit-exact as mode 3 | 49 s |
| table_two_packings | entries 7 (pairs) and 8 (single), both 86 clocks | pair source bit-exact; single source never completed, unsupported | 64 s |
| table_switch_listed | entry 0 to entry 2 | black 1 panel frame after, relock within 3 stable frames, ERROR 3 and 4 once | 76 s |
| table_switch_from_builtin | mode 1 to entry 0 | as above | 81 s |
| table_commit_locked | entry 0 committed again with another window and border | one ERROR bit 3, black 100 us after, relock 1.41 source frames under the new contents | 83 s |
| table_commit_other_entry | entry 2 committed twice while entry 0 is shown | no ERROR bit, no black frame | 74 s |
| table_commit_other_builtin | entry 2 committed twice while mode 1 is shown | no ERROR bit, no black frame | 78 s |
| table_refused_step | step_x 0, step_y 0; enable 0 with steps 0 accepted | ERROR bit 11 and TABLE_REFUSED each time, entry 0 shown unchanged | 76 s |
| table_refused_window | left 18, width 94, right edge, last line, height 0 | as above | 101 s |
| table_refused_active | line active = total, frame active = total, frame active 0 | as above | 78 s |
| table_refused_size | 98 wide, 33 single pixels, 30 wide, 23 lines | as above | 74 s |
| table_refused_last_x | step_x 45000 over 96 pixels of 64 | as above | 57 s |
| table_refused_last_y | step_y 47000 over 68 lines of 48 | as above | 59 s |
| table_refused_during_check | second TABLE_COMMIT write two cycles into the check | ERROR bit 6 each time, the check under way ends as alone | 62 s |
| table_status_fields | mode 1, a timing in no entry, then its entry | STATUS, SOURCE_MODE, ERROR 3, 4 and 9 once each | 103 s |

The table cases add 1595 s of case time to the 10,092 s of the whole list,
about 160 s of wall time at the ten jobs of CI. Where a loss occurs (switches,
the commit of the locked entry, the change in `table_two_packings`) the cases
accept at most one ERROR bit 5 event, and each run showed exactly one. The
specification does not say whether the frame cut by a loss that a commit
causes is counted by bit 5.

The second write of `table_refused_during_check` cannot be placed by any SPI
transaction within the interface's limits, so `tb_top.sv` forces it onto the
register file's bus two `core_clk` cycles after the host's own write.

## Planted faults

Each fault was planted in a copy of `rtl/` and the cases named were run with
`TB_RTL` pointing at it. Every case failed.

| Fault | Edit | Cases | First failure |
|---|---|---|---|
| border dropped | `scaler_core`: the border register loads 0 | table_centred_border, table_switch_listed, table_switch_from_builtin | border pixels 0x000000, expected 0xc8285a |
| padded word masked | `write_port`: the upper half of a half word is 0 | table_width_2mod4 | 71 pixels from (127, 8) |
| packing of the last candidate | `mode_detect`: the packing of the last agreeing candidate | table_two_packings | no frame on the panel |
| take at the frame start | `scaler_core`: every take at the frame start | table_top_border_latency | the take came 13 ns after the frame start |
| smallest frame limit | `mode_detect`: overrun when any candidate passes its limit | table_mode3_lines_more_active | no frame on the panel |
| frame end ignores lines | `mode_detect`: every entry candidate matches at the frame end | mode3_with_tall_entry | no frame on the panel |
| entry active clocks ignored | `mode_detect`: entries keep every active line | mode3_with_shared_entry | frames in the entry's geometry |
| entries behind built-in modes | `mode_detect`: a built-in window removes every entry | table_shares_mode3_total | no frame on the panel |
| step_y from step_x | `scaler_core`: the vertical step is the horizontal one | table_slow_source | 1608 pixels from (63, 36) |
| shift clamped at 3 | `lane_groups`: window shift at most 3 | table_step_above_075 | 3953 pixels from (63, 2) |
| commit keeps the lock | `mode_detect`: no fault and no candidate removal for the held entry | table_commit_locked | no ERROR bit 3, no black frame |
| any commit a loss | `mode_detect`: a change of any entry ends the lock | table_commit_other_entry, table_commit_other_builtin | a black frame, ERROR bits 3 and 5 |
| refusal without ERROR bit | `registers`: ERROR bit 11 never set | table_refused_step, _window, _active, _size, _last_y | TABLE_REFUSED right, ERROR bit 11 clear |
| last column unchecked | `table_check`: reason bit 4 cleared | table_refused_last_x | the commit accepted |
| write in the check taken | `registers`: a TABLE_COMMIT write during a check not refused | table_refused_during_check | no ERROR bit 6 |
| SOURCE_MODE of built-in modes only | `registers`: SOURCE_MODE reads 0 for codes 4 to 19 | table_status_fields | SOURCE_MODE 0, expected 4 |

Two faults first passed and led to changes. With the take moved to the frame
start, the steering of `table_top_border_latency` placed a completion in the
one cycle between the core's frame start and the take, so the case now
requires the take half its line into the frame and the completion a panel
line clear of both. Clearing only the loss of a changed held entry was no
fault, because the changed entry also leaves the candidates and the lock
then overruns, so the commit fault clears both.
