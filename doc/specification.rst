Scaler specification
====================

The scaler takes a 1920x1080, 1280x720 or 1600x900 source at 60 Hz from a
video receiver and shows it on a 2560x1440 panel at 60.02 Hz. Every source
frame is written with its tile map into one of three SDRAM frame buffers, and
the newest complete frame is scaled to the panel. The panel runs from its own
oscillator and never stops, so the source and the panel are unrelated and a
frame is dropped or repeated whenever their rates differ. A lost or changing
source turns the panel black within two panel frames, and a returning source
is on display within three stable source frames.

Besides the three built-in modes, the host loads a table of up to 16 source
timings (section Timing table). A source that matches an entry is written and
scaled like a built-in mode, into the entry's own window of the panel with a
border color around it. Any timing of the range given there can be shown, so
the image measures and matches while the host describes.

The pixel arithmetic, the unit ports and the register map are given in the
Scaler microarchitecture and in the Scaler interface. Pins and banks are given
in the Pin and clock plan. The clocks, resets and crossings are given in
Clocks and resets and the board timing budgets in Timing budgets. This document
gives the function of each unit, the data formats between them and the rules
that connect them.

Units and data formats
----------------------

A pixel is 24 bits, red in bits 23:16. A pixel pair is 48 bits with the left
(even) pixel in bits 23:0. A frame-store word is 96 bits and holds four
horizontally adjacent pixels, pixel ``4j + i`` of a line in bits
``24i + 23 : 24i`` of word ``j``.

