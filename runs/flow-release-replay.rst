Release run of the repaired RTL
===============================

The port now keeps a replayed check's acceptance decisions (commit
0ff5726; the specification, Lookup), so A0 has to be laid out again from
the frozen RTL. The build cache was empty at the start of this working
session once more, so the run starts from nothing: ``make signoff`` in a
fresh clone of commit 0ff5726 with an empty build folder, in the
environment that CI gives (``env -i`` with PATH, an empty HOME, PDK_ROOT and
PYTHON_EXE), with ``SIGNOFF_CORES=14`` on the command line so that the route
and the ECOs run on 14 threads (the Makefile's default is 12)::

   git clone <repository> release && cd release
   make signoff SIGNOFF_CORES=14

The scripts are those of the previous release run (run record "Release run
of make signoff from a clean checkout"); only the port's lookup stage
differs, by one flop in each port and its logic.

Steps and times
---------------

From ``build/signoff/times.txt`` of the run and the flow's logs:

================== ========= ==========================================================
step               time      result
================== ========= ==========================================================
a0-synth-place     33.2 min  91,660-cell netlist (26,339 um2 at synthesis; 91,416 in
                             the previous run); 47% utilization after placement;
                             worst setup slack -4.52 ps on the placement estimate
a0-cts             13.2 min  the hold repair after the tree took the design from
                             107,182 to 112,637 cells (about 4,380 hold buffers in
                             its table; the previous run's tree needed 1,501); one
                             shift path left at -31.1 ps of hold on the estimate,
                             into the scan input of ``u_port0.g_queue[2].stored[65]``
a0-grt             17.4 min  no overflow on any layer after 11 extra iterations;
                             1,285,591 um of wire; M2 47.1%, M3 48.4%, M4 34.3%,
                             M5 24.4%, M6 20.3%, M7 6.5%
a0-grt-repair      6.4 min   on the global route's parasitics: setup -49.5 ps on 98
                             endpoints before, -9.27 ps (TNS -61.2 ps) after, where
                             the previous run had +2.14 ps; hold +5.00 ps after 240
                             hold buffers
a0-detailed-route  187.9 min passes 0 to 5 (below): 3 violations after pass 5
================== ========= ==========================================================

The steps ran on a machine that was quicker than the previous run's: the
tree step took 13.2 min against 21.7 with about three times as many hold
buffers. The detailed route started with setup 9.27 ps short on the
estimate, which the plan leaves to A0's Vt ECO on sign-off's extraction.

The router
----------

From the route's log (``5_2_route.log``), against the previous release run
(12 threads) and variant t3 (14 threads):

========== =========== ============ ============ ==========
pass       this run    violations   previous run t3
========== =========== ============ ============ ==========
pass 0     42.0 min    33,562       35,240       35,661
pass 1     63.5 min    5,420        6,382        6,044
pass 2     44.7 min    4,084        4,385        4,743
pass 3     26.7 min    139          208          172
pass 4     5.1 min     7            49           9
pass 5     0.5 min     3            24           5
total      3 h 2.6     3            24           5
========== =========== ============ ============ ==========

The router's peak was 45.9 GB (its own figure) on 14 threads; the swap file
was not used. The three markers after pass 5 (``5_route_drc.rpt``):

- a "recheck" marker on ``net55000`` on M2 at (5.43, 159.34) um, which the
  last pass left for checking;
- two spacing markers against VSS on the grid's via stack column at x =
  95.3 um, on M2 against a clock net of port 3's response register
  (``clknet_0_u_port3.response_clk_copy10``, y = 94.5 um) and on M3 against
  ``net55039`` (y = 93.4 um), where t3 and the previous run had theirs too.

None lies at the line buffers or at the notch edge, and the band of word
clock gate markers that the previous run left at x = 92 to 97 um is gone.

Fill, the flow's final report and GDS took 13.1 min. The flow's own timing
(``6_finish.rpt``, both corners in one session; A0's ECO times on
sign-off's extraction): setup -20.21 ps on 27 endpoints, hold 68 endpoints
short (worst -8.05 ps), 113 pins over the transition limit. The previous
run read -12.7 ps, -5.8 ps and 134.

.. image:: flow-release-replay.png

The routed database (``make placed-image FLOW_VARIANT=base
IMAGE_STAGE=6_final``): blue logic, orange flops, the macros grey.

After the route
---------------

================== ========= ==========================================================
step               time      result
================== ========= ==========================================================
a0-eco             28.2 min  Vt swaps on sign-off's extraction of the route (variant
                             a0e): shift mode needed none; func setup from -20.2 ps
                             on 58 endpoints to +9.3 ps with 14 swaps, 50 swaps for
                             hold, 83 for transitions (57 pins still over 120 ps);
                             144 cells in all, every wire kept
a0-marker-route    16.6 min  the 3 marker nets (``net55000``,
                             ``clknet_0_u_port3.response_clk_copy10``,
                             ``net55039``) routed again with the other 114,430 nets
                             held (variant a0); the router read 45, 4, 3, 2, 2 and 0
                             violations
================== ========= ==========================================================

The flow's own final report on a0 (both corners in one session) reads
setup +9.31 ps with no endpoint short, 63 hold endpoints short (worst -4.33
ps; the ECO repaired hold on sign-off's extraction, one corner at a time)
and 57 pins over the transition limit.

Sign-off's layout checks on the route before the ECO
(``signoff run signoff/thurso_rbu.toml -D variant=base --only
routing,drc,lvs,antenna -j 4 --out build/signoff/base-layout``), run beside
the ECO:

- lvs: PASS, 7 of 7 items (no short; a0n had 11 on a0s's route);
- routing: OPEN, 5 of 6 items; one marker, M3 spacing between VSS and
  ``net55039`` at (95.301, 93.396) um on the grid's via stack column. The
  router's recheck marker and its M2 marker are not among sign-off's;
- antenna: N/A (the kit has no antenna rules).

A0's whole sign-off run (``make signoff``'s next step, on variant a0) was
running at the end of this record: size, placement, structure, design,
grid, crossings, equivalence with the frozen RTL, coverage, lvs and bench
(the clone's ten runs, which predate the replay run) had passed; slack,
routing, drc, electrical, clocks, power, the drop and the rest had not
reported.
