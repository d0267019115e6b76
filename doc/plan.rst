Nyons-FVU plan
==============

Nyons-FVU is the foveated upsampler of one eye of a headset display SoC. It rebuilds a
2,880 x 2,880 frame at 90 Hz from a quarter-resolution full-field layer, a half-resolution layer
around the gaze and a full-resolution inset, and sends one 30-bit pixel per cycle of the
1.0625 GHz core clock. It is one flat ASAP7 block of about 112,000 cells with 19 SRAM macros,
memory BIST and full scan. The ports, registers and ordering rules are in the Nyons-FVU
interface note. This plan is the specification of the function, the pipeline, the memories,
the clocks and the floorplan.

Function
--------

All arithmetic is on integers. ``floor`` rounds toward minus infinity, ``>>>`` is an arithmetic
shift right, and ``clamp(v, lo, hi)`` limits v to [lo, hi]. A pixel has red in [29:20], green in
[19:10] and blue in [9:0].

Layers and their placement
~~~~~~~~~~~~~~~~~~~~~~~~~~

The gaze of the frame is (gx, gy), and output pixel (x, y) has dx = x - gx and dy = y - gy.
Every layer is placed relative to the gaze, as the renderer draws it:

.. list-table::
   :header-rows: 1

   * - layer
     - source size (W x H)
     - source point at the gaze
     - shown over output pixels
     - scale
   * - quarter
     - 720 x 720
     - (gx / 4, gy / 4)
     - the whole panel
     - radial table, quarter entry
   * - half
     - 1,440 x 1,440
     - (720, 720), the layer's centre
     - -720 <= dx, dy <= 719
     - radial table, half entry
   * - inset
     - 768 x 768
     - (384, 384), the layer's centre
     - -384 <= dx, dy <= 383
     - none: source pixel (dx + 384, dy + 384)

So the quarter layer is a full-field image at a quarter of the panel's resolution, the half
layer is rendered centred on the gaze, and the inset is the full-resolution centre. With gaze
(1000, 1440) and a uniform half scale of 0.5, output pixel (1000, y) reads half column 720.

Radial warp
~~~~~~~~~~~

For each output pixel and for each probe:

- r2 = dx * dx + dy * dy (24 bits)
- index = min(255, r2 >> shift), with ``WARP.shift``
- entry = table[index]; sq = min(entry[15:0], 16384); sh = min(entry[31:16], 16384)
- scales are unsigned with 14 fraction bits, so 16384 is 1.0 source pixel per output pixel
- quarter: sx = gx * 16 + floor(dx * sq / 256); sy = gy * 16 + floor(dy * sq / 256)
- half: sx = 46080 + floor(dx * sh / 256); sy = 46080 + floor(dy * sh / 256)

sx and sy are source positions with six fraction bits (46080 is 720 x 64). The integer
position is xi = sx >>> 6, yi = sy >>> 6, and the fraction is fx = sx & 63, fy = sy & 63.

Window and line buffer rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 4 x 4 window of a periphery layer at (xi, yi) has rows yi - 1 to yi + 2 (window rows 0 to
3) and columns xi - 1 to xi + 2 (window columns 0 to 3). Each row and column is first clamped
into the layer, to [0, H - 1] and [0, W - 1], silently.

For each output line the probes evaluate the warp at x = 0, x = H_ACTIVE - 1 and
x = clamp(gx, 0, H_ACTIVE - 1). For each periphery layer, rmin and rmax are the smallest and
largest yi of the three probes, and the six resident rows of the line are R0 to R0 + 5 with
R0 = clamp(rmin - 1, 0, H - 6). A clamped window row r below R0 is read as R0, and one above
R0 + 5 as R0 + 5. Such a replacement sets the layer's ``warp_range`` event, for the half layer
only where its weight wh is not 0, and for the quarter layer only where wh is not 0xFFFF.
Within the table limit of the interface note no replacement happens.

Upscaler
~~~~~~~~

