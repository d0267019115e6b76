r23: the ECO with a detailed route after its clock pass, on r20's route
======================================================================

Run r23 is the flow of 27800de (the ECO of 676ec46, 41f4f37 and 27800de) on r20's detailed
route: a copy of r22's build folder without its ECO and final stages, in which ``make final
NUM_CORES=8 ROUTE_CORES=14`` found every stage to the detailed route unchanged by content and
ran the ECO and final stages. Two attempts came before it (below). The record run of sign-off
followed in a checkout of 21eff4b (the flow of 27800de with the pending rows renewed), with the
locked limits beside it, on that build folder; the checkout's README, doc/ and runs/ files were
edited while the run went on, after its design check had ended.

What r22 left, and the causes read from it
------------------------------------------

- Hold at FF, ``u_blender.mixed_b[2][4]/D``, -9.3 ps: r22's record blamed the global-route
  estimate of the clock net ``clk_tile_22``. A session on r23's second attempt, with the FF
  pass's own parasitics (its global-route estimates under the extraction of its input and the
  routed clock nets), reads the path at +4.8 ps, and the routed view at -9.3 ps. The clock
  arrivals nearly agree (launch 182.7 against 182.8 ps, capture 266.3 against 268.4 ps); the
  data path does not: the estimates put 9.8 fF on the launching register's QN net and 7.5 fF
  on the output of its hold buffer ``hold75991``, the routed nets carry 6.2 and 4.5 fF, and the
  routed data path is 11.9 ps faster. The estimate of these short nets is too heavy, which
  hides a hold miss. This cause stands in r23.
- Nine test enables over the slew limit on ``net68813``: the SS pass saw that net without its
  wires. With the clock pass's database routed and extracted, the SS pass reads it on routed
  parasitics (100 slew misses found at SS, against 78 in r22) and repairs 7 nets.
- Six scan inputs in the macro channels, -3.4 to -0.8 ps: the hold passes left every register
  pin in a channel out. Four of the six are driven by hold cells that lie in the channel
  (``hold70648``, ``hold70822``, ``hold70706``, ``hold70790``), two by cells outside it
  (``hold74724``, ``wire73991``).
- Port skew, 15 of 461 registers at ports 73.3 to 82.6 ps after the mean arrival: fourteen
  pixel output registers on ``clk_leaf_220`` (under ``clk_tile_100``) and ``clk_leaf_221``
  (under ``clk_tile_104``) of the far ribs, and ``u_blender.pixel_de`` on ``clk_leaf_285``. Their
  neighbours on ``clk_leaf_218`` and ``clk_leaf_219`` (under ``clk_tile_95``) lie about 45 ps
  earlier and meet the limit at every corner (+34 ps at FF).
- Every first ECO route since r16 stopped with DRT-1231 at
  ``upscaler_half.column_ends[4][49]/SI`` (net ``_003297_``) and routed clean on the retry.

Changes (676ec46, 41f4f37, 27800de)
-----------------------------------

- The clock pass's database is routed in detail and extracted before the SS pass
  (``eco_clock_route``). The passes go on from the clock pass's own database: the SS pass
  reads the whole extraction of the routed one, and the FF and shift passes read its part for
  the 57 clock nets that the clock pass changed (flow/spef_nets.py, which stops if a named net
  has no section) over the extraction of their own input.
- Late registers at ports: a register at a port on a leaf buffer of the tree more than 40 ps
  after the mean at SS moves to a new leaf buffer, a copy of its leaf's, fed from the tile net
  of another leaf buffer that lies 30 ps less to 10 ps more than its lateness earlier, the
  nearest to the registers. On r20's route: 7 registers from ``clk_leaf_221`` to a new leaf on
  ``clk_tile_95`` (43.9 ps earlier), 7 from ``clk_leaf_220`` to one on ``clk_tile_92``
  (44.8 ps), and ``u_blender.pixel_de`` from ``clk_leaf_285`` to one on ``clk_tile_94``
  (46.2 ps).
