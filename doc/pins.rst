Pin and clock plan
==================

The scaler uses 232 of the 259 user I/O of the LFE5U-85F in the CABGA554
package. The 2.5 V side banks 7 and 2 carry the four panel links, their
oscillators and the panel enables. The 3.3 V banks carry the source receiver,
the SDRAM bus and the host port. ``constraints/scaler.lpf`` places every port
of ``scaler_top`` and sets its I/O standard. ``scripts/check_pins.py`` checks
that file against the device database of Project Trellis (``iodb.json``,
package ``CABGA554``) and against the tables below.

The pinout is frozen as of commit 178dacc, the first full place and route
with the production constraints, which placed and routed every port on four
seeds. A change to a pin after it goes through the same review as a change
to the architecture. No release since 1.0 has added a port or moved a site:
neither the 1600x900 mode and the LVDS skew trim of release 1.1, nor the
sources of another size, the test patterns and the memory test of release
1.2, nor the timing table of release 1.3. The only change to the LPF since
release 1.0 is the ``src_clk`` FREQUENCY, raised from 74.25 to 82.5 MHz in
release 1.2, and the LPF of release 1.3 equals that of release 1.2. Each of
its 212 LOCATE sites equals the ball that the bank maps below give for the
port, and every I/O type, drive and slew is that of I/O settings.

Banks
-----

.. list-table::
   :header-rows: 1

   * - Bank
     - Edge
     - VCCIO
     - Pins
     - Used
     - Spare
     - Contents
   * - 0
     - top, left
     - 3.3 V
     - 32
     - 32
     - 0
     - SDRAM bytes 0 and 1, address and command (14)
   * - 1
     - top, right
     - 3.3 V
     - 40
     - 40
     - 0
     - SDRAM command (4), bytes 2 to 5
   * - 3
     - right, lower
     - 3.3 V
     - 48
     - 48
     - 0
     - SDRAM ``sdram_clk[1]``, ``sdram_a[12:11]``, bytes 6 to 10
   * - 4
     - bottom, right
     - 3.3 V
     - 14
     - 10
     - 4
     - SDRAM byte 11, ``sdram_cke``
   * - 6
     - left, lower
     - 3.3 V
     - 48
     - 48
     - 0
     - source clock, syncs and ``src_data[43:0]``
   * - 8
     - bottom, left
     - 3.3 V
     - 13
     - 10
     - 3
     - ``src_data[47:44]``, host port, ``reset_n``; the configuration flash keeps MOSI, MISO and CSSPIN
   * - 7
     - left, upper
     - 2.5 V
     - 32
     - 23
     - 9
     - links 0 and 1, ``osc_panel``, panel enables
   * - 2
     - right, upper
     - 2.5 V
     - 32
     - 21
     - 11
     - links 2 and 3, ``osc_sys``
   * -
     -
     -
     - 259
     - 232
     - 27
     -

The pins add up by interface as follows.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Arithmetic
   * - source
     - 52
     - 48 data, clock, DE, HS, VS
   * - SDRAM
     - 130
     - 96 DQ, 12 DQM, 13 address, 2 bank, CS_N, RAS_N, CAS_N, WE_N, CKE, 2 clocks
   * - panel links
     - 40
     - 16 data pairs and 4 clock pairs, two pins each
   * - host
     - 6
     - SCK, MOSI, MISO, CS_N, IRQ_N, RESET_N
   * - oscillators
     - 2
     - ``osc_sys``, ``osc_panel``
   * - panel enables
     - 2
     - ``panel_vdd_en``, ``panel_bl_en``
   * - total
     - 232
     -

Banks 0, 1, 3, 4 and 6 have 182 pins, the source and SDRAM count. The source
takes all 48 pins of bank 6 and four of bank 8, so the SDRAM has banks 0, 1
and 3 and ten pins of bank 4 (32 + 40 + 48 + 10 = 130). Bank 8 then holds the
four source pins and the six host pins, which leaves its three flash pins.
Bank 7 holds 8 x 2 data pins, 2 x 2 clock pins, the oscillator and the two
enables (23). Bank 2 holds the same pairs and its oscillator (21).

