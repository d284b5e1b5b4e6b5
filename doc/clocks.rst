Clocks and resets
=================

The scaler has three clock sources: the receiver's pixel clock, a 25 MHz
system oscillator and a 30 MHz panel oscillator. The system oscillator feeds
the core and the SDRAM controller through one PLL, and the panel oscillator
feeds the LVDS links through the other, so the panel never depends on the
source or on the system PLL. The system oscillator also clocks the panel
power sequencer directly, so that the panel is powered down in sequence
after a loss of either PLL. All design clocks are treated as unrelated,
and every signal between them passes one of the crossings listed below.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Origin
     - Contents
   * - ``src_clk``
     - 74.25 MHz, 54.0 MHz in mode 3 (48.875 MHz in its reduced-blanking
       variant), 10 to 82.5 MHz for a table entry, up to 82.5 MHz for
       unsupported sources, constrained at 82.5 MHz
     - 13.47 ns (18.52 ns, 20.46 ns), 12.12 ns at 82.5 MHz, 100 ns at
       10 MHz
     - receiver pixel clock on PCLKT6_0, primary network
     - input registers, sync decode, pairing, mode detector, input FIFO
       write side
   * - ``core_clk``
     - 75 MHz
     - 13.33 ns
     - PLL_UR CLKOP
     - watchdog, classifier, tile maps, buffer manager, write and read
       ports, scaler core, host port, registers
   * - ``mem_clk``
     - 125 MHz
     - 8.00 ns
     - PLL_UR CLKOS
     - SDRAM controller and its I/O registers, forwarded SDRAM clocks,
       capture trainer
   * - ``capture_clk``
     - 125 MHz
     - 8.00 ns
     - PLL_UR CLKOS2, phase stepped at run time (PHASESEL 01)
     - DQ input registers, write side of the retiming ring
   * - ``link_eclk``
     - 210 MHz
     - 4.76 ns
     - PLL_UL CLKOP through the left ECLKBRIDGECS and the bridge ECLKSYNCB
     - ECLK1 of banks 7 and 2, every ODDR71B, the CLKDIVF
   * - ``pnl_clk``
     - 60 MHz
     - 16.67 ns
     - CLKDIVF of ``link_eclk``, divide by 3.5
     - panel timing, output FIFO read side, serializer parallel side
   * - ``osc_sys``
     - 25 MHz
     - 40.0 ns
     - PCLKT2_0, primary network
     - PLL_UR reference, panel power sequencer
   * - ``osc_panel``
     - 30 MHz
     - 33.3 ns
     - PCLKT7_0, primary network
     - PLL_UL reference, link start sequencer

The frequency of every clock except ``capture_clk`` is constrained in the
LPF. ``src_clk`` is constrained at 82.5 MHz, the highest pair clock of a
165 MHz receiver (assumed), because an unsupported source such as 1600x1200
at 60 Hz (81.0 MHz as pairs) must still be measured. The same figure ends
the range of a table entry (Scaler specification, section Timing table), so
a listed timing needs no constraint of its own. That covers the 74.25
MHz of modes 1 and 2 and the slower clocks of mode 3, and nextpnr derives the 125 MHz of ``capture_clk`` from the PLL settings. ``core_clk`` and ``mem_clk`` are constrained as unrelated although they share
a VCO, so no path between them is timed.

PLL settings
~~~~~~~~~~~~

Both PLLs use internal feedback from CLKOP, so ``CLKOP = f_in x CLKFB_DIV /
CLKI_DIV`` and ``VCO = CLKOP x CLKOP_DIV``. A CPHASE of ``DIV - 1`` gives zero
phase.

