r25: the block rebuilt from a clean checkout
============================================

Run r25 is the first run built from a clean checkout since r20: a clone of e000f31 with an
empty build folder and the locked limits beside it. There ``make global_route NUM_CORES=8
ROUTE_CORES=14`` built synthesis to global routing (04:22 to 05:40), and ``make final`` went on
through detailed routing into the ECO, whose SS pass stopped (below). The fix, d2a22ff, was pulled
into the clone, and ``make final`` there found every stage to the detailed route unchanged by
content and ran the ECO, the hold pass and the final stage again. While it ran, the commits to
ae0db9d were pulled in as well: the scan-order trial, then off by default (91464c2, 6a113f7),
and records, none of which the running stages read. ``make eco`` then timed the routed
database. No file of the clone was edited by hand.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 291 s
     - 111,619 cells
   * - floorplan, global placement with scan stitching, detailed placement
     - 20 s, 467 s, 285 s
     - placed database byte for byte the two trial placements of r24's session and CI's
       placement of bec0edb, all three without ``optimize_mirroring`` (sha256 1d70b09a...)
   * - tree (tree, repair)
     - 665 s
     - 3,985 hold buffers, worst hold at FF -46.1 ps at 70 endpoints on placement estimates
   * - global route
     - 2,970 s
     - no overflow, 1,670,969 um; 242 hold buffers; hold at FF -35.3 ps at 48 endpoints
   * - detailed route (14 threads)
     - 2,769 s
     - 0 markers
   * - ECO, first attempt (e000f31)
     - stopped after about 70 min
     - SS pass: ``RSZ-0074 Failed to build tree from global routes for pin '_139684_/Y' and net
       '_083063_' ... found route to 6 pins, expected 7`` in repair_design's first iteration
   * - ECO (ae0db9d)
     - 6,490 s
     - clock pass 89 nets (197 Vt swaps, 85 clock nets split, fed anew or moved, 3 gates moved
       for V1 spacing, 3 leaves for late port registers), SS 2 nets (one slew buffer, in a
       channel; ``_083063_`` left out), FF 1,138 nets (583 hold buffers, none in a channel;
       41 channel endpoints left alone), shift 50 nets (25 hold buffers); each detailed route
       needed two or three attempts (DRT-1231 at ``half_line[3].u_sram.rdata[102]/SE`` and
       ``half_line[0].u_sram.rdata[28]/SE``), then 0 markers
   * - hold pass
     - 2,665 s
     - 11 endpoints within 2 ps of a hold miss at FF, 5 hold buffers swapped for HB2xp67 (1 in
       a channel), 10 nets routed again (two attempts), 0 markers; 6 endpoints left under
       5 ps, two of them missing: ``half_line[5].u_sram.group_zero[6]/SI`` at -2.09 ps and
       ``u_half_buffer.readable[5]/SI`` at -0.09 ps
   * - final
     - 306 s
     - GDS, extraction; 5,827 hold cells, 571 of them in the macro channels (476 lead to
       scan inputs)

The ECO's stop
--------------

``_083063_`` is the output of ``_139684_`` (AND2x2, SLVT), which lies about 60 um east of its
seven loads. The net was unchanged from global routing through detailed routing and the ECO's
clock pass: the same pins, cells and 45 guides in the routed and the clock pass's databases.
The resizer builds a net's tree from its global route before it repairs, and the route of
this net did not reach one of its pins. r23's and r24's routes, from another placement, had
no such net.

Change (d2a22ff): a repair of the ECO that stops with RSZ-0074 has the named net set
dont_touch and runs again, at most ten nets a pass. The net keeps its routed wire, and its
extracted parasitics stay in the timing. Each such net is listed in the pass's report and
freed before the database is written. A run of the SS pass by hand on the clock pass's
database then left ``_083063_`` out, repaired the one slew miss and ended with exit code 0; the
make run did the same.

The routed view
---------------

``make eco`` timed r25's routed database and extraction in each mode and corner, a session
each, as sign-off does (reports/eco_view/timing_view.txt; on r24 this view agreed with
sign-off's slack within 1.3 ps at every swapped endpoint):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
     - pins over the slew limit, SS / TT / FF
   * - func
     - +17.3 / +146.6 / +200.6
     - +4.4 / +6.2 / -2.1 (2 endpoints)
     - 107 / 88 / 85, worst 649.5 ps at SS
   * - bist
     - +17.3 / +146.6 / +200.6
     - +4.4 / +6.2 / -2.1 (2 endpoints)
     - as func
   * - shift
     - +516.1 / +613.7 / +667.5
     - +3.5 / +4.7 / -2.1 (2 endpoints)
     - as func

Two misses, neither of which r24 had:

- Hold at FF, -2.1 ps at two scan inputs inside the channels. Each is driven straight from a
  capture register of another clock net (``half_line[5].u_sram.rdata[133]`` and
  ``half_line[4].u_sram.rdata[89]``, whose outputs have five and four pins), with no hold
  buffer on the path for the post-route pass to swap, and the ECO adds no cell in a channel.
  This is the case that the scan order by clock net (runs/r26_scan_order_trial.rst) removes at
  its cause.
- Slew at SS: 107 pins over 320 ps, all of them test enables (SE) of clock gates, on five
  test-mode nets: ``net68814`` (51 pins on one BUFx6f, 43 of them over; 20 pins in r24),
  ``net68818`` (36 pins), ``net68817`` (21), ``net68813`` (26) and ``net68819`` (26). The
  tree's gate copies put their enables on these nets. The SS pass's session counted 101 pins
  over the limit on the routed extraction before its repair, while repair_design, with
  ``test_mode`` freed, found only one slew violation, and the session then counted none. Since the count fell from 101 to none with one buffer inserted, the
  repair must have timed these nets on other parasitics than the extraction, most likely its
  own global-route estimates; that is an inference from the counts, not yet checked in a
  session. r24's nets of the same names had 20 and 12 pins and no miss. A next step is to
  count the slew misses on the extraction again after the SS pass's repair, and to buffer the
  test-mode nets where they remain.

Sign-off
--------

No record run was made of r25. The flow's routed view shows two misses that sign-off's slack
and electrical checks would fail, and the session could not finish a record run (about two
hours) before it had to end. signoff/pending was not changed. r24 stays the signed-off run.

Clocks
------

The flow's final clock report (reports/final_clocks.txt, its own two-corner session): clk
latest 425.7 ps at SS and skew 255.4 ps at SS, 196.3 ps at FF; axi_clk latest 280.3 ps at SS.
DR-11: 8 of 19 macros are clocked at least 15 ps ahead of their launching registers at FF;
the half block's eight macros are 6.9 to 109.1 ps behind. check-clocks was not run on r25.

Layout: runs/r25_routed.png (``make picture`` on the final database).
