Scaler microarchitecture
========================

The scaler is split into the units below. Each unit is one Verilog module in
``rtl/`` with the ports listed here. Every unit runs in ``core_clk`` unless a
port group names another clock. The pixel arithmetic in this document is the
definition that the bit-exact model in ``model/`` and the RTL both follow.

Conventions
-----------

A pixel is 24 bits with red in bits 23:16, green in 15:8 and blue in 7:0.
Within a pixel pair, bits 23:0 hold the even pixel (left) and bits 47:24 the
odd pixel. Within a 96-bit frame-store word, pixel ``4j+i`` occupies bits
``24i+23:24i``. All resets are active high inside the design (``*_rst``),
asserted asynchronously and released synchronously by ``reset_sync``.

A stream handshake uses ``valid`` and ``ready``. A transfer happens in a cycle
where both are high. A port whose ``ready`` has no entry below never stalls.

Geometry
--------

The panel geometry is fixed per build. The source geometry follows the
matched mode, that of a built-in mode from parameters and that of a table
entry from the entry.

.. list-table::
   :header-rows: 1

   * - Item
     - Production
     - CI
   * - panel active (pixels x lines)
     - 2560 x 1440
     - 128 x 72
   * - panel total (link clocks x lines)
     - 680 x 1470
     - 80 x 80
   * - mode 1 (1080p) source active
     - 1920 x 1080, 2 pixels per clock
     - 96 x 54, 2 pixels per clock
   * - mode 1 total (clocks x lines)
     - 1100 x 1125
     - 72 x 110
   * - mode 2 (720p) source active
     - 1280 x 720, 1 pixel per clock
     - 64 x 36, 1 pixel per clock
   * - mode 2 total (clocks x lines)
     - 1650 x 750
     - 108 x 73
   * - mode 3 (1600x900) source active
     - 1600 x 900, 2 pixels per clock
     - 80 x 45, 2 pixels per clock
   * - mode 3 total (clocks x lines)
     - 900 x 1000
     - 64 x 90
   * - mode 3 HS and VS (clocks, lines, start to end)
     - 812 to 852, 901 to 904
     - 43 to 53, 46 to 49
   * - mode 3 words per line
     - 400
     - 20
   * - table entry source active (``MIN_WIDTH`` to ``MAX_WIDTH``, even, by
       ``MIN_HEIGHT`` to ``MAX_HEIGHT``)
     - 640 to 1920 x 480 to 1200
     - 32 to 96 x 24 to 60
   * - table entry words per line, tile columns and rows
     - ``ceil(Ws / 4)``, ``ceil(Ws / 8)``, ``ceil(Hs / 8)``
     - the same
   * - ``PREFETCH_LINES``, lines between the take and the window
     - 8
     - 2
   * - table entry vertical rate, panel frame
     - 23 to 61 Hz, 16.66 ms
     - 3.59 to 9.53 kHz, 106.67 us

The CI frames keep the production ratios (3/4, 1/2 and 5/8). Mode 1 in CI
has 54 lines, mode 2 has 36 and mode 3 has 45, so all three end in a partial
tile row (6, 4 and 5 lines). A CI frame lasts 106.67 us in every mode
(64 x 90 clocks at 54 MHz in mode 3), as does the CI panel frame. A table
entry's frames are scaled in time in the same way, so its rate range is that
of production times 9375 / 60.02, the ratio of the two panel frame rates
(frames of 104.9 to 278.3 us), with ``src_clk`` kept within 10 to 82.5 MHz.
Near the top of that range the latency of a tall window can pass 2.1 source
frames at the CI geometry only, because a CI output frame starts about a
third of a panel frame before its first pixel. The geometry reaches the RTL
through parameters of ``scaler_top`` (``MODE3_*`` and ``LINE_WINDOW`` for
mode 3, ``RATE_WINDOW`` for the rate check of the source watchdog, 8192
``core_clk`` cycles in production and 2048 at the CI geometry). Counts are from 0 at the first active clock
and line, and an end is the first clock or line after the pulse.

The test source also drives two timings that are not modes. Both have the
active size of mode 3.

.. list-table::
   :header-rows: 1

   * - Timing
     - Production (clocks x lines, clock, HS, VS)
     - CI
   * - CVT reduced blanking, shown as mode 3
     - 880 x 926, 48.875 MHz, 824 to 840, 903 to 908
     - 62 x 84, 48.875 MHz, 44 to 48, 48 to 53
   * - CVT normal blanking, matches no mode
     - 1056 x 934, 59.125 MHz, 844 to 928, 903 to 908
     - 80 x 79, 59.125 MHz, 46 to 66, 48 to 53

Phase arithmetic
----------------

Every mode has a step ``S`` per direction in 1/65536 source pixel (``S`` is
TABLE_STEP_X or TABLE_STEP_Y of a table entry) and a window ``left``,
``top``, ``width``, ``height`` in the panel. Panel column ``x`` of the
window, ``left <= x < left + width``, has ::

   q      = S * (x - left) + (S >> 1)     (source position + 1/2, 1/65536)
   n      = q >> 16                       (nearest source pixel)
   frac16 = (q >> 12) & 15
   delta  = frac16 - 8                    (range -8 to 7)
   mirror = (delta < 0),  phase = |delta| (0 to 8)

Rows use the same formulas with ``y - top`` and the vertical step. ``q`` is
at most 28 bits wide. ``S`` of a table entry is below 65536, and the commit
check makes ``n`` lie within the source frame at every window pixel. A
source coordinate outside the frame is clamped to the nearest edge pixel.

The built-in modes are the special case ``S = 4096 step`` with the window
the whole panel and a black border. Mode 1 has ``step = 12``
(``S = 49152``), mode 2 ``step = 8`` (32768) and mode 3 ``step = 10``
(40960). With ``q16 = q >> 12`` these are the formulas of release 1.2, in
1/16 source pixel ::

   pos = step * x + (step / 2) - 8         (q16 = pos + 8)
   n     = (pos + 8) >> 4          (arithmetic shift, floor)
   delta = pos - 16 * n            (range -8 to 7)

which give ``12x - 2`` in mode 1, ``8x - 4`` in mode 2 and ``10x - 3`` in
mode 3, so the built-in modes are bit-identical to release 1.2. The low 12
bits of ``q`` are 0 in every built-in mode.

