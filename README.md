# Nyons-FVU

Nyons-FVU is the foveated upsampler of one eye of a headset display SoC. It rebuilds a
2,880 x 2,880 frame at 90 Hz from three rendered layers (a quarter-resolution full field, a
half-resolution layer around the gaze and a full-resolution inset), warps the periphery by a
256-entry radial table, upscales it with two edge-directed upscalers and blends the layers with
feathered seams, one 30-bit pixel per cycle of the 1.0625 GHz core clock. It is one flat ASAP7
block with 19 SRAM macros, memory BIST and full scan, configured over AXI4-Lite at half the core
clock.

![Routed block, run r34 with ECO 1 and ECO 2](runs/r34_routed.png)

The specification is in `doc/`: the plan (function, pipeline, memories, clocks, floorplan),
the interface note (ports, registers, frame timing, reset, ordering rules) and the design
review table. The integration note, the test note and the pin table are for the SoC team that
receives the block.

## Status

`signoff` signs off the block with ECO 1 and ECO 2 on run r34 (runs/r34_eco2.rst). Its record
run, `make signoff NUM_CORES=8 ROUTE_CORES=14 SIGNOFF_JOBS=11 SIGNOFF_ARGS=--record` of a
checkout of 74d883e, ends SIGNOFF PASS nyons_fvu_eco2 with 30 checks passing (lock among
them, with the locked limits beside the clone) and antenna, rebuilt, levels and record with
nothing to judge, and runs/signoff.csv holds its figures. r34 is a fresh clone
of f75cca6 built in an empty folder on a new build machine through the GDS and ECO 1, with
ECO 1's edit report and routed timing equal to r33's, and then pulled forward to 74d883e,
where ECO 2 ran on ECO 1's routed database. ECO 2 copies the fan-in cone of `inset_last_row`
from the patched RTL's synthesis, removes the old cone's 70 cells and routes 222 nets again
with no violation; sign-off's frozen check finds no other change to ports, pins, outline,
clock tree or placement.

ECO 1 alone is r33's (`signoff/nyons_fvu_eco1.toml`, runs/r33_eco1.rst): its record run of
34b27c2 and its release run of d941d45 (release 1.2) end SIGNOFF PASS nyons_fvu_eco1.
The frozen design without the ECO is r29's (`signoff/nyons_fvu.toml`): its record run of
2ad7e82 and the release run of 1a2d9ea (release 1.1) end SIGNOFF PASS, a fresh clone rebuilt
its final DEF and netlist byte for byte (r30, runs/r30_clean_clone_global_route.rst), and
one `make signoff` of a fresh clone of 11bd07d rebuilt every database equal to r29's and
signed it off (r31, runs/r31_fresh_clone_signoff.rst). r33's rebuild of 026f43e gives r29's
reports and routed timing figure for figure.

Two clock targets of the requirements are still missed, and the project's own checks judge
them, not `signoff`: clock insertion and skew (check-clocks) and DR-11's macro clock lead.
Each had three tree designs, and each stands in `signoff/pending` with its best figure and
cause. The macro channels also still hold 571 hold cells, which goes against the plan. The
project's check-channels fails on them, and after three attempts (r22, r26 and r27, r32) the
miss stands in `signoff/pending` with its figure and causes. ECO 1 and ECO 2 change none of the
three.

Release 1.2 is r33 with ECO 1, whose release run from a checkout of d941d45 ends SIGNOFF
PASS nyons_fvu_eco1 with 31 checks, lock and record (20 of 20) among them (see Release).
ECO 2 has had its record run but no release run, so it is in no release yet.
Release 1.1 is r29, from commit 1a2d9ea, and release 1.0 is commit 0cb10d7, built as run r20
from a clean checkout (runs/release_1.0.rst).
The RTL is complete at full size and frozen, and ECO 1 and ECO 2 are its changes (see RTL
freeze).

Closed:

- RTL of every unit at full size, DIRECTIONS 4, all 19 macros with the plan's instance names.
- Self-checking testbench with a bit-exact reference model: twelve runs, every output cycle
  compared, DR-1 to DR-9 and R2-1 to R2-5 covered (see the design review table). With ECO 1's
  testbench change the table run also drives TABLE_WINDOW 0 after a one-line frame and the
  reverse, and fails on the frozen RTL. With ECO 2's the underrun run also drives two frame
  pairs in which the previous frame's inset tail must be taken before the next line-0 probe,
  with every pixel compared and no underrun bit allowed, and fails on ECO 1's RTL (775 errors,
  768 wrong pixels and `underrun_inset` in the pair with the gaze below both frames).
