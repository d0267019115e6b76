Nyons-FVU interface
===================

Nyons-FVU takes three rendered layers from the display DMA, the gaze from the eye tracker and its
settings over AXI4-Lite, and sends one 30-bit pixel per core cycle to the display stream
compressor. This note gives what is seen at the ports and registers. The pixel arithmetic is in
the plan (Nyons-FVU plan, section Function).

Ports
-----

All ports are sampled or launched on the rising edge of the clock in the table. ``axi_clk`` is
the core clock divided by two inside the block (section Clocks).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 941 ps; scan clock in shift mode
   * - ``rst_n``
     - in
     - 1
     - async
     - reset, low active (section Reset)
   * - ``axi_phase``
     - in
     - 1
     - clk
     - phase of the SoC's AXI clock (section Clocks)
   * - ``quarter_valid``, ``quarter_sof``
     - in
     - 1, 1
     - clk
     - quarter layer beat valid, first beat of a frame
   * - ``quarter_data``
     - in
     - 128
     - clk
     - four pixels
   * - ``quarter_ready``
     - out
     - 1
     - clk
     - beat taken when valid and ready are both high at an edge
   * - ``half_valid``, ``half_sof``, ``half_data``, ``half_ready``
     - in/out
     - 1, 1, 128, 1
     - clk
     - half layer, as the quarter layer
   * - ``inset_valid``, ``inset_sof``, ``inset_data``, ``inset_ready``
     - in/out
     - 1, 1, 128, 1
     - clk
     - inset, as the quarter layer
   * - ``gaze_x``, ``gaze_y``, ``gaze_valid``
     - in
     - 12, 12, 1
     - clk
     - gaze sample in output pixels, taken when ``gaze_valid`` is high
   * - ``s_axi_aw*``
     - in/out
     - ``awaddr`` 12, ``awvalid``, ``awready``
     - axi_clk
     - write address
   * - ``s_axi_w*``
     - in/out
     - ``wdata`` 32, ``wstrb`` 4, ``wvalid``, ``wready``
     - axi_clk
     - write data
   * - ``s_axi_b*``
     - in/out
     - ``bresp`` 2, ``bvalid``, ``bready``
     - axi_clk
     - write response
   * - ``s_axi_ar*``
     - in/out
     - ``araddr`` 12, ``arvalid``, ``arready``
     - axi_clk
     - read address
   * - ``s_axi_r*``
     - in/out
     - ``rdata`` 32, ``rresp`` 2, ``rvalid``, ``rready``
     - axi_clk
     - read data
   * - ``irq``
     - out
     - 1
     - axi_clk
     - interrupt, high while an enabled event is pending
   * - ``pixel_data``
     - out
     - 30
     - clk
     - pixel, red in [29:20], green in [19:10], blue in [9:0]
   * - ``pixel_de``
     - out
     - 1
     - clk
     - active pixel
   * - ``pixel_hsync``
     - out
     - 1
     - clk
     - high with the first active pixel of each line
   * - ``pixel_vsync``
     - out
     - 1
     - clk
     - high with the first active pixel of each frame
   * - ``test_mode``
     - in
     - 1
     - static
     - opens every clock gate and holds the synchronized resets inactive
   * - ``scan_en``
     - in
     - 1
     - clk
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in/out
     - 24, 24
     - clk
     - scan chains; ``scan_out`` is low until the chains are stitched

Outside active pixels ``pixel_data`` and the three flags are 0. The ready outputs and
``s_axi_*ready``, ``bvalid``, ``rvalid``, ``irq`` and the pixel outputs come straight from
registers.

Layer streams
-------------

Each beat carries four 10-bit RGB pixels in bits [119:0], pixel k in bits [30k+29:30k] with
red in the upper ten bits. Bits [127:120] are ignored. Lines are sent top to bottom, and the
pixels of a line left to right.

.. list-table::
   :header-rows: 1

   * - layer
     - source pixels
     - beats a line
     - lines a frame
     - word in the line buffer
   * - quarter
     - 720 x 720
     - 180
     - 720
     - one beat, pixels 4w to 4w+3
   * - half
     - 1,440 x 1,440
     - 360
     - 1,440
     - two beats, pixels 8w to 8w+7, the even beat in bits [127:0]
   * - inset
     - 768 x 768
     - 192
     - 768
     - one beat, pixels 4w to 4w+3

