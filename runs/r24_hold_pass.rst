r24: the post-route hold pass on r23's ECO route
================================================

Run r24 is the flow of 4892420 on r23's build: a copy of r23's build folder without its ECO
work folder, final stage and sign-off, in which ``make final NUM_CORES=8 ROUTE_CORES=14`` found
every stage to the ECO unchanged by content (r23's ECO database and extraction stand) and ran
the new hold pass (stage eco_hold) and the final stage. Two attempts of the pass stopped on
script faults before it (below). The record run of sign-off followed in a checkout of a673a81
(the flow of 4892420 with the slack row off the pending list), with the locked limits beside
it, on that build folder.

What r23 left, and its cause
----------------------------

Hold at FF missed by 9.3 ps at 7 endpoints in every mode (runs/r23_eco_clock_route.rst):

- ``u_blender.mixed_b[2][4]/D`` (-9.3 ps) and ``u_half_buffer.g_macro[7].word_x[158]/SI``
  (-7.3 ps), whose hold buffers the ECO's FF pass had timed on global-route estimates of their
  short nets, heavier than the route (9.8 and 7.5 fF estimated, 6.2 and 4.5 fF routed, on the
  first).
- Five scan inputs in the macro channels, -1.5 to 0.0 ps, whose drivers are hold cells of the
  tree stage's and global routing's repairs that lie in the channels, where the ECO adds no
  cell.

A session on r23's final database and extraction at FF traced each of the seven worst hold
paths: every one passes through a BUFx2 hold buffer that drives only that path (for the seven
misses, ``hold75991``, ``hold74992``, ``hold70648``, ``hold70822``, ``hold70706``,
``hold70790`` and ``hold70754``). Swapping each in turn, in that session, for the kit's delay
cells gave about +10 ps with HB2xp67 (the width of BUFx2, 0.27 um), +20 ps with HB3xp67 and
+30 ps with HB4xp67 at the five channel endpoints. The setup slack of the eleven endpoints
under 1 ps of hold at FF is at least 402 ps at SS.

Change (4892420)
----------------

A hold pass after the ECO's last detailed route, on its routed database and extraction
(flow/eco_hold.tcl, the stage eco_hold in flow/eco.mk):

- A session at SS lists the 1,487 endpoints within 100 ps of a setup miss, which the pass
  leaves alone, with the capture registers' data and scan-enable pins.
- A session at FF, in the flow's mode, finds the endpoints within 2 ps of a hold miss, and for
  each the hold buffers on its worst path that drive that path alone, nearest the endpoint
  first. It swaps the buffer by odb for HB2xp67, HB3xp67 or HB4xp67 (RVT), the first that
  brings the endpoint to +5 ps, timed on the routed parasitics. A buffer in a macro channel
  takes HB2xp67 only, so no cell there moves or grows. No cell is added, so no net is timed
  on an estimate; a swap that widens a cell is legalized with every other cell locked and the
  channels blocked. The swapped cells' nets lose their wires, and an incremental global route
  and the ECO's detailed route (flow/eco_route.tcl) route them again.
- The platform's dont-use list bars the HB cells from the resizer's own choice; here they are
  chosen by slack, one cell an endpoint.

Attempts
--------

- First: the FF session crashed (signal 11 in ``sta::Path::vertex``) after the first swap, on
  a path found before it. The pass now reads every endpoint and its buffers before the first
  swap.
- Second: the swaps were made, and the session stopped on ``$iterm isSignal``, a method that
  odb's ITerm does not have. The pass now reads the net's signal type.

The pass (from the stage's reports; 1,162 s for the stage)
----------------------------------------------------------

- 23 endpoints within 2 ps of a hold miss at FF; 15 hold buffers swapped, all to HB2xp67, 9 of
  them in macro channels (same width, not moved), none grown; 30 nets routed again.
- Worst hold at FF in the pass: -9.26 ps before, +0.63 ps after, at
  ``half_line[5].u_sram.rdata[8]/SI``, one of 8 endpoints under +5 ps that have no hold buffer
  of their own on the path and were left alone (+0.63 to +1.81 ps).
- Detailed route: 31 nets, 57 markers after the first pass, 0 after the fourth (10 min,
  22.6 GB at peak); no DRT-1231.
- The pass's slack of each swapped endpoint against the routed view after the route: within
  1.3 ps (``u_half_buffer.enable_y[2]/SI``: +11.66 ps in the pass, +10.37 ps routed;
  ``u_blender.mixed_b[2][4]/D``: +13.11 and +12.93 ps).

Routed timing view (before sign-off)
------------------------------------

``make eco`` (flow/timing_view.tcl on the hold pass's database and extraction), slack in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - slew over 320 ps
   * - func SS
     - +16.6
     - +12.3
     - 0 (worst 319.6 ps)
   * - func TT
     - +129.9
     - +8.7
     - 0
   * - func FF
     - +188.4
     - +0.6
     - 0
   * - bist SS, TT, FF
     - +16.6, +129.9, +188.4
     - +12.3, +8.7, +0.6
     - 0
   * - shift SS, TT, FF
     - +514.9, +612.8, +665.9
     - +12.3, +8.7, +0.6
     - 0

- Macro inputs, func (the flow's view of the final database and extraction): setup +237.5 ps
  at SS (``wd_in[111]`` of ``quarter_line[7]``), hold +74.9 ps at SS and +5.2 ps at FF, as r23.
- DR-11 (the flow's final clock report): unchanged from r23, 9 of 19 macros 15 ps ahead of
  their launching registers at FF.

Found in this run
-----------------

- The project's floorplan check traced scan chains through BUFx cells only, and on r24's
  final database lost 3,580 flip-flops behind the 15 HB2xp67 cells (``scan flip-flop ... is
  in no chain``). c773add traces through the HB cells as well: the check passes on r24, and a
  planted chain cut on the placed database still fails it (chain 18 breaks after 526
  flip-flops). The check-scan bench and the hand-off's chain trace already took HB cells.
- flow/eco_route.tcl's loop over the nets to reroute used the variable of the route's name,
  so that since 27800de every ECO route wrote its marker and antenna reports as
  ``_003297__drc.rpt`` and ``_003297__antennas.txt``, the later route's over the earlier's.
  Each route's log had read its marker count from its own file before the next route, so the
  counts stand; the reports of r23's route after the clock pass are lost. 4d785b3 renames the
  variable.
- A clean clone of 0f40050 in an empty build folder (``make final NUM_CORES=8
  ROUTE_CORES=14``, stopped by hand in its tree stage to leave the machine to CI) built
  synthesis, floorplan and global placement databases byte for byte equal to r24's, but a
  placed database in which two BUFx4f repeaters, ``wire55824`` and ``wire55961``, are mirrored
  (MY where r24's, made for r20, has R0), at the same sites and with the same nets. The place
  stage ends with ``optimize_mirroring`` (flow/detail_place.tcl). The CI run of dd1cdaa (a
  clean clone, ``make place NUM_CORES=8``) placed a third variant: ``_186125_`` and
  ``wire55824`` mirrored against r24, with every location and net the same. The place stage
  therefore does not repeat exactly at a fixed thread count, and a clean rebuild of r24 differs
  from it from placement on. (OpenROAD's pull request "dpl: make optimize_mirroring
  deterministic" addresses this upstream; the installed OpenROAD does not behave so.) Two
  place stages from r24's global placement with ``optimize_mirroring`` taken out, in clean
  clones of 29e9f36 side by side at eight threads each, gave the same placed database byte for
  byte (and the same global placement as r24's); 24abd47 takes the step out of the flow, so
  that a clean checkout builds a new run, not r24. The CI run of bec0edb (a clean clone, from
  synthesis on) placed the same database byte for byte.

Sign-off (record run)
---------------------

``make signoff NUM_CORES=8 ROUTE_CORES=14 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` in the
checkout of a673a81: every flow stage unchanged by content, then the record run of signoff
(01:03 to 03:11, 2 h 8 min; routing, its last long check, ended at 6,832 s; the hand-off,
planted-input runs and sessions of this record ran beside it), then ``make own-checks``.
Excerpts in r24_excerpts.txt.

- SIGNOFF PASS with 29 checks passing: lock, size, structure, design, equiv, bench, coverage,
  placement, crossings, gatesim (24 of 24), grid, rtl, mutants, macros, lvs, power, drc,
  parasitics, electrical, slack (54 of 54), corners, ir, exceptions, constrained, clocks, sdc,
  routing, goals, faults (8 of 8). frozen, rebuilt, antenna, levels and record have nothing to
  judge; record wrote 18 figures to runs/signoff.csv.
- Setup: +16.6 ps at SS in func and bist, +129.9 ps at TT, +188.4 ps at FF; shift +514.9 ps
  at SS.
- Hold: +12.3 ps at SS, +8.7 ps at TT, +0.6 ps at FF in every mode
  (``half_line[4].u_sram.rdata[3]/QN`` to ``half_line[5].u_sram.rdata[8]/SI``); output hold
  +7.8 ps in func at FF (``scan_out[13]``) and +3.4 ps in shift at FF (``s_axi_rdata[3]``).
- Electrical: no pin over 320 ps, worst 319.6 ps at SS
  (``u_half_buffer.g_macro[3].word_y[131]/D``); capacitance at most 14.5 fF of 23.0.
- Clocks: 21 of 21; port skew of clk 37.6, 40.7 and 42.3 ps at SS, TT and FF
  (``u_blender.pixel_data[6]``), 0 of 461 registers over; clock slew at TT 52.5 ps.
- Power 129.1 mW on the workload run, IR drop 0.91% (VDD) and 0.85% (VSS), 1.403 m of wire,
  134,976 placed cells with 21,078 um2 of cell area.
- The project's own checks, by their make targets in a folder of their own beside the record
  run on the same final views: check-scan (24 chains, 943 to 944 flip-flops, 1,144 bits),
  check-four-state, check-capture (3,360 of 3,360), check-vt (12.60%) and check-v1 (420,290
  cuts) pass; check_floorplan failed as written at a673a81 (3,580 flip-flops in no chain,
  above) and passes with c773add (59.9%, 24 chains); check-clocks fails as in r23: clk latest
  440.3 ps at SS, skew 269.5 ps at SS and 222.0 ps at FF; axi_clk 283.0 ps at SS, met.
  ``make own-checks`` after the record run, in the checkout of a673a81, gave the same:
  check_floorplan (the check as of a673a81, 3,580 failures) and check-clocks fail, the other
  five pass, and ``make signoff`` exited with 2 (03:29).
- Hand-off (``make -j2 handoff``, 14 min, beside the record run): every view read back; the six
  Liberty models agree with the block's own port figures within 2 ps; the standalone SDCs give
  setup +16.6 ps and hold +12.3 ps at SS, and the netlist with the FF SPEF hold +0.6 ps.

What r24 decides
----------------

Hold repaired on estimates can be finished on the routed database by swaps that add no cell
and that are timed on the extraction: the pass's slack agreed with the routed view within
1.3 ps, and sign-off passes. What remains open lies outside sign-off's checks: the clock
insertion and skew targets and DR-11 (own checks, three tree designs), the hold cells of the
tree stage and global routing in the channels, the ECO's size, and a clean rebuild, which now
needs its own record run, since the place stage no longer mirrors cells (24abd47).