- Sign-off of ECO 2 on r34 (record run, SIGNOFF PASS nyons_fvu_eco2): lock, size,
  structure, design, equiv (6 of 6), bench (15 of 15), coverage, crossings, frozen (7 of 7),
  placement, grid, rtl (6 of 6), gatesim (24 of 24), mutants, lvs, macros, drc, parasitics,
  electrical (19 of 19), slack (54 of 54), corners, power, ir, exceptions, constrained,
  clocks (21 of 21), sdc (32 of 32), routing, goals (7 of 7) and faults (9 of 9) pass. antenna is N/A because
  the kit's technology LEF has no antenna rules, and rebuilt because nothing is listed. ECO 1
  alone was signed off on r33 (record and release runs, SIGNOFF PASS nyons_fvu_eco1).
- Equivalence with `test_mode` compared: ECO 1's and ECO 2's configurations hold only `scan_en`
  at 0, so equiv and rtl compare the synchronized resets' and clock gates' `test_mode` terms
  too (both pass for ECO 2 on r34; the counts stand in the run's report, which is written at
  its end; ECO 1 on r33: 22,648 of 22,648 registers' next states, clocks and resets equal to
  the ECO's synthesized netlist, 24,168 next states and 22,991 clocks and resets equal to the
  patched RTL). The
  frozen design's configuration holds only `scan_en` too, and its equiv and rtl pass that way
  on r33's frozen final views (runs/r33_eco1.rst); r29's record and release runs held
  `test_mode` at 0 as well.
- ECO 2's frozen check (r34): no change to ports, pins, pin order, outline, clock tree or
  other placement against ECO 1's routed database beyond the 70 removed cells that the
  configuration lists (7 of 7), and its goals pass: 70 removed (at most 70), none moved or
  resized. ECO 1's on r33: 32 removed (at most 32),
  none moved or resized.
- Hold (signoff, r34 with ECO 2): +3.8 ps at SS, +6.2 ps at TT and +2.5 ps at FF in func and
  bist (`u_half_buffer.g_macro[2].word_y[158]/SI` at FF, a scan input), shift +3.8 / +6.4 /
  +2.5 ps (the routed view, one session a mode and corner, equal to the hand-off's
  read-backs; signoff slack passes 54 of 54). The SS figure is the input
  `half_data[40]` into its stream register, as on r33 (+6.1 ps) and on the frozen design
  (+4.4 ps): the register that the input budget counts from moves with each route, and its
  clock arrival with it (301.6 ps on r33, 299.3 ps on r34).
- Setup in func and bist at SS (signoff, r34 with ECO 2): +17.3 ps in both modes
  (`u_half_buffer.window[332]` to `upscaler_half.gradient_x[3][8]`); +146.3 ps at TT and
  +200.3 ps at FF; shift +516.4 ps. The ECO's clock pass swaps cells of near-critical paths to
  SLVT by odb on the routed parasitics, because repair_timing's own swaps had timed their
  nets on global-route estimates, about 27 ps short of the routed figure
  (runs/r21_eco_clock_pass.rst).
- Electrical (signoff, r34 with ECO 2): no pin over 320 ps in any mode or corner (19 of 19),
  worst 315.0 ps at SS in the routed view.
