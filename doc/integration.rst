Nyons-FVU integration
=====================

Nyons-FVU is one flat ASAP7 hard block of 398.304 x 250.56 um with 611 signal pins on three
edges and its supplies on M8 and M9 straps. It runs on one clock pin, ``clk``, from which it
divides its own AXI clock, and it is configured over AXI4-Lite. Ports, registers and ordering
rules are in the Nyons-FVU interface note, the scan and BIST procedures in the Nyons-FVU test
note and every pin's place in the Nyons-FVU pins table.

The views and figures below come from run r34 with ECO 1 and ECO 2, which is not a release.
Release 1.2 remains run r33 with ECO 1. Run r34 is a fresh clone of commit f75cca6, built in an
empty folder on a new build machine through to the GDS and ECO 1, whose reports equal r33's.
ECO 1 makes ``active_end`` take the new frame's V_ACTIVE - 1 at the frame's start edge. ECO 2
(commit 83c3d3a, with the sign-off configuration fixed in 74d883e) was then made on ECO 1's
routed database. It makes ``inset_last_row`` in ``u_frame_control`` take the new frame's value
at the inset's arm, together with the inset buffer's fill row, instead of one cycle after the
frame copy. The register's fan-in cone is copied in (112 SLVT cells and 39 input cells, which
are 37 HB1xp67 delay cells and 2 BUFx2 buffers) and the old cone removed (70 cells), and 222
nets were routed again without violations. The clock tree, ports, pins and placement are
otherwise unchanged, as sign-off's frozen check confirms.
The sign-off record run of ECO 2 ends ``SIGNOFF PASS`` with 30 checks passed, and antenna,
rebuilt, levels and record not applicable.

The clock tree misses the plan's limits. The project's check-clocks measures the latest
``clk`` sink at 425.5 ps at SS against 350 ps, and a skew of 255.3 ps at SS and 207.0 ps at FF
against 80 ps, while ``axi_clk`` ends at 280.5 ps, within its 420 ps. The clock checks of
sign-off passed on run r33 with ECO 1, with clock slew at TT of up to 49.8 ps against 60 ps and
port skew of up to 38.2 ps against 47.05 ps.

Delivery
--------

``make handoff`` builds the views from the routed final database into ``handoff/`` of the
build folder and reads each one back in the tool that uses it.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - notes
   * - layout
     - ``gds/nyons_fvu.gds``
     - the flow's final GDS with the kit's cells, in which the macros are empty cells
       (fakeram views)
   * - abstract
     - ``lef/nyons_fvu.lef``
     - outline, signal pins, ``VDD`` and ``VSS`` straps on M8 and M9 as pins, M1 to M7
       obstructed over the outline
   * - timing models
     - ``lib/nyons_fvu_func_{SS,TT,FF}.lib``, ``lib/nyons_fvu_bist_{SS,TT,FF}.lib``
     - one cell ``nyons_fvu``, from the routed timing with extracted parasitics
   * - parasitics
     - ``spef/nyons_fvu_{SS,TT,FF}.spef``
     - one extraction, see Timing views
   * - netlists
     - ``netlist/nyons_fvu.v``, ``netlist/nyons_fvu_lvs.v``
     - the final netlist, and for LVS the same with taps and fill, supplies connected
   * - constraints
     - ``sdc/nyons_fvu_{func,bist,shift}_{SS,TT,FF}.sdc``
     - standalone, every value resolved, one file for each mode and corner
   * - pins
     - ``pins/pins.csv``, ``pins/pins.rst``
     - side, layer and position of every pin and strap
   * - scan
     - ``scan/scan_chains.csv``, ``scan/scan_chains_cells.csv``
     - the 24 chains, see the Nyons-FVU test note
   * - records
     - ``reports/models.txt``
     - models against the block's own port timing

Clocks
------

``clk`` enters on M3 at the southwest corner (2.169 um from the corner on the south edge). It is
the core clock of 941 ps (1.0625 GHz) in func and bist, and ``scan_clk`` of 10 ns in shift. A
spine of BUFx16f repeaters on M6 and M7 takes it from the pin north to the core's middle row
and then east. Ribs at the repeaters feed the tile drivers, and the leaves are BUFx16f buffers
and copies of the clock gates. The branches nearer the pin are padded with BUFx4f chains
toward the arrival of the far ones.