.. list-table::
   :header-rows: 1
   :widths: 18 12 40 30

   * - Unit
     - Clock
     - Function
     - Data out
   * - ``src_input``
     - ``src_clk``, ``core_clk``
     - captures the receiver bus in I/O registers, decodes DE, HS and VS,
       pairs 720p pixels, measures clocks per line and lines per frame,
       matches the mode, writes the input FIFO
     - input FIFO entry of 53 bits. Kinds 0, 1 and 2 are a pair, the first
       pair of a line and the first pair of a frame, as ``{kind[1:0], 3'b0,
       pair[47:0]}``. Kind 3 is a frame end ``{kind, code[4:0],
       generation[3:0], dropped, 30'b0, lines[10:0]}`` with the code decided
       at the frame end, the generation of its entry, the lines written and
       the ``dropped`` bit that marks a frame to be discarded silently
   * - ``src_watchdog``, ``mode_detect``
     - ``core_clk``, ``src_clk``
     - keeps the candidate set, decides each frame's code at its end,
       detects locks and unsupported sources, declares the source lost,
       drives ``src_loss_reset``, reports the locked mode
     - ``mode[4:0]`` (0 none, 1 for 1080p, 2 for 720p, 3 for 1600x900, 4 to
       19 for table entries 0 to 15), ``src_lost`` and ``src_hold`` levels,
       ``unsupported`` level
   * - ``tile_classifier``
     - ``core_clk``
     - counts mid-contrast pairs and texture pixels per 8x8 tile along the
       scan and writes the entries of a tile row on every line of it, the
       last write standing, with a partial last row and column taken from
       the counts it sees
     - map entry ``{class, weight[7:0]}`` at ``ty * TW + tx``, ``map_done``
       after the last entry of the frame
   * - ``tilemap_store``
     - ``core_clk``
     - three maps of 18 DP16KD (2048x9, 36,864 entries), one per frame
       buffer
     - one blend weight per lane and pixel
   * - ``frame_store``
     - ``core_clk``, ``mem_clk``
     - write port, line read port, SDRAM controller, flush handshake
     - 96-bit words with a 4-bit request tag, ``wr_frame_acked``
   * - ``buffer_manager``
     - ``core_clk``
     - owns ``write``, ``latest`` and ``read`` and the mode code and
       generation of each buffer
     - ``write_buffer``, ``read_buffer``, ``read_valid``, ``read_mode``,
       ``read_generation``, ``latest_mode``, frame counters
   * - ``scaler_core``
     - ``core_clk``
     - line fetch, window buffers, four interpolator and four rule lanes,
       blend weights, blender, OSD, color tables, the output window and its
       border
     - four panel pixels per cycle with an output frame start marker
   * - ``panel_out``
     - ``core_clk``, ``pnl_clk``, ``link_eclk``, ``osc_sys``
     - four output FIFOs, panel timing, test pattern generator, twenty
       ODDR71B, panel power sequence
     - four 7:1 LVDS links
   * - ``host_port``
     - ``core_clk``
     - SPI slave, register file, interrupt, queue of writes to the OSD and
       color memories, the timing table with its commit check and its
       crossing to ``src_clk``
     - registers of the Scaler interface

The window, the canonical orientation, the color distance, the interpolator,
the rule network, the tile classifier, the blend weights, the blender, the
color tables, the OSD and the link bit mapping are defined once, in the
sections of the same names of the Scaler microarchitecture. The model in
``model/`` and the RTL follow those sections bit for bit.

Phase arithmetic
~~~~~~~~~~~~~~~~

Every mode runs through one position per direction, kept in 1/65536 source
pixel. A panel pixel ``x`` inside the window of a mode, which starts at panel
column ``left``, lies at source position ``S (x - left) + S/2 - 1/2``, where
``S`` is the horizontal step (source pixels per output pixel, 16 fraction
bits). The position plus half a pixel,
``q = S (x - left) + floor(S / 2)``, gives the nearest source pixel
``n = q >> 16`` and the signed phase ``delta = ((q >> 12) & 15) - 8`` in
sixteenths (-8 to 7). Rows use ``y - top`` and the vertical step. The
formulas are those of the Scaler microarchitecture, section Phase
arithmetic, and hold for every step, so the interpolator weights, the rule
network's coverage and slope cuts and the blend weights are defined at all
sixteen phases.

The built-in modes are special cases of the same arithmetic. Their steps of
12, 8 and 10 sixteenths are ``S`` = 49152, 32768 and 40960, their window is
the whole panel (``left = top = 0``) and their border is black. Each ``S`` is
a multiple of 4096, so ``q = 4096 (step x + step / 2)`` and ``n`` and
``delta`` are exactly those of release 1.2. The built-in modes must give
output that is bit-identical to release 1.2, and the model tests compare
every scene against the release 1.2 arithmetic.

The ratios of source to panel size of the built-in modes are 3/4
(1920/2560 and 1080/1440), 1/2 (1280/2560 and 720/1440) and 5/8 (1600/2560
and 900/1440). Each is a whole number of sixteenths, so an output pixel
advances the source position by exactly ``step = 12``, 8 or 10 sixteenths
and every position and phase is exact.

The nearest source pixel ``n`` of every output pixel lies inside the frame.
At 1080p the first column has ``pos = -2``, so ``n = 0`` and ``delta = -2``,
and the last column 2559 has ``pos = 30706``, so ``n = 1919`` and
``delta = 2``. At 720p the ends are ``pos = -4`` (``n = 0``) and
``pos = 20468`` (``n = 1279``, ``delta = 4``). In mode 3 they are
``pos = -3`` (``n = 0``, ``delta = -3``) and ``pos = 25587`` (``n = 1599``,
``delta = 3``), and the last line 1439 has ``pos = 14387`` (``n = 899``). Only
the outer samples of the 5x5 window fall outside the frame, and they are
clamped to the edge.

For a table entry the nearest pixel lies inside the frame as well. The first
window pixel has ``q = floor(S / 2)``, below one pixel, so ``n = 0``. The
commit check accepts an entry only when ``S (2 width - 1) <= 131072 Ws``
(section Timing table), and since ``2 width - 1`` is odd and ``0 < S < 2^16``,
equality is impossible. The last window pixel therefore has
``q = S (width - 1) + floor(S / 2) < 65536 Ws`` and ``n <= Ws - 1``. Source
coordinates are clamped to the frame in any case, the window samples and the
tile positions included.

With ``S`` below one, the four lanes of a group lie within ``3 S`` source
pixels of lane 0, so lane ``l`` has an offset ``k = n - n0`` of at most
``l``, and the shift of the window from one group to the next,
``n0(g + 1) - n0(g)``, is ``floor(4 S)`` or ``ceil(4 S)``, 0 to 4. A shift of
4 occurs only above a step of 0.75, for example at 1920x1200 in a
2304-pixel window (``S = 0.8333``). The group's samples reach from column
``n0 - 2`` to ``n0 + k + 2`` with ``k <= 3``, which is eight columns.

The four lanes of one cycle (a group) advance the window by ``4 * step / 16``
source pixels, which is 3 at 1080p and 2 at 720p, and every group has the
same lane offsets and phases. In mode 3 the advance is 2.5, so two groups
repeat. The offsets, phases and shifts of both group parities are tabled in
the Scaler microarchitecture, section Phase arithmetic. Lane 0 of an even
group ``g = 2k`` sits at ``n0 = 5k`` and of an odd one at ``5k + 2``, with
``pos mod 16`` of 13, 7, 1, 11 and 5, 15, 9, 3 for lanes 0 to 3.

Every phase of mode 3 is therefore an odd sixteenth, and each of the eight
odd values of ``delta`` occurs once in a pair of groups. Lanes 1 and 2 change
their offset with the group's parity, and every lane changes its mirror
(``delta < 0``). The four positions of a group span 30 sixteenths (1.875
source pixels), against 36 at 1080p. The model gives the table for any step
(``pixel.lane_groups``), and the lane unit testbench drives the window select
of the RTL from it. Rows follow the same rule with the output line in place of
the column.

Each output line advances the source row by the vertical step, below one
line, so by 0 or 1 whole lines in every mode, and the window buffer holds
the five lines of the current window and fills a sixth. In mode 3 the
advances from line ``y`` to ``y + 1`` repeat with period 8 as 0, 1, 1, 0, 1,
1, 0, 1 from ``y = 0``.

Partial tiles
~~~~~~~~~~~~~

A frame of ``Ws x Hs`` pixels has ``TW = ceil(Ws / 8)`` tile columns and
``TH = ceil(Hs / 8)`` tile rows. The last column holds
``w = Ws - 8 (TW - 1)`` pixels, which is 2, 4, 6 or 8 because ``Ws`` is even,
and the last row holds ``h = Hs - 8 (TH - 1)`` lines. The classifier needs no
mode for this. It takes ``TW`` from the pixels of the frame's first line
(every line of an accepted frame has the same length), and ignores pairs of
a first line beyond ``MAX_WIDTH`` (1920, 96 at the CI geometry). Pairs and
texture pixels are counted only over the pixels present. Every line of a
tile row writes the row's entries with the limits for the lines seen so
far, and the last write stands, so a partial last row needs no step of its
own. A tile is finished at the first pair after it (of the next tile, of
the next line, or the frame end), and ``map_done`` follows 9 ``core_clk``
cycles after the frame end reaches the classifier. Both limits scale with
the pixels of the tile::

   thr_mid = (CLS_MID_MAX * h * w) >> 6
   thr_tex = (CLS_TEXTURE_MAX * h * w) >> 6

For ``w = 8`` these equal ``(CLS_MID_MAX * h) >> 3`` and
``(CLS_TEXTURE_MAX * h) >> 3`` of release 1.2, so the built-in modes keep
their limits bit for bit.

.. list-table::
   :header-rows: 1

   * - Source
     - ``TW x TH``
     - Last column ``w``
     - Last row ``h``
     - Map entries
   * - 1920x1080
     - 240 x 135
     - 8
     - 8
     - 32,400
   * - 1280x720
     - 160 x 90
     - 8
     - 8
     - 14,400
   * - 1600x900
     - 200 x 113
     - 8
     - 4
     - 22,600
   * - 1920x1200
     - 240 x 150
     - 8
     - 8
     - 36,000 of 36,864
   * - 1680x1050
     - 210 x 132
     - 8
     - 2
     - 27,720
   * - 1366x768
     - 171 x 96
     - 6
     - 8
     - 16,416
   * - CI mode 1, 96x54
     - 12 x 7
     - 8
     - 6
     - 84
   * - CI mode 2, 64x36
     - 8 x 5
     - 8
     - 4
     - 40
   * - CI mode 3, 80x45
     - 10 x 6
     - 8
     - 5
     - 60
   * - CI table entry, 90x50
     - 12 x 7
     - 2
     - 2
     - 84

The map entry of tile ``(tx, ty)`` is at ``ty * TW + tx``, so in mode 3 the
rows are 200 entries apart and the last entry is 22,599. The 4-line last row
of mode 3 is last written at line 899 with the default limits scaled to 6
mid pairs and 10 texture pixels, and the 5-line last row of CI mode 3 at
line 44 with 7 and 12. At 1366x768 the 6-pixel last column has the default
limits scaled to 9 mid pairs and 15 texture pixels, and the 2-line last row
of 1680x1050 to 3 and 5, as has the 2-pixel last column of the CI entry. An
interior tile counts 64 horizontal and 64 vertical pairs, so ``n_mid``
reaches 128 and needs 8 bits. The map address ``ty * TW + tx`` reaches
35,999 at 1920x1200 and is 16 bits wide. The CLS registers are taken at each
frame's first pair and reach the stages with it, so a frame may start in the
cycle after the previous frame's end.

Frame store
-----------

Six 256 Mbit x16 SDR SDRAMs form one 96-bit bus at 125 MHz, so one word is
four pixels and one device row of 512 columns holds one source line of up to
2048 pixels.

.. list-table::
   :header-rows: 1

   * - SDRAM field
     - Bits
     - Value
   * - bank
     - 2
     - line number bits 1:0
   * - row
     - 13
     - ``{2'b00, buffer[1:0], line[10:2]}``
   * - column
     - 9
     - word within the line, 0 to ``ceil(Ws / 4) - 1``: 0 to 479 at 1080p,
       0 to 319 at 720p and 0 to 399 in mode 3

Consecutive lines therefore sit in different banks, and the activate of the
next line is issued while the current one bursts. A buffer spans 270 rows of
each bank at 1080p and 300 at 1200 lines, the most that a frame can have.
The three buffers take at most 3 x 1200 x 480 words of 12 bytes, 20.7 MB of
the 192 MB (18.7 MB at 1080p), in the row ranges 0 to 299, 512 to 811 and
1024 to 1323, so the training rows of buffer 3 from 1536 on stay free.

Write path
~~~~~~~~~~

The write port packs two pixel pairs into a word and sends words in groups
of up to eight, one burst each. A group's data enters the 512-word data FIFO
whole, and its descriptor ``{frame_end, count[3:0], buffer[1:0], line[10:0],
group[5:0]}`` follows in the 128-entry descriptor FIFO. The buffer is the
``write_buffer`` taken at the frame's first pair. A line of ``Ws`` pixels is
``ceil(Ws / 4)`` words. A line with ``Ws mod 4 = 2`` (1366 pixels, for
example, in 342 words) ends with a word whose upper two pixels both repeat
the line's last pixel, with no byte masked. The window buffer pads each line
with a word of four copies of the last pixel of its last word, so the
columns beyond the line read the clamped edge that the model uses. With the
upper half masked they would read whatever the SDRAM held there, and panel
columns 2557 to 2559 of a 1366-pixel source fitted to the panel width would
differ from the model on every line.

At the frame end the write port sends a frame marker, a descriptor with
``frame_end`` set and no data. The SDRAM controller takes the marker after
every earlier word has been written and returns one acknowledge pulse eight
``mem_clk`` cycles later, because a marker can be taken while the last burst
of its frame is still on the bus. The
write port passes an acknowledge to the buffer manager as ``wr_frame_acked``
only when it belongs to the marker of the frame being written. Acknowledges
of frames that were voided by a frame start are counted in
``acks_to_skip`` and dropped. A frame whose group found the FIFO full sets
``wr_overflow`` and gets no marker, so it never completes.

Two markers are taken at least eight ``mem_clk`` cycles apart
(``ack_holdoff``), which is longer than the three ``core_clk`` cycles within
which two pulses of ``pulse_sync`` merge.

Read path and arbitration
~~~~~~~~~~~~~~~~~~~~~~~~~

``scaler_core`` requests whole source lines ``{buffer, line, words, tag}``.
The read port takes a request only while the 512-word read data FIFO has room
for all of its words besides those of every earlier request, so the SDRAM
side never waits for the core. Each word returns with its request tag and the
epoch bit of the flush in which it was requested.

The controller works in bursts of eight words and grants the bus in runs of
up to eight bursts (64 words) within one row. It chooses again after each
run, in this order: a pending frame marker, a due refresh, a training
burst, a write run when no read is waiting, and otherwise a read run. A run that has bursts left continues
without a new choice. Reads come first because a late line fill underflows
the panel FIFOs, while writes can wait in their FIFO. A refresh that falls
due while a run is under way waits for the end of that run, and up to seven
refreshes are held back.

Crossing FIFOs
~~~~~~~~~~~~~~

Every FIFO between two clocks (``async_fifo``, in the frame store, the source
input and the panel output) passes Gray pointers through two-stage
synchronizers and shows its oldest word at ``rd_data`` while ``rd_empty`` is
low (first-word fall-through). It holds its depth plus three words. Its block
RAMs are DP16KD in the 36-bit simple dual-port mode with the output register
on. That register is the second of the three stages between the RAM address
and ``rd_data``, so the RAM's clock-to-output time ends at a register inside
the block. FIFOs of 16 entries or fewer use distributed RAM with the same
stages in fabric.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Output
     - Meaning
   * - ``rd_level``
     - words that are at hand: a word counted in one read cycle is at
       ``rd_data`` in the next. It counts a write one cycle after the read
       side first sees it, and reads zero during a flush and for one cycle
       after it
   * - ``wr_level``, ``wr_full``
     - the write pointer less the synchronized read pointer of two write
       cycles before, so a read frees space one write cycle later than the
       synchronizer alone would allow. Outside a write reset
       ``wr_full`` is high exactly when ``wr_level`` equals the depth. It is
       also high from one cycle after ``wr_rst`` rises to one cycle after it
       falls

The late view of reads only delays free space. The write port admits a group
against ``wr_level`` with a margin of 10 words, the read port stops line
requests on ``wr_full`` of the request FIFO, ``panel_out`` lets the core
write while every output FIFO's ``wr_level`` is below its limit, and the
source input flags an overflow on ``wr_full``, which its reader never lets
the FIFO reach.

Bandwidth at 1080p60
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Arithmetic
     - M words/s
   * - raw
     - 125 MHz x 1 word
     - 125.0
   * - usable at 70% efficiency
     - 0.7 x 125
     - 87.5
   * - write, average
     - 1920 x 1080 x 60 / 4
     - 31.1
   * - read, average
     - 1920 x 1080 / 4 words per panel frame x 60.02
     - 31.1
   * - sum
     -
     - 62.2 (71% of usable)
   * - read, peak
     - 480 words per output line of 680 / 60 MHz = 11.33 us
     - 42.4
   * - write, peak
     - one word per two ``src_clk`` cycles during active video, 74.25 / 2
     - 37.1
   * - peak sum
     -
     - 79.5 (91% of usable)

The efficiency at the peak is worked out over one output line (11.33 us,
1417 ``mem_clk`` cycles), in which 480 words are read and at most 421 words
arrive for writing.

.. list-table::
   :header-rows: 1

   * - Cost per output line
     - Cycles
   * - read data, 480 words
     - 480
   * - write data, 421 words
     - 421
   * - read-to-write turnaround (CAS latency 3, burst, one idle cycle), 8
       read-write pairs of 64-word runs
     - 8 x 4 = 32
   * - same-bank switch, one line in four: write recovery 2, precharge 2,
       activate 2 (15 ns at 8 ns), worst case 13 per switch
     - 0.25 x 16 x 13 = 52
   * - refresh, every 7.81 us: precharge all 2, refresh 9 (66 ns), reopen 2
     - 1.45 x 13 = 19
   * - total
     - 1004 of 1417 (71%)

The bus therefore has 29% of its cycles free at the peak, and the average
load of 62.2 M words/s leaves 50%. A read run of a single burst would pay the
turnaround and same-bank costs eight times as often, which is why runs are 64
words.

Write FIFO depth
~~~~~~~~~~~~~~~~

Reads have priority, and a write run waits only while a read run holds the
bus. The read port accepts a line only when the read data FIFO (512 words)
has room for all of its words, so at 1080p the next 480-word line is accepted
only once the core has taken all but 32 words of the one before. The core
takes at most one word per ``core_clk`` cycle, 0.6 words per ``mem_clk``
cycle, which takes at least 747 ``mem_clk`` cycles, while the SDRAM reads a
line in about 511. Two line reads therefore never run back to back, at an
output frame start either, where the core fills its window, and the longest
wait of a write is one line read with a same-bank switch and a refresh, 506
cycles or 4.05 us. At the peak write rate of 37.1 M words/s about 151 words
arrive meanwhile, plus up to 7 of a group being filled and the write port's
margin of 10, so the FIFO peaks at about 168 of its 512 words. At 720p two
320-word lines can follow each other, but the source writes at half the rate,
about 105 words in the wait. Mode 3 is worked out in the section Mode 3
bandwidth and depths.

A tracking run of the read capture holds read runs back but lets write runs
go on, so it adds no wait to a write. The first build also had an urgent level
that gave writes the bus above 256 words. No legal operation reaches it, and
it was removed. The frame-store unit testbench at 1080p line length and the
full-length runs report the high-water mark of the write data FIFO: 160
words at 859c45b (``tb/unit/fstore/run.sh --full``), 160 to 162 words in the
1080p full-length runs at fb24da9.

Mode 3 bandwidth and depths
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A mode-3 line is 400 words, and the source writes at most one word per two
``src_clk`` cycles of 54 MHz. The reduced-blanking variant of mode 3 (48.875
MHz) gives lower figures than those below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Arithmetic
     - M words/s
   * - write, average
     - 1600 x 900 x 60 / 4
     - 21.6
   * - read, average
     - 1600 x 900 / 4 words per panel frame x 60.02
     - 21.6
   * - sum
     -
     - 43.2 (49% of usable)
   * - read, peak
     - 400 words per output line of 11.33 us
     - 35.3
   * - write, peak
     - 400 words over the 14.81 us of an active line, 54 / 2
     - 27.0
   * - peak sum
     -
     - 62.3 (71% of usable)

Over one output line at the peak, 400 words are read and at most 306 arrive
for writing. Seven read-write pairs of runs cost 28 turnaround cycles, the
same-bank switches 0.25 x 14 x 13 = 46 and refresh 19, so the bus is busy
for 799 of 1417 ``mem_clk`` cycles (56%, against 71% at 1080p).

The read port accepts the next 400-word line once the core has taken all but
112 words of the one before. The core takes 288 words in at least 480
``mem_clk`` cycles, while the SDRAM reads a line in about 426, so two line
reads never run back to back in mode 3 either. The longest wait of a write is
one line read with a same-bank switch and a refresh, 426 cycles or 3.41 us, in
which about 92 words arrive at 27.0 M words/s. With the 7 words of a group
being filled and the margin of 10, the write FIFO peaks at about 109 of its
512 words, against 168 at 1080p, so the 1080p sizing stands.

The input FIFO is written at 54 M pairs/s during the 800 active clocks of a
line and read at up to 75 M pairs/s. Its reader never stalls, so the FIFO
holds no more than the entries in flight through its pointer synchronizers
and is empty again within each line. A line of 900 source clocks lasts 1250
``core_clk`` cycles.

Table mode bandwidth and depths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A table mode writes one word per two pairs during the active part of its
lines, so its peak write rate is half its pair rate. After the window
prefetch it reads at most one line of ``W = ceil(Ws / 4)`` words per output
line, because no vertical step reaches one and the line fetch is raised once
per output line. The prefetch at the output frame start reads more, as
worked out at the end of this section. The worst listed timing for the bus
(section Timing table) is 1920x1200 with reduced blanking, 154.0 MHz over
2080 x 1235 (59.95 Hz), which arrives as pairs at 77.0 MHz.

.. list-table::
   :header-rows: 1

   * - Figure
     - Arithmetic
     - M words/s
   * - write, average
     - 1920 x 1200 x 59.95 / 4
     - 34.5
   * - read, average
     - 1920 x 1200 / 4 words per panel frame x 60.02
     - 34.6
   * - sum
     -
     - 69.1 (79% of usable)
   * - read, peak
     - 480 words per output line of 11.33 us
     - 42.4
   * - write, peak
     - one word per two ``src_clk`` cycles during active video, 77.0 / 2
     - 38.5
   * - peak sum
     -
     - 80.9 (92% of usable), against 79.5 at 1080p

Over one output line at the peak, 480 words are read and at most 437 arrive
for writing (38.5 M words/s over 11.33 us is 436.3). With the turnaround,
same-bank and refresh costs of 1080p, the bus is busy for
480 + 437 + 32 + 52 + 19 = 1020 of 1417 ``mem_clk`` cycles (72%). The read
line is 480 words as at 1080p, so the longest wait of a write is again one
line read with a same-bank switch and a refresh, 506 cycles or 4.05 us. About
156 words arrive meanwhile, and with the 7 words of a group being filled and
the margin of 10 the write FIFO peaks at about 173 of its 512 words.

The range allows more than any listed timing: 960 active pairs at 82.5 MHz
write at 41.25 M words/s, a peak sum of 83.6 M words/s (96% of usable).
Over an output line that is 468 written words and 1051 busy cycles of 1417
(74%), and the write FIFO peaks at about 184 words. The pair rate averaged
over a line stays below 75 M pairs/s (section Timing table), so the average
write stays below 37.5 M words/s.

The figures above hold once the window is filled. At the output frame start
the window buffer requests source lines 0 to 5 at once, whatever the step,
and each is accepted as soon as the read data FIFO has room for all of its
words. The core takes 0.6 words per ``mem_clk`` cycle, so line ``k`` of the
prefetch is accepted ``((k + 1) W - 512) / 0.6`` cycles after the first word
arrives, while a line read holds the bus for about ``1.065 W`` cycles (511
for 480 words). Lines ``k`` and ``k + 1`` are therefore read back to back
when ``((k + 2) W - 512) / 0.6 <= 1.065 (k + 1) W``, which holds for the
first two lines below 377 words (1508 pixels), for the first three below 298
words, and for all six below 182 words (728 pixels). During the prefetch
several lines are read within one output line, and the prefetch lasts about
two to three output lines.

.. list-table::
   :header-rows: 1

   * - Source
     - ``W``
     - Lines back to back
     - Words read in 1417 cycles
     - Longest write wait
     - Write FIFO peak
   * - 1920x1200 RB, 1080p
     - 480
     - 1
     - 960
     - 506 cycles
     - about 173 (168 at 1080p)
   * - 1600x1200 RB
     - 400
     - 1
     - 1040
     - 439 cycles
     - about 131
   * - 1440x900 RB
     - 360
     - 2
     - 1080
     - 780 cycles
     - about 155
   * - 1366x768
     - 342
     - 2
     - 1026
     - 741 cycles
     - about 144
   * - 1280x1024
     - 320
     - 2
     - 1074
     - 694 cycles
     - about 167
   * - 1280x720 at 50 Hz
     - 320
     - 2
     - 1074
     - 694 cycles
     - about 120
   * - range, 712 pixels at 82.5 M pairs/s
     - 178
     - 6
     - 1068
     - 1150 cycles
     - about 396

The longest write wait is the run of line reads with a refresh (13 cycles),
and the FIFO peak is the words that arrive at the peak write rate during it
plus 7 of a group and the margin of 10. A prefetch that falls in the
source's active lines leaves the writes only the cycles between line reads,
267 to 395 of an output line, and the backlog then fills them, so the bus is
busy for nearly all 1417 cycles of the busiest output line at the frame
start of every timing. This is the worst output line of the bus, not the
1020 cycles of the steady state. It needs no margin of its own, because
reads wait for no write and the writes only need the FIFO to hold the
backlog of the longest wait. The backlog drains in the first output lines
after the prefetch, where the steady state leaves at least 26% of the bus
free. Over the range the longest wait is six back-to-back lines of about 180
words, about 1150 cycles (9.2 us), in which at most 380 words arrive at
41.25 M words/s, so the write FIFO peaks at about 396 of its 512 words. The
listed timings peak at about 173 (1920x1200 with reduced blanking) and 167
(1280x1024). A busiest output line counted in data words alone, as the
full-length runs report it, leaves out the turnaround, bank and refresh
cycles, so its steady-state figure for 1920x1200 with reduced blanking is
480 + 437 = 917 words.

Read capture training
~~~~~~~~~~~~~~~~~~~~~

Every DQ input passes a DELAYF and is registered on ``capture_clk``, the
PLL_UR CLKOS2 output at 125 MHz whose phase is stepped at run time. A ring of
eight 96-bit entries in distributed RAM, written every ``capture_clk`` cycle
and read every ``mem_clk`` cycle, retimes the words into ``mem_clk``. The ring
is aligned at the start of every training: the write pointer restarts from a
synchronized toggle, and the read pointer five ``mem_clk`` cycles later, so
the reader trails the writer by three to four entries. Both clocks come from
one VCO, so the distance stays fixed until the next alignment, and a phase
move of up to one period either way keeps it between two and five entries.
The read latency (``read_latency``, CAPTURE_STATUS bits 7:4) counts from the
cycle in which a read burst issues to the cycle in which ``dq_in`` holds its
first word. It depends on the round trip, the phase and the alignment, and is
found by training among the candidates 10 to 15.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - phase step, one PHASESTEP pulse (assumed)
     - 1/8 of the 750 MHz VCO period, 166.7 ps, 48 steps per period
   * - phase index
     - 0 to 47, 0 aligned with ``mem_clk`` at the PLL, 24 its falling edge
   * - PHASESTEP timing used
     - PHASEDIR set 16 ns ahead, pulse high 32 ns, then 512 ns before the
       next pulse or read (assumed needs: 5.3 ns high and low, settled
       within 512 ns)
   * - PHASEDIR
     - 0 moves the capture clock later, 1 earlier (assumed)
   * - delay tap (assumed)
     - 25 ps, 128 taps (3.2 ns), one tap per three ``mem_clk`` cycles
   * - tap equivalent of a phase step
     - 7 taps (175 ps)
   * - margin from the ends of the tap range at training
     - 24 taps (0.6 ns)
   * - probe distance of tracking
     - 16 taps (0.4 ns)
   * - minimum passing window of a lane
     - 32 taps (0.8 ns)
   * - pattern
     - buffer 3, row 1536 (``{2'b00, 2'b11, 9'd0}``), columns 0 to 7 of
       every bank. Each byte lane carries 0x00, 0xFF, 0x55, 0xAA and four
       pseudo-random bytes of its own
   * - test at one setting
     - two bursts from successive banks. A lane passes at a latency when all
       eight words of both bursts match

Training runs after the SDRAM initialization and after every ``mem_clk``
reset, with the ports closed (``mem_ready`` low, panel black). It loads every
lane's taps to 0, aligns the ring, writes the pattern to the four banks and
sets every lane to tap 64. It then tests the 48 phase steps of one period,
each at every candidate latency at once. A lane passes at a position
(latency, phase) when all eight of its bits match in both bursts, and in the
order latency x 48 + phase the positions are consecutive sample points,
166.7 ps apart. A position passes when every lane that is taken into account
passes there. The middle of the longest passing run gives the latency and the
phase, and the capture clock steps back to that phase. At that point every
lane's taps are swept from 0 to 127, and each lane is set to the middle of its
longest passing run of taps, kept 24 taps from either end. The width of that
run is the lane's window (CAPTURE_WINDOW). A last test at the final setting
must pass in every lane. The phase, taps, windows and latency are then
reported, ``capture_trained`` rises and the flush handshake lets
``mem_ready`` rise.

A board fault must not hide behind the training, so the choice leaves out
what passes nowhere:

* Lanes. The first phase sweep takes every lane into account and notes the
  lanes that pass at some position. A lane that passes at no position is
  marked (CAPTURE_LANE_FAIL), and if any lane is marked and at least one is
  not, the phase sweep runs a second time with the marked lanes left out. The
  latency and phase come from that second sweep.
* Bits. In the tap sweep a lane passes at a tap when each of its bits that is
  taken into account matches in every word. The first tap sweep takes every
  bit into account and notes, per bit, whether it matched at some tap. A bit
  that matched at no tap is marked (CAPTURE_BIT_FAIL), and if any bit is
  marked the tap sweep runs a second time with the marked bits left out. The
  taps and windows come from that second sweep. A lane whose eight bits are
  all marked reports a window of 0, and the last test counts it as passing.
  When no position passes, the taps are not swept and no bit is marked.

A stuck DQ bit therefore marks its bit and its lane, two shorted bits mark
both bits and their lanes (the pattern drives them apart in the words 0x55
and 0xAA), and an absent device marks its two lanes and its sixteen bits,
while every other lane is trained as on a good board. Each second sweep takes
about as long as the first. The marks are those of the last training that
ended, and they are copied to the report at its end together with the
phase, taps and windows. With CAPTURE_CONTROL.fixed set nothing is swept, and
nothing is marked.

Training fails when no position passes in the lanes taken into account, when
a lane with a bit taken into account has a window narrower than 32 taps, when
the last test fails, or when anything is marked. ERROR bit 8 is then set
(``capture_failed``), the frame store stays in reset, and training starts
again. The retries stop once a memory test is requested (MEMTEST_CONTROL bit
0, section SDRAM memory test). A training that fails while a test is
requested moves the taps to their chosen targets, keeps the phase it chose,
takes its chosen latency, reports its result like a passing training (with
trained 0) and hands over to the test, which then runs at that setting and
reports MEMTEST_STATUS bit 3. Where no position passed at all, the test runs
at the phase where the phase sweep ended, every lane at tap 64 and latency
10. A training that passes while a test is requested does not raise
``capture_trained``, so the ports stay closed, and the test follows at once.

Tracking runs once per output frame, in the panel's vertical blank. Each
``output_frame_start`` arms it, and the frame store asks for it once the read
port has had no line request and no reserved word for 63 ``core_clk``
cycles, which follows the fetch of the first lines of the new frame. The
controller starts the run when no line request is waiting, holds back read
runs, lets reads in flight drain, and interleaves the run's bursts with the
write runs, which go on. It tests the current setting, the taps 16 below and
16 above (each lane clamped to its range), and returns to the current taps. A
lane that passes on one side only moves one tap towards that side. When a lane
is then within 16 taps of the low end of its range and none is near the high
end, the capture clock steps one step later and every lane's taps rise by 7.
The reverse case steps it earlier and lowers every lane by 7, and lanes near
both ends leave the phase alone. A lane that passes at none of the three
settings starts a full training, with read runs held back until it has
passed. The latency is not changed by tracking, because a phase step moves
the sample point continuously through the ring. Every setting changes only
between training bursts, with no read data in flight.

With CAPTURE_CONTROL.fixed set, the next training does not sweep. It steps the
capture clock to phase 24, leaves the taps at 0, takes the candidate latency at
which the most lanes pass, reports CAPTURE_STATUS bit 2, and never tracks. A
fixed setting is meant for bring-up and fails at round trips far from the one
it suits.

The host reads a snapshot of the capture registers that is copied at the
start and end of every training and at the end of every tracking run, and
crosses to ``core_clk`` whole (Clocks and resets, section Crossings). The
host copy has no reset, so after a ``mem_clk`` reset it keeps the last
snapshot until the snapshot at the start of the next training, about 200 us
later at the end of the SDRAM power-up wait. Its trained bit is the
exception. CAPTURE_STATUS bit 0 and STATUS bit 7 read the snapshot's bit
gated by the trainer's own trained flag, which the ``mem_clk`` reset clears
and which reaches ``core_clk`` through a two-flop synchronizer. They read 0
from at most four ``core_clk`` cycles after the first ``mem_clk`` edge of the
reset (soft reset, PLL_UR loss or RESET_N) until a training passes and its
end snapshot has arrived. The start snapshot shows trained 0 and training 1
with the phase, latency, taps and windows of the previous training, because
the trainer's reset does not clear its reported values. A snapshot that
waits for the handshake carries the values at the time it is sent. A
training that fails sends no end snapshot of its own, because the trainer
goes from the failure straight to the start of the retry, so its marks
(CAPTURE_LANE_FAIL and CAPTURE_BIT_FAIL) reach the host with the start
snapshot of that retry. The
``capture_snapshot`` case checks every read against the last snapshot, with
bit 0 and STATUS bit 7 taken as 0 from the reset until training passes.

.. list-table::
   :header-rows: 1

   * - Run, measured in the capture unit testbench (production clocks)
     - Time
   * - training, from its start to ``capture_trained``
     - 144 to 147 us (about 18,200 ``mem_clk`` cycles), the same at the CI
       geometry
   * - tracking run, from holding read runs back to the end
     - at most 4.08 us, with a phase step

A tracking run holds read runs back for at most about 4 us in the vertical
blank, where no line is wanted, so it takes nothing from the active lines of
the peak read budget. Its bursts take the bus between write runs, which go on
meanwhile.

SDRAM memory test
~~~~~~~~~~~~~~~~~

The memory test finds board faults of the 96-bit bus and reports them per
pin. The host requests it with MEMTEST_CONTROL bit 0, the request crosses to
``mem_clk`` as a level, and ``memory_test`` in ``mem_clk`` runs it through
the training port of the controller, which takes any bank, row and column for
it. The trainer starts the test when it is idle, at the end of a tracking
run, or at the end of a training (section Read capture training). From the
start of the test until the training that follows it:

* ``capture_trained`` is low and the flush handshake holds the ports closed,
  as after a ``mem_clk`` reset. ``mem_ready`` falls, every buffer becomes
  invalid, the frame being written is discarded (ERROR bit 5) and the panel
  is black from the next output frame start, or shows its pattern;
* tracking is disarmed, and no tracking run or full training starts, because
  both use the training rows and the training port;
* refresh goes on as in normal operation.

The test waits until the controller is idle with the ports closed, then
writes and reads in the order of the table. Every access is one burst of
eight at the given address. A write carries the word in its first beat and
masks the other seven with DQM, so it changes one column, and a read compares
only its first beat. A read follows the write before it only after that
write's burst. Each 16-bit word is the same on all six devices.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Step
     - Accesses
     - Checked
   * - 1
     - data bus test at bank 0, row 0, column 0: for each word in the order
       0x0001, 0x0002 to 0x8000 (walking one), 0xFFFE, 0xFFFD to 0x7FFF
       (walking zero), 0x0000, 0xFFFF, 0x5555, 0xAAAA, write it and read it
       back (72 accesses)
     - every bit that differs is set in MEMTEST_DQ
   * - 2
     - address test, write ``W(0)`` at address 0 (1 access)
     -
   * - 3
     - for i = 1 to 24: write ``W(i)`` at address i, read address 0, write
       ``W(0)`` at address 0 (72 accesses)
     - the read of address 0 must return ``W(0)``, else the pin of address i
       is set in MEMTEST_ADDRESS
   * - 4
     - for i = 1 to 24: read address i (24 accesses)
     - the read must return ``W(i)``, else the pin of address i is set
   * - 5
     - report, then a full training
     -

Address 0 is bank 0, row 0, column 0. Addresses 1 to 9 set one column bit
(A0 to A8) in bank 0, row 0, addresses 10 to 22 one row bit (A0 to A12) in
bank 0, column 0, and addresses 23 and 24 set BA0 and BA1 at row 0, column 0.
The word of address i is ``W(i) = {i[7:0], ~i[7:0]}`` (0x00FF, 0x01FE, and
so on), so any two addresses differ in at least two bits of every device. In
the address test a read counts as failing only in the bits that the data bus
test has not set in MEMTEST_DQ, so a DQ fault is reported once, as its bit.

An open address or bank pin (read as 0) aliases the single-bit address of
that pin onto address 0 at the devices that it reaches: the write of ``W(i)``
in step 3 lands on address 0 and the next read of address 0 returns ``W(i)``,
and in step 4 address i returns ``W(0)``. A pin stuck at 1 aliases address 0
onto address i, with the same two failures, and two pins shorted to each
other alias both of their addresses. The bit of the pin is set, and the DQ mask stays clear. The test
covers the row bits 12:11, which frames never use, because an open pin there
still moves every access of its device.

The SDRAM model of the top-level testbench has four board faults, each
switched on by an input of ``tb_top`` that is 0 by default:
``fault_stuck_enable`` with ``fault_stuck_bit[6:0]`` (DQ 0 to 95) and
``fault_stuck_value``, ``fault_short_enable`` with ``fault_short_bit[6:0]``
(bits b and b+1), ``fault_open_enable`` with ``fault_open_device[2:0]`` and
``fault_open_pin[3:0]`` (0 to 12 for A0 to A12, 13 for BA0, 14 for BA1), and
``fault_absent_enable`` with ``fault_absent_device[2:0]``. A stuck or
shorted bit holds on the board net, so the device stores it and the FPGA
reads it in either direction. With one fault at a time the training and the
test give:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Fault
     - Training
     - Memory test report
   * - DQ bit b stuck at 0 or 1
     - fails, CAPTURE_LANE_FAIL bit b/8 and CAPTURE_BIT_FAIL bit b
     - MEMTEST_DQ bit b, MEMTEST_ADDRESS 0, MEMTEST_STATUS bit 3 set
   * - DQ bits b and b+1 of one device shorted (both read the AND)
     - fails, both bits and their lanes marked
     - MEMTEST_DQ bits b and b+1, MEMTEST_ADDRESS 0
   * - address pin A2, A3, A6 to A9, A11 or A12, or BA0 or BA1, open at one
       device (reads 0 there)
     - passes
     - MEMTEST_ADDRESS bit of that pin, MEMTEST_DQ 0, MEMTEST_STATUS bit 3
       clear
   * - device d absent (ignores every command, its DQ bits read 0)
     - fails, lanes 2d and 2d+1 and bits 16d to 16d+15 marked
     - MEMTEST_DQ bits 16d to 16d+15 (register d reads 0xFFFF),
       MEMTEST_ADDRESS 0

Every failing report has done 1, pass 0 and the first failing read at bank 0,
row 0, column 0, because every read of steps 1 and 3 is at address 0. A
fault-free board gives pass 1, both masks 0 and MEMTEST_FAIL_COLUMN 0. Pins
A0, A1, A4 and A5 also carry the burst length and CAS latency of the mode
register, and A10 the precharge of all banks, so an open one of them also
changes how its device answers bursts or refreshes. The training, the data
bus test and the model's own checks can then fail for that device as well,
and the report is not limited to the pin.

The first read that sets a bit in MEMTEST_DQ or MEMTEST_ADDRESS is recorded
with its bank, row and column, and MEMTEST_FAIL_COLUMN bit 15 says that one
was recorded. The test passes when neither mask has a bit set. The report
(done, pass, the masks, the first failing read, and whether the training
before the test had failed) crosses to ``core_clk`` as one snapshot through
the same toggle handshake as the capture registers. A snapshot is sent at
the start of the test, with done 0, running 1 and every field cleared, and
one at its end, with done 1 and running 0. The end snapshot sets ERROR bit
10 and clears MEMTEST_CONTROL bit 0 in the same ``core_clk`` cycle, so a host
that sees bit 0 clear reads the whole report. The report keeps its values
through every reset until the next test starts. MEMTEST_STATUS bit 2 and
STATUS bit 15 read the snapshot's running bit gated by MEMTEST_CONTROL bit 0.

After the report the trainer runs a full training, which writes the pattern
to the training rows again, because the test may have overwritten them
through an aliased address. The training then behaves as in section Read
capture training: ``mem_ready`` rises once it has passed, and on a faulty
board it fails and retries until the next test request.

.. list-table::
   :header-rows: 1

   * - Run, measured in the capture unit testbench (production clocks, RTL of
       83c2efe and again of 5ca13e9 with the same figures, cases memtest,
       memtest_open and memtest_stuck)
     - Time
   * - memory test, 169 accesses (72 data bus, 97 address), from closing the
       ports to the end snapshot
     - 23.5 to 24.1 us (about 3,000 ``mem_clk`` cycles)
   * - training of a good board, from its start to its end
     - 140.6 us
   * - training with one stuck bit, both second sweeps, to its end
     - 265.9 us

On a good board a test requested in normal operation therefore keeps
``mem_ready`` low for the test and one training, about 165 us, far less than
one production panel frame (16.66 ms). The panel is black from the next
output frame start until a frame written after ``mem_ready`` has risen has
completed.

Where requests meet the test:

* A request while the SDRAM is initialized or trained (after a ``mem_clk``
  reset, or a training started by tracking) is held, and the test starts at
  the end of that training, without ``capture_trained`` rising in between.
* A request while the ports are open and a tracking run is under way starts
  the test at the end of the run.
* A request during a frame-store flush is held like any other. The test runs
  with the ports closed, and the flush of a core reset completes during the
  test.
* A second write of MEMTEST_CONTROL bit 0 while bit 0 reads 1 is refused and
  sets ERROR bit 6. The test under way is not changed.

A ``mem_clk`` reset during a test stops it at once. The SDRAM is initialized
and trained again, and since MEMTEST_CONTROL bit 0 still reads 1, the test
runs again from step 1 at the end of that training. MEMTEST_STATUS keeps the
snapshot of the abandoned start (running 1, done 0) until the new start
snapshot. ERROR bit 10 is set once, by the end of the new run. A write of
MEMTEST_CONTROL in the first ``core_clk`` cycle after a ``mem_clk`` reset ends
is carried out normally, and the test runs after the training that follows
the reset.

A ``core_clk`` reset during a test does not touch it. The request, the report
crossing and the report registers are not reset by the core reset. The core
side of the flush handshake is reset and completes its handshake while the
ports are closed, and ``mem_ready`` rises after the training that follows the
test. A write of MEMTEST_CONTROL in the first ``core_clk`` cycle after the
core reset ends is carried out normally.

RESET_N and a PLL_UR loss of lock reset the host port and the ``mem_clk``
domain. The request is cleared, so no test runs after them, and MEMTEST_STATUS
reads running 0 with the last snapshot's other fields.

Buffer exchange
---------------

The buffer manager holds three indices, ``write`` (the buffer the source is
written to), ``latest`` (the newest complete frame, or none) and ``read``
(the buffer on display), and the mode code and generation of each buffer.
The frame's code and generation arrive with its frame end, where the source
decided them (section Mode detection). Built-in modes have generation 0.

1. A source frame is complete when three conditions have been met in any
   order: its frame end has arrived and passes the checks below, the write
   port has passed the acknowledge of its marker, and ``map_done`` has
   arrived. The frame end passes when it is not marked dropped, its code
   ``c`` is not 0 and equals the watchdog's lock, ``frame_lines`` equals the
   active lines of ``c`` (the built-in figure, or the entry's frame active
   lines), and, for a table code, the frame's generation equals the entry's
   generation in ``core_clk``. Then
   ``latest`` takes ``write``, the code and generation of the buffer are set
   to the frame's, and ``write`` takes the buffer that is neither ``read``
   nor the new ``latest``.
2. A frame start, a loss or a stop of ``src_clk`` (``src_hold``), a flush of
   the frame store (``mem_ready`` low), a frame end that fails rule 1, or a
   frame end marked dropped, before completion, discards the frame, and
   ``write`` keeps its buffer. A source frame start in the same cycle as the
   last completion condition comes first and discards the frame. A discard
   sets ERROR bit 5 only while the source is not unsupported. A frame cut
   short before its frame end sets it when the watchdog held a lock,
   provisional ones included, at some cycle while the frame was written. A
   frame end that fails sets it only when it is not marked dropped, its
   generation is the entry's, and its code is that of the lock held during
   the frame or of the lock held at the end. A frame without a decided code,
   a lock that ended before a completed frame and a frame of an entry
   committed again since it was begun are therefore discarded silently, and
   so is a frame end of an unknown code (20 to 31).
3. At each take (below), ``read`` takes ``latest`` if ``latest`` is valid and
   differs from the ``read`` on display, and ``read_mode`` and
   ``read_generation`` take the code and generation of that buffer.
   Otherwise the frame is repeated, or ``read_valid`` falls (black) when a
   loss has occurred since the last take or ``src_lost`` is high.

The take of an output frame is the cycle in which ``scaler_core`` raises
``output_frame_start``, which also arms the read capture tracking. At the
output frame's first line the core reads the geometry of the mode that
``latest_mode`` names (the built-in parameters, or the entry's fields with
its generation), once for the frame. The take falls at output line
``max(0, top - PREFETCH_LINES)`` of the frame, with ``PREFETCH_LINES = 8``
(2 at the CI geometry) and ``top`` from that geometry (0 for the built-in
modes and when ``latest`` is none). For ``top <= PREFETCH_LINES`` the take
is the output frame start, exactly as in release 1.2, so the built-in modes
keep their timing bit for bit. For a window lower on the panel the core
draws the border lines above it first, in the border color of that entry,
and takes the buffer ``PREFETCH_LINES`` lines before the window, which
leaves the prefetch of its
first source lines (at most six lines, 25 us) and a tracking run (at most
4.08 us) inside the border, against 90.7 us for eight panel lines. The
border lines before the take are drawn unless that code is 0 or
CONTROL.force_black is set. The output frame is black from the take to its
end when ``read_mode`` at the take differs from the code whose geometry was
read, when ``read_generation`` differs from the generation read with it or
from the entry's generation in ``core_clk`` at the take, or when
``read_valid`` is low. A commit of the entry between the frame's first line
and its take therefore blacks that frame. Section Latency gives what the
take line gains.

Where a completion and a take fall in the same cycle, rule 3 is applied
first and rule 1 then chooses ``write`` from the new ``read``. With
``read = A``, ``latest = B`` and ``write = C``, the frame in C completing at
a take gives ``read = B``, ``latest = C`` and ``write = A``.
Applying both rules to the old state would give ``write = B``, and the next
source frame would be written into the buffer on display.

A loss sets ``latest`` to none, so black is shown from the next take
until a frame that completed after the loss is available. Without it,
the older frame in ``latest`` would appear between the black and the first new
frame.

``scaler_core`` samples ``read_buffer``, ``read_valid``, ``read_mode`` and
``read_generation`` two cycles after ``output_frame_start``, when the buffer
manager's registers hold the result of rule 3, and keeps them, with the
geometry read at the frame's first line, for the rest of the output frame. The
line fetch and the tile-map reads use these sampled values. Sampling in the
cycle of ``output_frame_start`` would fetch the buffer that rule 1 may give
to the writer in that same cycle.

A frame is scaled with the mode it was written in, so a frame that completed
before a mode change is never scaled with the new geometry. The loss rule
already keeps every such frame off the display, and the stored mode remains
as a second guard for any path that changes the mode without a loss. For a
table code the generation is that guard against a commit: the core reads
the entry's geometry from the committed table in ``core_clk``, and a frame
whose generation no longer equals the entry's was written under contents
that have been replaced, so it is discarded at completion or shown black at
the take.

A source faster than the panel drops frames (``FRAMES_DROPPED``) and a slower
one repeats them (``FRAMES_REPEATED``). These, black after a loss, and
frames discarded by rule 2 are the only departures from showing every frame
once.

Timing table
------------

The host port holds a table of 16 entries, each describing one source timing
and how it is shown. A source that matches an enabled entry is locked,
written and shown like a built-in mode, with the mode code ``4 + index``.
Mode codes are five bits wide in the input FIFO's frame end, the buffer
descriptors, ``read_mode``, ``latest_mode``, the watchdog's lock and
SOURCE_MODE: 0 is none, 1 to 3 the built-in modes and 4 to 19 the entries 0
to 15. STATUS bits 2:1 keep their release 1.2 meaning for codes 1 to 3 and
read 0 for a table code, and STATUS bit 0 reports a lock of any code (Scaler
interface, section Register map). VERSION reads 0x0103 in the release that
has the table.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Field
     - Bits
     - Meaning
   * - enable
     - 1
     - the entry takes part in matching
   * - pairs
     - 1
     - the receiver sends two pixels per ``src_clk`` cycle, otherwise one,
       which ``src_input`` pairs
   * - line_total
     - 12
     - ``src_clk`` clocks from HS to HS, matched exactly
   * - line_active
     - 12
     - ``src_clk`` clocks with DE, matched exactly
   * - frame_total
     - 12
     - lines from VS to VS, the basis of the frame limit
   * - frame_active
     - 12
     - lines with DE, which decide the frame's code at its end
   * - step_x, step_y
     - 16 each
     - source pixels per output pixel and source lines per output line, 16
       fraction bits (0x8000 is 0.5)
   * - left, top
     - 12 each
     - first panel column and line of the window, ``left`` a multiple of 4
   * - width, height
     - 12 each
     - window size in panel pixels and lines, ``width`` a multiple of 4
   * - border
     - 24
     - color of the panel pixels outside the window
   * - generation
     - 4
     - accepted commits of the entry, modulo 16, 0 after the host reset

The source is ``Ws = pairs ? 2 line_active : line_active`` pixels wide and
``Hs = frame_active`` lines high. Left and width are multiples of 4, so a
group of four lanes never straddles the window's edge.

Range
~~~~~

An entry can describe any source inside the range of the table. The commit
check refuses a size outside it (section Commit), while the host reference
(``model/table.py``) refuses the rates, because the image does not measure
the frequency of ``src_clk``. The host takes the pixel clock or the vertical
rate from the receiver.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Limit
     - Value
     - Reason
   * - active width
     - 640 to 1920 pixels, even
     - pairs carry two pixels, and 1920 pixels are 480 words of a 512-word row
       and 240 tile columns
   * - active height
     - 480 to 1200 lines
     - 150 tile rows, 36,000 map entries of the 36,864 of a map, 300 rows
       of each bank per buffer
   * - ``src_clk``
     - 10 to 82.5 MHz
     - the receiver budget is derived at 82.5 MHz, the pair clock of a
       165 MHz receiver (assumed). ``src_alive`` toggles every four
       ``src_clk`` cycles and a stop is declared after 32 ``core_clk``
       cycles, so four ``src_clk`` cycles and one ``core_clk`` cycle of
       sampling must stay below 427 ns, which needs 9.7 MHz
   * - packing
     - pairs above 82.5 MHz of pixel clock, either below
     - pairs keep ``src_clk`` within its limit. A single-pixel source runs
       at 10 to 82.5 MHz and a pair source at 20 to 165 MHz of pixel clock
   * - pair rate over a line
     - below 75 M pairs/s
     - the core takes one pair per ``core_clk`` cycle (below)
   * - vertical rate
     - 23 to 61 Hz
     - latency (below). 23 Hz takes film at 23.976 Hz, and the design sets
       no limit of its own at the low end
   * - steps
     - below one
     - upscaling only. A step register holds at most 65535/65536, so a step
       of one or more cannot be written, and every source of the range fits
       the panel at a scale of 1.2 or more
   * - line total
     - at most 4063 clocks
     - the line limit ``line_total + 32`` fits the 12-bit count
   * - frame total
     - at most 4091 lines
     - the frame limit ``frame_total + 4`` fits the 12-bit count

The core takes one pair per ``core_clk`` cycle and never stalls. A source of
``N = Ws / 2`` active pairs that arrive at ``r`` M pairs/s (the ``src_clk``
of a pair source, half of it for a single-pixel source) therefore leaves a
backlog of ``B = N (1 - 75 / r)`` pairs in the input FIFO at the end of each
active line when ``r`` is above 75, and the FIFO drains at 75 M pairs/s in
the horizontal blanking. It drains within the line exactly when the line's
pairs do not exceed the ``core_clk`` cycles of the line,
``N <= 75 MHz x line_total / src_clk``, which is the condition that the pair
rate averaged over a line stays below ``core_clk``. At the top of the range,
960 pairs at 82.5 M pairs/s, ``B`` is 87.3 pairs of the 512 entries, so a
timing that drains always fits. 960 pairs at 82.5 MHz need a line of at
least 1056 clocks. With the 1040 clocks of reduced blanking the FIFO would
gain 14.5 pairs a line and overflow after 35 lines.

.. list-table::
   :header-rows: 1

   * - Timing
     - Pair rate
     - Backlog ``B``
     - Drained in
     - Average over a line
   * - 1920x1200, reduced blanking, 154.0 MHz over 2080 x 1235
     - 77.0 M pairs/s
     - 24.9 pairs
     - 0.33 us of 1.04 us of blanking
     - 71.1 M pairs/s
   * - 1600x1200 at 60 Hz (DMT), 162.0 MHz over 2160 x 1250
     - 81.0 M pairs/s
     - 59.3 pairs
     - 0.79 us of 3.46 us
     - 60.0 M pairs/s

The worst latency is that of the last pixel of a full-height window. It
waits for the rest of its line and the front porch to the VS, 0.02 ms for
completion, up to one panel frame (16.66 ms) for the take, 0.33 ms of panel
blanking and the panel scan of 16.32 ms (section Latency). At 61 Hz
(16.39 ms) with 3 lines of front porch of a 1235-line frame, that is
33.37 ms, 2.04 source frames against 2.1. The bound reaches 2.1 at 62.9 Hz,
and above 60.02 Hz the buffer rule already drops frames. The first pixel
waits less than one source frame and 17.11 ms, so in source frames both
bounds fall as the rate falls (the first pixel at most 1.36 frames of a
1125-line frame at 23 Hz).

Commit
~~~~~~

The host writes TABLE_INDEX and the staged fields, then writes TABLE_COMMIT
bit 0 (Scaler interface, section Source timing table). The check of the
staged fields takes 16 ``core_clk`` cycles, and its outcome is in the
registers from then. An accepted commit copies them into entry TABLE_INDEX,
increments the entry's generation, clears TABLE_REFUSED and TABLE_COMMIT
bit 1, and sends the table to the source side. A refused commit changes no
entry, sets ERROR bit 11 and TABLE_COMMIT bit 1, and sets in TABLE_REFUSED
the bit of every reason found. A commit with enable 0 is never refused. It
removes the entry from matching, clears its timing fields and increments its
generation, and a disabled entry reads geometry 0 with its generation at the
core's port. Generations restart at 0 after a host reset. A write of
TABLE_COMMIT bit 0 or of a staged field while a check is under way is
refused with ERROR bit 6 and changes nothing. At the SPI limits of the
Scaler interface a word takes at least 2.46 us (184 ``core_clk`` cycles), so
no other write can reach the staged fields before the check ends.

The check uses the staged fields, ``Ws`` and ``Hs`` as above, and the panel
size of the build (``PANEL_WIDTH = 4 H_ACTIVE`` and ``PANEL_HEIGHT =
V_ACTIVE`` of the parameters, 2560 x 1440 in production, not the panel
timing registers).

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Bit
     - Refused when
   * - 0
     - ``step_x = 0`` or ``step_y = 0``
   * - 1
     - ``width = 0``, ``height = 0``, ``left`` or ``width`` not a multiple of
       4, ``left + width > PANEL_WIDTH`` or ``top + height > PANEL_HEIGHT``
   * - 2
     - ``line_active = 0``, ``frame_active = 0``,
       ``line_active >= line_total`` or ``frame_active >= frame_total``
   * - 3
     - ``Ws`` odd, ``Ws`` outside ``MIN_WIDTH`` to ``MAX_WIDTH`` or ``Hs``
       outside ``MIN_HEIGHT`` to ``MAX_HEIGHT`` (640, 1920, 480 and 1200 in
       production, 32, 96, 24 and 60 at the CI geometry)
   * - 4
     - ``step_x (2 width - 1) > 131072 Ws``
   * - 5
     - ``step_y (2 height - 1) > 131072 Hs``

Bits 4 and 5 refuse a window whose last pixel lies more than half a pixel
beyond the source. The last window pixel lies at
``S (width - 1) + S/2 - 1/2``, and it must not pass ``Ws - 1 + 1/2``, so
``S (2 width - 1) <= 2 Ws``, which is the integer form above with
``S = step_x / 65536``. An entry of width 640 with a step of 0.99 (64881)
and a 2560-pixel window would reach source column 2534 and wrap the 9-bit
word address. It gives ``64881 x 5119 = 332,125,839`` against
``131072 x 640 = 83,886,080`` and is refused with bit 4. The comparisons are
exact integers of up to 29 bits.

Table crossing
~~~~~~~~~~~~~~

The committed table crosses to ``src_clk`` as one set of 864 bits, 54 per
entry (``{generation[3:0], enable, pairs, line_total, line_active,
frame_total, frame_active}``, entry ``e`` in bits ``54e + 53 : 54e``),
through a ``commit_sender`` in the host domain and a ``commit_receiver`` in
``src_input``, the pair that carries the panel timing. The sender holds the
set stable while the receiver samples it, and the source side applies it in
any cycle. Commits made while a transfer is under way coalesce. The transfer
that follows carries the newest table, so the source side can skip an
intermediate one. TABLE_COMMIT bit 0 reads 1 until the source side has taken
the newest table. That needs a running ``src_clk``, so without a source the
bit stays 1, and after a ``src_clk`` reset the receiver asks for the set
again and the sender sends it once more.

The buffer manager and ``scaler_core`` read the committed table in
``core_clk`` (the heights, generations and geometry of every entry), so
they see a commit at once, while the source side sees it when the set
arrives, a few ``src_clk`` and ``core_clk`` cycles later (under 1 us at
10 MHz). The generation covers that gap. Every frame carries the generation
of its entry from the source side, the buffer manager completes a frame only
when it equals the entry's generation in ``core_clk``, and ``scaler_core``
shows a buffer only when its generation equals the entry's at the take. A
frame written under older contents of an entry is therefore never shown with
the new geometry, and it is discarded without ERROR bit 5. The generation
wraps after 16 commits of one entry, which take at least 79 us over SPI. A
frame of an older generation can reach the buffer manager only before the
set arrives, and can wait in a buffer only while its entry is locked, where
the commit is a loss that sets ``latest`` to none.

What a commit does
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Entry committed
     - Effect
   * - neither locked nor a candidate
     - nothing changes for the source on display. A frame of the entry still
       in flight is discarded silently by its generation
   * - the locked entry, whose lock is proven
     - when the set arrives the detector declares a loss (one ERROR bit 3
       event, ``src_loss_reset``), and the source relocks under the new
       contents, or matches another mode or is unsupported if the entry was
       removed or no longer fits it. The first output frame that starts
       after the loss is black, within 17.0 ms of the commit, and black
       lasts until a frame under the new contents has completed. A take
       that falls between the commit and the loss already finds the
       generation changed and is black from the take
   * - a candidate, with no proven lock
     - when the set arrives the candidate set is dropped without an event,
       a provisional lock included, and the frame being written ends marked
       dropped. The search starts again, and the entry is a candidate under
       its new contents from the next blanking line at which a set is formed
   * - a candidate beside a proven lock of another code
     - the entry leaves the set without an event, and the lock goes on
   * - an entry that matches the source of a proven lock but is no candidate
       (added, or changed to match)
     - nothing changes while the lock holds, because an entry joins the
       candidates only when a set is formed. The entry takes the source at
       the next relock, after a loss or a stop of ``src_clk``

Listed timings
~~~~~~~~~~~~~~

The table gives timings of the range as the receiver sends them, with the
modes that share their line. Pair clocks are half the pixel clock, and 720p
at 50 Hz and 640x480 arrive as single pixels. A timing that shares its line
with a built-in mode is a candidate of both, and the active clocks of its
first active line or its active lines at the frame end decide (section Mode
detection).

.. list-table::
   :header-rows: 1
   :widths: 30 16 9 9 12 24

   * - Timing
     - Clocks x lines
     - Active clocks
     - Active lines
     - ``src_clk``
     - Shares its line with
   * - 1920x1200 at 60 Hz (CVT reduced blanking)
     - 1040 x 1235
     - 960
     - 1200
     - 77.0 MHz
     - 1920x1080 and 1920x480 with reduced blanking
   * - 1600x1200 at 60 Hz (CVT reduced blanking)
     - 880 x 1235
     - 800
     - 1200
     - 65.125 MHz
     - mode 3 and its reduced-blanking variant, every line
   * - 1600x1200 at 60 Hz (DMT)
     - 1080 x 1250
     - 800
     - 1200
     - 81.0 MHz
     - mode 1 (window), blanking lines only
   * - 1680x1050 at 60 Hz (CVT reduced blanking)
     - 920 x 1080
     - 840
     - 1050
     - 59.5 MHz
     - mode 3 (window), blanking lines only
   * - 1680x1050 at 60 Hz (CVT)
     - 1120 x 1089
     - 840
     - 1050
     - 73.125 MHz
     - mode 1 (window), blanking lines only
   * - 1440x900 at 60 Hz (CVT reduced blanking)
     - 800 x 926
     - 720
     - 900
     - 44.375 MHz
     - none
   * - 1280x1024 at 60 Hz (DMT)
     - 844 x 1066
     - 640
     - 1024
     - 54.0 MHz
     - none
   * - 1280x960 at 60 Hz (DMT)
     - 900 x 1000
     - 640
     - 960
     - 54.0 MHz
     - mode 3 (its totals), blanking lines only
   * - 1366x768 at 60 Hz (DMT)
     - 896 x 798
     - 683
     - 768
     - 42.75 MHz
     - mode 3 (window), blanking lines only
   * - 1920x1080 at 50 Hz (CEA)
     - 1320 x 1125
     - 960
     - 1080
     - 74.25 MHz
     - none
   * - 1280x720 at 50 Hz (CEA, single pixels)
     - 1980 x 750
     - 1280
     - 720
     - 74.25 MHz
     - none
   * - 1920x1080 at 24 Hz (CEA)
     - 1375 x 1125
     - 960
     - 1080
     - 37.125 MHz
     - none
   * - 640x480 at 60 Hz (DMT, single pixels)
     - 800 x 525
     - 640
     - 480
     - 25.175 MHz
     - none
   * - 1920x480 at 60 Hz (CVT reduced blanking)
     - 1040 x 494
     - 960
     - 480
     - 30.75 MHz
     - 1920x1200 and 1920x1080 with reduced blanking

Every timing of the table lies inside the range. Only 1920x1200 with reduced
blanking and 1600x1200 at 60 Hz arrive above 75 M pairs/s.

Mode detection
--------------

The mode detector measures every source line in ``src_clk`` from HS to HS:
its total clocks and its active clocks (clocks with DE high). A line with no
active clocks is a blanking line. The total of a line agrees with built-in
mode ``k`` when it is within ``LINE_WINDOW`` clocks of the mode's total, both
ends included, and with an enabled table entry when it equals the entry's
line total. The windows of the three built-in modes are disjoint, and
``mode_detect`` stops elaboration (yosys, Verilator and Icarus alike) for
parameters whose windows overlap. An entry can agree with the same line as a
built-in mode or another entry, because 1366x768 as pairs lies in the window
of mode 3, 1280x960 has the totals of mode 3, and 1600x1200 with reduced
blanking has the line of mode 3's reduced-blanking variant. A line matches a
mode exactly when its total agrees with the mode and its active clocks equal
the mode's.

The detector therefore keeps a set of candidates. Table order is entries 0
to 15 and then modes 1, 2 and 3 (codes 4 to 19, then 1 to 3). The packing of
mode 1 and mode 3 is pairs, that of mode 2 single pixels, and that of an
entry its pairs flag.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Effect on the candidate set
   * - blanking line, no set held
     - the set becomes every mode whose total agrees with the line. The
       packing of the frame's pairs is that of the first of them in table
       order, and those of the other packing leave the set one cycle later
   * - blanking line, set held
     - keeps the candidates that agree with the line. When none agrees, the
       set is dropped and a new one is formed from the line as above
   * - active line, set held
     - keeps the candidates that the line matches exactly. When none is
       left, the set is dropped and the detector searches again
   * - blanking line, proven lock, after the frame's first active line
       and before the lock's last
     - a fault (below), found at the end of that line
   * - second exactly matching active line in a row, no lock held
     - a provisional lock of the set, with the code of its first candidate
       in table order
   * - VS
     - decides the frame under way (below). A frame is opened at every VS
       while a set is held, and nothing of a frame is written while none is.
       The one exception follows a loss found at a frame end (section
       Relock). The set is not narrowed at the VS
   * - line or frame limit passed, lock held
     - ends the lock (below), and the frame being written ends marked
       dropped when the lock was provisional
   * - arrival of a table set
     - see the end of this section

The provisional lock is that of release 1.2, taken at the second exact
active line. The watchdog's lock, ``src_lost`` and ``src_hold`` follow it, so
the hold and the timing of the buffer rule are those of release 1.2. Until a
frame end proves it, its code follows the first candidate of the set, and a
line that leaves no candidate, or a limit passed, ends it quietly and the
search starts again. Once proven, the code is fixed, and a line that the
locked code does not match, a limit passed, a blanking line where the lock
still has active lines, or a frame end whose active lines are not the
lock's is a fault (a loss).

A limit is passed only while a lock is held. Before the lock is proven, a
limit is passed only when every candidate left is past its own limit: clocks
since the last HS above ``line_total + LINE_MARGIN`` (32), or lines since
the VS or since the last active start, whichever is larger, above
``frame_total + FRAME_MARGIN`` (4). The count of lines since the VS is 0 at
an HS that comes with the VS, so a frame passes the limit when more than
``frame_total + 4`` HS follow its VS before the next VS, and a frame of
``frame_total + 5`` lines passes it only when its VS rises inside a line. A
candidate is therefore never cut by another's shorter frame. A proven lock keeps only its own limits, so a VS
that stops is found ``FRAME_MARGIN + 1`` lines after the lock's frame total
whatever else is listed. With the largest limit of the set, 1920x480 with
reduced blanking locked beside an entry of 1920x1200 with reduced blanking
(1235 lines, the same line) would find a stopped VS 746 lines late
(25.2 ms) and turn the panel black 42.2 ms after the missed VS, 2.53 panel
frames against the two of the specification.

The frame end is decided one cycle after the VS from the count of lines with
DE at the VS, and only for a frame that was opened at its VS and not dropped
since. The frame end carries the code and, for an entry, the generation of
the table that its compares used.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - State
     - Frame end
     - Next state and outcome
   * - set held, no lock
     - any
     - no lock. The frame ends marked dropped and is discarded silently
   * - provisional lock
     - the first candidate in table order whose active lines equal the
       count is ``c``
     - locked ``c``, proven. The lock moves to ``c`` when it is not the
       first candidate, and the frame completes at the source
   * - provisional lock
     - no candidate's active lines equal the count
     - the lock is dropped and the set kept. The frame ends marked dropped
   * - proven ``c``
     - the active lines of ``c`` equal the count
     - locked ``c``, and the frame completes at the source
   * - proven ``c``
     - the active lines of ``c`` do not equal the count, whether or not
       another candidate's do
     - a fault (a change of the source), held until the ``src_clk`` domain
       is reset by the loss that follows (section Source loss and relock).
       The frame ends marked dropped

A new table is seen in the first cycle whose compares use it, and entries
whose generation changed are found from the generations alone. Under a
proven lock a change to the locked entry is a fault (one loss), and other
changed entries leave the set without an event. Otherwise a change to any
candidate drops the set, and the search starts again. An entry that is
added or changed joins the candidates only when a set is formed, so a new
entry that matches the source of a proven lock does not take it while the
lock holds.

A frame whose lock ends within it is cut short. The first completed frame of
a change proves the lock, so a listed timing relocks like a built-in mode
(section Relock).

A proven lock therefore ends with every change of the source timing that
the detector measures, at the end of the first line that shows it. A line
total or active clock count of another timing ends it at the first such
line, and a frame that passes the lock's frame limit (more than
``frame_total + 4`` HS after its VS) at the limit. An active line past the
lock's active lines ends it at that line, so a frame with more active lines
than the lock's is found there and not at its end. A blanking line after
the frame's first active line, while the frame has fewer active lines than
the lock's, ends it at that line, so a frame with fewer active lines is
found at its first line without DE where the lock has an active line. When
that line ends with the VS (the VS rises with the HS that ends the frame's
first blanking line, or the frame has no blanking line after its last
active line), the frame end finds it one cycle later. A line that ends in
the cycle after a VS is never taken for such a line, because its compare is
still the previous frame's. A source whose lines and active lines equal the lock's
but whose frames are shorter, by fewer blanking lines, keeps the lock. Its
frames are whole frames of the locked raster and are shown, at the
source's frame rate. Nothing before the frame end needs the code. The write
port writes by line and column, and the classifier closes its last tile row
and column from the counts that it sees.

STATUS bits 0 and 2:1 and SOURCE_MODE show the watchdog's lock only once a
frame end has proven it, so the host never reads the code of a provisional
lock. STATUS bit 0 therefore rises at the end of the first completed frame,
where release 1.2 raised it at the second exact active line. All three read
0 while the source is unsupported.

The line and frame limits are counted in ``src_clk`` against the totals of
the modes, because a limit counted in ``core_clk`` would end every 54 MHz
line of mode 3 (1250 ``core_clk`` cycles) as an overrun. The ``core_clk``
watchdog detects a stopped ``src_clk`` and a change of its rate (section
Source loss and relock).

.. list-table::
   :header-rows: 1

   * - Figure (production, then CI)
     - Mode 1
     - Mode 2
     - Mode 3
     - Entry ``e``
   * - SOURCE_MODE, STATUS bits 2:1
     - 1, 1
     - 2, 2
     - 3, 3
     - ``4 + e``, 0
   * - total clocks per line
     - 1100, 72
     - 1650, 108
     - 900, 64
     - line_total
   * - totals that agree, ``LINE_WINDOW`` 32 (CI 3)
     - 1068 to 1132, 69 to 75
     - 1618 to 1682, 105 to 111
     - 868 to 932, 61 to 67
     - line_total only
   * - active clocks of an exactly matching line
     - 960, 48
     - 1280, 64
     - 800, 40
     - line_active
   * - packing
     - pairs
     - single
     - pairs
     - pairs flag
   * - line limit, clocks since the last HS (total + 32)
     - 1132, 104
     - 1682, 140
     - 932, 96
     - line_total + 32
   * - frame limit, lines since the last VS or active start (total + 4)
     - 1129, 114
     - 754, 77
     - 1004, 94
     - frame_total + 4
   * - active lines of a complete frame (buffer rule 1)
     - 1080, 54
     - 720, 36
     - 900, 45
     - frame_active

The CVT reduced-blanking timing of 1600x900 (880 clocks x 926 lines at
48.875 MHz) has the active size of mode 3 and a total 20 clocks from it, so
it is locked, written and shown as mode 3. Its lines and frames are shorter
than the limits of mode 3, which are taken from the DMT totals. An entry
with the same timing comes first in table order and takes it over. The CVT
timing with normal blanking (1056 clocks x 934 lines at 59.125 MHz) lies 12
clocks below the window of mode 1 and 124 above that of mode 3, so it never
becomes a candidate and is unsupported (section Unsupported sources).

At the CI geometry the reduced-blanking variant has a total of 62 (2 from
mode 3, inside its window) and the normal-blanking timing a total of 80 (5 above
the window of mode 1). The production proportion would give the latter 75
clocks. Its blanking lines would then lie in the window of mode 1 (72 plus or
minus 3), so the CI test source uses 80. This is a choice of the test
geometry, not a property of the design.

Measurements
~~~~~~~~~~~~

The detector keeps four measurements of the source in ``src_clk``, for every
source whether supported or not. Each is 12 bits and saturates at 4095.

.. list-table::
   :header-rows: 1

   * - Register
     - Measurement
   * - LINE_CLOCKS
     - total clocks of the last line, HS to HS
   * - LINE_ACTIVE
     - active clocks of the last line that had DE
   * - FRAME_TOTAL
     - lines (HS edges) between the last two VS
   * - FRAME_LINES
     - lines with DE between the last two VS

The four values are copied into one 48-bit register at the end of a line of
at least 16 clocks, and a toggle then tells the core to copy them. The
register is therefore stable for at least 16 ``src_clk`` cycles after each
toggle, longer than the three ``core_clk`` cycles that the toggle takes to
cross. The frame values are those of the last VS before that line end. A
``src_clk`` reset clears the source copy, and a stopped ``src_clk`` (section
Source loss and relock) clears the core copy, so every register reads 0 from
the detection of a stop until the source has run for a line. After a
``src_clk`` reset with the clock running (a soft reset, or the reset of a
loss whose clock runs on) the registers may keep their values or read 0
until the first line end after it, and the frame values read 0 until the
interval between the first two VS after the reset has been measured.

Unsupported sources
~~~~~~~~~~~~~~~~~~~

A source is unsupported when its timing is stable and it fails to complete a
frame in two frame intervals running. A frame interval runs from one VS to
the next, both seen since the last ``src_clk`` reset, and it fails when no
frame completes at the VS that ends it. The rules below run in ``src_clk``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Event
     - Effect
   * - VS that ends a frame interval without a completed frame
     - the failure count rises. At two the source becomes unsupported
   * - VS at which a frame completes
     - the count and the unsupported state clear
   * - line whose total differs from the total of the line before it
     - the count and the unsupported state clear (the source changed)
   * - ``src_clk`` reset, a stop of ``src_clk`` included
     - the count and the unsupported state clear

The state crosses to ``core_clk`` as a level. Its rising edge sets ERROR bit
9, so the bit is set once for each change of the source (a stop, a new line
total, or a frame completed in between), never once per frame. STATUS bit 14
follows the level. While the source is unsupported, candidates and locks are
still formed, so a frame that completes ends the state. Nothing of an
unsupported source is shown, because none of its frames completes, STATUS
bits 0 and 2:1 and SOURCE_MODE read 0, and no discard raises ERROR bit 5. A
commit of an entry that matches it makes it a candidate from the next
blanking line at which a set is formed (the first after the next active
area at the latest), and the first frame that the entry decides ends the
state.

An unsupported source is found at the third VS after its clock starts, or at
the second VS after a change of its line total, that is after two frame
intervals (33.3 ms at 60 Hz). A frame that ends without a decided code
raises no ERROR bit, so a source that never completes a frame raises ERROR
bit 9 alone.

The table gives the outcome for timings as the receiver sends them, with no
table entry enabled. Each of them can be shown through an entry, and the
section Timing table lists those of the range. Every
timing except 720p arrives as pixel pairs, so its clocks are half of the
pixel counts. 800x600 would arrive as 1056 clocks with 800 active if the
receiver sent single pixels, which also lies in no window.

.. list-table::
   :header-rows: 1
   :widths: 22 14 8 8 10 38

   * - Timing
     - Clocks x lines
     - Active clocks
     - Active lines
     - Pair clock
     - Outcome
   * - 1920x1080 at 60 Hz (CEA)
     - 1100 x 1125
     - 960
     - 1080
     - 74.25 MHz
     - mode 1, shown
   * - 1280x720 at 60 Hz (CEA, single pixels)
     - 1650 x 750
     - 1280
     - 720
     - 74.25 MHz
     - mode 2, shown
   * - 1600x900 at 60 Hz (DMT reduced blanking)
     - 900 x 1000
     - 800
     - 900
     - 54.0 MHz
     - mode 3, shown
   * - 1600x900 at 60 Hz (CVT reduced blanking)
     - 880 x 926
     - 800
     - 900
     - 48.875 MHz
     - mode 3, shown
   * - 1920x1080 at 30 Hz (CEA)
     - 1100 x 1125
     - 960
     - 1080
     - 37.125 MHz
     - mode 1, shown, each frame shown about twice (FRAMES_REPEATED)
   * - 1600x900 at 60 Hz (CVT)
     - 1056 x 934
     - 800
     - 900
     - 59.125 MHz
     - no window, unsupported
   * - 1366x768 at 60 Hz (DMT)
     - 896 x 798
     - 683
     - 768
     - 42.75 MHz
     - candidate 3, dropped at the first active line of every frame,
       unsupported
   * - 1360x768 at 60 Hz (DMT)
     - 896 x 795
     - 680
     - 768
     - 42.75 MHz
     - candidate 3, dropped, unsupported
   * - 1280x960 at 60 Hz (DMT)
     - 900 x 1000
     - 640
     - 960
     - 54.0 MHz
     - candidate 3, dropped, unsupported
   * - 1280x1024 at 60 Hz (DMT)
     - 844 x 1066
     - 640
     - 1024
     - 54.0 MHz
     - no window, unsupported
   * - 1440x900 at 60 Hz (CVT reduced blanking)
     - 800 x 926
     - 720
     - 900
     - 44.375 MHz
     - no window, unsupported
   * - 1440x900 at 60 Hz (CVT)
     - 952 x 934
     - 720
     - 900
     - 53.25 MHz
     - no window, unsupported
   * - 1680x1050 at 60 Hz (CVT reduced blanking)
     - 920 x 1080
     - 840
     - 1050
     - 59.5 MHz
     - candidate 3, dropped, unsupported
   * - 1680x1050 at 60 Hz (CVT)
     - 1120 x 1089
     - 840
     - 1050
     - 73.125 MHz
     - candidate 1, dropped, unsupported
   * - 1600x1200 at 60 Hz (DMT)
     - 1080 x 1250
     - 800
     - 1200
     - 81.0 MHz
     - candidate 1, dropped, unsupported
   * - 1600x1200 at 60 Hz (CVT reduced blanking)
     - 880 x 1235
     - 800
     - 1200
     - 65.125 MHz
     - candidate 3 on every active line, locked provisionally at the second
       and dropped without an event by the frame limit of mode 3 at the
       1005th line after its VS, unsupported. STATUS shows no lock at any
       time
   * - 1920x1080 at 60 Hz (CVT reduced blanking)
     - 1040 x 1111
     - 960
     - 1080
     - 69.25 MHz
     - no window (28 clocks below mode 1), unsupported
   * - 800x600 at 60 Hz (DMT)
     - 528 x 628
     - 400
     - 600
     - 20.0 MHz
     - no window, unsupported

Every unsupported timing of the table sets ERROR bit 9 once and STATUS bit
14, raises no other ERROR bit, and reads its own four measurements (for
1366x768: LINE_CLOCKS 896, LINE_ACTIVE 683, FRAME_TOTAL 798, FRAME_LINES
768). A change to a supported mode then relocks in the time of the section
Relock, because the new line total clears the unsupported state at once.

Source loss and relock
----------------------

The watchdog in ``core_clk`` takes the locked mode from the detector and
declares a loss of a proven lock (one that has completed a frame) on any of
the following, with the detection times below. A provisional lock that ends
before a frame end has proven it ends quietly. A loss sets ERROR bit 3.

.. list-table::
   :header-rows: 1

   * - Cause
     - Rule
     - Detection after the cause
   * - ``src_clk`` stops
     - a toggle of ``src_clk`` is not seen for 32 ``core_clk`` cycles
     - 0.43 us plus 3 cycles of synchronizer, under 0.5 us
   * - syncs stop, clock runs
     - clocks since the last HS exceed the mode total plus 32
     - 1132 clocks at 1080p (15.2 us), 1682 at 720p (22.7 us), 932 in mode
       3 (17.3 us, 19.1 us in its reduced-blanking variant), line_total + 32
       for an entry
   * - VS stops, HS runs
     - more than frame total plus 4 HS follow the last VS or active start,
       with the lock's frame total under a proven lock and otherwise the
       largest of the candidates left (section Mode detection), or, under a
       proven lock, an active line past the lock's active lines since the
       last VS
     - 5 lines after the missing VS when no other candidate shares the
       lock's lines (74 us at 1080p, 111 us at 720p, 83 us
       in mode 3, at most 0.45 ms for an entry of the range, whose lines
       last at most 90 us at 23 Hz). The reduced-blanking variant of mode 3
       has 926 lines against the frame total of 1000, so its first active
       line after the missing VS finds it, 24 lines later (0.43 ms)
   * - ``src_clk`` rate changes
     - a whole window of ``RATE_WINDOW`` ``core_clk`` cycles holds more or
       fewer toggles of ``src_alive`` than the lock's reference window, by
       more than a sixteenth of the reference (below)
     - at most two windows: 0.22 ms with windows of 8192 cycles (109 us),
       55 us with the 2048 cycles of the CI geometry
   * - timing leaves the mode
     - a line whose total does not agree with the mode, an active line with
       other active clocks than the mode's, an active line past the mode's
       active lines, a blanking line after the frame's first active line
       while the frame has fewer active lines than the mode's, or a frame
       end whose active lines are not the mode's
     - the end of the first line that differs, or the VS when that line
       ends with it
   * - commit of the locked entry
     - the table set that changes the entry arrives at the source side
     - under 1 us after the commit
   * - reset of the ``src_clk`` domain
     - the mode detector restarts in search
     - immediate

The rate check compares windows of ``src_alive`` toggles, one toggle per
four ``src_clk`` cycles, counted in ``core_clk``. The reference is the last
whole window of the lock before the watchdog sees it proven, or the first
whole window after that when none came before. A window is whole when
the lock was held from its first cycle to its last. Once the lock is proven,
every whole window is compared with the reference, and a count outside the
reference plus or minus a sixteenth of it (rounded down) is a loss. The
smallest count of the range, 10 MHz in a window of 109 us, is 273 toggles
with a tolerance of 17, and a count is uncertain by one or two toggles, so
a clock within about 5% of the reference keeps the lock at every rate of
the range. At the CI geometry the windows are a quarter as long, and the
tolerance at 10 MHz is 4 toggles of 68. A sixteenth lies well above the
clock tolerance of the listed timings (0.5%). 1920x1200 and 1920x1080 with reduced blanking share their line, and
their clocks are 10% apart.

A candidate that is dropped, a provisional lock that ends, or a frame that
ends without a code while no lock is proven, is no loss. The detector keeps
forming candidates, the
watchdog waits, and no ERROR bit, ``src_loss_reset`` or black frame results
beyond the black that a source without a completed frame already gives. A
stop of ``src_clk`` always resets the ``src_clk`` domain, whatever the
state, and sets ERROR bit 3 only when a proven lock was held.

The watchdog takes a mode from the synchronized code of the detector only
after four equal samples in consecutive ``core_clk`` cycles. A code changes
up to four of its five bits at once (mode 3 two, code 15 four, on the way
from 0), and routing skew below one period and
metastability can resolve them up to two cycles apart, so the code can read
another value for at most two cycles. The fourth sample is a margin of one
cycle beyond those two. The code can also change from one nonzero value to
another, when a provisional lock moves at its frame end, and the watchdog
then leaves the old code quietly and takes the new one after four equal
samples. The proven level of the detector rises eight ``src_clk`` cycles
after the code has settled, so the watchdog has left the old code before it
sees proven, and the watchdog holds it for the lock. A frame end that is not
dropped waits in ``src_input`` up to 15 ``core_clk`` cycles (``END_WAIT``)
until the watchdog holds its code, so the buffer manager checks it against
the moved lock. ERROR bit 4 is set when a lock becomes proven in a mode
other than that of the last proven lock.

.. list-table::
   :header-rows: 1

   * - Watchdog output
     - Meaning
   * - ``mode``, locked
     - the mode of the lock taken from four samples, 0 while none is held.
       The lock shown to the host is ``mode`` once the watchdog has seen it
       proven, and 0 before
   * - ``src_lost``
     - high while no lock is held (black rule of buffer rule 3)
   * - ``src_hold``
     - high from a loss or a stop of ``src_clk`` until ``src_loss_reset`` is
       released, and in the first cycle after a ``core_clk`` reset. While it
       is high, input is discarded and the frame being written is cut short
   * - ``src_loss_reset``
     - resets the ``src_clk`` domain, held 256 cycles of a running clock
       after the cause has gone

On loss the watchdog raises ``src_lost``, ``src_hold`` and
``src_loss_reset``, which resets the ``src_clk`` domain asynchronously and so
works without ``src_clk``. The writer discards its partial frame, ``latest``
becomes none, and the frame on display is repeated until the next output
frame start, which shows black.

Loss to black
~~~~~~~~~~~~~

An output frame starts about 512 link clocks (8.5 us) before the panel
finishes the previous frame's active area, because the core runs ahead by the
depth of the output FIFOs. The black frame reaches the panel after that
frame's vertical blanking, 30 lines of 11.33 us (0.34 ms).

.. list-table::
   :header-rows: 1

   * - Step
     - Worst case
   * - detection (VS stops in an entry at 23 Hz, the slowest cause)
     - 0.45 ms
   * - wait for the next output frame start
     - 16.66 ms (one panel frame, 999,600 / 60 MHz)
   * - panel blanking before the black active area
     - 0.34 ms
   * - loss to the first black pixel
     - 17.45 ms, 1.05 panel frames, against 2

A change to a timing whose every line agrees with the lock (the same line
total and active clocks, other active lines) is found from the rate of
``src_clk`` when the new clock differs from the lock's by more than a
sixteenth, within two rate windows of the change.

.. list-table::
   :header-rows: 1

   * - Step, change of the source at a frame start
     - 1920x1200 to 1920x1080, reduced blanking, 60 Hz
   * - detection, two rate windows (clock 10% lower)
     - 0.22 ms
   * - wait for the next output frame start
     - 16.66 ms
   * - panel blanking before the black active area
     - 0.34 ms
   * - change to the first black pixel
     - 17.22 ms, 1.03 panel frames, against 2

A new timing whose clock lies within a sixteenth of the lock's sends lines
of the locked raster until its first line that differs: a line of another
total or active clocks, an active line past the lock's active lines, a line
without DE where the lock has an active line, or a missing VS. Nothing that
the source sends before that line tells the new timing from the old, so the
time counts from that line. The lock ends at the end of the line (a line
lasts at most 90 us in the range), or for a missing VS when the frame limit
passes, ``FRAME_MARGIN + 1`` lines later (0.45 ms at most, the first table),
and the first black pixel follows within the 17.0 ms of the wait and the
panel blanking.

.. list-table::
   :header-rows: 1

   * - Step, change at a frame start
     - 1920x1080 at 24 Hz (2750 x 1125, 74.25 MHz) to 480 active lines of
       the same line and clock
   * - first line without DE where the lock has an active line (line 481)
     - 17.78 ms after the change
   * - detection, the end of that line
     - 0.04 ms
   * - wait for the next output frame start
     - 16.66 ms
   * - panel blanking before the black active area
     - 0.34 ms
   * - that line to the first black pixel
     - 17.04 ms, 1.02 panel frames, against 2
   * - change to the first black pixel
     - 34.82 ms, 2.09 panel frames

Counted from the change itself, the first black pixel therefore comes more
than two panel frames later when the first line that differs starts later
than about 16.3 ms after the change, which only a timing of a lower frame
rate than the panel's can give. The picture shown until the black is the
last whole frame of the old timing.

Relock
~~~~~~

After the fault clears, ``src_loss_reset`` is held for 256 ``core_clk``
cycles (3.4 us in every mode), and the ``src_clk`` domain leaves reset two
of its own cycles later. The first blanking line after the release makes
the modes that agree with it candidates, about two lines later. Vertical blanking before the first active line is 41 lines at 1080p
(VS and back porch), 25 at 720p, 99 in mode 3 and 23 in its reduced-blanking
variant, so the candidates are there at the first stable VS at the latest
and the frame that starts there is opened. Its second active line takes a
provisional lock, its frame end proves it, and the frame completes if it has
the mode's active lines. STATUS reports the lock from that frame end. The
times are those of release 1.1.

A loss found at a frame end (active lines other than the lock's) resets the
domain just after the VS at which the next frame starts, so no set is held
at that VS. The detector keeps this in a register without reset
(``mode_detect.reopen``), and the first set formed after the release opens
that frame, provided no DE has come since the VS. The frame then has every
active line still to come, so it is the first frame of the relock, and the
table below counts from that VS. At the CI geometry the release comes about
three lines after the VS, and 41 lines of vertical blanking follow it in
mode 3.

A loss found at a blanking line (a frame of fewer active lines) comes before
the VS that starts the next frame, and that VS opens its frame as after any
other loss when a set has formed by then. When the VS comes before the loss
resets the domain, while the reset holds it, or before a set has formed
after the release, a second register without reset
(``mode_detect.short_seen``, set at that line and cleared by the next VS)
sets ``reopen`` at that VS, and the first set formed after it opens the
frame as above.

.. list-table::
   :header-rows: 1

   * - Event
     - Time after the first stable VS, 1080p
     - 720p
     - mode 3
   * - frame start (VS width and back porch)
     - 0.61 ms
     - 0.56 ms
     - 1.65 ms
   * - frame end at the next VS
     - 16.67 ms
     - 16.67 ms
     - 16.67 ms
   * - completion (last words, marker, acknowledge)
     - 16.69 ms
     - 16.69 ms
     - 16.69 ms
   * - next output frame start, at most one panel frame later
     - 33.35 ms
     - 33.35 ms
     - 33.35 ms
   * - first new pixel, after the panel blanking
     - 33.69 ms (2.02 source frames)
     - 33.69 ms (2.02 source frames)
     - 33.69 ms (2.02 source frames)

The limit is three stable source frames (50.0 ms). A relock in another mode is
a loss followed by this sequence. A table entry relocks by the same sequence:
one source frame to the frame end, 0.02 ms to completion, up to one panel
frame to the take, and at most 0.43 ms from the take to the first window
pixel (section Latency). At 61 Hz that is 33.50 ms, 2.04 source frames, and
fewer source frames at every lower rate. A switch between two listed
timings, or from a built-in mode to a listed timing, is a loss followed by
this sequence, so the host has nothing to do for it.

Resets
------

Every reset is asserted asynchronously and released synchronously in its own
clock. RESET_N resets every domain. A PLL's loss of lock resets only the
domains that it clocks: PLL_UR resets ``src_clk``, ``core_clk``, ``mem_clk``
and the host port, and PLL_UL resets ``pnl_clk`` and starts the serializers
again when it relocks. The power sequencer runs on ``osc_sys`` directly and
is reset by RESET_N alone. A soft reset bit of CONTROL resets one domain
alone, and the table gives what it does and how every crossing that it
touches is flushed.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Domain
     - Effect
     - Crossings flushed
   * - ``src_clk``
     - input registers, sync decoder, pairing and mode detector restart. The
       mode restarts at none, so the core sees a loss (rule 2, ``latest``
       none, black from the next output frame) and a relock
     - input FIFO: the write side is blocked while in reset, its pointers are
       never cleared, and the core reads out and discards everything up to
       the first frame-start entry written after the reset. Timing table:
       the source side keeps the table it holds, asks for the committed
       table again after the reset and applies it when it arrives, and
       TABLE_COMMIT bit 0 reads 1 until then
   * - ``core_clk``
     - every core unit except the host port and the register file. All three
       buffers become invalid, the writer's frame is discarded, the output
       frame under way is abandoned. The memory write queue is emptied, so
       writes still queued are lost, and ERROR bit 7 is set. Memory accesses
       of the host are refused until the reset ends
     - frame store: the flush handshake (below) empties the write data,
       descriptor and request FIFOs and the read data FIFO and drops
       acknowledges in flight. Output FIFOs: blocked while the core is in
       reset, so the panel underflows to black and sets the underflow flag,
       then resynchronizes at the first output frame start after the reset.
       Input FIFO: read side discards up to the next frame start
   * - ``mem_clk``
     - SDRAM controller and pins, SDRAM reinitialized (200 us wait, precharge
       all, two refreshes, mode register), all buffers invalid
     - frame store: the same flush handshake, held until initialization ends,
       so the core sees ``mem_ready`` low for the whole time. Read words
       returned before the reset carry the old epoch and are dropped
   * - ``pnl_clk``
     - panel timing restarts at the first blanking line, output FIFO read side,
       underflow flag logic. Serializers, ``link_eclk``, the CLKDIVF and the
       link clock pairs keep running, and the data pairs send all-zero words
       (DE, HS and VS low). The core abandons the output frame under way when
       it sees the end of the reset and starts a new one at once, with rule 3
       applied at that start. The first panel frame after the restart waits in
       its last blanking line, which repeats with its HS pulse, until a
       start-of-frame entry heads the output FIFOs and each FIFO holds at least
       256 entries, and for 32 lines at most. If the bound is reached the frame
       goes on. It is black when no start-of-frame entry heads the FIFOs at its
       first active line, and black from an underflow on if one comes
     - output FIFOs: the core writes nothing while it sees the reset (a
       level synchronized into ``core_clk``). The read side steps one entry
       per cycle up to the write pointer seen during the reset, showing empty
       meanwhile, and then discards up to the next start-of-frame entry.
       Entries of the abandoned frame still in the core are written without
       their start-of-frame marker, so that entry is the new output frame's,
       and the first panel frame after the reset shows that frame whole.
       Timing commit: the panel timing waits, asks for the committed set
       again and starts from it in the blanking lines. A commit taken there
       is sent once more and is complete only when it has been applied at
       the first frame wrap after the restart, so COMMIT bit 0 clears only
       then
   * - host port (RESET_N, PLL_UR unlock)
     - SPI slave and register file to their reset values, ERROR reads 0x0080
       (reset seen). The panel timing, power and LVDS tap copies take their
       defaults and are committed, so COMMIT reads 7 until each set has been
       taken. The tap pair carries no restart and is taken within 1 us, and
       the panel timing clears COMMIT bit 0 only when it has been applied at
       a frame wrap. After RESET_N, which resets the panel timing as well,
       that is the first frame wrap after the panel timing starts again. The
       timing table returns to every entry disabled with generation 0, the
       staged fields to 0, and the empty table is committed to the source
       side like the defaults of a host copy
     - commit handshakes: not reset. A transfer under way completes, and the
       defaults follow by a second transfer
   * - ``osc_sys`` (RESET_N only)
     - power sequencer: VDD, data and backlight enables off at once, the
       sequence restarts from off and powers the panel up again when
       panel_power is set, PLL_UR is locked and the link start sequence
       has ended
     - power commit: the sequencer asks for the committed delays again and
       keeps its last set until they arrive

The reset seen by the domains differs for each event, and what the panel
shows follows from it.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Event
     - Domains reset
     - Panel
   * - RESET_N
     - all, ``osc_sys`` included
     - enables off at once, and the link pairs and link clock pairs low
       within three ``pnl_clk`` cycles. After the release, the power-up
       sequence and the default timing. A host powers the panel down by
       register before it asserts RESET_N
   * - PLL_UR loss of lock
     - ``src_clk``, ``core_clk``, ``mem_clk``, host port. ``core_clk`` and
       ``mem_clk`` stop
     - powered, link running from PLL_UL. The output FIFOs run empty, so the
       rest of the frame under way and every later frame are black. After
       relock, as after a ``core_clk`` and ``mem_clk`` reset, with the default
       timing from the next panel frame wrap. The sequencer keeps its last
       request while the PLL is unlocked and then follows CONTROL.panel_power,
       which the host reset has set to 1
   * - PLL_UL loss of lock
     - ``pnl_clk``, which stops with ``link_eclk``
     - the link stops at once, backlight off at once, data off after T3 and
       VDD off after T4, whether ``osc_panel`` runs or not. After relock the serializer start sequence runs, the
       panel timing takes the committed set, and the power-up sequence runs
       again if panel_power is set (VDD, T1, data, T2, backlight)

The power delays are counted in ticks of 25,000 ``osc_sys`` cycles (1 ms). The
CI geometry (``scaler_top`` parameter ``CI = 1``) counts them in ticks of 32
cycles (1.28 us), so the defaults of 6, 201, 201 and 11 become 7.68, 257.28,
257.28 and 14.08 us. Between two enable edges of a sequence a delay lasts
its value in ticks and one more ``osc_sys`` cycle. The first edge follows the
request, the loss of PLL_UL lock or the end of the link start sequence,
within six ``osc_sys`` cycles. The PLL_UL lock is taken in ``osc_sys``,
so a loss is acted on while ``osc_panel``, the usual cause, has stopped. The power-up waits for the end of the link start sequence rather than
for the PLL_UL lock, because loading the output delay taps (up to 8.6 us)
would otherwise eat into T1, which at the CI geometry is 1.28 us per unit.

A power-down request during the power-up leaves from the step reached. Before
the data enable it turns VDD off after T4, and after the data enable it turns
the data off after T3 and VDD after T4 more. A power-up request during the
power-down waits for its end. When the conditions of the power-up already hold
at that end, VDD rises again one ``osc_sys`` cycle (40 ns) after it fell. This
is the case when CONTROL.panel_power returns to 1 before the power-down has
ended, and after a PLL_UL loss of lock whose relock and link start end before
it. The sequencer sets no minimum time for VDD off, which panel data sheets
usually give.

The flush handshake joins ``core_clk`` and ``mem_clk``. Each side raises a
request from its own reset and holds it until the other side acknowledges, so
a reset of any length is seen. The memory side acknowledges once its
controller is idle, and holds its own request through initialization. Both
write sides are blocked and both read sides discard while any request or
acknowledge is up. The core side reopens (``mem_ready`` high) only when both
requests and both acknowledges are down, which takes at least two more
synchronizer crossings than the last write pointer update, so no word
written before the flush can still be in transit. The epoch bit that every
read request carries changes at each flush and drops any read word that
survives anyway.

No port accepts a transfer while the logic behind it is in reset or flushed.

.. list-table::
   :header-rows: 1

   * - Port
     - Behaviour while the logic behind it is in reset
   * - source pins
     - ignored, input FIFO writes blocked
   * - frame store write (``wr_*``)
     - pairs dropped while ``mem_ready`` is low, no frame begins
   * - ``rd_req_*``, ``rd_data_*``
     - ``rd_req_ready`` and ``rd_data_valid`` low while ``mem_ready`` is low
   * - ``output_frame_start``, ``out_valid``
     - low while ``core_rst`` is high
   * - SPI
     - a transaction whose CS_N falling edge precedes the release of the host
       reset is ignored to its end, and MISO is 0
   * - SDRAM pins
     - CS_N, RAS_N, CAS_N, WE_N and DQM high and CKE low until
       initialization, from the second ``mem_clk`` edge after ``mem_rst``
       rises, and DQ released from the third, so a write burst cut by the
       reset drives DQ for one more cycle with CKE low and DQM high. Address
       and bank keep their last values
   * - LVDS pairs
     - the link clock pairs keep running and the data pairs send all-zero
       words, never stopped by a soft reset
   * - CHAR, FONT and LUT through SPI
     - refused while ``core_rst`` is high: writes are not queued, reads return
       0, and ERROR bit 6 is set
   * - panel timing commit
     - held pending while ``pnl_clk`` is in reset, taken when the panel
       timing starts again and applied again at its first frame wrap, when
       COMMIT bit 0 clears
   * - panel enables
     - off at once while ``osc_sys`` is in reset

Each reset is tested alone, in mid-traffic, with an access at each port in the
first cycle after the reset ends.

Panel test patterns
-------------------

A pattern generator in ``panel_out`` replaces the panel pixels after the
output FIFOs, on ``pnl_clk``, when PATTERN selects a pattern (Scaler
interface, section Panel test patterns). The FIFOs are read exactly as they
are without a pattern, so the core, the buffer rule and the frame alignment
go on unchanged under it, and only the underflow flag is masked for the
pixels that a pattern replaces. The selection and the fill color travel in
the committed panel timing set, which grows from 96 to 123 bits, and take
effect at the frame wrap that applies the set. A pattern needs no source and
no SDRAM training, and it runs with the ``core_clk`` and ``mem_clk`` domains
held in reset, because it uses only the panel timing, ``pnl_clk`` and the
link. The host port, through which the pattern is set, runs on ``core_clk``
and needs PLL_UR locked. The OSD and the color tables are not applied to a
pattern.

Latency
-------

The pin-to-pin latency of a pixel is the time from its arrival at the source
pins to its departure on the LVDS pairs. A source frame completes shortly
after its VS and is shown from the first output frame start after that, so
the worst case is a completion just after an output frame start. The bound
below is taken at 1080p and holds at 720p, where the active area also ends
16.0 ms after it starts and VS follows 5 lines later.

.. list-table::
   :header-rows: 1

   * - Interval
     - Worst case
   * - first active pixel in to the frame's VS (1080 active lines and 4
       lines of front porch of 14.81 us)
     - 16.06 ms
   * - VS to completion (last words, marker, acknowledge)
     - 0.02 ms
   * - completion to the next output frame start
     - 16.66 ms
   * - output frame start to its first pixel on the pairs (blanking less
       the 8.5 us lead)
     - 0.33 ms
   * - first pixel: in to out
     - 33.07 ms (1.984 frames)
   * - last pixel: the source scan takes 16.00 ms and the panel scan 16.32
       ms (1440 lines of 11.33 us), so the last pixel waits 0.32 ms longer
     - 33.39 ms (2.003 frames)

With a source frame of 16.667 ms the worst latency is 2.003 source frames
against the limit of 2.1, a margin of 1.6 ms. A source at 59.94 Hz has
16.683 ms frames and the same 2.00. A completion that coincides with an
output frame start belongs to the next output frame (rule 3 first), which is
the case counted here. The window prefetch at the start of the output frame
(at most six lines, 25 us) lies inside the panel blanking. The full-length
runs at fb24da9 measured at most 2.008 source frames at the last pixel with
60 Hz sources (``runs/full_length.md``).

In mode 3 the frame also lasts 16.667 ms, but its active area takes 15.00 ms
and VS follows one line after it, so the first pixel waits less and the last
pixel about as long as at 1080p. The panel side of the bound is the same.

.. list-table::
   :header-rows: 1

   * - Interval
     - Mode 3
     - Reduced-blanking variant
   * - first active pixel in to the frame's VS
     - 15.02 ms (901 lines of 16.67 us)
     - 16.26 ms (903 lines of 18.01 us)
   * - first pixel: in to out, with the last three intervals of the table
       above (17.01 ms)
     - 32.03 ms (1.922 frames)
     - 33.27 ms (1.995 frames)
   * - source scan of the active area
     - 15.00 ms
     - 16.20 ms
   * - last pixel: in to out, the first-pixel figure less the source scan
       and plus the panel scan of 16.32 ms
     - 33.35 ms (2.001 frames)
     - 33.38 ms (2.002 frames of 16.673 ms)

The worst latency in mode 3 is therefore 2.002 source frames against the
limit of 2.1. The window prefetch of an output frame is shorter in mode 3,
whose lines are 400 words.

A table mode is shown in its own window, and its first pixel leaves at the
window's first line. ``scaler_core`` takes the buffer at output line
``max(0, top - 8)`` (section Buffer exchange), so the take is never more than
eight lines and the FIFO lead ahead of the window. For ``top <= 8`` the take
is the output frame start, and the first window pixel follows it by the
0.33 ms above and at most 8 lines and one line's left border more, at most
0.43 ms. For a lower window the core reaches output line ``top - 8`` at most
512 link clocks (8.5 us) ahead of the panel, and the panel reaches the first
window pixel after those 8 lines (90.7 us) and at most one line of left
border (10.7 us), at most 0.11 ms after the take. Either way the take waits
at most one panel frame after a completion, so the bound of the full-panel
window stands for every window, and the worst case is the last pixel of a
full-height window at the top of the rate range, 2.04 source frames at 61 Hz
(section Timing table).

Without the take line a top border would add its whole height.
1920x480 at 60 Hz with reduced blanking (61.5 MHz over 2080 x 494, 33.82 us
lines, a frame of 16.71 ms) fitted as 2560x640 at line 400 shows the
arithmetic.

.. list-table::
   :header-rows: 1

   * - Interval
     - Take at the frame start
     - Take at line 392
   * - first active pixel in to the frame's VS (480 active lines and 3 lines
       of front porch)
     - 16.34 ms
     - 16.34 ms
   * - VS to completion, and completion to the next take
     - 16.68 ms
     - 16.68 ms
   * - take to the first window pixel
     - 0.33 ms and 400 lines of 11.33 us, 4.86 ms
     - at most 0.11 ms
   * - first pixel: in to out
     - 37.88 ms (2.27 frames)
     - 33.13 ms (1.98 frames)

With the take at the frame start, any top border beyond 153 lines would pass
2.1 source frames at this timing.

Resource budget
---------------

The estimates are those of the requirements. The measured column is filled
from the synthesis report of each unit.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4 estimate
     - EBR estimate
     - MULT18 estimate
     - LUT4 measured
     - EBR measured
     - MULT18 measured
   * - source input and mode detector
     - 1,500
     - 2
     - 0
     -
     -
     -
   * - tile classifier
     - 5,000
     - 12
     - 8
     -
     -
     -
   * - tile-map store, blend weights
     - 2,500
     - 48
     - 8
     -
     -
     -
   * - 96-bit SDRAM frame store
     - 4,000
     - 12
     - 0
     -
     -
     -
   * - window buffers, directional interpolator (4 lanes)
     - 12,000
     - 24
     - 48
     -
     -
     -
   * - line-art rule network (4 lanes)
     - 22,000
     - 8
     - 24
     -
     -
     -
   * - blender, OSD plane, output color
     - 3,000
     - 14
     - 12
     -
     -
     -
   * - panel timing, 7:1 LVDS transmitter
     - 1,500
     - 4
     - 0
     -
     -
     -
   * - SPI host port, registers, status
     - 1,500
     - 0
     - 0
     -
     -
     -
   * - total
     - 53,000 of 83,640
     - 124 of 208
     - 100 of 156
     -
     -
     -

The frame store's EBR are the write data FIFO (96 bits x 512, 3 EBR, since
release 1.3 without the mask bit), the