The four lanes take the output columns ``4g`` to ``4g + 3`` of group ``g``.
Each lane has its column offset ``k = n - n0`` from the nearest column ``n0``
of lane 0, and its phase. The shared window of the group starts at source
column ``n0 - 2``, and the window moves by ``n0(g + 1) - n0(g)`` from one group
to the next. ``lane_groups`` gives them to the issue stage, one group per
cycle, as a generator that runs at any step. At the take it forms
``S``, ``2S``, ``3S`` and ``4S`` and the ``q`` of lane 0 at the window's
first group. The RTL keeps five positions, lanes 0 to 3 and lane 0 of the
next group, each as a 16-bit fraction and a 3-bit column modulo 8, with
origins ``S/2 + l S`` ready two stages after the step. Each window group
adds ``4S`` to every position in one 19-bit add, so ::

   k(l)  = (column(l) - column(0)) mod 4        (0 to l, at most 3)
   shift = column(4) - column(0)                (0 to 4)

and the mirror and phase of each lane come from bits 15:12 of its fraction.
The positions are registered, one group per cycle, and no group is held.

with the phase and mirror of each lane from its own ``q``. Offsets above 3
cannot occur because ``S`` is below one, and a shift of 4 needs ``S``
above 0.75. The built-in steps are even numbers of sixteenths, so there the
entries repeat with the parity of ``g``, as tabled below for the special
cases.

.. list-table::
   :header-rows: 1

   * - Mode
     - Groups
     - Shift to the next group
     - Offsets ``k``, lanes 0 to 3
     - ``delta``, lanes 0 to 3
   * - 1
     - every
     - 3
     - 0, 1, 1, 2
     - -2, -6, 6, 2
   * - 2
     - every
     - 2
     - 0, 0, 1, 1
     - -4, 4, -4, 4
   * - 3
     - even
     - 2
     - 0, 0, 1, 2
     - -3, 7, 1, -5
   * - 3
     - odd
     - 3
     - 0, 1, 2, 2
     - 5, -1, -7, 3

Output lines follow the same rule, so each line advances the source row by 0
or 1 (in mode 3 the pattern 0, 1, 1, 0, 1, 1, 0, 1 from line 0 on repeats
every eight lines).

``pixel.lane_groups`` returns, for every group of a window line, ``n0``, the
shift from the group before, and each lane's offset and delta, derived from
``phase``, for a built-in step in sixteenths or any step in 1/65536. Every
``u`` and ``v`` of step 10 is odd (1, 3, 5 or 7). A table step can give any
of the sixteen phases, so the interpolator weights, the rule network's
coverage and slope cuts and the blend-weight interpolation below are defined
for every ``u`` and ``v`` from 0 to 8.

Window and border
-----------------

The window of the mode is ``left <= x < left + width`` and
``top <= y < top + height``. ``left`` and ``width`` are multiples of 4, so a
group of four lanes is wholly inside or outside it. A group outside it, and
every group of a line outside it, is a border group. It issues no lane work,
and at the blender output its four pixels become the entry's border color,
which then passes the color tables unless ``CONTROL.color_bypass`` is set,
and the OSD, like a picture pixel. The
built-in modes have no border group. A black frame (no frame on display,
``CONTROL.force_black``, a generation that changed, a mode that changed
before the take) is black over the whole panel, border included, before the
OSD is drawn.

The core reads the geometry of the entry that ``latest_mode`` names once, at
the frame's first line, which gives ``top``, the border color of the lines
before the take and the scaling of the frame. It takes the buffer at the
take, output line ``max(0, top - PREFETCH_LINES)``, and shows it only when
its code and generation are those of the geometry read. Border lines need no source line,
so the window buffer is filled after the take and its line fetch, at most
six source lines, ends long before line ``top``. A mode whose ``top`` is at
most ``PREFETCH_LINES`` takes at the frame start, as every built-in mode does.

Window and canonical orientation
--------------------------------

Both pixel paths of one output pixel read the 5x5 window
``W[i][j] = src[clamp(ny - 2 + i)][clamp(nx - 2 + j)]`` for ``i, j`` in 0..4.
The window is mirrored so that the sample always lies right of and below the
centre pixel::

   mx = (delta_x < 0)         my = (delta_y < 0)
   u  = |delta_x|             v  = |delta_y|          (both 0..8)
   M[r][c] = W[my ? 4 - r : r][mx ? 4 - c : c]

In this canonical window ``E = M[2][2]`` is the nearest pixel, ``F = M[2][3]``,
``H = M[3][2]`` and ``I = M[3][3]``. The rules below read rows and columns 1 to
4 of ``M``, so all five rows and columns of ``W`` are used over the four
mirror cases. Names such as ``M13`` mean ``M[1][3]``.

The diagonal pairs are:

* back pairs (``\``): M11-M22, M22-M33, M33-M44, M12-M23, M23-M34, M21-M32, M32-M43
* forward pairs (``/``): M14-M23, M23-M32, M32-M41, M13-M22, M22-M31, M24-M33, M33-M42

Color distance and luma
-----------------------

``d(p, q) = |pr - qr| + 2 |pg - qg| + |pb - qb|`` (0 to 1020, 10 bits).
``s(p, q)`` is true when ``d(p, q) <= T``. ``Y(p) = pr + 2 pg + pb``.

Directional interpolator
------------------------

::

   gb = sum over back pairs of |Y(p) - Y(q)|
   gf = sum over forward pairs of |Y(p) - Y(q)|

   2 gb < gf  (edge along E-I):
       u >= v:  wE = 16 (16 - u), wF = 16 (u - v), wH = 0,            wI = 16 v
       u <  v:  wE = 16 (16 - v), wF = 0,           wH = 16 (v - u),  wI = 16 u
   else 2 gf < gb  (edge along F-H):
       wE = 16 (16 - u - v), wF = 16 u, wH = 16 v, wI = 0
   else (bilinear):
       wE = (16 - u)(16 - v), wF = u (16 - v), wH = (16 - u) v, wI = u v

   P = (wE E + wF F + wH H + wI I + 128) >> 8      per channel

The weights always add up to 256.

Line-art rule network
---------------------

``T`` is ``RULE_THRESHOLD``. ::

   wd_ei = (sum over back pairs of d) + d(E, I)
   wd_fh = (sum over forward pairs of d) + d(F, H)

The first rule that applies gives the output ``R``:

1. no corner: ``s(E,F) or s(E,H) or not s(F,H)`` gives ``R = E``.
2. square corner: ``s(E,M21) and s(E,M12) and s(F,M13) and s(H,M31)`` gives
   ``R = E``.
3. no diagonal: ``wd_fh >= wd_ei`` gives ``R = E``.
4. corner cut. The edge runs along F-H, and its slope is taken from::

      hz = s(H,M31) and s(F,M24)
      vt = s(F,M13) and s(H,M42)
      shallow (hz and not vt):  f = u + 2v - 12
      steep   (vt and not hz):  f = 2u + v - 12
      otherwise (45 degrees):   f = u + v - 8

      t = clamp(f + 2, 0, 4)
      S = (u >= v) ? F : H
      R = (E (4 - t) + S t + 2) >> 2          per channel

Tile classifier
---------------