The SDRAM bytes never span a bank. A byte lane is eight DQ pins and its DQM, 9
pins, so a bank of ``n`` pins with ``k`` whole lanes leaves ``n - 9k`` pins for
address, command and clocks. With 32 = 2 x 9 + 14, 40 = 4 x 9 + 4,
48 = 5 x 9 + 3 and 10 = 9 + 1, these come to 14 + 4 + 3 + 1 = 22, which is
exactly the 13 address, 2 bank, 5 command and 2 clock pins. No other split
keeps every lane whole with most of the address and command group together.

Ports
-----

Every port of ``scaler_top`` is listed below with its direction, bank, pins
and I/O standard. Buses are listed from the high bit to the low bit, and the
bank maps at the end give the ball of every bit. Drive, slew and pull are in
the section I/O settings.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Bank
     - Pins
     - I/O standard
   * - ``osc_sys``
     - in
     - 2
     - N21
     - LVCMOS25
   * - ``osc_panel``
     - in
     - 7
     - N6
     - LVCMOS25
   * - ``reset_n``
     - in
     - 8
     - AD3
     - LVCMOS33
   * - ``src_clk``
     - in
     - 6
     - H2
     - LVCMOS33
   * - ``src_de``, ``src_hs``, ``src_vs``
     - in
     - 6
     - H3, J3, H1
     - LVCMOS33
   * - ``src_data[43:0]``
     - in
     - 6
     - bank 6 map
     - LVCMOS33
   * - ``src_data[47:44]``
     - in
     - 8
     - AD1, AC1, AB1, AA1
     - LVCMOS33
   * - ``sdram_clk[0]``, ``sdram_clk[1]``
     - out
     - 0, 3
     - A12, H24
     - LVCMOS33
   * - ``sdram_cke``
     - out
     - 4
     - AA25
     - LVCMOS33
   * - ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - out
     - 1
     - E13, E14, D13, D14
     - LVCMOS33
   * - ``sdram_ba[1:0]``
     - out
     - 0
     - A13, D11
     - LVCMOS33
   * - ``sdram_a[10:0]``
     - out
     - 0
     - bank 0 map
     - LVCMOS33
   * - ``sdram_a[12:11]``
     - out
     - 3
     - H25, J24
     - LVCMOS33
   * - ``sdram_dqm[1:0]``
     - out
     - 0
     - A9, D5
     - LVCMOS33
   * - ``sdram_dqm[5:2]``
     - out
     - 1
     - D22, A18, C17, A14
     - LVCMOS33
   * - ``sdram_dqm[10:6]``
     - out
     - 3
     - T26, R24, U22, P23, L24
     - LVCMOS33
   * - ``sdram_dqm[11]``
     - out
     - 4
     - AF25
     - LVCMOS33
   * - ``sdram_dq[15:0]``
     - inout
     - 0
     - bank 0 map
     - LVCMOS33
   * - ``sdram_dq[47:16]``
     - inout
     - 1
     - bank 1 map
     - LVCMOS33
   * - ``sdram_dq[87:48]``
     - inout
     - 3
     - bank 3 map
     - LVCMOS33
   * - ``sdram_dq[95:88]``
     - inout
     - 4
     - bank 4 map
     - LVCMOS33
   * - ``lvds_data[7:0]``
     - out
     - 7
     - A pads with their B complements, bank 7 map
     - LVDS
   * - ``lvds_data[15:8]``
     - out
     - 2
     - A pads with their B complements, bank 2 map
     - LVDS
   * - ``lvds_clk[1:0]``
     - out
     - 7
     - H4, B1 (C pads, D complements L5, B3)
     - LVDS25E
   * - ``lvds_clk[3:2]``
     - out
     - 2
     - H23, B26 (C pads, D complements L22, B24)
     - LVDS25E
   * - ``panel_vdd_en``, ``panel_bl_en``
     - out
     - 7
     - E4, F3
     - LVCMOS25
   * - ``spi_sck``, ``spi_mosi``, ``spi_cs_n``
     - in
     - 8
     - AE1, AF2, AB2
     - LVCMOS33
   * - ``spi_miso``, ``irq_n``
     - out
     - 8
     - AC2, AB3
     - LVCMOS33

