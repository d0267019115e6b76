r11: first full pass, tree to routed layout
===========================================

Flow from 0beb830 on (commits named below), RTL 5bad727, the r08 placement (main build's
place.odb), tree, repair and global route at 8 threads, detailed routing at 14
(ROUTE_CORES). Stage reports are in build/nyons_fvu/reports; excerpts in
runs/r11_excerpts.txt.

Clock tree (flow/cts.tcl at 0beb830; reports/cts_tree_clocks.txt)
-----------------------------------------------------------------

Trunk of five buffers over 322 um from the southwest pin to the core centre, an H-tree of
five levels to 32 tiles (two tiles without sinks dropped), the stock builder below each tile
driver and each of the 56 gates, gates (ICGx4 SLVT) moved to their flip-flops' centroid and
hung on their tile's driver, macros on the tile trees. Placement parasitics, clock wires as
M5, SS / FF:

- clk: earliest 339.9 / 238.2, mean 468.6 / 329.1, latest 550.9 / 394.1 ps; skew 210.9 /
  155.9 ps (requirements: insertion 350, skew 80).
- axi_clk: mean 473.7 / 448.5, latest 478.4 / 453.1 ps (limit 420).
- Macros -92 to +1 ps against their earliest launching flip-flop at FF (DR-11 wants +15).

Repair after the tree (flow/cts_repair.tcl): setup at SS to -7.6 ps (9 endpoints); hold at
FF: 2,742 endpoints, 6,047 hold buffers, 9 left at -120.5 ps (the AXI scan-input artefact
of r10). 59% utilization (57,684 um2).

Global route (flow/global_route.tcl)
------------------------------------

Three attempts on the same tree database; the routing itself is identical each time (no
overflow; 1.75 m of wire).

1. One repair buffer over the half-macro block lay beyond the legalizer's reach (DPL-0036):
   the legalizer may now move cells 80 um (02b6973).
2. Hold repair buffered the nets from macro read-data pins to their capture flip-flops,
   which DR-12 forbids; then, with those nets dont-touch, it spent over 1,400 iterations on
   their capture flip-flops without progress (WNS -146 ps at half_line[1]'s capture
   registers). A probe global route on the same database showed why: the capture gate of
   half_line[1] hangs on a tile net that also carries other gates, so the net counts as a
   leaf clock net and is routed on the signal layers; with 99 fF on it, the gate's branch
   ends at 702 ps at SS, 150 ps later than in the tree estimate, and the macro, clocked
   early, then misses hold at its own capture registers by 73 ps at FF. For this repair
   only, the capture checks are left out (30da25f); the final reports and sign-off time
   them. Its end then stopped on reset_path, which OpenROAD lacks (08b0f53 uses
   unset_path_exceptions).
3. Before repair: setup -285.8 ps, hold -146.3 ps on global-route parasitics (identical to
   attempt 2). repair_design 674 buffers on 608 nets; setup repair to +0.1 ps (373
   endpoints); hold repair with the capture checks left out: 605 endpoints, 989 buffers.
   After the stage (reports/global_route_timing.txt): setup -0.6 ps at SS (1 endpoint),
   hold -146.2 ps at SS (446 endpoints) and -112.7 ps at FF (344), mostly scan inputs and
   read data of late capture branches and the AXI scan-input artefact; 60% utilization.
   Clocks on global-route parasitics (reports/global_route_clocks.txt): clk 334.3 / 466.0 /
   702.5 ps at SS (skew 368.2), 235.4 / 324.7 / 526.8 at FF (skew 291.5); axi_clk latest
   463.7 ps at SS; macros 0 to 100 ps after their earliest launching register at FF.

   This stage ran under make, which was then stopped so that detailed routing could have its
   own thread count (ROUTE_CORES, 08b0f53); its key file was written by the stage's own key
   command from the same inputs once its database was written.

A trial (not kept) hung each gate and each macro behind a buffer of its own, fed from the
net in front of the tile driver, so that no tile net carries a gate or macro. Before repair
at global route its worst hold was -95 ps against -146, but 2,131 hold endpoints against
1,013, and setup -301.6 ps; its tree hold repair had also stopped early. It was stopped to
give detailed routing the machine; the structure is still the likely cure for the late
gated branches.

Detailed routing (flow/detail_route.tcl at a235ae5, 14 threads)
---------------------------------------------------------------

The first start stopped at once on DRT-0509 (the router no longer takes layer options; the
range comes from set_routing_layers). Then: 51,764 markers after the first pass, 7,463 after
the second, 5,666, 113, 5 and 0 after the sixth; 32 minutes, 22.9 GB peak; 1.456 m of wire
(M2 297 mm, M3 449, M4 274, M5 193, M6 185, M7 58), 1,654,495 vias; no antenna finding (the
kit has no antenna rules). 37 minutes for the stage.

Final views (flow/finish.tcl): fill, 6_final.odb/def/v, extraction with the kit's rule set,
6_final.spef, and the GDS streamed by KLayout with the kit's cell GDS (3 minutes).