read data FIFO (102 bits x 512, 3 EBR) and the descriptor and request FIFOs.
The tile maps take 54 EBR (three maps of 18 DP16KD, 36,864 entries each,
since 1920x1200 needs 36,000), and the four output FIFOs (25 bits x 512) one
each. Release 1.2 packs 97 DP16KD of 208, so the six map blocks that release
1.3 adds bring the design to 103. The timing table lives in distributed RAM
or registers of the host port.

Out of context, the units of release 1.3 that were synthesized alone give
the figures below. The source input and the host port exceed their
estimates because the 864-bit table is held twice in each, as the
receiver's sample and the applied set in ``src_input`` and as the table and
the sender's copy in ``host_port`` (about 1,700 of its flip-flops).

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4 or logic cells
     - FF
     - EBR
     - MULT18
     - Estimate
   * - ``src_input``
     - 3,624 (1,043 in release 1.2)
     - 3,608
     - 2
     - 0
     - 1,500 LUT4
   * - ``host_port``
     - 2,319
     - 3,288
     - 0
     - 0
     - 1,500 LUT4
   * - ``tile_classifier``
     - 1,582
     - 1,019
     - 4
     - 0
     - 5,000 LUT4
   * - ``scaler_core``
     - 32,905
     - 24,867
     - 80
     - 65
     -