Pin assignment
--------------

Source
~~~~~~

``src_clk`` is on PCLKT6_0 (H2), so it reaches the primary clock network
without fabric routing. It runs at 74.25 MHz in modes 1 and 2 and at 54.0 MHz
in mode 3 (48.875 MHz in its reduced-blanking variant), which sends pixel
pairs on the same pins as 1080p. A timing of the host's table runs it at 10
to 82.5 MHz, as pairs or as single pixels on ``src_data[23:0]`` (Scaler
specification, section Timing table). DE, HS and VS share its pad group (H3, J3,
H1).
``src_data[43:0]`` follows bank 6 from row 50 down to row 92 in PIO order, and
``src_data[47:44]`` continues on the bank 8 pins next to that corner (AA1, AB1,
AC1, AD1, the configuration pins D7 to D4).

SDRAM
~~~~~

Devices 0 to 2 (bytes 0 to 5) sit along the top edge and devices 3 to 5
(bytes 6 to 11) along the right edge. Device ``d`` takes bytes ``2d`` and
``2d + 1``. ``sdram_clk[0]`` drives devices 0 to 2 and ``sdram_clk[1]``
devices 3 to 5, so each forwarded clock has three loads. Each lane keeps its
DQM in the middle of its eight DQ pins.

.. list-table::
   :header-rows: 1

   * - Group
     - Bank
     - Pins
   * - ``sdram_a[10:0]``, ``sdram_ba[1:0]``, ``sdram_clk[0]``
     - 0
     - D9 to A13 (columns 51 to 65), ``sdram_clk[0]`` on A12
   * - ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - 1
     - E13, E14, D13, D14
   * - ``sdram_clk[1]``, ``sdram_a[11]``, ``sdram_a[12]``
     - 3
     - H24, J24, H25
   * - ``sdram_cke``
     - 4
     - AA25
   * - bytes 0, 1
     - 0
     - A2 to D8 (columns 4 to 49)
   * - bytes 2 to 5
     - 1
     - C13 to A25 (columns 74 to 121)
   * - bytes 6 to 10
     - 3
     - H26 to W24 (rows 47 to 92)
   * - byte 11
     - 4
     - AB26 to AA25 (columns 121 to 112)

The 18 address and command pins of banks 0 and 1 form one group at the middle
of the top edge, between device 0 and devices 1 and 2. The four that do not fit
are those with the least timing pressure: the second clock, placed by its own
three devices, the two top row-address bits, and CKE, which is static after
initialization.

Panel links
~~~~~~~~~~~

The data pairs are true LVDS outputs and take all eight A/B pairs of banks 7
and 2. The clock pairs are LVDS25E on C/D pads and need the board's resistor
network. ``lvds_data[4l + k]`` is data pair ``k`` of link ``l``.

.. list-table::
   :header-rows: 1

   * - Link
     - Bank
     - Data pairs 0 to 3 (A pads)
     - Clock pair (C pad)
   * - 0
     - 7
     - C2, D4, D2, F2 (rows 11 to 20)
     - B1 (row 14)
   * - 1
     - 7
     - F5, J6, K5, K4 (rows 35 to 44)
     - H4 (row 38)
   * - 2
     - 2
     - C25, D23, D25, F25 (rows 11 to 20)
     - B26 (row 14)
   * - 3
     - 2
     - F22, J21, K22, K23 (rows 35 to 44)
     - H23 (row 38)

Every pair leaves its ODDR71B through a DELAYF output delay cell, which the
link start sequence loads with LVDS_DATA_TAPS (data pairs) or
LVDS_CLOCK_TAPS (clock pairs). Slot ``k`` of a link word is driven on ODDR71B
input ``Dk``, on the assumption that the primitive sends ``D0`` first. With
that, the words leave in the slot order of the Scaler microarchitecture,
section Panel link mapping.