Routed timing in the flow's session (reports/final_timing.txt and final_clocks.txt) is not
to be trusted: it read setup as met everywhere and clk at 175.6 / 266.6 / 332.6 ps at SS,
while check-clocks, which reads the same extraction (6_final.spef) in one session a corner,
reads clk at 299.8 to 670.1 ps at SS (skew 370.3) and 211.5 to 499.7 at FF (skew 288.2),
close to the global-route estimate. The two-corner session of flow/finish.tcl evidently
timed without the clock nets' parasitics; sign-off's timing, one corner a session, is the
reference. axi_clk by check-clocks: 353.1 to 418.6 ps at SS (limit 420), skew 65.5.

The layout picture is runs/r11_routed.png (the routed database before fill).

Sign-off (first whole run, started 10:47 on the final views)
------------------------------------------------------------

`signoff run signoff/nyons_fvu.toml -j 8 --record`. Finished when this was written:
lock, size, design, equiv (compared with scan_en and test_mode at 0), bench, placement,
coverage, mutants, grid, power (activity without cell delays; macro power from Liberty and
the limits) and crossings pass; antenna, frozen and rebuilt N/A; structure failed on
s_axi_bresp[0] and s_axi_rresp[0] (constant 0) and s_axi_awaddr/araddr[1:0] (unread), which
the interface note fixes and which are now under [[allow]]; gatesim failed 15 of 24 items
(AXI valid and ready not low in the first reset cycles from random and all-ones starts);
drc failed on 388 markers of M6.W.2 in 208 of 1,040 windows (the power grid's M6 landing
shapes near the macro block); rtl failed: 2 outputs (s_axi_bresp[1], s_axi_rresp[1]), 2,943
register next states and one macro input differ from the RTL over random cycles, with 1,219
RTL registers unpartnered, while equiv (synthesized against final) passes; cause not yet
established.

Timing reports written by then (timing/MODE/CORNER/sta.tsv): func SS setup -48.2 ps (26
endpoints, u_half_buffer.window), hold -134.3 ps (457, half_line[1] read-data capture);
bist FF setup +189.3 ps, hold -103.7 ps (413); shift SS setup +451.6 ps, hold -134.3 ps;
shift FF hold -103.7 ps (464). Output setup and hold met in all of these.

Own checks (`make own-checks`, excerpts in r11_excerpts.txt): check-scan, check-four-state,
check-capture, check-vt and check_floorplan pass on the final views; check-clocks fails
(clk 670.1 ps, skew 370.3 ps at SS; shift mode unmeasurable through held gates).

Misses are rows of signoff/pending. Next: hang each gate and macro behind a buffer of its
own so that tile nets stay non-leaf (the r11 trial), an asynchronously asserted reset for
the AXI outputs (RTL, with the failing gate-level runs as reason), the grid's M6 landing
shapes, then a run from the floorplan.

Later in the same run: parasitics, corners and ir pass (ir static, ideal supplies over the
M9 pins); electrical fails (982 pins over the slew limit at SS, worst 6.76 ns at the capture
gates' test enables, since test_mode is constant under the flow constraints and its net was
never buffered; one output at 23.5 fF against 23.04); slack fails in every mode: besides the
figures above, bist setup -195.4 ps at SS (1,661 endpoints, BIST bundle to half-macro
inputs, not repaired by the flow, whose constraints hold the BIST select) and hold -92.7 ps
at TT.

The checks that were still running when that session ended were run again on the same final
views (`--only routing,macros,lvs,clocks,sdc,constrained,exceptions,levels,goals,faults`, and
`--only bench,goals` for the goals, which read the bench's figures). lvs (metal and vias
traced to the cells' pins; the kit has no LVS deck), macros, constrained, sdc, routing and
goals (line 2,896 cycles, latency 26, BIST 2,568) pass; levels and faults are N/A (no hardened block, no [[fault]]). clocks fails on the clock
slew at TT only: 185.5 ps against 60 at half_line[0].u_sram.rdata[179] (9 of 22,648 clock
pins over), the long leaf nets of the capture trees. exceptions reported 2 of 9 exceptions
matching no path (the rst_n limits), but the SDC was edited while that run was reading it,
which moved those two lines, and its own audit lists both as covering two paths each; the
result is not taken as a finding and the check is repeated on r12.

The gate-level failures turned out to be in the bench rather than the RTL: at power-up it
judged the AXI outputs from an assumed first AXI edge, while from a random start the
divider's phase register and the gate's latch decide where that edge falls. The bench now
counts the power-up reset from the first AXI edge that follows axi_phase (d2ab39e); the
failing runs pass on both netlists (48 of 48 each), and a port enable delayed by one AXI
cycle in a scratch copy of the RTL still fails the bench at a later reset (cycle 1271) and at
power-up from starts where edge 1 is not an AXI edge. From starts where it is, such a
one-cycle fault goes unjudged at power-up, which is a known weakness of the bench.

The rtl mismatches come from synthesis, not from the layout: the flow's Yosys packed
unpacked register arrays into wider words before mapping, so 824 flip-flops carried indices
that the RTL's read spells differently (665 of them pairing by name with a different bit),
and it merged the AXI clock gate's enable register (u_clock_divider.phase_q) into
u_raster.axi_edge_next, which left every AXI-domain register's enable without a partner.
A synthesis hook (flow/synth_canonicalize.tcl, 3207cbd) maps the arrays first and keeps the
two registers apart; a trial synthesis then named all 22,648 flip-flops as the RTL's read
does, for 0.03% more area.