Tiles are 8x8 source pixels. A frame has ``TW = ceil(Ws / 8)`` tile columns
and ``TH = ceil(Hs / 8)`` tile rows. The last tile column holds
``w = Ws - 8 (TW - 1)`` pixels (2, 4, 6 or 8) and the last tile row
``h = Hs - 8 (TH - 1)`` lines, which can be fewer than 8. Every other tile
has ``w = 8`` and ``h = 8``.

A horizontal pair ``(x, y)-(x+1, y)`` is counted in the tile of its left
pixel and a vertical pair ``(x, y-1)-(x, y)`` (``y >= 1``) in the tile of its
lower pixel. A pair is a mid pair when
``CLS_FLAT < d < CLS_EDGE``. ``n_mid`` counts the mid pairs of a tile
(at most 128, 8 bits).

Drawn shading (gradient buttons, shaded tanks and pipes) varies along one
axis, so it fills a tile with mid pairs although it is line art. Its cross
difference is zero, while photographic texture varies along both axes at
once. With the luma ``Y`` of the section Color distance and luma, the cross
difference of pixel ``(x, y)`` (``x >= 1``, ``y >= 1``) is::

   c = Y(x, y) - Y(x-1, y) - Y(x, y-1) + Y(x-1, y-1)

The pixel is a texture pixel when ``0 < |c| < CLS_EDGE``, and it is counted
in its own tile. ``n_tex`` counts the texture pixels of a tile (at most 64,
7 bits). The classifier registers are taken at the first pair of each frame.
When a tile row is closed::

   thr_mid = (CLS_MID_MAX * h * w) >> 6
   thr_tex = (CLS_TEXTURE_MAX * h * w) >> 6
   by_mid  = (n_mid <= thr_mid)
   by_tex  = (n_tex <= thr_tex)
   class   = by_mid or by_tex                 1 = line art
   n       = by_mid ? n_mid : n_tex
   weight  = class ? 255 - min(255, 8 n) : 0

A tile that passes on its mid pairs takes its weight from them, whatever its
texture count. For ``w = 8`` the limits equal ``(CLS * h) >> 3``, those of
release 1.2.

The classifier takes ``TW`` from the pixels of the frame's first line, since
every line of an accepted frame has the same length. A tile row is closed
after its last line, which is line ``8 ty + 7``, or at the frame end for a
partial last row. The map entry is ``{class, weight[7:0]}`` (9 bits) at
address ``ty * TW + tx`` (at most 35,999, 16 bits). The registers of a frame are used until its last
map entry is formed, so a frame start must come at least eight cycles after
the last pair of the frame before. Vertical blanking is always longer.

Blend weights
-------------

The weight of an output pixel is interpolated between tile centres, which lie
at 3.5 source pixels from each tile corner. With ``q`` of the section Phase
arithmetic (the position plus half a pixel) ::

   t    = q - 262144               (position - 3.5 pixels, 1/65536)
   t0   = t >> 19                  (floor, one tile is 2^19)
   frac = (t >> 15) & 15
   a = clamp(t0, 0, TW - 1),  b = clamp(t0 + 1, 0, TW - 1)

In the built-in modes ``t = 4096 (pos - 56)`` with ``pos`` in 1/16 pixel, so
``t0 = (pos - 56) >> 7`` and ``frac = ((pos - 56) >> 3) & 15``, as in
release 1.2.

Rows use the same formula with ``TH``. With the four tile weights
``w_ta, w_tb`` (upper row) and ``w_ba, w_bb`` (lower row)::

   top = w_ta (16 - fx) + w_tb fx
   bot = w_ba (16 - fx) + w_bb fx
   w   = (top (16 - fy) + bot fy + 128) >> 8

The nominal tile centre is also used for a partial last tile row or column.

Blender, color tables and OSD
-----------------------------

::

   wl  = w + (w >> 7)                          (0 to 256)
   BLEND_MODE 1 forces wl = 0 and BLEND_MODE 2 forces wl = 256
   out = (wl R + (256 - wl) P + 128) >> 8      per channel
   out = LUT_c[out_c]                          unless CONTROL.color_bypass

The color tables hold 256 entries of 8 bits per channel and reset to the
identity. The OSD is drawn last, over the color-corrected pixel, when
``CONTROL.osd_enable`` is set. Characters are 8x16 font pixels, each drawn as
2x2 panel pixels, so a character cell is 16x32 panel pixels. For a panel pixel
``(x, y)`` inside the OSD window::

   col  = (x - OSD_X) >> 4,   row = (y - OSD_Y) >> 5      (col < OSD_COLS, row < OSD_ROWS)
   code = CHAR[row * 64 + col]
   bits = FONT[code * 16 + (((y - OSD_Y) >> 1) & 15)]
   on   = bits[7 - (((x - OSD_X) >> 1) & 7)]
   out  = on ? OSD_FG : (OSD_BG_ENABLE ? OSD_BG : out)

``OSD_X`` is a multiple of 4 (its two low bits are ignored). ``OSD_COLS`` is
at most 64 and ``OSD_ROWS`` at most 32, and the CHAR address wraps at 11
bits. The OSD colors are packed with the first-named color in the high byte:
``OSD_FG_RG = {R, G}``, ``OSD_FG_B_BG_R = {foreground B, background R}`` and
``OSD_BG_GB = {G, B}``.

Output frames with no frame on display, and every frame while
``CONTROL.force_black`` is set, are black (all channels 0, no color table)
before the OSD is drawn. A border pixel (section Window and border) enters
the color tables with the entry's border color in place of ``out``.

Panel link mapping
------------------

Link ``l`` carries panel pixels ``x = 4k + l``. Each link clock period holds 7
bit slots. The clock pair sends ``1100011`` in slot order. Data pair ``k`` of a
link sends the 7-bit word ``D[k]`` in slot order ``D1 D0 D6 D5 D4 D3 D2``,
which is the serial order of the customary 24-bit mapping::

   D[0] = {G0, R5, R4, R3, R2, R1, R0}
   D[1] = {B1, B0, G5, G4, G3, G2, G1}
   D[2] = {DE, VS, HS, B5, B4, B3, B2}
   D[3] = {0,  B7, B6, G7, G6, R7, R6}

HS and VS are active high on the link. ``lvds_data[4l + k]`` is data pair
``k`` of link ``l`` and ``lvds_clk[l]`` is its clock pair.

Units and ports
---------------

Widths follow the production build. ``AW`` below is the 11-bit source line
number and ``TAW`` the 16-bit tile-map address. Mode codes are five bits
wide at every port.

