r30: a fresh clone of main rebuilt to global routing
=====================================================

Run r30 is a clean clone of commit 2ad7e82 in an empty build folder, built with ``make
global_route NUM_CORES=8 ROUTE_CORES=14`` on seven cores beside r29's record run (55 min).
It checks that main's flow still builds the stages of r25's clean build, from which r29 was
signed off, from committed files alone. It was stopped after global routing, because a detailed
route takes about 23 GB and the record run and the release run shared the machine.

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

The difference in the global-route database lies in the order that the database keeps, not in
the design: placement, netlist and every count and slack in the log agree. The route stage's
key hashes its input database, so a fresh clone's detailed route and every stage after it
are keyed apart from r25's and are built anew. The stages after global routing
(detailed route, ECO, hold pass, final) were therefore not rebuilt from a fresh clone, and
r29's own folder is the only build of them.