Both periphery layers use the same edge-directed upscaler on their window P[r][c] (r row,
c column, 0 to 3) and fraction (fx, fy). DIRECTIONS (D) is a parameter, 4 to 12.

1. Luma of every window pixel: L = (red + 2 * green + blue) >> 2.
2. Gradients at the four centre pixels, for r, c in {1, 2}:
   Hx(r, c) = L[r][c+1] - L[r][c-1] and Hy(r, c) = L[r+1][c] - L[r-1][c].
3. Direction k (0 to D - 1) lies at angle pi * k / D from the x axis, with y pointing down. Its
   constants are C = round(64 cos), S = round(64 sin), and, where abs(S) >= abs(C) (a steep
   direction), T = round(64 cos / sin), otherwise (a flat direction) U = round(64 sin / cos).
   round() takes halves away from zero. The table below lists them.
4. cost(k) = sum over the four centre pixels of abs(C * Hx + S * Hy).
5. The chosen direction is the smallest k of least cost. The edge is dominant when
   max(cost) - min(cost) >= 8 * ``EDGE_THRESHOLD``.
6. Interpolation along the edge, on each colour channel separately, with
   lerp(a, b, f) = (a * (64 - f) + b * f + 32) >> 6:

   - steep direction, or no dominant edge (then with T = 0):
     xa = fx - ((fy * T) >>> 6) and xb = fx + (((64 - fy) * T) >>> 6);
     A = row(1, xa), B = row(2, xb), result = lerp(A, B, fy),
     where row(r, p) = lerp(P[r][i + 1], P[r][i + 2], p & 63) with i = p >>> 6;
   - flat direction: ya = fy - ((fx * U) >>> 6) and yb = fy + (((64 - fx) * U) >>> 6);
     A = col(1, ya), B = col(2, yb), result = lerp(A, B, fx),
     where col(c, p) = lerp(P[i + 1][c], P[i + 2][c], p & 63) with i = p >>> 6.

The positions xa, xb, ya and yb always lie in [-64, 127], so i is -1, 0 or 1.

.. list-table:: Direction constants: C, S and then T (steep) or U (flat, marked u)
   :header-rows: 1

   * - D
     - k = 0, 1, 2, ...
   * - 4
     - 64 0 u0; 45 45 64; 0 64 0; -45 45 -64
   * - 5
     - 64 0 u0; 52 38 u46; 20 61 21; -20 61 -21; -52 38 u-46
   * - 6
     - 64 0 u0; 55 32 u37; 32 55 37; 0 64 0; -32 55 -37; -55 32 u-37
   * - 7
     - 64 0 u0; 58 28 u31; 40 50 51; 14 62 15; -14 62 -15; -40 50 -51; -58 28 u-31
   * - 8
     - 64 0 u0; 59 24 u27; 45 45 64; 24 59 27; 0 64 0; -24 59 -27; -45 45 -64; -59 24 u-27
   * - 9
     - 64 0 u0; 60 22 u23; 49 41 u54; 32 55 37; 11 63 11; -11 63 -11; -32 55 -37;
       -49 41 u-54; -60 22 u-23
   * - 10
     - 64 0 u0; 61 20 u21; 52 38 u46; 38 52 46; 20 61 21; 0 64 0; -20 61 -21; -38 52 -46;
       -52 38 u-46; -61 20 u-21
   * - 11
     - 64 0 u0; 61 18 u19; 54 35 u41; 42 48 55; 27 58 29; 9 63 9; -9 63 -9; -27 58 -29;
       -42 48 -55; -54 35 u-41; -61 18 u-19
   * - 12
     - 64 0 u0; 62 17 u17; 55 32 u37; 45 45 64; 32 55 37; 17 62 17; 0 64 0; -17 62 -17;
       -32 55 -37; -45 45 -64; -55 32 u-37; -62 17 u-17

Feather weights
~~~~~~~~~~~~~~~

