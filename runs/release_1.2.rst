Release 1.2 (run r33 with ECO 1)
================================

Release 1.2 is the block of run r33 with ECO 1: the frozen design, rebuilt from a fresh clone
of 026f43e in an empty folder, with ``active_end`` mended by ECO 1 on its routed database
(runs/r33_eco1.rst). Its record run, ``make signoff`` of a checkout of 34b27c2, ends SIGNOFF
PASS nyons_fvu_eco1. The release run was made from a checkout of d941d45, which adds only
the record run's figures (runs/signoff.csv) and the own checks' pending rows to 34b27c2 (and
the Reset section of the interface note, a document), on the same build folder, and the views
of ``make handoff`` are delivered from ECO 1's final database.

.. list-table::
   :header-rows: 1

   * - command
     - time
     - result
   * - ``make final NUM_CORES=8 ROUTE_CORES=14`` (clone of 026f43e, empty folder)
     - 3 h 42 min
     - GDS of the frozen design, its reports equal to r29's
   * - ``make signoff NUM_CORES=8 ROUTE_CORES=14 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record``
       (pulled to 34b27c2)
     - 2 h 36 min: ECO 1's stages 18 min, then ``signoff`` and ``make own-checks``
     - SIGNOFF PASS nyons_fvu_eco1, 29 checks, runs/signoff.csv written (lock N/A in that
       folder, then passed in a run of its own); own checks: check-clocks and check-channels
       fail, the other six pass
   * - ``make -j4 handoff NUM_CORES=8 ROUTE_CORES=14``
     - 20 min
     - every view read back; the nine SDC files give sign-off's slacks; the six models agree
       with the block's own port figures within 2 ps
   * - ``signoff run signoff/nyons_fvu_eco1.toml -j 12 --release --out
       build/signoff_release/nyons_fvu_eco1``, after the record run
     - 2 h 26 min (03:38 to 06:05 UTC, beside a CI run and probes)
     - SIGNOFF PASS nyons_fvu_eco1: 31 checks pass, lock among them (the locked limits beside
       the clone) and record (20 of 20 figures within 2% of runs/signoff.csv); antenna,
       rebuilt and levels have nothing to judge

Open items
----------

The release bars leave nothing open among signoff's checks. The project's own checks keep
these open items in ``signoff/pending``, which signoff does not judge:

.. list-table::
   :header-rows: 1

   * - item
     - figure (r33 with ECO 1, as r29)
     - cause
   * - check-clocks
     - clk latest 425.5 ps at SS against 350, skew 255.3 ps at SS and 207.0 ps at FF against
       80, in func, bist and shift; axi_clk 280.4 ps, met
     - the far spine stage and ribs routed partly on M4 and M5 (runs/release_1.0.rst)
   * - DR-11
     - 8 of 19 macros 15 ps ahead of their launching registers at FF; the half block's eight
       6.9 to 108.9 ps behind
     - the same late far branches
   * - check-channels
     - 571 of 5,827 hold cells in the macro channels
     - the hold repairs of the tree stage and of global routing, without the channels blocked

The other open items are in the README (Open), among them the inset's handling of the
previous frame's remaining lines between a frame's start and its arm, found by reasoning and
not driven by any bench run.
