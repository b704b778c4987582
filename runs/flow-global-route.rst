Global route of the base variant
================================

The clock tree database of the base variant (see the record of the base
variant's clock tree) was routed globally on M2 to M7 with the scripts of
commit d8a84a3 (``make grt``, 14 threads), and then repaired on the global
route's parasitics by ``flow/scripts/grt_repair.tcl``.

Congestion
----------

The first attempts with the flow's 30 rounds stopped on GRT-0116 with 35
overflowing edges out of a usage of 38%. The count fell from 1,121 after
five rounds to 20 after fifteen, and stayed between 20 and 25 after that.
Every overflowing edge in the report has a capacity of zero::

   violation type: Vertical congestion
        srcs: net:_035085_
        comment: capacity:0 usage:1 overflow:1
        bbox = (110.0100, 90.0600) - (110.5800, 90.6300) on Layer -

All of them lie in columns at x = 60.4, 65.0, 70.0, 100.3, 105.0, 110.0 and
115.1 um, under the M9 straps. There the M2 to M9 via stacks on every rail
take each vertical track of the GCell, and a cell pin inside the column
needs one. The route now runs 15 rounds with congestion allowed (39 edges,
usage 37.8%), since every pin has an access point
(``#stdCellPinNoAp = 0``) and the detailed router can leave such a column
on M2. The same run showed two flow steps that drop a congested route: the
incremental route that follows power recovery, and the antenna step. Both
are skipped in this stage (nothing changes between the incremental calls,
and ASAP7 has no antenna rules or diodes). A lasting cure is to keep
pins out of those columns, or to thin the via stacks under the M9 straps,
which needs a new floorplan and placement.

Timing on the route
-------------------

The placement estimate had setup met at SS after the tree. On the global
route it is far from met::

   tns max -148682.41
   wns max -1064.39
   clk period_min = 2175.39 fmax = 459.69

with 2,489 pins over the 120 ps transition limit, up to 1,203 ps. The worst
paths run through two-pin nets that placement repair had given a BUFx24 or
BUFx10, whose global routes are three to four times their half-perimeter.
``net53253`` joins (16.4, 18.6) and (133.2, 22.1) along the south edge, a
half-perimeter of 120 um, and carries 78 fF, about 450 um of wire. The
south row of table banks lies between its ends, so the route climbs over
or around the macros. The placement estimate sees a straight wire and
never buffers such a net.

The flow's repair after global route went through about 1,000 nets every
15 s at this size, on course for half an hour before its timing repair, and
it was first replaced by a
transition repair on the placement estimate before the route
(``pre_grt.tcl``). That repair cannot see the detours, so a repair on the
global route's parasitics (``grt_repair.tcl``) now follows the route and
starts from the saved database.

Repair on the route
-------------------

``make grt-repair`` (commit b9cca3f, 14 threads) took 30 minutes. It
buffered 937 nets with 2,105 buffers, resized 779 cells (705 of them to a
faster Vt) and added 1,056 hold cells, then routed the changes
incrementally::

   [INFO RSZ-0038] Inserted 2105 buffers in 937 nets.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 1056 hold buffers.
   worst slack max -452.73
   worst slack min 4.64
   tns max -76934.20

================================ ============= =============
Figure (global route estimate)   Before        After
================================ ============= =============
Setup WNS at SS                  -1,064.4 ps   -452.7 ps
Setup TNS at SS                  -148.7 ns     -76.9 ns
Hold WNS (worst corner)          -68.3 ps      +4.6 ps
Pins over 120 ps                 2,484         346
================================ ============= =============

Among the pins still over the limit are the AXI write channel outputs on
the notch's west edge (up to 389 ps), the inputs of the clock gates' tree
leaf buffers (about 268 ps) and long repair wires. Setup is far from met,
so detailed routing was not started.

Resistance-aware route
----------------------

M6 and M7 have about a quarter of M2's resistance per um, and the route
had left them at 23% and 8% of their capacity. The same clock tree
database was routed again in the variant ``grt2`` with the router's
resistance-aware mode (``ENABLE_RESISTANCE_AWARE=1``, part of the flow's
settings from commit c2ccf40) and repaired the same way (``make grt grt-repair
FLOW_VARIANT=grt2``, 8 threads). The congestion was the same (31
overflowing edges, all at zero capacity, usage 37.8%).

================================ ============= ============= =============
Figure (global route estimate)   grt2 before   grt2 after    base after
================================ ============= ============= =============
Setup WNS at SS                  -550.4 ps     -367.7 ps     -452.7 ps
Setup TNS at SS                  \-            -53.7 ns      -76.9 ns
Hold WNS (worst corner)          -40.9 ps      +3.7 ps       +4.6 ps
Pins over 120 ps                 2,471         335           346
================================ ============= ============= =============

The repair added 2,045 buffers on 927 nets, resized 1,059 cells (958 to a
faster Vt) and added 449 hold cells. Setup is still far from met. The
worst paths and the remaining transition misses of ``grt2`` were not read
yet. Placing the AXI output registers against the notch edges, and
keeping the repair's incremental route resistance-aware too, are the next
things to judge at this stage.
