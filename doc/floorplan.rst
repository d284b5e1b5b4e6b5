Floorplan
=========

The design is placed on the 127 x 96 tile grid of the LFE5U-85F by the
static placer of nextpnr-ecp5. Tile ``X0`` is the left edge and ``X126`` the
right, ``Y0`` the top edge and ``Y95`` the bottom. The pins fix the edges: the
SDRAM bus takes the top edge (banks 0 and 1), the lower right side (bank 3)
and the right end of the bottom edge (bank 4), the source takes the lower
left side (bank 6), and the four panel links take the upper halves of both
sides (banks 7 and 2). Apart from the pins, three clocking cells, the
registers of the SDRAM pins and the three block RAMs of the write data FIFO,
nothing is constrained, so the rest of the fabric is where the placer put it.

The picture and the tables of units, I/O registers and clocks below describe
commit 0044077, seed 1, the committed seed, as placed and routed by the make
full run of release 1.3.2 on a clean clone of 0044077 (started 12:23 UTC on
2026-12-25). The netlist is the synthesis of the RTL of 0044077, which is
that of 114299f. The flow is that of 1531662, but the source watchdog has
gained a ``src_clk`` rate check and the mode detector one term, so the
netlist, and with it the placement, differs from that of 1531662. The DQ
route spreads and the output stage routes are those of the four seeds of
the same run. ``make full``
draws the picture and writes the tables from the routed design and the log
of seed 1::

   python3 flow/placement_png.py build/full/seed1/routed.json build/full/placement.png --scale 3 --legend build/full/placement_legend.txt
   python3 flow/floorplan_report.py build/full/seed1/routed.json build/full/seed1/pnr.log > build/full/floorplan.rst

Units on the die
----------------

.. figure:: ../runs/placement.png

   Placement of 0044077, seed 1, three pixels per tile, top edge at the top.
   Lanes lime, window buffers mint, tile-map store pink, frame store navy,
   classifier green, panel output grey, host port apricot, source input
   white, blend orange, the pixel bus stage of the classifier olive and that
   of the frame store light blue. Red is the buffer manager and the top
   level, which in the picture also holds the carry cells that the packer
   renames.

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
tiles of the grid. In all, 102,089 cells of 0044077, seed 1, are placed.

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
     - 42,379
     - 41.5%
     - 2..114 x 2..92
     - 7..89 x 17..73
     - 44, 45
     - 84%
     - 40.5%
   * - ``memory``
     - 20,691
     - 20.3%
     - 4..126 x 0..95
     - 93..122 x 8..77
     - 109, 38
     - 97%
     - 20.4%
   * - ``core.windows``
     - 8,253
     - 8.1%
     - 19..113 x 40..83
     - 35..66 x 47..69
     - 51, 59
     - 34%
     - 8.9%
   * - ``source``
     - 7,409
     - 7.3%
     - 2..97 x 25..93
     - 29..70 x 76..92
     - 47, 84
     - 54%
     - 7.6%
   * - ``host``
     - 5,506
     - 5.4%
     - 18..111 x 5..93
     - 30..85 x 14..88
     - 58, 44
     - 69%
     - 8.7%
   * - ``panel``
     - 4,645
     - 4.5%
     - 22..89 x 2..69
     - 33..82 x 3..19
     - 61, 10
     - 38%
     - 4.8%
   * - ``core``
     - 3,673
     - 3.6%
     - 3..109 x 3..92
     - 17..94 x 9..71
     - 59, 38
     - 79%
     - 7.2%
   * - ``classifier``
     - 2,401
     - 2.4%
     - 71..103 x 64..93
     - 78..99 x 80..91
     - 89, 86
     - 8%
     - 2.7%
   * - ``core.maps``
     - 2,167
     - 2.1%
     - 24..116 x 67..92
     - 47..98 x 69..82
     - 72, 76
     - 20%
     - 4.2%
   * - ``core.blend``
     - 1,400
     - 1.4%
     - 23..71 x 5..34
     - 33..58 x 9..29
     - 46, 16
     - 12%
     - 1.9%
   * - ``core.weights``
     - 792
     - 0.8%
     - 4..52 x 5..45
     - 10..46 x 6..13
     - 26, 11
     - 16%
     - 1.1%
   * - ``core.groups``
     - 546
     - 0.5%
     - 9..22 x 87..93
     - 12..20 x 89..93
     - 16, 91
     - 1%
     - 0.5%
   * - ``buffers``
     - 496
     - 0.5%
     - 56..74 x 72..92
     - 60..70 x 73..89
     - 64, 80
     - 3%
     - 1.0%
   * - ``core.buffer``
     - 466
     - 0.5%
     - 31..56 x 19..27
     - 35..51 x 20..26
     - 42, 23
     - 2%
     - 0.6%
   * - ``clocks``
     - 251
     - 0.2%
     - 0..126 x 4..75
     - 27..56 x 9..32
     - 35, 17
     - 75%
     - 0.5%
   * - ``top``
     - 238
     - 0.2%
     - 0..126 x 0..95
     - 0..126 x 0..92
     - 38, 49
     - 100%
     - 0.5%
   * - ``core.queue``
     - 217
     - 0.2%
     - 50..60 x 17..71
     - 51..58 x 21..71
     - 54, 29
     - 5%
     - 0.3%
   * - ``core.tables``
     - 200
     - 0.2%
     - 31..64 x 20..24
     - 35..59 x 20..23
     - 48, 22
     - 1%
     - 0.5%
   * - ``core.overlay``
     - 183
     - 0.2%
     - 53..69 x 9..24
     - 59..63 x 11..22
     - 61, 16
     - 2%
     - 0.4%
   * - ``core.lane_tiles``
     - 72
     - 0.1%
     - 3..8 x 39..40
     - 3..8 x 39..40
     - 5, 39
     - 0%
     - 0.1%
   * - ``core_stage``
     - 52
     - 0.1%
     - 71..104 x 77..86
     - 93..102 x 78..80
     - 96, 79
     - 3%
     - 0.2%
   * - ``store_stage``
     - 52
     - 0.1%
     - 80..111 x 59..80
     - 96..107 x 74..79
     - 101, 77
     - 6%
     - 0.3%