clock_reset
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``osc_sys``, ``osc_panel``
     - in
     - 1
     - 25 MHz and 30 MHz oscillators
   * - ``reset_n``
     - in
     - 1
     - board reset
   * - ``src_clk``
     - in
     - 1
     - source clock (after the global buffer)
   * - ``core_clk``, ``mem_clk``, ``link_eclk``, ``pnl_clk``
     - out
     - 1
     - generated clocks
   * - ``soft_reset[3:0]``
     - in
     - 4
     - core_clk pulses from CONTROL: src, core, mem, pnl
   * - ``src_loss_reset``
     - in
     - 1
     - core_clk level from the watchdog, resets the src_clk domain asynchronously
   * - ``src_rst``, ``core_rst``, ``mem_rst``, ``pnl_rst``
     - out
     - 1
     - synchronized domain resets
   * - ``link_rst``
     - out
     - 1
     - serializer and divider reset, released only by the start sequence
   * - ``host_rst``
     - out
     - 1
     - board reset and PLL unlock in core_clk, for the host port and registers, which a soft reset does not touch
   * - ``pll_locked``
     - out
     - 1
     - both PLLs locked (core_clk)

src_input
~~~~~~~~~

Captures the receiver bus in IOB registers, decodes DE, HS and VS, pairs 720p
pixels, measures line and frame timing, and writes the input FIFO. The core
side reads the FIFO and presents one stream.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``src_clk``, ``src_rst``
     - in
     - 1
     - source domain
   * - ``src_de``, ``src_hs``, ``src_vs``, ``src_data``
     - in
     - 1, 1, 1, 48
     - pins (IOB registered inside)
   * - ``pix_valid``
     - out
     - 1
     - one pixel pair
   * - ``pix_frame_start``, ``pix_line_start``
     - out
     - 1
     - first pair of the frame, first pair of a line
   * - ``pix_data``
     - out
     - 48
     - pixel pair
   * - ``frame_end``
     - out
     - 1
     - one-cycle pulse at the leading edge of VS
   * - ``frame_lines``
     - out
     - 11
     - lines counted in the frame that ended, valid with ``frame_end``
   * - ``frame_dropped``
     - out
     - 1
     - the frame end is marked dropped, valid with ``frame_end``
   * - ``frame_code``
     - out
     - 5
     - code decided for the frame that ended (0 none), valid with
       ``frame_end``
   * - ``frame_generation``
     - out
     - 4
     - generation of the entry of ``frame_code`` at the source side (0 for a
       built-in code), valid with ``frame_end``
   * - ``mode``
     - out
     - 5
     - locked mode from the watchdog: 0 none, 1 mode 1, 2 mode 2, 3 mode 3, 4
       to 19 entries 0 to 15
   * - ``table_committed``
     - in
     - 864
     - committed timing table from the host port, entry ``e`` in bits
       ``54e + 53 : 54e`` as ``{generation[3:0], enable, pairs,
       line_total[11:0], line_active[11:0], frame_total[11:0],
       frame_active[11:0]}``
   * - ``table_request``, ``table_acknowledge``, ``table_wanted``
     - in, out, out
     - 1
     - handshake of the table set (``commit_receiver`` in ``src_clk``, which
       asks for the set again after ``src_rst``)
   * - ``src_lost``
     - out
     - 1
     - level, no lock held
   * - ``src_hold``
     - out
     - 1
     - level, from a loss or a ``src_clk`` stop until ``src_loss_reset`` is
       released. Input is discarded meanwhile
   * - ``src_loss_reset``
     - out
     - 1
     - to ``clock_reset``
   * - ``unsupported``
     - out
     - 1
     - level, the source is unsupported (synchronized)
   * - ``unsupported_event``
     - out
     - 1
     - pulse at each rising edge of ``unsupported``
   * - ``fifo_overflow``
     - out
     - 1
     - pulse, input FIFO full when a pair arrived
   * - ``core_clk``, ``core_rst``
     - in
     - 1
     - core domain
   * - ``loss_event``
     - out
     - 1
     - pulse when a proven lock is lost
   * - ``mode_change``
     - out
     - 1
     - pulse when a lock becomes proven in another mode than the last proven
       lock
   * - ``line_clocks``, ``line_active``, ``frame_total``, ``frame_active``
     - out
     - 12 each
     - measured total and active clocks of a line, total and active lines of
       a frame (LINE_CLOCKS, LINE_ACTIVE, FRAME_TOTAL, FRAME_LINES), 0 after
       a ``src_clk`` stop