- Channel endpoints: after the hold rounds, a register pin in a channel that still misses hold
  within the 5 ps margin gets a BUFx2 (RVT) beside its net's driver, where the driver lies
  outside the channels; the others are left alone and counted.
- ``_003297_`` has its wires destroyed from the first attempt of each ECO route
  (``ECO_ROUTE_NETS``).

Attempts
--------

- First (676ec46): the SS pass read the clock pass's routed database and stopped in
  repair_design with ``RSZ-0074 Failed to build tree from global routes for pin 'wire73676/Y'
  and net 'net73651' ... found route to 7 pins, expected 8``. net73651 is the enable net of
  ``clk_icg_31_11``, which the clock pass moves one site for V1 spacing. The same pass on the
  clock pass's own database with the routed extraction ran (a session by hand), so 41f4f37
  goes on from that database.
- Second (41f4f37, ECO 2,902 s, DRT-1231 gone with ``_003297_`` rerouted from the start):
  the channel endpoints' buffers, then placed at the channel's mouth when the driver lay in
  the channel, left 55 pins over 320 ps at SS (worst 518.4 ps at ``channel_hold76704/A``):
  the channel's SDFHx1 flip-flops drove up to 80 um to them. Setup +14.8 ps at SS, hold -9.3 ps
  at FF (3 endpoints), port skew at most 42.9 ps at FF in the project's reading of the port
  registers' latencies. 27800de buffers only the endpoints whose driver lies outside.

ECO (2,785 s), from the stage's reports
---------------------------------------

- Clock pass (SS, 4 min): the same 244 Vt swaps and 16 leaf splits as r22, the two V1 moves,
  and three new leaves for late registers at ports (above); 65 nets routed again, 57 of them
  clock nets, listed in ``eco_clock_nets.txt``; no new cell in a channel.
- Route of the clock pass's database (``eco_clock_route``, 14 min, 22.1 GB at peak): 0 markers,
  no DRT-1231; flow/spef_nets.py wrote the 57 clock nets' sections.
- SS pass on the routed parasitics: setup +16.9 ps on arrival, so repair_timing had nothing to
  do; 100 slew misses, of which repair_design found 7 to repair and buffered them; 14 nets.
- FF pass: 613 hold misses, 287 hold buffers by the resizer's count (790 new cells named
  ``hold``), +5.0 ps after one round; then 7 channel endpoints buffered beside their drivers
  (among them r22's ``word_x[75]`` and ``word_x[50]``) and 74 left alone because their driver
  lies in a channel, -1.6 ps at worst on the legalized cells; 1,569 nets, no new cell in a
  channel.
- Shift pass: 17 hold buffers and one channel endpoint buffer, +5.0 ps in its view; 36 nets.
- Detailed route: 1,684 nets, 0 markers in 5 passes (14 min, 22.2 GB at peak), no DRT-1231;
  1.403 m of wire.

Routed timing view (before sign-off)
------------------------------------

Sessions of flow/timing_view.tcl on r23's ECO database and extraction (slack in ps, failing
endpoints in parentheses):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - slew over 320 ps
   * - func SS
     - +16.6
     - +12.3
     - 0 (worst 319.6 ps)
   * - func TT
     - +129.9
     - +8.7
     - 0
   * - func FF
     - +188.4
     - -9.3 (7)
     - 0
   * - bist SS
     - +16.6
     - +12.3
     - 0
   * - shift SS
     - +514.9
     - +12.3
     - 0
   * - shift FF
     - +665.9
     - -9.3 (7, no output among them)
     - 0