The lanes fill the left and centre of the die (columns 7 to 89 and rows 17
to 73 for the middle 80%), and a wedge of them reaches column 114 between
the upper and lower parts of the frame store (rows 52 to 75). The frame
store gathers on the right, between its I/O on the top edge and bank 3
(columns 93 to 122, rows 8 to 77), and the window buffers lie below the
centre (columns 35 to 66, rows 47 to 69). The panel output logic lies along
the top edge (columns 33 to 82, rows 3 to 19), and the clock and reset logic
in the upper left (columns 27 to 56, rows 9 to 32). Below the panel output
the blend (columns 33 to 58, rows 9 to 29) shares the upper centre with the
overlay, the color tables and the output buffer (together columns 35 to 63,
rows 11 to 26), and the host queue reaches from there down to row 71
(columns 51 to 58, rows 21 to 71). The blend's weights lie to its upper
left, near the top edge (columns 10 to 46, rows 6 to 13). The source input
lies in the lower centre (columns 29 to 70, rows 76 to 92), to the right of
its pins on the left side (bank 6, rows 47 to 92). The tile-map store lies
above it and to its right (columns 47 to 98, rows 69 to 82), and the buffer
manager at its right end (columns 60 to 70, rows 73 to 89). The classifier
lies to the right of the source input, below the tile-map store and against
the frame store (columns 78 to 99, rows 80 to 91). The boxes of the frame
store and the clocks span most of the die because their I/O logic and
clocking cells sit on the edges. The host port is spread over the centre of
the die (columns 30 to 85, rows 14 to 88), with its centroid at column 58,
row 44.

Against release 1.2 (8aebcec, seed 1), the source input grows from 2,126 to
7,409 cells with the table receiver, its compares and the rate check of the
watchdog, and the host port from 2,340 to 5,506 cells with the timing
table. Against release 1.3.1 (1531662, seed 1) the source input has 226
cells more, from 7,183, with the rate check and the added term of the mode
detector, and every other unit has the same cell count.

Both copies of the pixel bus stage lie in the lower right (columns 93 to
107, rows 74 to 80): the classifier's copy (``core_stage``) at the upper
right corner of the classifier, and the frame store's copy (``store_stage``)
above it and to its right, towards the write port of the frame store
(``memory.writer``, columns 109 to 120, rows 49 to 71).

Mode 3 adds two parts to the placement. The block selects of the four lanes
(instance ``block_select`` of each lane) hold 7,536 of the cells of
``core.lanes``, counted by instance name in the routed design, against
3,651 with the one-stage select of 8aebcec. They lie in the lower middle of
the lane area (columns 18 to 71, rows 43 to 68 for the middle 80%), over
most of the window buffers that feed them. The group generator
(``core.groups``, 546 cells against 27 at 8aebcec, with the run-time
scaling path) is placed at the bottom of the lane area, near the lower left
corner of the die (columns 12 to 20, rows 89 to 93).

I/O registers
-------------