.. list-table::
   :header-rows: 1

   * - PLL
     - Reference
     - CLKI_DIV
     - PFD
     - CLKFB_DIV
     - CLKOP
     - VCO
     - CLKOS
   * - PLL_UR
     - 25 MHz
     - 1
     - 25 MHz
     - 3
     - 25 x 3 = 75 MHz, DIV 10, CPHASE 9
     - 75 x 10 = 750 MHz
     - 750 / 6 = 125 MHz, DIV 6, CPHASE 5, and CLKOS2 the same
   * - PLL_UL
     - 30 MHz
     - 1
     - 30 MHz
     - 7
     - 30 x 7 = 210 MHz, DIV 3, CPHASE 2
     - 210 x 3 = 630 MHz
     -

Both VCOs lie inside the data sheet's range of 400 to 800 MHz. ``pnl_clk`` is
210 / 3.5 = 60 MHz, and the serial rate is 7 x 60 = 420 Mb/s, two bits per
``link_eclk`` period. The panel frame of 680 x 1470 link clocks lasts
999,600 / 60 MHz = 16.660 ms (60.02 Hz). Against a 60.000 Hz source the panel is 0.04% faster
and repeats a frame about every 2,500 frames (42 s), and against a 59.94 Hz
source about every 700 frames (12 s).

Link start
~~~~~~~~~~

Every ODDR71B takes its word position from the edge clock edge on which it
leaves reset, so all twenty and the CLKDIVF must leave reset on the same edge.
A sequencer in ``osc_panel``, which runs while PLL_UL does not, waits for
1024 cycles of lock (34 us), stops the edge clock with the ECLKSYNCB STOP
input, asserts ``link_rst`` 8 cycles later (it is already asserted after
configuration and after a loss of lock), loads the output delay cells,
releases ``link_rst``, and restarts the edge clock 8 cycles after that.
``link_rst`` and STOP are therefore asynchronous to ``link_eclk`` but are
released only while it is stopped, so they need no timing.

The PLL_UL lock is taken in ``osc_sys`` (``clock_reset.link_sys_sync``),
because the usual cause of a loss is a stopped ``osc_panel``, which would
leave a sequencer in that clock unable to see it. Within three ``osc_sys`` cycles
after the lock falls, ``link_lost`` asserts STOP, ``link_rst`` and
``pnl_rst`` and drops ``link_ready``, whether ``osc_panel`` runs or not.
``link_lost`` returns the sequencer to its first step once ``osc_panel``
runs, and stays up until the lock is back and ``link_running`` is seen low
in ``osc_sys``, so every loss passes through a full start sequence. The
edge clock then runs with ``link_rst`` held until the sequencer's stop
step.

Every pair passes a DELAYF between its ODDR71B and the pad, configured to 0
taps. The load (``link_trim``) holds LOADN low for one ``osc_panel`` cycle,
which returns every cell to 0 taps, and then gives one MOVE pulse, one cycle
high and one low, per tap, the data cells and the clock cells side by side.
A load of ``n`` taps takes ``2n + 3`` cycles, at most 257 (8.6 us). The cells
take the pair that last crossed from the host port (LVDS_DATA_TAPS and
LVDS_CLOCK_TAPS, 32 and 0 after configuration), and a pair that arrives
during a load waits for its end. LOADN and MOVE change only while the edge
clock is stopped and the serializers are in reset, so no bit leaves through a
cell whose delay is changing.

COMMIT bit 2 sends the pair with a restart bit. From the running state the
sequencer then goes straight to the stop step: ``link_running`` falls, which
resets ``pnl_clk``, and the stop, ``link_rst``, load, release and restart
follow as above, in at most 282 cycles (9.4 us). The acknowledge that clears
COMMIT bit 2 is sent once ``link_running`` has risen after a load of that
pair. The pair that a host reset sends has no restart bit, so it is stored
and acknowledged at once and reaches the cells at the next start.

The panel power sequencer takes ``link_ready`` from ``clock_reset`` in
place of the PLL_UL lock. It is an ``osc_sys`` register, high while
``link_running`` is seen in ``osc_sys``, the lock is held and ``link_lost``
is low. A power-up after configuration, RESET_N or a PLL_UL relock
therefore raises VDD only once the delay cells are loaded and the
serializers run, so the load never shortens PWR_T1. The sequence that
follows is given in the Specification, section Resets.

