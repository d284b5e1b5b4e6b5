Floorplan
=========

The design is placed on the 127 x 96 tile grid of the LFE5U-85F by the
static placer of nextpnr-ecp5. Tile ``X0`` is the left edge and ``X126`` the
right, ``Y0`` the top edge and ``Y95`` the bottom. The pins fix the edges: the
SDRAM bus takes the top edge (banks 0 and 1), the lower right side (bank 3)
and the right end of the bottom edge (bank 4), the source takes the lower
left side (bank 6), and the four panel links take the upper halves of both
sides (banks 7 and 2). Apart from the pins, three clocking cells and the
registers of the SDRAM pins, nothing is constrained, so every unit of
the fabric is where the placer put it.

The figures and tables below are from the release run of ``make full`` on
commit b824d77, seed 1, the committed seed. That run draws the picture and
writes the tables from the routed design and the log of seed 1::

   python3 flow/placement_png.py build/full/seed1/routed.json build/full/placement.png --scale 3 --legend build/full/placement_legend.txt
   python3 flow/floorplan_report.py build/full/seed1/routed.json build/full/seed1/pnr.log > build/full/floorplan.rst

Units on the die
----------------

.. figure:: ../runs/placement.png

   Placement of b824d77, seed 1, three pixels per tile, top edge at the top.
   Lanes lime, window buffers mint, tile-map store pink, frame store apricot,
   classifier green, panel output navy, host port olive, source input grey.
   White is the top level, which in the picture also holds the carry cells
   that the packer renames.

The table groups cells by the first name of their hierarchy, and ``core`` by
its second. ``core.lanes`` holds the four interpolator and rule lanes with
their block selects (``lane_window``), and ``core.groups`` is the group
generator (``lane_groups``) that gives every lane its column offset and
phase in each group. Cells
that the packer renames, chiefly the carry cells of arithmetic, are counted
with the unit of the nets that they connect. The box is the smallest
rectangle that holds every cell of the unit, and the middle 80% leaves out
the outer tenth of the cells on each side in each direction. "Tiles used"
counts the tiles that hold at least one cell of the unit, against the 12,192
tiles of the grid. In all, 80,207 cells are placed.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Of all
     - Box (x, y)
     - Middle 80% (x, y)
     - Centroid
     - Box of die
     - Tiles used
   * - ``core.lanes``
     - 38,483
     - 48.0%
     - 4..102 x 2..93
     - 22..81 x 14..83
     - 51, 49
     - 75%
     - 38.8%
   * - ``memory``
     - 16,434
     - 20.5%
     - 3..126 x 0..95
     - 88..121 x 7..50
     - 104, 29
     - 98%
     - 17.5%
   * - ``core.windows``
     - 7,900
     - 9.8%
     - 51..109 x 18..77
     - 60..99 x 57..74
     - 80, 66
     - 29%
     - 7.9%
   * - ``panel``
     - 3,349
     - 4.2%
     - 3..93 x 4..36
     - 9..42 x 6..23
     - 27, 14
     - 25%
     - 3.9%
   * - ``core``
     - 2,493
     - 3.1%
     - 4..106 x 2..69
     - 18..86 x 12..43
     - 50, 26
     - 57%
     - 4.8%
   * - ``classifier``
     - 2,280
     - 2.8%
     - 5..82 x 22..49
     - 11..78 x 30..43
     - 51, 37
     - 18%
     - 3.0%
   * - ``core.maps``
     - 1,948
     - 2.4%
     - 4..120 x 21..70
     - 20..93 x 44..48
     - 58, 46
     - 48%
     - 3.2%
   * - ``host``
     - 1,843
     - 2.3%
     - 5..110 x 5..83
     - 12..93 x 13..26
     - 30, 19
     - 69%
     - 2.5%
   * - ``source``
     - 1,491
     - 1.9%
     - 2..77 x 25..89
     - 3..12 x 30..71
     - 9, 54
     - 41%
     - 2.6%
   * - ``core.blend``
     - 1,400
     - 1.7%
     - 26..82 x 7..36
     - 31..75 x 9..32
     - 50, 20
     - 14%
     - 1.8%
   * - ``core.weights``
     - 792
     - 1.0%
     - 7..73 x 29..38
     - 15..60 x 32..35
     - 40, 33
     - 5%
     - 1.0%
   * - ``core.buffer``
     - 466
     - 0.6%
     - 19..61 x 20..26
     - 21..57 x 21..25
     - 34, 23
     - 2%
     - 0.6%
   * - ``clocks``
     - 239
     - 0.3%
     - 0..126 x 4..46
     - 3..10 x 12..25
     - 7, 16
     - 45%
     - 0.4%
   * - ``top``
     - 237
     - 0.3%
     - 0..126 x 0..95
     - 0..126 x 0..92
     - 38, 48
     - 100%
     - 0.5%
   * - ``core.queue``
     - 217
     - 0.3%
     - 20..34 x 16..26
     - 22..27 x 19..26
     - 24, 21
     - 1%
     - 0.3%
   * - ``core.tables``
     - 200
     - 0.2%
     - 26..52 x 20..25
     - 28..49 x 21..24
     - 41, 22
     - 1%
     - 0.5%
   * - ``buffers``
     - 188
     - 0.2%
     - 14..24 x 27..31
     - 16..23 x 27..30
     - 20, 28
     - 0%
     - 0.2%
   * - ``core.overlay``
     - 183
     - 0.2%
     - 24..37 x 11..26
     - 29..36 x 16..21
     - 33, 19
     - 2%
     - 0.4%
   * - ``core.lane_tiles``
     - 37
     - 0.0%
     - 6..7 x 28..32
     - 6..7 x 29..32
     - 6, 30
     - 0%
     - 0.1%
   * - ``core.groups``
     - 27
     - 0.0%
     - 55..60 x 42..44
     - 55..57 x 42..43
     - 56, 43
     - 0%
     - 0.1%

