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

r25 is the block rebuilt from a clean checkout in an empty build folder
(runs/r25_clean_build.rst), with the place stage that repeats exactly (24abd47) and the ECO
fix of d2a22ff. It is not signed off, and no record run was made of it: its post-route hold
pass left two scan inputs inside the macro channels short of hold at FF on the flow's routed
view (-2.09 ps at `half_line[5].u_sram.group_zero[6]/SI`, -0.09 ps at
`u_half_buffer.readable[5]/SI`). Each is driven straight from a capture register on another
clock net, inside a channel, where the plan allows no hold cell. The same view shows 107
clock-gate test enables over the 320 ps slew limit at SS (worst 649.5 ps on `net68814`, whose
one BUFx6f drives 51 gate enables against 20 in r24), which the ECO's SS pass did not see
after its repair. From commit 8dd4a0b the tree
stage puts each scan chain in order by clock net once the tree is built (flow/scan_order.tcl;
trial r26, runs/r26_scan_order_trial.rst), which on r25's placement halved the hold cells and
cut those in the channels by two thirds at global route. A clean checkout of main therefore
builds a new run, r27, which has not been routed; `make ... SCAN_ORDER=` gives r25's tree
stage. The RTL is complete at full size and frozen (see RTL
freeze).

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
  blocked. 552 of r20's 5,855 hold cells lie in channels (counted against the channels as the
  ECO computes them, on r23's route database and again on r24's final one). Of those, 431 lead,
  directly or through further hold cells, to a scan input, 16 to a macro address input and 105
  to logic. The ECO's own hold cells stay out, and the post-route hold pass only swaps 9 of
  the 552 in place for HB2xp67 of the same width (r24). Blocking the channels in those two
  repairs changes every stage from the tree on. It would also leave the scan connections
  between the channel registers without hold cells: r22's first attempt with the channels
  blocked found no legal site within 80 um for them. The cause is mostly the scan chains:
  they are stitched at global placement, before the tree exists, so 10,318 of their 22,618
  links join flip-flops on different clock nets, and on r24 every channel scan link with a hold
  cell joined two clock nets. A stage puts each chain in order by clock net once the tree is
  built (flow/scan_order.tcl, on by default from 8dd4a0b). On r25's placement
  (run r26, to global route, runs/r26_scan_order_trial.rst) it cut the hold cells after global
  routing from 5,219 to 2,772, and those in the channels from 571 to 192, for 1.1% more
  global-route wire and no overflow. With a lower threshold for clock nets inside the channels (0 ps,
  the default from 8dd4a0b; tree stage only) the channels held 71 hold cells after the tree
  stage, against 107. It has not been routed in detail or signed off, and even its best
  figure leaves hold cells in the channels: 192 after global routing at 10 ps.