The SoC balances its clock tree against the block's insertion delay, from the ``clk`` pin to
the clock pins of the registers and macros. The figures below are without OCV derates, from
an ideal edge at the pin, so the SoC's own derates and pin slew apply on top. They are the
arrivals of the rising ``clk`` edge at every register and macro clock pin in the sessions of
``make handoff`` that write the func models, with propagated clocks on the extracted
parasitics and the SDC's driving cells and derates removed. The mean is taken over the sinks.
The bist sessions give the same figures. The models carry the earliest and the latest as
``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk``.

.. list-table:: Insertion delay of clk, ps (run r34 with ECO 1 and ECO 2, routed, extracted)
   :header-rows: 1

   * - corner
     - core registers and macros: earliest / mean / latest
     - AXI registers: earliest / mean / latest
   * - SS
     - 171.8 / 316.2 / 396.5
     - 231.7 / 244.9 / 258.4
   * - TT
     - 133.8 / 249.9 / 331.8
     - 177.2 / 188.3 / 200.0
   * - FF
     - 113.8 / 215.2 / 299.3
     - 148.9 / 159.0 / 170.5

We recommend balancing against the mean of the core registers. The spread of 225 ps at SS is
the block's clock miss against a skew limit of 80 ps, and the latest arrival is above the
plan's 350 ps. The earliest sinks are macro clock pins. With OCV the macros arrive from
170.2 ps at SS, and the flip-flops alone span 262.7 to 425.5 ps (the flow's final clock
report, run r34 with ECO 1 and ECO 2).

``axi_clk`` is made inside the block. A clock gate in ``fvu_clock_divider`` passes every second
``clk`` pulse, so ``axi_clk`` (1,882 ps) rises with every second rising edge of ``clk`` and is
high for half a core cycle. Its enable is ``axi_phase``, registered on ``clk``. The SoC drives
``axi_phase`` high in the core cycle that ends one core edge before each rising edge of its own
AXI clock, so the block's AXI edges coincide with the SoC's. ``axi_phase`` keeps toggling
during reset. It is a ``clk`` input with the budget of the layer streams.

The ``s_axi_*`` ports and ``irq`` belong to ``axi_clk``. At the boundary there is no AXI clock
pin, so the timing models give their arcs against ``clk``, through the divider's gate. Because
the block's AXI registers take and launch only at every second ``clk`` edge, the SoC gives
these paths two core cycles: a multicycle of 2 for setup and 1 for hold, counted in ``clk``
cycles, between its AXI clock and the block's ``clk`` pin. The block's own SDC times them
against ``axi_clk`` directly.

Reset
-----

``rst_n`` is asynchronous and low active, and must stay low for at least 16 core cycles with
``clk`` and ``axi_phase`` running. Inside, it reaches only the first stages of two reset
synchronizers (three flip-flops each, one on ``clk`` and one on ``axi_clk``), within one core
period (941 ps) of the pin, and it has no hold requirement. Both domains enter and leave reset
synchronously, the AXI domain up to six core cycles after the core. The timing models carry a
setup arc on ``rst_n``, which comes from that 941 ps path limit and can be ignored by a SoC
that treats ``rst_n`` as asynchronous.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clock on ``clk``
     - notes
   * - func
     - 0
     - 0
     - 941 ps
     - normal operation
   * - bist
     - 0
     - 0
     - 941 ps
     - BIST started over AXI, the macros take the BIST bundle
   * - shift
     - 1
     - 1
     - 10 ns
     - scan chains shift, every clock gate open, resets held inactive
   * - capture
     - 1
     - 0
     - pulses
     - not timed by an SDC of the block

``test_mode`` is static: it must not change while ``clk`` runs in func. ``scan_in`` must be
driven in every mode, and ``scan_out`` toggles in func, since the chains' last flip-flops are
functional registers.

Scan and BIST
-------------

The 24 chains run from ``scan_in[i]`` to ``scan_out[i]`` and hold 943 or 944 flip-flops each
(run r34 with ECO 1 and ECO 2). Memory BIST runs March C- on all 19 macros at once in about
2,600 core cycles and reports one fail bit per macro in ``BIST_RESULT``. Both are described in
the Nyons-FVU test note, with the chain file and the register sequence.