Protocol models
---------------

The buffer exchange was model-checked with Murphi (rumur) before its RTL was
written. ``formal/run_models.sh`` (``make model``) runs both models and their
fault variants and fails on any error, any undecided run, a run past five
minutes or a missing tool. Each model checks ownership (no buffer is written
while displayed), data (every displayed frame is complete and shown with its
own map and mode), order (frames and words are shown in the order written)
and deadlock (a new frame can always reach the display, and rumur's own
deadlock check). The timing table crosses by the same ``commit_sender`` and
``commit_receiver`` as the panel timing, so the handshake is that of the
panel timing commit model. The generation rule between a commit, the frames
in flight and the take is not model-checked.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States
     - Time
   * - ``buffer_messages``
     - no error
     - 223,304
     - 9 to 11 s
   * - ``line_fetch``
     - no error
     - 5,325,728
     - 130 to 145 s
   * - ``timing_commit``
     - no error
     - 8,647
     - under 1 s

Times are wall-clock with four verifier threads on a shared machine, and
include the liveness proof, which is most of the ``line_fetch`` time. The
variants that must fail run on one thread, so that their counterexample is the
same on every run. The whole script takes about six minutes.

Message model
~~~~~~~~~~~~~

``formal/buffer_messages.m`` holds three buffers with the smallest traffic at
which the messages collide: a write FIFO of two entries (a frame's words and
its marker), up to two outstanding markers, two modes and four frame
identifiers. Its messages are the source frame start, the words and map
entries, the frame end with a good or short line count, ``map_done``, the
write acknowledge, the output frame start, loss and relock (a mode change is
both), the ``core_clk`` reset with its four-phase flush, and the ``mem_clk``
reset with ``mem_ready``. The last completion condition together with an
output frame start is one rule. A message that its receiver does not expect
is an error (an acknowledge with no marker outstanding, a second frame end, a
frame start inside a frame, ``map_done`` without a frame).

