Scaler interface
================

The scaler is seen from outside at 232 pins: the receiver bus, the SDRAM
bus, four LVDS links to the panel, two oscillators, two panel enables and the
host port. The host microcontroller configures and observes it through 16-bit
registers and three memories over SPI. This document gives what a testbench
or a board designer sees at those pins and registers. Ball numbers and banks
are in the Pin and clock plan, and the derivation of every timing figure below
is in Timing budgets.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 14 54

   * - Port
     - Dir
     - Pins
     - I/O standard
     - Timing
   * - ``src_clk``
     - in
     - 1
     - LVCMOS33
     - receiver pixel clock, 74.25 MHz in modes 1 and 2 and 54.0 MHz in mode
       3 (48.875 MHz in its reduced-blanking variant), 10 to 82.5 MHz for a
       table mode and for an unsupported source that is measured, 45 to 55%
       duty
   * - ``src_de``, ``src_hs``, ``src_vs``
     - in
     - 3
     - LVCMOS33
     - captured on the rising edge of ``src_clk``, setup 2.0 ns and hold
       0.0 ns at the pins. HS and VS active high
   * - ``src_data[47:0]``
     - in
     - 48
     - LVCMOS33
     - as DE. Two pixels per clock at 1080p and in mode 3 (bits 23:0 the left
       pixel), one pixel in bits 23:0 at 720p, and in a table mode as its
       entry's pairs flag says
   * - ``sdram_clk[1:0]``
     - out
     - 2
     - LVCMOS33, 12 mA, fast
     - 125 MHz, the inverse of ``mem_clk`` delayed by 36 output delay taps
       (0.9 ns nominal), three devices each
   * - ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``,
       ``sdram_we_n``, ``sdram_ba[1:0]``, ``sdram_a[12:0]``
     - out
     - 20
     - LVCMOS33, 16 mA, fast
     - launched on the rising edge of ``mem_clk`` from I/O registers, six
       loads
   * - ``sdram_dqm[11:0]``
     - out
     - 12
     - LVCMOS33, 8 mA, fast
     - as address, one load
   * - ``sdram_dq[95:0]``
     - inout
     - 96
     - LVCMOS33, 8 mA, fast
     - written from I/O registers on the rising edge of ``mem_clk``, read
       into I/O registers on its falling edge, CAS latency 3
   * - ``lvds_data[15:0]``
     - out
     - 32
     - LVDS (true, A/B pads)
     - 420 Mb/s, 7 bits per link clock, ``lvds_data[4l + k]`` is data pair
       ``k`` of link ``l``
   * - ``lvds_clk[3:0]``
     - out
     - 8
     - LVDS25E (C/D pads, board resistor network)
     - 60 MHz, pattern 1100011, one per link
   * - ``osc_sys``
     - in
     - 1
     - LVCMOS25
     - 25 MHz, 2.5 V levels
   * - ``osc_panel``
     - in
     - 1
     - LVCMOS25
     - 30 MHz, 2.5 V levels
   * - ``panel_vdd_en``, ``panel_bl_en``
     - out
     - 2
     - LVCMOS25, pull-down
     - static, panel power sequence of PWR_T1 to PWR_T4
   * - ``spi_sck``, ``spi_mosi``, ``spi_cs_n``
     - in
     - 3
     - LVCMOS33
     - sampled in ``core_clk``, limits in the SPI section
   * - ``spi_miso``
     - out
     - 1
     - LVCMOS33, 8 mA, slow
     - changes after the falling edge of SCK, 0 while CS_N is high
   * - ``irq_n``
     - out
     - 1
     - LVCMOS33, 8 mA, slow
     - low while any enabled ERROR bit is set, high during the host reset.
       A fabric register in ``core_clk``, one cycle after ERROR or
       IRQ_ENABLE changes
   * - ``reset_n``
     - in
     - 1
     - LVCMOS33, pull-up
     - asynchronous, low for at least 100 ns

Every output holds its reset value while the logic behind it is in reset:
SDRAM CS_N high and CKE low, DQ released, the LVDS pairs sending blank words
with the link clock running, MISO 0, IRQ_N high. The panel enables follow
only the power sequencer. RESET_N turns them off at once, a PLL_UL loss of
lock runs the power-down sequence, and neither a soft reset nor a PLL_UR
loss of lock changes them. While the sequencer holds the data off, the LVDS
pairs and the link clock pairs stay low.

Video timing at the pins
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Active
     - Total
     - Rate
   * - source mode 1
     - 1920 x 1080, 960 clocks
     - 1100 clocks x 1125 lines
     - 60.00 Hz at 74.25 MHz
   * - source mode 2
     - 1280 x 720, 1280 clocks
     - 1650 clocks x 750 lines
     - 60.00 Hz at 74.25 MHz
   * - source mode 3 (1600x900, DMT reduced blanking)
     - 1600 x 900, 800 clocks
     - 900 clocks x 1000 lines
     - 60.00 Hz at 54.0 MHz
   * - source mode 3, CVT reduced blanking
     - 1600 x 900, 800 clocks
     - 880 clocks x 926 lines
     - 59.98 Hz at 48.875 MHz
   * - panel, each link
     - 640 link clocks x 1440 lines
     - 680 x 1470
     - 60.02 Hz at 60 MHz

STATUS and SOURCE_MODE report a source as mode 1, 2 or 3 from the end of a
frame whose lines all had a total within 32 clocks of the mode's total,
whose active lines had exactly the mode's active clocks, and which had
exactly 1080, 720 or 900 active lines. That frame and every later one of the
same timing are accepted, and a loss is declared only for a lock that such a
frame end has proven (Scaler specification, section Mode detection). In
mode 3 the receiver sends pixel pairs, so the host sets it to pair output for
this timing. A source that completes no frame in two frame intervals running,
such as 1600x900 with CVT normal blanking (1056 clocks per line at 59.125
MHz) or 1366x768 while no enabled table entry matches it, is unsupported:
ERROR bit 9 and STATUS bit 14 are set, and the host reads its timing from
LINE_CLOCKS, LINE_ACTIVE, FRAME_TOTAL and FRAME_LINES. Nothing of it is
written, and the panel shows black with the link running. Link ``l`` carries panel pixels
``x = 4k + l`` in the bit mapping of the Scaler microarchitecture, section
Panel link mapping. An output frame with nothing to show is black, with the
OSD drawn over it when enabled.

Any other timing of the range (640 to 1920 by 480 to 1200 pixels, 23 to
61 Hz, ``src_clk`` 10 to 82.5 MHz, Scaler specification, section Timing
table) is shown once the host has loaded an entry for it, as given in Source
timing table. Its picture fills the entry's window, and the rest of the
panel shows the entry's border color.

Source timing table
~~~~~~~~~~~~~~~~~~~

The host describes up to 16 source timings in a table. Entry ``e`` is
matched like a built-in mode, its frames are written and shown in its window,
and its lock reads ``4 + e`` in SOURCE_MODE. The three built-in modes need no
entry and are matched as before. The rules by which entries and built-in
modes share a source are those of the Scaler specification, sections Timing
table and Mode detection.

An entry is written to a staged set of registers and then committed as one:

1. Write TABLE_INDEX and the staged fields as 14 words from 0x0090 in one
   transaction: the index, TABLE_LINE_TOTAL, TABLE_LINE_ACTIVE,
   TABLE_FRAME_TOTAL, TABLE_FRAME_ACTIVE, TABLE_FLAGS, TABLE_STEP_X,
   TABLE_STEP_Y, TABLE_LEFT, TABLE_TOP, TABLE_WIDTH, TABLE_HEIGHT,
   TABLE_BORDER_RG and TABLE_BORDER_B. The staged registers read back what
   was written, with unused bits 0, and change no entry.
2. Write TABLE_COMMIT with 0x0001. The check of the staged fields takes 16
   ``core_clk`` cycles (0.21 us), less than one SPI word, so a read of
   TABLE_COMMIT that follows the write shows the outcome. An accepted
   commit copies the staged fields into entry TABLE_INDEX, increments the
   entry's generation and clears TABLE_COMMIT bit 1 and TABLE_REFUSED. A
   refused commit changes no entry, sets TABLE_COMMIT bit 1 and ERROR bit 11,
   and sets in TABLE_REFUSED one bit for each reason found.
3. TABLE_COMMIT bit 0 reads 1 from the cycle after the write until the
   source side has taken the newest table, or until the check ends with a
   refusal while no table is in flight. The host need not wait for it,
   because commits coalesce, and it stays 1 while no ``src_clk`` runs.

The staged fields keep their values after a commit, so a host that commits
the same timing to another entry writes TABLE_INDEX and TABLE_COMMIT only.
The entries themselves cannot be read over SPI, and the host keeps its own
copy of the table. A commit with TABLE_FLAGS bit 0 (enable) at 0 is never
refused, removes the entry from matching and clears its timing fields. A
host reset disables every entry, returns every generation to 0, and sets
TABLE_COMMIT bit 0 until the empty table has reached the source side. A
write to a staged register or to TABLE_COMMIT bit 0 during a check is
refused (not stored, ERROR bit 6).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Value to write
   * - TABLE_LINE_TOTAL, TABLE_LINE_ACTIVE
     - LINE_CLOCKS and LINE_ACTIVE of the source, in ``src_clk`` clocks, so
       pixels for a single-pixel source and pairs for a pair source
   * - TABLE_FRAME_TOTAL, TABLE_FRAME_ACTIVE
     - FRAME_TOTAL and FRAME_LINES of the source
   * - TABLE_FLAGS
     - bit 0 enable, bit 1 pairs (the receiver is set to send two pixels per
       clock). The source is ``Ws = 2 x TABLE_LINE_ACTIVE`` pixels wide with
       pairs and ``TABLE_LINE_ACTIVE`` without
   * - TABLE_STEP_X, TABLE_STEP_Y
     - ``floor(65536 Ws / TABLE_WIDTH)`` and
       ``floor(65536 Hs / TABLE_HEIGHT)`` scale the source to the window.
       Other values zoom into the source or leave part of the window beyond
       it, within the checks below
   * - TABLE_LEFT, TABLE_TOP, TABLE_WIDTH, TABLE_HEIGHT
     - the window in panel pixels and lines, left and width multiples of 4
   * - TABLE_BORDER_RG, TABLE_BORDER_B
     - the color outside the window, which passes the color tables and the
       OSD like a picture pixel

