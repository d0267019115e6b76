r23: the ECO with a detailed route after its clock pass, on r20's route
======================================================================

Run r23 is the flow of 27800de (the ECO of 676ec46, 41f4f37 and 27800de) on r20's detailed
route: a copy of r22's build folder without its ECO and final stages, in which ``make final
NUM_CORES=8 ROUTE_CORES=14`` found every stage to the detailed route unchanged by content and
ran the ECO and final stages. Two attempts came before it (below). The record run of sign-off
followed in a checkout of @RECORD_COMMIT@ on that build folder.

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

@R23_RESULTS@
