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
commit 1cb4c36, seed 1, the committed seed, as placed and routed by the make
full run of release 1.3.3 on a clean clone of 1cb4c36 (started 21:44 UTC on
2026-12-25). The netlist is the synthesis of the RTL of 1cb4c36, which
differs from that of 0044077 only in the mode detector. Under a proven lock
it now ends the lock at a blanking line that follows the frame's first
active line while the frame has fewer active lines than the lock's. The flow
is that of 0044077 and 1531662, but this rule changes the netlist, and with
it the placement, from that of 0044077. The DQ route spreads and the output
stage routes are those of the four seeds of the same run. ``make full``
draws the picture and writes the tables from the routed design and the log
of seed 1::

   python3 flow/placement_png.py build/full/seed1/routed.json build/full/placement.png --scale 3 --legend build/full/placement_legend.txt
   python3 flow/floorplan_report.py build/full/seed1/routed.json build/full/seed1/pnr.log > build/full/floorplan.rst

Units on the die
----------------

.. figure:: ../runs/placement.png

   Placement of 1cb4c36, seed 1, three pixels per tile, top edge at the top.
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
tiles of the grid. In all, 102,130 cells of 1cb4c36, seed 1, are placed.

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
     - 2..98 x 2..88
     - 11..80 x 15..72
     - 40, 43
     - 69%
     - 38.7%
   * - ``memory``
     - 20,691
     - 20.3%
     - 4..126 x 0..95
     - 96..122 x 9..75
     - 109, 40
     - 97%
     - 20.5%
   * - ``core.windows``
     - 8,253
     - 8.1%
     - 36..106 x 50..92
     - 56..87 x 57..83
     - 72, 70
     - 25%
     - 9.2%
   * - ``source``
     - 7,450
     - 7.3%
     - 2..107 x 23..93
     - 9..79 x 81..92
     - 41, 88
     - 62%
     - 7.9%
   * - ``host``
     - 5,506
     - 5.4%
     - 2..114 x 3..93
     - 23..88 x 13..88
     - 57, 45
     - 84%
     - 8.9%
   * - ``panel``
     - 4,645
     - 4.5%
     - 23..89 x 2..72
     - 37..84 x 3..17
     - 64, 8
     - 39%
     - 4.8%
   * - ``core``
     - 3,673
     - 3.6%
     - 2..104 x 3..93
     - 9..98 x 16..69
     - 67, 40
     - 77%
     - 7.0%
   * - ``classifier``
     - 2,401
     - 2.4%
     - 78..109 x 64..93
     - 90..105 x 75..89
     - 98, 82
     - 8%
     - 2.6%
   * - ``core.maps``
     - 2,167
     - 2.1%
     - 4..120 x 45..82
     - 26..99 x 49..71
     - 68, 67
     - 36%
     - 3.8%
   * - ``core.blend``
     - 1,400
     - 1.4%
     - 40..75 x 5..34
     - 42..66 x 9..25
     - 52, 15
     - 9%
     - 1.6%
   * - ``core.weights``
     - 792
     - 0.8%
     - 3..91 x 25..37
     - 7..18 x 27..33
     - 17, 31
     - 9%
     - 1.0%
   * - ``core.groups``
     - 546
     - 0.5%
     - 2..11 x 42..53
     - 2..8 x 44..50
     - 5, 47
     - 1%
     - 0.5%
   * - ``buffers``
     - 496
     - 0.5%
     - 56..81 x 81..93
     - 59..78 x 83..91
     - 67, 88
     - 3%
     - 0.9%
   * - ``core.buffer``
     - 466
     - 0.5%
     - 41..76 x 17..26
     - 48..72 x 19..24
     - 62, 21
     - 3%
     - 0.8%
   * - ``clocks``
     - 251
     - 0.2%
     - 0..126 x 2..89
     - 14..56 x 3..30
     - 25, 11
     - 92%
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
     - 49..85 x 18..80
     - 50..69 x 21..80
     - 56, 30
     - 19%
     - 0.3%
   * - ``core.tables``
     - 200
     - 0.2%
     - 35..70 x 19..25
     - 37..68 x 20..23
     - 50, 21
     - 2%
     - 0.5%
   * - ``core.overlay``
     - 183
     - 0.2%
     - 44..69 x 8..24
     - 46..68 x 14..23
     - 60, 17
     - 4%
     - 0.4%
   * - ``core.lane_tiles``
     - 72
     - 0.1%
     - 2..5 x 40..42
     - 2..5 x 40..42
     - 3, 41
     - 0%
     - 0.1%
   * - ``core_stage``
     - 52
     - 0.1%
     - 86..106 x 73..88
     - 90..103 x 75..85
     - 96, 80
     - 3%
     - 0.2%
   * - ``store_stage``
     - 52
     - 0.1%
     - 87..108 x 59..88
     - 93..106 x 73..80
     - 101, 76
     - 5%
     - 0.2%

