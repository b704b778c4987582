Closure ECO with buffers
========================

The closure ECO of the routed database of variant ``d50`` (run record
"Detailed route of variant d50") with buffers and sizing, and a detailed
route of the changed nets only::

   make eco FLOW_VARIANT=a0 ECO_SOURCE_VARIANT=d50 ECO_MOVES=full \
     ECO_HOLD_MARGIN=3 ECO_ROUTE_END_ITERATION=10 FLOW_CORES=14

``make signoff`` runs the same ECO on its own route (``A0_ECO_MOVES=full``).
Both timing sessions (``flow/scripts/eco.tcl``, stage shift, then stage
func) read sign-off's extraction of d50; the route is a third session
(``flow/scripts/eco_route.tcl``) that needs no timing data.

The route of the changed nets
-----------------------------

The run record "Vt-swap ECO of variant d50" said that the detailed router
has no incremental mode. That was wrong: when it starts on a database in
which some nets have wires, it keeps those nets in its first three passes
(its incremental rip-up mode) and routes the others. The first tries of
this ECO (variant a0r, scripts between commits bee37aa and b6b3db4) still
could not use it as it is on this design:

=========================================== ======================== ======================
try                                         router's first pass      what was done
=========================================== ======================== ======================
every net keeps its global-route guides     1,315,113 guides read;   stopped at 20%
                                            track assignment laid    (14:52 min), to keep
                                            577,510 vertical wires;  the machine
                                            42.4 GB at 20% (a whole
                                            route: 28.3 GB at 20%
                                            after 3:23 min)
guides removed from the nets that keep      37.7 GB four minutes     stopped
their wires (and glibc's malloc arenas      into the first pass; pin
limited to 4, which made pin access take    access took 17:15 min
17 minutes)                                 (3:46 with the default)
nets that keep their wires held as special  390, 30, 22, 4, 4, 1     the router stopped
nets, their shapes as special wires         violations after passes  OpenROAD with a
                                            0 to 5; 8:03 min, peak   segmentation fault in
                                            25.3 GB                  dbITerm::setAccessPoint
                                                                     while writing its
                                                                     results
the same, with the stored pin access data   the same passes          the router replaced
cleared first                                                        the wires of all
                                                                     114,391 held nets
                                                                     (caught by the
                                                                     script's check,
                                                                     FLW-1010)
the same, with each held net's wire         the same passes; one     used
detached during the route and attached      violation left after
again after it                              pass 10
=========================================== ======================== ======================

So ``flow/scripts/eco_route.tcl`` now:

- holds every net that keeps its wire: the net becomes special, each
  segment and via of its wire becomes a special wire (2,490,924 shapes,
  29 s), its guides are taken off and its wire is detached; the router
  takes special wires as fixed and routes only the nets without a wire;
- resets every cell's pin access index and removes the stored access
  points, since the ECO's new and resized cells have none while the others
  keep the source route's, and that mix stopped the router's writer;
- after the route, destroys the special wires, makes the nets regular
  again, attaches each held wire back and checks that every held net has
  the wire it had (its shape and opcode counts); it stops with FLW-1010
  otherwise. ``tests/eco_route_held_wires.tcl`` replaces the route by a
  step that destroys one held wire, and the script then stops with
  ``FLW-1010 ECO: 1 held nets came out of the route with another wire``
  (run by hand on variant a0r; it needs a routed ECO database, so it is
  not in CI).

The markers of the source route (121 at sign-off on d50) are fixed shapes
to the router in this scheme, so it neither fixes nor counts them; only the
ECO's nets are routed and checked against them.

Transitions
-----------

On a0r the resizer left 61 pins over 120 ps at SS after its repair, and
sign-off's extraction of a0r (below) read more. Three causes, each with a
change in ``flow/scripts/eco.tcl``:

- Its estimate of a net it changes: the session had no source of
  estimates (EST-0027, "using wire load models"), so a new or changed net
  had no wire, and long nets read as met. The session now sets placement
  estimates for every net and reads sign-off's extraction over them again;
  repair_design then found 403 slew violations in mode shift alone and
  inserted 407 buffers. It repairs to a 15% margin in both modes.
- The clock trunk: repair_design does not touch clock nets.
  ``clkbuf_5_1__f_clk`` (BUFx8) stood beside its parent at x = 89.6 um,
  and its 16 leaf buffers lay at x = 4 to 15 um; their inputs read 149 ps.
  A clock buffer whose net is over the limit is now moved halfway between
  its driver and its loads' centroid (to (50.0, 24.8) um), and legalized.
- The scan enable nets to port 0's clock gates (SE pins up to 151 ps), and
  output ports whose buffer stands 63 um from the port: drivers are sized
  up one step at a time within their Vt; loads still over get one buffer at
  their centroid (insert_buffer). On d50's timing alone, this left 19 pins
  over, 14 of them the clock trunk that the move addresses.

The first database: variant a0r
-------------------------------

Variant a0r is the ECO with the scripts of commit b6b3db4 (no source of
estimates, every unchanged net held, no transition steps beyond
repair_design): 112 cells added, 26 resized, 2 moved; 284 nets routed in
8:03 min at a peak of 25.3 GB. Its own timing after the round: setup
+8.1 ps at SS, hold +3.0 ps at FF (func), shift setup +11.2 ps. Sign-off,
``signoff run signoff/thurso_rbu.toml -D variant=a0r -j 8`` (about 55 min):
SIGNOFF FAIL, 23 checks passed.

