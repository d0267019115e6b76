r26: scan chains put in order by clock net after the tree (trial, to global route)
================================================================================

Run r26 is a trial of flow/scan_order.tcl (commit 91464c2, ``SCAN_ORDER=1``, then off by
default) on r25's placement: a copy of r25's build folder through the place stage, in which
``make global_route NUM_CORES=8 SCAN_ORDER=1`` found every stage to place unchanged by content
and ran the tree stage (tree, scan order, repair) and global routing again. It ran on four
cores beside r25's ECO and a CI run. It was judged at the tree stage and at global route, as
a change of the tree stage should be, and was not routed in detail: a detailed route takes
about 23 GB, which r25's ECO routes needed at the same time.

What it answers
---------------

The plan keeps hold cells out of the macro channels. r24's final database held 552 in them,
431 of which lead to scan inputs (runs/r24_hold_pass.rst). A session on r24's final
database and sign-off's FF extraction, in shift mode, traced the scan input of each of the
4,230 scan flip-flops in the channels back through its hold cells to the flip-flop that
drives it:

.. list-table::
   :header-rows: 1

   * - scan link in a channel
     - links
     - with a hold cell
     - capture clock minus launch clock at FF
   * - both flip-flops on one clock net
     - 1,738
     - 0
     - -7.0 to +9.4 ps
   * - on two clock nets
     - 2,492
     - 372
     - -33.3 to +57.3 ps (median +3.7 ps where a hold cell stands)

Over the whole block, 10,318 of the 22,618 links of the 24 chains joined flip-flops on
different clock nets, because the chains are stitched at global placement, before the tree
exists, by the angle and distance of each flip-flop from the scan ports. The hold slack of a
link without a hold cell, taken at zero skew, was 11.1 ps or more at nine links in ten, so a
link into a clock net clocked more than about 10 ps later needs a cell.

Change
------

flow/scan_order.tcl runs in the tree stage between the tree and the stage's timing repair,
when ``SCAN_ORDER=1``. Each chain keeps its flip-flops and its two end flip-flops, so the
scan ports keep their nets. Its inner flip-flops are put in order again:

- the flip-flops of one clock net follow one another, apart for the chain's way out and its
  way back, which often pass through one leaf's cluster;
- the clock nets follow their mean place in the old chain; where one is clocked more than
  10 ps later at the fast corner than the one before it, the two change places;
- within a clock net, the flip-flops follow nearest neighbour.

Each scan input is then taken to its new predecessor's output net. The 32 repeaters that drove
only scan inputs are left without a load and removed, and every chain is traced again in its
new order. Unset, the stage's inputs and commands are those of the signed-off flow, so its
key is unchanged (the expanded commands of ``make -n cts`` agree).

Three settings of the swap threshold were tried by hand at one thread on r25's tree database,
and two of them were taken through the stage's repair at three threads:

.. list-table::
   :header-rows: 1

   * - order
     - links between clock nets
     - links into a net > 10 ps later
     - scan link length (Manhattan, cell to cell)
     - hold buffers of the tree stage
     - hold cells in channels after the tree stage
   * - r25, as stitched
     - 10,318
     - 400
     - 59.2 mm
     - 3,985
     - 416
   * - clock nets, no swaps
     - 2,351
     - not counted
     - 52.4 mm
     - 2,570
     - 121
   * - clock nets, swaps over 10 ps (kept)
     - 2,336
     - 37
     - 71.6 mm
     - 2,209
     - 107
   * - clock nets, swaps over 5 ps
     - 2,326
     - not counted
     - 82.1 mm
     - not run
     - not run

A first version that kept a clock net's way out and way back as one group gave 116.3 mm at
5 ps and 165.6 mm with no swaps, because such a group's mean place falls at the chain's far
end.

Result (make, eight threads, pinned to four cores)
--------------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r25 (as stitched)
     - r26 (scan order)
   * - tree stage: hold endpoints found, hold buffers
     - 2,517, 3,985
     - 1,120, 2,209
   * - tree stage: worst hold at FF after repair
     - -46.1 ps, 70 endpoints
     - -28.1 ps, 1 endpoint (``u_axi_regs.s_axi_rdata[7]/SI``)
   * - global route: hold endpoints found, hold buffers
     - 928, 242
     - 424, 575
   * - global route: worst hold at FF after repair
     - -35.3 ps, 48 endpoints, -315.9 ps in all
     - -22.8 ps, 27 endpoints, -247.9 ps in all
   * - global route: worst setup at SS
     - 0.0 ps
     - -0.7 ps, 5 endpoints
   * - hold cells after global route, in channels
     - 5,219, 571 (476 lead to scan inputs)
     - 2,772, 192 (76 lead to scan inputs)
   * - global-route wire, overflow
     - 1,670,969 um, 0
     - 1,689,591 um, 0
   * - stage times
     - tree 665 s, global route 2,970 s (eight cores)
     - tree 1,344 s, global route 3,408 s (four cores)

The trial halves the hold cells and cuts those in the channels by two thirds, for 1.1% more
global-route wire and no overflow. Its global-route hold repair stalls as r25's does: from its
250th iteration (412 buffers) to its end (575) the total stays at -250.7 ps, with
``half_line[6].u_sram.rdata[134]/SI`` worst (r25's stays at -309.3 ps from its 470th
iteration to its end). The 27 endpoints left at FF are all scan
inputs, nine of them at -10 ps or worse, most inside the channels.

Lower threshold in the channels (tree stage only)
-------------------------------------------------

Commit 6a113f7 adds ``SCAN_ORDER_CHANNEL_SKEW``: a clock net whose flip-flops lie
mostly in a macro channel moves ahead of an earlier one from that difference, where other
clock nets keep 10 ps. At 0 ps, run by hand on r25's tree database (the scan order at one
thread, the stage's repair at three):

.. list-table::
   :header-rows: 1

   * - figure
     - r26 (10 ps everywhere)
     - r26b (0 ps in channels)
   * - links between clock nets, scan link length
     - 2,336, 71.6 mm
     - 2,304, 83.0 mm
   * - tree stage: hold endpoints found, hold buffers
     - 1,120, 2,209
     - 1,077, 2,154
   * - tree stage: worst hold at FF after repair
     - -28.1 ps, 1 endpoint
     - -28.1 ps, 1 endpoint
   * - hold cells in channels after the tree stage (leading to scan inputs)
     - 107 (53)
     - 71 (17)

r26b was not taken to global route.

Open
----

- The trial has not been routed in detail, taken through the ECO or signed off. From commit
  8dd4a0b the scan order is on by default, with 0 ps inside the channels (r26b's setting),
  because r25's post-route hold pass left a hold miss at FF on a channel scan link between
  two clock nets, where no hold cell may go (runs/r25_clean_build.rst). Main's flow
  therefore builds a new run, r27, which has not been routed; the signed-off figures stay
  r24's.
- 192 hold cells still lie in channels after global routing: 76 lead to scan inputs, 101 to
  other logic pins (A2, A, A1, B, D) and 8 to macro address inputs.
- The scan order is chosen on the tree stage's placement estimates. A session on r26's
  global-route database (FF, shift mode, global-route estimates) traced the 76 hold cells
  that lead to channel scan inputs: they stand on 68 links, each between two clock nets and
  each launched from a channel flip-flop; the capture clock is later by -6.2 to +53.8 ps, a
  median of +4.8 ps, mostly below the 10 ps at which two clock nets change places. A lower
  threshold for clock nets inside the channels is the next step to try.
- The global-route hold repair goes on adding buffers after its total slack stops improving
  (163 buffers in r26), up to its iteration limit.
