Nyons-FVU design review
=======================

The architecture plan was reviewed against the requirements before design work, by working
concrete cases through it, and a second reading of the plan later added the R2 cases. The
clock tree's redesign after the first pass (DR-13 to DR-16) was reviewed again, from the
requirements and the changed plan section only, which added the CR cases. Each
row gives the failing case as it stood in the plan, its severity, the fix that is now in the
Nyons-FVU plan and interface, and the test or run that covers it. A row says "open" until that
test or run exists and passes.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - The divider restarted from ``rst_n`` on either core clock parity, so half of all resets
       left ``axi_clk`` one core cycle off the SoC's AXI clock and an output had 91 ps left
       against its 850 ps budget.
     - high
     - ``axi_phase`` from the SoC, registered, enables the divider's clock gate, so
       ``axi_clk`` keeps the SoC's phase and runs during reset.
     - bench of r29's record run: every run drives ``axi_phase`` from its own divider, and the reset runs (seeds 1 to 3) take both phases across resets; sign-off slack on r29 in func and bist times the AXI ports on ``axi_clk`` and the clk to axi_clk crossings, with no setup miss in either mode, the worst being +17.3 ps at SS (r20: three setup misses, on half-window registers of clk); single-corner view of r12 equal to sign-off
   * - DR-2
     - ``rst_n`` falling mid-cycle with valid and ready high let the DMA retire a beat that the
       reset then dropped, and AXI outputs fell at any point of the cycle.
     - high
     - Resets assert and release synchronously in each domain. Ready and valid outputs are
       cleared from the second synchronizer stage, a cycle ahead of the logic.
     - bench runs ``reset`` (seeds 1, 2, 3) in r29's record run
   * - DR-3
     - With ``axi_clk`` stopped in reset, AXI registers kept power-up values, so a BIST start
       or table write bit could read 1 after reset.
     - medium
     - ``axi_clk`` runs during reset and the AXI domain resets synchronously. Core resources
       answer SLVERR while the core is in reset.
     - four-state Icarus run (make check-four-state) of the synthesized and the final netlist in r11, r16 and r20, and of r29's final netlist: passes; sign-off gatesim on r29: 24 of 24 gate-level runs, twelve on the synthesized and twelve on the final netlist, pass from random and all-ones starts
   * - DR-4
     - A table load spread over horizontal blanks changed the table across about 256 shown
       lines, and one line needed rows 69 to 78 against a six-row window.
     - medium
     - Table writes only with the display inactive or in the vertical-blank window, which
       closes eight cycles before the first probe. Others get SLVERR.
     - bench run ``table`` in r29's record run
   * - DR-5
     - A BIST start checked against the AXI copy of the display enable took all macros in the
       middle of a frame.
     - medium
     - BIST starts only while the core's copy of the enable is 0, readable in ``STATUS``.
     - bench run ``bist`` in r29's record run
   * - DR-6
     - Rows chosen from the gaze column alone missed the corners: a falling quarter scale
       needed nine rows on line 440.
     - high
     - Three probes per line (column 0, the last column, the gaze column) set the six rows.
       The table limit allows two rows of spread, and the interface states what happens
       beyond it.
     - bench run ``warp_limit`` in r29's record run
   * - DR-7
     - Only the next word was read ahead, so pixel 0 of each line used the previous line's
       last word.
     - medium
     - The first words of each line are read in the horizontal blank after the probes. The
       shortest horizontal blank is 16 cycles.
     - bench run ``geometry`` (every pixel, H_BLANK 16, gaze at the centre, corners and edges) in r29's record run
   * - DR-8
     - Line 0 maps to row 0, whose window needs row -1, so the warp-range bit set in every
       frame.
     - low
     - Border clamps are silent. The bit sets only for a missing row inside the layer where
       the layer's weight is not zero.
     - bench runs ``geometry`` (bit clear) and ``warp_limit`` (bit set) in r29's record run
   * - DR-9
     - With gaze at (840, 1440), pixel (2879, 0) gave index 380, which wrapped to 124.
     - low
     - The index saturates at 255.
     - bench run ``top_gaze`` in r29's record run
   * - DR-10
     - A half-layer channel of 8 um held 64% of its area in capture flip-flops, multiplexers
       and comparators before halos.
     - high
     - The inset pair moves under the north row at the west end, half channels are about
       16 um and comparator trees sit at the channel mouths; hold cells stay out of the
       channels.
     - first placement: channel densities, congestion map and layout picture in runs/; hold
       cells in the channels not met: 571 of r29's 5,827 hold cells lie in channels, as in
       r28, all of them from the tree stage's and global routing's repairs (r20's route: 552
       of 5,855, counted on r23), while the ECO's hold passes put none there, and the
       post-route hold pass swaps one of them for HB2xp67 of the same width in place, adding
       and moving none (r29; r24: 9 swaps); on r25's
       placement, the scan chains put in order by clock net after the tree (r26, to global
       route) leave 192 hold cells in channels, against 571 without it, but a clean build
       with that order (r27) misses hold at FF by 57.4 ps after global routing, so the flow
       keeps the placement's order; ordering only the chain runs inside each channel, on the
       arrivals of a global route of the tree database (r32, to global route), leaves 169
       (57 of them to scan inputs, most of the rest on the half macros' address paths) with
       hold at FF 17 ps worse after global routing, and its preview through the ECO leaves
       10 channel endpoints at -9.81 ps; check-channels judges
       the final database (r29: fails, 571); not met
   * - DR-11
     - At FF a channel register and test multiplexer give 58 ps against the macro's 65 ps hold
       need on about 3,550 inputs.
     - medium
     - Macro clock pins are clocked at least 15 ps (FF) ahead of their launching registers,
       inside the 80 ps skew limit.
     - first clock tree trial (runs, r07): macros clocked up to 241 ps late at FF; r11 and r12 (trunk and H-tree): 17 of 19 macros less than 15 ps ahead at FF at global route; budget tree at the tree stage: 4 of 19 met (r13), 8 of 19 with the macros' own feeds from the spine (r15), the half macros in the northeast 25 to 68 ps behind a BIST launcher near the pin; r29 routed (the flow's final clock report): 8 of 19, the half block's eight macros 6.9 to 108.9 ps behind (r20: 9 of 19, 14 to 123 ps behind); open (CR-4)
   * - DR-12
     - A synchronous reset on every flip-flop put a gate in front of every capture register.
     - medium
     - Only control registers are reset. Capture, window and pipeline registers have none.
     - make check-capture: 3,360 of 3,360 read pins straight to a capture flip-flop on the synthesized netlist and on the r11 tree database; the read-data nets are dont-touch for repair from global route on; final netlists of r11, r12, r16, r20 and r29: 3,360 of 3,360, passes
   * - DR-13
     - A centre-fed balanced tree drives four-way branches on half of the path, so the pin to
       the far tile driver cost about 256 ps against a budget of 200 ps for a line of
       repeaters with no branches.
     - high
     - The far path is a spine of repeaters every 130 um or less on M6 and M7,
       whose nets carry only the next repeater and one rib root; tile drivers hang on ribs at
       the nearest repeater, and the nearer ribs are padded to the far end. The spine and
       ribs were first given double width and spacing; global routing could not converge with
       that rule (r13), so they are at single width from r16, as the tree stage estimates
       them.
     - tree trials r13a to r13h (runs): ten to nineteen taps on each spine net took 80 ps a
       stage, one rib root on each 47 to 54 ps for 115 um; the far repeater's output at
       277 ps at SS on the tree estimate (r13h); global-route trials of the rule in
       runs/r16_single_width_clock.rst; routed figures of r16 in runs/r16_routed.rst
   * - DR-14
     - A gated group adds a level, so a half-layer capture group of 256 flip-flops under one
       ICGx4 on seven leaves landed at 384 ps at SS.
     - high
     - Each clock gate is a leaf: it is copied once for each group of its flip-flops (304
       copies of 55 gates), so a gated flip-flop has as many levels as an ungated one.
     - tree trials r13c to r13h: gated and ungated flip-flops' mean arrivals 344.0 and
       340.9 ps at SS (r13h), listed apart in the tree stage's clock report
   * - DR-15
     - Even with both fixes the best case was about 330 ps at SS, and the skew measure
       carries about 30 ps of OCV spread out of 80 ps.
     - high
     - The stage model is calibrated on r12's routed tree, every trial is judged with OCV,
       and the structural spread is held within about 45 ps; the miss is listed with its
       best figure if three tree designs built to the budget miss it.
     - the plan's budget table (Clock tree and power) with r12's calibration; tree trials
       r13a to r13h; r29 routed: latest flip-flop 425.5 ps at SS, skew 255.3 ps at SS and
       207.0 ps at FF (check-clocks), a miss listed in signoff/pending after three designs
       (r12, the spine of r13 to r16, the balanced tree r17)
   * - DR-16
     - Clock slew at TT within 60 ps at every register clock pin limits a BUFx16f leaf to
       about 115 flip-flops and a clock gate to about 25 fF on an ICGx4.
     - medium
     - Leaves are BUFx16f with at most 80 flip-flops and about 60 fF, clock-gate copies are
       ICGx8DC with at most about 40 fF, which switch faster than an ICGx4 at 25 fF, and
       spine repeaters are at most 130 um apart. After routing, the ECO's clock pass splits
       every leaf whose pins see more than 55 ps at SS (16 leaves on r20's route).
     - sign-off clocks (clock slew at TT at register clock pins) on r29: 49.8 ps at worst, no
       pin over 60 ps (r20, before the split: 103.8 ps at 155 of 22,648 pins, on leaf nets of
       up to 2.5 mm routed on the signal layers); leaf slews at SS on the tree estimate at most
       47.8 ps (leaves) and 40.0 ps (copies), r13h
   * - CR-1
     - The tree's budget table summed to about 367 ps at SS, and a reviewer read it as before
       OCV, which would give about 385 ps; even with the routed spine 10% faster the latest
       sink stays over 350 ps.
     - high
     - The tree stage's figures are late arrivals with the 5% derate already applied, so
       367 ps is with OCV. The miss at the tree estimate stands; the far path's levels (the
       16 ribs on the fifth repeater, the rib wire to the north and south rows) are the
       listed levers, and the routed figure decides.
     - r29 routed, check-clocks: latest flip-flop 425.5 ps at SS, a miss
   * - CR-2
     - The table's rib and leaf delays (28 to 31 ps) sit under the kit's own figures at their
       loads (about 32 ps at 45 fF, 37 ps at 60 fF) and assume 20 ps input slew.
     - medium
     - The table's figures are measured stage delays of trial r13h at their real loads and
       slews (leaves 28.1 ps mean, 35.7 ps worst; copies 25.4 ps mean, 29.6 ps worst); the
       kit figures quoted beside them are for comparison only.
     - tree stage table of r13h (runs)
   * - CR-3
     - Padding is cell delay and the far path is about a third wire delay, so at FF the padded
       branches arrive earlier, by about 43 to 51 ps, and the macros' lead adds to that.
     - high
     - Not fixed in the spine tree, which the full runs keep. The alternative, a trunk to the
       tile drivers' centre with an H-tree and no padding, was built as the third design
       (flow/cts_balanced.tcl): its FF/SS ratio is uniform and its skew at FF meets 80 ps, but
       its latest flip-flop is as late, its skew at SS misses and no macro leads its launching
       registers, so it was not taken into a full run.
     - balanced-tree trials r17a to r17e at the tree stage: r17a skew 93.5 ps at SS and 74.5 ps
       at FF (spine tree r16: 204.7 and 153.5), latest flip-flop 386.5 ps, 0 of 19 macros 15 ps
       ahead; r29 routed, check-clocks: skew 255.3 ps at SS and 207.0 ps at FF
   * - CR-4
     - One BIST controller near the pin launches into all 19 macros, so a far macro must lead
       a padded near branch, and 15 ps of lead may not cover 50 ps of macro hold with the
       test multiplexer's delay.
     - high
     - The macros take the driver nearest their target lead; where no driver is early
       enough, the hold is repaired outside the channels on the macro input paths, which the
       requirements allow (only the read-data nets are kept free of cells).
     - DR-11 table of the tree report; routed hold on r29 at the macro inputs: +69.1 ps at SS
       and +5.8 ps at FF (a probe with the flow's routed-view commands on the final database
       and extraction, func, one session a corner), met with repair buffers
   * - CR-5
     - ``axi_clk`` has no phase at the boundary, so the AXI ports could lose a core cycle.
     - high
     - No change: the SoC gives the phase on ``axi_phase``, the divider's gate is enabled from
       it and ``axi_clk`` is a generated clock with edges 1 2 5 (DR-1).
     - DR-1's bench runs; sign-off crossings and slack in func on r29
   * - CR-6
     - The plan section does not say how scan shift clocks the gate copies and the divider.
     - medium
     - No change: ``test_mode`` opens every clock gate through its test enable, the copies
       share the original gate's enable and test-enable nets, and shift is timed on
       ``scan_clk`` (plan, section Clocks, resets and modes).
     - make check-scan on r29's final database (24 chains, 1,144 bits each); sign-off slack in
       shift on r29 (setup +516.1 ps at SS)
   * - CR-7
     - The plan states no clock slew limit for the tree.
     - medium
     - Clock slew is held by sign-off's clocks check at TT (60 ps at register clock pins); the
       constraints set no clock-path transition limit.
     - sign-off clocks on r29: 49.8 ps, met (r20: 103.8 ps, a miss)
   * - CR-8
     - The plan routes signals on M2 to M7, while the requirements allow M1 to M7.
     - low
     - No change: M2 to M7 lies within the requirements' range, and M1 holds the cells' pins
       and rails.
     - check_floorplan (routing layers) on r29's final database
   * - CR-9
     - The pixel outputs leave from the east edge, where the clock arrives latest, which
       leaves about 183 ps of the 380 ps output budget for the path to the pin.
     - low
     - No change: the output registers sit at the east edge with no logic after them; the
       port budget is judged by sign-off.
     - sign-off sdc (32 of 32) and slack on r29: no miss at the pixel outputs; sign-off
       clocks on r29: port skew at most 38.2 ps (FF) against 47.05 ps, none of the 461 port
       registers over, after the ECO's clock pass gave the late port registers three new
       leaves on earlier tile nets (r22: 82.6 ps at FF, 15 registers over)
   * - R2-1
     - The half layer's extent and the source point at the gaze were not stated. A renderer
       that drew it full-field would be displaced by 220 source columns at gaze x 1,000.
     - high
     - The plan's layer table gives each layer's source size, shown region and the source
       point at the gaze, for any gaze. The half layer is drawn centred on the gaze.
     - model (layer table); bench run ``geometry`` with gaze (1000, 720) and a uniform half scale, in r29's record run
   * - R2-2
     - The drop rule dropped the next frame's lines that the DMA sent right after the last
       needed line, so frame N+1 lost its inset.
     - high
     - The drop rule ends at the next ``sof`` beat, which waits with ready low until the next
       frame's line-0 probe.
     - bench run ``workload`` (next frame sent straight after the last needed line, inset included) in r29's record run
   * - R2-3
     - A legal table moved the window back by 1.55 columns in one pixel, to a word that
       prefetch had already passed, with no status bit.
     - medium
     - Columns are selected by absolute source column from the current, previous and next
       words. The table limit bounds the column step to -2 to +2, and a missing word beyond
       it sets the warp-range bit.
     - bench run ``table`` (the step table at gaze (1440, 720), where the quarter column steps back) in r29's record run
   * - R2-4
     - Table writes during BIST were answered OKAY and lost, and the display could start
       during BIST.
     - medium
     - During BIST, table writes and starts answer SLVERR, the display stays off and the
       layer readies are low. BIST overwrites the table.
     - bench run ``bist`` in r29's record run
   * - R2-5
     - With gaze on the top edge the half layer needs row 719 on line 0, but the probe ran in
       the blank just before line 0, so about 95 lines showed wrong rows.
     - medium
     - Line 0 is probed right after the table window, and the interface gives the blank that
       the worst gaze needs (519,479 cycles from the probe of the previous frame's last line).
     - bench run ``top_gaze`` (gaze (0, 0): 719 half lines dropped before line 0) in r29's record run

Mutant survivors
----------------

The mutants check of ``signoff`` on ECO 1's copies of the RTL and bench (``make ci`` of
4d8a2ac), and again on ECO 2's (run r34's record run of 74d883e), catches 28 of the 30 mutants
drawn over all modules (bar 85%) and 17 of the 20 drawn in control logic (bar 70%). The same
five survive in both, and the check's own proof does not decide them
within its time limit. Mutants 22, 96, 102 and 107 survived on the frozen RTL as well
(01c97c8, RTL and bench of 686f203, 29 of 30). We worked each one through against the plan
and the RTL and found no input sequence for which any port differs in any cycle in func or
bist, so no bench run can catch them and none was added. The twelve bench runs pass with each
of them on.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - mutant
     - change
     - why no port can differ
   * - 17
     - The test enable of the radial table's capture gate (``radial_table.u_capture_gate``,
       pin SE of its ICG) is stuck at 0.
     - The pin follows ``test_mode``, which is low in func and bist and in every bench run, and
       the gate's enable alone then decides as before. With ``test_mode`` high the gate must
       pass the clock so that the capture registers shift, and the scan chains that carry them
       exist only in the netlist. The scan shift check (``make own-scan``) shifts 1,144 bits
       through each of the 24 chains of the final netlist with ``test_mode`` high, the radial
       table's capture registers among them, so a gate held closed there fails it.
   * - 22
     - Bit 1 of the address of one write into the half window's row-select copies
       (``u_half_buffer.c_row_select``) is inverted. The copy meant for window pixel P[0][3] is
       written into the copy for P[0][1], after that copy's own write, so it wins there.
     - P[0][3] keeps a stale row select. It is a corner, and the upscaler reads no corner,
       because the gradients read P[r][c - 1], P[r][c + 1], P[r - 1][c] and P[r + 1][c] for r
       and c in {1, 2}, the steep path reads rows 1 and 2 and the flat path columns 1 and 2
       (Nyons-FVU plan, section Upscaler). The row select of P[0][1] is now gated with "window
       column 3 selects a pixel" instead of "column 1 selects a pixel". In the eight-pixel half
       words a window column i takes pixels 5 + i to 7 of the word before the window's word and
       pixels 0 to i of the word after it, and after clamping column 3 lies at most two source
       columns right of column 1. So wherever column 1 selects a pixel, column 3 does too. Pixel
       6 or 7 of the word before puts column 3 in the window's word, and pixel 0 or 1 of the
       word after puts it at pixel 2 or 3 there. The clamp at the right edge could keep column 3
       in the word before only with the window in word 180, past the last word (179). Where
       column 1 selects no pixel it reads zero from every macro, whatever rows are selected.
   * - 96
     - In the inset release (``u_inset_buffer.release_line``) the term ``line_open && !prepare``
       is stuck at 1. A release then fires in every cycle that carries no inset pixel inside the
       inset's columns, not once for each shown line.
     - A release sets the oldest inset row still to be shown (``fill_row``) to the read row plus
       one. After a line's own release, and after the arm at the line-0 probe, it holds that
       value already, and the read row moves only at an arm or at a line start, both of which
       take priority over a release. So the extra releases write the value that is there, and
       the two designs differ only from reset to the first arm (``fill_row`` 1 instead of 0).
       Until that arm the inset port has no current frame and no armed probe. Its beats are
       taken and dropped without the buffer's write and drop decisions, and the line-0 write
       flag is read only when a ``sof`` beat opens a frame, two cycles after an arm at the
       earliest. ``line_open`` differs too, but the release is its only reader.
   * - 102 and 107
     - The radial table's chip enable is high in every func cycle, by ``u_warp.table_read``
       stuck at 1 (102) or by ``table_write`` stuck at 1 in ``table_read | table_write`` (107).
     - Write enable and address still follow ``table_write``, so every table write lands as
       before. Each pixel and probe reads the same entry in the same cycle as before, and its
       capture is unchanged. The extra reads load the capture register only in cycles that carry
       no pixel or probe, whose warp results no word step, probe row, ``warp_range`` term or
       output takes, and ``pixel_data`` is 0 outside active pixels. In bist mode the BIST
       multiplexer holds the macro. The first func read after a run reaches the capture register
       at the edge at which the comparator takes the last BIST read, and a run begins with 256
       writes, so no compare sees an extra read.