``*_sof`` is high on the first beat of line 0 of a frame. The block counts lines from that beat.
Every line of a frame is accepted. A line that no output line of the current frame needs is
dropped, and the others are written to the line buffer as soon as a buffer line is free.
``ready`` is low for one cycle before the first beat of each line, so that the block sees
``sof`` before it takes the beat, and otherwise only while the buffer is full of lines that are
still needed. So a quarter line takes at least 181 cycles, a half line 361 and an inset line
193. While the line alignment is unknown (after reset) beats are taken one every two cycles.

A ``sof`` beat is taken at once if a line-0 probe (section Frame timing) has run since the
layer's previous ``sof`` beat was taken. Otherwise it is held, with ``ready`` low, until the next
probe. Normally the DMA sends the ``sof`` beat ahead of the probe of its frame, so the beat waits
for the probe and no line of frame N+1 is judged against the gaze of frame N. A ``sof`` beat
that comes after that probe (the DMA is late, or the display was switched off) is taken at once,
and its lines are judged against the frame of the latest probe, even if that frame has ended.
After reset, beats are taken and dropped until the first ``sof`` beat, which is then held until
the next probe. A ``sof`` beat that comes before all lines of a frame have arrived ends that
frame: lines that were not sent are never filled, and an output line that needs one sets the
layer's underrun bit.

The DMA must keep ahead of the display. For the quarter and half layers, the first words of
each output line are read in the horizontal blank before it. If one of the line's six resident
rows is not complete then, the layer's underrun bit in ``EVENTS`` sets. For the inset, the bit
sets where the inset weight is not 0 and the inset line is not complete when its words are
read. The pixel values of such a line are not specified.

Gaze
----

The latest sample (``gaze_valid`` high) is held. Reset sets the held sample to (0, 0). At the
start of each frame the held value is copied for the frame, with each coordinate clamped to
2,879. A sample taken at the edge at which the frame starts belongs to the next frame. The
copied value is readable in ``GAZE``.

Clocks
------

``axi_clk`` rises at every second core clock edge. The SoC gives its phase on ``axi_phase``: the
SoC drives ``axi_phase`` high in the core cycle that ends one core edge before each AXI clock
rising edge, and low in the other cycles. So if the SoC's AXI clock rises at core edge k,
``axi_phase`` is sampled high at edge k-1 and low at edge k, and the block's ``axi_clk`` rises at
edge k too. ``axi_phase`` toggles during reset, and ``axi_clk`` runs during reset.
``axi_clk`` is high for half a core cycle and low for one and a half.

Reset
-----

``rst_n`` is asynchronous at the pin and low active. It must stay low for at least 16 core
cycles. The core domain and the AXI domain each synchronize it in three stages on their own
clock: a domain enters reset at the fourth of its own clock edges at which ``rst_n`` is low.
Both enter and leave reset synchronously, the AXI domain up to six core cycles after the core
domain. Neither can be reset alone.

- Every ready and valid output (``*_ready``, ``s_axi_awready``, ``wready``, ``arready``,
  ``bvalid``, ``rvalid``) is low from one cycle of its own clock before its domain enters reset
  until one cycle after it leaves, so no transfer is taken while the logic behind the port is in
  reset. An AXI transfer in progress when reset starts is abandoned.
- ``pixel_de`` and the flags are low while the core domain is in reset.
- Control state (registers, line counters, state machines, valid bits, the BIST results) takes
  its reset value. Memory contents are kept but are stale: the table must be written again, and
  the line buffers refill from the next frame.
- An access to the table or to ``BIST_CONTROL`` while the core domain is in reset is answered
  SLVERR and changes nothing.
- A table write or BIST start performed at the last core edge before the core domain enters
  reset is answered OKAY, but the core is in reset when the command reaches it, so the entry is
  not written and no run starts.
- The first access in the first AXI cycle after the AXI domain leaves reset is served normally.

Register port
-------------

AXI4-Lite with a 12-bit byte address and 32-bit data. Address bits [1:0] are ignored.
``awready`` and ``wready`` are high while no write is in progress. The block takes the address
and data beats in either order and performs the write at the edge at which it holds both, where
it also raises ``bvalid``. A channel's ready falls when it takes its beat, while the other keeps
its ready until it takes its own. Both rise at the edge at which ``bvalid`` and ``bready`` are
both high. ``arready`` is high while no read is in progress. The read is performed at the edge
at which the address is taken, where ``rvalid`` rises and ``arready`` falls. ``arready`` rises
at the edge at which ``rvalid`` and ``rready`` are both high. A read and a write performed at the
same edge are independent, and the read returns the value from before the write. ``wstrb``
selects bytes for registers. Responses are OKAY (0) or SLVERR (2).