Each clock pair sits in the middle of its four data pairs. ``panel_vdd_en``
and ``panel_bl_en`` use E4 and F3 (row 20, C and D), which carry no pair.
The PLL input pads C2 and C25 are data pairs, so the oscillators use their
PCLK pads instead.

Host and oscillators
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Pin
     - Bank
     - Pad function
   * - ``osc_sys``
     - N21
     - 2
     - PCLKT2_0
   * - ``osc_panel``
     - N6
     - 7
     - PCLKT7_0
   * - ``spi_sck``
     - AE1
     - 8
     - D3
   * - ``spi_mosi``
     - AF2
     - 8
     - D2
   * - ``spi_cs_n``
     - AB2
     - 8
     - SN/CSN
   * - ``spi_miso``
     - AC2
     - 8
     - CS1N
   * - ``irq_n``
     - AB3
     - 8
     - DOUT/CSON
   * - ``reset_n``
     - AD3
     - 8
     - WRITEN

The bank 8 pins become user I/O after configuration because the LPF disables
the slave SPI, master SPI and slave parallel ports (``SYSCONFIG``). The
configuration flash keeps D0/MOSI (AE2), D1/MISO (AD2) and CSSPIN (AA2) and
needs no other bank 8 pin, so it must be read in single-bit SPI mode.
The oscillators must drive 2.5 V levels because they sit in 2.5 V banks.

I/O settings
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - IO_TYPE
     - Drive
     - Slew
     - Pull
   * - source inputs, ``src_clk``
     - LVCMOS33
     -
     -
     - none
   * - SDRAM address, command, CKE
     - LVCMOS33
     - 16 mA
     - fast
     - none
   * - ``sdram_clk``
     - LVCMOS33
     - 12 mA
     - fast
     - none
   * - ``sdram_dq``, ``sdram_dqm``
     - LVCMOS33
     - 8 mA
     - fast
     - none
   * - ``lvds_data``
     - LVDS
     - 3.5 mA (default)
     -
     -
   * - ``lvds_clk``
     - LVDS25E
     -
     -
     -
   * - ``osc_sys``, ``osc_panel``
     - LVCMOS25
     -
     -
     - none
   * - ``panel_vdd_en``, ``panel_bl_en``
     - LVCMOS25
     - default
     - slow
     - down
   * - ``spi_sck``, ``spi_mosi``
     - LVCMOS33
     -
     -
     - down
   * - ``spi_cs_n``, ``reset_n``
     - LVCMOS33
     -
     -
     - up
   * - ``spi_miso``, ``irq_n``
     - LVCMOS33
     - 8 mA
     - slow
     - none

Address and command drive six loads, hence the strongest setting. nextpnr
sets DRIVE only on 3.3 V pins, so the 2.5 V enables keep the default drive.
The pull-down on the panel enables holds the panel off while the device is
being configured.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Path
   * - ``src_clk``
     - 74.25 MHz, 54.0 or 48.875 MHz in mode 3, 10 to 82.5 MHz for a table
       entry, constrained at 82.5 MHz
     - PCLKT6_0 (H2)
     - primary clock network
   * - ``core_clk``
     - 75 MHz
     - PLL_UR CLKOP
     - primary clock network
   * - ``mem_clk``
     - 125 MHz
     - PLL_UR CLKOS
     - primary clock network
   * - ``capture_clk``
     - 125 MHz
     - PLL_UR CLKOS2, phase stepped at run time
     - primary clock network
   * - ``link_eclk``
     - 210 MHz
     - PLL_UL CLKOP
     - left ECLKBRIDGECS, its ECLKSYNCB, ECLK1 of banks 7 and 2
   * - ``pnl_clk``
     - 60 MHz
     - CLKDIVF, divide by 3.5, on bank 2 ECLK1
     - primary clock network
   * - ``osc_sys``
     - 25 MHz
     - PCLKT2_0 (N21)
     - primary clock network to PLL_UR and the panel power sequencer
   * - ``osc_panel``
     - 30 MHz
     - PCLKT7_0 (N6)
     - primary clock network to PLL_UL and the link start sequencer

