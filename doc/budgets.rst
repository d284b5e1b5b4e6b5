Timing budgets
==============

Place and route times every path inside the device. The paths that leave it,
the SDRAM bus, the receiver bus, the LVDS links and the SPI port, depend on
the other parts and the board, and their budgets are derived here. Figures
from data sheets and board estimates are marked *assumed*, with the part and
grade they assume, and are to be replaced by the chosen parts' figures and
the layout's extracted delays. A budget closes when every margin is positive.

Assumed figures
---------------

.. list-table::
   :header-rows: 1
   :widths: 8 52 20 20

   * - Id
     - Figure
     - Value
     - Assumes
   * - F1
     - output register clock to pad, LVCMOS33 16 mA fast, primary clock
     - 2.0 to 5.9 ns
     - LFE5U-85F grade 7, over process, voltage and temperature
   * - F2
     - skew between two such outputs, same edge / different edges
     - +-0.5 / +-0.9 ns
     - LFE5U-85F grade 7
   * - F3
     - input register with the zero-hold input delay (59 taps), primary
       clock, setup / hold referred to the pins
     - 2.0 / 0.0 ns
     - LFE5U-85F grade 7
   * - F4
     - LVDS25E output path minus LVDS output path, ODDR71B to pad
     - 0.3 to 1.3 ns, emulated later
     - LFE5U-85F grade 7
   * - F5
     - ODDR71B pad-to-pad skew in one bank / edge clock skew in one bank
     - +-0.10 / +-0.05 ns
     - LFE5U-85F grade 7
   * - F6
     - PLL_UL output jitter, peak
     - +-0.10 ns
     - LFE5U-85F grade 7
   * - F7
     - delay cell (DELAYG, DELAYF) tap on the input or output path, over
       process, voltage and temperature
     - 20 to 30 ps, 25 ps nominal
     - LFE5U-85F grade 7
   * - F8
     - the part of F4 that changes with voltage and temperature on one device
     - +-0.20 ns
     - LFE5U-85F grade 7, F4 taken as +-0.30 ns of process and +-0.20 ns of
       voltage and temperature
   * - F9
     - the part of F7 that changes with voltage and temperature on one device
     - +-10%
     - LFE5U-85F grade 7
   * - F10
     - LVDS25E output path, spread between the four clock pads of one device
     - +-0.05 ns
     - LFE5U-85F grade 7
   * - F12
     - PLL VCO range, so that one divider setting takes an input clock
       range of at most 2:1
     - 400 to 800 MHz
     - LFE5U-85F grade 7
   * - S1
     - SDRAM input setup / hold (address, command, DQ, DQM)
     - 1.5 / 0.8 ns
     - 256 Mbit x16 SDR SDRAM, 143 MHz grade at CAS latency 3
   * - S2
     - SDRAM access time from clock / output hold, CAS latency 3
     - 5.4 ns max / 2.7 ns min
     - as S1
   * - B1
     - board flight time of an SDRAM net
     - 0.5 to 0.9 ns
     - routes up to 12 cm, 7 ps/mm
   * - B2
     - extra delay for the load: address and command (six inputs of 3.8 pF
       and 15 pF of trace), forwarded clock (three inputs), DQ (one input)
     - 1.0 to 1.6 / 0.5 to 0.9 / 0.2 to 0.4 ns
     - 16, 12 and 8 mA drivers of about 25 ohm
   * - B3
     - flight mismatch between a forwarded clock and the nets it samples
     - +-0.3 ns
     - length matching to 40 mm
   * - R1
     - receiver output data valid before / after its clock's rising edge
     - 2.5 / 1.5 ns
     - HDMI receiver rated for 165 MHz, 3.3 V outputs, at 74.25 MHz
   * - R2
     - receiver output data valid before / after its clock's rising edge, at
       54.0 MHz and at 48.875 MHz
     - 5.0 / 1.5 ns and 6.0 / 1.5 ns
     - the receiver of R1 launching its data a fixed time after the falling
       clock edge, so that the setup figure is ``T/2 - 4.23 ns`` and the hold
       figure does not change
   * - R3
     - receiver output data valid before / after its clock's rising edge, at
       82.5 MHz
     - 1.83 / 1.5 ns
     - the receiver of R2 at its highest pair clock (165 MHz pixel rate),
       ``T/2 - 4.23 ns`` with T = 12.12 ns
   * - B4
     - receiver bus clock-to-data flight mismatch
     - +-0.3 ns
     - length matching to 40 mm
   * - P1
     - panel receiver: data transitions must lie within this distance of
       their ideal position against the link clock (half a bit of 2.381 ns
       less a receiver skew margin of 0.40 ns)
     - +-0.79 ns
     - 7:1 LVDS receiver rated for 85 MHz, at 60 MHz
   * - B5
     - pair-to-pair mismatch in one link, board / connector and cable
     - +-0.10 / +-0.10 ns
     - length matching to 15 mm
   * - H1
     - SPI host MISO setup before its sampling edge
     - 10 ns
     - microcontroller SPI master
   * - B6
     - SPI board flight
     - 0.5 ns
     -