- Clock insertion and skew (check-clocks on r24's extraction, as r23): clk latest 440.3 ps at SS against 350, skew 269.5 ps at SS and 222.0 ps at FF against 80, in every mode (r22: the same to 0.1 ps). In the flow's global
  route `clk_spine_4` leaves its row over `half_line[5]` and `half_line[6]`, where the half
  macros' read data crowd M6, for a detour of about 100 um partly on M5, and the far ribs
  `clk_rib_38` and `clk_rib_39` keep 41 to 46 um on M4 and M5; routed alone, the spine net stays
  on M6 and M7 (runs/release_1.0.rst).
- DR-11: 9 of 19 macros are 15 ps ahead of their launching registers at FF; the half block's
  eight macros are 12.9 to 122.7 ps behind (the flow's final clock report, r24, as r23 and r22).
- The ECO touches about 1,680 nets (65 in its clock pass, 14 in its SS pass, 1,569 in its FF
  pass, 36 in its shift pass), and its hold pass 31 more. That is more than the tens to
  hundreds that an ECO should touch. Eighteen of the stage's stop-checks were seen to fail on
  planted inputs (runs/eco_check_faults.rst). Eight have not been, because their inputs cannot
  be planted without editing the scripts:
  - the ECO passes' checks for a changed clock net outside the clock pass's list and for new
    hold cells in a channel, and the leaf split's empty group;
  - the hold pass's stops on no channel, on unequal widths, on a missing master, on a wider
    cell in a channel and on global-route overflow.
- Hold at FF is met by +0.6 ps (r24). The pass leaves alone the 8 endpoints under +5 ps that
  have no hold buffer of their own on the path (+0.6 to +1.8 ps), so any later change to the
  route must be timed again at FF.
- r24 was made in a copy of r23's build folder, in which every stage up to the ECO was unchanged
  by content, and has not been rebuilt from a clean checkout. Its place stage did not repeat
  exactly (`optimize_mirroring` mirrored a different pair of repeaters in each clean rebuild),
  so commit 24abd47 leaves that step out; since then four placements, r25's among them, were
  equal byte for byte. r25, the clean rebuild, routed clean but misses hold at FF by 2.09 ps
  in a channel (see Status) and has no record run. r27, which main's flow now builds with
  the scan order on, has not been routed. A record run of a clean checkout is still to be made.
- r25's routed view has 107 pins over the slew limit at SS, all test enables of clock gates on
  five test-mode nets that the tree's gate copies load (`net68814`: 51 pins on one BUFx6f,
  worst 649.5 ps). The ECO's SS pass counted 101 such pins on the routed extraction before its
  repair, but repair_design, with `test_mode` freed, found one slew violation, and the session
  counted none after it, most likely because the repair timed those nets on its own
  global-route estimates (an inference from the counts; runs/r25_clean_build.rst). r24's nets of the same names had 20 and
  12 pins and no miss. r27 is built from the same placement and tree, and will need the same
  look.
- The ECO stopped in r25's SS pass with RSZ-0074: the global route of `_083063_`, unchanged
  since global routing, did not reach one of its pins, and the resizer builds each net's tree
  from its global route. From d2a22ff such a net is left out of repair, as routed, and listed
  in the pass's report (r25: this one net). Each of r25's two ECO detailed routes also needed
  two or three attempts, as DRT-1231 named the scan-enable pins of capture registers
  (`half_line[3].u_sram.rdata[102]/SE`, `half_line[0].u_sram.rdata[28]/SE`); at about 18
  minutes an attempt, the ECO took 108 minutes.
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
`.ci/run` installs what it needs and calls it; a clean clone of 8dd4a0b, the last commit that
changes the flow, ran it green with an empty HOME in 38 minutes, pinned to four cores beside
other runs (bec0edb's took 22 minutes on the whole machine). The whole flow through detailed placement is `make place`; `make
final` goes on through the tree (with the scan chains put in order by clock net once it is
built, flow/scan_order.tcl; `SCAN_ORDER=` leaves that out), global and detailed routing, the
post-route ECO stage
(`flow/eco.mk`: a clock pass that swaps cells on near-critical paths to SLVT on the routed
parasitics, splits the clock leaves over the slew target, gives late registers at ports a leaf
on an earlier tile net and moves clock gates off a V1 spacing conflict; a detailed route and
extraction of that pass's database for the later passes' parasitics; slew and setup at SS;
hold at FF outside the macro channels, in rounds; hold in shift mode; incremental and
detailed routes of the changed nets), the post-route hold pass (`flow/eco_hold.tcl`: hold
buffers of the endpoints within 2 ps of a hold miss at FF swapped for HB delay cells on the
routed parasitics, then routed again) and extraction to the GDS. `make signoff` rebuilds
everything and runs every check of `signoff` and the project's own checks on the final views
(`NUM_CORES=8 ROUTE_CORES=14` gave runs r11 to r25; r20 rebuilt r16's detailed route byte
for byte from a clean checkout, but in r24's session a clean rebuild's placed database had two
repeaters mirrored against r24's; from 24abd47 the place stage leaves out the step that
mirrored them, and r25's clean placement equals the three others made since, byte for byte;
from 8dd4a0b a clean checkout builds run r27, with the scan order on (see Open);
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