A commit is refused for each of these reasons, with ``Ws`` and ``Hs`` the
source size above and the panel of 2560 x 1440 (128 x 72 at the CI
geometry). The exact integer conditions are those of the Scaler
specification, section Timing table.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - TABLE_REFUSED bit
     - Reason
   * - 0
     - a step of zero
   * - 1
     - a window of zero width or height, a left edge or width that is not a
       multiple of 4, or a window that leaves the panel
   * - 2
     - line or frame active of zero, or not below its total
   * - 3
     - a source size outside the range: ``Ws`` odd or outside 640 to 1920,
       ``Hs`` outside 480 to 1200 (CI geometry 32 to 96 and 24 to 60)
   * - 4
     - the last window column lies more than half a pixel beyond the source
   * - 5
     - the last window line lies more than half a line beyond the source

A step register cannot hold one or more, so no check for downscaling is
needed. The check does not know the source clock, so the host also keeps to
the rates of the range: ``src_clk`` from 10 to 82.5 MHz, a vertical rate of
23 to 61 Hz, and an average over a line below 75 M pairs/s
(``pairs per line x src_clk / LINE_CLOCKS``). The host reference in
``model/table.py`` computes an entry from the four measurements and applies
these limits.

Each accepted commit of an entry, with enable 0 or 1, increments the entry's
generation, a count of four bits that the frames of the entry carry. A frame
written under the contents that a commit replaced is never shown with the
new ones. What a commit does to the source depends on the entry:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Entry committed
     - Outcome
   * - the locked entry (SOURCE_MODE reads ``4 + TABLE_INDEX``)
     - one loss: ERROR bit 3, SOURCE_MODE and STATUS bit 0 read 0, black from
       the first output frame that starts after the loss (within 17.0 ms of
       the commit, against two panel frames), and a relock under the new
       contents within three stable source frames. The relock is in the same
       code, so ERROR bit 4 is not set. With enable 0 the source is matched
       by another mode or becomes unsupported (ERROR bit 9)
   * - another entry while a mode is shown
     - nothing that the host sees. No ERROR bit is set, and a frame of the
       changed entry still in flight is discarded without ERROR bit 5
   * - an entry that the source of the shown mode matches too (added, or
       changed to match)
     - nothing while the lock holds, because an entry joins the candidates
       only when the detector forms a new set. The entry takes the source at
       the next relock, after a loss or a stop of ``src_clk``
   * - an entry for an unsupported source
     - the source is a candidate of the entry from the next blanking line at
       which the detector forms a set (the first after the next active area
       at the latest) and is shown from the frame end after that. STATUS bit
       14 falls and SOURCE_MODE reads the code

Panel timing
~~~~~~~~~~~~

The panel timing is counted in link clocks (four panel pixels) and lines, and
its reset values are the following.

.. list-table::
   :header-rows: 1

   * - Register
     - Production
     - CI geometry
   * - H_TOTAL
     - 680
     - 80
   * - H_ACTIVE
     - 640
     - 32
   * - H_SYNC_START
     - 648
     - 36
   * - H_SYNC_END
     - 656
     - 40
   * - V_TOTAL
     - 1470
     - 80
   * - V_ACTIVE
     - 1440
     - 72
   * - V_SYNC_START
     - 1443
     - 74
   * - V_SYNC_END
     - 1448
     - 76

With ``h`` the link clock in the line and ``v`` the line in the frame, both
counted from 0 at the first active pixel, DE is high for ``h < H_ACTIVE``
and ``v < V_ACTIVE``, HS for ``H_SYNC_START <= h < H_SYNC_END`` and VS for
``V_SYNC_START <= v < V_SYNC_END``. HS and VS are active high. The panel
timing uses bits 11:0 of each register, and bits 15:12 are stored and read
back but have no effect. After ``pnl_rst`` the counters start at line
V_ACTIVE, the first blanking line, so the first frame start follows a whole
vertical blanking interval. That first frame repeats its last blanking line, up to 32
times, until the output FIFOs hold the start of an output frame and at least
256 entries each (Scaler specification, section Resets).

LVDS skew trim
~~~~~~~~~~~~~~

Every data pair and every link clock pair leaves its ODDR71B through a
dynamic output delay cell (DELAYF). The data pairs are delayed by
LVDS_DATA_TAPS and the clock pairs by LVDS_CLOCK_TAPS, so the trim is the
difference of the two. A tap is taken as 25 ps (assumed, 20 to 30 ps over
process, voltage and temperature). The reset values 32 and 0 remove the
middle of the assumed extra delay of the emulated clock path, and a board
trim removes that of its own device. One pair of values serves all four
links.

The cells are loaded only by the link start sequence (Clocks and resets,
section Link start), while the edge clock is stopped and every serializer is
held in reset. The sequence runs at power-up, after every PLL_UL relock and
on COMMIT bit 2, and it stops the link and ``pnl_clk`` for about 10 us, while
STATUS bit 4 reads 0. COMMIT bit 2 is therefore refused while the panel is powered, that is while
CONTROL.panel_power is 1 or ``panel_vdd_en`` is still high in the power-down
sequence (PWR_T3 + PWR_T4 after CONTROL.panel_power falls, 212 ms with the
defaults).

The trim of a board is set from a measurement of its clock-to-data skew:

1. With the panel on and the trim pattern selected (PATTERN 4, section Panel
   test patterns), measure on each link, at the input pins of the panel
   receiver, the offset ``s`` of the data transitions from their ideal
   position against the link clock. The data pairs of a link toggle at
   every bit under the trim pattern, and ``s`` of a link is the mean of its
   four data pairs. ``s`` is
   positive when the clock edge comes late against the data.
2. Take ``s`` as the middle of the smallest and the largest of the four
   links' values.
3. Compute ``D = LVDS_DATA_TAPS - LVDS_CLOCK_TAPS + round(s / 25 ps)``. If
   ``D`` is 0 or more, the new values are ``D`` and 0, otherwise 0 and
   ``-D``. Both must lie within 0 to 127.
4. Write CONTROL with bit 4 at 0, wait PWR_T3 + PWR_T4 and 1 ms more, write
   LVDS_DATA_TAPS and LVDS_CLOCK_TAPS, and write COMMIT with bit 2 set.
   COMMIT bit 2 then reads 1 until the link runs again, within 20 us while
   PLL_UL stays locked. If the write set ERROR bit 6, it was refused because
   the panel was still powered, and it is repeated later.
5. Write CONTROL with bit 4 at 1 and measure again. A second pass removes the
   error of the assumed tap size.

A host reset (RESET_N or a loss of lock of PLL_UR) returns both registers to
32 and 0, and the next link start sequence loads those values. The host
therefore writes the board's values again after a host reset and runs the
link start with the panel off. The residual skew after the trim is derived in
Timing budgets, section LVDS output skew.

Panel test patterns
~~~~~~~~~~~~~~~~~~~

PATTERN selects a test pattern that replaces every panel pixel after the
output FIFOs. Selects 0 and 7 show the image. The selection and the fill
color (PATTERN_FILL_RG and PATTERN_FILL_B) are host copies in the panel
timing set, so they are committed by COMMIT bit 0 with H_* and V_* and taken
at the same panel frame wrap. A panel frame therefore shows one selection
and one fill color from its first pixel to its last, and a write to these
registers alone changes nothing until the commit.

A pattern is defined from the link mapping (Scaler microarchitecture,
section Panel link mapping). Link ``l`` carries panel pixel ``x = 4k + l``,
where ``k`` is the link clock of the active line (``0 <= k < H_ACTIVE``), and
``y`` is the line (``0 <= y < V_ACTIVE``). ``W = 4 H_ACTIVE`` and
``H = V_ACTIVE`` are those of the committed set that the frame uses. Colors
are (R, G, B) with 8 bits each.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Select
     - Pattern
     - Pixel (x, y)
   * - 1
     - fill
     - (R, G, B) of PATTERN_FILL_RG and PATTERN_FILL_B
   * - 2
     - color bars
     - bar ``b = floor(8k / H_ACTIVE)``, colors for ``b`` = 0 to 7: white
       (255, 255, 255), yellow (255, 255, 0), cyan (0, 255, 255), green
       (0, 255, 0), magenta (255, 0, 255), red (255, 0, 0), blue (0, 0, 255),
       black (0, 0, 0)
   * - 3
     - ramp
     - band ``floor(4y / V_ACTIVE)`` and ``v = x mod 256``: band 0 (v, 0, 0),
       band 1 (0, v, 0), band 2 (0, 0, v), band 3 (v, v, v)
   * - 4
     - trim
     - no pixel. In every active link clock each data pair of every link
       sends 1010101 in its slot order on even ``k`` and 0101010 on odd
       ``k``, the DE, HS, VS and spare slots included
   * - 5
     - link identification
     - lit where ``(x - y) mod 32 = 0``, with ``x - y`` taken modulo 32 as a
       number from 0 to 31, in the color of link ``x mod 4``: link 0 red
       (255, 0, 0), 1 green (0, 255, 0), 2 blue (0, 0, 255), 3 white
       (255, 255, 255). Black elsewhere
   * - 6
     - border and grid
     - white where ``x = 0``, ``x = W - 1``, ``y = 0`` or ``y = H - 1``, else
       (128, 128, 128) where ``x mod 64 = 0`` or ``y mod 64 = 0``, else black

The ramp takes every code of each channel once in every 256 pixels of a
line. In the identification pattern each link draws its own diagonals, four
pixels apart in a line and shifted by one pixel per line, so a missing link
removes one color from every diagonal and two swapped links move their
pixels of it one place off the line.

The trim pattern sets the whole 7-bit word of each data pair. In the slot
order ``D1 D0 D6 D5 D4 D3 D2`` the words are ``D[6:0] = 1010110`` on even
``k`` and ``0101001`` on odd ``k``, the same for the four data pairs and the
four links. The clock pairs keep 1100011, and the blanking link clocks send
their usual words (DE low, HS and VS as timed, pixel bits 0). Every data
pair thus changes in every slot of the active line, which makes the data
eye at the panel receiver pins measurable for the LVDS skew trim. The DE,
HS and VS slots alternate as well, so a panel receiver sees DE and the
syncs change at every link clock of the active area, and what a panel
displays under this pattern is not defined. The pattern is meant for
measurement at the receiver pins.

