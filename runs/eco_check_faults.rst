The ECO stage's own checks on planted inputs
============================================

Each check of flow/eco.tcl and flow/eco_route.tcl that stops the stage was run once on a bad
input, by hand at one thread, on the databases of run r19 (the same as r20's ECO). Each run
ended with exit code 1 and the message below.

.. list-table::
   :header-rows: 1

   * - check
     - planted input
     - message
   * - eco.tcl, corner
     - ``ECO_CORNER=TT``
     - ``ECO_CORNER TT is not one of SS, FF``
   * - eco.tcl, setup-critical list of the SS pass
     - the FF pass in a folder without ``eco_setup_critical.txt``
     - ``no list of setup-critical endpoints from the SS pass: .../eco_setup_critical.txt``
   * - eco.tcl, global routes
     - r16's placed database (no global route)
     - ``the database holds no global routes``
   * - eco_route.tcl, entry check
     - r19's FF-pass database with the guides of one unrouted net (``_000440_``) cleared
     - ``net _000440_ has neither wires nor guides``
   * - eco_route.tcl, overflow of a pass
     - a non-empty ``eco_SS_congestion.rpt`` in the reports folder
     - ``the SS pass left global-route overflow, see .../eco_SS_congestion.rpt``
   * - eco_route.tcl, nets to reroute
     - ``ECO_REROUTE_NETS=no_such_net``
     - ``ECO_REROUTE_NETS names no_such_net, which the database does not hold``
   * - eco.tcl, pass (added with the clock and shift passes, 3707079)
     - ``ECO_MODE=bogus``
     - ``ECO_MODE bogus is not one of flow, shift, clock``
   * - eco.tcl, shift pass corner
     - ``ECO_MODE=shift ECO_CORNER=SS``
     - ``the shift pass repairs hold and runs at FF only``
   * - eco.tcl, clock pass corner
     - ``ECO_MODE=clock ECO_CORNER=FF``
     - ``the clock pass judges clock slew and runs at SS only``
   * - eco_route.tcl, passes to check (added with the route after the clock pass, 676ec46)
     - ``ECO_ROUTE_PASSES="clock bogus"`` on r22's shift-pass database
     - ``ECO_ROUTE_PASSES names bogus, which is not one of clock, SS, FF, shift``
   * - flow/spef_nets.py, a named net without a section (41f4f37)
     - r22's extraction of its clock pass's database, in which the 49 clock nets that the
       pass changed have no wires, with the list of those nets
     - ``spef_nets: 49 of 49 nets have no section in .../eco_clock.spef, first axi_clk``

The last two were run in r23's session (the first with the flow of 676ec46, the second with
flow/spef_nets.py of 41f4f37); each ended with exit code 1. On the same list taken from r22's
final extraction, where those nets are routed, flow/spef_nets.py wrote all 49 sections.

In r24's session three more stops of the clock pass were seen to fail, each in a clock pass
(flow/eco.tcl of 27800de, by hand at two threads, with r23's extraction of r20's route) on a
copy of r20's routed database planted by an odb script; each ended with exit code 1:

.. list-table::
   :header-rows: 1

   * - check
     - planted input
     - message
   * - clock leaf split, a copy that cannot be created
     - an instance named ``clk_leaf_10_split_buffer`` already in the database
     - ``clock leaf split of clk_leaf_10: cannot create clk_leaf_10_split_buffer``
   * - late-port leaf, a copy that cannot be created
     - an instance named ``clk_leaf_221_port_buffer`` already in the database
     - ``late port registers: cannot create clk_leaf_221_port_buffer``
   * - V1 corner spacing, cell orientation
     - ``clk_icg_31_11`` turned to R90
     - ``clk_icg_31_11 has orientation R90``

Not yet seen to fail: eco.tcl's checks that no clock net outside the clock pass's list was
changed and that no new cell of a hold pass lies in a macro channel, and the clock leaf
split's stop on an empty group. The input of none of them can be planted: the passes make
every clock net dont_touch and block the channels themselves, and the split's groups come from
the pins' own positions. Each would need an edited copy of the script, and none was run.

The post-route hold pass (flow/eco_hold.tcl, 4892420) was run on planted inputs in r24's
session, by hand at two threads, on r23's databases and extraction; each run ended with exit
code 1:

.. list-table::
   :header-rows: 1

   * - check
     - planted input
     - message
   * - corner
     - ``ECO_CORNER=TT``
     - ``ECO_CORNER TT is not one of SS, FF``
   * - global routes
     - r23's placed database
     - ``the database holds no global routes``
   * - setup guard of the SS session
     - the FF session in a folder without ``hold_setup_guard.txt``
     - ``no setup guard from the SS session: .../hold_setup_guard.txt``
   * - nets without wires
     - r23's shift-pass database (its changed nets unrouted) with the ECO's extraction
     - ``1683 nets of the input database have no wires``