================================= ======================= =========================
figure                            d50 (before)            a0r
================================= ======================= =========================
setup, func, SS                   -5.8 ps                 -56.4 ps (75 endpoints,
                                                          u_bank2.macro_row[3])
output setup, func, SS            met                     -43.9 ps (core1_req_ready)
pins over 120 ps, SS              157, worst 158.6 ps     150, worst 289.5 ps
routing markers (sign-off items)  163                     241 (60 corner spacing,
                                                          17 more end-of-line)
DRC markers                       10 in 5 rules           33 in 7 (M2.S.6 5 and
                                                          M3.S.6 14 new)
LVS shorts                        11                      12
================================= ======================= =========================

So a0r is worse than d50 on every class it touched, and is not used. The
timing and transition losses come from the missing estimates (new nets had
no wire in the session); the new markers from the held nets, whose special
wires the router did not check by the corner spacing and end-of-line
rules. Both are changed in the scripts that follow (sections above, and
nets near the ECO's nets now stay regular).

The tries of variant a0 that followed all stopped in stage func, in
repair_timing's first move, with GRT-0703 (no global-route segment reaches
a pin), so none reached the route:

============ ================================================ ===========================================
commit       what the stages did before repair_timing          stage func's timing before repair_timing
============ ================================================ ===========================================
f947366      transitions in both stages: shift's repair_design setup -122.9 ps, 338 endpoints (the
             found 403 violations and inserted 407 buffers;    source's extraction read over the 407 nets
             the clock buffer moved; 2 load buffers             that stage shift changed)
6e0636d      transitions in stage func only, no move:           setup -79.3 ps, 202 endpoints
             412 violations, 415 buffers, 65 resized,
             14 size steps (clock buffers among them)
327d596      the same, clock drivers not sized: 9 size steps     the same
============ ================================================ ===========================================

The common factor of these tries and not of a0r is the placement estimates
(``estimate_parasitics -placement``) set under sign-off's extraction. The
setup readings before repair_timing are also far below a0r's: the 415
transition buffers sit on critical paths, whose new nets are now estimated
with wire.

Two more tries changed the estimates:

- Global-route estimates (commit 2020e34): stage shift ran through with
  EST-0026 warnings (no route to some clock gates' CLK pins); stage func's
  repair_design stopped at once with RSZ-0074, "Failed to build tree from
  global routes for pin 'place47142/Y' and net 'net47084': found route to 8
  pins, expected 9". The global routes read from d50's guides do not reach
  every pin, which is also what GRT-0703 says.
- A whole-design global route in stage func before the estimates (commit
  40dd09e): repair_design stopped the same way (RSZ-0074 on net55902,
  route to 1 of 20 pins). The stage's log holds no message of the global
  router, so whether that route ran at all is not established; this is the
  next thing to read.

Cause and fix: the global router takes a net that has a detailed wire as
routed, and keeps the route it reads from the wire after the resizer has
changed the net's pins. With the guides cleared first (commit 50629a1),
``global_route`` routed 6 nets and repair_design stopped the same way.
Stage func now detaches every wire (114,559), routes the whole design
globally (3:56 min, 114,565 nets, 1,348,971 um), repairs, and attaches each
wire back only where its net kept the same pins (commit fa9fa50).
That try ran through the repairs: repair_design found the transition
violations and inserted 451 buffers (65 resized); setup in the session
then read -79.8 ps on 229 endpoints, and repair_timing left -59.7 ps on
89 (RSZ-0062, unable to repair all; 146 buffers removed, 141 inserted, 397
resized, 354 of them Vt swaps). The transition buffers sit on critical
paths.

That database's route, with the near nets left regular (71,965 of them),
read 42 to 43 GB in its first pass and had reached 70% of it after 20 min
(9,756 violations); it was stopped, since its three incremental passes
alone would not have ended in the session. With every unchanged net held
(``ECO_ROUTE_NEAR=0``) the 1,888 nets routed to 3,213, 471, 337, 78, 59, 58
and 58 violations after passes 0 to 6; with the route going on to pass 10
its eighth pass (larger clips) jumped to 47.2 GB and the memory guard
stopped it, so the route was run again by hand to pass 6
(``ECO_ROUTE_END_ITERATION=6``) and the eco target's final report and GDS
steps were run on it. ECO changes: 532 cells added, 428 resized, 46
moved, 16 removed.

Sign-off of variant a0, only its parasitics, electrical, slack and lvs
checks (``signoff run signoff/thurso_rbu.toml -D variant=a0 --only
parasitics,electrical,slack,lvs -j 14 --out build/signoff/a0-part``,
10 min; SIGNOFF FAIL):

============================ =================== ==================================
figure                       a0v                 a0
============================ =================== ==================================
setup, func, SS              +8.1 ps             -21.9 ps (34 endpoints, from
                                                 u_bank0's table SRAM rd_out)
pins over 120 ps, SS         155, worst 158.6 ps 69, worst 276.6 ps (place41208/A)
pins over 120 ps, TT / FF    42 / 41             50 / 49
LVS shorts                   11                  52
============================ =================== ==================================

The buffered ECO halves the pins over at SS but leaves setup failing, a
worse worst pin, and 41 more LVS shorts (the route's 58 remaining
violations and the held nets' unchecked rules). Routing and DRC were not
run on a0. A0's best database stays variant a0v.

``make signoff`` keeps the Vt-swap ECO for A0 (``A0_ECO_MOVES=vt``) until
the buffered ECO runs through with timing met.

Results
-------

Variant a0 (above) is the one buffered A0 database that reached sign-off,
in part; it is not better than a0v, whose run stays A0's record (run
record "Vt-swap ECO of variant d50").