The output FIFOs are read exactly as they are without a pattern, so the
core keeps writing its output frames and switching a pattern on or off
neither underflows nor resynchronizes it. The OSD, the color tables and
CONTROL bits output_enable, force_black, osd_enable and color_bypass do not
act on a pattern. While the power sequencer holds the data off, the data
pairs stay low under a pattern too. An empty output FIFO in an active cycle
whose pixel a pattern replaces does not set ERROR bit 0. It still ends the
frame alignment of the FIFOs as an underflow does, so once the pattern is
switched off the image returns at the first panel frame start at which a
start-of-frame entry heads the FIFOs.

A pattern needs no source and no SDRAM training. It is shown in every panel
frame with the ``core_clk`` and ``mem_clk`` domains held in reset, when the
output FIFOs stay empty. After a ``pnl_clk`` reset or a PLL_UL relock the
first panel frame still waits up to 32 lines in its last blanking line, as
given in Panel timing, and every later frame follows the committed timing.
The host port runs on ``core_clk`` of PLL_UR, so PLL_UR must be locked for
the host to write the registers, and a ``core_clk`` soft reset does not
reset them. A ``pnl_clk`` reset keeps the pattern, because the panel timing
asks for the committed set again. A host reset commits PATTERN 0, and the
image returns at the frame wrap that applies the default set.

SDRAM commands
~~~~~~~~~~~~~~

The controller drives all six devices as one 96-bit device. The figures
below are those that an SDRAM model must check. Times are in ``mem_clk``
cycles of 8 ns, rounded up from the figures in parentheses, which are
assumed for the 256 Mbit x16 SDR SDRAM of the 143 MHz grade named in the
Timing budgets.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - mode register
     - 0x033 (burst length 8, sequential, CAS latency 3, burst writes)
   * - reads and writes
     - bursts of 8 without auto precharge (A10 low). A row is closed by an
       explicit precharge
   * - tRCD, tRP
     - 3 (18 ns)
   * - tRAS
     - 6 (42 ns)
   * - tRC
     - 8 (60 ns)
   * - tRFC
     - 9 (66 ns)
   * - tRRD
     - 2 (14 ns)
   * - tWR, tMRD
     - 2
   * - read to write on the bus
     - CAS latency 3, the burst of 8 and one idle cycle between the last
       read word and the first write word
   * - refresh
     - one auto refresh every 976 cycles (7.81 us) on average. A refresh
       that falls due during a run waits for its end, and up to seven are
       held back
   * - initialization
     - CKE low and CS_N high while ``mem_rst`` is asserted. After it, CKE
       high and NOP for 200 us, precharge all (A10 high), two auto
       refreshes, load mode register, then read capture training

A ``mem_clk`` reset repeats the initialization. A word of a write that carries
no pixel has its bytes masked by DQM.

SPI host port
-------------

Transactions
~~~~~~~~~~~~

A transaction starts when CS_N falls and ends when it rises, and its frame
format is given at the head of the Register map section below. A write word
is written in the cycle in which its 16th bit is sampled, so a word cut short
by CS_N rising is not written. A register read takes all 16 bits of its
register in one ``core_clk`` cycle, two cycles after the 16th bit of the
address (or of the word before) is sampled, long before the first bit of the
word leaves on MISO. A read may stop after any bit.

Timing
~~~~~~

SCK, MOSI and CS_N are not clocks of the design. They are sampled by
``core_clk`` (13.33 ns), and MISO leaves from an I/O register, which sets the
limits below.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Limit
   * - SCK frequency
     - 6.5 MHz at most
   * - SCK high time, SCK low time
     - 75 ns each, at least
   * - CS_N falling to the first SCK rising edge
     - 40 ns, at least
   * - last SCK rising edge to CS_N rising
     - 40 ns, at least
   * - CS_N high between transactions
     - 40 ns, at least
   * - MISO valid at the host after SCK falling
     - 61.8 ns at most
   * - first transaction after RESET_N rises
     - once the core PLL has locked and the host reset has been released. A
       transaction whose CS_N falls before that is ignored until CS_N rises

Register map
------------