The lanes fill the left and centre of the die (columns 11 to 80 and rows 15
to 72 for the middle 80%). Between rows 24 and 63 they reach across to the
frame store at column 98. Above row 24 most of them lie left of column 47,
beside the panel output and the blend, and below row 64 every one lies left
of column 58. The frame store gathers on the right, between its I/O on the
top edge and bank 3 (columns 96 to 122, rows 9 to 75), and the window
buffers lie in the lower middle, to the right of the lower lanes (columns 56
to 87, rows 57 to 83). The panel output logic lies along the top edge
(columns 37 to 84, rows 3 to 17), and the clock and reset logic in the upper
left (columns 14 to 56, rows 3 to 30). Below the panel output the blend
(columns 42 to 66, rows 9 to 25) shares the upper centre with the overlay,
the color tables and the output buffer (together columns 37 to 72, rows 14
to 24), and the host queue reaches from there down to row 80 (columns 50 to
69, rows 21 to 80). The blend's weights lie well to its left, at the left
edge (columns 7 to 18, rows 27 to 33). The source input lies along the
bottom edge in the left and centre (columns 9 to 79, rows 81 to 92), next to
its pins on the left side (bank 6, rows 47 to 92), and the buffer manager
within its right part (columns 59 to 78, rows 83 to 91). The tile-map store
lies above it (columns 26 to 99, rows 49 to 71 for the middle 80%). Most of
its cells form a band along the block RAM row at row 70 (rows 68 to 72) that
crosses the window buffers from column 4 to column 120, and a smaller group
of 232 cells lies at the left edge of the frame store (columns 80 to 116,
rows 45 to 59). The classifier lies to the right of the source input and the
window buffers, below the tile-map store and against the frame store
(columns 90 to 105, rows 75 to 89). The boxes of the frame store and the
clocks span most of the die because their I/O logic and clocking cells sit
on the edges. The host port is split into two groups. Above row 40, 3,269 of
its cells lie in the upper centre among the panel output and the blend
(columns 40 to 97, rows 11 to 29 for their middle 80%), and below row 70,
2,111 cells lie in the lower left among the source input (columns 10 to 67,
rows 77 to 92). Its middle 80% therefore spans most of the die (columns 23
to 88, rows 13 to 88), and its centroid at column 57, row 45 lies between
the two groups, where it has few cells.

Against release 1.2 (8aebcec, seed 1), the source input grows from 2,126 to
7,450 cells with the table receiver, its compares, the rate check of the
watchdog and the two added rules of the mode detector, and the host port
from 2,340 to 5,506 cells with the timing table. Against release 1.3.2
(0044077, seed 1) the source input has 41 cells more, from 7,409, with the
blanking-line rule of the mode detector, and every other unit has the same
cell count. Release 1.3.1 (1531662, seed 1) had 7,183 source input cells and
the same count in every other unit.

Both copies of the pixel bus stage lie in the lower right (columns 90 to
106, rows 73 to 85): the classifier's copy (``core_stage``) over the upper
part of the classifier, and the frame store's copy (``store_stage``) above
it and to its right, towards the write port of the frame store
(``memory.writer``, columns 107 to 116, rows 49 to 71).

Mode 3 adds two parts to the placement. The block selects of the four lanes
(instance ``block_select`` of each lane) hold 7,536 of the cells of
``core.lanes``, counted by instance name in the routed design, against
3,651 with the one-stage select of 8aebcec. They lie in the lower middle of
the lane area (columns 20 to 67, rows 43 to 68 for the middle 80%), above
and to the left of the window buffers that feed them, and the middle 80% of
the two meet only at columns 56 to 67, rows 57 to 68. The group generator
(``core.groups``, 546 cells against 27 at 8aebcec, with the run-time
scaling path) is placed at the left edge of the lane area and of the die,
halfway down (columns 2 to 8, rows 44 to 50).

I/O registers
-------------