SDRAM at 125 MHz
----------------

The controller launches address, command, DQM and write data from I/O
registers on the rising edge of ``mem_clk`` (T = 8.0 ns). Each forwarded clock
comes from an ODDRX1F that drives the inverse of ``mem_clk``, so the SDRAM
samples half a period after the launch. For any net sampled by a forwarded
clock, with ``D`` the clock's path delay minus the net's, the sample falls at
``T/2 + D`` after the launch, and

::

   setup margin = T/2 + D_min - t_IS
   hold margin  = T/2 - D_max - t_IH

``D`` is the output skew (F2), plus the clock's load delay minus the net's
(B2), plus the flight mismatch (B3).

Address and command
~~~~~~~~~~~~~~~~~~~

Address and command drive all six devices. ``sdram_a[10:0]``, the bank and
``sdram_clk[0]`` sit on the top edge with the command pins, while
``sdram_a[12:11]`` and ``sdram_clk[1]`` sit on the right edge, so every
device sees some of its address pins from the other edge than its clock.
The six loads slow the address more than the three loads slow the clock, so
each forwarded clock passes an output delay cell (DELAYG) of 36 taps after
its ODDRX1F, 0.72 to 1.08 ns by F7, which the pack places in the clock pad's
IOLOGIC. The read capture is trained, so the later clock costs it nothing.

.. list-table::
   :header-rows: 1

   * - Term
     - Same edge
     - Other edge
   * - output skew (F2)
     - -0.5 to 0.5
     - -0.9 to 0.9
   * - clock load minus address load (B2)
     - -1.1 to -0.1
     - -1.1 to -0.1
   * - flight mismatch (B3)
     - -0.3 to 0.3
     - -0.3 to 0.3
   * - clock output delay, 36 taps (F7)
     - 0.72 to 1.08
     - 0.72 to 1.08
   * - ``D``
     - -1.18 to 1.78 ns
     - -1.58 to 2.18 ns
   * - setup margin, 4.0 + D_min - 1.5
     - 1.32 ns
     - 0.92 ns
   * - hold margin, 4.0 - D_max - 0.8
     - 1.42 ns
     - 1.02 ns

The budget closes with at least 0.92 ns on both sides. Without the clock
delay the other-edge setup margin was 0.2 ns.

Write data
~~~~~~~~~~

DQ and DQM drive one device each. Bytes 0 to 10 share an edge with their
device's clock, and byte 11 (bank 4, bottom edge) does not.

.. list-table::
   :header-rows: 1

   * - Term
     - Same edge
     - Other edge
   * - output skew (F2)
     - -0.5 to 0.5
     - -0.9 to 0.9
   * - clock load minus DQ load (B2)
     - 0.1 to 0.7
     - 0.1 to 0.7
   * - flight mismatch (B3)
     - -0.3 to 0.3
     - -0.3 to 0.3
   * - clock output delay, 36 taps (F7)
     - 0.72 to 1.08
     - 0.72 to 1.08
   * - ``D``
     - 0.02 to 2.58 ns
     - -0.38 to 2.98 ns
   * - setup margin
     - 2.52 ns
     - 2.12 ns
   * - hold margin
     - 0.62 ns
     - 0.22 ns