Power
-----

The block has one supply pair. ``VDD`` and ``VSS`` are pins on every strap of M8 (running east
to west) and M9 (running south to north), 1.6 um wide at a pitch of 21.6 um for each net, with
``VDD`` and ``VSS`` 5.4 um apart. The SoC may join either layer. Inside, the grid has M1 and M2
rails at 0.54 um, M5 and M6 straps at 5.4 um, M7 straps at 10.8 um, and M5 straps over the
macros, whose own supply pins are M4 stripes.

.. list-table:: Power and static IR drop (run r33 with ECO 1, sign-off)
   :header-rows: 1

   * - figure
     - value
   * - total power, workload run, func at TT
     - 129.0 mW
   * - of which macros
     - 92.2 mW
   * - of which clock network
     - 15.4 mW
   * - leakage
     - 2.9 mW
   * - static IR drop, VDD
     - 0.91% (6.34 mV)
   * - static IR drop, VSS
     - 0.91% (6.38 mV)

The IR figures are static, with ideal supplies on the M9 straps, against a limit of 3% per
rail. The macro powers are assumed: 1.5 mW for each fakeram_256x128, 2.5 mW for each
fakeram7_256x256 and 0.4 mW for the radial table, beside what their Liberty views state.

Physical view
-------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline
     - 398.304 x 250.56 um (99,799 um2), origin at the lower left corner
   * - core
     - 393.984 x 246.24 um, 2.16 um inside the outline on every side
   * - signal routing
     - M2 to M7
   * - signal pins
     - south edge on M3 and M5 (185 pins within 40 um of the southwest corner), west edge on
       M4 and M6 (the layer streams), east edge on M4 and M6 (the pixel output)
   * - supply
     - straps on M8 and M9 over the whole block
   * - macros
     - 19 fakeram macros, pins and supplies on M4

The parent must keep M1 to M7 clear over the whole outline, as the abstract's obstructions
give, except for the openings at the pins, which leave each layer's spacing free around the
pin so that a wire can land on it from outside. M8 and M9 may be used between the straps at
the layer's spacing. Signal pins are 0.2 um deep and sit on the layer's tracks at the edge,
so the parent should keep a routing channel free in front of each pin edge. No placement halo
is needed for the block's sake: its cells end 2.16 um inside the outline, with tap cells at
every row end, and parent rows may abut the outline.

Timing views
------------

