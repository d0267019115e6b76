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

Not yet seen to fail: eco.tcl's checks that no clock net was changed and that no new cell of
the hold pass lies in a macro channel. Each needs
a repair pass on a planted database (about four minutes at full size), and none was run.
