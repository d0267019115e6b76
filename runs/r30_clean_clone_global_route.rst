r30: a fresh clone of main rebuilt
==================================

Run r30 is a clean clone of commit 2ad7e82 in an empty build folder, built with ``make
global_route NUM_CORES=8 ROUTE_CORES=14`` on seven cores beside r29's record run (55 min),
then ``make route`` and ``make final`` with the same settings, beside the release run and
after it. It checks that main's flow still builds the stages of r25's clean build, from which
r29 was signed off, from committed files alone. The comparison is in runs/r30_excerpts.txt
(generator runs/r30_compare.sh).

.. list-table::
   :header-rows: 1

   * - stage
     - time (r30, 7 cores)
     - stage key against r25
     - output against r25
   * - synthesis
     - 195 s
     - equal
     - ``synth.odb`` equal byte for byte
   * - floorplan
     - 14 s
     - equal
     - ``floorplan.odb`` equal byte for byte
   * - global placement with scan stitching
     - 368 s
     - equal
     - ``global_place.odb`` equal byte for byte
   * - detailed placement
     - 224 s
     - equal
     - ``place.odb`` equal byte for byte (sha256 1d70b09a...)
   * - tree and its repair
     - 537 s
     - equal
     - ``cts.odb`` equal byte for byte
   * - global route
     - 1,995 s
     - equal
     - ``global_route.odb`` not equal byte for byte (16 bytes shorter, first difference at
       byte 765,463, in a list of object ids); its DEF (``write_def``) is equal byte for
       byte, the stage's log is equal line for line except run times, and the stage's timing
       report (``reports/global_route_timing.txt``) is equal
   * - detailed route (14 threads)
     - 2,974 s
     - differs, as its input database differs
     - ``route.odb`` of the same size, not equal byte for byte (first difference at byte
       765,205, in the same list); its DEF is equal byte for byte, and the router's log is equal
       line for line except run times (49,615 violations after the first iteration, 0 at the
       end, as in r25)
   * - ECO
     - 2,871 s
     - differs, as its input database differs
     - the four passes' reports (``reports/eco_clock.txt``, ``eco_SS.txt``, ``eco_FF.txt``,
       ``eco_shift.txt``) equal r28's; the SS pass was stopped by RSZ-0074 on ``_083063_`` and
       ran again, as in r28; ``route_eco.odb`` of the same size, not equal byte for byte
   * - hold pass
     - 1,073 s
     - differs
     - ``reports/eco_hold.txt`` equals r29's (the same swaps and the move of ``clk_icg_25_5``)
   * - final
     - 187 s
     - differs
     - ``6_final.def`` and ``6_final.v`` equal r29's byte for byte, ``6_final.spef`` equal but
       for its header; ``6_final.gds`` of the same size, its 1,206 differing bytes all in the
       time stamps of its library and structure records; ``6_final.odb`` of the same size,
       not equal byte for byte

The difference in the databases lies in the order that the database keeps, not in the
design: placement, netlist, routed wires and every count and slack in the logs agree. The
route stage's key hashes its input database, so a fresh clone's detailed route and every
stage after it are keyed apart from r25's and are built anew. They build the same design: the
final DEF, netlist and extraction of r30 equal those of r29, which r29's record run and
release run judged. No ``signoff`` run was made on r30's own folder.