It leaves out the following, each covered elsewhere:

* data rates, so FIFO depths and overflow. The FIFO is assumed to have room,
  as the bandwidth budget and the full-length run show.
* the words of a frame, which move as one entry, and the pixel values.
* the ``pnl_clk`` reset, which changes only when output frame starts occur,
  and the model already lets them occur at any time.
* a reset of the ``src_clk`` domain, which the core sees exactly as a loss.
* the timing facts it assumes: an acknowledge arrives before the next marker
  is taken (``ack_holdoff``), at most two markers are outstanding when a frame
  ends, the flush handshake ends after any acknowledge launched before it, and
  SDRAM initialization outlasts the three cycles in which the core sees
  ``mem_ready`` low.
* ``map_done`` may arrive at any time after the first map entry, which allows
  more orders than the classifier produces.

Line-fetch model
~~~~~~~~~~~~~~~~

``formal/line_fetch.m`` steps ``core_clk`` and ``mem_clk`` one rising edge at
a time, each edge computing every register of its domain from the values
before it, with the two clocks interleaved freely. It contains the buffer
manager's rules, the writer, the line fetcher that samples ``read`` after the
output frame start and issues tagged requests, the request queue, the write
FIFO, the SDRAM bank state (open row, activate and
precharge delay, write recovery), the choice between read and write runs, a
CAS latency stage, the read data FIFO with its pointer synchronizer, the tag
check, the flush handshake and both resets. Its size is two lines per frame
(one per bank), two words per line, three buffers, a write FIFO of three with
a request queue of one, a read data FIFO of four, two
outstanding lines and four tags.