The Liberty models are written by OpenSTA from the routed netlist with the extracted
parasitics, one session for each mode and corner. They hold setup and hold constraints of
every input against ``clk``, clock-to-output tables over the external load, and the clock
insertion of ``clk``. They are written without the SDC's driving cells and OCV derates and
without clock uncertainty, so the SoC's own derates and uncertainty apply to them.
``test_mode`` and ``scan_en`` have no arcs, since func and bist hold them at 0, and the
constant response bits ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` and the ignored address bits
``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]`` have none either. The clock-to-output arcs are
the latest figure. For hold at the SoC the earliest clock-to-output is listed in the models'
record (``reports/models.txt``). At FF it is 296.8 ps for the pixel output, 219.0 ps for the
register port and 281.5 ps for the stream readies (run r34 with ECO 1 and ECO 2).

The func and bist models agree within 0.1 ps on every arc at every corner on run r34 with
ECO 1 and ECO 2, since the BIST select changes no path from or to a port. Both are delivered,
and either serves.

.. list-table:: Worst port figures of the func models, ps (run r34 with ECO 1 and ECO 2)
   :header-rows: 1

   * - ports
     - figure
     - SS
     - TT
     - FF
   * - layer streams in
     - setup / hold
     - 16.2 / 261.5
     - -0.1 / 202.2
     - -10.4 / 173.7
   * - layer stream readies
     - clock to output
     - 581.0
     - 444.2
     - 367.4
   * - ``axi_phase``
     - setup / hold
     - -184.0 / 226.7
     - -150.2 / 180.0
     - -131.3 / 157.8
   * - gaze
     - setup / hold
     - -45.2 / 242.4
     - -56.4 / 192.9
     - -61.7 / 166.1
   * - register port in
     - setup / hold
     - 528.7 / 206.0
     - 325.0 / 165.2
     - 213.4 / 144.0
   * - register port out, ``irq``
     - clock to output
     - 424.7
     - 310.2
     - 247.3
   * - pixel output
     - clock to output
     - 610.4
     - 461.9
     - 380.0

The inputs' hold figures of 144 to 262 ps and the negative setup figures come from the clock
insertion inside the block, which the SoC's tree balances when it clocks the pin that much
earlier.

The block's SDC gives the budgets that sign-off checks these figures against, counted from the
clock edge at the mean register arrival. In func the layer streams, ``axi_phase`` and the scan
ports have 470 ps of input and output delay, gaze 520 ps, the pixel output 380 ps, and the
register port and ``irq`` 850 ps against ``axi_clk``. Every port budget has a minimum of 0.
The block's SDC also sets a driving cell of BUFx2_ASAP7_75t_R on every input and 5 fF on
every output.

The kit has one extraction rule set (``rcx_patterns.rules``, one density model) and no
corner rules, so the flow's one extraction serves SS, TT and FF, and the three SPEF files are
the same file. Wire capacitance is 249.2 pF at every corner (run r34 with ECO 1 and ECO 2,
sign-off). A SoC that needs RC corners must extract the block again with its own rules.

The standalone SDC files were written by OpenSTA from the block's SDC, one session for each
mode and corner on the routed parasitics, and source no other file. The port budgets count
from the clock pin of one register inside the block, the one nearest the mean clock arrival
at that corner (``-reference_pin``), so each corner has its own file and the files serve with
the netlist, not with the models. Read back with the netlist and the corner's parasitics in
OpenSTA, each gives the worst slacks of the block's SDC in its mode at its corner, and these
equal sign-off's (run r34 with ECO 1 and ECO 2). A file read at another corner than its own
can miss hold on the input paths.

.. list-table:: Worst slack of the standalone SDC files, setup / hold in ps (run r34 with ECO 1 and ECO 2)
   :header-rows: 1

   * - mode
     - SS
     - TT
     - FF
   * - func
     - 17.3 / 3.8
     - 146.3 / 6.2
     - 200.3 / 2.5
   * - bist
     - 17.3 / 3.8
     - 146.3 / 6.2
     - 200.3 / 2.5
   * - shift
     - 516.4 / 3.8
     - 615.4 / 6.4
     - 667.5 / 2.5

The kit's ICG cells carry the condition ``when : "(ENA) + (!ENA * SE)"`` on their clock arcs.
With ``test_mode`` held at 1, as in shift, OpenSTA then passes no clock edge through the
clock gates. With the kit's SEQ Liberty as shipped, the 9,905 registers behind the gates are
not timed in shift, and the mean arrival that places the budgets is taken over the other
12,743 registers alone (314.9 ps at SS against 323.8 ps over all 22,648, run r29). The
hand-off therefore writes and reads every file with copies of the kit's SEQ files that lack
that condition (40 lines in each file, on the enabled clock arcs, the pulse-width checks and
the power of the ICG cells), as sign-off times the block. The arcs of a closed gate keep
theirs. A SoC that times shift in OpenSTA should read the SEQ files in the same way, because
with the kit's files as shipped the gated registers stay untimed in shift.

Estimates
---------

The macros have a typical timing view only, which every corner shares, and no power view of
their own. So these figures are estimates:

- every timing path through a macro: the read data into the capture registers and the
  macros' input setup and hold;
- the clock insertion at the macros' clock pins, whose loads come from the typical view;
- the macro power and with it the total power and the IR drop.

The block's worst slacks are not on macro paths. The worst setup at SS lies on a path
from the half buffer's window registers into the gradient registers of ``upscaler_half``, and
at TT and FF on the ``quarter_valid`` input. The worst hold lies on input paths at SS and TT,
from ``half_data[40]`` into the half buffer's stream register and from ``scan_in[22]`` into
the quarter buffer's, and at FF on a scan connection inside the half buffer (sign-off, func,
run r34 with ECO 1 and ECO 2).
