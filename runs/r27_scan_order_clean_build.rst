r27: a clean build with the scan order on, stopped after global routing
=======================================================================

Run r27 is a clean clone of commit 8dd4a0b, in which the tree stage puts the scan chains in
order by clock net (flow/scan_order.tcl, ``SCAN_ORDER=1``, 10 ps, 0 ps inside the macro
channels), built in an empty build folder with ``make final NUM_CORES=8 ROUTE_CORES=14``. The
first session ended while it was in global routing; ``make route NUM_CORES=8 ROUTE_CORES=14``
in the next session found every stage to the tree unchanged by content and ran global routing
again. It was stopped in detailed routing, after the figures below, and was not routed.

Figures
-------

Read from the clone's logs and reports (``logs/cts_repair.log``, ``logs/global_route.log``,
``reports/scan_order.txt``, ``reports/global_route_timing.txt``), and from a session on its
global-route database with global-route parasitics in func mode at FF (the probe that lists
every hold endpoint under 0 ps with its startpoint).

.. list-table::
   :header-rows: 1

   * - figure
     - r25 (scan order off)
     - r27 (scan order on)
   * - placement (sha256 of the placed database)
     - 1d70b09a...
     - 1d70b09a... (equal)
   * - scan links between clock nets, after the tree
     - 10,318 of 22,618
     - 2,304 of 22,618 (scan links 59.2 mm before, 83.0 mm after)
   * - hold buffers of the tree stage's repair
     - 3,985
     - 2,154
   * - global routing, time
     - 2,970 s
     - 4,227 s
   * - global routing's slew repair
     - 709 buffers in 676 nets
     - 1,085 buffers in 881 nets
   * - global routing's hold repair
     - 242 buffers
     - 451 buffers, worst slack unchanged at -57.174 ps from its first to its last iteration
   * - after global routing, setup at SS
     - met
     - -5.8 ps, 6 endpoints
   * - after global routing, hold at FF
     - -35.3 ps, 48 endpoints, -315.9 ps total
     - -57.4 ps, 98 endpoints, -1,673.1 ps total (36 of the 97 func-mode endpoints are scan
       inputs, most of the others data inputs of ``u_half_buffer.g_macro[4]`` and
       ``upscaler_half``)

Diagnosis
---------

The worst endpoint, ``half_line[0].u_sram.rdata[170]/SI`` (-57.4 ps), is driven by its chain
neighbour ``half_line[0].u_sram.rdata[184]`` through one hold buffer. The launching register
is clocked at 206.2 ps (``clk_icg_54_3``), the capturing one at 337.2 ps (``clk_icg_54_13``,
behind ``clk_spine_4_buffer`` at 81.4 ps and ``clk_tile_127_buffer`` at 72.8 ps, driving
37.1 fF). The scan order judged the two clock nets on the tree stage's arrivals, which put
them within its threshold; on global routing's the capturing net is 131 ps later. The order
is therefore only as good as the tree stage's clock arrivals, and with the channel threshold
at 0 ps it joined more registers across such nets inside the channels, where the hold repair
may add no cell, than the placement's order did.

Decision
--------

The scan order is off by default again from commit 2a9a75c (``SCAN_ORDER ?=``), so that
main's flow builds r25's stages up to the ECO, each of them unchanged by content. The stage
stays in the flow for a later trial that orders by the arrivals of global routing, or that
leaves the channels alone. r27's build folder was not kept as a result, and no other document
cites its figures.
