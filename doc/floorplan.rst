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
commit 8aebcec, seed 1, the committed seed. That run draws the picture and
writes the tables from the routed design and the log of seed 1::

   python3 flow/placement_png.py build/full/seed1/routed.json build/full/placement.png --scale 3 --legend build/full/placement_legend.txt
   python3 flow/floorplan_report.py build/full/seed1/routed.json build/full/seed1/pnr.log > build/full/floorplan.rst

They describe release 1.2. Release 1.3 has not yet been placed and routed
in a release run; its trial on two seeds (RTL of 71f7e6a) was not kept for
this chapter. The picture and tables of release 1.3 will come from seed 1
of its release run by the same two commands: ``build/full/placement.png``
replaces ``runs/placement.png``, and the tables of
``build/full/floorplan.rst`` replace those below, with the commit named in
each caption and lead-in. Release 1.3 adds the timing table to the host
port and the table receiver and its compares to the source input, whose
areas the release 1.2 picture therefore understates. The pins and the
placement constraints are those of release 1.2.

Units on the die
----------------

.. figure:: ../runs/placement.png

   Placement of 8aebcec, seed 1, three pixels per tile, top edge at the top.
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
tiles of the grid. In all, 86,837 cells are placed.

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
     - 44.3%
     - 2..95 x 2..93
     - 14..79 x 29..85
     - 44, 51
     - 71%
     - 37.1%
   * - ``memory``
     - 20,549
     - 23.7%
     - 4..126 x 0..95
     - 94..121 x 12..73
     - 107, 40
     - 97%
     - 20.5%
   * - ``core.windows``
     - 7,900
     - 9.1%
     - 28..108 x 8..84
     - 39..81 x 62..79
     - 60, 70
     - 51%
     - 8.9%
   * - ``panel``
     - 4,619
     - 5.3%
     - 29..86 x 2..24
     - 38..78 x 4..19
     - 59, 10
     - 11%
     - 4.9%
   * - ``core``
     - 2,493
     - 2.9%
     - 20..97 x 3..86
     - 40..92 x 13..79
     - 68, 38
     - 54%
     - 4.9%
   * - ``host``
     - 2,340
     - 2.7%
     - 26..121 x 3..83
     - 40..105 x 9..25
     - 71, 18
     - 64%
     - 4.1%
   * - ``classifier``
     - 2,280
     - 2.6%
     - 50..98 x 27..78
     - 70..94 x 57..74
     - 81, 65
     - 21%
     - 2.7%
   * - ``source``
     - 2,126
     - 2.4%
     - 2..78 x 12..92
     - 6..31 x 15..76
     - 18, 46
     - 51%
     - 3.4%
   * - ``core.maps``
     - 1,948
     - 2.2%
     - 26..120 x 30..85
     - 64..103 x 71..83
     - 86, 78
     - 44%
     - 3.4%
   * - ``core.blend``
     - 1,400
     - 1.6%
     - 31..63 x 6..36
     - 40..56 x 9..31
     - 48, 18
     - 8%
     - 1.8%
   * - ``core.weights``
     - 792
     - 0.9%
     - 20..88 x 3..16
     - 23..35 x 6..12
     - 33, 8
     - 8%
     - 0.8%
   * - ``core.buffer``
     - 466
     - 0.5%
     - 46..75 x 13..26
     - 49..72 x 21..25
     - 57, 23
     - 3%
     - 0.6%
   * - ``clocks``
     - 243
     - 0.3%
     - 0..126 x 4..46
     - 18..31 x 11..13
     - 28, 13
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
     - 0.2%
     - 37..70 x 15..29
     - 38..49 x 23..27
     - 45, 25
     - 4%
     - 0.3%
   * - ``core.tables``
     - 200
     - 0.2%
     - 31..64 x 19..25
     - 37..61 x 21..24
     - 47, 23
     - 2%
     - 0.5%
   * - ``buffers``
     - 193
     - 0.2%
     - 34..56 x 16..38
     - 35..47 x 17..27
     - 40, 24
     - 4%
     - 0.3%
   * - ``core.overlay``
     - 183
     - 0.2%
     - 44..65 x 14..23
     - 48..61 x 15..21
     - 56, 18
     - 2%
     - 0.4%
   * - ``store_stage``
     - 52
     - 0.1%
     - 53..105 x 24..67
     - 80..93 x 50..66
     - 87, 57
     - 19%
     - 0.3%
   * - ``core_stage``
     - 52
     - 0.1%
     - 47..85 x 27..67
     - 68..81 x 52..66
     - 75, 59
     - 13%
     - 0.3%
   * - ``core.lane_tiles``
     - 37
     - 0.0%
     - 25..28 x 5..11
     - 25..27 x 5..6
     - 26, 6
     - 0%
     - 0.1%
   * - ``core.groups``
     - 27
     - 0.0%
     - 61..65 x 47..51
     - 61..65 x 47..50
     - 63, 49
     - 0%
     - 0.1%