SPI frames are MSB first in mode 0 with ``spi_cs_n`` low for the whole
transaction. The first 16 bits are ``{read, address[14:0]}``. A write follows
with 16-bit data words, and the address increments after each word. A read
has 8 turnaround bits after the address, during which MISO is 0, then 16-bit
words with the address incrementing. Registers are 16 bits wide. Memories
return and take their data in the low bits.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x0000
     - ID
     - R
     - 0x5CA1
     - device identifier
   * - 0x0001
     - VERSION
     - R
     - 0x0103
     - release of the design (1.3)
   * - 0x0002
     - CONTROL
     - RW
     - 0x0011
     - bit 0 output_enable, 1 osd_enable, 2 color_bypass, 3 force_black, 4 panel_power, 8..11 soft resets of src, core, mem and pnl (self-clearing). A write sets every field, so a soft reset write must carry the wanted bits 4:0
   * - 0x0003
     - STATUS
     - R
     -
     - bit 0 locked (the watchdog holds a lock of any code that a frame end has proven), 2:1 built-in mode of the lock (0 none or a table entry, 1 1080p, 2 720p, 3 1600x900, the full code in SOURCE_MODE), bits 2:0 read 0 while the source is unsupported, 3 read_valid (a frame is on display), 4 pll_locked (PLL_UR locked and the link running), 5 mem_ready (SDRAM initialized and the flush released), 6 panel_on (backlight enabled), 7 capture_trained, 9:8 read buffer, 11:10 latest buffer (3 none), 13:12 write buffer, 14 unsupported (section Unsupported sources of the Scaler specification), 15 memory test running (MEMTEST_STATUS bit 2)
   * - 0x0004
     - ERROR
     - RW1C
     - 0x0080
     - bit 0 output underflow, 1 input FIFO overflow, 2 write FIFO overflow, 3 source lost, 4 relocked in another mode, 5 frame discarded, 6 access refused, 7 reset seen (reset value 1), 8 capture training failed, 9 unsupported source, 10 memory test finished, 11 table commit refused
   * - 0x0005
     - IRQ_ENABLE
     - RW
     - 0
     - bits 11:0, one bit per ERROR bit, IRQ_N is low while any enabled ERROR bit is set
   * - 0x0006
     - FRAMES_IN
     - R
     - 0
     - completed source frames (wraps)
   * - 0x0007
     - FRAMES_DROPPED
     - R
     - 0
     - frames replaced in ``latest`` before display
   * - 0x0008
     - FRAMES_REPEATED
     - R
     - 0
     - output frames that repeated their frame
   * - 0x0009
     - LINE_CLOCKS
     - R
     - 0
     - total ``src_clk`` clocks of the last source line, HS to HS (1100, 1650
       and 900 in modes 1, 2 and 3, 880 in the reduced-blanking variant of
       mode 3). Cleared by a stop of ``src_clk``
   * - 0x000A
     - FRAME_LINES
     - R
     - 0
     - lines with DE between the last two VS, measured at the source for
       every frame, supported or not. Cleared by a stop of ``src_clk``
   * - 0x000B
     - QUEUE_FREE
     - R
     - 512
     - free entries of the memory write queue, 0 while the ``core_clk`` domain is in reset
   * - 0x000C
     - COMMIT
     - RW
     - 7, then 0
     - bit 0 timing_commit, bit 1 power_commit, bit 2 link_restart. Writing 1 commits the host copy of the panel timing with PATTERN, PATTERN_FILL_RG and PATTERN_FILL_B (bit 0) or of PWR_T1 to PWR_T4 (bit 1). The bit reads 1 until the set has been applied. Writing 1 to bit 2 commits LVDS_DATA_TAPS and LVDS_CLOCK_TAPS and runs the link start sequence, which loads them into the output delay cells. Bit 2 reads 1 until that sequence has run, and is refused while the panel is powered (see LVDS skew trim). Writing 0 has no effect
   * - 0x000D
     - LINE_ACTIVE
     - R
     - 0
     - active clocks (DE high) of the last source line that had DE. Cleared
       by a stop of ``src_clk``
   * - 0x000E
     - FRAME_TOTAL
     - R
     - 0
     - lines (HS edges) between the last two VS. Cleared by a stop of
       ``src_clk``
   * - 0x000F
     - SOURCE_MODE
     - R
     - 0
     - bits 4:0 mode code of the lock once a frame end has proven it: 0 none, 1 1080p, 2 720p, 3 1600x900, 4 to 19 table entries 0 to 15. Reads 0 while the source is unsupported, like STATUS bits 2:0
   * - 0x0010 to 0x0017
     - H_TOTAL, H_ACTIVE, H_SYNC_START, H_SYNC_END, V_TOTAL, V_ACTIVE, V_SYNC_START, V_SYNC_END
     - RW
     - see Panel timing
     - host copy of the panel timing in link clocks and lines, bits 11:0 used, applied by COMMIT bit 0
   * - 0x0018
     - LVDS_DATA_TAPS
     - RW
     - 32
     - host copy of the output delay of the 16 data pairs in taps, bits 6:0 (0 to 127), bits 15:7 read 0. Loaded by the link start sequence after COMMIT bit 2
   * - 0x0019
     - LVDS_CLOCK_TAPS
     - RW
     - 0
     - host copy of the output delay of the 4 link clock pairs in taps, bits 6:0, as LVDS_DATA_TAPS
   * - 0x001A
     - PATTERN
     - RW
     - 0
     - bits 2:0 test pattern: 0 none, 1 fill, 2 color bars, 3 ramp, 4 trim, 5 link identification, 6 border and grid, 7 none. Bits 15:3 read 0. Host copy in the panel timing set, applied by COMMIT bit 0 at a panel frame wrap (see Panel test patterns)
   * - 0x001B
     - PATTERN_FILL_RG
     - RW
     - 0
     - fill color, R in bits 15:8 and G in bits 7:0. Host copy in the panel timing set
   * - 0x001C
     - PATTERN_FILL_B
     - RW
     - 0
     - fill color B in bits 7:0, bits 15:8 read 0. Host copy in the panel timing set
   * - 0x0020
     - RULE_THRESHOLD
     - RW
     - 48
     - ``T`` of the rule network (10 bits)
   * - 0x0021
     - CLS_FLAT
     - RW
     - 2
     - classifier flat limit (8 bits)
   * - 0x0022
     - CLS_EDGE
     - RW
     - 64
     - classifier edge limit (10 bits)
   * - 0x0023
     - CLS_MID_MAX
     - RW
     - 12
     - mid pairs allowed in a line-art 8x8 tile (7 bits)
   * - 0x0024
     - BLEND_MODE
     - RW
     - 0
     - 0 tile map, 1 interpolator only, 2 rule network only, 3 as 0
   * - 0x0025
     - CLS_TEXTURE_MAX
     - RW
     - 20
     - texture pixels allowed in a line-art 8x8 tile (7 bits)
   * - 0x0030 to 0x0036
     - OSD_X, OSD_Y, OSD_COLS, OSD_ROWS, OSD_FG_RG, OSD_FG_B_BG_R, OSD_BG_GB
     - RW
     - 0
     - OSD window in panel pixels (OSD_X, OSD_Y, low two bits of OSD_X ignored), size in character cells of 16 x 32 panel pixels (OSD_COLS at most 64, OSD_ROWS at most 32), colors packed first-named color high. Drawing rule in the Scaler microarchitecture, section Blender, color tables and OSD
   * - 0x0037
     - OSD_BG_ENABLE
     - RW
     - 0
     - bit 0
   * - 0x0040 to 0x0043
     - PWR_T1, PWR_T2, PWR_T3, PWR_T4
     - RW
     - 6, 201, 201, 11
     - host copy of the panel power sequence delays in milliseconds (units of 25,000 ``osc_sys`` cycles), applied by COMMIT bit 1. T1 from VDD to data, T2 from data to backlight, T3 from backlight off to data off, T4 from data off to VDD off
   * - 0x0050
     - CAPTURE_CONTROL
     - RW
     - 0
     - bit 0 fixed: the next training (after a ``mem_clk`` reset) does not sweep, but sets the capture phase to 24 (the falling edge of ``mem_clk``) and every lane's taps to 0, and tracking is off. For bring-up only
   * - 0x0051
     - CAPTURE_STATUS
     - R
     - 0
     - bit 0 trained, bit 1 training under way, bit 2 fixed setting in use, 7:4 read return latency in ``mem_clk`` cycles, 15:8 capture phase step (0 to 47)
   * - 0x0052
     - CAPTURE_TRAININGS
     - R
     - 0
     - trainings started since the ``mem_clk`` reset (wraps)
   * - 0x0053
     - CAPTURE_MOVES
     - R
     - 0
     - tap moves made by tracking (wraps)
   * - 0x0054
     - CAPTURE_PHASE_MOVES
     - R
     - 0
     - phase steps made by tracking (wraps)
   * - 0x0055
     - CAPTURE_TRACKS
     - R
     - 0
     - tracking runs (wraps)
   * - 0x0056
     - CAPTURE_LANE_FAIL
     - R
     - 0
     - bit n: byte lane n (``sdram_dq[8n+7:8n]``) passed at no position (latency, phase) of the last training that ended, bits 15:12 read 0
   * - 0x0058 to 0x005D
     - CAPTURE_BIT_FAIL0 to CAPTURE_BIT_FAIL5
     - R
     - 0
     - bit b of register n: ``sdram_dq[16n+b]`` matched at no tap of the last training that ended
   * - 0x0060 to 0x006B
     - CAPTURE_TAP0 to CAPTURE_TAP11
     - R
     - 0
     - delay taps of byte lane 0 to 11 (``sdram_dq[8n+7:8n]``), 0 to 127
   * - 0x0070 to 0x007B
     - CAPTURE_WINDOW0 to CAPTURE_WINDOW11
     - R
     - 0
     - width in taps of each lane's passing window at the last training
   * - 0x0080
     - MEMTEST_CONTROL
     - RW
     - 0
     - bit 0 request: writing 1 requests a memory test, and the bit reads 1 from then until the test has ended and its report has arrived. Writing 1 while it reads 1 is refused (ERROR bit 6). Writing 0 has no effect. Bits 15:1 read 0
   * - 0x0081
     - MEMTEST_STATUS
     - R
     - 0 at configuration, kept through every reset
     - bit 0 done, 1 pass (valid with done), 2 running, 3 the training before the test had failed and the test ran at the setting it chose
   * - 0x0082 to 0x0087
     - MEMTEST_DQ0 to MEMTEST_DQ5
     - R
     - 0 at configuration, kept through every reset
     - bit b of register n: ``sdram_dq[16n+b]`` (device n) failed the data bus test
   * - 0x0088
     - MEMTEST_ADDRESS
     - R
     - 0 at configuration, kept through every reset
     - failing pins: bits 12:0 A12 to A0 (bit p is A p), 13 BA0, 14 BA1
   * - 0x0089
     - MEMTEST_FAIL_ROW
     - R
     - 0 at configuration, kept through every reset
     - first failing read: bits 14:13 bank, 12:0 row
   * - 0x008A
     - MEMTEST_FAIL_COLUMN
     - R
     - 0 at configuration, kept through every reset
     - first failing read: bits 8:0 column, bit 15 set when a failure was recorded
   * - 0x0090
     - TABLE_INDEX
     - RW
     - 0
     - bits 3:0 entry that the next commit writes
   * - 0x0091
     - TABLE_LINE_TOTAL
     - RW
     - 0
     - staged line total, bits 11:0, ``src_clk`` clocks from HS to HS
   * - 0x0092
     - TABLE_LINE_ACTIVE
     - RW
     - 0
     - staged active clocks of a line, bits 11:0
   * - 0x0093
     - TABLE_FRAME_TOTAL
     - RW
     - 0
     - staged frame total, bits 11:0, lines from VS to VS
   * - 0x0094
     - TABLE_FRAME_ACTIVE
     - RW
     - 0
     - staged active lines of a frame, bits 11:0
   * - 0x0095
     - TABLE_FLAGS
     - RW
     - 0
     - bit 0 enable (0: the commit removes the entry), bit 1 pairs (two pixels per ``src_clk`` cycle, 0 one pixel per clock)
   * - 0x0096
     - TABLE_STEP_X
     - RW
     - 0
     - source pixels per output pixel, 16 fraction bits (0x8000 is 0.5)
   * - 0x0097
     - TABLE_STEP_Y
     - RW
     - 0
     - source lines per output line, as TABLE_STEP_X
   * - 0x0098
     - TABLE_LEFT
     - RW
     - 0
     - window left edge in panel pixels, bits 11:0, a multiple of 4
   * - 0x0099
     - TABLE_TOP
     - RW
     - 0
     - window top in panel lines, bits 11:0
   * - 0x009A
     - TABLE_WIDTH
     - RW
     - 0
     - window width in panel pixels, bits 11:0, a multiple of 4
   * - 0x009B
     - TABLE_HEIGHT
     - RW
     - 0
     - window height in panel lines, bits 11:0
   * - 0x009C
     - TABLE_BORDER_RG
     - RW
     - 0
     - border color, R in bits 15:8 and G in bits 7:0
   * - 0x009D
     - TABLE_BORDER_B
     - RW
     - 0
     - border color B in bits 7:0
   * - 0x009E
     - TABLE_COMMIT
     - RW
     - 1
     - writing 1 to bit 0 checks the staged entry and, if it is accepted, copies it into entry TABLE_INDEX (see Source timing table). Read: bit 0 pending (the source side has not yet taken the newest table), bit 1 the last commit was refused. A write of bit 0 while a check is under way is refused (ERROR bit 6). Writing 0 has no effect
   * - 0x009F
     - TABLE_REFUSED
     - R
     - 0
     - writes ignored without an error. Reasons of the last refused commit, cleared by an accepted one: bit 0 a step of zero, 1 window empty, misaligned or outside the panel, 2 active zero or not below its total, 3 source size outside the range, 4 last window column beyond the source, 5 last window line beyond the source
   * - 0x1000 to 0x17FF
     - CHAR
     - RW
     - 0
     - OSD character codes (8 bits), row ``r`` and column ``c`` at ``0x1000 + 64r + c``
   * - 0x2000 to 0x2FFF
     - FONT
     - RW
     - 0
     - OSD font rows (8 bits), row ``k`` of code ``n`` at ``0x2000 + 16n + k``, bit 7 leftmost
   * - 0x3000 to 0x32FF
     - LUT
     - RW
     - identity
     - color tables of 256 entries of 8 bits, red at 0x3000, green 0x3100, blue 0x3200, indexed by the blended value

When registers take effect
~~~~~~~~~~~~~~~~~~~~~~~~~~

A register write is stored in the cycle in which the 16th bit of its word is
sampled. The units take the stored values at their own boundaries, so a
setting never changes inside the item it governs.

.. list-table::
   :header-rows: 1

   * - Registers
     - Taken by
     - Takes effect
   * - CONTROL.output_enable
     - ``panel_out`` (``pnl_clk``), through a two-flop synchronizer
     - within four ``pnl_clk`` cycles
   * - CONTROL.panel_power
     - the power sequencer (``osc_sys``), through a two-flop synchronizer
       and one more register, so that a loss of the system PLL is seen
       first
     - within six ``osc_sys`` cycles. While the system PLL is unlocked the
       sequencer keeps the last request
   * - H_* and V_*, by COMMIT bit 0
     - ``panel_out`` (``pnl_clk``), the whole set by a request and
       acknowledge handshake while the committed set is held stable
     - at the first panel frame wrap after the set has crossed. COMMIT bit 0
       clears once it has been applied
   * - PATTERN, PATTERN_FILL_RG and PATTERN_FILL_B, by COMMIT bit 0
     - ``panel_out`` (``pnl_clk``) in the panel timing set, with H_* and V_*
     - at the panel frame wrap that applies the set, so from the first pixel
       of the next panel frame
   * - PWR_T*, by COMMIT bit 1
     - the power sequencer (``osc_sys``), by its own handshake
     - each delay that starts after the set has crossed. COMMIT bit 1 clears
       once the sequencer has taken it
   * - LVDS_DATA_TAPS and LVDS_CLOCK_TAPS, by COMMIT bit 2
     - the link start sequencer (``osc_panel``), the pair by its own
       handshake. The sequencer loads the output delay cells only while the
       edge clock is stopped and every serializer is held in reset
     - at the link start sequence that the commit runs, and at every later
       one (PLL_UL relock). COMMIT bit 2 clears once the link runs again
   * - TABLE_INDEX and the staged TABLE_* fields, by TABLE_COMMIT bit 0
     - the host port's commit check (``core_clk``), then the buffer manager
       and ``scaler_core`` from the committed table, and ``src_input``
       (``src_clk``) from the set that crosses by a request and acknowledge
       handshake
     - the buffer manager and ``scaler_core`` from the cycle after the check,
       ``scaler_core``'s geometry of an output frame at its take, the mode
       detector when the set arrives. TABLE_COMMIT bit 0 clears once the
       source side has taken the newest table
   * - CAPTURE_CONTROL.fixed
     - the read capture trainer (``mem_clk``), through a two-flop synchronizer
     - at the next training, which follows every ``mem_clk`` reset
   * - MEMTEST_CONTROL bit 0
     - the read capture trainer (``mem_clk``), through a two-flop
       synchronizer
     - when the trainer is idle, at the end of a tracking run or at the end
       of a training (Scaler specification, section SDRAM memory test)
   * - CONTROL.force_black
     - ``scaler_core`` when it samples the buffer manager
     - from the next output frame
   * - CONTROL.osd_enable, CONTROL.color_bypass, RULE_THRESHOLD, BLEND_MODE,
       OSD_*
     - ``scaler_core`` at each output line boundary
     - from the output line after the one being produced
   * - CLS_FLAT, CLS_EDGE, CLS_MID_MAX, CLS_TEXTURE_MAX
     - ``tile_classifier`` at the first pair of each source frame
     - from the next source frame, each stage with that frame's first pair
   * - CONTROL soft reset bits
     - ``clock_reset``, held four cycles
     - immediately, the bits read back 0
   * - ERROR
     - host port
     - a written 1 clears its bit in the same cycle