The budget closes. The clock delay moves 0.9 ns of margin from hold to
setup, and byte 11, whose pins leave from another edge than its clock,
keeps 0.22 ns of hold.

Read capture
~~~~~~~~~~~~

A READ launched at ``t = 0`` reaches the SDRAM at its clock edge
``C0 = T/2 + t_c``, where ``t_c`` is the forwarded clock's path, clock to pad
(F1) plus load (B2) plus flight (B1), 3.0 to 7.7 ns. At CAS latency 3 the
data is valid at the SDRAM from ``C0 + 2T + t_AC`` to ``C0 + 3T + t_OH``, and
reaches the FPGA pins after its own flight ``t_d`` (B1).

.. list-table::
   :header-rows: 1

   * - Corner
     - ``t_c``
     - ``t_d``
     - valid at the FPGA pins
   * - fast
     - 3.0
     - 0.5
     - 28.9 to 34.2 ns
   * - nominal
     - 5.35
     - 0.7
     - 31.45 to 36.75 ns
   * - slow
     - 7.7
     - 0.9
     - 34.0 to 39.3 ns

The window common to every corner is 0.2 ns wide, so no fixed capture
point can work: the round trip moves by 5.1 ns while the data is valid for
5.3 ns at any one condition. The capture is therefore trained at run time
(Scaler specification, section Read capture training). Each DQ input passes a
DELAYF and is sampled by a fabric register on ``capture_clk``, whose phase
is stepped through the PLL's dynamic phase port, so the capture point can
reach every point of the 8 ns period. The input register is in the fabric
because an I/O cell has one clock for its input and output registers, and
the DQ output registers run on ``mem_clk``.

.. list-table::
   :header-rows: 1
   :widths: 8 52 20 20

   * - Id
     - Figure
     - Value
     - Assumes
   * - F8
     - input delay cell (DELAYF) tap, 128 taps
     - 20 to 30 ps, 25 ps nominal
     - LFE5U-85F grade 7
   * - F9
     - PLL dynamic phase step, one eighth of the 750 MHz VCO period
     - 166.7 ps, 48 steps per period
     - LFE5U-85F grade 7
   * - F10
     - PLL_URC output jitter, peak
     - +-0.10 ns
     - LFE5U-85F grade 7
   * - F11
     - sampling window (setup plus hold) of a fabric register, with the
       skew of ``capture_clk`` between the eight registers of one lane
     - 1.0 ns
     - LFE5U-85F grade 7, assumed, because nextpnr models no skew on the
       primary clock network
   * - D1
     - spread of the routes from I/O cell to capture register within one
       byte lane, extracted from the routed design
     - 0.441 ns
     - routed, every seed of the release run (``flow/dq_routes.py``)
   * - B7
     - flight mismatch between the DQ of one byte lane
     - +-0.2 ns
     - length matching to 30 mm

Training sets each lane to the middle of its passing window, and tracking
keeps it at least the probe distance (16 taps) inside that window. The
budget is the margin left on each side of the capture point between two
tracking runs, which are one output frame (16.7 ms) apart.

.. list-table::
   :header-rows: 1

   * - Term
     - Value
   * - data valid at the pins at one condition, ``T - t_AC + t_OH`` (S2)
     - 5.3 ns
   * - flight mismatch in the lane (B7)
     - -0.4 ns
   * - capture register window and clock skew in the lane (F11)
     - -1.0 ns
   * - route spread in the lane (D1)
     - -0.44 ns
   * - capture clock jitter (F10)
     - -0.2 ns
   * - passing window of one lane
     - 3.26 ns (130 taps at 25 ps)
   * - margin at training, half the window less one tap of quantization at
       each edge
     - 1.6 ns each side
   * - margin kept by tracking, 16 taps at the smallest tap of F8
     - 0.32 ns each side
   * - tap quantization (F8)
     - -0.03 ns
   * - phase step followed by 7 taps, 166.7 ps against 140 to 210 ps (F8, F9)
     - -0.04 ns
   * - drift between tracking runs, 5.1 ns over 85 C at 1 C/s, one frame
     - -0.01 ns
   * - margin, worst case between tracking runs
     - 0.24 ns each side

