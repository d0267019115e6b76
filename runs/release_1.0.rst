Release 1.0 (run r20)
=====================

Release 1.0 is the block as commit 0cb10d7 builds it. It is not signed off: the release run
of ``signoff`` ends SIGNOFF FAIL with 26 checks passing, and the record run ends SIGNOFF FAIL
with 25. The views of ``make handoff`` are delivered from this best routed database, with the
misses below.

Build
-----

A clean checkout of 0cb10d7 in an empty build folder, with these commands (the last two beside
the record run):

.. list-table::
   :header-rows: 1

   * - command
     - time
     - result
   * - ``make final NUM_CORES=8 ROUTE_CORES=14``
     - 2 h 24 min (synth 4 min, floorplan and placement 10 min, tree 10 min, global route
       44 min, detailed route 33 min, ECO 40 min, final 3 min)
     - GDS, no router marker; the detailed route is byte for byte r16's and the ECO's database
       r19's
   * - ``make signoff NUM_CORES=8 ROUTE_CORES=14 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``
     - 1 h 56 min for ``signoff``, 21 min for ``make own-checks`` after it
     - SIGNOFF FAIL, runs/signoff.csv written; own checks: check-clocks fails, the other five
       pass
   * - ``make -j2 handoff NUM_CORES=8 ROUTE_CORES=14``, beside the record run
     - 14 min
     - every view read back; the six Liberty models agree with the block's own port figures
       within 2 ps
   * - ``signoff run signoff/nyons_fvu.toml -j 5 --release --out build/signoff_release/nyons_fvu``,
       beside the record run
     - 2 h 7 min
     - SIGNOFF FAIL: 26 pass; drc, slack, clocks and electrical fail

The record run and the release run each read the same build folder. ``signoff`` takes
``--release`` and ``--record`` only in runs of their own.

Sign-off
--------

Record run: lock, size, structure, design, equiv, bench, coverage (99.85% of lines, 99.76% of
branches), gatesim (24 of 24), rtl, mutants (29 of 30 and 17 of 20), crossings, lvs, grid,
placement, power (128.9 mW), parasitics, corners, ir (0.91% on VDD), exceptions, constrained,
sdc, macros, routing, goals and faults (7 of 7) pass; antenna, levels, frozen, rebuilt and
record have nothing to judge. Electrical failed on one item only: its entry in
``signoff/pending`` held no miss, since no pin exceeds the slew, capacitance or fanout limits
(worst slew 319.6 ps at SS). The entry was removed after the run (e7cc712). The release run gives
the same figures: its record check passes (20 of 20 items, against the 18 figures the record run
wrote),
and under the release bars the open items of drc, slack and clocks fail, with electrical.

Open items, as ``signoff/pending`` lists them after the run:

.. list-table::
   :header-rows: 1

   * - item
     - figure (r20)
     - cause
   * - slack, setup
     - -6.3 ps at SS in func and bist, 3 endpoints (``u_half_buffer.window[179]``)
     - launched at 372 ps behind the far spine stage, captured at 268 ps on the near branch
   * - slack, hold
     - -5.3 ps at FF in every mode, 10 endpoints; met at SS (+11.4 ps) and TT (+8.1 ps)
     - nine scan inputs whose hold buffers kept their 5 ps margin on estimated wire only, one
       data pin
   * - slack, output hold
     - -4.6 ps at ``s_axi_wready`` in shift at FF (with ``irq``, 2 endpoints)
     - the ECO repairs in the flow's mode, which does not time these ports against scan_clk
   * - clocks, slew
     - 103.8 ps at TT against 60 ps, 155 of 22,648 clock pins
     - leaf nets routed on the signal layers
   * - clocks, port skew
     - 73.1, 78.7 and 82.4 ps at SS, TT and FF against 47.05 ps, 15 of 461 port registers
     - the spread of the tree's arrivals
   * - drc, V1.S.2
     - one marker at (351.38, 226.09) um, in 208 of 1,040 sampled windows
     - beside the M1-M2 via of ``clk_tile_154``; the router's rules lack it, and no DRC repair
       runs on the routed database
   * - check-clocks
     - clk latest 440.0 ps at SS against 350, skew 269.2 ps at SS and 223.9 ps at FF against 80,
       in func, bist and shift; axi_clk 283.5 ps, met
     - the far spine stage and ribs routed partly on M4 and M5 (see below)
   * - DR-11
     - 9 of 19 macros 15 ps ahead of their launching registers at FF; the half block's eight
       13.6 to 122.6 ps behind
     - the same late far branches

What limits the clock
---------------------

A diagnostic global route of r16's tree database (the same tree as r20) with only the 233
nets of the spine, ribs, pads, tiles and macro feeds routed keeps ``clk_spine_4`` on M6 and M7.
In the flow's global route of every net, the same net leaves its row at y = 125 um over
``half_line[5]`` and ``half_line[6]``, where the half macros' read data crowd M6, runs south to
the channel at y = 75 to 80 um, east along it in steps of M5 and M6, and north on M5 at
x = 361 um, about 100 um of detour. M5 lies outside the clock nets' layer range (M6 and M7),
which the full route did not keep to. ``clk_rib_38`` and ``clk_rib_39`` keep 41
to 46 um on M4 and M5 even in the route of the clock nets alone. The next run should route the
tree's nets first and keep their wires (the global router skips a net that already has
wires), and order the scan chains by clock arrival so that fewer hold buffers are needed.