.. list-table::
   :header-rows: 1

   * - offset
     - register
     - field
     - access
     - reset
     - meaning
   * - 0x000
     - ``ID``
     - [31:0]
     - RO
     - 0x4E465501
     - block identifier
   * - 0x004
     - ``CONTROL``
     - [0] ``display_enable``
     - RW
     - 0
     - show frames; taken by the core at the start of a frame
   * - 0x008
     - ``STATUS``
     - [0] ``display_active``
     - RO
     - 0
     - the core's copy of the display enable
   * -
     -
     - [1] ``table_window``
     - RO
     - 0
     - the table write window is open
   * -
     -
     - [2] ``bist_busy``
     - RO
     - 0
     - BIST is running
   * -
     -
     - [3] ``bist_done``
     - RO
     - 0
     - a BIST run has finished since reset
   * -
     -
     - [4] ``core_reset``
     - RO
     - 1
     - the core domain is in reset
   * - 0x00C
     - ``EVENTS``
     - [0] ``window_start``
     - W1C
     - 0
     - a table write window opened
   * -
     -
     - [1] ``bist_end``
     - W1C
     - 0
     - a BIST run finished
   * -
     -
     - [4] ``warp_range_quarter``
     - W1C
     - 0
     - sets where a quarter window row is replaced by a resident row and the layer's weight is
       not 0, and at every source-column step beyond -2 to +2, whatever the layer's weight
   * -
     -
     - [5] ``warp_range_half``
     - W1C
     - 0
     - the same for the half layer
   * -
     -
     - [8] ``underrun_quarter``
     - W1C
     - 0
     - a needed quarter line was not complete in time
   * -
     -
     - [9] ``underrun_half``
     - W1C
     - 0
     - the same for the half layer
   * -
     -
     - [10] ``underrun_inset``
     - W1C
     - 0
     - the same for the inset
   * - 0x010
     - ``IRQ_ENABLE``
     - [1:0]
     - RW
     - 0
     - ``irq`` is high while ``EVENTS[1:0] & IRQ_ENABLE`` is not zero
   * - 0x014
     - ``H_ACTIVE``
     - [11:0]
     - RW
     - 2880
     - pixels a line, used as clamp(value, 64, 2880)
   * - 0x018
     - ``V_ACTIVE``
     - [11:0]
     - RW
     - 2880
     - lines a frame, used as clamp(value, 1, 2880)
   * - 0x01C
     - ``H_BLANK``
     - [11:0]
     - RW
     - 16
     - blank cycles a line, used as max(value, 16)
   * - 0x020
     - ``V_BLANK``
     - [11:0]
     - RW
     - 1195
     - blank lines a frame, used as max(value, 2)
   * - 0x024
     - ``TABLE_WINDOW``
     - [7:0]
     - RW
     - 8
     - lines of the write window, used as min(value, V_BLANK - 1)
   * - 0x028
     - ``WARP``
     - [4:0] ``shift``
     - RW
     - 16
     - table index = min(255, r2 >> shift)
   * - 0x02C
     - ``EDGE_THRESHOLD``
     - [15:0]
     - RW
     - 0x0040
     - an edge is dominant when the cost spread is at least 8 x this value
   * - 0x030
     - ``FEATHER_INSET``
     - [8:0] ``width``
     - RW
     - 32
     - ramp length in pixels and lines, used as clamp(value, 1, 256)
   * -
     -
     - [31:16] ``step``
     - RW
     - 0x0800
     - weight step a pixel or line in the ramp
   * - 0x034
     - ``FEATHER_HALF``
     - [8:0] ``width``, [31:16] ``step``
     - RW
     - 32, 0x0800
     - the same for the half layer's region
   * - 0x038
     - ``GAZE``
     - [11:0] x, [27:16] y
     - RO
     - 0
     - gaze of the current frame
   * - 0x040
     - ``BIST_CONTROL``
     - [0] ``start``
     - WO
     - 0
     - writing 1 starts a BIST run (section BIST); reads 0
   * - 0x044
     - ``BIST_RESULT``
     - [18:0]
     - RO
     - 0
     - 1 where a macro failed in the last run (bit order below)
   * - 0x400 to 0x7FC
     - ``TABLE[i]``
     - [15:0] quarter scale, [31:16] half scale
     - WO
     -
     - radial table entry i = (address - 0x400) / 4

