r29: r25's clean build signed off
=================================

Run r29 is r28's folder, that is r25's clean build (a clean clone of e000f31 built in an
empty folder, runs/r25_clean_build.rst), pulled to commit fe9d670 and then 2ad7e82. ``make
final NUM_CORES=8 ROUTE_CORES=14`` found every stage through the ECO unchanged by content and
ran the post-route hold pass of d9ffb15 and the final stage again. The record run, ``make
signoff NUM_CORES=8 ROUTE_CORES=14 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``, was made in the same
checkout at 2ad7e82, whose commit after d9ffb15 changes only a planted-fault test and records.
Nothing in the checkout was edited while it ran. Its figures are in runs/signoff.csv, and the
excerpts in runs/r29_excerpts.txt (generator runs/r29_excerpts.sh).

Cause and fix
-------------

r28's record run failed drc on one V1.S.2 marker. A V1 of ``clk_tile_92`` stood 20.6 nm corner
to corner from a cut of the clock gate ``clk_icg_25_5``, which the ECO's last route made after
the clock pass had moved the gates of such pairs. From d9ffb15 the hold pass moves a cell one
site along its row when its own V1 cuts lie under 23 nm from a routed V1 of its nets, and
routes its nets again. In r29 it moved that gate and no other:

::

   eco hold: 1 cells moved off a routed V1 closer than 23 nm corner to corner (23045 cells with V1 cuts of their own checked)
   eco hold: v1 clk_icg_25_5 ICGx8DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL 0 moved 0.054 um
   eco hold: 0 endpoints below 5.0 ps after the swaps

The hold pass's route took 47 nets (among them the three nets that stopped earlier ECO routes
with DRT-1231) and ended with no violation. ``make check-v1`` on the final DEF then found no V1 pair under
23 nm among 418,588 routed V1 cuts.

Record run
----------

``SIGNOFF PASS nyons_fvu: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
record`` after 1 h 36 min at eight jobs.

.. list-table::
   :header-rows: 1

   * - figure
     - r28 (record run of d719865)
     - r29 (record run of 2ad7e82)
   * - verdict
     - SIGNOFF FAIL, drc (1 V1.S.2 marker)
     - SIGNOFF PASS
   * - drc
     - 1 marker at (287.23, 59.57)
     - 0 markers in the 208 windows of the deck
   * - slack
     - 54 of 54, setup +17.28 ps, hold +2.54 ps
     - 54 of 54, setup +17.28 ps (SS), hold +2.54 ps (FF); shift setup +516.1 ps, hold
       +3.5 ps at SS
   * - electrical
     - no pin over 320 ps, worst 315.0 ps
     - no pin over 320 ps, worst 315.0 ps at SS (``_127299_/A2``)
   * - clocks
     - pass
     - pass: clock slew at TT 49.8 ps at worst, port skew 38.2 ps at worst (FF) against
       47.05 ps
   * - power, IR drop
     - 128.989 mW
     - 128.989 mW (macros 92.2 mW, clock 15.4 mW, leakage 2.9 mW); 0.91% on VDD and VSS
   * - cell area, wire
     - 21,017.3 um2, 1.398 m
     - 21,017.3 um2, 1.398 m

The flow's routed view of the hold pass's database (``make eco``, one session a mode and
corner) is r28's to 0.1 ps: setup +17.3 / +146.6 / +200.6 ps at SS / TT / FF in func and
bist, hold +4.4 / +6.3 / +2.5 ps, shift setup +516.1 ps and hold +3.5 / +5.4 / +2.5 ps, no pin
over the slew limit.

A probe on the final database and extraction (func, one session at SS and one at FF, the
routed view's commands with every macro input but the clock as endpoint) gives the worst
functional path into a macro input as +227.4 ps at SS, from
``u_quarter_buffer.mem_wdata[111]`` through the BIST multiplexer to ``wd_in[111]`` of
``quarter_line[7]``. Hold at the macro inputs is +69.1 ps at SS (``addr_in[2]`` of
``quarter_line[6]``) and +5.8 ps at FF (``addr_in[7]`` of ``half_line[2]``). The probe is
runs/r29_macro_inputs.tcl, and its lines are in the excerpts.

Own checks and open items
-------------------------

The project's own checks after the record run: check-scan, check-four-state, check-capture,
check-vt, the floorplan check and check-v1 pass, and check-clocks fails as on r24 and r28
(see runs/r29_excerpts.txt and the README). The clock insertion and skew, DR-11 and the 571
hold cells in the macro channels are unchanged from r28, because the stages that make them
are r25's.

Not done
--------

- A fresh clone rebuilt only to global routing (r30, runs/r30_clean_clone_global_route.rst).
  The stages after it were built once, in this folder.
- The hand-off views of r29 were made and read back (``make -j2 handoff``). The release run
  is recorded in runs/release_1.1.rst.