The budget closes with the assumed figures, with at least 0.24 ns on each
side of the capture point at all times and about 1.6 ns after training.
Tracking follows a drift of up to one tap per output frame (1.5 ns/s), far
above the thermal drift assumed here. The minimum window that training
accepts, 32 taps, leaves room for the two probes of 16 taps.

The pad wire and the DELAYF are the same for the eight DQ of a lane (nextpnr
gives the DELAYF no delay, and the lane's taps move together), so D1 is the
spread of the routes from the I/O cells to the capture registers.
``flow/place_near_pins.py`` puts each capture register on a free slice
flip-flop at most three tiles from its pin (Floorplan, section Placement
constraints), and ``flow/dq_routes.py`` extracts the routes of every seed
from the SDF and fails a lane above 0.5 ns. In the release run every seed
gives 0.507 to 0.948 ns per route and 0.441 ns of spread at worst, in the
lanes of the right edge, where the four pins of an I/O tile reach their
registers by different wires. The top edge lanes spread by 0.02 to 0.04
ns. Left to the placer (fb24da9), the registers followed the retiming ring
and four lanes on each seed spread by more than 2.0 ns, up to 6.31 ns.

Receiver input at 74.25 and 82.5 MHz
-------------------------------------

The 51 source inputs (``src_de``, ``src_hs``, ``src_vs`` and
``src_data[47:0]``) are captured by I/O registers on ``src_clk``, which
enters on PCLKT6_0 and the primary clock network. Each input passes the
delay cell of its pad (DELAYG, ``INPUT_DELAY_TAPS`` of ``src_input``, 26
taps) before the register, and both are packed into the pad's IOLOGIC.

nextpnr-ecp5 writes an input delay as a tap count (``DELAY.DEL_VALUE``, 7
bits) and has no separate delay mode. A register without a DELAYG gets 0
taps, and the zero-hold mode of the DELAYG (``SCLK_ZEROHOLD``) is written as
59 taps, the setting that F3 describes. With N taps the input path is 59 - N
taps shorter than in F3, so the setup requirement at the pins falls by at
least (59 - N) x 20 ps and the hold requirement rises by at most
(59 - N) x 30 ps (F7). Each side takes the tap that is worse for it.

.. list-table::
   :header-rows: 1

   * - Term
     - Setup, 74.25 MHz
     - Hold, 74.25 MHz
     - Setup, 82.5 MHz
     - Hold, 82.5 MHz
   * - receiver data valid (R1, R3)
     - 2.5 ns
     - 1.5 ns
     - 1.83 ns
     - 1.5 ns
   * - board mismatch (B4)
     - -0.3 ns
     - -0.3 ns
     - -0.3 ns
     - -0.3 ns
   * - FPGA requirement at 59 taps (F3)
     - -2.0 ns
     - -0.0 ns
     - -2.0 ns
     - -0.0 ns
   * - 26 taps, 33 fewer than F3 (F7)
     - +0.66 ns
     - -0.99 ns
     - +0.66 ns
     - -0.99 ns
   * - margin
     - 0.86 ns
     - 0.21 ns
     - 0.19 ns
     - 0.21 ns

The budget closes at both rates, with 0.19 ns of setup and 0.21 ns of hold
margin at 82.5 MHz, the highest pair clock of a 165 MHz receiver and the rate
at which ``src_clk`` is constrained. Each tap moves 20 to 30 ps between the
two sides, and 26 taps balances them. Every figure of R3 is assumed.

nextpnr-ecp5 does not time the path from a pin to its I/O register. The
routed SDF of seed 1 at 885dad9 and at ec7c977 (run record of the receiver
budget) gives every source pin 0.050 ns from the pad to the IOLOGIC and
every source register a clock arrival of 0.250 ns, which is the route from
the clock pad to the global buffer, with 0 ns on the primary network. The
routed design therefore shows no skew between the 51 registers, and the pad
and clock paths are those of F3. ``flow/src_pin_routes.py`` reads these
delays from the SDF and the input register mode, clock edge and tap count of
every source pin from the configuration, and fails a pin whose taps differ
from the expected count. At ec7c977 it finds 26 taps on all 51 pins.

Up to 885dad9 the source pins had no DELAYG, so their registers ran at
0 taps, 59 taps shorter than F3. The requirement at the pins was then 0.82 ns
of setup and 1.77 ns of hold, which leaves 0.71 ns of setup margin at
82.5 MHz and -0.57 ns of hold margin at every rate. The zero-hold delay that
this section assumed had never been set by the flow.

Two other ways to move the sampling point were rejected. A PLL fed by
``src_clk`` with its feedback from the clock tree could set the capture
phase, but one divider setting covers at most one octave of input clock
(F12) and the dividers are fixed in the bitstream, while ``src_clk`` runs
from 10 to 82.5 MHz (8.25:1), which would need four settings. Below the
range of one setting the registers would take the direct clock, whose hold
margin does not depend on the rate, so the delay cells would be needed in
any case. Capturing on the falling edge (the IOLOGIC's clock inversion)
samples 6.06 ns after the rising edge at 82.5 MHz. R3 and B4 guarantee the
old data until 1.2 ns after the rising edge and the new data from 10.59 ns,
while a register at 0 taps needs its data from 5.24 to 7.83 ns, so the
falling edge misses by 5.35 ns. Even 127 taps (2.54 ns at 20 ps) cannot move
the sampling point back into the window.

Receiver input in mode 3
------------------------

Mode 3 arrives as pixel pairs on the same pins and I/O registers, at 54.0 MHz
(18.52 ns), and its reduced-blanking variant at 48.875 MHz (20.46 ns). The
input register and its 26 taps need the same 1.34 ns and 0.99 ns at the pins
(F3, F7), so only the receiver's figures change with the rate.

.. list-table::
   :header-rows: 1

   * - Term
     - Setup, 54.0 MHz
     - Hold, 54.0 MHz
     - Setup, 48.875 MHz
     - Hold, 48.875 MHz
   * - receiver data valid (R2)
     - 5.0 ns
     - 1.5 ns
     - 6.0 ns
     - 1.5 ns
   * - board mismatch (B4)
     - -0.3 ns
     - -0.3 ns
     - -0.3 ns
     - -0.3 ns
   * - FPGA requirement at 26 taps (F3, F7)
     - -1.34 ns
     - -0.99 ns
     - -1.34 ns
     - -0.99 ns
   * - margin
     - 3.36 ns
     - 0.21 ns
     - 4.36 ns
     - 0.21 ns

The budget closes at both rates. If the receiver's valid window does not
grow at the lower rates, that is with R1 at every rate, the margins are those
at 74.25 MHz, 0.86 ns and 0.21 ns, and the budget still closes. The hold margin
does not depend on the rate. The 1600x900 timing with CVT normal blanking
(59.125 MHz) is captured with margins between these and those at 74.25 MHz,
which the mode detector needs to measure it and find it unsupported. Inside
the device ``src_clk`` is constrained at 82.5 MHz, which covers every lower
rate.

LVDS output skew
----------------

Each link has four true LVDS data pairs on A pads and an emulated LVDS25E
clock pair on a C pad of the same bank, all serialized by ODDR71B from the
same edge clock. The panel receiver samples each data bit by its position
against the clock pair, so the budget is the skew between a link's clock pair
and its data pairs, against P1.

By F4 the emulated clock path is the later one, by 0.3 to 1.3 ns, so the data
pairs are delayed against the clock pairs. Every pair, clock and data, passes
a dynamic output delay cell (DELAYF) between its ODDR71B and the pad, so the
fixed insertion delay of the cell cancels and only the difference in taps
trims the skew. The data cells take LVDS_DATA_TAPS and the clock cells
LVDS_CLOCK_TAPS, both loaded by the link start sequence (Scaler interface,
section LVDS skew trim). nextpnr-ecp5 packs each cell into the pad's IOLOGIC
together with the serializer and enables its output delay there, as the
pack of the production design shows (run record of the LVDS skew trim).

With the reset values the trim is 32 taps, 0.8 ns at the nominal tap of F7,
the middle of F4. This fixed trim leaves the whole spread of F4 and of the
trim itself, 32 taps giving 0.64 to 0.96 ns by F7, taken as independent.

.. list-table::
   :header-rows: 1

   * - Term
     - Fixed trim of 32 taps
     - Board trim
   * - clock minus data after trim, F4 less F7 (fixed trim) or one tap
       step with F8 and F9 for a trim of up to 1.3 ns (board trim)
     - +-0.66 ns
     - +-0.355 ns
   * - spread of the four clock pairs, one trim for all links (F10)
     - in F4
     - +-0.05 ns
   * - ODDR71B pad-to-pad (F5)
     - +-0.10 ns
     - +-0.10 ns
   * - edge clock in one bank (F5)
     - +-0.05 ns
     - +-0.05 ns
   * - PLL jitter (F6)
     - +-0.10 ns
     - +-0.10 ns
   * - board pairs (B5)
     - +-0.10 ns
     - +-0.10 ns
   * - connector and cable (B5)
     - +-0.10 ns
     - +-0.10 ns
   * - total
     - +-1.11 ns
     - +-0.855 ns
   * - allowed (P1)
     - +-0.79 ns
     - +-0.79 ns
   * - margin
     - -0.32 ns
     - -0.065 ns

A board trim is set from the clock-to-data skew measured at the panel
receiver at one condition, which removes the process part of F4 and of the
tap delay, with the mean of the board and cable delays. What remains is the
rounding to whole taps and the reading of the measurement, one tap step
(0.025 ns), the drift of the emulated path and of the trim over voltage and
temperature, and the spread between pairs, which one setting per device
cannot remove. The trim drifts by F9 of its own delay, and the budget takes
the largest delay that F4 can need, 1.3 ns (52 nominal taps), which drifts by
0.13 ns. The sum is linear, as for the fixed trim.

**The LVDS budget still does not close** with the assumed figures, by
0.065 ns with a board trim of 1.3 ns and by 0.015 ns with one of 0.8 ns
(0.08 ns of trim drift), the best figure. The board trim takes it from
-0.32 ns to -0.065 ns. The cause is now the drift of the emulated path over
voltage and temperature (F8), which takes +-0.20 ns of the +-0.79 ns alone.
The budget closes if F8 and the trim drift together stay within +-0.265 ns,
that is 0.79 less the 0.45 ns of F5, F6 and B5, the tap step and F10. F8, F9
and F10 are to be replaced by the device's figures, or by a measurement of
the skew on a board over its temperature range.

SPI
---

SCK, MOSI and CS_N pass an I/O register and one fabric register in
``core_clk`` (13.33 ns). MISO passes a fabric stage register and leaves from
an I/O register. The stage register drives nothing but the I/O register, so
the placer can put it between the SPI logic and the pin, and neither path has
to cross the die in one cycle with logic in it.

A falling SCK edge at the pin is taken by the I/O register at the first
``core_clk`` edge at least 2.0 ns later (F3), within 15.33 ns. The fabric
register follows one cycle later, the edge is recognized in the cycle after
that, the stage register loads at its end, and the MISO register one cycle
later, 40.0 ns after the first sample. MISO then leaves the pin within 5.9 ns
(F1) and reaches the host after 0.5 ns (B6).

::

   MISO valid after SCK falling = 15.33 + 40.0 + 5.9 + 0.5 = 61.73 ns
   SCK low time               >= 61.73 + 10 (H1)          = 71.73 ns

A rising edge is found the same way, and MOSI, which the host changes on the
falling edge, is taken from the same sample as SCK, so it needs only to be
stable for 15.33 ns after the rising edge. The high time is set equal to the
low time. With both at least 75 ns, SCK may run at up to 6.67 MHz, and the
limit is set at 6.5 MHz (76.9 ns halves, 5.2 ns of margin).

CS_N must be seen low before the first rising SCK edge is sampled, and high
for at least one sample between transactions. Both need one ``core_clk``
period plus the input setup, 15.3 ns, and the limits of the Scaler interface
set 40 ns for each.
