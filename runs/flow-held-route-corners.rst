Corner spacing against held nets, on a small block
==================================================

Every incremental route of this project (the ECO's, ``make marker-route``)
holds the unchanged nets as special nets, whose shapes the detailed router
takes as fixed (``flow/scripts/eco_route.tcl``). On variant a0n the marker
route's router read 2 markers at its end, and sign-off's routing check
then counted 21 corner spacing markers where the new wires turn beside held
nets (run record "Detailed route of variant t3"). This run asks, on a block
small enough to route in a minute, whether the router checks corner spacing
against held shapes at all, and whether another way of holding them does
better. It changes no design file.

The block is the flow's own example design gcd on the same ASAP7 platform,
routed by the stock flow on 2 threads (431 signal nets with guides). The
router's checker (``drt::check_drc``) was run on each result database,
read back with every net regular; sign-off's routing check is that checker
without its false markers at tile edges ('signoff help layout').

.. list-table::
   :header-rows: 1

   * - database
     - router's last count
     - checker on the result (corner spacing among them)
   * - stock route
     - 0
     - 5 (1)
   * - every 8th net (53) rerouted, the rest held as special nets
       (``eco_route.tcl`` as landed)
     - 0
     - 7 (3: 2 new, each between a rerouted net and a held net)
   * - the same, the checker run while the held nets are still special
     - 0
     - 0: held (fixed) shapes are not checked against the new wires
   * - the same, held as obstructions instead of special wires
     - 0
     - 10 (2: 1 new; 4 more end-of-line and spacing markers)
   * - the 4 nets of the two new markers rerouted again, the rest held
     - 0
     - 9 (5: 4 new, between the rerouted nets and other held nets)
   * - every net near the 53 left regular with its wire
       (``ECO_ROUTE_NEAR=1``; on this block all 378)
     - 4 (M1 spacing of the clock root net)
     - 5 (1, the stock route's): no new corner marker

What this decided
-----------------

- The router does not check corner spacing between its new wires and held
  shapes, whether those are special wires or obstructions; the checker
  finds the violations once the held nets are regular again. Rerouting the
  nets of such a marker with the rest held moves the violation to other
  held neighbours, so a loop of marker routes does not converge.
- Leaving the nets near the new wires regular gives no new corner marker.
  The router's remaining count is then made of markers that it reads in the
  reloaded wires and cannot clear (here the clock root net's M1 spacing;
  on variant a0m, 656), which the checker on the result does not list. An
  incremental route of that kind is judged by sign-off's routing check, not
  by the router's count, and should stop after few passes. On variant a0m
  such a route was killed for memory beside a sign-off run before sign-off
  read it; it has not yet been judged so at full size.
- ``flow/scripts/eco_route.tcl`` now gives every held net its global-route
  guides back after the route, so that a later marker route can free any
  net of its result (the run's third row needed that).
