r34: the frozen design and ECO 1 rebuilt on a new machine, and ECO 2
====================================================================

The build machine was replaced again, so no build folder was left. Run r34 is a clone of
f75cca6 in an empty folder, built by ``make final eco1 NUM_CORES=8 ROUTE_CORES=14`` and then
pulled forward to 83c3d3a, the commit of ECO 2, where ``make eco2`` and ``make signoff
NUM_CORES=8 ROUTE_CORES=14 SIGNOFF_JOBS=11 SIGNOFF_ARGS=--record`` ran, with ``make -j4
handoff`` beside the sign-off. The ECO 1 patch's comment was rewritten with the same line count
(5292539) before the rebuild reached ECO 1, so the copies' synthesis kept its source lines.
The excerpts are in runs/r34_excerpts.txt, made by runs/r34_excerpts.sh.

The inset's last row
--------------------

Between a frame's start and the inset's arm after the line-0 probe, the inset stream still
serves the previous frame's remaining lines: the fill row and the port's current frame change
only at the arm. ``inset_last_row`` was loaded one cycle after the frame copy, so in that
interval a line above the previous frame's last row and not above the new frame's was neither
dropped nor written, and ``inset_ready`` stayed low on it until the arm made it stale. With
the gaze below frame A (V_ACTIVE 11, gaze (18, 391)), 740 of A's inset lines were still to
come at frame B's probe; they were then dropped at full rate, B's inset ``sof`` beat came
142,837 cycles after the probe, after B's line 0, and B's inset rows 0 to 11 underran.

ECO 2 (``eco/eco2/rtl.patch``, on ECO 1's copies) loads ``inset_last_row`` at the inset's arm,
together with the fill row. No register is added: the 13 flip-flops keep their names, and
only their fan-in cone changes. The other frame constants were checked for both directions.
The raster compares its constants with the column count, which is 0 in the new frame's first
cycle and below every constant; the probe pipeline and the inset's first row and column act
later than cycle 1; and the previous frame's pixels read the frame copy's settings (gaze,
shift, feathers, edge threshold) at most 12 cycles after their strobe, while the copy changes
at least 16 cycles after the frame's last strobe. None needs a change.

The test
--------

``test_inset_tail`` (``eco/eco2/tb.patch``, in the underrun run) drives two pairs of frames at
one beat a cycle on all three streams, with the inset and half layers at full weight, B's
settings and gaze written during A, and every pixel compared. It requires A's inset tail to be
taken before B's line-0 probe and B's inset ``sof`` beat within 32 cycles of it, and allows no
underrun bit. The first pair has the gaze inside both frames (A: V_ACTIVE 44, gaze y 43; B:
gaze y 1, TABLE_WINDOW 180, h_total 500). With A's blank of 88 lines and B's of 331 the half
layer underruns on the mended RTL too, since it needs 519,479 cycles between A's last probe
and B's line 0 (the interface note's worst case), so the blanks are 158 and 1,040 lines. The
second pair is the gaze-below case above, as first found.