It leaves out refresh, the 64-word run length (a write run starts with any
number of words and ends at the end of its line), the CAS latency beyond one
stage, synchronizer delays beyond one receiving edge, loss and discards
(covered by the message model), data rates, and back-pressure on read data,
which the read port's space reservation removes.

Panel timing commit model
~~~~~~~~~~~~~~~~~~~~~~~~~

``formal/timing_commit.m`` steps the host side of the panel timing commit
(``commit_sender``) and the ``pnl_clk`` side (``commit_receiver``) one rising
edge at a time, with both two-flop synchronizers, the host copy with its
refusal of writes while a commit is pending, host and ``pnl_clk`` resets
asserted asynchronously at any time, and a frame wrap at any ``pnl_clk``
edge after the receiver has started, at which it takes a waiting set and
acknowledges it. The start after a ``pnl_clk`` reset takes and acknowledges
a set too but leaves ``wanted`` high, and the sender completes a commit only
when its handshake has ended with ``wanted`` low, so a commit taken at the
start is sent again for the first wrap. A set is one of three values. It
checks that the receiver samples the committed set only while the sender
holds it stable, that a commit is completed only after the set in the host
copy has been applied and only by a frame wrap, that a
settled handshake leaves the committed set applied, and, as liveness, that
every commit is delivered and that the panel returns to the committed set
after its reset. The pattern fields travel in the same set and are part of
its value. It leaves out the timing generator, whose use of the set at
the frame wrap is covered by the cases ``panel_timing_commit`` and
``panel_reset_commit``, the power timing commit, which uses the same two
modules, and the LVDS tap pair, which uses them too but is acknowledged only
once its link start has run (``lvds_trim``).