The lanes fill the left and centre of the die (columns 14 to 79 and rows 29
to 85 for the middle 80%). The frame store gathers on the right, between
its I/O on the top edge and bank 3 (columns 94 to 121, rows 12 to 73), and
the window buffers lie below the centre (columns 39 to 81, rows 62 to 79).
The tile-map store lies in the lower right of the centre (columns 64 to 103,
rows 71 to 83), and the classifier above it (columns 70 to 94, rows 57 to
74). The panel output logic lies along the top edge (columns 38 to 78, rows
4 to 19), and the clock and reset logic in the upper left (columns 18 to 31,
rows 11 to 13). The host queue, the overlay, the buffer manager, the color
tables and the output buffer sit in a cluster below the panel output
(columns 35 to 72, rows 15 to 27). The blend lies in the upper centre
(columns 40 to 56, rows 9 to 31) with its weights to its left (columns 23
to 35, rows 6 to 12). The source input runs down the left edge (columns 6
to 31, rows 15 to 76), beside and above its pins in bank 6 (rows 47 to 95).
The boxes of the frame store and the clocks span most of the die because
their I/O logic and clocking cells sit on the edges. The host port is
spread along the upper part of the die (columns 40 to 105, rows 9 to 25),
with its centroid at column 71.

The two copies of the pixel bus stage take the places that the stage was
put in for: the classifier's copy (``core_stage``) beside the classifier
(columns 68 to 81, rows 52 to 66) and the frame store's copy
(``store_stage``) between the source input and the write port (columns 80
to 93, rows 50 to 66).

Mode 3 adds two parts to the placement. The block selects of the four lanes
(instance ``block_select`` of each lane) hold 3,651 of the cells of
``core.lanes``, counted by instance name in the routed design. They lie in
the lower middle of the lane area (columns 31 to 70, rows 44 to 80 for the
middle 80%), towards the window buffers that feed them. The group generator
(``core.groups``, 27 cells) is placed in the middle of the die (columns 61
to 65, rows 47 to 50).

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
I/O cells before placement (see Placement constraints). In 8aebcec, seed 1,
every one is two tiles from its I/O cell, two rows inside the top and bottom
edges and two columns inside the right edge.

``flow/dq_routes.py`` takes the pad-to-register routes of every seed from the
SDF, and the spread of a byte lane is its slowest route less its fastest.
In the release run of 8aebcec the routes take 0.507 to 0.948 ns on every
seed, and the lanes spread as follows (D1 of Timing budgets, section SDRAM
at 125 MHz).

.. list-table::
   :header-rows: 1

   * - Edge
     - Bank
     - Lanes
     - Spread, seeds 1, 3 and 4
     - Spread, seed 2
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
     - 0.159 ns
     - 0.096 ns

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
     - 198
   * - ``capture_clk``
     - 2
     - EHXPLLL CLKOS2 (``EHXPLL_UR``)
     - ``67/0/TDCC2``
     - 198
   * - ``src_clk``
     - 3
     - pad ``src_clk``
     - ``3/46/LDCC0``
     - 521
   * - ``pnl_clk``
     - 4
     - CLKDIVF CDIVX (``CLKDIV1``)
     - ``123/46/RDCC1``
     - 1395
   * - ``mem_clk``
     - 5
     - EHXPLLL CLKOS (``EHXPLL_UR``)
     - ``67/0/TDCC5``
     - 6740
   * - ``core_clk``
     - 6
     - EHXPLLL CLKOP (``EHXPLL_UR``)
     - ``67/0/TDCC0``
     - 28648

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
     - CLKI from TRELLIS_ECLKBUF ECLKO (``ECLKBUF1``); RST from TRELLIS_FF Q (``SLICEC.FF0``)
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
of 8aebcec have none (no line of ``build/full/seed*/pnr.log`` contains
``validity``). On each of these seeds every register is at most two tiles
(rows plus columns) from its target, as the script reports::

   place_near_pins: 96 capture and 140 output registers placed, farthest 2 tiles from their targets, output stages pulled 0.35 of the way towards (94, 34)

The script stops the run when it finds other than 96 capture or 140 output
registers, a register whose I/O cell has no place, no free flip-flop within
10 tiles in each direction, or an output register that takes its data
through a LUT. Such a LUT is packed with the register into one slice, which
a fixed place of the register alone cannot follow, and it made nextpnr's
placement assert. No region or group constrains the rest of the fabric.