The inset and the half layer each have a region, inset [gx - 384, gx + 383] x
[gy - 384, gy + 383] and half [gx - 720, gx + 719] x [gy - 720, gy + 719], and a feather width F
(1 to 256) and step s from ``FEATHER_INSET`` and ``FEATHER_HALF``. For a region [lo, hi] along
one axis, the weight a(p) at position p is a 16-bit accumulate that saturates at 0 and 0xFFFF:

- a(p) = 0 outside [lo, hi];
- inside, a(p) = sat(a(p - 1) + d), with d = +s where p - lo < F, d = -s where hi - p < F, and
  d = 0 otherwise;
- a(lo - 1) = 0, so where lo < 0 the value before the panel's first pixel is
  min(0xFFFF, min(F, -lo) * s).

The horizontal accumulate steps once per pixel along each line and the vertical one once per
line down the frame. The region weight is w = (ah * av + 0xFFFF) >> 16, which is 0 and 0xFFFF
exactly at the ends. wi is the inset's weight and wh the half layer's.

Blend
~~~~~

On each colour channel, with mix(a, b, w) = a + (((b - a) * w + 0x8000) >>> 16):

- m = mix(quarter sample, half sample, wh)
- out = mix(m, inset pixel, wi)

The inset pixel is source pixel (dx + 384, dy + 384) where wi is not 0, and its value does not
matter elsewhere.

Pipeline
--------

The pixel leaves 26 cycles after its raster strobe, whatever the settings. Stages, in core
cycles:

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - strobe to dx, dy
     - 1
   * - squares, r2, table index
     - 3
   * - table read and capture
     - 2
   * - scale multiply and source position
     - 3
   * - window row and column select, prefetch hit, window load
     - 3
   * - upscaler: luma, gradients, costs, minimum, positions, interpolation, round
     - 8
   * - blend (weights run beside the warp)
     - 3
   * - alignment
     - 2
   * - output register
     - 1
   * - total
     - 26

The feather accumulates run at the strobe, so each is a one-cycle loop and stays one. The
inset path has no arithmetic, and its registers carry it across the die within the same 26
cycles.

Line buffers
------------

Each periphery layer keeps eight source lines, one line per macro, in a ring: line r sits in
macro r mod 8. Six lines (R0 to R0 + 5) are readable and two fill from the stream. In the
horizontal blank the three probes run through the warp, then the first words of the line are
read in all six macros. While a line is shown, each readable macro holds the word that the
window is in, the word before it and the next word, and the next word is read as soon as the
window enters the current one. With the column step limit of the interface note the window
never waits on a macro. A periphery word holds four quarter pixels or eight half pixels.

The inset has two macros that ping-pong. Output line y reads inset line y - gy + 384 from one
macro while the next line fills the other. Inset words are read in order, one every four
pixels.

A stream line that no output line of the frame needs (quarter and half: below the current R0,
and above R0 + 5 once the frame's last line has been probed; inset: outside the rows that the
shown lines use) is taken and dropped. The drop rule applies up to the next ``sof`` beat, which
is taken only once a line-0 probe has run since the layer's previous ``sof`` (Nyons-FVU
interface note, section Layer streams).

Memories
--------

All macros are the platform's fakeram views, each in a wrapper that holds the BIST input
multiplexer, the clock-gated capture register and the BIST comparator. Read data goes straight
from the macro pins to the capture register with no cell between, and the comparator reads the
capture register.

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - size (um)
     - count
     - use
   * - ``quarter_line[0:7]``
     - fakeram_256x128
     - 16.72 x 84.0
     - 8
     - quarter layer, 180 words a line
   * - ``half_line[0:7]``
     - fakeram7_256x256
     - 33.25 x 84.0
     - 8
     - half layer, 180 words a line
   * - ``inset_line[0:1]``
     - fakeram_256x128
     - 16.72 x 84.0
     - 2
     - inset, 192 words a line
   * - ``radial_table``
     - fakeram7_256x32
     - 8.36 x 42.0
     - 1
     - radial table

