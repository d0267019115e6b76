r12: gate and macro buffers, grid through M7, names kept
==========================================================

Flow from 408cc9c (RTL 5bad727 unchanged), built from synthesis in its own build folder at 8
threads, detailed routing at 14. It carries every change that r11's misses called for and
that could be made without an RTL change:

- Grid (a73ab45): M8 joins the grid through M7 straps (0.544 um, 10.8 um pitch) and M6, no
  longer through stacked vias from M5, whose M6 landing shapes were 1.54 um tall against the
  640 nm maximum. Probed on the new grid: no M6 shape over 640 nm (3,504 before).
- Names (3207cbd): a synthesis hook maps register arrays before Yosys widens them and keeps
  the AXI gate's enable register apart from its twin: 111,638 cells (35 more than r11) and
  52,401.8 um2 (0.03% more).
- Constraints (381867d): the flow leaves the BIST select free, so repair sees the BIST
  bundle's paths, and frees test_mode during electrical repair at placement so its net gets
  buffers. A first attempt that left test_mode free for timing repair too stalled at -211 ps
  at placement on reset paths through the test_mode gate, and was stopped.
- Tree (408cc9c): every clock gate and macro hangs on a BUFx6f of its own, so that tile nets
  drive buffers only and count as non-leaf clock nets (M6 and M7); gate balance moves a late
  gate's buffer up to two H-tree levels in up to three rounds; macros may take the two levels
  above the tiles.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - placement
     - WNS -59.2 ps, 11 endpoints (ideal clocks, BIST paths in view); 58%
   * - tree, estimate
     - clk SS 307.2 / 468.3 / 519.5 ps (skew 212.3), FF skew 163.9; r11: 339.9 / 468.6 / 550.9 (210.9)
   * - tree repair
     - setup -1.1 ps; hold 3,020 endpoints, worst -115.3 ps left (scan inputs of AXI registers)
   * - global route
     - no overflow (10 extra iterations; M7 resources 11% lower with the straps); setup +0.3 ps after repair, 1,227 hold buffers
   * - after global route
     - setup -21.9 ps at SS (14), hold -179.8 ps at SS (517), -125.6 ps at FF (323)
   * - detailed route
     - 0 markers after 7 passes, 29 minutes, 22.9 GB peak, 1.388 m of wire
   * - final
     - fill, views, extraction, GDS

The tree estimate did not survive global routing: clk ended at 306.4 / 463.9 / 679.8 ps at
SS (skew 373.3) and 210.5 / 324.4 / 532.1 at FF, as bad as r11. The late tail is one branch:
half_line[4]'s capture gate, whose 204 flip-flops end up to 680 ps at SS. Its path at
global route (SS)::

    349.8 ^ clk_htree_4_9_buffer/Y (BUFx16f_ASAP7_75t_SL)     8 loads, 54.8 fF
    462.3 ^ clk_gate_51_buffer/Y (BUFx6f_ASAP7_75t_SL)        42 um from the node
    484.0 ^ half_line[4].u_sram.u_capture_gate.u_icg/GCLK
    525.5 ^ clkbuf_1_1__f_half_line_4_.u_sram.capture_clk/Y
    622.0 ^ clkbuf_leaf_2_half_line_4_.u_sram.capture_clk/Y   30 loads, 39.9 fF
    679.7 ^ half_line[4].u_sram.rdata[237]$_DFF_P_/CLK        slew 176 ps

Two wires cost about 250 ps: the 42 um from the level-4 node to the gate's buffer (112 ps
with the buffer), although that net drives buffers only and is a CLOCK net, and the capture
tree's leaf net along the macro's pin edge (96 ps, then 58 ps to the far flip-flop). The
first net (clk_htree_4_9) ended with 181 of its 249 um on M2 to M5 after detailed routing,
while clk_htree_4_8, whose loads are the two tile drivers, has 54 of 55 um on M6 and M7.
One load of clk_htree_4_9, clk_gate_26_buffer, was moved 0.3 um by the legalizer during
repair at global route, which made the net one of those routed again incrementally; the
likely cause is that the incremental global route does not apply the clock layer range.
The clock tree's cells should be locked before the legalizer runs in repair. The second is a
leaf net, which by design takes the signal layers, and a cluster of 30 flip-flops spread
along a 256-bit macro edge.