- Clocks (signoff, r33 with ECO 1; r34's clocks check had not ended): port skew 38.2 ps at
  worst (FF; 36.9 ps at SS, 37.6 ps at TT) against 47.05 ps, and clock slew at TT 49.8 ps at
  worst, no register clock pin over
  60 ps. The ECO's clock pass splits the leaves over the slew target and gives the late port
  registers leaves on earlier tile nets.
- DRC (signoff, r34 with ECO 2): no marker in the windows that the deck drew. The project's
  check of V1 corner spacing over the whole die (`make check-v1`, flow/check_v1.py) finds no
  pair closer than 23 nm among the 419,250 routed V1 cuts of the final DEF.
- The project's checks on ECO 2's final views (the targets of `make own-checks`, run by
  `make signoff` after the record run): scan shift through all 24 chains (943 to 944
  flip-flops, 1,144 bits each), four-state reset run, 3,360 of 3,360 read-data pins straight
  to their capture registers (DR-12), SLVT 12.81% of 134,369 cells, outline, pins, keep-outs
  and chains as planned (utilization 59.9%), and no V1 pair closer than 23 nm over the die
  (check-v1): all pass. check-clocks and check-channels fail (below).
- axi_clk insertion within 420 ps at SS (check-clocks): 280.5 ps at SS (r34 with ECO 2).
- Worst functional path into a macro input, func at SS: +227.4 ps, from
  `u_quarter_buffer.mem_wdata[111]` through the BIST multiplexer to `wd_in[111]` of
  `quarter_line[7]` (runs/r29_macro_inputs.tcl, a probe with the routed view's commands, on
  ECO 2's final database and extraction, as on r33's and r29's). Hold at the macro inputs:
  +69.1 ps at SS and +5.8 ps at FF, same probe.
- Global route with no overflow, detailed route with no marker, every ECO route, the hold
  pass's route and the routes of ECO 1 and ECO 2 with no marker, each in one attempt (r34). Nets that stop a
  route with DRT-1231 are rerouted from the first attempt and carried to the later routes.
- Global-route convergence: the spine and ribs' double width kept r13's global route from
  converging; at single width the same database converges in 12 iterations
  (runs/r16_single_width_clock.rst).
- Hand-off of ECO 2 (`make -j4 handoff` on r34 with ECO 2's final views, runs/r34_eco2.rst):
  GDS, LEF abstract, Liberty at SS, TT and FF for func and bist, netlists, SPEF, standalone
  SDC for each mode and corner, pin table and chain files, each read back in its tool. Each
  of the nine SDC files gives sign-off's worst slacks in its mode at its corner (func and
  bist +17.3 / +3.8 ps at SS, +146.3 / +6.2 at TT, +200.3 / +2.5 at FF; shift +516.4 / +3.8,
  +615.4 / +6.4, +667.5 / +2.5). The timing sessions read run-time copies of the kit's SEQ
  Liberty without the ICG arcs' `when` condition, as sign-off does, so the gated registers
  are clocked in shift. The six models agree with the block's own port figures within 2 ps.
- Three clock-tree designs, each with its budget and measured result: r12's trunk and H-tree
  (runs/r12), the spine of r13 to r34 (runs/r13_tree_trials.rst, runs/r16_routed.rst) and a
  wire-balanced trunk and H-tree (runs/r17_balanced_tree.rst, tree stage only). None reaches
  350 ps, and the spine is kept.
- Size: the requirements' estimate of 50,000 cells is corrected by trial synthesis to about
  112,000 (limit 224,000).
- Mutants (ECO 2's copies, r34's record run, as on ECO 1's): 28 of 30 and 17 of 20. The five survivors (17, 22, 96, 102, 107)
  change no port in any cycle of func or bist, as the design review argues for each (section
  Mutant survivors), so no bench run can catch them. Survivor 17 acts only with `test_mode`
  high, where the scan shift check shifts through the gate's registers on the final netlist;
  that check was not run with the mutant planted.

Open (the misses of the project's own checks stand in `signoff/pending` with their figures and
causes):

- Hold cells in the macro channels (check-channels): the plan keeps hold cells out of the
  channels, but the hold repairs of the tree stage and of global routing place them without
  the channels blocked. check-channels on ECO 2's final database (r34) counts 571 of its 5,827
  hold cells in channels, as on r29 (all from the tree and global-route repairs; the ECO
  stage's hold cells stay out, and the post-route hold pass swaps cells in place). 470 lead to scan inputs, 10 to a
  scan input and a logic input, 82 to logic inputs and 9 to macro address inputs; on r25's
  global-route database every one of them is driven from a flip-flop in its own channel, so
  moving a cell towards its driver cannot take it out. Three attempts, each with its record:
  - r22: hard blockages over the channels in the ECO's FF pass found no legal site within
    80 um for two of 446 hold cells (DPL-0036), so the ECO leaves channel endpoints out.
  - r26 and r27: every chain put in order by clock net once the tree is built
    (`SCAN_ORDER=1`, flow/scan_order.tcl). The channels' hold cells after global routing fell
    to 192 (r26), but in the clean build r27 hold at FF after global routing was -57.4 ps at
    98 endpoints (r25: -35.3 ps at 48): the order was judged on the tree stage's clock
    arrivals, and global routing clocked one capture gate 131 ps after its neighbour.
  - r32 (runs/r32_channel_scan_order.rst): only the chain runs inside each channel put in
    order, by clock net from the latest arrival to the earliest, on the clock arrivals of a
    global route of the tree database (`SCAN_ORDER=channel`, flow/scan_order_arrivals.tcl).
    After global routing 169 hold cells lie in channels (scan inputs 480 to 57), but the
    logic-input ones grow from 82 to 102, most of them on the address paths into the half
    macros, and hold at FF is -52.3 ps at 133 endpoints and setup at SS -18.5 ps at 9. The
    worst endpoints lie outside the channels on links that the order left alone: two padding
    nets of the tree (`clk_pad_276`, `clk_pad_298`) left M6 and M7 for M3 to M5 in r32's global
    route, and the half macros are clocked up to 17.3 ps later at FF. A preview taken on at
    eight routing threads (not main's fourteen) through the ECO left 10 channel endpoints
    with their driver in a channel (r29: 41), but at -9.81 ps of hold at FF, beyond the
    post-route hold pass's reach.
  Both scan orders stay off by default, so main's flow builds r29's design and ECO 1 on it. What remains is
  the half block's macro clock lead (DR-11, pending), which the address holds need, and the
  global router's choice of layers for the tree's nets.
- Clock insertion and skew (check-clocks on ECO 2's final extraction, r34, as on r33 and r29): clk
  latest 425.5 ps at SS against 350, skew 255.3 ps at SS and 207.0 ps at FF against 80, in
  func and bist, and scan_clk the same in shift (r24: 440.3 ps, 269.5 and 222.0 ps); axi_clk
  280.5 ps at SS, within 420. In the flow's global
  route `clk_spine_4` leaves its row over `half_line[5]` and `half_line[6]`, where the half
  macros' read data crowd M6, for a detour of about 100 um partly on M5, and the far ribs
  `clk_rib_38` and `clk_rib_39` keep 41 to 46 um on M4 and M5; routed alone, the spine net stays
  on M6 and M7 (runs/release_1.0.rst).
- DR-11: 8 of 19 macros are 15 ps ahead of their launching registers at FF in r34 with
  ECO 2, as in r33 and r29 (the flow's final clock report); the half block's eight macros are 6.9 to 108.9 ps behind, and
  quarter_line[4] to [6] 10.6 to 14.4 ps ahead (r24: 9 of 19).
- The ECO stage touches about 1,290 nets in r28, r29, r33 and r34 (89 in its clock pass, 12
  in its SS pass, 1,137 in its FF pass, 50 in its shift pass), the hold pass 47 more, ECO 1
  292 and ECO 2 222. That is more than the tens
  to hundreds that an ECO should touch. Of the stage's stop-checks, the ones listed in
  runs/eco_check_faults.rst were seen to fail on planted or real inputs. These have not been,
  because their inputs cannot be planted without editing the scripts or the kit:
  - the ECO passes' checks for a changed clock net outside the clock pass's list and for new
    hold cells in a channel, and the leaf split's empty group;
  - a net that stops repair again after being set dont_touch (flow/eco.mk's stop after five
    sessions of one pass was seen to fail on a stand-in for OpenROAD,
    tests/faults/eco_sessions.mk);
  - the hold pass's stops on no channel, on unequal widths, on a missing master (the RVT
    variant of a flip-flop among them), on a wider cell in a channel and on global-route
    overflow.
- Hold at FF is met by +2.5 ps (signoff and the routed view, r34 with ECO 2). The post-route hold pass brings every
  endpoint within 2 ps of a miss to 5 ps or more, by swapping its hold buffer for a delay cell
  or, where the path has none, its launching flip-flop to RVT; endpoints between 2 and 5 ps
  are left as they are. Any later change to the route must be timed again at FF.
- The hold pass's RVT swap keeps each flip-flop in place, but its nets are routed again: the
  incremental global route, open during the swaps, takes their wires. In r28 that was 30 nets
  of 6 flip-flops, 6 clock leaves among them; each leaf kept its layers and its length within
  2 um (runs/r28_eco_rerun.rst). Ending that global route before the RVT swaps would keep the
  wires; this is not done.
- The SS pass of r28 (r29's ECO) put 3 slew buffers in macro channels (none is a hold cell; the plan's
  rule is for hold cells).
- Each detailed route of the ECO and its hold pass in r25 needed two or three attempts, as
  DRT-1231 named the scan-enable pins of capture registers
  (`half_line[3].u_sram.rdata[102]/SE`, `half_line[0].u_sram.rdata[28]/SE`). From 94efe1c those
  nets are rerouted from the first attempt, and a net that stops a route is carried to the
  later ones; in r28 every route ended in one attempt, and the ECO took 84 minutes (r25: 108).
- Release 1.1's hand-off has one standalone SDC a mode, written at SS: read at TT and FF its
  func file gives hold -4.0 and -10.1 ps at `u_quarter_buffer.u_stream.beat_data[3]/SI`, and
  its shift file -6.5 ps at SS, with the kit's SEQ Liberty leaving the gated registers
  unclocked in shift. Main's hand-off writes a file for each mode and corner (see Closed);
  release 1.1 itself is not renewed. A SoC that times shift in OpenSTA with the kit's SEQ
  files as shipped leaves the 9,905 gated registers untimed; the integration note says how to
  read them.
- The flow's sessions in shift mode (the ECO's shift pass and the shift sessions of `make
  timing-view`) read the kit's SEQ Liberty as shipped, so the 9,905 registers behind clock
  gates have no clock there, as the hand-off's trace showed (runs/r29_handoff_corners.rst),
  and the shift pass repairs hold only at the other registers. The flow's own mode, which
  holds `test_mode` at 0 and leaves `scan_en` free, clocks them, and sign-off times all of
  them in shift (hold +3.8 ps at SS, +2.5 ps at FF, r34 with ECO 2). Reading the copies in the ECO would
  change its stage's key; it is not done.
- The read data of `half_line[0]` and `half_line[1]` cross `half_line[0]` on M6 because about
  200 of each macro's 256 capture registers are placed west of it; this is where global routing
  is most crowded.
- ECO 1's edit report (`reports/eco1.txt`) says that every input of the copied cone goes
  through a cell of its own. That holds for its 83 register outputs; its one port input,
  `test_mode`, is read straight from the port's net.
- ECO 2's test checks that the previous frame's inset tail ends before the next line-0 probe,
  not that it runs at the DMA's rate: in its first pair the tail ends 20,606 cycles early, so
  a slower tail that still ends in time would pass. That pair's blanks are longer than in the
  case as first found (158 and 1,040 lines for 88 and 331), because with the shorter ones the
  half layer underruns on the mended RTL as well, outside the interface note's frame timing.
- ECO 2 makes the underrun run 1,712,262 cycles long (78,408 before), and the bench's runs
  take about 57 s together where signoff asks for under 40 s (77 to 103 s already before ECO 2
  on this machine); gatesim and mutants repeat them.
- The bench cannot see whether core edge 1 clocks the AXI domain at power-up, so a fault that
  delays the AXI port enable by one AXI cycle goes unjudged at power-up from starts where it
  does; later resets catch it.

## RTL freeze

The RTL is frozen at commit 5bad727, with the die at 398.304 x 250.56 um (99,799 um2) and the
core at 393.984 x 246.24 um (97,015 um2), which gives 54.0% starting utilization (cells of the
synthesized netlist and macros over the core) at 1.6:1. From here an RTL change needs a reason
from a report, a review or a failing test. Coverage stands at 99.85% of lines and 99.76% of
branches, above the 90% bar, with no exclusion.

Changes after the freeze are ECOs in `eco/`, each with its RTL and testbench changes as
patches that make applies to copies of `rtl/`, `tb/` and `model/`, a script on the frozen
design's routed database and a sign-off configuration of its own at the same limits:

- ECO 1 (`eco/eco1`, `signoff/nyons_fvu_eco1.toml`): `active_end` takes the new frame's
  V_ACTIVE - 1 at the frame's start edge, because with TABLE_WINDOW 0 the line-0 probe reads
  it in cycle 0 of the frame to flag the frame's last line. The other frame constants first
  act in cycle 1 or later. The copies are synthesized as the ECO's reference
  netlist (`make eco1-synth`); `eco/eco1/cone.py` writes the fan-in cone of `active_end` from
  it, and `eco/eco1/eco.tcl` copies that cone into the routed database after the hold pass in
  SLVT, reading the same registers and ports, removes the old cone, legalizes the copy with
  every other cell locked and routes the changed nets again (`make eco1`). The testbench
  change (`eco/eco1/tb.patch`) adds TABLE_WINDOW 0 frames after a one-line frame and the
  reverse to the table run, which fails on the frozen RTL.
- ECO 2 (`eco/eco2`, `signoff/nyons_fvu_eco2.toml`), on ECO 1's copies and routed database:
  `inset_last_row` takes the new frame's value at the inset's arm, together with the inset's
  fill row. Until the arm the inset stream still serves the previous frame's remaining lines,
  and against the new frame's last row a line above the previous frame's last row was
  neither dropped nor written, so the stream waited for the arm and, with the gaze below the
  previous frame, the next frame's first inset lines came late. `eco/eco2/cone.py` writes the
  fan-in cone of `inset_last_row` from the copies' synthesis (`make eco2-synth`), and
  `eco/eco2/eco.tcl` copies it into ECO 1's routed database in SLVT, removes the old cone and
  routes the changed nets again (`make eco2`). The testbench change (`eco/eco2/tb.patch`)
  adds two frame pairs to the underrun run, which fails on ECO 1's RTL (runs/r34_eco2.rst).

## Targets and results

Figures from RTL commit 5bad727 with ECO 1 and ECO 2. Routed figures are from run r34 with
ECO 2 (the record run of 74d883e, SIGNOFF PASS nyons_fvu_eco2), by `signoff` on its final views and by the
project's own checks on the same views, unless the row names another source. ECO 1 alone
(r33) and the frozen design (r29, r31) gave the same figures within 2.3 ps (runs/r34_eco2.rst,
runs/r33_eco1.rst). Timing is at SS, TT and
FF with 5% OCV and 28 ps setup uncertainty, on extracted parasitics and the macros'
typical-only views.

| target | limit | result | source |
|---|---|---|---|
| core clock, func | 941 ps | met, WNS +17.3 ps at SS (signoff, routed) | r34 with ECO 2 |
| core clock, bist | 941 ps | met, WNS +17.3 ps at SS (signoff, routed) | r34 with ECO 2 |
| scan shift | 10 ns | setup met, +516.4 ps at SS (signoff, routed); hold: see hold | r34 with ECO 2 |
| AXI clock | 1,882 ps, derived from clk | met inside the func and bist figures above | r34 with ECO 2 |
| hold | 10 ps uncertainty, every corner | +3.8 ps at SS, +6.2 ps at TT, +2.5 ps at FF in func and bist; shift +3.8 / +6.4 / +2.5 ps; output hold met in every mode (signoff slack 54 of 54, routed) | r34 with ECO 2 |
| worst functional path into a macro input | met with the BIST multiplexers in place | +227.4 ps at SS, `wd_in[111]` of `quarter_line[7]`; hold +69.1 ps at SS, +5.8 ps at FF | probe with the routed view's commands, r34 with ECO 2 (r33 and r29 the same) |
| port budgets, drivers, loads | limits file | signoff sdc: 32 of 32; port skew 38.2 ps at FF against 47.05 ps, 0 of 461 port registers over | r33 with ECO 1 |
| line time | <= 2,900 cycles | 2,896 | bench, workload run |
| pixel latency | <= 28 cycles | 26 | bench, workload run |
| BIST | < 12,000 cycles, pass/fail per macro | 2,568, all 19 pass, every injected fault found | bench, bist run |
| SLVT share | <= 28% of cells | 12.81% (17,212 of 134,369) on the final netlist | check-vt, r34 with ECO 2 |
| starting utilization | 54%, 1.6:1 | 54.0%, 393.984 x 246.24 um | r06 synthesis and floorplan |
| final utilization | | 59.9% (cells, taps and macros over the core, fill left out) | check_floorplan, r34 with ECO 2 |
| read data to capture register | no cell between | 3,360 of 3,360 pins direct on the final netlist | check-capture, r34 with ECO 2 |
| scan | 24 chains within 5% | 24 chains of 943 to 944 flip-flops, each shifts 1,144 bits, final netlist | check_floorplan and check-scan, r34 with ECO 2 |
| clock insertion | <= 350 ps (420 ps axi_clk) | 425.5 ps (280.5 ps) at SS, routed | check-clocks, r34 with ECO 2 |
| clock skew | <= 80 ps, SRAM pins counted | 255.3 ps at SS, 207.0 ps at FF, routed | check-clocks, r34 with ECO 2 |
| clock slew | <= 60 ps at TT | 49.8 ps, none of 22,648 clock pins over | signoff clocks, r33 with ECO 1 |
| hold cells in macro channels | none (the plan, Floorplan) | 571 of 5,827 | check-channels on the final database, r34 with ECO 2 |
| macro clock offset (DR-11) | >= 15 ps ahead at FF | 8 of 19 meet it; the half block's macros 6.9 to 108.9 ps behind | the flow's final clock report, r34 with ECO 2 |
| data slew | <= 320 ps | none over, worst 315.0 ps at SS | signoff electrical and the routed view, r34 with ECO 2 |
| routing | no overflow, then no violation | no overflow; no router marker; signoff drc and routing pass; no V1 pair under 23 nm over the whole die (check-v1) | r34 with ECO 2 |
| static IR drop | <= 3% per rail | 0.91% on VDD and on VSS (static, ideal supplies on the M9 pins) | signoff ir, r34 with ECO 2 |
| power | | 129.0 mW on the workload run (r33: 92.2 mW of it the macros, assumed; clock 15.4 mW, leakage 2.9 mW) | signoff power, r34 with ECO 2 (total; the parts are r33's) |
| size | estimate 50,000 cells, corrected by trial synthesis to about 112,000 (limit 224,000) | 111,924 at DIRECTIONS 4 (ECO 2's synthesis; 111,809 ECO 1's, 111,619 frozen) | signoff size, r34 with ECO 2 |
| coverage | 90% lines and branches | passes (99.85% lines, 99.76% branches on ECO 1's copies) | signoff coverage, r34 with ECO 2 (figures r33) |
| mutants | 85% of 30, 70% of 20 control | 28 of 30, 17 of 20; survivors 17, 22, 96, 102 and 107 change no port in func or bist (design review) | signoff mutants, r34 with ECO 2 |
| ECO 1 | at most 32 cells removed, none moved or resized | 32 removed, 0 moved, 0 resized; ports, pins, outline and clock tree unchanged | signoff goals and frozen, r33 with ECO 1 |
| ECO 2 | at most 70 cells removed, none moved or resized | 70 removed, 0 moved, 0 resized | signoff goals and frozen, r34 with ECO 2 |

## Test command

```
make ci
```

`make ci` makes the patched copies of ECO 1 and ECO 2 (`make eco2-sources`) and runs `signoff run
signoff/nyons_fvu_eco2.toml --only lock,design,bench,coverage,mutants` on them beside the flow from synthesis through global placement with its checks (no unconstrained
endpoint, no constraint that matches nothing, legal macros, connected supplies), then
detailed placement, the floorplan and scan check (`flow/check_floorplan.tcl`), the netlist
checks (`make check-capture check-vt check-four-state`), the V1 check on its stand-in DEF,
check-channels on its stand-in (`make check-channels-stand-in`: the placed database with one
hold cell outside the channels) and
`signoff run --early` on the placed database.
`.ci/run` installs what it needs and calls it; a clean clone of 83c3d3a, with ECO 2's copies,
ran it green with an empty HOME in 28 minutes, pinned to four cores beside the flow (clones of
4d8a2ac and d941d45, with ECO 1's copies, in 32 minutes each; earlier clones of 907f41f,
4f61ccb and 3999dfe, before ECO 1, in 21 to 23 minutes). The whole flow through detailed placement is `make place`; `make
final` goes on through the tree (`SCAN_ORDER=1` adds the trial stage that puts the scan
chains in order by clock net once it is built, flow/scan_order.tcl, and `SCAN_ORDER=channel`
orders only the runs inside the macro channels, on global-route arrivals; both off by
default), global
and detailed routing, the
post-route ECO stage
(`flow/eco.mk`: a clock pass that swaps cells on near-critical paths to SLVT on the routed
parasitics, splits the clock leaves over the slew target, gives late registers at ports a leaf
on an earlier tile net and moves clock gates off a V1 spacing conflict; a detailed route and
extraction of that pass's database for the later passes' parasitics; slew and setup at SS;
hold at FF outside the macro channels, in rounds; hold in shift mode; a pass that the
resizer stops with RSZ-0074 runs again in a new session with the named net dont_touch;
incremental and
detailed routes of the changed nets), the post-route hold pass (`flow/eco_hold.tcl`: hold
buffers of the endpoints within 2 ps of a hold miss at FF swapped for HB delay cells on the
routed parasitics, and where a path has no such buffer its launching flip-flop swapped to
RVT in place, and a cell whose own V1 cuts lie under 23 nm from a routed V1 of its nets
moved one site, then routed again) and extraction to the GDS. `make signoff` rebuilds
everything through ECO 1 and ECO 2 (`make eco1`: the patched copies' synthesis,
`eco/eco1/cone.py` and `eco/eco1/eco.tcl` on the hold pass's routed database, the ECO's route
and its final stage; `make eco2`: the same with `eco/eco2/cone.py` and `eco/eco2/eco.tcl` on
ECO 1's routed database) and runs every check of `signoff` and the project's own checks on
ECO 2's final views (`NUM_CORES=8 ROUTE_CORES=14` gave runs r11 to r34; r20 rebuilt r16's detailed route byte
for byte from a clean checkout, but in r24's session a clean rebuild's placed database had two
repeaters mirrored against r24's; from 24abd47 the place stage leaves out the step that
mirrored them, and r25's clean placement equals the three others made since, byte for byte;
from 2a9a75c a clean checkout builds r25's stages through the tree byte for byte again and
r29's final DEF and netlist byte for byte (r30, see Open);
`SIGNOFF_ARGS=--record` makes it the record run, and `SIGNOFF_JOBS` sets its cores).
`make checks` runs the project's own checks, `make check-channels CHANNELS_INPUT=<odb>` counts
the hold cells in the macro channels (flow/check_channels.tcl), `make check-v1 V1_INPUT=<def>` judges the corner
spacing of every V1 cut of a routed DEF over the whole die (sign-off's deck draws a sample of
windows), `make picture` draws a layout, and `make
timing-view VIEW_INPUT=<odb> VIEW_SPEF=<spef> VIEW_OUT=<folder>` times a routed database in
each mode and corner in a session of its own, as sign-off does (on r12 it gave sign-off's
figures to 0.1 ps, runs/r12_timing_view.rst).
`make handoff` builds the views for the chip integration from the final views into
`build/nyons_fvu/handoff` (GDS, abstract LEF, Liberty models and SPEF at SS, TT and FF, netlists,
standalone SDC of each mode and corner, pin table, scan chains) and reads each back in its
tool, each SDC file against the project SDC's worst slacks at its corner (about 15 minutes at
`-j2`); `make pins-doc HANDOFF_RUN=<run>` renews `doc/pins.rst` from its pin table.

Each of the project's own checks has a `[[fault]]` entry in `signoff/nyons_fvu.toml`,
`signoff/nyons_fvu_eco1.toml` and `signoff/nyons_fvu_eco2.toml`, which plants a bad input in a
copy of the project and its build and names the message the check must fail with. `signoff run
signoff/nyons_fvu_eco2.toml --only faults -j 3` runs the nine entries on
the build's synthesized netlist and placed database in about 7 minutes (414 s in r33's record
run, 9 of 9), most of it in the two scan shift
simulations, and they are left out of `make ci`. Because check-clocks misses its limits on
the routed block, its fault is planted in a small stand-in clock tree
(`tests/faults/clock_tree.v`) that meets them; check-v1's is planted in a stand-in DEF of one
clock gate and one routed V1 (`tests/faults/v1_stand_in.def`), which `make ci` also judges
clean; and check-channels, which fails on the routed block, is judged on its stand-in, where
the fault adds a hold cell in a channel of the placed database (`tests/faults/channel_hold.tcl`).

## Release

Release 1.2 is run r33 with ECO 1, from commit d941d45 (runs/release_1.2.rst). It is signed
off: the record run of 34b27c2 ends SIGNOFF PASS nyons_fvu_eco1 with 29 checks passing (lock
passed in a run of its own), and the release run (`signoff run signoff/nyons_fvu_eco1.toml -j
12 --release`, 2 h 26 min, from a checkout of d941d45 on the same build folder) ends SIGNOFF
PASS with 31, its record check finding all 20 figures within 2% of runs/signoff.csv.

- Delivered: the views of `make handoff` on ECO 1's final views (GDS, LEF abstract, Liberty
  models of func and bist at SS, TT and FF, the final netlist and the one with physical-only
  cells, SPEF, standalone SDC for each mode and corner, pin table and scan chain files), with
  the integration note, the test note and the pin table in `doc/`.
- Rebuild: `make signoff NUM_CORES=8 ROUTE_CORES=14 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`,
  `make -j4 handoff NUM_CORES=8 ROUTE_CORES=14` and `signoff run
  signoff/nyons_fvu_eco1.toml --release --out build/signoff_release/nyons_fvu_eco1`. The
  thread counts belong to the stages' keys, so other counts rebuild from synthesis. r33's
  frozen stages were built from a clean clone of 026f43e in an empty folder, and `make
  signoff` at 34b27c2 found every one of their inputs unchanged before it ran ECO 1's.
- Known limitations: the open items above. Timing on macro paths and the power and IR figures
  rest on the macros' typical-only views, so they are estimates. The clock misses the plan's
  insertion and skew limits (check-clocks), so an integrator must balance against the
  insertion delays of the integration note. Hold at FF is met by 2.5 ps.

Release 1.1 is run r29, from commit 1a2d9ea (runs/release_1.1.rst): the frozen design without
ECO 1, signed off by its record run (2ad7e82) and its release run, both SIGNOFF PASS, with
`test_mode` held at 0 in equivalence and one standalone SDC a mode. Release 1.0 is commit
0cb10d7, built as run r20 from a clean checkout (runs/release_1.0.rst). It was not signed
off: its release run ended SIGNOFF FAIL with 26 checks passing and its record run with 25.

## Tools

- `signoff` (the machine's sign-off command) is required: it is the project's sign-off, and
  only SIGNOFF PASS counts as signed off. Where it cannot serve the design, the item stays in
  `signoff/pending` with a reason starting with 'tool:'.
- OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`,
  OpenROAD, Verilator 5, Icarus Verilog 13 and KLayout, as installed on the build machine.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `nyons_fvu` |
| `model/` | bit-exact reference model (SystemVerilog package) |
| `tb/` | self-checking testbench, macro models with fault injection |
| `flow/` | constraints for the three modes, ORFS synthesis settings, the project's own stages and checks |
| `signoff/` | sign-off configurations (the frozen design's and ECO 1's) and the locked limits |
| `eco/` | ECOs after the RTL freeze: patches, database scripts and their reference configuration |
| `doc/` | plan, interface note, design review, integration note, test note, pin table (generated) |
| `runs/` | run table, run records, layout pictures |
| `tests/` | benches of the project's own netlist checks |