Input FIFO entry (53 bits): bits 52:51 hold the kind. Kind 0 is a pair, 1 a
pair that starts a line and 2 a pair that starts a frame (and its first
line), each as ``{kind, 3'b0, pair[47:0]}``. Kind 3 is a frame end with the
code in bits 50:46, the generation in bits 45:42, the dropped flag in bit 41
and the line count in bits 10:0, bits 40:11 zero.

``mode_detect`` (``src_clk``) measures the lines, keeps the candidate set and
the lock of the Scaler specification, section Mode detection, and the
unsupported state. It compares each line with the three built-in modes and
the 16 entries of the applied table, decides the frame's code one cycle
after the VS by a priority choice in table order, and holds the packing of
the set. Its outputs are the frame end's ``code`` and generation, ``mode``
(lock only, the first candidate's code while the lock is provisional),
the levels ``proven``, ``fault`` (proven lock left, sticky) and
``unsupported``, the pulse ``frame_drop`` (close the open frame as dropped,
or at a VS: the frame that ended is dropped), and the 48-bit measurement
register with its toggle. ``code`` and ``mode`` come one cycle later than in
release 1.2 and ``proven`` two, and ``proven`` rises eight cycles after a
change of ``mode``. The table is held twice, as the receiver's sample and
as the applied set, and a changed entry is found by its generation alone,
so 16 commits of one entry inside one transfer, which can only happen while
``src_clk`` is held in reset, would go unseen.

The core side holds a frame end that is not dropped and has a code other
than ``mode`` at the FIFO head for up to ``END_WAIT`` (15) ``core_clk``
cycles, until the watchdog holds the moved lock.

``src_watchdog`` (``core_clk``) synchronizes ``src_alive``, ``mode``,
``proven``, ``fault`` and ``unsupported`` and drives ``mode``, ``src_lost``,
``src_hold``, ``src_loss_reset``, ``loss_event``, ``mode_change``,
``clock_stopped``, ``unsupported`` and ``unsupported_event``, and
``shown_mode``, which is ``mode`` once the watchdog has seen the lock proven
and 0 before, for STATUS and SOURCE_MODE. ``pix_line_start`` is also high
with ``pix_frame_start``.

The pixel bus (``pix_valid``, ``pix_frame_start``, ``pix_line_start``,
``pix_data`` and ``frame_end``) reaches its users through one register stage
(``pixel_stage``) in two copies of equal content: one feeds the tile
classifier and the buffer manager, the other the frame store's write port,
which lies across the die from the source pins. The classifier and the
buffer manager see each event one cycle after ``src_input`` drives it. The
write port registers the bus once more on entry, because the placer can
put the store copy near the source, and so sees each event one cycle after
the buffer manager. ``write_buffer`` cannot change in that cycle, since a
frame does not complete in the cycle after its own start.
``frame_lines``, ``frame_dropped``, ``frame_code`` and ``frame_generation``
are held from their event to the next, so they need no stage.

tile_classifier
~~~~~~~~~~~~~~~

Consumes the pixel stream and writes map entries.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``pix_*``
     - in
     -
     - stream from ``src_input``
   * - ``frame_end``
     - in
     - 1
     - frame end pulse of ``src_input``, closes a partial last tile row
   * - ``map_we``
     - out
     - 1
     - write one entry
   * - ``map_addr``
     - out
     - 16
     - ``ty * TW + tx``, up to 35,999
   * - ``map_data``
     - out
     - 9
     - ``{class, weight}``
   * - ``map_done``
     - out
     - 1
     - pulse 9 cycles after ``frame_end`` at the input, once the last entry
       of the frame is written
   * - ``cls_flat``, ``cls_edge``, ``cls_mid_max``, ``cls_texture_max``
     - in
     - 8, 10, 7, 7
     - registers

tilemap_store
~~~~~~~~~~~~~

Three maps of 18 DP16KD (2048x9 each, 36,864 entries, 16-bit addresses),
block ``addr[15:11]``. The write port addresses the map of ``write_buffer``
and the read side the map of ``read_buffer``. The read side selects in two
registered levels: groups of four blocks (blocks 16 and 17 a fifth group)
beside the blocks, then one of the 15 groups of the three maps by a
registered index, so an entry arrives 4 cycles after its address. It
returns one weight per lane, aligned with the lane pipeline (see
``scaler_core``).

The classifier takes its CLS registers at each frame's first pair. Every
line of a tile row writes the row's entries with the limits for the lines
seen so far, and a tile is finished at the first pair after it. The
parameter ``MAX_WIDTH`` (1920, 96 at the CI geometry) bounds the first line,
whose pairs beyond it are ignored.

frame_store
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``mem_clk``, ``mem_rst``
     - in
     - 1
     - SDRAM domain
   * - ``sdram_*``
     - out/inout
     -
     - SDRAM pins (IOB registered inside)
   * - ``core_clk``, ``core_rst``
     - in
     - 1
     - core domain
   * - ``wr_valid``, ``wr_frame_start``, ``wr_line_start``, ``wr_data``
     - in
     - 1, 1, 1, 48
     - pixel-pair stream in ``core_clk`` (the ``pix_*`` stream), packed two pairs to a word, never stalls, registered on entry; each descriptor leaves one cycle after its group closes, through an output stage
   * - ``wr_frame_end``
     - in
     - 1
     - ``frame_end`` of ``src_input``, never in the cycle of a pair
   * - ``wr_overflow``
     - out
     - 1
     - pulse, a group of eight words was dropped and its frame will not complete (ERROR bit 2)
   * - ``rd_req_valid``, ``rd_req_ready``
     - in, out
     - 1
     - line request
   * - ``rd_req_buffer``, ``rd_req_line``, ``rd_req_words``, ``rd_req_tag``
     - in
     - 2, 11, 10, 4
     - request fields
   * - ``rd_data_valid``, ``rd_data_ready``
     - out, in
     - 1
     - read words in request order
   * - ``rd_data``, ``rd_data_tag``, ``rd_data_last``
     - out
     - 96, 4, 1
     - word, its request tag, last word of the line
   * - ``write_buffer``
     - in
     - 2
     - from ``buffer_manager``
   * - ``wr_frame_acked``
     - out
     - 1
     - pulse when every word of the current frame has been written to the SDRAM
   * - ``mem_ready``
     - out
     - 1
     - core_clk level, low during initialization, capture training and any core or mem flush
   * - ``capture_clk``
     - in
     - 1
     - read capture clock (PLL_UR CLKOS2), DQ input registers
   * - ``capture_phase_step``, ``capture_phase_direction``
     - out
     - 1, 1
     - ``mem_clk`` registers to PHASESTEP and PHASEDIR of PLL_UR
   * - ``capture_fixed``
     - in
     - 1
     - core_clk level, CAPTURE_CONTROL bit 0, taken at the next training
   * - ``track_arm``
     - in
     - 1
     - core_clk pulse, ``output_frame_start``, arms one tracking run
   * - ``capture_status``
     - out
     - 16
     - CAPTURE_STATUS: bit 0 trained, 1 training, 2 fixed, 7:4 read latency, 15:8 phase step
   * - ``capture_counts``
     - out
     - 64
     - {CAPTURE_TRACKS, CAPTURE_PHASE_MOVES, CAPTURE_MOVES, CAPTURE_TRAININGS}, 16 bits each, TRAININGS in 15:0
   * - ``capture_taps``
     - out
     - 84
     - CAPTURE_TAP0 to 11, 7 bits per lane, lane 0 in 6:0
   * - ``capture_windows``
     - out
     - 96
     - CAPTURE_WINDOW0 to 11, 8 bits per lane, lane 0 in 7:0
   * - ``capture_trained``
     - out
     - 1
     - core_clk level, ``capture_status`` bit 0 (STATUS bit 7)
   * - ``capture_failed``
     - out
     - 1
     - core_clk pulse per failed training (ERROR bit 8)
   * - ``capture_lane_fail``, ``capture_bit_fail``
     - out
     - 12, 96
     - CAPTURE_LANE_FAIL (lane n in bit n) and CAPTURE_BIT_FAIL0 to 5 (DQ bit b in bit b), part of the capture snapshot
   * - ``memtest_request``
     - in
     - 1
     - core_clk level, MEMTEST_CONTROL bit 0, held until ``memtest_finished``
   * - ``memtest_finished``
     - out
     - 1
     - core_clk pulse in the cycle in which the end snapshot of a memory test is taken (ERROR bit 10)
   * - ``memtest_status``
     - out
     - 4
     - snapshot of MEMTEST_STATUS: bit 0 done, 1 pass, 2 running (not gated by the request), 3 training had failed
   * - ``memtest_dq``, ``memtest_address``
     - out
     - 96, 15
     - MEMTEST_DQ0 to 5 (DQ bit b in bit b) and MEMTEST_ADDRESS
   * - ``memtest_fail_row``, ``memtest_fail_column``
     - out
     - 15, 10
     - first failing read, ``{bank, row}`` and ``{recorded, column}``

The write FIFO holds 512 words. Writes take the next grant whenever the FIFO
holds more than ``WRITE_URGENT`` words (256). Otherwise reads take priority.
A grant runs up to eight bursts (64 words) within one row, fewer where its line or the write FIFO's stock ends first, and the controller then chooses again.

The read capture sits in ``read_capture`` (DELAYF, ``capture_clk`` input
registers, retiming ring) inside ``sdram_io``, and ``capture_train`` in
``mem_clk`` drives it. The trainer reaches the SDRAM through a training port
of ``sdram_ctrl``: one burst of the pattern (write or read, bank and row
given, column 0), chosen after a due refresh and ahead of write and read runs,
but only between runs, and carried out while the ports are closed. Its write
data comes from ``capture_pattern`` and its read data goes to the trainer's
compare and never to the read data FIFO. ``hold_reads`` keeps read runs from
being chosen during a training or tracking run, ``reads_drained`` reports that
no read word is in flight, and ``read_latency`` places each read token in the
return delay line so that it leaves with the burst's first word. The
controller reports ``ready`` to the flush handshake only once initialization
has ended and training has passed. ``capture_report`` carries the host
snapshot to ``core_clk``.

The training port takes a bank, row and column (``train_bank``,
``train_row``, ``train_column``), so the memory test reaches every address
through it. Its write data is the pattern word of the beat XOR ``test_word``,
which is 0 outside a test. The first beat of the pattern is all zeros, so
that beat carries the test word, and during a test every training write
masks beats 1 to 7 with DQM (a sixth bit of the per-edge beat state), so it
changes one column. The XOR sits in the pattern term in front of the select
of the write data output, and the write FIFO's data, the FIFO read enable,
the read capture ring and the crossing FIFO compares gain no logic.

``memory_test`` in ``mem_clk`` holds the sequence of the Scaler
specification (section SDRAM memory test), one access at a time, and the
report. The trainer owns the port during a test: in its test state it copies
each access of ``memory_test`` into its port registers and waits for
``train_taken``. A write is done at ``train_write_issued``, the cycle after
its burst issues, when the controller has taken ``test_word`` for the first
beat, so the next word can be loaded. A read samples its first word one
cycle after it reaches ``dq_in`` (from the trainer's compare window), at
``read_latency`` plus one cycle after the burst issues. ``memory_test`` compares that word in a
three-stage pipeline (difference, masked difference, any bit) and moves to
the next access. The start of a test raises ``mem_close`` of the flush
handshake, which sets its memory-side request as a ``mem_clk`` reset does,
so the ports close and stay closed until the training after the test has
passed. The request crosses to ``mem_clk`` through a two-flop synchronizer
and is taken only while the memory side has not finished a test for it. The
report crosses back through a second ``capture_report``, whose end toggle
gives ``memtest_finished``. The lane and bit marks of the trainer travel in
the capture snapshot.

buffer_manager
~~~~~~~~~~~~~~

Owns ``write``, ``latest`` and ``read`` and the mode code and generation of
each buffer. Inputs are ``mem_ready``, ``pix_valid``, ``pix_frame_start``
(writer begins a frame), ``frame_end`` with ``frame_lines``,
``frame_dropped``, ``frame_code`` and ``frame_generation``, ``mode`` (locked
mode, 5 bits), ``table_heights`` (the frame active lines of every entry, 11
bits each, entry ``e`` in bits ``11e + 10 : 11e``), ``table_generations`` (4
bits each), ``wr_frame_acked``, ``map_done``, ``output_frame_start``,
``src_lost``, ``src_hold`` and ``unsupported``. A frame completes when its
frame end has arrived, not dropped, with a code other than 0 that ``mode``
equals, with ``frame_lines`` equal to the active lines of that code (a
parameter, or ``table_heights``), and for a code of 4 or more with
``frame_generation`` equal to ``table_generations`` of its entry, and every
word is acknowledged and the map is written, in any order. A frame start,
``src_hold``, a dropped frame end or one that fails those checks, or
``mem_ready`` low before that discards it, as does a source frame start in
the same cycle as the last completion condition. With ``unsupported`` low, a
frame cut short before its end raises ``frame_discarded`` when ``mode`` was
not 0 at some cycle while it was written, and a failing frame end raises it
only when it is not dropped, its generation is current and its code equals
the ``mode`` held during the frame or at the end. Codes 20 to 31 are
discarded silently. The checks of lines, drop and generation are registered
one cycle before the staged ``frame_end`` from the held frame identity and
the table as it is then, so a commit that changes the table in the cycle of
the staged end takes effect from the next frame, as if it had arrived one
cycle later. The unit bench drives the identity one cycle ahead of the end. ``latest_mode`` is combinational from the registers,
and ``read_generation`` is taken at the take. Outputs are ``write_buffer``,
``read_buffer``, ``read_valid``, ``read_mode`` and ``read_generation``
(latched with ``read``), ``latest`` (3 for none), ``latest_mode`` (the code
of ``latest``, 0 for none), the counters ``frames_in``, ``frames_dropped``,
``frames_repeated`` and the pulse ``frame_discarded`` (ERROR bit 5). The
counters take the host reset (``host_rst``) and keep their values through a
``core_clk`` reset. Where ``frame_complete`` and ``output_frame_start`` fall
in one cycle, the take is applied first. Loss sets ``latest`` to none, so
black is shown from the next take until a frame completed after the loss is
available.

scaler_core
~~~~~~~~~~~

Window buffers, the group generator ``lane_groups``, the four block selects
``lane_window``, the four interpolator lanes, the four rule lanes, the
tile-map read and the blender. Per output frame it reads the geometry of
``latest_mode`` once, at the frame's first line, raises
``output_frame_start`` at the take (output line ``max(0, top -
PREFETCH_LINES)``), samples ``read_buffer``, ``read_valid``, ``read_mode``
and ``read_generation`` two cycles later, requests the source lines of the
window from ``frame_store``, and writes four pixels per cycle into the
output FIFOs, border groups included. The frame is shown when ``read_mode``
equals the code read at the first line and ``read_generation`` equals both
the generation read with it and ``table_generations`` of the entry. Code 0,
codes 20 to 31 and any other outcome give black from the take.

The geometry read is a chain of stages: ``table_index`` takes
``latest_mode - 4``, the port answers one cycle later, a peek stage chooses
the built-in parameters or the entry's fields, and then follow the right
group, the bottom line, ``ceil(Ws / 4)`` words, ``ceil(Ws / 8)`` tile
columns, ``ceil(Hs / 8)`` tile rows and the take line, latched with the code
and generation in state FRAME. For ``top <= PREFETCH_LINES`` state FRAME
pulses ``output_frame_start`` as in release 1.2. Otherwise it goes to COMMIT,
the lines before the take are border lines (drawn unless the code read is 0
or CONTROL.force_black is set), and at the end of line ``take - 1`` the core
pulses and passes through LATCH with its line count kept. Fetching starts
only after the take, and the fill wait is skipped on lines outside the
window. Every line issues ``PANEL_WIDTH / 4`` groups, and a group is inside
the window when its line lies in ``[top, top + height)`` and the group in
``[left / 4, (left + width) / 4)``. Only inside groups advance the position
trackers and read the window. The border flag travels with the group, and at
the blender output a border group's pixels become the border color ahead of
the color tables and the bypass delay. Black and the OSD stay at the final
stage.

The vertical position is 27 bits (11 integer, 16 fraction), set to
``S_y / 2`` at the frame start, held above the window and advanced by
``S_y`` at the end of every window line except the last. ``n = q[26:16]``,
``frac16 = q[15:12]`` and the mirror is ``!q[15]``. The tile axis is the
28-bit signed ``t = q - 2^18``, with the tile row in ``t[27:19]`` and
``fy`` in ``t[18:15]``. Horizontally a tile tracker keeps a 19-bit fraction
within a tile column (8 pixels are ``2^19``), starting at ``2^18 + S/2``
in tile column -1. Each group adds ``4S`` and its carry steps the tile
column, and lane ``l`` takes its tile pick and ``fx`` from bits 19 and 18:15
of the fraction plus ``l S``.

The window select stages, counted from the group's issue ``I``, are the
window read register at ``I + 3`` (``I + 4`` in release 1.2), the window
rows at ``I + 8`` (``I + 9``), the select into ``lane_window`` at ``I + 7``
(``I + 8``), the shift by the lane offset at ``I + 9`` (new) and the block
with its mirror at ``I + 10`` (unchanged), so the total latency is that of
release 1.2. The geometry of code 1 to 3
comes from parameters (steps 49152, 32768 and 40960, window the whole panel,
border black), that of a code ``c`` of 4 or more from the host port's
geometry port at index ``c - 4``, with ``Ws`` = source_width, ``ceil(Ws / 4)``
words, ``ceil(Ws / 8)`` tile columns and ``ceil(Hs / 8)`` tile rows.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1
     - four pixels, written to all four output FIFOs together
   * - ``out_pixels``
     - out
     - 96
     - lane ``l`` in bits ``24l+23:24l``
   * - ``out_sof``
     - out
     - 1
     - first four pixels of an output frame
   * - ``output_frame_start``
     - out
     - 1
     - pulse at the take of an output frame (rule 3 of the buffer manager,
       ``track_arm`` of the frame store)
   * - ``read_mode``, ``read_generation``, ``latest_mode``
     - in
     - 5, 4, 5
     - from ``buffer_manager``
   * - ``table_index``
     - out
     - 4
     - entry of the geometry read
   * - ``table_geometry``
     - in
     - 130
     - geometry of entry ``table_index``, one cycle after it: ``{generation,
       source_height[10:0], source_width[10:0], border[23:0], height, width,
       top, left, step_y[15:0], step_x[15:0]}``, the window fields 12 bits
       each
   * - ``table_generations``
     - in
     - 64
     - generation of every entry, 4 bits each
   * - ``map_addr``
     - out
     - 16
     - tile-map read address
   * - host memory port
     - in/out
     -
     - OSD character and font RAM, color tables (see register map)

interp_lane and rule_lane
~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane takes the mirrored 4x4 block ``M[1..4][1..4]`` (16 pixels, 384 bits,
``M[r][c]`` at bits ``24 (4 (r-1) + (c-1)) + 23 : ...``), ``u`` and ``v``
(4 bits each) and, for the rule lane, ``T`` (10 bits). ``interp_lane`` returns
``P`` and ``rule_lane`` returns ``R``, each a pixel, with a fixed latency given
by a parameter ``LATENCY`` of the module (at least 8 for the rule lane and 9
for the interpolator, a larger value adds output registers). Both have ``rst``
(clears the valid pipeline only), ``in_valid``, ``out_valid`` and a sideband
``in_tag`` to ``out_tag`` of ``TAG_WIDTH`` bits with the same latency, and
never stall. ``u`` and ``v`` never exceed 8, and the output for larger values
is undefined. ``out_pixel`` is meaningful only with ``out_valid``.

lane_window
~~~~~~~~~~~

Selects the canonical block ``M[1..4][1..4]`` of one lane from the window that
the four lanes share, and mirrors it horizontally. The shared window holds the
four canonical rows (already mirrored vertically by the row select of
``window_buffer``) and eight columns, of which column 0 is source column
``n0 - 2`` where ``n0`` is the nearest column of lane 0 in the group. A lane
with column offset ``k = n - n0`` and mirror ``m`` (``delta < 0``) takes for
block column ``c`` (0 to 3, that is ``M[.][c+1]``) the window column ::

   m = 0:  k + 1 + c
   m = 1:  k + 3 - c

A table step can give lane ``l`` any offset from 0 to ``l`` with either
mirror, so block column ``c`` of lane ``l`` selects among the window columns
``k + 1 + c`` and ``k + 3 - c`` for ``k = 0 .. l``, which all lie in 0 to 7.
Lane 0 has two choices per block column, lane 1 up to four, lane 2 up to
six and lane 3 up to eight. The parameter ``LANE`` sets the offsets that the
select accepts, and an offset above ``LANE`` gives an undefined block. The
select is timed out of context with the rule lane, which reached 184.03 MHz
behind the select of release 1.2 and 176.87 MHz behind the two-stage select
of lane 3 (the interpolator 155.91 MHz, seed 1), against the 100 MHz target
of those runs. The two stages add about 1,900 FF and 2,500 LUT4 over the
four lanes, and lane 3's select grows from 678 to 1,732 LUT4. With the

built-in steps 12, 8 and 10 the lanes meet only these pairs ``(k, m)``,
which release 1.2 wired alone:

.. list-table::
   :header-rows: 1

   * - Lane
     - Mode 1
     - Mode 2
     - Mode 3, even groups
     - Mode 3, odd groups
   * - 0
     - (0, 1)
     - (0, 1)
     - (0, 1)
     - (0, 0)
   * - 1
     - (1, 1)
     - (0, 0)
     - (0, 0)
     - (1, 1)
   * - 2
     - (1, 0)
     - (1, 1)
     - (1, 0)
     - (2, 1)
   * - 3
     - (2, 0)
     - (1, 0)
     - (2, 1)
     - (2, 0)

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``select_offset``
     - in
     - 2
     - column offset ``k`` of the lane from lane 0 (0 to ``LANE``), one cycle
       ahead of ``window``
   * - ``select_mirror``
     - in
     - 1
     - horizontal mirror ``m``, one cycle ahead of ``window``
   * - ``window``
     - in
     - 768
     - canonical row ``r`` (0 to 3, that is ``M[r+1]``), window column ``j`` at bits ``192 r + 24 j + 23 : 192 r + 24 j``
   * - ``block``
     - out
     - 384
     - the lane's block in the layout of ``interp_lane`` and ``rule_lane``, two cycles after ``window``: a first stage moves the lane's five columns (at most 4:1) and a second applies the mirror (2:1)

The offsets and mirrors of every lane, with the window shift between groups,
are those of the section Phase arithmetic.

panel_out
~~~~~~~~~

Four output FIFOs (``core_clk`` to ``pnl_clk``, 512 entries of
``{sof, pixel[23:0]}``), the panel timing generator (``panel_timing``), the
test pattern generator (``panel_pattern``), the 20 ODDR71B serializers and
the panel power sequencer.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``, ``core_rst``
     - in
     - 1
     - write side of the output FIFOs
   * - ``out_valid``, ``out_ready``, ``out_pixels``, ``out_sof``
     - in, out, in, in
     - 1, 1, 96, 1
     - four pixels per transfer, pixel ``4j + l`` of a line in bits
       ``24l + 23 : 24l``, ``out_sof`` with the first four of an output frame
   * - ``output_restart``
     - out
     - 1
     - ``core_clk`` pulse at the end of a ``pnl_clk`` reset, the core starts
       a new output frame
   * - ``timing_set``
     - in
     - 123
     - committed panel timing set: bits 122:120 PATTERN, 119:96 the fill
       color ``{R, G, B}``, 95:0 H_TOTAL, H_ACTIVE, H_SYNC_START, H_SYNC_END,
       V_TOTAL, V_ACTIVE, V_SYNC_START and V_SYNC_END, 12 bits each, H_TOTAL
       highest
   * - ``timing_request``, ``timing_acknowledge``, ``timing_wanted``
     - in, out, out
     - 1
     - handshake of the timing set (``commit_receiver``)
   * - ``power_set``, ``power_request``, ``power_acknowledge``,
       ``power_wanted``
     - in, in, out, out
     - 64, 1, 1, 1
     - PWR_T1 to PWR_T4 and their handshake
   * - ``output_enable``, ``panel_power``
     - in
     - 1
     - CONTROL bits 0 and 4 (``core_clk`` levels)
   * - ``underflow``
     - out
     - 1
     - ``core_clk`` pulse, ERROR bit 0
   * - ``panel_on``, ``panel_powered``
     - out
     - 1
     - backlight and VDD enables synchronized to ``core_clk``
   * - ``pnl_clk``, ``pnl_rst``
     - in
     - 1
     - panel clock and its reset
   * - ``link_eclk``, ``link_rst``
     - in
     - 1
     - serializer edge clock and reset
   * - ``delay_load_n``, ``data_delay_move``, ``clock_delay_move``
     - in
     - 1
     - output delay cell controls from the link start sequencer
   * - ``osc_sys``, ``osc_rst``, ``system_locked``, ``link_ready``
     - in
     - 1
     - power sequencer clock, reset and start conditions
   * - ``lvds_data``, ``lvds_clk``
     - out
     - 16, 4
     - LVDS pairs (Panel link mapping)
   * - ``panel_vdd_en``, ``panel_bl_en``
     - out
     - 1
     - panel enables

``panel_timing`` applies the whole set at a frame wrap and gives the
generator the set in use with its column and line counters. ``panel_pattern``
works from the counters one cycle ahead of the timing outputs and registers
its result in the same cycle as DE, HS and VS, so a frame wrap changes the
selection exactly between the last pixel of one frame and the first of the
next. It registers, per cycle:

* ``pattern_replace``, the selection is 1 to 6;
* ``pattern_trim``, the selection is 4, and ``pattern_odd``, bit 0 of the
  link clock ``k``;
* ``pattern_pixels``, the four pixels of the link clock (link ``l`` in bits
  ``24l + 23 : 24l``) by the rules of the Scaler interface, section Panel
  test patterns.

The bar is the number of the products ``j H_ACTIVE`` (``j`` = 1 to 7) that
``8k`` reaches, and the band that of the products ``j V_ACTIVE`` (``j`` = 1
to 3) that ``4y`` reaches, so both are exact for every committed size with
no divider. The products are formed from the set in use (shifts and three
adders). The identification test ``(x - y) mod 32 = 0`` is
``{k[2:0], l} = y[4:0]``, and the ramp value of link ``l`` is
``{k[5:0], l}``.

The link word stage chooses, for each link, the pattern pixel in an active
cycle under a pattern, otherwise the FIFO head as before (black when nothing
is shown or CONTROL.output_enable is 0). Under the trim pattern an active
cycle sets all 16 data words to ``1010110`` (even ``k``) or ``0101001``
(odd ``k``), so that the serializers send 1010101 and 0101010. The FIFO
read, the frame alignment and the resynchronization do not look at the
pattern. The underflow pulse is masked by ``pattern_replace`` of the same
cycle. The link words stay registered directly before the ODDR71B inputs.

host_port
~~~~~~~~~

SPI slave sampled in ``core_clk``, register file, status, interrupt, the
memory port to ``scaler_core``, and the timing table. The table's commit
check forms the conditions of the Scaler specification, section Timing
table, in 16 cycles, and an accepted commit writes the entry and increments
its generation, with or without enable. A commit with enable 0 clears the
entry's timing fields, and a disabled entry reads geometry 0 with its
generation. A write to a staged register or TABLE_COMMIT bit 0 during a check
is refused with ERROR bit 6. A ``commit_sender`` carries the committed table
to ``src_input``, and TABLE_COMMIT bit 0 reads 1 from a host reset until the
empty table has been delivered. Every table output is registered.


.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``table_timing``
     - out
     - 864
     - committed timing of the 16 entries, in the layout of
       ``table_committed`` of ``src_input`` (the sender's copy)
   * - ``table_generations``
     - out
     - 64
     - generation of each entry, entry ``e`` in bits ``4e + 3 : 4e``
   * - ``table_heights``
     - out
     - 176
     - frame active lines of each entry, 11 bits each
   * - ``table_index``, ``table_geometry``
     - in, out
     - 4, 130
     - geometry read port, registered one cycle after the index (layout in
       ``scaler_core``)
   * - ``table_committed``, ``table_request``, ``table_acknowledge``,
       ``table_wanted``
     - out, out, in, in
     - 864, 1, 1, 1
     - the sender's transfer register and its handshake, to the ports of the
       same names of ``src_input``
   * - ``table_commit_pulse``, ``table_commit_entry``
     - out
     - 1, 4
     - one cycle per accepted commit and its entry, for testbench observers

Register map
------------

The register map and the SPI frame format are given in the Scaler interface,
section Register map.

Model file formats
------------------

Frames are binary PPM (P6, maxval 255). The model writes, for each scene,
the source frame, the tile map (text, one line per tile row, each entry as
three hex digits ``{class, weight}``), the interpolator and rule outputs and
the expected panel frame. Scene descriptions are JSON files in
``tests/cases/``.