Both PLLs use internal feedback (``FEEDBK_PATH = "INT_OP"``), so the CLKOP
frequency is ``f_in x CLKFB_DIV / CLKI_DIV`` and the VCO runs at CLKOP times
``CLKOP_DIV``. A CPHASE of ``DIV - 1`` gives zero phase.

.. list-table::
   :header-rows: 1

   * - PLL
     - Input
     - CLKI_DIV
     - CLKFB_DIV
     - PFD
     - CLKOP
     - VCO
     - CLKOS
   * - PLL_UR
     - 25 MHz
     - 1
     - 3
     - 25 MHz
     - 25 x 3 = 75 MHz (DIV 10, CPHASE 9)
     - 75 x 10 = 750 MHz
     - 750 / 6 = 125 MHz (DIV 6, CPHASE 5), and CLKOS2 the same
   * - PLL_UL
     - 30 MHz
     - 1
     - 7
     - 30 MHz
     - 30 x 7 = 210 MHz (DIV 3, CPHASE 2)
     - 210 x 3 = 630 MHz
     -

Both VCO frequencies lie inside the data sheet's range of 400 to 800 MHz.
``pnl_clk`` is 210 / 3.5 = 60 MHz, and the default panel frame of 680 x 1470
link clocks gives 60 MHz / 999,600 = 60.02 Hz.

Edge clock and serializer start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One gated edge clock feeds all twenty ODDR71B and the divider. PLL_UL drives
the left ECLKBRIDGECS (``X0/Y46/ECLKBRIDGECS1``), whose output passes the
bridge ECLKSYNCB (``BRGECLKSYNC1``, with STOP) onto the bridge edge clock. That
clock is the ECLK1 of bank 7 and of bank 2, and the CLKDIVF that makes
``pnl_clk`` takes the bank 2 ECLK1. There is no second divider, so the two
sides cannot differ in word phase.

Each ODDR71B takes its word position from the edge clock edge at which it
leaves reset. The sequencer in ``clock_reset`` therefore runs from
``osc_panel``, which keeps running when the PLL does not, and releases every
serializer while the edge clock is stopped. It loads the output delay cells
in the same stop, and a link restart by COMMIT bit 2 enters at the stop
step.

.. list-table::
   :header-rows: 1

   * - Step
     - STOP
     - ``link_rst``
     - Leaves after
   * - wait for lock
     - 0
     - 1
     - lock held for 1024 oscillator cycles (34 us)
   * - stop
     - 1
     - 1
     - 8 cycles (267 ns, 56 edge clock periods)
   * - load delay cells
     - 1
     - 1
     - ``2n + 3`` cycles for the larger tap count ``n``, at most 257 (8.6 us)
   * - release
     - 1
     - 0
     - 8 cycles
   * - run
     - 0
     - 0
     - loss of PLL_UL lock, which returns to the first step, or a link
       restart, which returns to the stop step

Resets
~~~~~~

``reset_n`` is an asynchronous input with a pull-up. What it resets, the
resets from the PLL locks and the soft resets are given in Clocks and
resets, section Resets. The panel timing, the power sequence delays and
their reset values are registers of the Scaler interface.

Checks
------

``scripts/check_pins.py`` reads the LPF, the port list of ``scaler_top`` and the
device database, prints the table of pins used by bank and exits with status 1
on any of the following:

* a port without a LOCATE or an IO_TYPE, or a constraint on a name that is not a port
* a pin outside the package, or a pin used twice, where a differential output
  also claims its complement pad
* an LVDS output off an A pad, an LVDS25E output off a C pad, or either outside
  a side bank, a link pair outside banks 7 and 2, or a link port of the wrong type
* an I/O type that does not match the bank VCCIO (LVDS, LVDS25E and LVCMOS25
  at 2.5 V, LVCMOS33 at 3.3 V)
