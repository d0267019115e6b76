Release 1.1 (run r29)
=====================

Release 1.1 is the block of run r29, signed off by its record run (SIGNOFF PASS, checkout of
commit 2ad7e82). The release run was made from a checkout of commit 1a2d9ea, which adds only
r29's figures (runs/signoff.csv) and records to 2ad7e82, and the views of ``make handoff`` are
delivered from r29's final database.

Build
-----

r29 is r25's build folder. r25 is a clean clone of e000f31 built in an empty folder
(runs/r25_clean_build.rst). The folder was later pulled forward, and each stage ran again
only where its inputs changed by content: the ECO at 1efcbdf (r28, runs/r28_eco_rerun.rst),
the post-route hold pass and the final stage at d9ffb15 (r29,
runs/r29_clean_build_signoff.rst). A fresh clone of 2ad7e82 in an empty folder (r30,
runs/r30_clean_clone_global_route.rst) rebuilt the stages through the tree byte for byte,
and the later stages, which it keys apart because its global-route database differs from
r25's in the order of one internal list, to the same design: its final DEF and netlist equal
r29's byte for byte and its extraction equals r29's but for the header.

.. list-table::
   :header-rows: 1

   * - command
     - time
     - result
   * - ``make final NUM_CORES=8 ROUTE_CORES=14`` (hold pass and final stage)
     - 1,036 s and 182 s
     - GDS, no router marker, no V1 pair under 23 nm over the die (check-v1)
   * - ``make signoff NUM_CORES=8 ROUTE_CORES=14 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``
     - 1 h 36 min for ``signoff``, then ``make own-checks``
     - SIGNOFF PASS, runs/signoff.csv written; own checks: check-clocks fails, the other six
       pass
   * - ``make -j2 handoff NUM_CORES=8 ROUTE_CORES=14``, beside the record run
     - about 10 min
     - every view read back; the func and bist models agree within 0.1 ps, and the six models
       agree with the block's own port figures within 2 ps
   * - ``signoff run signoff/nyons_fvu.toml -j 8 --release --out build/signoff_release/nyons_fvu``,
       after the record run
     - 1 h 38 min
     - SIGNOFF PASS: 30 checks pass (record: 20 of 20 figures within 2% of runs/signoff.csv);
       frozen, antenna, rebuilt and levels have nothing to judge

Open items
----------

The release bars leave nothing open among signoff's checks. The project's own checks keep
these open items in ``signoff/pending``, which signoff does not judge:

.. list-table::
   :header-rows: 1

   * - item
     - figure (r29)
     - cause
   * - check-clocks
     - clk latest 425.5 ps at SS against 350, skew 255.3 ps at SS and 207.0 ps at FF against
       80, in func, bist and shift; axi_clk 280.3 ps, met
     - the far spine stage and ribs routed partly on M4 and M5 (runs/release_1.0.rst)
   * - DR-11
     - 8 of 19 macros 15 ps ahead of their launching registers at FF; the half block's eight
       6.9 to 108.9 ps behind
     - the same late far branches

The plan's rule that hold cells stay out of the macro channels is not met: 571 of r29's 5,827
hold cells lie in channels, from the hold repairs of the tree stage and of global routing.
