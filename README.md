# Nyons-FVU

Nyons-FVU is the foveated upsampler of one eye of a headset display SoC. It rebuilds a
2,880 x 2,880 frame at 90 Hz from three rendered layers (a quarter-resolution full field, a
half-resolution layer around the gaze and a full-resolution inset), warps the periphery by a
256-entry radial table, upscales it with two edge-directed upscalers and blends the layers with
feathered seams, one 30-bit pixel per cycle of the 1.0625 GHz core clock. It is one flat ASAP7
block with 19 SRAM macros, memory BIST and full scan, configured over AXI4-Lite at half the core
clock.

![Routed block, run r24](runs/r24_routed.png)

The specification is in `doc/`: the plan (function, pipeline, memories, clocks, floorplan),
the interface note (ports, registers, frame timing, reset, ordering rules) and the design
review table. The integration note, the test note and the pin table are for the SoC team that
receives the block.

## Status

`signoff` signs the block off on run r24 (runs/r24_hold_pass.rst): its record run ends SIGNOFF
PASS, with 29 checks passing and 5 that have nothing to judge. r24 is r23's ECO route
(r20's detailed route through the ECO of commit 27800de) taken through the post-route hold
pass of commit 4892420 and the final stage; the record run was made from a checkout of a673a81.
Two clock targets of the requirements are still missed, and they are judged by the project's
own checks, not by `signoff`: clock insertion and skew (check-clocks) and DR-11's macro clock
lead. Each had three tree designs, and each stands in `signoff/pending` with its best figure
and cause. The macro channels also still hold 552 hold cells, which goes against the plan.
Release 1.0 is commit 0cb10d7, built as run r20 from a clean checkout
(runs/release_1.0.rst). It stays the released version, and its hand-off views and notes are
r20's. r24 has not been rebuilt from a clean checkout or released. Its hand-off views were made
and read back in its build folder.

r28 is r25's clean build (a clean clone of e000f31 built in an empty folder,
runs/r25_clean_build.rst), with the ECO and the post-route hold pass run again at 1efcbdf and
d719865 (runs/r28_eco_rerun.rst). Its record run, from a checkout of d719865, ends SIGNOFF FAIL
on one check: drc finds one V1.S.2 marker (a V1 of `clk_tile_92` 20.6 nm corner to corner
from a cut of the clock gate `clk_icg_25_5`, at (287.23, 59.57)), which the ECO's last route
made after the clock pass had moved the gates in such pairs. The other 28 checks that judge
something pass, among them slack (54 of 54; worst setup +17.3 ps, worst hold +2.5 ps),
electrical (no pin over 320 ps; the flow's routed view: worst 315.0 ps at SS), lvs, routing,
clocks and faults (8 of 8); its figures are in runs/r28_excerpts.txt, and runs/signoff.csv
stays r24's, the signed-off record. r28 fixes r25's
two misses: 107 clock-gate test enables over the slew limit, because the ECO's SS pass, after
RSZ-0074 stopped it, repaired in a session whose timing had lost the extraction (from 1efcbdf
such a pass runs again in a new session), and two channel scan inputs short of hold at FF,
which the hold pass now serves by swapping their launching flip-flops to RVT in place
(d719865). From 2a9a75c the scan order by clock net is off again: a clean build with it on
(r27, runs/r27_scan_order_clean_build.rst) was worse after global routing (-57.4 ps of hold
at FF against -35.3 ps). The hold pass of commit d9ffb15 also moves a cell off such a V1
pair, as the clock pass does; on r28's ECO database it moved `clk_icg_25_5` by one site, and
its route left no V1 pair under 23 nm over the die (check-v1) and no router marker. That
hold pass and a record run of it have not been run in r28's folder, so r28 is not signed off.
The RTL is complete at full size and frozen (see RTL freeze).

r24 closes r23's one open check, slack. Hold at FF went from -9.3 ps at 7 endpoints to
+0.6 ps. The cause was that the ECO's FF pass timed its new hold buffers on global-route
estimates of their short nets, which are heavier than the routed nets. The post-route hold
pass therefore adds no cell. It times on the routed extraction, and at each endpoint within
2 ps of a hold miss at FF it swaps the hold buffer on the path for the kit's HB2xp67 delay
cell, which has the same width. In r24 that was 15 buffers, 9 of them in macro channels,
where the cells stay in place. Within 1.3 ps, the pass's slack agreed with the routed view
after the route.

Closed:

- RTL of every unit at full size, DIRECTIONS 4, all 19 macros with the plan's instance names.
- Self-checking testbench with a bit-exact reference model: twelve runs, every output cycle
  compared, DR-1 to DR-9 and R2-1 to R2-5 covered (see the design review table).
- Sign-off on r24 (record run, SIGNOFF PASS): lock, size, structure, design, equiv, bench,
  coverage, gatesim (24 of 24), rtl, mutants, crossings, drc, macros, placement, power, lvs,
  grid, ir, parasitics, electrical, slack (54 of 54), corners, exceptions, constrained, clocks,
  sdc, routing, goals and faults (8 of 8) pass. antenna is N/A because the kit's technology
  LEF has no antenna rules. rebuilt and frozen are N/A because nothing is listed, levels
  because there is no hardened block, and record because the run writes the figures to
  runs/signoff.csv.
- Hold (signoff, r24): +12.3 ps at SS, +8.7 ps at TT and +0.6 ps at FF in every mode
  (`half_line[5].u_sram.rdata[8]/SI`, a scan input without a hold buffer of its own). Output
  hold is met in every mode (shift at FF: +3.4 ps). r23 had -9.3 ps at FF at 7 endpoints.
- Setup in func and bist at SS (signoff, r24): +16.6 ps in both modes (r20: -6.3 ps at 3
  endpoints); +129.9 ps at TT and +188.4 ps at FF. The path of r20's miss,
  `u_half_buffer.window[179]`, gained from 244 Vt swaps that the ECO's clock pass makes by odb
  on the routed parasitics; repair_timing's own swaps had timed their nets on global-route
  estimates, about 27 ps short of the routed figure (runs/r21_eco_clock_pass.rst).
- Electrical (signoff, r24): no pin over 320 ps in any mode or corner, worst 319.6 ps at SS
  (r22: nine clock-gate test enables on `net68813`, up to 431.4 ps). The SS pass now reads
  that net, which the clock pass routes again, on routed parasitics and repairs it.
- Clocks (signoff, r24): port skew 42.3 ps at worst (FF; 37.6 ps at SS, 40.7 ps at TT) against 47.05 ps (r22: 82.6 ps at FF,
  15 of 461 registers over), and clock slew at TT 52.5 ps at worst, no register clock pin over
  60 ps (r20: 103.8 ps at 155 pins). The clock pass moved fourteen pixel output registers of
  the far ribs and `u_blender.pixel_de` to three new leaves on earlier tile nets.
- DRC (signoff, r24): no marker in the windows that the deck drew. The project's check of V1
  corner spacing over the whole die (`make check-v1`, flow/check_v1.py) finds no pair closer
  than 23 nm among the 420,290 routed V1 cuts of r24's final DEF (r20: two, one of them the
  deck's marker).
- The project's checks on r24's final views (the targets of `make own-checks`, run beside the record run): scan shift through all
  24 chains (943 to 944 flip-flops, 1,144 bits each), four-state reset run, 3,360 of 3,360
  read-data pins straight to their capture registers (DR-12), SLVT 12.60% of 134,976 cells,
  outline, pins, keep-outs and chains as planned (utilization 59.9%), and no V1 pair closer
  than 23 nm over the die (check-v1): all pass; check-clocks fails (below).
- axi_clk insertion within 420 ps at SS (check-clocks): 283.0 ps at SS (r24).
- Worst functional path into a macro input, func at SS: +237.5 ps, from
  `u_quarter_buffer.mem_wdata[111]` through the BIST multiplexer to `wd_in[111]` of
  `quarter_line[7]` (the flow's single-corner view of r24's final database and extraction, as
  on r20, r22 and r23). Hold at the macro inputs: +74.9 ps at SS and +5.2 ps at FF, same view.
- Global route with no overflow (11 iterations), detailed route with no marker (7 passes), the
  ECO's two detailed routes and the hold pass's route with no marker (r16's route,
  runs/r16_routed.rst; r23's ECO, runs/r23_eco_clock_route.rst; r24's hold pass,
  runs/r24_hold_pass.rst). The ECO's route no longer stops on DRT-1231: the net whose
  scan input stopped every first attempt since r16 has its wires destroyed from the start.
- Global-route convergence: the spine and ribs' double width kept r13's global route from
  converging; at single width the same database converges in 12 iterations
  (runs/r16_single_width_clock.rst).
- Hand-off of release 1.0 (`make handoff` on r20): GDS, LEF abstract, Liberty at SS, TT and FF
  for func and bist, netlists, SPEF, standalone SDC per mode, pin table and chain files, each
  read back in its tool, and the six models agree with the block's own port figures within
  2 ps. `make -j2 handoff` was made again on r24's final views in its build folder (14 min):
  every view read back, and the six models agree within 2 ps. The views in the delivered note
  stay r20's until a release is built from a clean checkout.
- Three clock-tree designs, each with its budget and measured result: r12's trunk and H-tree
  (runs/r12), the spine of r13 to r24 (runs/r13_tree_trials.rst, runs/r16_routed.rst) and a
  wire-balanced trunk and H-tree (runs/r17_balanced_tree.rst, tree stage only). None reaches
  350 ps; the spine is kept.
- Size: the requirements' estimate of 50,000 cells is corrected by trial synthesis to about
  112,000 (limit 224,000).
- Mutants: 29 of 30 and 17 of 20. The four survivors (22, 96, 102, 107) change no port in any
  cycle, as the design review argues for each (section Mutant survivors), so no test can catch
  them.

Open (the misses of the project's own checks stand in `signoff/pending` with their figures and
causes):

- Hold cells in the macro channels: the plan keeps hold cells out of the channels, but the
  hold repairs of the tree stage and of global routing place them without the channels
  blocked. 571 of r28's 5,827 hold cells lie in channels (r25's route, counted against the
  channels as the ECO computes them, on its final database). By the pin that each leads to,
  directly or through further hold cells, 476 serve scan inputs, 86 logic inputs (A, A1, A2,
  B, D) and 9 macro address inputs. The ECO's own hold cells stay out, and the post-route hold
  pass adds none: it swaps cells in place (r28: one hold buffer in a channel for HB2xp67 of
  the same width, six launching flip-flops to RVT). Blocking the channels in those two
  repairs changes every stage from the tree on. It would also leave the scan connections
  between the channel registers without hold cells: r22's first attempt with the channels
  blocked found no legal site within 80 um for them. The cause is mostly the scan chains:
  they are stitched at global placement, before the tree exists, so 10,318 of their 22,618
  links join flip-flops on different clock nets, and on r24 every channel scan link with a hold
  cell joined two clock nets. A stage that puts each chain in order by clock net once the tree
  is built (flow/scan_order.tcl) cut the hold cells after global routing from 5,219 to 2,772,
  and those in the channels from 571 to 192, on r25's placement at a 10 ps threshold (run r26,
  runs/r26_scan_order_trial.rst). A clean build with it on and 0 ps inside the channels (run
  r27, runs/r27_scan_order_clean_build.rst) missed hold at FF by 57.4 ps at 98 endpoints after
  global routing (r25: 35.3 ps at 48), because the stage orders by the tree stage's clock
  arrivals, which differ from global routing's by up to 131 ps on one neighbour pair. It is
  off by default again from 2a9a75c, and r28 keeps the placement's order.