Writes to CHAR, FONT and LUT enter a queue of 512 writes and are committed to
the memories at output line boundaries, at most 16 at each boundary, while no
pixel of a line is drawn. A line boundary occurs every 11.33 us in production.
A read of these memories returns the committed contents. A write that finds
the queue full, or arrives while the ``core_clk`` domain is in reset, is
refused: it is not written and ERROR bit 6 is set. A memory read that cannot
be carried out for the same reason returns 0 and sets the same bit. A host
that keeps its writes within QUEUE_FREE is never refused.

CHAR, FONT and LUT hold their contents through every reset. They take the
values of the register map only at configuration, so after a reset the host
cannot rely on defaults there.

ERROR bit 7 (reset seen) is set by every reset of the host port, the memory
write queue or the OSD and color memories: RESET_N, a loss of lock of the
system PLL and a ``core_clk`` soft reset. Writes that were accepted and still
queued when such a reset came are then lost, and the bit is the only record
of it. It reads 1 after power-up and is cleared only by the host.

The panel timing registers, the three pattern registers and PWR_T1 to PWR_T4
are host copies. A write to them changes nothing on the panel until the
matching COMMIT bit is written.
The committed set then crosses as a whole, so no panel frame uses a mixed
set. While a commit is pending, writes to its copy and a second commit are
refused and set ERROR bit 6. A host reset loads the defaults into the copies
and commits them, so the panel returns to the default timing at its next
frame wrap.

After a host reset COMMIT reads 7 until the default sets have been applied.
Each set crosses by itself. The power delays are taken within 1 us, and the
panel timing at the next panel frame wrap. If RESET_N has reset the panel
timing too, it starts from the default set and applies it again at its first
frame wrap, and COMMIT bit 0 clears only then. The default taps (32 and 0)
are taken within 1 us without a link start, so the delay cells keep their
setting until the next link start sequence, which loads the defaults.

An access to an address that the map does not list is refused: a write is
ignored, a read returns 0, and ERROR bit 6 is set. Writes to read-only
registers are ignored without an error. A refused read sets ERROR bit 6 only
once the host has clocked in the first bit of the refused word. The port
fetches the word after the last one that a read takes, and that word never
sets the bit.

Events and counters
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ERROR bit
     - Set by
   * - 0 output underflow
     - an active panel cycle that found an output FIFO empty, except under a
       test pattern (PATTERN 1 to 6), which replaces the pixel of that cycle
   * - 1 input FIFO overflow
     - a source pair that found the input FIFO full
   * - 2 write FIFO overflow
     - a group of words that found the write data FIFO without room (the
       frame is then never completed)
   * - 3 source lost
     - each declared loss of a lock: a stop of ``src_clk``, stopped syncs,
       timing that leaves the mode, a frame end whose active lines are not
       the lock's, or a commit of the locked entry. A candidate that is
       dropped sets no bit
   * - 4 mode change
     - a lock that becomes proven in a mode other than that of the last
       proven lock
   * - 5 frame discarded
     - each frame discarded by rule 2 of the buffer exchange while the
       source is not unsupported: a frame cut short before its end while the
       watchdog held a lock (provisional ones included) at some cycle of it,
       or a frame end that fails rule 1, is not marked dropped, has its
       entry's generation and carries the code of the lock held during the
       frame or at its end
   * - 6 access refused
     - a memory write or read refused (queue full or ``core_clk`` in reset),
       a write to a host copy or a COMMIT bit while its commit is pending,
       COMMIT bit 2 while the panel is powered, an access to an unlisted
       address, TABLE_COMMIT bit 0 or a staged TABLE_* register while a
       check is under way
   * - 7 reset seen
     - RESET_N, a system PLL loss of lock, a ``core_clk`` soft reset
   * - 8 capture training failed
     - a read capture training that found no passing position, a byte lane
       without a passing window of the minimum width, a failing last test, or
       a lane or bit that passed nowhere (the frame store stays in reset and
       the training starts again unless a memory test is requested)
   * - 9 unsupported source
     - each entry to the unsupported state (Scaler specification, section
       Unsupported sources), once per change of the source
   * - 10 memory test finished
     - the end snapshot of each memory test, passed or failed, in the cycle
       in which MEMTEST_CONTROL bit 0 clears
   * - 11 table commit refused
     - each commit that the check refuses, in the cycle in which TABLE_COMMIT
       bit 1 and TABLE_REFUSED are set

FRAMES_IN counts completed frames, FRAMES_DROPPED completed frames replaced in
``latest`` before they were displayed, and FRAMES_REPEATED output frames that
repeated the frame before them. All three are 16-bit, wrap, and are cleared
only by the host reset. A read returns a value from one ``core_clk`` cycle.
STATUS reports values from other domains through synchronizers and lags them
by up to four cycles. LINE_CLOCKS, LINE_ACTIVE, FRAME_TOTAL and FRAME_LINES
are copied together from one ``src_clk`` register at the end of a source
line, so a read returns four values of the same moment, and all four read 0
from the detection of a ``src_clk`` stop until a line has been measured.

Bring-up procedure
------------------

A board is brought up through the host port alone, in the order of this
section: the host port and the image release, the panel and its four links
with a test pattern, the SDRAM with the memory test, the LVDS trim with the
trim pattern, then the timing table and a source. Each step needs only the
steps before it. The patterns are defined in Panel test patterns, and the memory test in
the Scaler specification, section SDRAM memory test.

After RESET_N
~~~~~~~~~~~~~

CONTROL resets to 0x0011 (output_enable and panel_power), so the panel is
powered with the default panel timing, power delays and LVDS taps once the
link start sequence has ended, without any write of the host. A board whose
panel takes the defaults needs steps 1 to 4 only. The host takes these
steps in order:

1. Read ID until it returns 0x5CA1, because a transaction that starts before
   PLL_UR has locked and the host reset has been released is ignored. Then
   read VERSION, which is 0x0103 for this release. Release 1.2 reads 0x0102
   and refuses the addresses that release 1.3 adds (0x000F and 0x0090 to
   0x009F) with ERROR bit 6. Release 1.1 reads 0x0100 and also refuses those
   that release 1.2 added (0x000D, 0x000E, 0x001A to 0x001C, 0x0056 to
   0x005D and 0x0080 to 0x008A).
2. Read ERROR, which holds 0x0080 (reset seen) and any event since the
   reset, and write the value read back to clear it. ERROR bit 7 set again
   later means RESET_N, a PLL_UR loss of lock or a ``core_clk`` soft reset.
   After RESET_N or a loss of lock every register holds its reset value and
   the host repeats this procedure, while a soft reset leaves the registers
   as they were.
3. Write IRQ_ENABLE with the ERROR bits that should pull IRQ_N low (bits
   11:0). While the SDRAM of a board fails its training, ERROR bit 8 is set
   again at every retry, so a host that brings up an untested board enables
   bit 8 only once the SDRAM has passed.
4. Wait until COMMIT reads 0. After the host reset it reads 7 until the
   default sets have been taken, and bit 0 clears only at the first panel
   frame wrap after the panel timing starts. A write to a host copy before
   then is refused with ERROR bit 6.
5. For a panel that needs other values, write CONTROL with 0x0001. This keeps
   output_enable and starts the power-down sequence if the panel has already
   been powered.
6. Write the panel timing (H_TOTAL to V_SYNC_END, eight words from 0x0010)
   and the power delays (PWR_T1 to PWR_T4, four words from 0x0040), then
   write COMMIT with 0x0003 and wait until bits 1:0 read 0. Bit 0 clears at
   the panel frame wrap that applies the timing, bit 1 once the power
   sequencer has taken the delays. A board with its own LVDS taps loads them
   at this point, as in step 4 of LVDS trim with the trim pattern.
7. Write CONTROL with 0x0011. The power sequencer raises ``panel_vdd_en``,
   enables the data after PWR_T1 and the backlight after PWR_T2 more (207 ms
   with the defaults), and STATUS bit 6 (panel_on) then reads 1.

A PLL_UR loss of lock resets the host port as RESET_N does, and the same
order applies after it, except that the panel stays powered through it.

Without a source and without a pattern the panel shows black with the link
running. STATUS then reads 1 in bit 4 (PLL_UR locked and the link running)
and bit 6, 1 in bits 5 and 7 once the SDRAM has been initialized and trained,
and 0 in bits 3:0, 14 and 15. LINE_CLOCKS, LINE_ACTIVE, FRAME_TOTAL,
FRAME_LINES and SOURCE_MODE read 0. TABLE_COMMIT reads 1, because the host
reset commits the empty table and the source side takes it only once a
``src_clk`` runs.

Lighting the panel with a pattern
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pattern needs neither a source nor a trained SDRAM, so the panel and its
links are checked before either. With COMMIT bit 0 reading 0:

