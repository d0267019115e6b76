r21: the ECO's first clock pass, shift pass and hold rounds on r20's route
==========================================================================

Run r21 took r20's detailed route (the same database, byte for byte, in a copy of r20's build
folder, so that ``make final NUM_CORES=8 ROUTE_CORES=14`` ran only the ECO and final stages)
through the ECO of 3707079 with its first fixes. It had no sign-off run: its results decided
the changes of b65ec97, and its extraction is wrong at the split clock leaves (below).

Causes read on r20
------------------

- Clock slew at TT, 103.8 ps at 155 pins: nine leaf nets of 25 to 70 pins with 0.8 to 2.5 mm
  of wire on the signal layers (``clk_leaf_113``, ``_278``, ``_281``, ``_159``, ``_321``,
  ``_10``, ``_268``, ``_319`` and ``clk_gated_21_3``), read from a TT session on r20's final
  database and extraction; the worst pin has 33.5 ps of wire delay behind its BUFx16f. At SS
  the same pins read within a few ps of TT (104.6 ps at the worst), since the wire sets them.
- DRC, V1.S.2 at (351.38, 226.09): the router reached the CLK pin of ``clk_icg_31_11``
  (ICGx8DC, whose pins carry V1 cuts of their own) through a V1 20.6 nm corner to corner from
  the gate's cut at (2.332, 0.144) um of the cell. A scan of every routed V1 of r20's DEF
  against every other and against the cells' own cuts (flow/check_v1.py, new) found one more
  such pair, 18.4 nm at ``u_half_buffer.g_macro[4].u_gate_x.u_icg`` (194.29, 78.64), outside
  the windows that sign-off's deck drew.
- Setup, -6.3 ps at ``u_half_buffer.window[179]``: the SS pass ended at +5.2 ps, and the same
  path, unchanged but for one repeater (``wire66883``, L to SL), read -6.3 ps routed.
- Hold at FF, -5.3 ps: the one round of the FF pass ended at +5.0 ps, and legalization then
  moved its hold cells up to 47 um.
- Output hold in shift at FF, -4.6 ps at ``s_axi_wready`` and ``irq``: shift mode's port
  budgets count from scan_clk's mean arrival, and the flow's mode, in which the ECO repairs,
  does not have them.

Changes (3707079)
-----------------

- A clock pass first (SS, no timing repair): a leaf net whose pins see more than 55 ps at SS
  is split in two by location, and a copy of its driver, fed from the same net, takes the
  group farther from the driver; a clock gate whose own V1 lies closer than 23 nm to a routed
  V1 of its nets moves one site along its row to a free side.
- SS pass: setup margin 15 ps (was 5).
- Hold passes: rounds of repair, legalization and incremental global route, up to three.
- A shift pass (FF, sign-off's shift constraints) after the FF pass.
- check-v1 (make check-v1, own-v1 in make own-checks), with a fault entry on a stand-in DEF.

Result
------

- Clock pass: 16 leaf nets over 55 ps at SS split, the two clock gates moved 0.054 um;
  57 nets routed again. The first attempt made the split inside the SS pass and stopped
  with EST-0104 at repair_design, after the netlist edits by odb; the split moved to a pass of
  its own, which runs no resizer command.
- SS pass: setup from -30.6 to +15.0 ps in its view; 173 nets, 72 new or resized cells.
- FF pass: 374 hold buffers (753 cells), +5.0 ps on the endpoints it repairs, and one round
  was enough; 1,499 nets. The pass's last report, with its exceptions removed, read -3.4 ps:
  the misses were at endpoints it leaves out.
- Shift pass: 13 hold buffers, 26 nets.
- Detailed route: the first attempt stopped with DRT-1231 at
  ``upscaler_half.column_ends[4][49]`` again after 15 minutes; the retry routed to 0 markers in
  16 minutes. The ECO stage took 50 minutes (3,011 s), the final stage 197 s.
- check-v1 on r21's final DEF: PASS, no V1 pair closer than 23 nm among 420,277 routed V1
  cuts.

What r21 showed
---------------

- The extraction of every split net was dropped: each copy had its net's name
  (``clk_leaf_13_split`` for both), and the timer read the SPEF nodes ``clk_leaf_13_split:77``
  as pins of the instance (STA-1652, a thousand warnings before the timer stopped printing them). The copies are now named
  ``<net>_split_buffer`` and ``<net>_split_gate``. r21's routed timing is therefore not a
  result; its views were stopped.
- The SS pass's +15.0 ps was an estimate. The timing view of the clock pass's own output
  (its database and extraction, func SS) gave -30.9 ps at ``window[59]`` and -30.6 ps at
  ``window[179]``, against -31.5 ps on r20's route: repair_timing swapped ``wire66883`` to SL
  and then timed its 31 fF output net on a global-route estimate, about 27 ps short of the
  routed figure. A swap by odb keeps the SPEF: in a session on the same database, swapping
  ``wire50074`` to SL by odb moved the slack from -30.6 to -23.3 ps, and reading the SPEF
  again left it there. The Vt swaps now run by odb in the clock pass, before the split, on the
  routed parasitics (on the clock pass's database: 220 cells, -30.6 to +15.3 ps in four
  rounds); the resizer stops with EST-0104 after such edits, so they cannot sit in a pass that
  repairs afterwards.
- The FF pass's rounds did not bite, because its remaining misses lay at endpoints it left out:
  register data pins in the macro channels (12,690 pins) among them. b65ec97 repaired those
  endpoints with the channels blocked; in r22's first attempt two of the 446 hold cells then
  found no legal site within 80 um (DPL-0036), since outside a channel lie the two macros it
  runs between, and 66fefa4 leaves those endpoints out again. Their misses stay open.