A trial of a timing ECO on r11's routed database (repair on extracted parasitics read for
each corner, changed nets rerouted) repaired setup and hold as expected (setup -1,768 to
-171 ps in the flow's view, 800 hold buffers), but its detailed route of 3,508 changed nets
stood at 1.6 million violations at 20% of its first pass and 27 GB, and was stopped. The
stage was left out of the flow.

Sign-off (r12 final views)
--------------------------

`signoff run -j 10 --only size,equiv,rtl,structure,crossings,gatesim,placement,grid,power,ir,
drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions`, from a
worktree of 686f203 (flow as 408cc9c, bench with the power-up fix and the mutant tests).
routing, macros and the function group were not run again: r12 changes none of their
inputs but the layout, and routing and macros took 95 and 62 minutes on r11.

- Pass: size, structure, equiv, placement, crossings, lvs, grid, power (128.6 mW), ir,
  corners, parasitics, sdc, constrained and exceptions (so r11's two unmatched exceptions
  were indeed an artefact of the SDC edited during that run). gatesim (24 of 24), rtl and drc fail only on their pending rows, which find
  nothing any more: the bench fix, the names kept through synthesis and the grid through M7
  each cured their miss.
- slack (sta.tsv of each mode and corner): setup -23.2 ps at SS in func and bist, 6
  endpoints (u_half_buffer.window[352], launched by the late capture register
  half_line[4].u_sram.rdata[82]), total -85.3 ps; shift setup +433.9 ps. Hold -178.2
  ps at SS (528 endpoints), -141.1 ps at TT, -123.1 ps at FF in every mode, worst at
  half_line[4].u_sram.rdata[223], the read data into the late capture branch above.
- clocks: clock slew at TT 159.2 ps against 60 at 26 pins (capture registers of
  half_line[4]); port skew 97.6 ps against 47.05 ps at 2 of 461 port registers
  (u_half_buffer.u_stream.beat_data[127]) in func and bist at SS, TT and FF.
- electrical: 858 pins over the 320 ps slew limit at SS (worst 534 ps at wire70833/A,
  median 339 ps), 18 at TT, 10 at FF; no capacitance miss. r11's 6.76 ns on the test_mode
  net is gone.

Own checks (`make -k own-checks` on the r12 final views): scan (24 chains, 1,144 bits
each), four-state, capture (3,360 of 3,360), vt (SLVT 11.6% of 132,364 cells) and floorplan
(59.7%) pass; clocks fails: clk 289.0 to 659.1 ps at SS (skew 370.1), 198.1 to 516.1 at FF
(skew 318.0), axi_clk 421.3 ps at SS against 420, shift measured on every register.

Global-route trial with the tree locked (r12b)
----------------------------------------------

flow/global_route.tcl with the clock tree's cells locked through repair, run on r12's tree
database (cts.odb), global route and its repairs only. clk_htree_4_9 then routes on M6
(74.1 um) and M7 (60.4 um) alone, 134.5 um against 248.9 um before, and at global route:

.. list-table::
   :header-rows: 1

   * - global route
     - r12
     - r12b (tree locked)
   * - clk at SS (earliest / mean / latest, skew)
     - 306.4 / 463.9 / 679.8, 373.3
     - 306.4 / 458.9 / 588.1, 281.7
   * - clk skew at FF
     - 321.6
     - 232.6
   * - setup at SS
     - -21.9 ps, 14 endpoints
     - -9.3 ps, 8 endpoints
   * - hold at SS
     - -179.8 ps, 517 endpoints
     - -88.1 ps, 151 endpoints
   * - hold at FF
     - -125.6 ps, 323 endpoints
     - -117.5 ps, 78 endpoints (scan inputs of AXI registers)

The lock went into the flow; the routed block, its extraction and sign-off still come from
r12, and the next run rebuilds them with it.

Next: the capture branches. The feed from the H-tree node to each gate's buffer should be
short (a buffer at the node rather than at the gate, or the gate's buffer placed halfway),
and the capture trees along the macro edges need clusters that follow the edge. Then a
repair after detailed routing for slew and the remaining hold, as a stage of its own.
