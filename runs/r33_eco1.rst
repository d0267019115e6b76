r33: the frozen design rebuilt on a new machine, and ECO 1
==========================================================

The build machine was replaced before this run, so no build folder was left. Run r33 is a
clone of 026f43e in an empty folder, built by ``make final NUM_CORES=8 ROUTE_CORES=14`` and
then pulled forward to 34b27c2, the last commit of ECO 1, where ``make signoff NUM_CORES=8 ROUTE_CORES=14
SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` found every stage of the frozen design unchanged by
content and ran ECO 1, ``signoff`` on its configuration and the project's own checks. The
excerpts are in runs/r33_excerpts.txt, made by runs/r33_excerpts.sh.

The frozen design again
-----------------------

This machine is slower than the one that ran r31: the tree stage took 770 s against 515 s
and global routing 3,115 s against 1,949 s, while detailed routing at fourteen threads took
2,483 s against 2,134 s. The flow took 3 h 42 min to the final views. Its reports equal
r29's where they were kept (runs/r29_excerpts.txt): the global route leaves hold at FF at
-35.3 ps over 48 endpoints and no setup miss, every route ends with 0 violations, the ECO's
SS pass is stopped once by RSZ-0074 (on ``_083063_``) and runs again, the FF pass makes 583
hold buffers and leaves 41 channel endpoints alone, the hold pass's report is equal line for
line, and the final clock report gives clk at 425.5 ps at SS with a skew of 255.3 ps.

ECO 1
-----

``active_end`` must take the new frame's V_ACTIVE - 1 at the frame's start edge, since with
TABLE_WINDOW 0 the line-0 probe reads it in cycle 0 of the frame. The change is
``eco/eco1/rtl.patch`` on a copy of the RTL, synthesized as before (``make eco1-synth``,
332 s).

The first script rewired the old decrement (32 cells, fed from ``frame_v_active``'s outputs)
onto ``frame_v_active``'s D nets. On r33's placement, with ideal clocks and placement
parasitics, ``active_end[11]`` then missed setup at SS by 331 ps: the D nets carry the
synchronous reset's tree and the frame-start mux, and the decrement came after them::

    u_core_reset.stage_q[2]$_DFF_P_/QN      80.9
    ... reset tree, 9 buffers              772.2
    _149187_/Y (OAI22x1, frame_v_active D)  888.6
    eco1_next_state_inverter_1/Y            905.6
    ... decrement                          1211.2   slack -331.1

The script that was kept copies the fan-in cone of ``active_end`` from the ECO's netlist
(``eco/eco1/cone.py``: 115 cells once its 41 fanout buffers are left out, 83 register outputs
and one port as inputs) into the routed database after the hold pass, in SLVT, and connects
``active_end``'s D pins to it. The old cone is then dead and is removed (32 cells). Trial
edits on r33's global-route database, timed with global-route parasitics and the built tree:

.. list-table::
   :header-rows: 1

   * - copy
     - setup at active_end, SS (ps)
     - hold at active_end, FF (ps)
     - other endpoints
   * - synthesized flavours
     - -18.3
     - +21.5
     - not timed
   * - SLVT, inputs straight from the registers
     - +157.6
     - +3.3 (from ``u_axi_regs.v_active[3]``)
     - 7 more setup misses, from ``u_raster.column[2]`` to ``u_feather.operand``, by up to 3.4 ps
   * - SLVT, a BUFx2 at each input register, an HB1xp67 at each V_ACTIVE bit (kept)
     - +168.3
     - +23.7
     - 3 more setup misses there, by 0.3 to 0.9 ps

That session times both corners and the flow's mode at once, so its figures judge the
changes against each other. Sign-off's figures are below.

The kept edit on r33's routed database after the hold pass (``make eco1``, 34b27c2):
``reports/eco1.txt`` counts 115 cells copied, 32 removed and 289 nets to route again, and
198 cells added in all: the 115 of the copy, 71 BUFx2 (SLVT) and 12 HB1xp67 delay cells,
one for each of the 83 register outputs that the copy reads. Its one port input,
``test_mode`` (through the synchronized reset's term), is read straight from the port's net;
the report's first line says that every input goes through a cell of its own, which holds
for the 83 register outputs only. The edit took 31 s, the ECO's detailed route 856 s at
fourteen threads (292 nets, 0 violations in its one attempt, peak 22.2 GB) and the final
stage 200 s.

Timing of the routed ECO
------------------------

``make timing-view`` (one session a mode and corner, as sign-off) on the final database and
extraction of the frozen design and of ECO 1, in r33's folder:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - frozen design: setup / hold (ps)
     - ECO 1: setup / hold (ps)
   * - func and bist, SS
     - +17.3 / +4.4
     - +17.3 / +6.1
   * - func and bist, TT
     - +146.6 / +6.3
     - +146.2 / +6.2
   * - func and bist, FF
     - +200.6 / +2.5
     - +200.3 / +2.5
   * - shift, SS / TT / FF
     - +516.1, +614.4, +667.5 / +3.5, +5.4, +2.5
     - +516.1, +614.5, +667.5 / +3.5, +5.5, +2.5

The frozen design's view equals r29's figure for figure. No pin is over the slew or
capacitance limit in either (worst slew 315.0 ps at SS). The worst hold at SS is at the
same endpoint in both, ``half_data[40]`` to ``u_half_buffer.u_stream.beat_data[40]``: the
input's launch reference is 1.7 ps later after the ECO (299.9 to 301.6 ps) with the capture
clock unchanged (353.4 ps), so the slack grows from +4.4 to +6.1 ps. The final clock report
moves by 0.1 to 0.2 ps in a few means (axi_clk at SS 273.6 to 273.8 ps) and not at all in
the latest arrival and skew of clk, which the ECO's route explains only in part: the router
may move neighbouring wires of the nets it routes, and nothing here measured which ones it
moved. The flow's own final report, which loads both corners and its own mode in one
session, gives about the frozen design's figures (slow max -7.2 ps against -7.3, fast min
-8.9 ps against -8.9); sign-off does not read it.

Sign-off
--------

``make signoff`` took 2 h 36 min (22:22 to 00:57 UTC): ECO 1's stages 18 min, then
``signoff run signoff/nyons_fvu_eco1.toml -j 12 --record``, whose last check (routing) ended
6,211 s in, then the project's own checks. The sign-off run ends ``SIGNOFF PASS nyons_fvu_eco1: 29 passed``; antenna, rebuilt and levels have nothing
to judge, record wrote its 18 figures to runs/signoff.csv, and lock found no locked limits
beside the clone. ``signoff run signoff/nyons_fvu_eco1.toml --only lock --out
build/signoff_lock``, with the locked limits copied beside it, then passed (0 of 1 locked
files missing or changed).

- frozen: ports, pins, pin order, outline, clock tree and placement have no change outside
  the 32 removed cells that ``[frozen] except`` lists, and no listed name is unused; goals:
  32 cells removed (at most 32), none moved or resized (at most 0).
- equiv and rtl: compared with only ``scan_en`` held at 0, so ``test_mode``'s reset and
  clock-gate terms are in both comparisons: 78 of 78 outputs, 22,648 registers' next
  states, clocks and resets and 3,569 macro inputs equal to the ECO's synthesized netlist;
  against the patched RTL, 24,168 next states, 22,991 clocks and resets and 3,569 macro
  inputs.
- bench 15 of 15 with the patched testbench (the table run holds the TABLE_WINDOW 0 frames),
  gatesim 24 of 24, coverage 99.85% of lines and 99.76% of branches, mutants 28 of 30 and
  17 of 20 (survivors 17, 22, 96, 102 and 107; see the design review, Mutant survivors),
  faults 9 of 9.
- slack 54 of 54 (setup +17.281 ps at SS, hold +2.54 ps at FF at
  ``u_half_buffer.g_macro[2].word_y[158]/SI``), electrical 19 of 19, clocks 21 of 21 (port
  skew 38.2 ps at FF against 47.05 ps, clock slew 49.8 ps at TT), drc, lvs, grid, ir (0.91%
  on VSS), power (129.0 mW), routing, crossings, sdc, constrained and exceptions all pass.

The frozen design's configuration (``signoff/nyons_fvu.toml``) held ``test_mode`` at 0 as
well. With that hold taken out, ``signoff run signoff/nyons_fvu.toml --only equiv,rtl`` on
r33's frozen final views passed too (equiv 60 s, rtl 239 s, compared only with ``scan_en`` =
0), so both configurations now compare the ``test_mode`` logic.

The project's own checks on ECO 1's final views, after the sign-off run: check-scan,
check-four-state, check-capture, check-vt (SLVT 12.74% of 134,288 cells), the floorplan
check (59.9%) and check-v1 (419,050 V1 cuts) pass; check-clocks (clk 425.5 ps at SS, skew
255.3 ps) and check-channels (571 hold cells) fail with r29's figures, since the ECO changes
neither the tree nor the hold cells. Both stay in ``signoff/pending``.

The probe of the macro inputs (runs/r29_macro_inputs.tcl, func at SS and at FF) on ECO 1's
final database and extraction gives r29's figures: setup +227.4 ps at SS at ``wd_in[111]`` of
``quarter_line[7]``, hold +69.1 ps at SS and +5.8 ps at FF (``addr_in[7]`` of
``half_line[2]``).

Hand-off
--------

``make -j4 handoff NUM_CORES=8 ROUTE_CORES=14`` on ECO 1's final views (20 min) read every
view back: the LEF, the six Liberty models in OpenROAD and OpenSTA, the GDS in KLayout, and
each of the nine SDC files, which gives the project SDC's worst setup and hold in its mode at
its corner (func at SS +17.3 / +6.1 ps, shift at FF +667.5 / +2.5 ps). The six models agree
with the block's own port figures.

Not done
--------

- The three ``u_feather.operand`` endpoints that the trial session put 0.3 to 0.9 ps short
  were not looked at one by one after routing; the routed view and sign-off have no setup
  miss, and the worst setup at SS is ``upscaler_half.gradient_x[3][8]``, as in the frozen
  design.
- The record run does not apply the release bars. The release run (runs/release_1.2.rst)
  ends SIGNOFF PASS with 31 checks, lock and record (20 of 20) among them.