Writes to RO fields are ignored and answered OKAY. Reads of write-only fields return 0.
Bits outside the fields read 0, and writes to them are ignored. Reads of the table and
accesses to unmapped addresses are answered SLVERR with zero data. The clamps in the table
are applied where the core uses a value, and the register reads back what was written.
Geometry, shift, threshold and feather settings are copied by the core at the start of each
frame, so a change takes effect with the next frame. A register written at an AXI edge is seen
by the core from the next core edge, so a frame that starts there takes the new value.

``BIST_RESULT`` bits 0 to 7 are ``quarter_line[0:7]``, bits 8 to 15 ``half_line[0:7]``, bits 16
and 17 ``inset_line[0:1]`` and bit 18 ``radial_table``.

A read returns ``STATUS`` and ``GAZE`` as the core holds them in the core cycle that ends at
the AXI edge at which the read is performed. A change that the core makes at a core edge is
therefore readable from the first AXI edge after it, one or two core cycles later. ``EVENTS``
bits are set at AXI edges as the table below gives, and ``irq`` rises at the edge at which an
enabled bit sets. A read performed at that edge still returns the bit clear, and a read at the
next AXI edge, two core cycles later, returns it set. For example, the first frame after an
enabling write starts at a core edge that is not an AXI edge (section Frame timing). So
``display_active`` and ``GAZE`` are readable from the first AXI edge after the start edge, one
core cycle later, and ``window_start`` from the second, three core cycles later.

.. list-table::
   :header-rows: 1

   * - ``EVENTS`` bit
     - the bit sets at
   * - ``window_start``
     - the first AXI edge after the frame's start edge
   * - ``bist_end``
     - the first AXI edge after the core edge at which ``bist_busy`` falls (section BIST)
   * - ``warp_range_quarter``, ``warp_range_half``
     - the AXI edge 13 or 14 core cycles after the strobe of the pixel that sets it
   * - ``underrun_quarter``, ``underrun_half``
     - the AXI edge 19 or 20 core cycles after raster position ``H_ACTIVE`` - 1 of the line
       before the line concerned (of the last blank line for line 0)
   * - ``underrun_inset``
     - the AXI edge 20 or 21 core cycles after the strobe of the pixel that sets it

Table writes
------------

A table write is accepted, answered OKAY and applied to the macro within two core cycles only if
all of these hold at the edge at which the write is performed:

- ``wstrb`` is 0xF (entries are written whole);
- the core domain is out of reset and BIST is neither running nor starting;
- ``STATUS.display_active`` is 0, or ``STATUS.table_window`` is 1.

Any other table write is answered SLVERR and changes nothing. The write window closes eight
core cycles before the frame's first probe, so an accepted write always lands before the
frame's first table read, and a whole frame uses one table.

BIST
----

A write of 1 to ``BIST_CONTROL.start`` is accepted (OKAY) only while the core is out of reset,
``STATUS.display_active`` is 0 and BIST is not running. Otherwise it is answered SLVERR and does
nothing. A write to ``BIST_CONTROL`` that does not set ``start`` (bit 0 or ``wstrb[0]`` clear) is
answered OKAY and does nothing, unless the core domain is in reset. An accepted start clears
``BIST_RESULT`` and ``STATUS.bist_done`` and runs March C- on all 19 macros. While BIST runs:

- table writes and further starts are answered SLVERR;
- the core's display enable stays 0, so no frame starts, even if ``CONTROL.display_enable`` is
  set; a frame starts once the run has ended;
- the layer readies are low.

At the end ``BIST_RESULT`` holds one fail bit per macro, ``STATUS.bist_done`` sets and
``EVENTS.bist_end`` sets. A run takes exactly 2,566 core cycles, from the AXI edge at which the
start is performed to the core edge at which ``STATUS.bist_busy`` falls and ``STATUS.bist_done``
sets, whatever the results. ``EVENTS.bist_end`` sets and ``irq`` rises at the next AXI edge,
2,568 core cycles after the start. Software should rely on the bound of 2,700 core cycles
rather than on the exact length. BIST overwrites every macro: the table must be written again
afterwards, and the line buffers refill from the next frame.

Frame timing
------------

The raster counts core cycles in lines of ``h_total = H_ACTIVE + H_BLANK`` cycles (effective
values). A frame is ``V_BLANK`` blank lines followed by ``V_ACTIVE`` active lines. Each active
line has ``H_ACTIVE`` active cycles followed by ``H_BLANK`` blank cycles. The raster strobe of
output pixel (x, y) is the core cycle at position x of active line y.