nextpnr reports no figure for ``link_eclk``, because no input in its model is
clocked by an edge clock. The ECLKSYNCB, the CLKDIVF and the ECLK inputs of
the ODDR71B are joined by dedicated edge clock wiring, and the serial side of
each ODDR71B lies inside the I/O cell, so neither has a fabric path to time.
The phase of ``pnl_clk`` against ``link_eclk`` is set by the start sequence
above, which releases the divider and every ODDR71B on one edge. The
parallel inputs (D0 to D6, sampled on SCLK, that is ``pnl_clk``) are fabric
paths. nextpnr times them in its ``pnl_clk`` analysis with its own setup of
0.1 ns, and ``flow/serializer_inputs.py`` checks them again on every seed.
Each input must come straight from a ``pnl_clk`` register or be constant,
its routed arrival must lie within one ``pnl_clk`` period less the ODDR71B
setup (1.0 ns, assumed), and every SCLK and ECLK must come from the one
CLKDIVF and edge clock gate.

Resets
------

Every reset is asserted asynchronously and released by a two-stage
``reset_sync`` in its own clock. ``board_reset`` is RESET_N low or PLL_UR not
locked. A soft reset bit of CONTROL is a one-cycle ``core_clk`` pulse that is
held for four ``core_clk`` cycles (53 ns) before it reaches the asynchronous
input of its domain's synchronizer, so that a domain whose clock is slower or
stopped still sees it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Asserted by
     - Resets
   * - ``src_rst``
     - ``src_clk``
     - ``board_reset``, soft reset bit 8, ``src_loss_reset`` from the
       watchdog
     - source input logic, mode detector, input FIFO write side
   * - ``core_rst``
     - ``core_clk``
     - ``board_reset``, soft reset bit 9
     - every core unit except the host port, the register file and the frame
       counters of ``buffer_manager``
   * - ``host_rst``
     - ``core_clk``
     - ``board_reset``
     - SPI slave, register file, the frame counters of ``buffer_manager``
   * - ``mem_rst``
     - ``mem_clk``
     - ``board_reset``, soft reset bit 10
     - SDRAM controller and its pins
   * - ``pnl_rst``
     - ``pnl_clk``
     - RESET_N, link not running (a PLL_UL unlock or a link restart by
       COMMIT bit 2), soft reset bit 11
     - panel timing, output FIFO read side, the receiving side of the timing
       commit, and through ``panel_out.panel_reset_sync`` the output FIFO
       writes of the core
   * - ``osc_rst``
     - ``osc_sys``
     - RESET_N only
     - panel power sequencer and the receiving side of the power commit
   * - ``link_rst``
     - ``osc_panel``
     - power-up, PLL_UL unlock and a link restart by COMMIT bit 2
     - ODDR71B, CLKDIVF

``src_loss_reset`` reaches ``src_rst`` without ``src_clk``, so a stopped
source is held in reset. FRAMES_IN, FRAMES_DROPPED and FRAMES_REPEATED are
cleared by ``host_rst`` alone and do not count while ``core_rst`` is high.
While ``pnl_rst`` is high the core writes nothing into the output FIFOs, and
the fall of its synchronized copy abandons the output frame under way and
starts a new one (``output_restart``). The panel timing then waits in its last
blanking line, for 32 lines at most, until a start-of-frame entry heads the
output FIFOs and each holds 256 entries. No soft reset and no RESET_N stops
the link clock.
RESET_N turns the panel enables off at once through ``osc_rst``, and a PLL
unlock never resets the power sequencer. What a reset of each domain alone does, and how each
crossing it touches is flushed, is given in the Specification, section Resets.

Seen from each source, the resets are these.