The macros have a typical timing view only, so every timing figure through them is an estimate.
Macro area is 36,740 um2.

BIST
----

``fvu_memory_bist`` runs March C- on all 19 macros in parallel: up(w0); up(r0, w1); up(r1, w0);
down(r0, w1); down(r1, w0); up(r0), over 256 addresses, with an all-zero or all-one word. That
is 2,560 operations. Address, write enable, chip enable and the data bit go out through one
register stage at each macro group. Each wrapper compares its whole capture register with the
expected word and keeps a sticky fail bit. The run takes about 2,600 cycles with pipeline fill,
and the interface note bounds it at 2,700.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - notes
   * - ``clk``
     - port ``clk``, southwest corner
     - 941 ps
     - func and bist
   * - ``axi_clk``
     - ICG in ``fvu_clock_divider``, enable ``axi_phase`` registered
     - 1,882 ps
     - generated clock on the gate output, edges 1 2 5
   * - ``scan_clk``
     - port ``clk``
     - 10 ns
     - shift only

``clk`` and ``axi_clk`` are synchronous, and every crossing between them is timed. Settings live
in the AXI domain and are copied into the core domain at the start of each frame. Commands
into the core (table write, BIST start, event clear) are toggles with their data held, and
events into the AXI domain last at least two core cycles, so each is seen exactly once.

Each domain synchronizes ``rst_n`` in three flip-flops on its own clock, which assert and
release its reset. No flip-flop has an asynchronous reset. Ready and valid output registers are
cleared from the second stage. Control registers are reset; capture, window and pipeline data
registers are not, so no reset gate stands before a capture register. ``test_mode`` opens every
clock gate through its test enable and holds the synchronized resets inactive.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
   * - ``func``
     - clk, axi_clk
     - test_mode 0, scan_en 0, BIST select 0
   * - ``shift``
     - scan_clk
     - test_mode 1, scan_en 1
   * - ``bist``
     - clk, axi_clk
     - test_mode 0, scan_en 0, BIST select 1

Floorplan
---------

We size the core from 54% utilization of macros and standard cells after synthesis, in a
rectangle 1.6 times as wide as it is tall. The first synthesis fixes the figures below.

- North row, flush with the top edge, west to east: the quarter layer as four pairs. Macro pins
  are on one side edge, so each pair faces a shared channel (one macro mirrored), where its
  capture registers, test multiplexers and write registers are placed.
- Northeast: the half layer as two pair-columns, each two macros tall, flush with the north and
  east edges, with channels of about 16 um. Comparator trees sit at the channel mouths.
- The inset pair and the radial table sit under the north row at the west end, beside the
  inset pins and the warp.
- Logic: stream input registers along the west edge; raster timing, registers, BIST controller,
  reset and divider at the southwest; the warp west of centre; ``upscaler_quarter`` under the
  quarter row; ``upscaler_half`` west of and under the half block; the blender in the southeast
  beside the pixel pins, which sit on the east edge below the half block.
- Halos and soft blockages keep logic out of channel mouths.
- The 185 south pins (AXI4-Lite, gaze, test, ``axi_phase``, ``rst_n`` and ``clk``) sit within
  40 um of the southwest corner on M3 and M5. Layer inputs are on the west edge and the pixel
  output on the east edge.

Clock tree and power
--------------------

The clock enters at the southwest corner, and the farthest sinks (the half macros and their
capture registers) lie about 600 um away in the northeast and southeast. Insertion delay is at
most 350 ps (420 ps for ``axi_clk``) and skew at most 80 ps at SS and at FF, SRAM clock pins
counted. The macro clock pins are clocked at least 15 ps (FF) ahead of the registers that
launch into them, inside the skew limit, to give the macros' 50 ps input hold without delay
cells.

The tree is built from the leaves up:

* Every clock gate is a leaf. It is copied once for each group of its flip-flops of about
  40 fF at most (ICGx8DC, SLVT), so a gated flip-flop has no more levels than an ungated one.
  The divider's gate stays single, because ``axi_clk`` is defined on its output, and drives
  four leaf buffers of its own from its tile driver's input.