Every SDRAM output and output enable, every source input other than the
clock and every LVDS output is registered in its I/O cell: IOLOGIC on the
left and right sides, SIOLOGIC on the top and bottom edges. The SDRAM clocks
leave through an output DDR cell and the LVDS pairs through ODDR71B
serializers. Each of the 51 source inputs passes an input delay cell
(DELAYG, 26 taps) before its register, and both are packed into the pad's
I/O cell (Timing budgets, section Receiver input at 74.25 and 82.5 MHz). In
0044077, seed 1, the I/O cells of all 51 source inputs hold 26 taps in the
routed design, and ``flow/src_pin_routes.py`` checks the taps in the
configuration of every seed. The table gives the I/O registers of 0044077,
seed 1, and its Enable FF column counts the tristate registers of the DQ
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

Pins whose path has no register in the I/O cell, in 0044077, seed 1:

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
I/O cells before placement (see Placement constraints). In 0044077, seed 1,
every one is two tiles from its I/O cell, two rows inside the top and bottom
edges and two columns inside the right edge.

``flow/dq_routes.py`` takes the pad-to-register routes of every seed from the
SDF, and the spread of a byte lane is its slowest route less its fastest.
In 0044077 the routes take 0.507 to 0.948 ns on every seed, and the lanes
spread as follows on the four seeds (D1 of Timing budgets, section SDRAM at
125 MHz).

.. list-table::
   :header-rows: 1

   * - Edge
     - Bank
     - Lanes
     - Spread, seeds 1 to 4
   * - top
     - 0, 1
     - 0 to 5
     - 0.016 to 0.040 ns
   * - right
     - 3
     - 6 to 10
     - 0.434 to 0.441 ns
   * - bottom
     - 4
     - 11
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
resets. The tables give the clock resources, globals and clocking cells of
0044077, seed 1.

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
   * - ``capture_clk``
     - 1
     - EHXPLLL CLKOS2 (``EHXPLL_UR``)
     - ``67/0/TDCC2``
     - 198
   * - ``osc_sys``
     - 2
     - pad ``osc_sys``
     - ``123/46/RDCC0``
     - 202
   * - ``pnl_clk``
     - 3
     - CLKDIVF CDIVX (``CLKDIV1``)
     - ``123/46/RDCC1``
     - 1395
   * - ``src_clk``
     - 4
     - pad ``src_clk``
     - ``3/46/LDCC0``
     - 3082
   * - ``mem_clk``
     - 5
     - EHXPLLL CLKOS (``EHXPLL_UR``)
     - ``67/0/TDCC5``
     - 6746
   * - ``core_clk``
     - 6
     - EHXPLLL CLKOP (``EHXPLL_UR``)
     - ``67/0/TDCC0``
     - 34166

Loads are the cell pins on each global. The edge clocks are those that the
log reports (``Promoted 'link_eclk' to bank 7 ECLK1``):

* ``link_eclk`` on ECLK1 of bank 7
* ``link_eclk`` on ECLK1 of bank 2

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
     - CLKI from TRELLIS_ECLKBUF ECLKO (``ECLKBUF1``); RST from TRELLIS_COMB F (``SLICEB.K0``)
     - CDIVX to 1 DCCA
   * - ECLKBRIDGECS
     - ``clocks.bridge``
     - ``X0/Y46/ECLKBRIDGECS1``
     - CLK0 from EHXPLLL CLKOP (``EHXPLL_UL``); CLK1 from EHXPLLL CLKOP (``EHXPLL_UL``)
     - ECSOUT to 1 ECLKSYNCB
   * - ECLKSYNCB
     - ``clocks.edge_gate``
     - ``X0/Y46/BRGECLKSYNC1``
     - ECLKI from ECLKBRIDGECS ECSOUT (``ECLKBRIDGECS1``); STOP from TRELLIS_COMB F (``SLICEA.K1``)
     - ECLKO to 2 TRELLIS_ECLKBUF
   * - EHXPLLL
     - ``clocks.panel_pll``
     - ``X1/Y4/EHXPLL_UL``
     - CLKI from DCCA CLKO (``LDCC2``); RST from TRELLIS_COMB F (``SLICEC.K0``)
     - CLKOP to 2 ECLKBRIDGECS; LOCK to 1 TRELLIS_FF
   * - EHXPLLL
     - ``clocks.system_pll``
     - ``X125/Y4/EHXPLL_UR``
     - CLKI from DCCA CLKO (``RDCC0``); RST from TRELLIS_COMB F (``SLICEC.K0``)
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

