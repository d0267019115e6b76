r22: the ECO with its clock pass and Vt swaps on r20's route
=============================================================

Run r22 is the flow of 66fefa4 (the ECO of 3707079, b65ec97 and 66fefa4) on r20's detailed
route: a copy of r20's build folder, in which ``make final NUM_CORES=8 ROUTE_CORES=14`` found
every stage to the detailed route unchanged by content and ran the ECO and final stages. The
record run of sign-off (``make signoff ... SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``) followed in
a checkout of 418429b without local changes (the same flow, with the pending rows renewed) on
that build folder. The first attempt, with the flow of b65ec97, stopped in the FF pass
(below).

ECO (2,953 s), from the stage's reports
---------------------------------------

- Clock pass (SS, no resizer command): 244 combinational cells on paths within 15 ps of a setup
  miss swapped to SL by odb on r20's routed parasitics, in four rounds (setup -30.6 to
  +17.0 ps in its view; the swapped cells keep their wires); 16 leaf nets over 55 ps at SS split
  (a copy of each driver fed from the same net, 6 to 37 pins moved); ``clk_icg_31_11`` and
  ``u_half_buffer.g_macro[4].u_gate_x.u_icg`` moved one site (0.054 um) off their V1 spacing
  conflicts; 57 nets routed again, 53 of them clock nets, no new cell in a channel.
- SS pass: setup +17.6 ps on arrival, so repair_timing had nothing to do; repair_design put
  5 buffers on 5 slew misses; 10 nets.
- FF pass: 585 hold misses found, 375 hold buffers by the resizer's count (754 new cells named
  ``hold``), +5.0 ps on the endpoints it repairs after one round of legalization and
  incremental global route; 1,501 nets, none of the new cells in a channel. Its first attempt
  (b65ec97) repaired the endpoints in the channels too, and legalization found no site for two
  of its 446 hold cells within 80 um (DPL-0036); 66fefa4 leaves those endpoints out again.
- Shift pass: 12 hold cells on 12 endpoints, +5.0 ps in its view; 24 nets.
- Detailed route: DRT-1231 at ``upscaler_half.column_ends[4][49]`` in the first attempt after
  14 minutes, as in every run since r16; the retry routed to 0 markers in 16 minutes,
  1.403 m of wire, 22.3 GB at peak.

Routed timing view (before sign-off)
------------------------------------

Three sessions of flow/timing_view.tcl on r22's ECO database and extraction (slack in ps,
failing endpoints in parentheses):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - slew over 320 ps
   * - func SS
     - +16.6
     - +12.3
     - 9 (worst 431.4 ps)
   * - func FF
     - +189.4
     - -9.3 (7)
     - 9 (worst 405.7 ps)
   * - shift FF
     - +666.9
     - -9.3 (8, with the output s_axi_wready at -1.4)
     - 9

- Setup at SS is met: the path of r20's miss (``u_half_buffer.window[179]``, -6.3 ps) reads
  +16.6 ps or better with the swapped cells.
- Clock slew at TT (a session on the final database and extraction at TT): no register clock
  pin over 60 ps, against 155 pins and 103.8 ps on r20.
- check-v1 on r22's final DEF: no V1 pair closer than 23 nm among 420,182 routed V1 cuts.
- The nine slew misses are all clock-gate test enables on ``net68813`` (25 loads), which the
  clock pass routed again because it moved ``u_half_buffer.g_macro[4].u_gate_x.u_icg``, a load
  of that net, one site; on r20's route the net stood at 319.6 ps at worst. The SS pass saw
  the net on a global-route estimate, without its wires, and found no miss.
- Hold at FF: ``u_blender.mixed_b[2][4]/D`` reads -9.3 ps between ``clk_leaf_160`` (launch,
  at 182.7 ps) and ``clk_leaf_188`` (capture, 267.2 ps), leaves that were not split. The launch
  leaf hangs on ``clk_tile_22``, which the clock pass routed again because it feeds the new
  copy of ``clk_leaf_159``; the FF pass timed that net on its global-route estimate and had the
  endpoint above +5 ps. The six others (-3.4 to -0.8 ps) are scan inputs of registers whose
  centres lie in the macro channels (checked against the channels as the ECO computes them),
  which the hold passes leave out.

What r22 decides
----------------

The passes after the clock pass time the clock nets and test-enable nets that it changed on
global-route estimates, and the new misses come from that: a hold path at least 14 ps worse
routed than in the FF pass's view, launched under a rerouted feed, and a 25-load
test-enable net over the slew limit that its estimate kept under it. The next change routes the clock pass's nets in detail and extracts
them before the SS pass (one more detailed route, about 30 minutes with the DRT-1231 retry),
or repairs the nets that have no wires to a tighter slew limit, as placement and global route
do.

Sign-off (record run)
---------------------

``make signoff NUM_CORES=8 ROUTE_CORES=14 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``: every flow
stage unchanged by content, then the record run of signoff (about 1 h 48 min; routing, its last
check, ended at 5,995 s) and the project's own checks. Excerpts in r22_excerpts.txt.

- SIGNOFF OPEN, the first run that is not FAIL: 25 checks pass (size, structure, design, equiv,
  coverage, bench, gatesim 24 of 24, rtl, grid, mutants, crossings, drc, macros, placement,
  power, lvs, ir, parasitics, corners, exceptions, constrained, sdc, routing, goals, faults
  8 of 8); slack, clocks and electrical are open, every failing item on the pending list;
  record wrote 18 figures to runs/signoff.csv.
- lock was N/A, because the checkout had no locked limits beside it; ``signoff run --only
  lock`` on the same checkout, with them copied beside it, passed 2 of 2.
- Setup: +16.6 ps at SS in func and bist (``u_half_buffer.window[191]`` to
  ``upscaler_half.gradient_x[0][9]``), +129.9 ps at TT, +189.4 ps at FF; r20: -6.3 ps.
- Hold: +12.3 ps at SS, +8.7 ps at TT, -9.3 ps at FF in every mode (7 endpoints, 19.9 ps in
  all); output hold in shift at FF -1.4 ps at ``s_axi_wready`` (r20: -4.6 ps, two ports).
- Clocks: clock slew at TT 52.5 ps at worst, no pin over 60 ps (r20: 103.8 ps at 155 pins);
  port skew 73.3, 79.0 and 82.6 ps at SS, TT and FF against 47.05 ps at 15 of 461 port
  registers, as r20.
- Electrical: the nine test enables of ``net68813``, 431.4 ps at SS, 412.3 ps at TT,
  405.7 ps at FF.
- drc: 258 rules on the drawn windows, no judged marker (r20: one V1.S.2).
- Power 129.0 mW on the workload run, IR drop 0.91% (VDD) and 0.85% (VSS), 1.403 m of wire,
  134,922 placed cells with 21,073 um2 of cell area (r20: 21,068 um2).