* Ungated flip-flops hang on BUFx16f leaves, at most 80 flip-flops and about 60 fF within
  50 um.
* Tile drivers (BUFx16f) take at most 12 leaves and about 40 fF within 60 um.
* A spine of BUFx16f repeaters runs from the clock pin north to the core's middle row and
  then east to the farthest tile driver, every 130 um or less, on M6 and M7 at single width
  (a double-width rule kept global routing from converging in r13).
  Each tile driver joins a rib (BUFx16f, at most four tile drivers and about 45 fF) at the
  nearest repeater. A spine net carries only the next repeater and one BUFx6f rib root, except
  at the last two repeaters, which drive their ribs directly.
* Ribs and tile drivers nearer the pin are padded with BUFx4f chains to the 90th and 95th
  percentile of the branches' mean arrival.
* Each macro clock pin has a BUFx6f beside it, fed from the tree buffer above the leaves that
  clocks it nearest to 15 ps (FF) ahead of its launching registers.
* After detailed routing, the ECO's clock pass splits every leaf whose pins see more than
  55 ps at SS on the routed parasitics (the wire sets these slews, so SS and TT read within a
  few ps): a copy of its driver, fed from the same net, takes the group of pins farther from
  the driver. On r20's route that was 16 leaves of 25 to 70 pins with up to 2.5 mm of wire on
  the signal layers, and afterwards no register clock pin was over 60 ps at TT (run r22).
* The same pass gives a register at a port that hangs on a leaf more than 40 ps after the
  clock's mean arrival at SS a new leaf buffer, fed from the tile net of another leaf buffer
  that lies about that much earlier, nearest to the registers, so that every register at a
  port stays within the port-skew limit of 47.05 ps. On r20's route that moved fourteen pixel
  output registers of the far ribs and ``u_blender.pixel_de`` to three new leaves on
  ``clk_tile_92``, ``clk_tile_94`` and ``clk_tile_95`` (run r23). The pass's database is then
  routed in detail and extracted, so that the ECO's later passes time the changed tree on
  routed parasitics.

The budget at SS for the path to the latest sink follows. Figures are the kit's SS tables at
20 ps input slew (BUFx16f: 25.3 ps at 23 fF, 32.4 ps at 46 fF; ICGx8DC: 26.3 ps at 23 fF,
38.8 ps at 46 fF; ICGx4: 43.1 ps at 23 fF) with clock wire estimated on M6 (11.9 ohm/um,
0.176 fF/um), as the tree stage measures it on the first trial of this tree (r13h).

.. list-table::
   :header-rows: 1

   * - part of the path
     - cell, load and wire
     - SS (ps)
   * - port to the first repeater
     - the port's BUFx2 into a BUFx6f
     - 6
   * - first spine stage
     - BUFx6f, 60 um
     - 31
   * - four spine stages
     - BUFx16f, 112 to 115 um each, one rib root or up to 16 ribs on the net
     - 47 to 54 each, 240 in all to the far repeater's output
   * - rib
     - BUFx16f, up to four tile drivers and 100 um of wire
     - 28
   * - tile driver
     - BUFx16f, up to 12 leaves
     - 31
   * - leaf or clock-gate copy
     - BUFx16f with 80 flip-flops, or ICGx8DC with about 40 fF
     - 28 to 31
   * - total to the latest branch's mean, with 5% OCV
     -
     - about 367

The first pass (r12) calibrates the estimate against the routed, extracted tree. Its trunk
stages, buffer-only nets on M6 and M7 at single width, took 26.5 ps routed against 32.7 ps
estimated on M5 (0.81). Its H-tree levels, whose nets were partly rerouted on signal layers,
took 205 ps against 203 ps, and the builder's levels below the tiles 27.9 ps against 27.1 ps.
On M6 the estimate of a spine stage is 0.86 of the M5 estimate, so at single width we expect
the routed spine about 6% under this table (0.81 / 0.86) and the leaf levels on it. The
double width first planned for the spine and ribs would have halved their resistance for
about 10%, but global routing could not converge with it (r13; trials in the run records).
That gives about 345 to 355 ps to the latest sink with OCV, against 350 ps, and no margin
for a branch that routes off its layers. Two parts of the table are
the levers left: the 16 ribs on the fifth repeater (7 ps on that stage) and the rib wire to
the north and south rows, 100 um from the spine.