1. Write PATTERN, PATTERN_FILL_RG and PATTERN_FILL_B as three words from
   0x001A, for example 1, 0xFF00 and 0x0000 for a red fill, or 5 for the link
   identification pattern and 6 for the border and grid with any fill.
2. Write COMMIT with 0x0001. The commit carries the host copy of the panel
   timing with the pattern, so that copy must hold the timing in use, as it
   does after a host reset or a commit of its own. COMMIT bit 0 reads 1 until
   the panel frame wrap that applies the set, within about one panel frame
   (16.7 ms), and the pattern is shown from the first pixel of the next panel
   frame.
3. Set CONTROL.panel_power if it is 0 (CONTROL 0x0011). The data pairs stay
   low until the power sequencer enables the data, PWR_T1 after
   ``panel_vdd_en`` rises.

The panel then shows the pattern, COMMIT reads 0 and STATUS bits 4 and 6
read 1. ERROR bit 0 is not set under a pattern, because an empty output FIFO
in a cycle whose pixel a pattern replaces raises no underflow. CONTROL bits
output_enable, force_black, osd_enable and color_bypass have no effect on a
pattern. In the link identification pattern a missing link removes one color
from every diagonal, and two swapped links move their pixels one place off
it. The pattern stays through a ``pnl_clk`` reset, a link start by COMMIT bit
2 and a PLL_UL relock. A host reset commits PATTERN 0 with the default
timing, so the host writes the pattern and commits it again after one.
PATTERN 0 committed by COMMIT bit 0 returns to the image. A source shown
under a pattern is written and counted as usual, so its image returns
without a relock, as given in Panel test patterns.

Running the memory test
~~~~~~~~~~~~~~~~~~~~~~~

After every ``mem_clk`` reset the SDRAM is initialized (about 200 us) and
then trained (about 145 us on a good board). On a good board
STATUS bits 5 (mem_ready) and 7 (capture_trained) then read 1. On a faulty
board the training fails, ERROR bit 8 is set, and the training starts again
until a memory test is requested. The test then runs at the setting that the
failed training chose. During the test and until a frame written after it
has completed, the panel is black unless it shows a pattern.

1. Write MEMTEST_CONTROL with 0x0001. Bit 0 reads 1 from this write until
   the report has arrived. A second write while it reads 1 is refused with
   ERROR bit 6 and does not change the test under way. The test starts once
   a training or a tracking run under way has ended.
2. While the test runs, STATUS bit 15 and MEMTEST_STATUS bit 2 read 1 and
   ``mem_ready`` is low, so every buffer is invalid and the frame of a source
   being written is discarded (ERROR bit 5). The test itself takes about
   4,000 ``mem_clk`` cycles (32 us).
3. Wait until MEMTEST_CONTROL bit 0 reads 0, or for ERROR bit 10 through
   IRQ_N with IRQ_ENABLE bit 10 set. The end of the test sets ERROR bit 10 and
   clears MEMTEST_CONTROL bit 0 in the same ``core_clk`` cycle, so the whole
   report can be read from then on. MEMTEST_STATUS bit 0 (done) alone is no
   sign of the end, because the report registers keep the previous report,
   done included, until the new test has started.
4. Read the report as ten words from 0x0081: MEMTEST_STATUS, MEMTEST_DQ0 to
   MEMTEST_DQ5, MEMTEST_ADDRESS, MEMTEST_FAIL_ROW and MEMTEST_FAIL_COLUMN.
   Write 0x0400 to ERROR to clear bit 10.
5. Read CAPTURE_LANE_FAIL at 0x0056, and CAPTURE_BIT_FAIL0 to
   CAPTURE_BIT_FAIL5 as six words from 0x0058. They are read apart, because
   0x0057 is not in the map and a read across it sets ERROR bit 6. They hold
   the marks of the last training that ended, which is the training before
   the test until the training after the test replaces them.

After the report the controller trains again. On a good board ``mem_ready``
rises after that training and normal operation resumes, and on a faulty one
the training fails and retries until the next request. A ``mem_clk`` reset
during the test makes the test run again from its first step after the
training that follows the reset, and the report and ERROR bit 10 come once,
at the end of that run. RESET_N and a PLL_UR loss of lock cancel the request,
so the host requests the test again after them.

The test passes when MEMTEST_STATUS bits 1:0 (pass and done) read 3 and both
masks are 0. A failing report is read as in the table, where ``n`` is the
device (``sdram_dq[16n+15:16n]``, byte lanes ``2n`` and ``2n+1``). The
faults of the SDRAM model of the testbench and their reports are listed in
the Scaler specification, section SDRAM memory test.

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - Report
     - Board fault
   * - bit ``b`` of MEMTEST_DQ ``n`` set, the same bit of CAPTURE_BIT_FAIL
       ``n`` and bit ``2n + b/8`` of CAPTURE_LANE_FAIL set
     - DQ bit ``16n + b`` stuck at 0 or 1
   * - bits ``b`` and ``b + 1`` of MEMTEST_DQ ``n`` set, both marked in
       CAPTURE_BIT_FAIL ``n`` with their lanes
     - DQ bits ``16n + b`` and ``16n + b + 1`` shorted to each other
   * - MEMTEST_DQ ``n`` and CAPTURE_BIT_FAIL ``n`` read 0xFFFF, lanes ``2n``
       and ``2n + 1`` marked
     - device ``n`` does not answer
   * - bit ``p`` of MEMTEST_ADDRESS set (A0 to A12, 13 BA0, 14 BA1), every
       MEMTEST_DQ 0
     - address or bank pin ``p`` open or stuck at 1 at one device or more.
       The report does not name the device
   * - two bits of MEMTEST_ADDRESS set, every MEMTEST_DQ 0
     - the two pins shorted to each other, or two faults

MEMTEST_STATUS bit 3 is set whenever the training before the test failed,
which a stuck or shorted DQ bit and a device that does not answer cause. An
open A0, A1, A4, A5 or A10 also changes how its device answers, because these
pins carry the burst length and CAS latency of the mode register and the
precharge of all banks, so its report is not limited to the pin and can show
DQ bits of that device and a failed training. MEMTEST_FAIL_ROW and
MEMTEST_FAIL_COLUMN give the bank, row and column of the first failing read,
and MEMTEST_FAIL_COLUMN bit 15 says that one was recorded. Every read of
steps 1 and 3 of the test is at bank 0, row 0, column 0, so every fault of
the table gives that address. Any other address comes from step 4, which
reads each single-bit address itself.

LVDS trim with the trim pattern
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Under the trim pattern (PATTERN 4) every data pair of every link sends
1010101 and 0101010 in its slot order on alternate link clocks of the active
line, so each pair changes in every bit slot and its data eye at the panel
receiver can be measured against the link clock. The values are worked out
as in LVDS skew trim. The taps are loaded only with the panel unpowered,
while the measurement needs it powered, so each pass powers the panel down
and up once.

1. Write PATTERN with 4 and COMMIT with 0x0001, and power the panel (CONTROL
   0x0011). The data pairs change only once the power sequencer has enabled
   the data.
2. On each link, at the input pins of the panel receiver, measure the offset
   ``s`` of the data transitions from their ideal position against the link
   clock, in the active part of a line. The blanking link clocks carry their
   usual words, and the DE, HS and VS slots alternate with the data bits, so
   what the panel displays is not defined and says nothing about the trim.
   Work out the new LVDS_DATA_TAPS and LVDS_CLOCK_TAPS from the four links'
   values as in steps 2 and 3 of LVDS skew trim.
3. Write CONTROL with 0x0001 and wait PWR_T3 + PWR_T4 and 1 ms more (213 ms
   with the defaults). STATUS bit 6 falls when the backlight goes off, at the
   start of that time.
4. Clear ERROR bit 6, write LVDS_DATA_TAPS and LVDS_CLOCK_TAPS as two words
   from 0x0018, then write COMMIT with 0x0004. COMMIT bit 2 reads 1 until the
   link runs again, within 20 us while PLL_UL stays locked, and STATUS bit 4
   reads 0 for about 10 us meanwhile. If ERROR bit 6 is set after the write,
   the commit was refused because the panel was still powered, and it is
   repeated later. The committed pattern is shown again after the link
   start.
5. Write CONTROL with 0x0011 and measure again once the data are enabled.
   A second pass removes the error of the assumed tap size of 25 ps.
6. Write PATTERN with 0 and COMMIT with 0x0001 to return to the image.

A host reset returns the pair to 32 and 0 (LVDS skew trim), so the host keeps
the board's pair and loads it again after every host reset, with steps 5 and
6 of After RESET_N.

Loading the timing table
~~~~~~~~~~~~~~~~~~~~~~~~

After every host reset the table is empty, so the host loads the timings of
its own list before it enables the source. For each entry:

1. Write 14 words from 0x0090: TABLE_INDEX, the four timing fields,
   TABLE_FLAGS with bit 0 set, the two steps, the window and the border
   color (Source timing table).
2. Write TABLE_COMMIT with 0x0001, then read two words from 0x009E,
   TABLE_COMMIT and TABLE_REFUSED. TABLE_COMMIT bit 1 at 0 means the entry
   was accepted, and TABLE_REFUSED then reads 0.
3. If TABLE_COMMIT bit 1 reads 1, the entry was refused and no entry has
   changed. TABLE_REFUSED gives one bit for each reason (Source timing
   table). Write 0x0800 to ERROR to clear bit 11, correct the staged fields
   that the reasons name and write TABLE_COMMIT with 0x0001 again, since
   the other staged fields keep their values.

Each entry takes about 42 us over SPI at 6.5 MHz (a write of 15 words and
one of two for the commit), and about 50 us with the read of step 2. The
host does not wait for TABLE_COMMIT bit 0 between entries, because commits
that meet a transfer under way coalesce, and without a source clock the bit
stays 1. Once the source runs, bit 0 clears within about 1 us of the last
commit. A host that writes an entry again while its timing is shown causes
one loss of the source (Source timing table), so it changes a shown entry
only when it means to.