.. list-table::
   :header-rows: 1

   * - Source
     - Resets asserted
   * - RESET_N low
     - ``src_rst``, ``core_rst``, ``host_rst``, ``mem_rst``, ``pnl_rst``,
       ``osc_rst``
   * - PLL_UR loss of lock
     - ``src_rst``, ``core_rst``, ``host_rst``, ``mem_rst``
   * - PLL_UL loss of lock
     - ``link_rst``, STOP and ``pnl_rst`` from ``link_lost`` in
       ``osc_sys``, then through the link start sequencer, and ``pnl_rst``
       while ``link_running`` is low
   * - CONTROL bits 8, 9, 10, 11
     - ``src_rst``, ``core_rst``, ``mem_rst``, ``pnl_rst`` in that order
   * - COMMIT bit 2 (link restart)
     - ``link_rst`` through the link start sequencer, and ``pnl_rst`` while
       ``link_running`` is low
   * - source loss watchdog
     - ``src_rst`` (``src_loss_reset``)

Inside the frame store, the SDRAM controller, the read capture trainer and
the memory test take ``mem_rst`` through one more register placed among
them, so they leave reset one ``mem_clk`` cycle after the rest of the
domain. The handshake keeps every port of the controller closed until it
reports ready, so nothing is offered to them in that cycle.

``capture_clk`` has no reset. The DQ input registers and the write side of
the retiming ring keep no state across a training, because the alignment
toggle restarts the ring's write pointer at the start of every training, and
a training follows every ``mem_rst``. The link start sequencer in
``osc_panel`` and ``link_lost`` in ``osc_sys`` have no reset either. They
start from their power-up values (``link_lost`` high), the sequencer
returns to its first step while ``link_lost`` is high and goes to its stop
step on a link restart.

Crossings
---------

Each crossing below is the only path between its two clocks for the signals
it names. The bound is the largest routed delay, from the launching register
to the first synchronizer register, that the crossing tolerates, and the
routed-delay check (``flow/crossings.py``) tests every path against it. A
Gray pointer can move once in every cycle of its launching clock, and it is
read as one of two adjacent codes only while the skew between its bits stays
below that interval, so its bound is the shorter of the launching and the
receiving period, less the setup time of the first synchronizer register. A
bus that is sampled whole and the distributed RAM of a FIFO are held from
before their sampling edge, and are bounded by one receiving period less
that setup time. A single-bit level or toggle is bounded by one receiving
period. ``flow/crossings.py`` applies the smaller of this rule and the
figure listed in ``flow/crossings.txt``, which is the figure in the table
below. A path from a PLL lock output has no launching clock in the timing
report and is listed without a bound.

The timing table of release 1.3 is held in ``core_clk`` by the host port
(``timing_table``). The buffer manager and ``scaler_core`` read the
heights, generations and geometry of its entries there, in their own clock,
so that read is no crossing. The table reaches ``src_clk`` as one set of 864
bits through the commit pair that carries the panel timing (sender in the
host port, receiver in ``src_input``), and it comes back into ``core_clk``
in two ways: each frame's five-bit code, four-bit generation and dropped
flag travel in the frame-end entry of the input FIFO, and the code of the
lock travels with the watchdog's levels, which are taken only after four
equal samples. Both ways cross in structures that release 1.2 already had,
now wider. The rows below give the bounds.