* a 3.3 V output without DRIVE, an output without SLEWRATE, or DRIVE on an input or a 2.5 V pin
* ``src_clk``, ``osc_sys`` or ``osc_panel`` off its PCLK pad, or a flash pin used
* an SDRAM byte lane spread over two banks
* a bank count or the total that differs from the table above
* a missing or wrong FREQUENCY for any of the seven clocks

An unreadable input or an LPF statement that it cannot parse gives status 2.
Run it from the repository root::

   python3 scripts/check_pins.py

Bank maps
---------

Each row of a side bank is one PIO site with pads A to D, and each column of a
top or bottom bank one site with pads A and B. An entry gives the ball and its
port.

Bank 7
~~~~~~

.. list-table::
   :header-rows: 1

   * - Row
     - A
     - B
     - C
     - D
   * - 11
     - C2 lvds_data[0]
     - C1 lvds_data[0] (complement)
     - C4 unused
     - C3 unused
   * - 14
     - D4 lvds_data[1]
     - D3 lvds_data[1] (complement)
     - B1 lvds_clk[0]
     - B3 lvds_clk[0] (complement)
   * - 17
     - D2 lvds_data[2]
     - E1 lvds_data[2] (complement)
     - E3 unused
     - D1 unused
   * - 20
     - F2 lvds_data[3]
     - F1 lvds_data[3] (complement)
     - E4 panel_vdd_en
     - F3 panel_bl_en
   * - 35
     - F5 lvds_data[4]
     - F4 lvds_data[4] (complement)
     - H5 unused
     - H6 unused
   * - 38
     - J6 lvds_data[5]
     - K6 lvds_data[5] (complement)
     - H4 lvds_clk[1]
     - L5 lvds_clk[1] (complement)
   * - 41
     - K5 lvds_data[6]
     - J4 lvds_data[6] (complement)
     - M6 unused
     - M4 unused
   * - 44
     - K4 lvds_data[7]
     - L4 lvds_data[7] (complement)
     - N6 osc_panel
     - N5 unused

Bank 2
~~~~~~

.. list-table::
   :header-rows: 1

   * - Row
     - A
     - B
     - C
     - D
   * - 11
     - C25 lvds_data[8]
     - C26 lvds_data[8] (complement)
     - C23 unused
     - C24 unused
   * - 14
     - D23 lvds_data[9]
     - D24 lvds_data[9] (complement)
     - B26 lvds_clk[2]
     - B24 lvds_clk[2] (complement)
   * - 17
     - D25 lvds_data[10]
     - E26 lvds_data[10] (complement)
     - E24 unused
     - D26 unused
   * - 20
     - F25 lvds_data[11]
     - F26 lvds_data[11] (complement)
     - E23 unused
     - F24 unused
   * - 35
     - F22 lvds_data[12]
     - F23 lvds_data[12] (complement)
     - H22 unused
     - H21 unused
   * - 38
     - J21 lvds_data[13]
     - K21 lvds_data[13] (complement)
     - H23 lvds_clk[3]
     - L22 lvds_clk[3] (complement)
   * - 41
     - K22 lvds_data[14]
     - J23 lvds_data[14] (complement)
     - M21 unused
     - M23 unused
   * - 44
     - K23 lvds_data[15]
     - L23 lvds_data[15] (complement)
     - N21 osc_sys
     - N22 unused

Bank 6
~~~~~~

