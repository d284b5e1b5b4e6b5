Design review
=============

The architecture was reviewed against the requirements before design work
began. Each finding below was shown with a concrete failing case, the
architecture was changed, and the change is covered by a test or run. Rows R1
to R8 are the findings of that review. Rows C1 to C4 are faults found later
in the same way, while the units were designed. Rows S1 to S5 are the
findings of a second review of the changes made after the first build: the
trained read capture, refused host writes, the panel timing commit and the
panel power domain. Rows T1 to T5 are the findings of a third review, of the
1600x900 input mode (mode 3). Rows U1 to U8 are the findings of a fourth
review, of release 1.2: sources of another size, the panel test patterns and
the SDRAM memory test. Rows V1 to V10 are the findings of a fifth review, of
release 1.3: source modes set by the host, whose draft had a single host
mode.

A covering test marked *exists* is written and runs in ``make test`` (the
top-level testbench cases in ``tb/top``, the model tests of
``tests/test_model.py``, the pin check) or in ``make model`` (the Murphi
runs of ``formal/run_models.sh``). One marked *run* is a full-length run
at production geometry in ``make full``, an out-of-context timing run or
another run outside CI, recorded in ``runs/``. One marked *open* has not
been written or run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - R1
     - True LVDS output buffers exist only on A/B pads. Banks 2 and 7 have 8
       A pads each, 16 pairs, two of which were planned as oscillator
       inputs, while the four links need 20 pairs.
     - serious
     - The 16 data pairs take every A/B pair of banks 2 and 7. The four clock
       pairs use LVDS25E on C/D pads with a board resistor network, their skew
       trimmed by output delay. The oscillators move to the PCLK pads
       PCLKT7_0 and PCLKT2_0. 232 pins are kept.
     - ``scripts/check_pins.py``, which fails on a data pair off an A pad
       (exists). Pack with the production constraints (exists). LVDS output
       budget in Timing budgets (exists, does not yet close).
   * - R2
     - Relock took four source frames: the mode was matched from a VS-to-VS
       line count, so the frame completed at 49.9 ms and was shown at
       66.6 ms against 50.0 ms. A match after the frame marker lost one more
       frame.
     - serious
     - Match the mode on two equal line totals, write the frame that starts
       after the next VS at once, and accept it in rule 1 only if its line
       count matches. Count from the first stable VS (2.02 source frames,
       Specification, section Relock).
     - Cases ``loss_clock_stop``, ``loss_sync_stop`` and ``mode_change``
       (exist). Source-loss runs by clock and by syncs at both modes at the
       worst panel phase, relock 1.75 to 1.76 stable source frames
       (``runs/full_length.md``, exist).
   * - R3
     - ``read = A``, ``latest = B``, ``write = C``, and C completes in the
       cycle of an output frame start. Both rules on the old state gave
       ``latest = C``, ``read = B`` and ``write = B``, so the next frame was
       written into the buffer on display. Models with the two events as
       separate rules passed.
     - serious
     - Apply the output frame start first, then choose ``write`` from the new
       ``read``. The coincidence is one rule in the message model.
     - ``buffer_messages`` and ``line_fetch`` with their
       ``both_rules_old_state`` variants, which must fail (exist). Case
       ``collision``, which steers the source clock until completion and
       output frame start share a cycle (exists).
   * - R4
     - Per-domain resets left work in flight: a ``core_clk`` reset in mid-line
       took 200 stale words as the start of the next line and shifted every
       later line by 800 pixels, a ``mem_clk`` reset lost a request and hung
       the line fetch, and clearing the input FIFO write pointer while
       ``src_clk`` was stopped changed six Gray bits at once under the
       reader's synchronizer.
     - serious
     - A four-phase flush handshake between ``core_clk`` and ``mem_clk`` that
       the core waits for, an epoch bit and a tag on every read word with old
       words dropped, input FIFO pointers that are never cleared, and input
       discarded until the next frame marker.
     - Cases ``reset_src``, ``reset_core``, ``reset_mem``, ``reset_pnl`` and
       ``reset_watchdog``, each in mid-traffic with an access in the first
       cycle after release (exist). ``line_fetch`` with both resets and its
       ``no_flush_wait`` variant (exists). Case ``core_reset_mid_write``, a
       short core reset with write words queued and a held one released as
       a source frame starts, the frames after both shown bit-exact
       (exists).
   * - R5
     - A receiver that keeps its clock but stops HS, VS and DE (for example at
       line 600) was never declared lost, so the panel repeated the last
       frame and never went black.
     - serious
     - Loss is also declared when the clocks since the last HS or the lines
       since the last VS pass the mode total plus a margin (32 clocks, 4
       lines).
     - Case ``loss_sync_stop`` (exists). Case ``loss_vs_stop``, in which
       only VS stops while HS and DE run on, so that the line count alone
       reveals the loss (exists). Source-loss runs with the syncs stopped at
       production geometry, both modes, black 17.0 ms after the loss
       (``runs/full_length.md``, exist).
   * - R6
     - At 900 source lines the last tile row has four lines. A row closed
       only after its eighth line is never written, so no frame completes and
       the panel stays black, or the map slips four lines against its frame.
     - serious (later mode)
     - Close a tile row at the last active line, scale the limit to the
       lines present, and give CI frame heights that are not multiples of 8
       (54 and 36).
     - ``test_partial_tile_row``, ``test_partial_row_threshold_exact`` and
       ``test_900_line_frame_scales`` (exist). Every top-level case runs at
       the CI geometry with partial rows of 6 and 4 lines (exists).
   * - R7
     - A read line and a write line share a bank a quarter of the time, and
       each switch costs 8 to 13 idle cycles. Single-burst grants give about
       55% efficiency there, 69 M words/s against a peak need of 79.5 M.
     - minor
     - Runs of 64 words within a row, the write FIFO sized for a full-line
       read plus a refresh above its urgent level, same-bank switches counted
       in the bandwidth budget (71% busy at the peak).
     - Full-length 1080p runs reporting the bus busy 49.8% of each frame
       and 93% in the busiest line, and the write FIFO high-water mark of
       160 to 162 of 512 words (``runs/full_length.md``, exist).
   * - R8
     - A 1600x900 source at one pixel per clock at 108 MHz writes 1600 FIFO
       entries per line, while ``core_clk`` reads at most 1250 in the same
       time, so the input FIFO overflows within three lines.
     - minor (later mode)
     - One pixel pair per input FIFO entry in every mode, with 720p pixels
       paired in ``src_clk``.
     - Case ``mode2_drift`` at 720p, whose pixels are paired (exists).
   * - C1
     - Twenty ODDR71B released from reset on different edge clock edges, or
       a second CLKDIVF on the other side bank, start their words at
       different slots, so a link's data pairs slip by two bits against its
       clock pair.
     - serious
     - One edge clock through the bridge feeds all twenty serializers and the
       single CLKDIVF. A sequencer on ``osc_panel`` stops that edge clock,
       releases every serializer and the divider while it is stopped, and
       starts it again. No soft reset or RESET_N touches the serializers.
     - Every top-level case checks that the shared serializer reset falls
       while the edge clock gate is closed (exists; a release in the cycle
       that raises STOP fails it) and deserializes all 20 pairs against
       their clock pairs (exists), and ``flipped_bit`` shows that one wrong
       bit fails the compare (exists). Case ``link_relock_alignment``, a PLL_UL
       loss and relock in mid-frame, after which every data pair is
       deserialized at its clock pair's slots and at slips of up to three
       bit times (exists).
   * - C2
     - After a mode change, the frame still held for display was scaled with
       the new mode's geometry, because ``scaler_core`` took the live mode
       instead of the frame's.
     - serious
     - Store the mode with each buffer at completion, latch ``read_mode`` with
       ``read``, and let ``scaler_core`` sample them together.
     - Case ``mode_change`` (exists). Data check of ``buffer_messages``
       (exists). Its ``live_mode`` variant finds no error, because the loss
       rule of C3 already keeps older frames off the display.
   * - C3
     - After a loss, black was shown and then, before the first new frame,
       the older frame waiting in ``latest`` appeared once more.
     - serious
     - A loss sets ``latest`` to none, so black lasts until a frame completed
       after the loss is available.
     - ``buffer_messages`` with its ``loss_keeps_latest`` variant, which must
       fail (exists). Cases ``loss_clock_stop`` and ``loss_sync_stop``
       (exist). Case ``loss_with_latest_pending`` (exists).
   * - C4
     - A write FIFO sized for one line read overflowed at an output frame
       start, when the core requests several lines back to back to fill its
       window while the source is in active video.
     - serious
     - The read port takes a line request only when the read data FIFO has
       room for all of its words, so line reads are paced by the core's
       drain of one word per cycle and never hold the bus for a whole burst
       of lines. Writes also take the next run once the write FIFO passes
       256 of its 512 words. That level was later removed, because no legal
       operation reaches it (Scaler specification, section Write FIFO depth).
     - ``tb/unit/fstore/run.sh --full`` at 1080p line length with output
       frame starts in active video, one on a source line start (exists,
       passes): write FIFO high-water mark 162 of 512 words. With the
       256-word level disabled the peak is unchanged, so that level is a
       second guard that this workload never reaches. ERROR bit 2 checked
       clear in the top-level cases (exists).
   * - S1
     - A read capture trained with lane delay taps (3.2 ns) and a choice of
       the two ``mem_clk`` edges, 4.0 ns apart, cannot reach a round trip
       whose eye centre falls in the 0.8 ns between them. Training then
       fails for as long as the condition lasts, or accepts a lane near its
       eye edge, which tracking walks to the end of the tap range, after
       which it reads wrong data every frame.
     - serious
     - A capture clock of PLL_URC with run-time phase steps reaches every
       point of the period and is retimed into ``mem_clk`` by a ring that is
       correct at every phase. The taps only remove lane skew. The phase
       steps when a lane nears either end of its tap range, and training
       restarts when a lane has no passing setting.
     - Cases ``capture_fast``, ``capture_nominal``, ``capture_slow``,
       ``capture_between`` (eye centre between the two edges),
       ``capture_drift`` (a lane carried past the end of its tap range, a
       phase step, no wrong pixel), ``capture_dead_lane`` (ERROR bit 8,
       black panel with the link running, training restarted) and
       ``capture_fixed_fast``, in which the fixed setting of the first build
       must give wrong frames (all exist). The unit testbench
       ``tb/unit/capture`` repeats the round trips and the drift against the
       capture path alone (exists).
   * - S2
     - The host commits a panel timing set and a ``pnl_clk`` reset comes
       before the next frame wrap. The flush drops the transfer, so the
       commit bit either clears with nothing applied or stays set for ever.
     - serious
     - The handshake registers are outside the ``pnl_clk`` soft reset. After
       the reset ``panel_out`` asks for the committed set again, and a
       pending commit is acknowledged only once it has been applied at a
       frame wrap.
     - Case ``panel_reset_commit`` checks the applied timing at the receiver
       model and the commit bit against it, and ``panel_timing_commit``
       checks that no received frame mixes two sets (exist).
   * - S3
     - The power sequencer was reset by every PLL unlock, so a loss of the
       panel oscillator dropped backlight and panel power in the same
       instant, and a loss of PLL_URC did the same.
     - serious
     - The sequencer runs on the 25 MHz oscillator and is reset by RESET_N
       only. Each PLL unlock resets only its own domains, both lock signals
       reach the sequencer through synchronizers, and the power timing
       crosses by its own commit handshake.
     - Cases ``power_pll_ul_loss`` (enable order and delays at the pins),
       ``power_pll_urc_loss`` (panel powered, link running, frames black,
       normal after relock) and ``power_commit`` (exist). The crossing list
       of Clocks and resets names the oscillator domain.
   * - S4
     - A memory write accepted and still queued is flushed by a
       ``core_clk`` reset or lost in a PLL_URC unlock, and STATUS shows an
       empty queue and no error.
     - minor
     - ERROR bit 7 (reset seen) is set by every reset of the port, the queue
       or the memories and cleared only by the host. Writes that find the
       queue full or the core in reset are refused with ERROR bit 6.
     - Cases ``host_writes_across_reset``, ``host_core_reset_access`` and
       ``host_queue_overflow`` (exist).
   * - S5
     - At peak 1080p an output line has 91 spare bus words. A tracking run
       of about 300 words inside an active line makes that line's fetch late
       and overflows a write FIFO sized for one line read plus a refresh.
     - minor
     - Tracking runs once per output frame, only while the read port has no
       line pending, after the first lines of the next frame are fetched.
     - The full-length 1080p runs report no underflow and a write FIFO
       high-water mark of 160 to 162 words with tracking running
       (``runs/full_length.md``, exist). Tracking runs per frame are not
       reported there (open).
   * - T1
     - At step 10 the lane offsets alternate with the group as well as the
       phases: output pixels 0 to 3 have offsets 0, 0, 1, 2 from lane 0 and
       pixels 4 to 7 have 0, 1, 2, 2. With the offsets kept constant per
       mode, lane 1 at ``x = 5`` and lane 2 at ``x = 6`` read the column
       next to their own, two wrong pixels in every eight.
     - serious
     - A group generator gives each lane its offset and mirror and the
       window its shift (2, then 3, counted from group 0) for every group, from the same
       arithmetic as the model's ``phase``. The per-lane block select is the
       unit ``lane_window``, timed out of context with the lanes.
     - The lane unit testbench ``tb/unit/lanes`` steps the group generator
       ``lane_groups`` and drives ``lane_window``, the rule lane and the
       interpolator of every lane from a shared window, group by group at
       steps 12, 8 and 10. It checks each group entry, block and pixel
       against the model at each delta and group parity, and fails on
       lanes 1 and 2 of the odd groups when the offsets are kept constant
       per mode (exists). Model tests
       of ``pixel.lane_groups`` in ``tests/test_mode3.py`` (exists). Cases
       ``mode3_drift``, ``mode3_lock_relock`` and every other ``mode3_*``
       case of ``tb/top/cases_mode3.cpp``, bit-exact at the CI geometry,
       fail on a copy with the offsets kept constant (exists).
       Out-of-context timing of the lanes with the select in
       ``runs/ooc_lanes.md`` (run). The mirror of every lane alternates with
       the group as well, so lanes 0, 2 and 3 need a select too; the select
       grows the window and interpolator unit by 11%, more than the tenth
       that the requirements expected.
   * - T2
     - A line limit counted in ``core_clk`` against the source totals ends
       every 54 MHz line of mode 3 (1,250 ``core_clk`` cycles against a
       limit of 900 + 32) as an overrun, so mode 3 never locks.
     - serious
     - Line and frame limits are counted in ``src_clk`` against the totals of
       the mode matched. The ``core_clk`` watchdog detects a stopped
       ``src_clk``, and compares the rate of ``src_clk`` only with the rate
       that it measured itself under the same lock.
     - Cases ``mode3_lock_relock``, ``mode3_loss_clock_stop``,
       ``mode3_loss_sync_stop`` and ``mode3_loss_vs_stop`` at the CI
       geometry (exist). A CI line of mode 3 lasts 88.9 ``core_clk``
       cycles against a limit of 96, so the fault shows at the CI geometry
       only in ``mode3_cvt_reduced``, whose source runs 5% slow (100
       cycles); it fails on both planted copies. Full-length mode-3 lock and
       loss runs by clock and by syncs in ``flow/full_runs.sh`` (run,
       Full-length runs record). The mode detector unit testbench
       ``tb/unit/source`` checks the overrun limits in ``src_clk`` at both
       geometries (exists).
   * - T3
     - The CVT reduced-blanking timing of 1600x900 (880 clocks per line) has
       a total 20 clocks from mode 3 and its active size, so it is matched
       and shown, while the plan said that nothing is written.
     - minor
     - It is a supported variant of mode 3, with the mode-3 limits taken from
       the DMT totals. Only CVT with normal blanking (1056 clocks) matches no
       mode (Scaler specification, section Mode detection).
     - Cases ``mode3_cvt_reduced`` (shown bit-exact as mode 3) and
       ``mode3_cvt_normal`` (black, link running, STATUS mode 0) at the CI
       geometry (exist). The mode detector unit testbench
       ``tb/unit/source`` checks both totals and every window edge at both
       geometries (exists). Full-length run ``full_m3_cvt_reduced`` (run).
   * - T4
     - The mode-3 peak write was worked over the whole line (24.0 M words/s)
       while the 1080p figure is over the active line. On the same basis it
       is 27.0 M words/s, and the peak sum 62.3 of 87.5 M.
     - minor
     - Figures corrected (Scaler specification, section Mode 3 bandwidth and
       depths). The write FIFO needs about 109 words against 168 at 1080p.
     - Full-length mode-3 run reporting the bus load and the write FIFO
       high-water mark (run, Full-length runs record).
   * - T5
     - The CI frame of mode 3 (80x45) ends in a 5-line tile row and cannot
       have the 4-line last row of production.
     - none
     - The partial-row limits scale to any row height, and CI mode 2 already
       ends in a 4-line row.
     - The classifier unit testbench ``tb/unit/classifier`` at 1600x900
       (113 tile rows, the last of 4 lines) and at 80x45 against the model
       (exists). Model test of the 4-line row at 1600x900 in
       ``tests/test_mode3.py`` (exists). Full-length mode-3 runs (run).
   * - U1
     - 1600x1200 with reduced blanking arrives as 880 clocks per line with
       800 active (1235 lines at 65.125 MHz), which is the line of the CVT
       variant of mode 3. Its first two active lines locked mode 3, and the
       frame limit ended the lock at the 1005th line after its VS as a loss,
       so ERROR bit 3 and its interrupt fired in every frame and STATUS
       showed mode 3 for 81% of the time.
     - serious
     - A lock is proven by its first completed frame, and only a proven lock
       can be lost. A limit overrun, a line that leaves the mode or a wrong
       line count before that ends the lock without an event, and a source
       that completes no frame in two frame intervals running is unsupported
       (ERROR bit 9 once, STATUS bit 14). Scaler specification, sections
       Mode detection and Unsupported sources.
     - The source unit testbench ``tb/unit/source`` sends this timing and 17
       others through ``src_input`` at production parameters for five VS
       each, and checks exactly one unsupported event between the third and
       the fourth VS and no loss (exists). Case
       ``unsupported_active_over_limit``, the same timing at the CI geometry
       from power-up, counts every ERROR bit over eight frames and requires
       one event of bit 9 and none of any other bit (exists). Case ``unsupported_same_total``
       changes from the CVT variant of mode 3 to this timing and back
       (exists).
   * - U2
     - A frame begun under a candidate carried mode 0 to the buffer manager
       and started while ``src_lost`` was high, so rule 1 or rule 2
       discarded the first frame after a relock, and relock at 1080p took
       3.02 source frames against the limit of 3. 1366x768 sent as pairs
       dropped a candidate in every frame, each time with a discarded frame
       and ERROR bit 5, 60 times a second.
     - serious
     - The frame marker carries the code of the candidate or lock as the
       frame's mode, and the lock crosses as a separate level. A frame whose
       candidate is dropped, or whose lock ends before it is proven, ends
       with a dropped flag and is discarded by rule 2 without an ERROR bit.
     - Relock measured again in the full-length loss runs of every mode
       (``full_m1_loss_clock``, ``full_m1_loss_syncs``,
       ``full_m2_loss_clock``, ``full_m2_loss_syncs``,
       ``full_m3_loss_clock``, ``full_m3_loss_syncs``, run on the RTL of
       3a3d2c4: 1.751 to 1.818 source frames, exist) and in
       ``full_unsupported_1366`` and ``full_unsupported_1600x1200`` (1.713
       and 0.776, exist); the mode change runs were not run on the release
       1.2 logic (open). Case
       ``unsupported_blanking_in_window``, 1366x768 from power-up with every
       ERROR bit counted through IRQ_N, and case ``unsupported_from_mode3``,
       from mode 3 to 1366x768 and back with one loss, one unsupported event
       and a relock within three stable source frames (exist).
   * - U3
     - Training counted a position only when every lane passed there, so a
       stuck DQ bit, two shorted DQ bits or an absent device failed all 288
       positions. Training restarted every 145 us without setting a phase,
       latency or taps, and a memory test at that setting would have marked
       bits of the good devices.
     - serious
     - The phase and latency are chosen from the lanes that pass and each
       lane's taps from its bits that pass, by a second sweep that leaves out
       whatever passed nowhere. Those lanes and bits are marked in
       CAPTURE_LANE_FAIL and CAPTURE_BIT_FAIL. Training with a mark still
       fails (ERROR bit 8), but stops retrying once a memory test is
       requested, and the test runs at the setting chosen. Scaler
       specification, sections Read capture training and SDRAM memory test.
     - Cases ``memtest_stuck0`` and ``memtest_stuck1`` (DQ 37 stuck at 0
       and at 1), ``memtest_short`` (DQ 55 and 56, on either side of a lane
       boundary), ``memtest_open_row`` (A12 at device 2),
       ``memtest_open_column`` (A2 at device 3), ``memtest_open_bank`` (BA1
       at device 4) and ``memtest_absent`` (device 1), each checking the
       training result, the marks and the report that the specification
       gives for its fault (exist).
   * - U4
     - Output frames go on during a memory test, so tracking ran each frame
       on the training port. A test that writes over the training rows
       breaks their pattern, tracking then starts a full training that
       rewrites them, and a good board fails.
     - minor
     - Tracking and full training are disarmed from the start of the test
       until the training after it, which writes the training rows again.
     - Case ``memtest_pass``, a fault-free board with a source on display,
       where the test closes the ports shortly before an output frame start
       whose tracking run would fall inside the test. No tracking run and no
       training may report between the test start and the training after
       it, and the frames after the test are shown (exists). The test takes
       about 32 us, so it meets one output frame start, not several.
   * - U5
     - Link ``l`` carries pixels ``4k + l``, so a one-pixel checkerboard
       holds every data pair constant along a line, and one solid color per
       link does not show a swap of two links.
     - minor
     - The trim pattern is defined on the link words (1010101 and 0101010 in
       slot order on alternate link clocks), and the link identification
       pattern draws one-pixel diagonals in the color of each link (Scaler
       interface, section Panel test patterns).
     - Case ``pattern_all_held`` compares the fill, color bars, ramp, link
       identification and border and grid patterns bit for bit at the
       receiver model against ``model/patterns.py``, with no source and the
       core and memory domains held in reset. Case ``pattern_trim`` checks
       the trim words on all 20 pairs, link clock by link clock. Case
       ``pattern_link_swap`` feeds the link identification frames to six
       further receivers, one for each pair of links swapped, and requires
       every one of their frames to fail the check (all exist). Model tests
       of ``model/patterns.py`` in ``tests/test_patterns.py``, among them
       ``test_identification_swapped_links`` and
       ``test_trim_alternates_every_slot`` (exist).
   * - U6
     - A selection crossing as a synchronized level can change its three
       bits a cycle apart (3 to 4) and show select 7 or 0 for a frame, and a
       24-bit fill color written as two registers can show a mixed color. A
       pattern cannot run without ``core_clk``, because the host port runs
       on it.
     - minor
     - The selection and the fill color travel in the committed panel timing
       set, which grows to 123 bits, and are applied at a panel frame wrap.
       The claim is reworded to the core and memory domains held in reset.
     - Case ``pattern_change``, a pattern change and a fill color change
       between frames, checked frame by frame at the receiver with the
       second fill color the bitwise inverse of the first, so that a mixed
       color fails (exists).
   * - U7
     - An unsupported source whose clock stops was never reset, because the
       watchdog declared a loss only for a locked mode. STATUS kept the
       unsupported bit and the old totals with nothing connected, and a
       second unsupported source of the same line total raised no event.
     - minor
     - A stop of ``src_clk`` resets the source domain in every state, clears
       the unsupported state and the measurements, and counts as a change of
       the source.
     - Case ``unsupported_clock_stop``: 1366x768, its clock stopped (STATUS
       bit 14 and the four measurements read 0 within 20 us and for two
       panel frames), then 1360x768, of the same line total, which must
       raise its own ERROR bit 9 event (exists).
   * - U8
     - The source domain and the receiver budget were closed at 74.25 MHz,
       while unsupported timings that must be measured arrive faster
       (1600x1200 at 60 Hz as 81.0 MHz pairs, 1920x1200 with reduced
       blanking at 77.0 MHz).
     - minor
     - ``src_clk`` is constrained at 82.5 MHz, the highest pair clock of a
       165 MHz receiver (assumed), in the LPF and in the pin and flow
       checks, and the receiver budget is derived at that rate.
     - Receiver budget at 82.5 MHz in Timing budgets, section Receiver input
       at 74.25 and 82.5 MHz (exists). With the assumed receiver figures and
       26 taps of input delay it closes with 0.19 ns of setup and 0.21 ns of
       hold margin (row V9).
       ``scripts/check_pins.py`` and ``scripts/check_flow.py`` require
       82.5 MHz (exist). Place and route with ``src_clk`` at 82.5 MHz on
       four seeds in ``make full`` (open).
   * - V1
     - 1366x768 as pairs (896 clocks, 683 active) lies in the window of mode
       3 and equals the line total of an entry for it, so both are
       candidates. The draft fixed the frame's code at the end of the first
       active line, while the code travelled with the first pair and the
       classifier took its geometry from it. Holding the line back until
       then needs 684 entries of the 512-entry input FIFO.
     - serious
     - The frame's code is decided at its VS and carried in the frame-end
       entry, and nothing before the frame end needs it. The packing is
       fixed at the blanking line by the first candidate in table order,
       entries before built-in modes, and candidates of the other packing
       are dropped there (Scaler specification, section Mode detection).
     - Top-level cases ``table_shares_mode3_total`` (an entry sharing its
       total with mode 3) and ``mode3_with_shared_entry`` (a real mode-3
       source with that entry loaded), each shown bit-exact, and
       ``table_two_packings`` (two candidates of different packing with one
       total) (exist).
   * - V2
     - 1600x1200 with reduced blanking (880 x 1235, 800 active) matches the
       line of mode 3's reduced-blanking variant on every active line. If
       mode 3 wins, its frame limit ends the frame at the 1005th line after
       the VS, every frame. If the entry wins, a real 1600x900 source with
       reduced blanking ends at 900 of 1200 lines, every frame.
     - serious
     - Both stay candidates under the larger frame limit while no lock is
       held, and the active lines at the frame end decide. Under a lock the
       limits are the lock's own.
     - Top-level cases ``table_mode3_lines_more_active`` (an entry matching
       the lines of mode 3 with more active lines) and
       ``mode3_with_tall_entry`` (mode 3 with that entry loaded) (exist).
       Full-length ``full_table_1600x1200_rb`` (run, passes at afe0c66).
   * - V3
     - A 1366-pixel line is 342 words. The upper half of word 341 was masked
       and kept old SDRAM contents, which the window buffer's edge padding
       reads for columns 1366 to 1371, so panel columns 2557 to 2559 of a
       source fitted to the panel width differed from the model's clamped
       edge on every line.
     - serious
     - The write port fills the upper half of a line's last word with the
       line's last pixel (Scaler specification, section Write path).
     - Top-level case ``table_width_2mod4``, a CI width of 2 mod 4 shown
       bit-exact (exists). Full-length ``full_table_1366x768`` (run, passes at afe0c66).
   * - V4
     - 1920x480 at 60 Hz with reduced blanking fitted as 2560x640 at line
       400. Taking the buffer at the output frame start, the core waited 400
       lines (4.53 ms) for the window, so the first pixel left after
       37.9 ms, 2.27 source frames against 2.1. At this timing any top border
       beyond 153 lines fails.
     - serious
     - The core takes the buffer and its geometry at output line
       ``max(0, top - 8)``, eight lines before the window, which leaves the
       first pixel at 1.98 source frames (Scaler specification, section
       Latency).
     - Top-level case ``table_top_border_latency``, a window with a top
       border and its latency checked (exists). Latency measured in every
       full-length table run (run for 1920x1200, 1280x1024, 1366x768 and
       1600x1200 at afe0c66, at most 1.036 source frames; 720p50 open).
   * - V5
     - With one host mode, a switch from 1280x1024 to 1440x900 waits two
       frame intervals for the unsupported report (33.4 ms) and then for the
       host's commit, so the picture returns after about five source frames
       against three. Counting the relock from the commit would ease the
       requirement.
     - serious
     - The host loads a table of 16 entries, each matched like a built-in
       mode, so a listed timing relocks within three stable source frames
       with no host action.
     - Top-level cases ``table_switch_listed`` (between two listed timings)
       and ``table_switch_from_builtin`` (from a built-in mode to a listed
       timing), relock measured (exist). Full-length
       ``full_switch_1080p_1280x1024`` and ``full_switch_1280x1024_1440x900``
       (written, not yet run to the end).
   * - V6
     - Codes 4 and above need more than the two bits of the input FIFO
       entry, the buffer descriptors, ``read_mode`` and STATUS bits 2:1, so
       an entry would read as mode 0 and be shown black.
     - minor
     - The code is five bits wide everywhere, and SOURCE_MODE reports it.
       STATUS bits 2:1 keep their release 1.2 meaning and read 0 for a table
       code.
     - Every table case reads STATUS and SOURCE_MODE, checked by
       ``table_status_fields`` (exists).
   * - V7
     - A commit while 1080p is shown would count as a loss if an old frame
       of the committed entry were still in a buffer, which blacks a
       built-in mode.
     - minor
     - Only a commit of the locked entry is a loss. Frames of a changed
       entry fail by their generation and are discarded without an ERROR
       bit.
     - Top-level case ``table_commit_other_entry``, a commit of another
       entry while a table mode is shown, and ``table_commit_other_builtin``,
       the same while mode 1 is shown, every ERROR bit counted (exist).
   * - V8
     - The 850-cycle budget of a panel line left out the border groups and
       the line's set-up and drain. With a hold in every third group, a
       2304-pixel window is 576 groups, 192 holds and 64 border groups, 832
       cycles before set-up and drain.
     - minor
     - No group is held. The window buffer already delivers four columns a
       group, and the window shifts by at most 4.
     - Top-level case ``table_step_above_075``, a step above 0.75 (shift 4)
       with no underflow (exists). Full-length ``full_table_1920x1200_rb``
       (run, passes at afe0c66 with no underflow).
   * - V9
     - At 77 MHz (1920x1200 with reduced blanking) the receiver setup margin
       is about -0.04 ns with the assumed figures, and -0.47 ns at 82.5 MHz
       (Timing budgets, section Receiver input at 74.25 and 82.5 MHz), so
       the top of the range cannot be received.
     - minor
     - Each source input passes a DELAYG of 26 taps before its I/O register.
       nextpnr-ecp5 had given the registers 0 taps, not the zero-hold delay
       that the budget assumed, which left -0.57 ns of hold margin at every
       rate. With 26 taps the budget closes at 82.5 MHz with 0.19 ns of setup
       and 0.21 ns of hold margin. A PLL for the capture phase cannot follow
       10 to 82.5 MHz, and the falling edge misses by 5.35 ns.
     - Timing budgets, section Receiver input at 74.25 and 82.5 MHz
       (exists). Place and route of seed 1 at ec7c977: 26 taps on all 51
       source pins in the configuration (``flow/src_pin_routes.py``) and
       ``src_clk`` at 103.8 MHz against 82.5, with ``core_clk`` missing on
       that seed as it does at 885dad9 (run). The same check on four seeds
       in ``make full`` (open).
   * - V10
     - An entry of width 640 with a step of 0.99 and a 2560-pixel window
       reaches source column 2534 (word 633) and wraps the 9-bit word
       address.
     - minor
     - Such an entry is refused at commit (TABLE_REFUSED bits 4 and 5), and
       source coordinates are clamped to the frame in any case.
     - Top-level cases ``table_refused_*``, one per refusal reason, each
       checking TABLE_REFUSED, ERROR bit 11 and an unchanged entry, and
       ``table_refused_during_check`` (exist).