.. list-table::
   :header-rows: 1
   :widths: 18 24 30 16 12

   * - Path
     - Signals (instance)
     - Structure
     - Synchronizer
     - Bound
   * - ``src_clk`` to ``core_clk``
     - input FIFO write pointer (``src_input.fifo``)
     - ``async_fifo``, 53 x 512, 2 EBR, Gray pointers never reset. The
       frame-end entry carries the frame's five-bit code, its entry's
       four-bit generation and the dropped flag
     - ``sync_bits`` x 10
     - 12.1 ns
   * - ``core_clk`` to ``src_clk``
     - input FIFO read pointer (``src_input.fifo``)
     - as above
     - ``sync_bits`` x 10
     - 12.1 ns
   * - ``core_clk`` to ``src_clk``
     - committed timing table, 16 entries of 54 bits
       (``src_input.table_commit.capture``)
     - bus held stable by the sender from before its request rises until
       the acknowledge falls, sampled once per request
     - ``commit_receiver``, one sampling register per bit
     - 12.1 ns
   * - ``core_clk`` to ``src_clk``
     - table commit request (``src_input.table_commit.request_sync``)
     - four-phase handshake of levels
     - ``sync_bits``
     - 12.1 ns
   * - ``src_clk`` to ``core_clk``
     - table commit acknowledge and wanted
       (``timing_table.table_commit_sender.handshake_sync``)
     - as the panel timing commit. Wanted asks for the table after a
       ``src_clk`` reset
     - ``sync_bits`` x 2
     - 13.3 ns
   * - ``src_clk`` to ``core_clk``
     - input FIFO overflow (``src_input.overflow_sync``)
     - toggle
     - ``pulse_sync``
     - 13.3 ns
   * - ``src_clk`` to ``core_clk``
     - ``src_alive``, ``src_mode[4:0]``, ``src_proven``, ``src_fault``,
       ``src_unsupported`` (``src_watchdog.sync``)
     - levels. ``src_mode`` changes between 0 and a code, or directly from
       one code to another when a provisional lock moves at its frame end.
       A code such as 3 or 19 changes several bits at once, which can be
       resolved up to two cycles apart, so the watchdog takes a code only
       after four equal samples.
       ``src_proven`` rises eight ``src_clk`` cycles after the code has
       settled, so the watchdog has left the old code when it sees proven,
       and ``src_fault`` stays high until the ``src_clk`` reset. A frame end
       waits in ``src_input`` up to 15 ``core_clk`` cycles (``END_WAIT``)
       for the watchdog to hold its code. ``src_unsupported`` is used as a
       level and its rising edge sets ERROR bit 9

     - ``sync_bits`` x 9
     - 13.3 ns
   * - ``src_clk`` to ``core_clk``
     - measurements, 48 bits: line clocks, line active clocks, frame lines,
       frame active lines (``src_input.toggle_sync``)
     - data held for at least 16 ``src_clk`` cycles after each toggle,
       qualified by the toggle
     - ``sync_bits`` on the toggle
     - 13.3 ns
   * - ``core_clk`` to ``src_clk``
     - ``src_loss_reset``, soft reset bit 8
     - asynchronous reset
     - ``reset_sync``
     - none
   * - ``core_clk`` to ``mem_clk``
     - write data FIFO and descriptor FIFO write pointers
       (``frame_store.write_data_fifo``, ``write_desc_fifo``)
     - ``async_fifo``, 97 x 512 and 24 x 128
     - ``sync_bits`` x 10, x 8
     - 8.0 ns
   * - ``mem_clk`` to ``core_clk``
     - their read pointers
     - as above
     - ``sync_bits`` x 10, x 8
     - 8.0 ns
   * - ``core_clk`` to ``mem_clk``
     - request FIFO write pointer (``frame_store.request_fifo``)
     - ``async_fifo``, 27 x 16
     - ``sync_bits`` x 5
     - 8.0 ns
   * - ``mem_clk`` to ``core_clk``
     - request FIFO read pointer
     - as above
     - ``sync_bits`` x 5
     - 8.0 ns
   * - ``mem_clk`` to ``core_clk``
     - read data FIFO write pointer (``frame_store.read_data_fifo``)
     - ``async_fifo``, 102 x 512, words tagged with epoch and request tag
     - ``sync_bits`` x 10
     - 8.0 ns
   * - ``core_clk`` to ``mem_clk``
     - read data FIFO read pointer
     - as above
     - ``sync_bits`` x 10
     - 8.0 ns
   * - ``core_clk`` to ``mem_clk``
     - line request FIFO storage (``frame_store.request_fifo``), 27 x 16
       distributed RAM read without a register into ``head``
     - written two or more ``core_clk`` cycles before its Gray pointer is
       seen in ``mem_clk``
     - the FIFO's pointer ``sync_bits``
     - 8.0 ns
   * - ``mem_clk`` to ``core_clk``
     - frame acknowledge (``frame_store.frame_ack_sync``)
     - toggle, pulses at least 8 ``mem_clk`` cycles apart
     - ``pulse_sync``
     - 13.3 ns
   * - ``core_clk`` and ``mem_clk``, both ways
     - flush request and acknowledge (``flush_handshake.to_core``,
       ``to_mem``)
     - four-phase handshake of levels
     - ``sync_bits`` x 2 each way
     - 8.0 ns to ``mem_clk``, 13.3 ns to ``core_clk``
   * - ``core_clk`` to ``pnl_clk``
     - output FIFO write pointers, four (``panel_out``)
     - ``async_fifo``, 25 x 512 each, written together
     - ``sync_bits`` x 10 each
     - 13.3 ns
   * - ``pnl_clk`` to ``core_clk``
     - output FIFO read pointers, four
     - as above
     - ``sync_bits`` x 10 each
     - 13.3 ns
   * - ``core_clk`` to ``pnl_clk``
     - committed panel timing with PATTERN and the fill color, 123 bits
       (``panel_timing.commit.capture``)
     - bus held stable by the sender from before its request rises until
       the acknowledge falls, sampled once per request
     - ``commit_receiver``, one sampling register per bit
     - 16.0 ns
   * - ``core_clk`` to ``pnl_clk``
     - timing commit request (``panel_timing.commit.request_sync``)
     - four-phase handshake of levels
     - ``sync_bits``
     - 16.6 ns
   * - ``pnl_clk`` to ``core_clk``
     - timing commit acknowledge and wanted
       (``registers.timing_commit_sender.handshake_sync``)
     - as above. Wanted asks for the committed set after a reset and stays
       high until a set has been taken at a frame wrap
     - ``sync_bits`` x 2
     - 13.3 ns
   * - ``core_clk`` to ``osc_sys``
     - committed PWR_T1 to PWR_T4, 64 bits (``panel_power.commit.capture``)
     - bus, as the timing set
     - ``commit_receiver``, one sampling register per bit
     - 16.0 ns
   * - ``core_clk`` to ``osc_sys``
     - power commit request (``panel_power.commit.request_sync``)
     - four-phase handshake of levels
     - ``sync_bits``
     - 40.0 ns
   * - ``osc_sys`` to ``core_clk``
     - power commit acknowledge and wanted
       (``registers.power_commit_sender.handshake_sync``)
     - as above
     - ``sync_bits`` x 2
     - 13.3 ns
   * - ``core_clk`` to ``osc_panel``
     - committed LVDS tap pair and restart bit, 15 bits
       (``link_trim.commit.capture``)
     - bus, as the timing set
     - ``commit_receiver``, one sampling register per bit
     - 16.0 ns
   * - ``core_clk`` to ``osc_panel``
     - tap pair request (``link_trim.commit.request_sync``)
     - four-phase handshake of levels
     - ``sync_bits``
     - 33.3 ns
   * - ``osc_panel`` to ``core_clk``
     - tap pair acknowledge and wanted
       (``registers.trim_commit_sender.handshake_sync``)
     - as above. Wanted asks for the pair after configuration
     - ``sync_bits`` x 2
     - 13.3 ns
   * - ``osc_sys`` to ``core_clk``
     - ``panel_vdd_en`` (``panel_out.panel_vdd_sync``), which refuses COMMIT
       bit 2 while the panel is powered
     - level
     - ``sync_bits``
     - 13.3 ns
   * - ``core_clk`` to ``pnl_clk``
     - CONTROL.output_enable (``panel_out.output_enable_sync``)
     - level
     - ``sync_bits``
     - 16.6 ns
   * - ``core_clk`` to ``osc_sys``
     - CONTROL.panel_power (``panel_power.power_sync``)
     - level, one more register after the synchronizer
     - ``sync_bits``
     - 40.0 ns
   * - ``osc_sys`` to ``pnl_clk``
     - sequencer data enable (``panel_out.data_enable_sync``)
     - level. The link clock pairs stay off while ``pnl_rst`` is high, because
       the synchronizer holds its level while ``pnl_clk`` is stopped
     - ``sync_bits``
     - 16.6 ns
   * - ``pnl_clk`` to ``core_clk``
     - output underflow (``panel_out.underflow_sync``)
     - toggle
     - ``pulse_sync``
     - 13.3 ns
   * - ``pnl_clk`` to ``core_clk``
     - ``pnl_rst`` (``panel_out.panel_reset_sync``)
     - level from the ``reset_sync`` register, high for at least two
       ``pnl_clk`` cycles (33 ns), so at least two ``core_clk`` edges see it.
       Output FIFO writes stop while it is high, and its fall restarts the
       output frame (``output_restart``)
     - ``sync_bits``
     - 13.3 ns
   * - ``osc_sys`` to ``core_clk``
     - ``panel_on``, the backlight enable (``panel_out.panel_on_sync``)
     - level
     - ``sync_bits``
     - 13.3 ns
   * - PLL lock and ``osc_sys`` to ``core_clk``
     - PLL_UR lock and ``link_ready`` (``clock_reset.lock_sync``)
     - levels
     - ``sync_bits`` x 2
     - 13.3 ns (``link_ready``), none for the lock (no launching clock)
   * - PLL_UL lock and ``osc_panel`` to ``osc_sys``
     - PLL_UL lock and ``link_running`` of the link start sequence
       (``clock_reset.link_sys_sync``)
     - levels
     - ``sync_bits`` x 2
     - 40.0 ns (``link_running``), none for the lock
   * - ``osc_sys`` to ``osc_panel``
     - ``link_lost`` into the link start sequencer (``clock_reset.lost_sync``)
     - level
     - ``sync_bits``
     - 33.3 ns
   * - PLL lock to ``osc_sys``
     - PLL_UR lock (``panel_power.lock_sync``)
     - level
     - ``sync_bits``
     - none (no launching clock)
   * - ``osc_panel`` and ``osc_sys`` to ``link_eclk`` and ``pnl_clk``
     - STOP, ``link_rst`` (serializers, CLKDIVF, and as an asynchronous
       clear the link word registers of ``panel_out``), LOADN and MOVE of the
       output delay cells of the LVDS pairs
     - released only while the edge clock, and so ``pnl_clk``, is stopped.
       ``link_lost`` asserts STOP and ``link_rst`` while the edge clock can
       still run from the unlocked VCO
     - none
     - none
   * - ``osc_panel`` and ``osc_sys`` to ``pnl_clk``
     - ``link_running`` and ``link_lost`` into ``pnl_rst``
     - asynchronous reset
     - ``reset_sync``
     - none
   * - RESET_N pin to ``osc_sys``
     - ``osc_rst``
     - asynchronous reset
     - ``reset_sync``
     - none
   * - pins to ``core_clk``
     - ``spi_sck``, ``spi_mosi``, ``spi_cs_n``
     - I/O register and one fabric register per pin
     - two flops
     - none (input pins)
   * - ``core_clk`` to all domains
     - soft reset bits 8 to 11, held four cycles
     - asynchronous reset
     - ``reset_sync``
     - none