- The seven hold misses at FF: ``u_blender.mixed_b[2][4]/D`` (-9.3 ps) and
  ``u_half_buffer.g_macro[7].word_x[158]/SI`` (-7.3 ps, outside the channels, behind the FF
  pass's ``hold74992``), both hold-buffered by the FF pass on global-route estimates heavier
  than the route (above); and five scan inputs in the channels whose drivers, hold cells of the
  flow before the ECO, lie in the channels: ``half_line[4].u_sram.group_zero[8]`` (-1.5 ps),
  ``half_line[5].u_sram.rdata[220]`` (-1.4 ps), ``half_line[5].u_sram.group_zero[3]``
  (-1.1 ps), ``u_half_buffer.enable_y[2]`` (-0.8 ps) and ``u_half_buffer.mem_we[6]`` (0.0 ps).
- Registers at ports, in sessions by hand at SS, TT and FF (the latency midway between early
  and late arrival, against ``mean_clock_arrival``): the latest register of ``clk`` at a port
  is 37.6, 40.7 and 42.3 ps after the mean, ``u_blender.pixel_data[6]`` on ``clk_leaf_217``,
  which stayed; on r22's final views the same reading gave 82.6 ps at FF, sign-off's figure.
- Clock slew at TT (a session on the final database and extraction): 52.5 ps at worst, as r22.
- Macro inputs, func (the flow's view): setup +237.5 ps at SS (``wd_in[111]`` of
  ``quarter_line[7]``), hold +74.9 ps at SS and +5.2 ps at FF.
- Hold cells in the macro channels: 552 of the 5,855 hold cells on r20's route database lie in
  channels (the tree stage's and global routing's repairs, which run without the channels
  blocked); the ECO adds none there.

What r23 decides
----------------

Timing the changed clock nets on routed parasitics closed the electrical miss that r22's
estimates hid, and the late-port leaves closed port skew. What remains at FF comes from the
global-route estimates of the short nets around new hold buffers, which read heavier than the
route and let the FF pass stop at +5 ps where the route gives -9.3 ps, and from channel
registers whose drivers are hold cells inside the channels. The next change is a hold pass on
the routed database after the ECO's route, on extracted parasitics, for the few endpoints left,
followed by one more incremental route, and the channel blockages in the tree stage's and
global routing's hold repairs.

Sign-off (record run)
---------------------

``make signoff NUM_CORES=8 ROUTE_CORES=14 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``: every flow
stage unchanged by content, then the record run of signoff (about 1 h 53 min; routing, its
last long check, ended at 5,987 s). The project's own checks ran beside it on the same final
views, in sessions by hand with the make targets of ``make own-checks``. Excerpts in
r23_excerpts.txt.

- SIGNOFF OPEN with 28 checks passing (lock, size, structure, design, equiv, bench, coverage,
  grid, lvs, placement, gatesim 24 of 24, rtl, crossings, drc, mutants, parasitics,
  electrical, corners, power, macros, exceptions, constrained, clocks, sdc, ir, routing,
  goals, faults 8 of 8); slack is open, its failing items on the pending list; record wrote 18
  figures to runs/signoff.csv.
- Setup: +16.6 ps at SS in func and bist, +129.9 ps at TT, +188.4 ps at FF; shift +514.9 ps
  at SS.
- Hold: +12.3 ps at SS, +8.7 ps at TT, -9.3 ps at FF in every mode (7 endpoints, 21.5 ps in
  all); output hold met in every mode, +3.4 ps in shift at FF at ``s_axi_rdata[3]`` (r22:
  -1.4 ps at ``s_axi_wready``).
- Electrical: no pin over 320 ps, worst 319.6 ps at SS
  (``u_half_buffer.g_macro[3].word_y[131]/D``); capacitance at most 14.5 fF of 23.0.
- Clocks: all 21 items pass; port skew of clk 37.6, 40.7 and 42.3 ps at SS, TT and FF
  (``u_blender.pixel_data[6]``), 0 of 461 registers over (r22: 73.3, 79.0 and 82.6 ps, 15
  over); clock slew at TT 52.5 ps.
- drc: no judged marker; power 129.1 mW on the workload run, IR drop 0.91% (VDD) and 0.85%
  (VSS), 1.403 m of wire, 134,976 placed cells with 21,078 um2 of cell area.
- Own checks: check-scan (24 chains, 943 to 944 flip-flops, 1,144 bits), check-four-state,
  check-capture (3,360 of 3,360), check-vt (12.60%), check_floorplan (59.9%) and check-v1
  (420,290 cuts) pass; check-clocks fails: clk latest 440.3 ps at SS, skew 269.5 ps at SS and
  222.0 ps at FF; axi_clk 283.0 ps at SS, met.