While ``STATUS.display_active`` is 0 the raster waits at the start of a frame. At each core edge
that is not an AXI clock edge, at which the core sees ``CONTROL.display_enable`` = 1, is out of
reset, and has no BIST run active or starting, a frame starts: the cycle that begins at that
edge is cycle 0 of the frame's vertical blank. Starting only between AXI edges lets a BIST
start that is performed at the same AXI edge as the enabling write win. Frames then follow
each other without a gap. At the start of each frame the core copies the settings and the gaze
and updates ``display_active`` from ``CONTROL.display_enable``. If it is 0 the raster waits
again.

For the first frame after ``display_enable`` is set, with the raster waiting, the start edge is
the core edge after the AXI edge at which the enabling write is performed (where ``bvalid``
rises). So the strobe of pixel (x, y) lies ``(V_BLANK + y) x h_total + x`` cycles after the
cycle that begins one core edge after ``bvalid`` rises. If a BIST run is active or starting at
that time, the frame starts at the core edge after the one at which ``STATUS.bist_busy`` falls
(section BIST).

In each frame:

- The table write window is open from cycle 0 of the vertical blank for
  ``TABLE_WINDOW x h_total - 8`` cycles. ``EVENTS.window_start`` sets when it opens. With
  ``TABLE_WINDOW`` 0 no window opens and ``window_start`` does not set.
- The line-0 probe runs at cycle ``TABLE_WINDOW x h_total`` of the vertical blank. From then on
  the streams are taken for the new frame: unneeded lines are dropped and the first needed
  lines fill.
- The probe of every other line y runs in the horizontal blank before line y.

The vertical blank must leave the streams time to take the rest of the previous frame and then
to drop and fill up to the first needed lines of the new one. The DMA sends whole frames, so the
lines of the previous frame that its last line does not need are still taken and dropped, from
the probe of that line on, before the next ``sof`` beat. At the DMA's full rate of one beat a
cycle the worst case is set by the half layer with the gaze moving from the bottom edge to the
top edge. It takes 1,439 half lines of 361 cycles (714 of the previous frame and 725 of the new
one), which is 519,479 cycles from the probe of the previous frame's last line, or about 180
lines at ``h_total`` = 2,896. Smaller figures hold where gaze and table need fewer dropped
lines.

Output timing
-------------

The pixel of raster strobe (x, y) leaves on ``pixel_data`` exactly 26 core cycles after its
strobe, with ``pixel_de`` high. ``pixel_hsync`` is high with pixel (0, y) and ``pixel_vsync``
with pixel (0, 0). The shortest horizontal blank is 16 cycles, so a 2,880-pixel line takes
2,896 cycles.

Radial table limit
------------------

The table must keep every layer's window within the rows that the line buffer holds in time.
For every frame, gaze and layer:

- along each output line, the integer source rows of all pixels lie within two rows of each
  other (the probes then find them: the table must be monotonic in the index, either way);
- along each output line, the integer source column of consecutive pixels changes by -2 to +2;
- from one output line to the next, the smallest needed row does not decrease and rises by at
  most two (of a layer's eight buffer lines, six are read while two fill, and the first words
  of a line are read right after its probe).

Beyond the row limit, each window row outside the six resident rows is replaced by the nearest
resident row, exactly as the plan's row rule gives, and the layer's ``warp_range`` bit sets
where that layer's weight is not zero. Beyond the column limit the pixel values are not
specified, and the layer's ``warp_range`` bit sets at every source-column step beyond -2 to +2,
whatever the layer's weight. Where the smallest needed row decreases, or rises by more than
two, the layer's underrun bit sets and the line's pixels are not specified. Rows and columns
outside a layer's own border are clamped silently.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - table write against the warp and the probes
     - only in the window or with the display inactive, so never in the same cycle as a table
       read
   * - BIST start against a frame start
     - a start accepted at the same edge at which ``display_enable`` would start a frame wins;
       the frame starts after the run
   * - BIST start against a table write
     - writes are serialized by the port; a table write after an accepted start is SLVERR until
       the run ends
   * - AXI read and write in the same cycle
     - the read returns the value from before the write
   * - write of ``EVENTS`` against a new event at the same edge
     - the new event wins, and its bit stays set
   * - gaze sample against the frame-start copy
     - a sample taken at the start edge belongs to the next frame
   * - reset in any cycle of a transfer
     - section Reset; no beat is taken while the logic behind the port is in reset
   * - access in the first cycle after reset
     - served normally