CLKOS2 of PLL_UR starts in phase with CLKOS and is moved by the capture
trainer in steps of 1/8 of the VCO period (166.7 ps, assumed) through
PHASESTEP and PHASEDIR, both driven from ``mem_clk`` registers. The
Specification, section Read capture training, gives the pulse timing. The
trainer's phase index is not reset by a ``mem_clk`` reset, because the PLL
keeps its stepped phase (assumed, also through a loss of lock).

``capture_clk`` and ``mem_clk`` share the VCO but are treated as unrelated.
Captured words reach ``mem_clk`` only through the retiming ring of
``read_capture``, whose reader trails the writer by two to five entries at
every phase, so the ring's distributed RAM is a bounded crossing like the
request FIFO's. The DELAYF controls (LOADN, MOVE, DIRECTION) come from
``mem_clk`` registers and change only while no read data is in flight.

.. list-table::
   :header-rows: 1
   :widths: 18 24 30 16 12

   * - Path
     - Signals (instance)
     - Structure
     - Synchronizer
     - Bound
   * - ``capture_clk`` to ``mem_clk``
     - read capture retiming ring (``read_capture``), 96 x 8 distributed
       RAM
     - written every ``capture_clk`` cycle, read two or more cycles after
       the write
     - none, the distance between the pointers
     - 8.0 ns
   * - ``mem_clk`` to ``capture_clk``
     - ring alignment (``read_capture.align_sync``)
     - toggle, changed only at the start of a training
     - ``sync_bits``
     - 8.0 ns
   * - ``core_clk`` to ``mem_clk``
     - CAPTURE_CONTROL.fixed (``frame_store.fixed_sync``)
     - level, taken at the start of a training
     - ``sync_bits``
     - 8.0 ns
   * - ``core_clk`` to ``mem_clk``
     - tracking request (``frame_store.track_sync``)
     - toggle, at most one per output frame
     - ``pulse_sync``
     - 8.0 ns
   * - ``mem_clk`` to ``core_clk``
     - training failed, ERROR bit 8 (``frame_store.failed_sync``)
     - toggle, pulses a training apart
     - ``pulse_sync``
     - 13.3 ns
   * - ``mem_clk`` to ``core_clk``
     - capture report, 368 bits (``capture_report``): CAPTURE_STATUS, the
       four counters, taps, windows and the lane and bit marks
     - bus held from its request toggle until the acknowledge toggle
       returns, sampled once per request
     - ``sync_bits`` on the request (``request_sync``), one sampling
       register per bit
     - 13.3 ns
   * - ``mem_clk`` to ``core_clk``
     - trainer's trained flag, which gates CAPTURE_STATUS bit 0 and STATUS
       bit 7 (``frame_store.trained_sync``)
     - level, cleared at the first ``mem_clk`` edge of a ``mem_clk`` reset
       and set at the end of a training, so STATUS bit 7 falls within three
       ``core_clk`` cycles of that edge. The synchronizer has no reset.
       After a PLL_UR loss of lock it holds its last value until the clocks
       return, while the host port is itself in reset
     - ``sync_bits``
     - 13.3 ns
   * - ``core_clk`` to ``mem_clk``
     - capture report acknowledge (``capture_report.ack_sync``)
     - toggle
     - ``sync_bits``
     - 8.0 ns
   * - ``core_clk`` to ``mem_clk``
     - memory test request, MEMTEST_CONTROL bit 0
       (``frame_store.request_sync``)
     - level, held from the host's request until the end snapshot of the
       test has arrived, taken by the trainer only when it is idle or at the
       end of a training or tracking run
     - ``sync_bits``
     - 8.0 ns
   * - ``mem_clk`` to ``core_clk``
     - memory test report, 140 bits (``frame_store.test_report``, a
       ``capture_report``): MEMTEST_STATUS, the DQ and pin masks and the
       first failing read
     - bus held from its request toggle until the acknowledge toggle
       returns, sampled once per request, sent at the start and at the end
       of a test
     - ``sync_bits`` on the request (``test_report.request_sync``), one
       sampling register per bit
     - 13.3 ns
   * - ``core_clk`` to ``mem_clk``
     - memory test report acknowledge (``test_report.ack_sync``)
     - toggle
     - ``sync_bits``
     - 8.0 ns
   * - ``mem_clk`` to ``capture_clk``
     - DQ pad loopback (``read_capture.in_pin``)
     - the DQ output registers drive the pads that feed the capture
       registers through DELAYF. Read data is taken only while the output
       enables are off, so the loopback carries nothing that is used
     - none
     - none (a pad loopback, accepted by name in the routed-delay check)