The skew measure (latest late arrival less earliest early arrival) carries about 35 ps of
OCV spread at SS and 23 ps at FF, so the structural spread must stay within about 45 ps. The
padding is cell delay, while the far path is about a third wire delay, so at FF the padded
branches arrive earlier than the far ones in proportion. The macros' planned lead is taken
from the earliest launching register at FF, which lies in a padded branch near the pin.

The grid has M1 and M2 rails, M5 and M6 straps (M5 also over the macros, whose supply pins are
M4 stripes), and M8 and M9 straps. The block's supply pins are its M9 straps. Signals route on
M2 to M7.

Cells and threshold voltages
----------------------------

Synthesis maps to LVT first, then RVT, then SLVT, with SLVT at most 28% of cells. DIRECTIONS is
set at the first synthesis to come nearest 50,000 cells. The first synthesis in the flow gave:

.. list-table::
   :header-rows: 1

   * - DIRECTIONS
     - cells
     - cell and macro area (um2)
   * - 4
     - 110,360
     - 51,780
   * - 6
     - 113,026
     - 52,135
   * - 8
     - 125,687
     - 53,689
   * - 10
     - 131,842
     - 54,430

So DIRECTIONS is 4. The requirements' 50,000 cells was an estimate to be settled by trial
synthesis, and trial synthesis at DIRECTIONS 4 gave 110,360 to 111,638 cells, so the planned
size is corrected to about 112,000 cells. Most of the difference is in the line buffers' window
multiplexers (per readable macro, 12 quarter or 20 half source pixels for each window column,
then a choice of row) and in about 22,600 flip-flops that carry the windows, the feather weights
and the positions down the pipeline. The limit on cells (224,000) is a ceiling on growth at twice
the corrected plan.

Hold buffers are BUFx2 cells (RVT) of the resizer's repairs (6,655 on r24's final netlist); the
platform's dont-use list bars the fractional-drive cells, the kit's HB delay cells among them,
from it. After the last detailed route, the post-route hold pass swaps a hold buffer that
drives one path alone for HB2xp67, HB3xp67 or HB4xp67 (RVT) where its endpoint is within 2 ps
of a hold miss at FF on the routed parasitics; in a macro channel only HB2xp67, which has
BUFx2's width, so that no cell in a channel moves or grows (run r24: 15 swaps, 9 of them in
channels). An endpoint still short of 5 ps then has the flip-flop that launches its worst path
swapped from LVT or SLVT to RVT in place, where that flip-flop keeps 50 ps of setup slack at
SS: the variants share footprint and pins, so nothing moves (the flip-flop's nets are routed
again with the pass's other nets). This serves
the scan inputs in the channels that a capture register in the channel drives straight, with
no hold buffer to swap and no room for one (r25's two misses at FF).

Scan
----

Flip-flops are swapped for scan flip-flops after synthesis by the project's script and stitched
by placement into 24 chains within 5% of each other, and the chains keep that order. A stage
that puts each chain in order again by clock net once the tree is built (the flip-flops of one
clock net in a row on the chain's way out and on its way back, a clock net clocked more than
10 ps later at FF than the one before it taking its place) is in the flow but off: on r25's
placement it cut the hold cells after global routing from 5,219 to 2,772 (run r26), but with
0 ps inside the macro channels a clean build left hold at FF after global routing at -57.4 ps
against -35.3 ps (run r27), because it orders by the tree stage's clock arrivals, which are
not those of global routing. Reset synchronizer flip-flops stay out of the chains.