Every SDRAM output and output enable, every source input other than the
clock and every LVDS output is registered in its I/O cell: IOLOGIC on the
left and right sides, SIOLOGIC on the top and bottom edges. The SDRAM clocks
leave through an output DDR cell and the LVDS pairs through ODDR71B
serializers. Each of the 51 source inputs passes an input delay cell
(DELAYG, 26 taps) before its register, and both are packed into the pad's
I/O cell (Timing budgets, section Receiver input at 74.25 and 82.5 MHz). In
1cb4c36, seed 1, the I/O cells of all 51 source inputs hold 26 taps in the
routed design, and ``flow/src_pin_routes.py`` checks the taps in the
configuration of every seed. The table gives the I/O registers of 1cb4c36,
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

Pins whose path has no register in the I/O cell, in 1cb4c36, seed 1:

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
I/O cells before placement (see Placement constraints). In 1cb4c36, seed 1,
every one is two tiles from its I/O cell, two rows inside the top and bottom
edges and two columns inside the right edge.

``flow/dq_routes.py`` takes the pad-to-register routes of every seed from the
SDF, and the spread of a byte lane is its slowest route less its fastest.
In 1cb4c36 the routes take 0.507 to 0.948 ns on every seed, and the lanes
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
     - 0.096 to 0.159 ns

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
1cb4c36, seed 1.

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
     - 3084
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
     - CLKI from TRELLIS_ECLKBUF ECLKO (``ECLKBUF1``); RST from TRELLIS_COMB F (``SLICED.K0``)
     - CDIVX to 1 DCCA
   * - ECLKBRIDGECS
     - ``clocks.bridge``
     - ``X0/Y46/ECLKBRIDGECS1``
     - CLK0 from EHXPLLL CLKOP (``EHXPLL_UL``); CLK1 from EHXPLLL CLKOP (``EHXPLL_UL``)
     - ECSOUT to 1 ECLKSYNCB
   * - ECLKSYNCB
     - ``clocks.edge_gate``
     - ``X0/Y46/BRGECLKSYNC1``
     - ECLKI from ECLKBRIDGECS ECSOUT (``ECLKBRIDGECS1``); STOP from TRELLIS_COMB F (``SLICEB.K0``)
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
and the pull is now 0.46. Commit 1cb4c36 gives the following at 0.46.

.. list-table::
   :header-rows: 1

   * - Seed
     - Worst route into a stage, ns (tiles)
     - Worst route to the pins, ns (tiles)
     - ns per tile
     - Even pull
   * - 1
     - 5.75 (111)
     - 3.68 (60)
     - 0.070
     - 0.55
   * - 2
     - 4.58 (84)
     - 3.56 (60)
     - 0.072
     - 0.51
   * - 3
     - 5.34 (102)
     - 3.46 (56)
     - 0.070
     - 0.55
   * - 4
     - 5.41 (106)
     - 3.56 (52)
     - 0.070
     - 0.54

The worst route into a stage falls to 4.58 to 5.75 ns and the worst route
to the pins rises to 3.46 to 3.68 ns, and ``mem_clk`` reaches 131.6 to
146.2 MHz on the four seeds. The route into a stage is still the longer, and
the even pull of this run is 0.51 to 0.55.

The same script puts the three block RAMs of the write data FIFO
(``memory.write_data_fifo.block_ram.slice[0..2]``) on the free EBR sites
nearest to column 112, row 58 (``RAM_ANCHOR``), near which the read side of
the SDRAM controller settles. The controller reads the FIFO in ``mem_clk``,
and the write side in ``core_clk`` has the slack for a longer route. Left to
the placer, one slice went to ``X37/Y70`` on seed 3 of e17c206, and its read
address route of 4.96 ns held ``mem_clk`` to 122.5 MHz. In 1cb4c36, seed 1,
the slices take ``X111/Y46``, ``X111/Y70`` and ``X114/Y46``.

Because nextpnr allows one clock and one set or reset per tile, the
registers that the script puts in one tile share their clock, clock enable,
set or reset and modes. At 97000e2 the script kept one control set per slice
only, and in 44 tiles a capture register on ``capture_clk`` sat beside an
output register on ``mem_clk``. nextpnr reported this as a failed
post-placement validity check and carried on to routing, so
``flow/pnr_summary.py`` now fails a seed whose log reports such an error.
The log of 1cb4c36, seed 1, has none (no line of its ``pnr.log`` contains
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