.. list-table::
   :header-rows: 1

   * - RTL
     - gaze inside both frames
     - gaze below both frames
   * - ECO 1
     - 359 inset lines of A left at B's probe (edge 492,672), B's ``sof`` at 561,976
     - 740 lines left at B's probe (edge 1,507,414), B's ``sof`` at 1,650,251, 768 wrong
       pixels (B's lines 0 to 11), ``underrun_inset``; BENCH FAIL (775 errors)
   * - ECO 2
     - tail done before the probe, ``sof`` 17 cycles after it
     - tail done before the probe, ``sof`` 17 cycles after it; BENCH PASS

The underrun run grows from 78,408 to 1,712,262 cycles (about 75 s of RTL simulation on
this machine, 215 s on the synthesized netlist). The test checks that the tail ends before the
probe, not that it runs at the DMA's rate: in the first pair it ends 20,606 cycles early, so a
slower tail that still ends in time would pass.

ECO 2 on the layout
-------------------

``eco/eco2/cone.py`` takes ``inset_last_row``'s fan-in cone from the copies' synthesis (112
cells once the fanout buffers are left out; 39 register outputs and the port ``test_mode`` as
inputs), and ``eco/eco2/eco.tcl`` copies it into ECO 1's routed database in SLVT, each
register input through its own cell at the register (HB1xp67 for the frame copy's registers
and ``inset_last_row`` itself, BUFx2 otherwise), removes the old cone (68 cells) and routes
the changed nets again. A trial of the edit on r34's global-route database
(runs/r34_eco2_trial.tcl, func, global-route parasitics, one corner a session) gave the new
paths +218.4 ps of setup at SS and +59.7 ps of hold at FF, with the block's worst figures as
before the edit (setup +0.1 ps, hold -35.3 ps at FF, which the ECO stage and hold pass mend).

On ECO 1's routed database the edit removed 70 cells, two more than the trial on the
global-route database: a fanout buffer that the ECO stage had added on the old cone's input
net (``_089108__tree_0_9_buffer``) and ``_148468_``. The configuration's ``[frozen] except``
list and the removal goal were set from the trial first and corrected to the 70 before the
sign-off run (74d883e). ``reports/eco2.txt`` counts 112 cells copied, 39 register outputs
read through cells of their own (37 HB1xp67, 2 BUFx2) and ``test_mode`` read straight, and
219 nets to route again; the route took 1,173 s at fourteen threads (222 nets, 0 violations
in its one attempt, peak 22.9 GB) and the final stage 259 s.

The frozen stages and ECO 1 again
---------------------------------

Every report of the frozen design that r29 kept is equal to r29's, and ECO 1's edit report
and routed timing view are equal to r33's (runs/r34_excerpts.txt). ``make final eco1`` took 4 h
25 min (16:04 to 20:29 UTC, the copies' synthesis and ECO 1's timing view included), and
``make eco2`` 33 min, its synthesis having run beforehand (326 s).

Timing of the routed ECO
------------------------

``make timing-view`` on the final database and extraction, one session a mode and corner:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - ECO 1 (r33 and r34): setup / hold (ps)
     - ECO 2 (r34): setup / hold (ps)
   * - func and bist, SS
     - +17.3 / +6.1
     - +17.3 / +3.8
   * - func and bist, TT
     - +146.2 / +6.2
     - +146.3 / +6.2
   * - func and bist, FF
     - +200.3 / +2.5
     - +200.3 / +2.5
   * - shift, SS / TT / FF
     - +516.1, +614.5, +667.5 / +3.5, +5.5, +2.5
     - +516.4, +615.4, +667.5 / +3.8, +6.4, +2.5

The worst hold at SS is at the same endpoint in both, the input ``half_data[40]`` into
``u_half_buffer.u_stream.beat_data[40]``. Its capture clock is unchanged (353.4 ps), and the
input's launch reference, the register nearest the mean clock arrival, arrives 2.3 ps earlier
after ECO 2's route (301.6 to 299.3 ps). The final clock report moves by 0.1 to 0.3 ps in a
few means and macro figures and not at all in clk's latest arrival and skew. The macro-input
probe (runs/r29_macro_inputs.tcl) gives r33's figures: +227.4 ps setup at SS, hold +69.1 ps
at SS and +5.8 ps at FF.

Sign-off
--------

``make signoff`` started ``signoff run signoff/nyons_fvu_eco2.toml -j 11 --record`` at
21:02 UTC, with the hand-off beside it. By 6,362 s it had ended 23
checks, all passing: lock (the locked limits lay beside the clone), size, structure, design,
equiv (6 of 6), bench (15 of 15, the runs 64 s together), coverage, crossings, frozen (7 of
7, the 70 removed cells listed and nothing else changed), placement, grid, rtl (6 of 6),
gatesim (24 of 24; the underrun run took about 215 s on the synthesized netlist), mutants
(28 of 30 and 17 of 20, the survivors 17, 22, 96, 102 and 107 as on ECO 1's copies), lvs,
macros, drc, parasitics, electrical (19 of 19), slack (54 of 54), corners, power and ir.
Then exceptions, constrained, clocks (21 of 21) and sdc (32 of 32) at 7,150 s, routing
at 7,943 s, goals (7 of 7: 70 removed, none moved or resized) and faults (9 of 9) passed, and
the run ends ``SIGNOFF PASS nyons_fvu_eco2: 30 passed; not applicable: antenna, rebuilt,
levels, record``, with its 18 figures in runs/signoff.csv (synthesis 111,924 cells, cell area
21,038 um2, power 129.0 mW, setup +17.3 ps, hold +2.5 ps). The checks ran about 1.3 to 1.5
times slower than in r33's record run (routing at 7,943 s against 6,211 s).

The project's own checks, run on ECO 2's final views beside the sign-off (``make -k
own-checks``): scan shift through 24 chains of 943 to 944 flip-flops, four-state, capture
(3,360 of 3,360), vt (SLVT 12.81% of 134,369), floorplan (59.9%) and check-v1 (419,250 cuts)
pass; check-clocks (clk 425.5 ps at SS, skew 255.3 and 207.0 ps) and check-channels (571 of
5,827) fail as on r33, and stay pending. ``make -j4 handoff`` on ECO 2's final views passed
every read-back: each standalone SDC file gives the routed view's worst slacks above, and the
six models agree with the block's own figures.