- Clock insertion and skew (check-clocks on r28's final extraction): clk latest 425.5 ps at SS against 350, skew 255.3 ps at SS and 207.0 ps at FF against 80, in func and bist, and scan_clk the same at SS in shift (r24: 440.3 ps, 269.5 and 222.0 ps); axi_clk 280.3 ps at SS, within 420. In the flow's global
  route `clk_spine_4` leaves its row over `half_line[5]` and `half_line[6]`, where the half
  macros' read data crowd M6, for a detour of about 100 um partly on M5, and the far ribs
  `clk_rib_38` and `clk_rib_39` keep 41 to 46 um on M4 and M5; routed alone, the spine net stays
  on M6 and M7 (runs/release_1.0.rst).
- DR-11: 8 of 19 macros are 15 ps ahead of their launching registers at FF in r28 (the
  flow's final clock report); the half block's eight macros are 6.9 to 108.9 ps behind, and
  quarter_line[4] to [6] 10.6 to 14.4 ps ahead (r24: 9 of 19).
- No clean build is signed off yet. r28's record run fails drc on one V1.S.2 marker that the
  ECO's last route made beside a clock gate; the hold pass of d9ffb15 moves such a cell one
  site and routes its nets again, and on r28's ECO database that left no V1 pair under 23 nm
  (r28b, runs/r28_eco_rerun.rst), but neither the final stage nor a record run has been made
  of it. The next step is the hold pass, the final stage and a record run in r28's folder,
  then a release from a clean checkout.
- The ECO touches about 1,290 nets in r28 (89 in its clock pass, 12 in its SS pass, 1,137 in
  its FF pass, 50 in its shift pass), and its hold pass 43 more. That is more than the tens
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
- Hold at FF is met by +2.5 ps on r28's routed view. The post-route hold pass brings every
  endpoint within 2 ps of a miss to 5 ps or more, by swapping its hold buffer for a delay cell
  or, where the path has none, its launching flip-flop to RVT; endpoints between 2 and 5 ps
  are left as they are. Any later change to the route must be timed again at FF.
- The hold pass's RVT swap keeps each flip-flop in place, but its nets are routed again: the
  incremental global route, open during the swaps, takes their wires. In r28 that was 30 nets
  of 6 flip-flops, 6 clock leaves among them; each leaf kept its layers and its length within
  2 um (runs/r28_eco_rerun.rst). Ending that global route before the RVT swaps would keep the
  wires; this is not done.
- r28 is r25's clean build (a clean clone of e000f31 in an empty build folder) with later
  commits pulled in, each stage run again when its inputs changed by content: the stages
  through detailed routing are r25's, and the ECO, the hold pass and the final stage ran at
  1efcbdf and d719865. A clean checkout of main builds the same stages by their keys, but one
  `make signoff` of a fresh clone in an empty folder has not been run end to end. r25's
  placed database equals every other placement made since 24abd47 (r27's among them), byte for
  byte.
- The SS pass of r28 put 3 slew buffers in macro channels (none is a hold cell; the plan's
  rule is for hold cells).
- Each detailed route of the ECO and its hold pass in r25 needed two or three attempts, as
  DRT-1231 named the scan-enable pins of capture registers
  (`half_line[3].u_sram.rdata[102]/SE`, `half_line[0].u_sram.rdata[28]/SE`). From 94efe1c those
  nets are rerouted from the first attempt, and a net that stops a route is carried to the
  later ones; in r28 every route ended in one attempt, and the ECO took 84 minutes (r25: 108).
- The read data of `half_line[0]` and `half_line[1]` cross `half_line[0]` on M6 because about
  200 of each macro's 256 capture registers are placed west of it; this is where global routing
  is most crowded.
- The bench cannot see whether core edge 1 clocks the AXI domain at power-up, so a fault that
  delays the AXI port enable by one AXI cycle goes unjudged at power-up from starts where it
  does; later resets catch it.

## RTL freeze

The RTL is frozen at commit 5bad727, with the die at 398.304 x 250.56 um (99,799 um2) and the
core at 393.984 x 246.24 um (97,015 um2), which gives 54.0% starting utilization (cells of the
synthesized netlist and macros over the core) at 1.6:1. From here an RTL change needs a reason
from a report, a review or a failing test. Coverage stands at 99.85% of lines and 99.76% of
branches, above the 90% bar, with no exclusion.

## Targets and results

Figures from RTL commit 5bad727. Routed figures are from run r24 (r20's detailed route
through the ECO of commit 27800de and the post-route hold pass of commit 4892420; record run
of commit a673a81, SIGNOFF PASS), by `signoff` on its final
views (the record run) and by `make own-checks`, unless the row names another source. Timing is at SS, TT and FF with 5% OCV and
28 ps setup uncertainty, on extracted parasitics and the macros' typical-only views.

| target | limit | result | source |
|---|---|---|---|
| core clock, func | 941 ps | met, WNS +16.6 ps at SS (signoff, routed) | r24 |
| core clock, bist | 941 ps | met, WNS +16.6 ps at SS (signoff, routed) | r24 |
| scan shift | 10 ns | setup met, +514.9 ps at SS (signoff, routed); hold: see hold | r24 |
| AXI clock | 1,882 ps, derived from clk | met inside the func and bist figures above | r24 |
| hold | 10 ps uncertainty, every corner | +12.3 ps at SS, +8.7 ps at TT, +0.6 ps at FF in every mode; output hold met in every mode (shift at FF: +3.4 ps) (signoff, routed) | r24 |
| worst functional path into a macro input | met with the BIST multiplexers in place | +237.5 ps at SS, `wd_in[111]` of `quarter_line[7]`; hold +74.9 ps at SS, +5.2 ps at FF | the flow's single-corner view, r24 |
| port budgets, drivers, loads | limits file | signoff sdc: 32 of 32; port skew 42.3 ps at FF against 47.05 ps, 0 of 461 port registers over | r24 |
| line time | <= 2,900 cycles | 2,896 | bench, workload run |
| pixel latency | <= 28 cycles | 26 | bench, workload run |
| BIST | < 12,000 cycles, pass/fail per macro | 2,568, all 19 pass, every injected fault found | bench, bist run |
| SLVT share | <= 28% of cells | 12.60% (17,002 of 134,976) on the final netlist, with the ECO's 244 Vt swaps | check-vt, r24 |
| starting utilization | 54%, 1.6:1 | 54.0%, 393.984 x 246.24 um | r06 synthesis and floorplan |
| final utilization | | 59.9% (cells, taps and macros over the core, fill left out) | check_floorplan and signoff figures, r24 |
| read data to capture register | no cell between | 3,360 of 3,360 pins direct on the final netlist | check-capture, r24 |
| scan | 24 chains within 5% | 24 chains of 943 to 944 flip-flops, each shifts 1,144 bits, final netlist | check_floorplan and check-scan, r24 |
| clock insertion | <= 350 ps (420 ps axi_clk) | 440.3 ps (283.0 ps) at SS, routed | check-clocks, r24 |
| clock skew | <= 80 ps, SRAM pins counted | 269.5 ps at SS, 222.0 ps at FF, routed | check-clocks, r24 |
| clock slew | <= 60 ps at TT | 52.5 ps, none of 22,648 clock pins over | signoff clocks, r24 |
| macro clock offset (DR-11) | >= 15 ps ahead at FF | 9 of 19 meet it; the half block's macros 12.9 to 122.7 ps behind | the flow's final clock report, r24 |
| data slew | <= 320 ps | none over, worst 319.6 ps at SS (r22: 9 over, up to 431.4 ps) | signoff electrical, r24 |
| routing | no overflow, then no violation | no overflow; no router marker; signoff drc and routing pass; no V1 pair under 23 nm over the whole die (check-v1) | r24 |
| static IR drop | <= 3% per rail | 0.91% on VDD, 0.85% on VSS (static, ideal supplies on the M9 pins) | signoff ir, r24 |
| power | | 129.1 mW on the workload run (92.2 mW of it the macros, assumed; clock 15.5 mW, leakage 2.9 mW) | signoff power, r24 |
| size | estimate 50,000 cells, corrected by trial synthesis to about 112,000 (limit 224,000) | 111,619 at DIRECTIONS 4 (closed) | signoff size, r24 |
| coverage | 90% lines and branches | 99.85% lines, 99.76% branches | signoff coverage, r24 |
| mutants | 85% of 30, 70% of 20 control | 29 of 30, 17 of 20; survivors 22, 96, 102 and 107 change no port (design review) | signoff mutants, r24 |

## Test command

```
make ci
```

`make ci` runs `signoff run signoff/nyons_fvu.toml --only lock,design,bench,coverage,mutants`
beside the flow from synthesis through global placement with its checks (no unconstrained
endpoint, no constraint that matches nothing, legal macros, connected supplies), then
detailed placement, the floorplan and scan check (`flow/check_floorplan.tcl`), the netlist
checks (`make check-capture check-vt check-four-state`), the V1 check on its stand-in DEF and
`signoff run --early` on the placed database.
`.ci/run` installs what it needs and calls it; a clean clone of d9ffb15, the last commit that
changes the flow, ran it green with an empty HOME in 23 minutes, pinned to four cores beside
other runs (bec0edb's took 22 minutes on
the whole machine). The whole flow through detailed placement is `make place`; `make
final` goes on through the tree (`SCAN_ORDER=1` adds the trial stage that puts the scan
chains in order by clock net once it is built, flow/scan_order.tcl; off by default), global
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
RVT in place, then routed again) and extraction to the GDS. `make signoff` rebuilds
everything and runs every check of `signoff` and the project's own checks on the final views
(`NUM_CORES=8 ROUTE_CORES=14` gave runs r11 to r28; r20 rebuilt r16's detailed route byte
for byte from a clean checkout, but in r24's session a clean rebuild's placed database had two
repeaters mirrored against r24's; from 24abd47 the place stage leaves out the step that
mirrored them, and r25's clean placement equals the three others made since, byte for byte;
from 2a9a75c a clean checkout builds r25's stages to detailed routing again, and r28's after
them (see Open);
`SIGNOFF_ARGS=--record` makes it the record run, and `SIGNOFF_JOBS` sets its cores).
`make checks` runs the project's own checks, `make check-v1 V1_INPUT=<def>` judges the corner
spacing of every V1 cut of a routed DEF over the whole die (sign-off's deck draws a sample of
windows), `make picture` draws a layout, and `make
timing-view VIEW_INPUT=<odb> VIEW_SPEF=<spef> VIEW_OUT=<folder>` times a routed database in
each mode and corner in a session of its own, as sign-off does (on r12 it gave sign-off's
figures to 0.1 ps, runs/r12_timing_view.rst).
`make handoff` builds the views for the chip integration from the final views into
`build/nyons_fvu/handoff` (GDS, abstract LEF, Liberty models and SPEF at SS, TT and FF, netlists,
standalone SDC of each mode, pin table, scan chains) and reads each back in its tool (about 20
minutes at `-j2`); `make pins-doc HANDOFF_RUN=<run>` renews `doc/pins.rst` from its pin table.

Each of the project's own checks has a `[[fault]]` entry in `signoff/nyons_fvu.toml`, which
plants a bad input in a copy of the project and its build and names the message the check must
fail with. `signoff run signoff/nyons_fvu.toml --only faults -j 3` runs the eight entries on
the build's synthesized netlist and placed database in about 7 minutes (490 s in r24's
record run), most of it in the two scan shift simulations, and they are left out of
`make ci`. Because check-clocks misses its limits on the routed block, its fault is planted in
a small stand-in clock tree (`tests/faults/clock_tree.v`) that meets them; check-v1's is
planted in a stand-in DEF of one clock gate and one routed V1 (`tests/faults/v1_stand_in.def`),
which `make ci` also judges clean.

## Release

Release 1.0 is commit 0cb10d7, built as run r20 (runs/release_1.0.rst). It is not signed off:
the release run (`signoff run signoff/nyons_fvu.toml --release`, 2 h 7 min at `-j 5`) ends
SIGNOFF FAIL with 26 checks passing, and the record run (1 h 56 min at `-j 8`) SIGNOFF FAIL
with 25, the misses being the open items above.

- Delivered: the views of `make handoff` (GDS, LEF abstract, Liberty models of func and bist at
  SS, TT and FF, the final netlist and the one with physical-only cells, SPEF, standalone SDC of
  func, bist and shift, pin table and scan chain files), with the integration note, the test
  note and the pin table in `doc/`.
- Rebuild: from a clean checkout of 0cb10d7 with an empty build folder, `make signoff
  NUM_CORES=8 ROUTE_CORES=14 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record` (2 h 24 min of flow, then
  the record run and the own checks), `make -j2 handoff NUM_CORES=8 ROUTE_CORES=14` (14
  minutes) and `signoff run signoff/nyons_fvu.toml --release --out
  build/signoff_release/nyons_fvu`.
  The thread counts belong to the stages' keys, so other counts rebuild from synthesis.
- Known limitations: the open items above. Timing on macro paths and the power and IR figures
  rest on the macros' typical-only views, so they are estimates. The clock misses its insertion,
  skew, slew and port skew limits, so an integrator must balance against the insertion delays
  of the integration note. Hold inside the block misses by up to 5.3 ps at FF on ten endpoints,
  nine of them scan inputs, so scan shift at the fast corner is not assured.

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
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | plan, interface note, design review, integration note, test note, pin table (generated) |
| `runs/` | run table, run records, layout pictures |
| `tests/` | benches of the project's own netlist checks |