The lanes fill the left and centre of the die (columns 22 to 81 and rows 14
to 83 for the middle 80%). The frame store gathers in the upper right,
between its I/O on the top edge and the upper end of bank 3 (columns 88 to
121, rows 7 to 50), and the window buffers lie below it, right of the centre
(columns 60 to 99, rows 57 to 74). The tile-map store forms a narrow band
across the middle of the die (rows 44 to 48), and the classifier a wider
band above it (columns 11 to 78, rows 30 to 43). The panel output logic lies
in the upper left (columns 9 to 42, rows 6 to 23), next to the links of bank
7 and to the clock and reset logic (columns 3 to 10, rows 12 to 25). The
host queue, the overlay, the buffer manager, the color tables and the output
buffer sit in a cluster below it (columns 16 to 57, rows 16 to 30). The
blend lies in the upper centre (columns 31 to 75, rows 9 to 32) with its
weights below it (rows 32 to 35). The source input runs down the left edge
(columns 3 to 12, rows 30 to 71), from above its pins in bank 6 (rows 47 to
95) to their middle. The boxes of the frame store and the clocks span most
of the die because their I/O logic and clocking cells sit on the edges. The
host port is spread along the upper part of the die (columns 12 to 93, rows
13 to 26), with its centroid at column 30.

Mode 3 adds two parts to the placement. The block selects of the four lanes
(instance ``block_select`` of each lane) hold 3,651 of the cells of
``core.lanes``, counted by instance name in the routed design. They lie in
the lower middle of the lane area (columns 36 to 70, rows 45 to 69 for the
middle 80%), towards the window buffers that feed them. The group generator
(``core.groups``, 27 cells) is placed in the middle of the die (columns 55
to 57, rows 42 to 43), just above the tile-map band.

I/O registers
-------------

Every SDRAM output and output enable, every source input other than the
clock and every LVDS output is registered in its I/O cell: IOLOGIC on the
left and right sides, SIOLOGIC on the top and bottom edges. The SDRAM clocks
leave through an output DDR cell and the LVDS pairs through ODDR71B
serializers. The Enable FF column counts the tristate registers of the DQ
pins.