.. list-table::
   :header-rows: 1

   * - Row
     - A
     - B
     - C
     - D
   * - 47
     - H3 src_de
     - J3 src_hs
     - H2 src_clk
     - H1 src_vs
   * - 50
     - K2 src_data[0]
     - J1 src_data[1]
     - K3 src_data[2]
     - L3 src_data[3]
   * - 53
     - L2 src_data[4]
     - M1 src_data[5]
     - K1 src_data[6]
     - L1 src_data[7]
   * - 56
     - N1 src_data[8]
     - N2 src_data[9]
     - N3 src_data[10]
     - M3 src_data[11]
   * - 71
     - P4 src_data[12]
     - P5 src_data[13]
     - P6 src_data[14]
     - N4 src_data[15]
   * - 74
     - R4 src_data[16]
     - T5 src_data[17]
     - R6 src_data[18]
     - T4 src_data[19]
   * - 77
     - V4 src_data[20]
     - U5 src_data[21]
     - U6 src_data[22]
     - U4 src_data[23]
   * - 80
     - W4 src_data[24]
     - V6 src_data[25]
     - W5 src_data[26]
     - W6 src_data[27]
   * - 83
     - T3 src_data[28]
     - U3 src_data[29]
     - R3 src_data[30]
     - P3 src_data[31]
   * - 86
     - P2 src_data[32]
     - P1 src_data[33]
     - T2 src_data[34]
     - R1 src_data[35]
   * - 89
     - V1 src_data[36]
     - U2 src_data[37]
     - U1 src_data[38]
     - T1 src_data[39]
   * - 92
     - V3 src_data[40]
     - W1 src_data[41]
     - W2 src_data[42]
     - W3 src_data[43]

Bank 3
~~~~~~

.. list-table::
   :header-rows: 1

   * - Row
     - A
     - B
     - C
     - D
   * - 47
     - H24 sdram_clk[1]
     - J24 sdram_a[11]
     - H25 sdram_a[12]
     - H26 sdram_dq[48]
   * - 50
     - K25 sdram_dq[49]
     - J26 sdram_dq[50]
     - K24 sdram_dq[51]
     - L24 sdram_dqm[6]
   * - 53
     - L25 sdram_dq[52]
     - M26 sdram_dq[53]
     - K26 sdram_dq[54]
     - L26 sdram_dq[55]
   * - 56
     - N26 sdram_dq[56]
     - N25 sdram_dq[57]
     - N24 sdram_dq[58]
     - M24 sdram_dq[59]
   * - 71
     - P23 sdram_dqm[7]
     - P22 sdram_dq[60]
     - P21 sdram_dq[61]
     - N23 sdram_dq[62]
   * - 74
     - R23 sdram_dq[63]
     - T22 sdram_dq[64]
     - R21 sdram_dq[65]
     - T23 sdram_dq[66]
   * - 77
     - V23 sdram_dq[67]
     - U22 sdram_dqm[8]
     - U21 sdram_dq[68]
     - U23 sdram_dq[69]
   * - 80
     - W23 sdram_dq[70]
     - V21 sdram_dq[71]
     - W22 sdram_dq[72]
     - W21 sdram_dq[73]
   * - 83
     - T24 sdram_dq[74]
     - U24 sdram_dq[75]
     - R24 sdram_dqm[9]
     - P24 sdram_dq[76]
   * - 86
     - P25 sdram_dq[77]
     - P26 sdram_dq[78]
     - T25 sdram_dq[79]
     - R26 sdram_dq[80]
   * - 89
     - V26 sdram_dq[81]
     - U25 sdram_dq[82]
     - U26 sdram_dq[83]
     - T26 sdram_dqm[10]
   * - 92
     - V24 sdram_dq[84]
     - W26 sdram_dq[85]
     - W25 sdram_dq[86]
     - W24 sdram_dq[87]

Bank 0
~~~~~~