With the table loaded and the source running, the host reads SOURCE_MODE
(0x000F) to see which mode shows the source:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - SOURCE_MODE, STATUS
     - Meaning
   * - ``4 + e``, STATUS bit 0 at 1 and bits 2:1 at 0
     - entry ``e`` holds a lock that a frame end has proven, and its frames
       are shown in the entry's window
   * - 1 to 3, STATUS bits 2:1 the same code
     - a built-in mode shows the source. An enabled entry that the source
       matches as well comes first in table order, so it takes the source at
       the next relock, not while this lock holds (Scaler specification,
       section Mode detection)
   * - 0, STATUS bit 14 at 1
     - the source matches no built-in mode and no enabled entry, and ERROR
       bit 9 has been set once (From an unsupported source to a picture)
   * - 0, STATUS bits 0 and 14 at 0
     - no lock has been proven yet, or no source runs

The code reads 0 until a frame end has proven the lock. A frame is opened
at a VS and decided at the next, so that takes up to two source frames
after the source starts or after the entry's commit reached the source
side.

From an unsupported source to a picture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A source that matches no mode and no entry is reported once, as in the
Scaler specification, section Unsupported sources. The host then adds an
entry for it:

1. ERROR bit 9 is set, through IRQ_N when IRQ_ENABLE bit 9 is set, and
   STATUS bit 14 reads 1. This happens two frame intervals after the source
   started or changed (33.3 ms at 60 Hz).
2. Read seven words from 0x0009: LINE_CLOCKS, FRAME_LINES, QUEUE_FREE,
   COMMIT, LINE_ACTIVE, FRAME_TOTAL and SOURCE_MODE. The four measurements
   are copied together at a line end, so they describe one moment of the
   source. Write 0x0200 to ERROR to clear bit 9.
3. Compute the entry. The timing fields are the four measurements, and the
   pairs flag is the receiver's setting. The source is
   ``Ws = 2 x LINE_ACTIVE`` pixels wide with pairs and ``Hs = FRAME_LINES``
   lines high. A window that keeps the source's aspect is
   ``TABLE_HEIGHT = 1440`` and ``TABLE_WIDTH = 4 floor(1440 Ws / (4 Hs))``
   when that is at most 2560, otherwise ``TABLE_WIDTH = 2560`` and
   ``TABLE_HEIGHT = round(2560 Hs / Ws)``. It is centred by
   ``TABLE_LEFT = 4 floor((2560 - TABLE_WIDTH) / 8)`` and
   ``TABLE_TOP = floor((1440 - TABLE_HEIGHT) / 2)``, and the steps are
   ``floor(65536 Ws / TABLE_WIDTH)`` and ``floor(65536 Hs / TABLE_HEIGHT)``.
   The host checks the rates of the range against the pixel clock or the
   vertical rate that the receiver reports. The host reference in
   ``model/table.py`` does the same.
4. Load the entry as in Loading the timing table, into a free index or
   over the entry that the host replaces.
5. Read SOURCE_MODE until it reads ``4 + TABLE_INDEX``, or wait for STATUS
   bit 0. The entry is a candidate from the source's next blanking line, a
   frame is opened at the next VS and decided at the VS after it, and the
   panel shows it from the next take. The picture is therefore on the panel
   at most two source frames and 17.1 ms after the commit (50.5 ms at
   60 Hz). STATUS bit 14 falls when the first frame completes, and no
   ERROR bit is set on the way.

For 1280x1024 at 60 Hz sent as pairs the measurements are 844, 640, 1066 and
1024, so ``Ws x Hs`` is 1280 x 1024. The entry is TABLE_LINE_TOTAL 844,
TABLE_LINE_ACTIVE 640, TABLE_FRAME_TOTAL 1066, TABLE_FRAME_ACTIVE 1024,
TABLE_FLAGS 3, both steps 46603 (0xB60B), TABLE_LEFT 380, TABLE_TOP 0,
TABLE_WIDTH 1800 and TABLE_HEIGHT 1440, with the border of the host's choice.
The last column check gives ``46603 x 3599 = 167,724,197`` against
``131072 x 1280 = 167,772,160`` and the last line
``46603 x 2879 = 134,170,037`` against ``134,217,728``, so the commit is
accepted.

Where requests meet
-------------------