.. list-table::
   :header-rows: 1

   * - Bank
     - Interface
     - Ports
     - IOLOGIC
     - SIOLOGIC
     - Input FF
     - Output FF
     - Enable FF
     - DDR or 7:1
   * - 0
     - SDRAM
     - 32
     - 0
     - 32
     - 0
     - 31
     - 16
     - 1
   * - 1
     - SDRAM
     - 40
     - 0
     - 40
     - 0
     - 40
     - 32
     - 0
   * - 2
     - LVDS
     - 10
     - 10
     - 0
     - 0
     - 0
     - 0
     - 10
   * - 2
     - oscillator
     - 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 3
     - SDRAM
     - 48
     - 48
     - 0
     - 0
     - 47
     - 40
     - 1
   * - 4
     - SDRAM
     - 10
     - 0
     - 10
     - 0
     - 10
     - 8
     - 0
   * - 6
     - source
     - 48
     - 47
     - 0
     - 47
     - 0
     - 0
     - 0
   * - 7
     - LVDS
     - 10
     - 10
     - 0
     - 0
     - 0
     - 0
     - 10
   * - 7
     - oscillator
     - 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 7
     - panel enable
     - 2
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 8
     - host
     - 6
     - 0
     - 4
     - 3
     - 1
     - 0
     - 0
   * - 8
     - source
     - 4
     - 0
     - 4
     - 4
     - 0
     - 0
     - 0

Pins whose path has no register in the I/O cell:

* ``sdram_dq[95:0]`` input, 96 ports, bank 0, 1, 3, 4, I/O logic without register, first loads TRELLIS_FF at 2 to 2 tiles (median 2) from the pads of bank 0, 2 to 2 tiles (median 2) from the pads of bank 1, 2 to 2 tiles (median 2) from the pads of bank 3, 2 to 2 tiles (median 2) from the pads of bank 4
* ``irq_n`` output, one port, bank 8, no I/O logic cell (not required)
* ``reset_n`` input, one port, bank 8, no I/O logic cell, first loads TRELLIS_COMB (not required)
* ``panel_bl_en`` output, one port, bank 7, no I/O logic cell (not required)
* ``panel_vdd_en`` output, one port, bank 7, no I/O logic cell (not required)
* ``osc_panel`` input, bank 7, clock pin to DCCA, no register by design
* ``osc_sys`` input, bank 2, clock pin to DCCA, no register by design
* ``src_clk`` input, bank 6, clock pin to DCCA, no register by design

The DQ inputs are the only SDRAM, source or LVDS paths without an I/O
register. An I/O cell has one clock for its input and output registers, and
the DQ capture runs on ``capture_clk`` while the DQ outputs run on
``mem_clk``, so each DQ input passes its DELAYF and reaches a fabric
register (``memory.pins.capture``). These registers are put next to their
I/O cells before placement (see Placement constraints). In b824d77, seed 1,
every one is two tiles from its I/O cell, two rows inside the top and bottom
edges and two columns inside the right edge.

``flow/dq_routes.py`` takes the pad-to-register routes of every seed from the
SDF, and the spread of a byte lane is its slowest route less its fastest.
In the release run of b824d77 the routes take 0.507 to 0.948 ns on every
seed, and the lanes spread as follows (D1 of Timing budgets, section SDRAM
at 125 MHz).

.. list-table::
   :header-rows: 1

   * - Edge
     - Bank
     - Lanes
     - Spread, seeds 1 and 4
     - Spread, seeds 2 and 3
   * - top
     - 0, 1
     - 0 to 5
     - 0.016 to 0.040 ns
     - 0.016 to 0.040 ns
   * - right
     - 3
     - 6 to 10
     - 0.434 to 0.441 ns
     - 0.434 to 0.441 ns
   * - bottom
     - 4
     - 11
     - 0.096 ns
     - 0.159 ns