The model showed that the design relies on every reset being seen by at
least one clock edge of its domain. A host reset asserted and released with
no edge between loses the commit of the defaults. ``reset_sync`` releases
every reset synchronously, so a reset lasts at least two edges.

Decisions
~~~~~~~~~

The models fixed these rules, which the RTL follows:

* a source frame start in the same cycle as the last completion condition
  discards the frame, so the writer may use the registered ``write_buffer``;
* ``scaler_core`` samples ``read``, ``read_valid`` and ``read_mode`` after
  the cycle of ``output_frame_start``;
* acknowledges are matched to markers by counting those of voided frames
  (``acks_to_skip``), not by a single pending flag;
* every frame-store crossing is flushed by one four-phase handshake that the
  core waits for, and acknowledges in flight are dropped until it ends;
* the write FIFO and request queue are emptied before ``mem_ready`` rises after
  SDRAM initialization;
* a ``src_clk`` reset restarts the mode match, so the core treats it as a
  loss.

Fault variants and testbench cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each variant restores an earlier design fault and must produce a
counterexample. The traces are written to ``build/formal/``. Two variants
that find no error show which rule already covers the fault.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Variant
     - Result
     - Counterexample, and the testbench case that repeats it
   * - both rules on the old state (message and line-fetch models)
     - ownership violated
     - ``read = A`` (black), ``latest = B``, ``write = C``. The acknowledge
       that completes C arrives in the cycle of an output frame start.
       ``read`` becomes B and ``write`` B, and the next source frame is
       written into B on display. Case ``collision`` (exists): force the
       last completion condition into the cycle of ``output_frame_start``,
       expect ``read = B``, ``latest = C``, ``write = A``, and check that the
       next frame is written into A.
   * - loss keeps ``latest``
     - frame from before the loss shown
     - a frame completes and waits in ``latest``, the source is lost, and the
       next output frame start shows that frame instead of black. Case
       ``loss_with_latest_pending``: lose the source between a completion and
       the next output frame start, expect black at that start and no older
       frame before the first frame completed after relock.
   * - one pending acknowledge flag
     - incomplete frame shown
     - a frame ends with a short line count and its marker waits. The next
       frame starts and ends, and the acknowledge of the first marker
       completes it before its own words are written. With another search
       order the verifier reports the unexpected second acknowledge instead.
       Case ``late_acknowledge``: hold the
       SDRAM side busy so that a voided frame's acknowledge arrives after the
       next frame's end, expect completion only on the second acknowledge.
   * - fetch samples ``read`` in the output frame start cycle (line-fetch
       model)
     - fetched buffer written
     - ``read = A`` shown, ``latest = B``, ``write = C``, C completes at the
       output frame start. The fetcher samples A, rule 1 gives A to the writer,
       and the next source frame overwrites A while it is fetched. Case
       ``fetch_after_swap``: the same sequence, checking the buffer field of
       every read request of the new output frame.
   * - no flush wait after a core reset (line-fetch model)
     - stale writes land
     - a core reset with write words queued, the core restarts at once, and
       the old words land in the buffer of the next frame after its own. Case
       ``core_reset_mid_write``: reset the core with the write FIFO above 200
       words, start a frame in the first cycle after the reset, and compare
       the frame against the model.
   * - ``read_mode`` from the live mode
     - no error
     - the loss rule keeps every frame of the old mode off the display
   * - no tag check on read words
     - no error
     - the flush handshake already discards every word from before a flush;
       the tag and epoch check remain for delays longer than the model's
   * - acknowledge cleared by the ``pnl_clk`` reset (commit model)
     - set sampled while it may change
     - the sender sees the acknowledge and drops its request, and a
       ``pnl_clk`` reset clears the acknowledge while the receiver's
       synchronizer still shows the request. The receiver samples again while
       the sender is free to load a new set. Case ``panel_reset_commit``
       resets ``pnl_clk`` with a commit pending and checks the applied timing
   * - host reset does not clear the transfer in flight (commit model)
     - commit acknowledged before it was applied
     - a host reset comes while a commit crosses. The old transfer completes
       and clears the pending commit of the defaults, which are never sent
   * - sender loads a new set before the acknowledge falls (commit model)
     - set sampled while it may change
     - the sender loads the next set and raises its request while the
       acknowledge of the last transfer is still up, takes that acknowledge
       as the answer and drops the request again, and the receiver samples
       the set during that short request while the sender may change it
   * - sender completes a commit whatever ``wanted`` shows (commit model)
     - commit completed without a frame wrap
     - a refresh or a commit is taken at the start after a ``pnl_clk``
       reset and acknowledged there, and the sender clears the pending
       commit although no frame wrap has applied it. Case
       ``commit_pending`` writes a timing commit while PLL_UL is unlocked and
       checks that the first frame after the relock has the new timing and
       that COMMIT bit 0 reads 1 until then, and ``panel_reset_commit`` does
       the same across a soft ``pnl_clk`` reset