The outcome is fixed wherever two requests can meet on one address or
resource, except where the table states that the order is free. In those
cases every order gives a correct result and a testbench must accept all of
them.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - host write to a register in the cycle in which its unit takes it
     - the unit takes the old value, and the new one at its next boundary
   * - host writes to several panel timing registers, then COMMIT bit 0
     - the whole set takes effect at one panel frame wrap. No frame uses a
       mixed set
   * - host write to H_*, V_*, PATTERN* or PWR_T*, or a COMMIT bit, while
       that commit is pending
     - refused, ERROR bit 6. The pending set is applied unchanged
   * - host writes to PATTERN, PATTERN_FILL_RG or PATTERN_FILL_B and to
       panel timing registers, then COMMIT bit 0
     - one set: the pattern, its fill color and the timing take effect at one
       panel frame wrap. A pattern cannot be committed apart from the
       timing, so a commit made for either carries the host copies of both
   * - COMMIT bit 0 with a new pattern while a link start sequence runs
       (COMMIT bit 2 pending) or PLL_UL is unlocked
     - the commit stays pending while ``pnl_clk`` is stopped or in reset.
       The new pattern is applied at the first frame wrap after the restart,
       which follows the wait of up to 32 lines of Panel timing, and COMMIT
       bit 0 clears then. Without a new commit the pattern committed before
       the restart is shown again from the first panel frame after it
   * - PATTERN changed (on, off or to another pattern) while a source runs
       and frames are shown
     - the change takes effect at a panel frame wrap, so no frame mixes two
       selections. The output FIFOs are read as before, so the buffer rule,
       the frame counters and the core go on unchanged, and nothing
       underflows or resynchronizes. A pattern switched off shows, from the
       next frame, the output frame that the core chose by rule 3 at that
       frame start
   * - ``pnl_clk`` reset while a timing commit is pending, or at any time
     - ``panel_out`` asks for the committed set again after leaving reset and
       starts from it. A pending commit is applied at the first frame wrap
       after the reset, and COMMIT bit 0 clears only then
   * - COMMIT bit 2 while CONTROL.panel_power is 1 or ``panel_vdd_en`` is
       high
     - refused, ERROR bit 6. Nothing is committed and the link keeps running
   * - write to LVDS_DATA_TAPS or LVDS_CLOCK_TAPS while COMMIT bit 2 is
       pending
     - refused, ERROR bit 6. The sequence under way loads the committed pair
   * - COMMIT bit 2 while PLL_UL is unlocked
     - the committed pair is loaded by the start sequence that follows the
       relock, and bit 2 clears once the link runs
   * - CONTROL.panel_power set to 1 while COMMIT bit 2 is pending
     - the power sequence starts at once. The link start sequence ends within
       10 us, before the data enable that follows PWR_T1, and the panel sees
       the same start as after a PLL_UL relock
   * - COMMIT bit 0 while a link start sequence runs
     - the timing commit stays pending while ``pnl_clk`` is in reset and is
       applied at the first frame wrap after it
   * - COMMIT bit 1 while the power sequence is running
     - the delays under way finish with the old values, later ones use the
       new set
   * - ERROR event in the cycle of a write that clears its bit
     - the bit stays set
   * - write that clears ERROR bit 7 while the ``core_clk`` domain is in
       reset
     - the bit stays set, because the reset sets it in every cycle
   * - COMMIT written with both bits set while one commit is pending
     - the other set is committed, and the pending one is refused and sets
       ERROR bit 6
   * - CONTROL soft reset bit written while its domain is still in reset
     - the hold restarts, so the domain leaves reset after the later write
   * - two queued writes to one CHAR, FONT or LUT address
     - committed in the order written, so the later value remains
   * - host write to CHAR, FONT or LUT while a line is drawn
     - the write waits in the queue for the next line boundary, so a line
       never mixes old and new entries. A frame may show old entries above
       and new ones below the line where the write was committed
   * - host read of CHAR, FONT or LUT after a write to the same address
     - the read returns the old value until the write has been committed at
       a line boundary (up to 11.33 us, longer if more than 16 writes are
       queued)
   * - host read of CHAR, FONT or LUT in the cycle of a committed write
     - the read waits one cycle and returns the new value
   * - memory write that finds the queue full
     - refused, ERROR bit 6. QUEUE_FREE reads 0 meanwhile
   * - any SPI access during a soft reset of ``src_clk``, ``mem_clk`` or
       ``pnl_clk``, or with PLL_UL unlocked
     - carried out normally, because the host port and the register file are
       reset only by RESET_N and a loss of lock of the system PLL. A setting
       written meanwhile is taken after the domain leaves reset. A timing
       commit stays pending until the first frame wrap after the panel
       timing runs again
   * - SPI access to CHAR, FONT or LUT during a soft reset of ``core_clk``
     - writes are refused and reads return 0, both setting ERROR bit 6,
       because the queue and the memory read path are in reset. Writes still
       queued when the reset came are lost and ERROR bit 7 is set. Register
       accesses are carried out normally
   * - memory access in the first cycle after a ``core_clk`` reset ends
     - carried out normally
   * - SPI transaction across RESET_N or a system PLL unlock
     - ignored from the reset to the next rise of CS_N
   * - host reset while a commit is crossing
     - the transfer under way completes, and the defaults follow by a second
       transfer. The COMMIT bit reads 1 until the defaults are applied
   * - host reset while COMMIT bit 2 is pending
     - the link start sequence under way runs with the committed pair, and
       the default pair follows by a second transfer without a link start
   * - source frame completion and output frame start in one cycle
     - the output frame start is applied first, so the completed frame is
       shown from the next output frame start, and the writer continues in
       the buffer that was on display
   * - source frame start and the last completion condition in one cycle
     - the frame start wins and the frame is discarded
   * - a source line whose total lies in the window of one mode while its
       active clocks differ from that mode's
     - the line does not match the mode exactly. A candidate is dropped, and
       a lock is lost (ERROR bit 3)
   * - candidates without a lock while the source changes its timing (to any
       mode or entry, at any point of a frame)
     - the candidates are dropped or replaced without an ERROR bit. The
       frame being written is discarded silently, and the modes of the new
       timing become candidates at its first blanking line. ERROR bit 4 is
       set when the new lock is proven if its code differs from that of the
       last proven lock
   * - ``src_clk`` stops while candidates are held and no lock
     - the watchdog resets the ``src_clk`` domain as for a loss, without
       ERROR bit 3. The frame being written is discarded without ERROR bit
       5. The measurements read 0 and the unsupported state clears
   * - ``src_clk`` of an unsupported source stops
     - the ``src_clk`` domain is reset, STATUS bit 14 falls within six
       ``core_clk`` cycles of the reset, and LINE_CLOCKS, LINE_ACTIVE,
       FRAME_TOTAL and FRAME_LINES read 0. No ERROR bit is set. A source
       that then arrives, unsupported as well and of the same line total,
       sets ERROR bit 9 again after two frame intervals
   * - mode change of a proven lock between any two of modes 1, 2 and 3, at
       any point of a frame
     - a loss followed by a relock in the new mode. The frame under way is
       discarded, and each buffer is scaled with the mode it was written in
   * - mode 3 matched, or a change to or from mode 3, while an output frame
       is under way
     - the output frame keeps its step, source geometry and lane group
       sequence. These are taken from the mode stored with the buffer that
       rule 3 puts on display, two cycles after each output frame start, and
       every output line starts with an even group (window shift 2, lane
       offsets 0, 0, 1, 2 in mode 3). A mode-3 frame is first shown at the
       first output frame start after it has completed
   * - mode 3 matched by the detector (the mode code changes from 0 to 3,
       both bits at once)
     - the watchdog takes mode 3 once four consecutive synchronized samples
       of the code are equal, so it never takes mode 1 or 2 on the way, and
       no loss or ERROR bit results. The mode is taken within six ``core_clk``
       cycles of the first nonzero sample, three cycles later than a single
       sample would take it
   * - a source with the CVT reduced-blanking timing of 1600x900, or a change
       between it and the DMT timing
     - matched, written and shown as mode 3, because its total of 880 clocks
       lies in the window of 868 to 932. The limits stay those of the DMT
       totals. A change between the two timings is no mode change while every
       line stays in the window and ``src_clk`` never stops for 32 ``core_clk``
       cycles. The frame under way then completes if it has 900 active lines
       and is discarded otherwise (ERROR bit 5)
   * - a source whose blanking lines have a total in the window of a mode
       while its active lines do not match that mode
     - the mode becomes a candidate in every vertical blanking interval and
       is dropped at the first active line, so the frame begun at the VS is
       discarded silently. The source is unsupported from the end of its
       second frame interval: ERROR bit 9 is set once, STATUS bit 14 is set,
       no other ERROR bit is set, and the panel stays black
   * - a source whose lines match a mode exactly but whose frames exceed the
       frame limit or end with other active lines
     - the detector holds a provisional lock from the second exact line,
       which ends quietly at the limit or at the VS without a code, and the
       frame is discarded silently. STATUS bits 2:0 and SOURCE_MODE read 0
       throughout, because no frame end proves the lock, and the source is
       found unsupported (ERROR bit 9 once, STATUS bit 14)
   * - a source whose line agrees with a built-in mode and an entry at once
       (1366x768 as pairs with an entry for it, in the window of mode 3)
     - both are candidates at the blanking line, provided their packing is
       the same as that of the first in table order. The first active line
       drops the one whose active clocks differ, or, when both match every
       line (1600x1200 with reduced blanking and mode 3), the frame end
       decides by the active lines, under the larger frame limit of the two.
       No ERROR bit is set on the way
   * - two enabled entries with the same line total and different packing
     - the entry later in table order is dropped at every blanking line, so
       only the first can be matched
   * - a source mode change or loss during a timing commit or a link restart
       (COMMIT bit 0 or 2)
     - they do not interact, and their order is free. The commit is applied
       at its frame wrap, and the link start sequence loads the committed
       taps and ends. The output frame that the restart begins is black when
       a loss has come since the output frame start before it or the source
       is still lost
   * - frame-store flush (``mem_clk`` reset) during a source or output frame
       of mode 3
     - as in modes 1 and 2. The frame being written is discarded (ERROR bit
       5), every buffer becomes invalid at once, and the panel is black from
       the next output frame start until a frame written after ``mem_ready``
       rises has completed. The output frame under way shows at most the
       lines whose source rows were already fetched, and black after them
   * - host write to CLS_*, RULE_THRESHOLD, BLEND_MODE, OSD_*, CHAR, FONT,
       LUT or the panel timing while mode 3 runs
     - no register has a value per mode, so each write takes effect at the
       same boundary as in modes 1 and 2 (When registers take effect). The
       limits of the 4-line last tile row are scaled from the CLS_MID_MAX and
       CLS_TEXTURE_MAX taken at the start of that source frame
   * - loss, mode change or frame-store flush in the same cycle as a
       completion or an output frame start
     - the loss or flush wins: the frame is discarded and the output frame is
       black
   * - completion and loss in consecutive cycles, either order
     - the order is free: either the frame is discarded, or it completes and
       the loss then clears ``latest``. In both cases the next output frame
       is black
   * - read and write runs for lines in the same SDRAM bank
     - runs never overlap. The bank is precharged and reactivated between
       them, after write recovery, and the choice is the one of the
       Specification, section Read path and arbitration. The order of a read
       run and a write run that do not touch the same row is free
   * - read of a buffer line that is being written
     - cannot occur: the buffer exchange never gives the displayed buffer to
       the writer
   * - refresh due during a run
     - the refresh waits for the end of the run, at most 64 words
   * - frame-store flush while read words are in flight
     - words of the old epoch are dropped at the read port and never reach
       the line fetch
   * - capture tracking due while a read line is pending
     - tracking waits until no line is pending. A capture phase or tap
       setting changes only between read runs, never with read data in
       flight
   * - memory test requested during a read capture training (after
       initialization, after a ``mem_clk`` reset, or started by tracking)
     - the training runs to its end and then hands over to the test without
       raising ``capture_trained``. A failing training stops retrying, keeps
       the setting it chose and sets ERROR bit 8 once, and the test reports
       MEMTEST_STATUS bit 3
   * - memory test requested while a tracking run is under way
     - the test starts at the end of the run, with no tap or phase change in
       between
   * - memory test requested during a frame-store flush (core or ``mem_clk``
       reset)
     - the request is held. After a ``mem_clk`` reset the test starts at the
       end of the training that follows initialization. A core flush
       completes during the test, and ``mem_ready`` rises only after the
       training that follows the test
   * - memory test requested while a source is shown
     - the ports close at the test start as in a frame-store flush. The frame
       being written is discarded (ERROR bit 5), every buffer becomes invalid,
       and the panel is black from the next output frame start until a frame
       written after ``mem_ready`` rises again has completed. Output frames
       go on, and no tracking run starts
   * - MEMTEST_CONTROL bit 0 written while it reads 1 (test pending or
       running)
     - refused, ERROR bit 6. The test under way runs unchanged and reports
       once
   * - MEMTEST_CONTROL bit 0 written in the cycle in which the end snapshot
       clears it
     - refused, ERROR bit 6, because the bit still reads 1 in that cycle. A
       write in any later cycle is a new request
   * - ``mem_clk`` reset during a memory test
     - the test stops. After initialization and training it runs again from
       its first step, MEMTEST_CONTROL bit 0 reads 1 throughout, and ERROR bit
       10 is set once, at the end of the new run
   * - ``core_clk`` reset during a memory test
     - the test runs on and reports normally. MEMTEST_CONTROL and the report
       are not reset by it
   * - MEMTEST_* read while the end snapshot crosses
     - each register returns its value from the old or from the new
       snapshot. One SPI read of several registers can mix the two, so a
       host reads the report once MEMTEST_CONTROL bit 0 reads 0, which it does
       from the cycle after the new snapshot is taken
   * - TABLE_COMMIT bit 0 for the entry that is locked
     - one loss when the set arrives, under 1 us later: ERROR bit 3 once,
       SOURCE_MODE and STATUS bit 0 at 0, black from the first output frame
       that starts after the loss (within 17.0 ms of the commit, inside two
       panel frames), and a relock under the new contents within three
       stable source frames, in the same code and so without ERROR bit 4
   * - TABLE_COMMIT bit 0 for another entry while a mode is shown
     - the mode shown goes on without a loss, and no ERROR bit is set. A
       frame of the changed entry still in flight completes no buffer and is
       discarded without ERROR bit 5
   * - TABLE_COMMIT bit 0 for an entry that is a candidate of the frame being
       written, with no proven lock
     - the whole candidate set is dropped when the set arrives, a
       provisional lock included, without an event, and the search starts
       again. The frame ends marked dropped and its frame interval fails, so
       a source whose interval before it failed too becomes unsupported
       (ERROR bit 9) until its next frame completes
   * - TABLE_COMMIT bit 0 during a frame-store flush or a memory test
     - they do not interact. The check and the crossing run in the host and
       source domains, and frames are discarded while ``mem_ready`` is low
       as they would be anyway. A commit of the locked entry is a loss as
       above. After the flush or test the source is shown under the newest
       table
   * - TABLE_COMMIT bit 0 while the transfer of an earlier commit is under
       way (TABLE_COMMIT bit 0 reads 1)
     - the commit is checked and, if accepted, written to its entry with its
       generation incremented. The commits coalesce: the next transfer
       carries the newest table, and the source side may never see the
       intermediate one. Bit 0 reads 1 until the newest table has been
       taken
   * - TABLE_COMMIT bit 0 while the check of the commit before is under way
     - refused, ERROR bit 6, and the check under way goes on unchanged. At
       the SPI limits a second word cannot arrive within the 16 cycles of a
       check

   * - TABLE_COMMIT bit 0 while ``src_clk`` is stopped or its domain is in
       reset
     - checked and written at once, so the buffer manager and the core use
       it. The source side takes the table when its receiver runs again,
       which asks for it after the reset, and bit 0 reads 1 until then
   * - commit of the shown entry in the cycle of a take
     - the order is free. The take finds the old generation and shows the
       frame, or the new one and shows the frame black. In both cases the
       loss that follows makes the next output frame black
   * - source timing change in the same frame as a commit
     - the order is free. A locked source is lost once (ERROR bit 3),
       whether by the change or by a commit of its entry, and a second cause
       during the same fault raises no second event. The new timing becomes
       a candidate at its first blanking line after the set has arrived. The
       relock within three stable source frames holds for a timing whose
       entry was committed before its first stable VS, and a later commit
       delays it to the frame that follows the commit
   * - host reset while the table crosses
     - the transfer under way completes, and the empty table of the reset
       follows by a second transfer, so the source side loses a lock of an
       entry. RESET_N and a PLL_UR loss of lock reset the ``src_clk`` domain
       as well, so the source relocks only in a built-in mode until the host
       loads the table again