Left to the placer (fb24da9), the registers were pulled towards the
retiming ring, up to 163 tiles from their pads, and the routes of one lane
differed by up to 6.3 ns.

Clock network
-------------

Seven clocks use the primary network, one DCCA and one global each. The
system oscillator drives PLL_UR through its global, because the power
sequencer needs it too. ``link_eclk`` leaves PLL_UL through the left
ECLKBRIDGECS and its ECLKSYNCB onto the bridge edge clock, which feeds ECLK1
of both bank 7 and bank 2, and the CLKDIVF on the right side divides it into
``pnl_clk``. The clocking rules behind these choices are in Clocks and
resets.

.. list-table::
   :header-rows: 1

   * - Resource
     - Used
     - Available
   * - DCCA
     - 7
     - 56
   * - EHXPLLL
     - 2
     - 4
   * - CLKDIVF
     - 1
     - 4
   * - ECLKSYNCB
     - 1
     - 10
   * - ECLKBRIDGECS
     - 1
     - 2
   * - TRELLIS_ECLKBUF
     - 2
     - 8

.. list-table::
   :header-rows: 1

   * - Clock
     - Global
     - Driver
     - DCCA
     - Loads
   * - ``osc_panel``
     - 0
     - pad ``osc_panel``
     - ``3/46/LDCC2``
     - 82
   * - ``osc_sys``
     - 1
     - pad ``osc_sys``
     - ``123/46/RDCC0``
     - 197
   * - ``capture_clk``
     - 2
     - EHXPLLL CLKOS2 (``EHXPLL_UR``)
     - ``67/0/TDCC2``
     - 198
   * - ``src_clk``
     - 3
     - pad ``src_clk``
     - ``3/46/LDCC0``
     - 375
   * - ``pnl_clk``
     - 4
     - CLKDIVF CDIVX (``CLKDIV1``)
     - ``123/46/RDCC1``
     - 1134
   * - ``mem_clk``
     - 5
     - EHXPLLL CLKOS (``EHXPLL_UR``)
     - ``67/0/TDCC5``
     - 5278
   * - ``core_clk``
     - 6
     - EHXPLLL CLKOP (``EHXPLL_UR``)
     - ``67/0/TDCC0``
     - 27897

Loads are the cell pins on each global. ``link_eclk`` is on ECLK1 of banks 7
and 2, as the log reports (``Promoted 'link_eclk' to bank 7 ECLK1``).

.. list-table::
   :header-rows: 1

   * - Cell
     - Instance
     - Site
     - Inputs
     - Outputs
   * - CLKDIVF
     - ``clocks.link_divider``
     - ``X126/Y46/CLKDIV1``
     - CLKI from TRELLIS_ECLKBUF ECLKO (``ECLKBUF1``); RST from TRELLIS_FF Q (``SLICEA.FF0``)
     - CDIVX to 1 DCCA
   * - ECLKBRIDGECS
     - ``clocks.bridge``
     - ``X0/Y46/ECLKBRIDGECS1``
     - CLK0 from EHXPLLL CLKOP (``EHXPLL_UL``); CLK1 from EHXPLLL CLKOP (``EHXPLL_UL``)
     - ECSOUT to 1 ECLKSYNCB
   * - ECLKSYNCB
     - ``clocks.edge_gate``
     - ``X0/Y46/BRGECLKSYNC1``
     - ECLKI from ECLKBRIDGECS ECSOUT (``ECLKBRIDGECS1``); STOP from TRELLIS_FF Q (``SLICEA.FF0``)
     - ECLKO to 2 TRELLIS_ECLKBUF
   * - EHXPLLL
     - ``clocks.panel_pll``
     - ``X1/Y4/EHXPLL_UL``
     - CLKI from DCCA CLKO (``LDCC2``); RST from TRELLIS_COMB F (``SLICEA.K0``)
     - CLKOP to 2 ECLKBRIDGECS; LOCK to 1 TRELLIS_FF
   * - EHXPLLL
     - ``clocks.system_pll``
     - ``X125/Y4/EHXPLL_UR``
     - CLKI from DCCA CLKO (``RDCC0``); RST from TRELLIS_COMB F (``SLICEA.K0``)
     - CLKOP to 1 DCCA; CLKOS to 1 DCCA; CLKOS2 to 1 DCCA; LOCK to 1 TRELLIS_COMB, 2 TRELLIS_FF
   * - TRELLIS_ECLKBUF
     - ``link_eclk$eclk2_1$buffer``
     - ``X126/Y46/ECLKBUF1``
     - ECLKI from ECLKSYNCB ECLKO (``BRGECLKSYNC1``)
     - ECLKO to 1 CLKDIVF, 10 IOLOGIC
   * - TRELLIS_ECLKBUF
     - ``link_eclk$eclk7_1$buffer``
     - ``X0/Y46/ECLKBUF1``
     - ECLKI from ECLKSYNCB ECLKO (``BRGECLKSYNC1``)
     - ECLKO to 10 IOLOGIC