.. list-table::
   :header-rows: 1

   * - Column
     - A
     - B
   * - 4
     - A2 sdram_dq[0]
     - A3 sdram_dq[1]
   * - 6
     - B4 sdram_dq[2]
     - A4 sdram_dq[3]
   * - 9
     - D5 sdram_dqm[0]
     - C5 sdram_dq[4]
   * - 11
     - E6 sdram_dq[5]
     - D6 sdram_dq[6]
   * - 13
     - C6 sdram_dq[7]
     - B6 sdram_dq[8]
   * - 15
     - A5 sdram_dq[9]
     - A6 sdram_dq[10]
   * - 18
     - A8 sdram_dq[11]
     - A9 sdram_dqm[1]
   * - 20
     - B8 sdram_dq[12]
     - C8 sdram_dq[13]
   * - 49
     - E8 sdram_dq[14]
     - D8 sdram_dq[15]
   * - 51
     - D9 sdram_a[0]
     - C9 sdram_a[1]
   * - 54
     - E10 sdram_a[2]
     - D10 sdram_a[3]
   * - 56
     - C10 sdram_a[4]
     - B10 sdram_a[5]
   * - 58
     - A10 sdram_a[6]
     - A11 sdram_a[7]
   * - 60
     - C11 sdram_a[8]
     - B11 sdram_a[9]
   * - 63
     - E11 sdram_a[10]
     - D11 sdram_ba[0]
   * - 65
     - A12 sdram_clk[0]
     - A13 sdram_ba[1]

Bank 1
~~~~~~

.. list-table::
   :header-rows: 1

   * - Column
     - A
     - B
   * - 69
     - E13 sdram_cs_n
     - E14 sdram_ras_n
   * - 71
     - D13 sdram_cas_n
     - D14 sdram_we_n
   * - 74
     - C13 sdram_dq[16]
     - C14 sdram_dq[17]
   * - 76
     - B13 sdram_dq[18]
     - B14 sdram_dq[19]
   * - 78
     - A14 sdram_dqm[2]
     - A15 sdram_dq[20]
   * - 80
     - D16 sdram_dq[21]
     - E16 sdram_dq[22]
   * - 83
     - B16 sdram_dq[23]
     - C16 sdram_dq[24]
   * - 85
     - A16 sdram_dq[25]
     - A17 sdram_dq[26]
   * - 96
     - B17 sdram_dq[27]
     - C17 sdram_dqm[3]
   * - 98
     - D17 sdram_dq[28]
     - E17 sdram_dq[29]
   * - 101
     - C18 sdram_dq[30]
     - D18 sdram_dq[31]
   * - 103
     - E19 sdram_dq[32]
     - D19 sdram_dq[33]
   * - 105
     - C19 sdram_dq[34]
     - B19 sdram_dq[35]
   * - 107
     - A18 sdram_dqm[4]
     - A19 sdram_dq[36]
   * - 110
     - A21 sdram_dq[37]
     - A22 sdram_dq[38]
   * - 112
     - B21 sdram_dq[39]
     - C21 sdram_dq[40]
   * - 114
     - D21 sdram_dq[41]
     - E21 sdram_dq[42]
   * - 116
     - C22 sdram_dq[43]
     - D22 sdram_dqm[5]
   * - 119
     - A23 sdram_dq[44]
     - B23 sdram_dq[45]
   * - 121
     - A24 sdram_dq[46]
     - A25 sdram_dq[47]

Bank 4
~~~~~~

.. list-table::
   :header-rows: 1

   * - Column
     - A
     - B
   * - 107
     - AA22 unused
     - AA23 unused
   * - 110
     - AB24 unused
     - AA24 unused
   * - 112
     - AB25 sdram_dq[95]
     - AA25 sdram_cke
   * - 114
     - AE25 sdram_dq[93]
     - AD25 sdram_dq[94]
   * - 116
     - AF25 sdram_dqm[11]
     - AE26 sdram_dq[92]
   * - 119
     - AD26 sdram_dq[90]
     - AC26 sdram_dq[91]
   * - 121
     - AB26 sdram_dq[88]
     - AA26 sdram_dq[89]

Bank 8
~~~~~~

.. list-table::
   :header-rows: 1

   * - Column
     - A
     - B
   * - 4
     - AA1 src_data[44]
     - AB1 src_data[45]
   * - 6
     - AC1 src_data[46]
     - AD1 src_data[47]
   * - 9
     - AE1 spi_sck
     - AF2 spi_mosi
   * - 11
     - AD2 unused
     - AE2 unused
   * - 13
     - AB2 spi_cs_n
     - AC2 spi_miso
   * - 15
     - AA2 unused
     - AB3 irq_n
   * - 18
     - AD3 reset_n
     -
