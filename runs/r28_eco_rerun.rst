r28: r25's clean build with the ECO and hold pass run again
==========================================================

Run r28 is r25's build folder (a clean clone of e000f31 built in an empty folder,
runs/r25_clean_build.rst) with the clone pulled to commit 2a9a75c and then d719865, and
``make final NUM_CORES=8 ROUTE_CORES=14`` run again. Every stage through detailed routing was
unchanged by content (2a9a75c turns the scan order off again, which gives r25's tree stage
exactly), so the ECO, the post-route hold pass and the final stage ran again with the flow of
1efcbdf and d719865. d719865 was pulled in during the ECO, before the hold pass began; it
changes flow/eco_hold.tcl, runs/ and no file that the ECO reads. The record run, ``make
signoff NUM_CORES=8 ROUTE_CORES=14 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``, was made in the same
checkout at d719865 (1 h 52 min for sign-off, then the project's own checks); nothing in the
checkout was edited while it ran.

Record run
----------

``SIGNOFF FAIL nyons_fvu (not signed off): 28 passed; failed: drc; not applicable: frozen,
antenna, rebuilt, levels, record``. drc: ``fail rule/V1.S.2: 1 of 'Min. corner-to-corner
spacing between two V1 instances ... : 23nm' at (287.23, 59.57)`` (see the last section). The
figures that it wrote (setup slack 17.28 ps, hold slack 2.54 ps, power 128.989 mW, wire
1.398 m, among 18) are in runs/r28_excerpts.txt; the project's runs/signoff.csv keeps r24's,
the signed-off record. The project's own checks after it: check-scan, check-four-state,
check-capture, check-vt and the floorplan check pass; check-clocks fails as on r24 (clk latest
425.5 ps at SS, skew 255.3 ps at SS and 207.0 ps at FF; pending), and check-v1 fails on the
same one V1 pair as drc.

What it fixes
-------------

r25's routed view missed two things.

- 107 clock-gate test enables over the 320 ps slew limit at SS, on five test-mode nets. The
  ECO's SS pass stopped once with RSZ-0074 (net ``_083063_``) and ran its repair again in the
  same session. After the stopped repair the session's timing no longer saw the extraction:
  the second repair found 1 slew violation, and a count right after the stop gave 1 where the
  pass had counted 101 on the extraction. Reading the extraction again in that session did not
  bring the 101 back. A session that starts with ``_083063_`` dont_touch finds 6 nets over the
  limit on the extraction, the five test-mode nets and one read-data net (dont_touch, so not
  repaired), and repairs them. From 1efcbdf a pass stopped by RSZ-0074 writes the net to a list
  and ends, and flow/eco.mk runs it again in a new session with the listed nets dont_touch.
- Hold at FF -2.09 ps at ``half_line[5].u_sram.group_zero[6]/SI`` and -0.09 ps at
  ``u_half_buffer.readable[5]/SI``: scan inputs in a channel driven straight from a capture
  register in the channel, with no hold buffer to swap. From d719865 the post-route hold pass
  swaps the flip-flop that launches the worst path of such an endpoint from LVT or SLVT to RVT
  in place (same footprint and pins), where it keeps 50 ps of setup slack at SS in and out.

It also saves time: the three scan-enable nets that stopped r25's ECO routes with DRT-1231 are
rerouted from the first attempt (94efe1c), and no ECO route needed a second attempt.

Figures
-------

From the clone's logs and reports (excerpts in runs/r28_excerpts.txt) and the flow's routed
view (``make eco``, one session per mode and corner on the hold pass's database and
extraction).

.. list-table::
   :header-rows: 1

   * - figure
     - r25
     - r28
   * - ECO stage
     - 6,490 s, routes in 2 and 3 attempts
     - 5,016 s, every route in 1 attempt
   * - SS pass
     - 1 slew violation found, 1 buffer
     - 2 sessions (the first stopped by RSZ-0074 on ``_083063_``), 6 slew violations found on
       the extraction, 6 buffers in 6 nets (3 of them in macro channels; none is a hold cell)
   * - FF and shift passes
     - 1,138 and 50 nets
     - 1,137 and 50 nets; 583 and 25 hold buffers, none in a channel; 41 and 39 channel
       endpoints with their driver in a channel left alone
   * - post-route hold pass
     - 2,665 s, 5 swaps
     - 1,393 s, 5 buffer swaps and 6 launching flip-flops to RVT, 43 nets routed again, 0
       endpoints under 5 ps of the 11 within 2 ps
   * - routed view, setup SS / TT / FF (func, bist)
     - +17.3 / +146.6 / +200.6 ps
     - +17.3 / +146.6 / +200.6 ps
   * - routed view, hold SS / TT / FF, every mode
     - +4.4 / +6.2 / -2.1 ps (2 endpoints)
     - +4.4 / +6.3 / +2.5 ps (func, bist); shift +3.5 / +5.4 / +2.5 ps
   * - routed view, shift setup at SS
     - +516.1 ps
     - +516.1 ps
   * - routed view, pins over 320 ps at SS
     - 107 (worst 649.5 ps)
     - 0 (worst 315.0 ps)
   * - flow final clock report, clk at SS
     - latest 425.7 ps, skew 255.4 ps (FF 196.3 ps)
     - latest 425.5 ps, skew 255.3 ps (FF 196.1 ps)

Weaknesses found
----------------

- The hold pass's own note said that the swapped flip-flops keep their wires. They do not:
  the incremental global route, open during the swaps, took the wires of their 30 nets, 6 clock
  leaves among them, and the hold pass's route routed them again in detail. Each leaf kept its
  layers (M2 to M4, and M5 for the one leaf that had it) and its length within 2 um. The
  comment and the report line were corrected after the run (flow/eco_hold.tcl, comments and
  one report string only), so r28's ``reports/eco_hold.txt`` still says "their wires kept".
- The SS pass put 3 slew buffers in macro channels. The plan keeps hold cells out of the
  channels and says nothing of other cells; this is listed, not changed.
- The hold pass's margin at FF is small: +2.5 ps on the routed view.

The V1 pair of the record run (r28b)
------------------------------------

r28's record run ended SIGNOFF FAIL on drc, with one V1.S.2 marker at (287.23, 59.57). The
project's check over the whole die (``make check-v1`` on the final DEF) finds that one pair
and no other: a V1 of ``clk_tile_92`` 20.6 nm corner to corner from a cut of
``clk_icg_25_5`` (ICGx8DC, SLVT). It is already in the ECO's routed database
(``route_eco.odb``, the same check on its DEF), so the ECO's last route made it, after the
clock pass had moved the three gates of such pairs on the ECO's input.

From the commit after r28 the post-route hold pass moves a cell whose own V1 cuts lie that
close to a routed V1 of its nets one site along its row, as the clock pass does, and its
route takes the cell's nets again. Run r28b is that hold pass, by hand in a scratch folder, on
r28's ECO database and extraction (SS and FF sessions at three threads, the route at six):

- ``V1 corner spacing: clk_icg_25_5 (ICGx8DC_ASAP7_75t_SL) 20.6 nm from a V1 of clk_tile_92
  at (287.208, 59.580)``; 1 of 23,045 cells with V1 cuts of their own; it moved 0.054 um;
- the same 5 buffer swaps and 6 RVT swaps as r28, 47 nets routed in detail, 0 router markers;
- check-v1 on the routed DEF: no V1 pair closer than 23 nm over the die (418,588 V1 cuts);
- the flow's routed view of it: the same figures as r28's to 0.1 ps in every mode and corner.

r28b was not taken through the final stage or a record run of ``signoff``.