Placement constraints
---------------------

The LPF places every port by a LOCATE and sets its I/O standard by an IOBUF
statement (212 ports, 232 pins with the complement pads of the 20 pairs). It
also sets the frequency of each clock, and its SYSCONFIG releases the bank 8
configuration pins to user I/O. The RTL fixes three clocking cells by
their BEL attribute: PLL_UR (``X125/Y4``), PLL_UL (``X1/Y4``) and the left
ECLKBRIDGECS (``X0/Y46``), which fixes the edge clock path of the panel
links. The placer chooses the ECLKSYNCB and the CLKDIVF.

The only fabric cells with a fixed place are 236 registers of the SDRAM
pins: the 96 DQ capture registers, which the I/O logic drives, and 140
output registers, the last fabric stage of every SDRAM data, mask, release,
address and command output, which drive the I/O logic. The release register
of a byte lane drives the output enables of its eight DQ pins, and every
other output register drives one pin. ``flow/place_near_pins.py`` runs in
nextpnr before placement (``--pre-place``) and gives each capture register
the free slice flip-flop nearest to the site of its I/O cell, by a BEL
attribute that the placer keeps. Each output register gets the free
flip-flop nearest to a point 0.35 of the way from the site of its I/O cell
(the mean site for a release register) towards the centroid of all 140
output sites, near which the controller settles. The route from the
controller to the far lanes of the top edge is so split between the
controller's cycle and the output register's. With the output registers
next to their pins, lane 0's ``dq_out`` and ``dqm`` took 7.5 to 8.2 ns of
routing alone into their output registers: ``mem_clk`` missed on seed 2 of
32f952d (123.4 MHz) and seed 3 of 85448a5 (116.2 MHz) and met with no
margin on seed 4 of f3da917 (125.0 MHz). With the pull all four seeds of
85448a5 met ``mem_clk`` at 135.8 MHz or more. Because
nextpnr allows one clock and one set or reset per tile, the registers that
the script puts in one tile share their clock, clock enable, set or reset
and modes. At 97000e2 the script kept one control set per slice only, and
in 44 tiles a capture register on ``capture_clk`` sat beside an output
register on ``mem_clk``. nextpnr reported this as a failed post-placement
validity check and carried on to routing, so ``flow/pnr_summary.py`` now
fails a seed whose log reports such an error. The logs of the four seeds
of b824d77 have none (no line of ``build/full/seed*/pnr.log`` contains
``validity``). On each of these seeds every register is at most three tiles
(rows plus columns) from its I/O cell or mean site, as the script reports::

   place_near_pins: 96 capture and 140 output registers placed, farthest 3 tiles from the pins

The script stops the run when it finds other than 96 capture or 140 output
registers, a register whose I/O cell has no place, no free flip-flop within
10 tiles in each direction, or an output register that takes its data
through a LUT. Such a LUT is packed with the register into one slice, which
a fixed place of the register alone cannot follow, and it made nextpnr's
placement assert. No region or group constrains the rest of the fabric.