flow/eco_route.tcl's check of the nets to reroute, after its loop variable was renamed
(4d785b3), on r24's hold-pass database with ``ECO_REROUTE_NETS="_003297_ no_such_net"``:
``ECO_REROUTE_NETS names no_such_net, which the database does not hold`` (exit code 1).

Not yet seen to fail in the hold pass: its stops on no macro channel, on HB2xp67 and BUFx2 of
different widths, on a library without one of the four masters, on a wider cell swapped in a
channel, and on global-route overflow. None of them can be planted without editing the
script or the kit's files, and none was run.

The project's check of V1 corner spacing (flow/check_v1.py, make check-v1) was run on
planted inputs as well; each run ended with exit code 1:

.. list-table::
   :header-rows: 1

   * - planted input
     - message
   * - r20's final DEF
     - ``check-v1: FAIL, 2 V1 pairs closer than 23 nm corner to corner; ...``
   * - the stand-in DEF with the patch of its fault entry (tests/faults/v1_corner.patch)
     - ``check-v1: FAIL, 1 V1 pairs closer than 23 nm corner to corner; ...``
   * - the stand-in DEF with a via named ``VIA23X``
     - ``check-v1: FAIL, net clock uses via VIA23X, whose cuts this check does not know``
   * - the stand-in DEF at 2,000 units per micron
     - ``check-v1: FAIL, the DEF's units are 2000, not 1000 per micron``
   * - no cell LEF (``/dev/null``)
     - ``check-v1: FAIL, no cell masters in the LEFs``

The tree stage's trial scan order (flow/scan_order.tcl, ``SCAN_ORDER=1``) traces every chain
before and after it puts the chain in order again, and stops on a chain that does not trace.
It was run by hand at one thread on two planted copies of r25's tree database
(``steps/4_1_cts_tree.odb``); each run ended with exit code 1:

.. list-table::
   :header-rows: 1

   * - planted input
     - message
   * - the scan input of ``u_feather.low[1][8]`` disconnected
     - ``scan order: chain 12 ends at u_feather.rise_end\[1\]\[8\]$_DFF_P_, which does not reach scan_out[12]``
   * - the scan input of ``bist_stage_half/bundle_out[0]`` moved onto the net of
       ``u_feather.low[1][8]``'s scan input, so that chain 12 forks
     - ``scan order: chain 12: 2 scan inputs after 40 flip-flops``

Not seen to fail: its stops on a chain that loses or gains flip-flops in the new order and on
a chain that does not trace in its new order after the rewiring, which no input can reach
without editing the script, and its stop on a clock pin without an arrival.

The ECO's guard for nets whose global route misses a pin (d2a22ff) was seen to act once, on
r25's SS pass, where it left ``_083063_`` out of repair and the pass ran to its end (exit code
0). It retried the repair in the same session, on timing that had lost the extraction (see
runs/r28_eco_rerun.rst). From 1efcbdf a pass stopped by RSZ-0074 writes the net to its list
and ends, and flow/eco.mk runs it again in a new session with the listed nets dont_touch.
That stop was seen on r25's SS-pass input (``eco/eco_clock.odb`` and its extraction, by hand
at three threads, a copy of flow/eco.tcl cut after the repair): the first session ended with
exit code 1 and ``stale global route: RSZ-0074 on net _083063_, written to .../stale.txt; the
pass runs again with it dont_touch``, and the second ran to its end. The stop on a list that
names a net the database does not hold, on the same input with the list holding
``no_such_net``, at one thread: ``.../stale_bad.txt names no_such_net, which the database does
not hold`` (exit code 1). Not seen to fail: the stop on a net that stops repair again after
being set dont_touch; no input is known that reaches it.

flow/eco.mk's stop after five sessions was seen to fail on a stand-in for OpenROAD
(tests/faults/eco_sessions.mk and tests/faults/eco_sessions_stub.sh, which call the stage's
own ``run_eco`` and end each session as a pass stopped by RSZ-0074 does, with a new net each
time). With every session stopped (``FAULT_STOPS=5``) the recipe printed four restarts
(``eco_SS: stopped by RSZ-0074 on stub_net_1, runs again with it dont_touch`` to
``stub_net_4``), then the fifth session's log tail, and ended with exit code 1 (make: 2), with
``eco_SS_stopped_1.log`` to ``_4.log`` kept and five nets in the list. With one session stopped
(``FAULT_STOPS=1``) it restarted once and ended with exit code 0.

The post-route hold pass's swap of launching flip-flops to RVT (d719865) stops in its FF
session when the SS session's list of flip-flop setup slacks is missing. Run by hand at one
thread on r25's ECO database and extraction, in a folder with the setup guard but without
``hold_vt_guard.txt``: ``no setup slacks of the flip-flops from the SS session:
.../hold_vt_guard.txt`` (exit code 1). Not seen to fail: its stop on a library without the
RVT variant of a flip-flop, which needs an edited copy of the kit's files.
