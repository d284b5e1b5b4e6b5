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
     - input register with the zero-hold input delay, primary clock, setup /
       hold referred to the pins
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
   * - ``D``
     - -1.9 to 0.7 ns
     - -2.3 to 1.1 ns
   * - setup margin, 4.0 + D_min - 1.5
     - 0.6 ns
     - 0.2 ns
   * - hold margin, 4.0 - D_max - 0.8
     - 2.5 ns
     - 2.1 ns

The budget closes, with 0.2 ns of setup margin on the pins that cross edges.
Setup is short because the six loads slow the address more than the three
loads slow the clock. Delaying both forwarded clocks by 0.9 ns with output
delay cells would balance the other-edge margins at 1.1 ns setup and 1.2 ns
hold, at the cost of 0.9 ns of write-data hold margin (below) and of moving
the read capture 0.9 ns later.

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
   * - ``D``
     - -0.7 to 1.5 ns
     - -1.1 to 1.9 ns
   * - setup margin
     - 1.8 ns
     - 1.4 ns
   * - hold margin
     - 1.7 ns
     - 1.3 ns

The budget closes.

Read capture
~~~~~~~~~~~~

A READ launched at ``t = 0`` reaches the SDRAM at its clock edge
``C0 = T/2 + t_c``, where ``t_c`` is the forwarded clock's path, clock to pad
(F1) plus load (B2) plus flight (B1), 3.0 to 7.7 ns. At CAS latency 3 the
data is valid at the SDRAM from ``C0 + 2T + t_AC`` to ``C0 + 3T + t_OH``, and
reaches the FPGA pins after its own flight ``t_d`` (B1). The I/O registers
capture it on a falling edge of ``mem_clk`` (the one chosen by
``READ_RETURN_CYCLES``), which needs the data 2.0 ns before the edge and 0.0
ns after it (F3).

.. list-table::
   :header-rows: 1

   * - Corner
     - ``t_c``
     - ``t_d``
     - valid at the FPGA pins
     - capture edges that fit
   * - fast
     - 3.0
     - 0.5
     - 28.9 to 34.2 ns
     - none on a falling edge (28.0 and 36.0 fall outside 30.9 to 34.2)
   * - nominal
     - 5.35
     - 0.7
     - 31.45 to 36.75 ns
     - 36.0 (setup 2.55, hold 0.75)
   * - slow
     - 7.7
     - 0.9
     - 34.0 to 39.3 ns
     - 36.0 (setup 0.0, hold 3.3)

The window that is valid at every corner is 34.0 to 34.2 ns, 0.2 ns wide,
against the 2.0 ns that the input register needs. **The read capture budget
does not close**, by 1.8 ns. The window's width is
``T - t_AC + t_OH - (spread of t_c) - (spread of t_d)``, 4.9 ns less the
spread of ``t_c``, so the budget closes only if the forwarded clock's path
varies by at most 2.9 ns, that is a clock-to-pad spread (F1) of at most 2.1 ns
instead of the assumed 3.9 ns. No fixed capture phase can close it over the
assumed spread, because the spread is in the round trip itself. The remedies,
in order of preference:

* obtain the grade 7 clock-to-pad spread of the device at the board's supply
  tolerance, which may lie within 2.1 ns;
* train the capture at initialization with the dynamic input delay of each
  byte lane against a pattern written to the SDRAM, and repeat the training
  at intervals;
* return one forwarded clock to the device on a spare bank 4 pin and capture
  with it, which cancels the clock-to-pad spread.

Receiver input at 74.25 MHz
---------------------------

The 52 source pins are captured by I/O registers on ``src_clk``, which enters
on PCLKT6_0 and the primary clock network. With the zero-hold input delay the
registers need the data 2.0 ns before and 0.0 ns after the clock edge at the
pins (F3).

.. list-table::
   :header-rows: 1

   * - Term
     - Setup
     - Hold
   * - receiver data valid (R1)
     - 2.5 ns
     - 1.5 ns
   * - board mismatch (B4)
     - -0.3 ns
     - -0.3 ns
   * - FPGA requirement (F3)
     - -2.0 ns
     - -0.0 ns
   * - margin
     - 0.2 ns
     - 1.2 ns

The budget closes. Reducing the input delay by 0.5 ns from its zero-hold value
would balance the margins at 0.7 ns each. The later 1600x900 mode at 108 MHz
needs this budget again with the receiver's figures at that rate.

LVDS output skew
----------------

Each link has four true LVDS data pairs on A pads and an emulated LVDS25E
clock pair on a C pad of the same bank, all serialized by ODDR71B from the
same edge clock. The panel receiver samples each data bit by its position
against the clock pair, so the budget is the skew between a link's clock pair
and its data pairs, against P1.

.. list-table::
   :header-rows: 1

   * - Term
     - Skew
   * - LVDS25E against LVDS after trim (F4 less a fixed trim at its middle)
     - +-0.50 ns
   * - ODDR71B pad-to-pad (F5)
     - +-0.10 ns
   * - edge clock in one bank (F5)
     - +-0.05 ns
   * - PLL jitter (F6)
     - +-0.10 ns
   * - board pairs (B5)
     - +-0.10 ns
   * - connector and cable (B5)
     - +-0.10 ns
   * - total
     - +-0.95 ns
   * - allowed (P1)
     - +-0.79 ns
   * - margin
     - -0.16 ns

**The LVDS budget does not close** with the assumed spread of the emulated
output path, by 0.16 ns. It closes if the emulated path's spread after trim
is within +-0.34 ns. Two further points remain open. The fixed trim must be
applied to the later of the two paths: ``lvds_tx`` delays the clock pairs
(``CLOCK_DELAY``, now 0), which helps only if the emulated path is the faster
one, while F4 assumes it is the slower, in which case the 16 data pairs need
the delay instead. And the trim value can be set only once the LVDS25E and
LVDS output delays of the device are known.

SPI
---

SCK, MOSI and CS_N pass an I/O register and one fabric register in
``core_clk`` (13.33 ns), and MISO leaves from an I/O register.

A falling SCK edge at the pin is taken by the I/O register at the first
``core_clk`` edge at least 2.0 ns later (F3), within 15.33 ns. The fabric
register follows one cycle later, the edge is recognized in the cycle after
that, and the MISO register loads at its end, 26.67 ns after the first
sample. MISO then leaves the pin within 5.9 ns (F1) and reaches the host after
0.5 ns (B6).

::

   MISO valid after SCK falling = 15.33 + 26.67 + 5.9 + 0.5 = 48.4 ns
   SCK low time               >= 48.4 + 10 (H1)           = 58.4 ns

A rising edge is found the same way, and MOSI, which the host changes on the
falling edge, is taken from the same sample as SCK, so it needs only to be
stable for 15.33 ns after the rising edge. The high time is set equal to the
low time. With both at least 60 ns, SCK may run at up to 8.3 MHz, and the
limit is set at 8.0 MHz (62.5 ns halves, 2.1 ns of margin).

CS_N must be seen low before the first rising SCK edge is sampled, and high
for at least one sample between transactions. Both need one ``core_clk``
period plus the input setup, 15.3 ns, and the limits of the Scaler interface
set 40 ns for each.