The fabric cells with a fixed place are 236 registers of the SDRAM pins and
the three block RAMs of the write data FIFO. The registers are the 96 DQ
capture registers, which the I/O logic drives, and 140 output registers, the
last fabric stage of every SDRAM data, mask, release, address and command
output, which drive the I/O logic. The release register of a byte lane
drives the output enables of its eight DQ pins, and every other output
register drives one pin. ``flow/place_near_pins.py`` runs in nextpnr before
placement (``--pre-place``) and gives each capture register the free slice
flip-flop nearest to the site of its I/O cell, by a BEL attribute that the
placer keeps. Each output register gets the free flip-flop nearest to a
point 0.46 of the way (``OUTPUT_PULL``) from the site of its I/O cell (the
mean site for a release register) towards the centroid of all 140 output
sites, near which the controller settles. The route from the controller to
the far lanes of the top edge is so split between the controller's cycle and
the output register's. With the output registers next to their pins, lane
0's ``dq_out`` and ``dqm`` took 7.5 to 8.2 ns of routing alone into their
output registers: ``mem_clk`` missed on seed 2 of 32f952d (123.4 MHz) and
seed 3 of 85448a5 (116.2 MHz) and met with no margin on seed 4 of f3da917
(125.0 MHz). With a pull of 0.35 all four seeds of 85448a5 met ``mem_clk``
at 135.8 MHz or more.

``flow/output_stage_routes.py`` reads from the routed design and SDF of each
seed the route into every output register and the route from it to its I/O
logic, and takes the worst of each. Moving a stage by a fraction of its span
from source to pin moves about that fraction of route from one cycle into
the other, so the two worst stages give the pull that evens the two cycles.
At 0.35, the four seeds of the trial of 885dad9 took 5.20 to 6.25 ns into a
stage and 3.20 to 3.27 ns out to the pins, an even pull of 0.44 to 0.48,
and the pull is now 0.46. Commit 0044077 gives the following at 0.46.

.. list-table::
   :header-rows: 1

   * - Seed
     - Worst route into a stage, ns (tiles)
     - Worst route to the pins, ns (tiles)
     - ns per tile
     - Even pull
   * - 1
     - 5.96 (114)
     - 3.54 (60)
     - 0.070
     - 0.56
   * - 2
     - 5.45 (110)
     - 3.48 (60)
     - 0.071
     - 0.55
   * - 3
     - 5.62 (108)
     - 3.43 (60)
     - 0.070
     - 0.56
   * - 4
     - 6.02 (116)
     - 3.54 (52)
     - 0.071
     - 0.56

The worst route into a stage falls to 5.45 to 6.02 ns and the worst route
to the pins rises to 3.43 to 3.54 ns, and ``mem_clk`` reaches 135.4 to
142.9 MHz on the four seeds. The route into a stage is still the longer, and
the even pull of this run is 0.55 to 0.56.

The same script puts the three block RAMs of the write data FIFO
(``memory.write_data_fifo.block_ram.slice[0..2]``) on the free EBR sites
nearest to column 112, row 58 (``RAM_ANCHOR``), near which the read side of
the SDRAM controller settles. The controller reads the FIFO in ``mem_clk``,
and the write side in ``core_clk`` has the slack for a longer route. Left to
the placer, one slice went to ``X37/Y70`` on seed 3 of e17c206, and its read
address route of 4.96 ns held ``mem_clk`` to 122.5 MHz. In 0044077, seed 1,
the slices take ``X111/Y46``, ``X111/Y70`` and ``X114/Y46``.

Because nextpnr allows one clock and one set or reset per tile, the
registers that the script puts in one tile share their clock, clock enable,
set or reset and modes. At 97000e2 the script kept one control set per slice
only, and in 44 tiles a capture register on ``capture_clk`` sat beside an
output register on ``mem_clk``. nextpnr reported this as a failed
post-placement validity check and carried on to routing, so
``flow/pnr_summary.py`` now fails a seed whose log reports such an error.
The log of 0044077, seed 1, has none (no line of its ``pnr.log`` contains
``validity``). On that seed every register is at most two tiles (rows plus
columns) from its target, as the script reports in the output of nextpnr
(``build/full/seed1/stdout``)::

   place_near_pins: 96 capture and 140 output registers placed, farthest 2 tiles from their targets, output stages pulled 0.46 of the way towards (94, 34), write data FIFO RAMs on X111/Y46/EBR3, X111/Y70/EBR3, X114/Y46/EBR0

The script stops the run when it finds other than 96 capture or 140 output
registers or other than three block RAMs of the write data FIFO, a register
whose I/O cell has no place, no free flip-flop within 10 tiles in each
direction, fewer free EBR sites than RAMs, or an output register that takes
its data through a LUT. Such a LUT is packed with the register into one
slice, which a fixed place of the register alone cannot follow, and it made
nextpnr's placement assert. No region or group constrains the rest of the
fabric.
