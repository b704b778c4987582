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

A0's sign-off run on variant a0
-------------------------------

The session that started this run ended while A0's sign-off run on a0 was
in progress; the build cache survived, and the next working session ran
the rest of ``make signoff``'s steps from the same clone, brought up to
the commit of this record's first part (documents, the bench's replay run
and the pending list only; the flow's inputs are those of commit
0ff5726). ``signoff run signoff/thurso_rbu.toml -D variant=a0 -j 8``
(86.4 min; the clone has no locked limits beside it, so its lock check was
not applicable):

- SIGNOFF OPEN: 26 checks passed; open: routing and electrical.
- slack: PASS in both modes at every corner. Setup +9.31 ps at SS; hold
  +0.015 ps at FF (at a scan input, ``u_port3.g_place[1].stored_high[15]``),
  +1.92 ps at TT, +7.69 ps at SS.
- routing: OPEN, 1 marker, M3 corner spacing between ``net55039`` (one of
  the three nets that the marker route routed again) and the held net
  ``u_bank2.result_address_next[32]`` at (94.887, 92.909) um. The VSS
  marker of the route before the ECO is gone.
- electrical: OPEN, 57 pins over 120 ps at SS, 29 at TT and 30 at FF
  (worst ``_095540_/B`` 229.0 ps at SS), the ECO's own count.
- drc: PASS, no marker in the sampled windows; lvs: PASS; equivalence with
  the frozen RTL: PASS; static drop 2.06%; power 71.7 mW; bench 15 of 15
  (eleven runs); coverage; mutants; gate-level simulation; clocks (register
  clock pins at TT, port skew): PASS.

Our checks on a0: ``make layout-checks`` FAIL on one item, clock
transition: 12 clock tree buffer inputs over 60 ps at SS (worst
``clkbuf_leaf_199_clk/A`` 62.8 ps, on the net of ``clkrep_6``; 10 of them
on that net, two on ``clknet_5_24__leaf_clk``); register, clock gate and
SRAM clock pins all under 60 ps (worst 26.4, 32.8 and 38.3 ps); SLVT share
0.30%; hold cells 2.97% of cell area; routing layers as planned. ``make
scan-sim``: SCAN SHIFT PASS, 16 chains, 18,209 flops.

Transition repair with a held route (variants a0x and a0y)
----------------------------------------------------------

The 57 pins lie on a few nets (sign-off's extraction of a0; places in um):

- ``net62070``: a BUFx10 at (123.8, 19.7) drives 2 loads beside it and 10
  at x = 1.7 to 18.3, across the four bank macros (up to 192.9 ps);
- ``net47009``: a BUFx5 at (53.9, 112.1) drives one load at (128.2, 47.2)
  (229.0 ps);
- ``net41072``: a BUFx6f drives 4 loads 123 um away (131.2 ps);
- ``net50634``: a BUFx5 drives 31 loads within 13 um (137.0 ps);
- 13 output ports driven by BUFx2 over port wires of about 60 um (up to
  150.5 ps);
- two write-data pins of bank 1, whose BUFx5 (L) drivers stand 87 and 92
  um away across the macros (128.1 and 120.2 ps), one INVx8 (120.4 ps) and
  one scan flop's QN (123.6 ps).

``flow/scripts/resize_cells.tcl`` (the marker route's resize step) now
also takes ``insert`` lines, which add a buffer at a given place and move
named loads (or all) to its output, so a chain of buffers splits a long
wire. ``eco/a0_slew.txt`` lists the fixes: first 18 drivers sized up and 6
buffers added in the channels between the macros (variant a0x), then, since
a0x's rerouted port wires raised their neighbours by up to 16.6 ps at the
driver (four ports went over, worst 133.0 ps), every output driver at 88 ps
or more on a0x sized up too, and three more buffers (variant a0y: 116
cells resized, 9 added, 234 nets routed again). Both were routed from a0e
with the base route's marker report and every other net held (``make
marker-route ... MARKER_RESIZE=eco/a0_slew.txt``; a0x on 6 threads, a0y on
8):

========= ========= ====================== ============================== =======
variant   time      router, passes 0 on    flow's final report            peak
========= ========= ====================== ============================== =======
a0x       31.5 min  134, 23, 12, 3, 3, 0   setup +9.26 ps; 14 pins over   16.5 GB
                                           120 ps (worst 141.4 ps)
a0y       33.9 min  399, 35, 17, 8, 8, 0   setup +9.28 ps; no pin over    18.5 GB
                                           120 ps
========= ========= ====================== ============================== =======

The flow's final report on a0 read the same slews as sign-off's electrical
check (229.0 ps at ``_095540_/B``, 150.5 ps at ``axi_wdata[9]``), so a0y's
count is a fair estimate of sign-off's. But sign-off's routing check on
a0x (``--only routing,drc``) reads 27 markers where the router read none:
20 corner spacing markers (M2 to M4) and 7 end-of-line markers (M4, M5),
each between a rerouted net and a held one (``eco_slew_1_net`` against
``net62078``, ``net50634`` against two held nets, ``axi_awid[1]``'s port
net and others). Its drc check fails on the same kind of
marker in its sampled windows: 7 (M2.S.6 once, M3.S.6 four times, M4.S.2
twice), at places of the routing markers. This is the cause named in the
Status (the router does
not check those rules against held wires), at about one marker for every
two rerouted nets, so a0y, with five times as many, was not signed off,
and ``A0_RESIZE`` stays empty in ``make signoff``. The list and the insert
lines stay for a route that can be checked against its neighbours.

Vt swaps in place (variant a0c)
-------------------------------

A swap to another flavor of the same cell keeps every wire, so it needs no
route. ``make vt-swap`` (new) applies such a list to a routed database with
``flow/scripts/eco_apply_swaps.py`` and then runs the flow's final report
and GDS; ``make signoff`` runs it after the marker route with
``eco/a0_vt_swaps.txt`` (variant a0c from a0, 14.8 min):

- ``clkrep_6`` (BUFx16f) and ``clkbuf_5_24__f_clk`` (BUFx8), L to SL: their
  loads 62.8 to 59.7 ps and 60.5 to 53.8 ps at SS;
- ``place46995`` and ``place46996`` (BUFx5), L to SL: ``wd_in[104]`` 120.2
  to 113.9 ps, ``wd_in[113]`` 128.1 to 121.8 ps (still over);
- ``u_copy.beat_data[488]$_SDFF_PN0_`` (SDFHx1), L to SL: its loads 123.6
  to 107.1 ps.

Read before the run with the five swaps in one STA session a corner and
mode on a0's sign-off parasitics: setup at SS +9.31 to +7.88 ps; hold
unchanged at every corner (+0.015 ps at FF). The flow's final report on a0c
reads 52 pins over 120 ps.

A0's sign-off run on variant a0c
--------------------------------

``signoff run signoff/thurso_rbu.toml -D variant=a0c -j 8 --out
build/signoff/a0`` (104 min, beside B0's ECO; the clone now has the locked
limits beside it, so its lock check ran):

- SIGNOFF OPEN: 27 checks passed; open: routing and electrical; not
  applicable: frozen, antenna, rebuilt, levels, faults.
- slack: PASS, setup +9.31 ps at SS (+107.0 ps in shift mode), hold +0.015
  ps at FF, +1.92 ps at TT and +8.40 ps at SS. The STA session before the
  run, which read the five swaps as replace_cell on a0's parasitics, had
  setup at +7.88 ps; sign-off's own extraction of a0c reads it unchanged.
- routing: OPEN, the same marker as a0 (no wire changed).
- electrical: OPEN, 52 pins over 120 ps at SS (57 on a0), 29 at TT and 30
  at FF (unchanged: the swapped drivers' pins were over at SS only).
- drc: PASS (no marker in the sampled windows); lvs: PASS; equivalence
  with the frozen RTL: PASS; static drop 2.06% on VDD, 1.79% on VSS; power
  71.7 mW; bench 15 of 15; coverage, mutants, gate-level simulation,
  clocks, exceptions, constraints, SDC: PASS.

Our checks on a0c: ``make layout-checks`` PASS (clock tree buffer inputs
worst 59.9 ps at SS, at ``clkbuf_leaf_111_clk/A``, on no swapped net;
register clock pins 26.4 ps, clock gates 32.8 ps, SRAMs 38.3 ps; SLVT
share 0.31%; hold cells 2.97% of cell area); ``make scan-sim``: SCAN SHIFT
PASS, 16 chains, 18,209 flops.

Revision B0 of a0c
------------------

``make b0 A0_VARIANT=a0c B0_VARIANT=b0 B0_CORES=6`` (49.4 min): B0's
Vt-swap ECO with its constraints (10 ps hold uncertainty, 90 ps data
transition) and every flop, latch, clock gate, macro and clock tree cell
kept: 1 swap for hold in shift mode; in func mode 121 swaps for hold and
984 for transitions (2,152 pins still over 90 ps in its count) on 1,062
cells (a cell swapped twice counts once), so 1,063 cells in all (0.94% of
A0's 113,212), every wire kept. Our frozen cell check:
PASS. ``make layout-checks`` on b0: PASS (SLVT share 1.08%, 1,225 cells;
the clock tree as a0c's).

B0's sign-off run: ``signoff run signoff/thurso_rbu_b0.toml -D variant=b0
-D a0=a0c -j 6 --out build/signoff/b0`` (110.6 min):

- SIGNOFF FAIL: 25 checks passed; failed: drc and record; open: routing,
  slack and electrical.
- slack: setup passes in both modes at every corner (+9.31 ps at SS);
  hold with 10 ps of uncertainty misses by 4.99 ps at FF on 149 of 39,604
  endpoints (216.5 ps in all; worst ``u_port3.g_place[7].stored_high[15]``
  to ``u_port3.g_place[1].stored_high[15]``, a scan input fed straight from
  a flop's output) and by 3.08 ps at TT on 8; the same in shift mode.
- electrical: 2,140 pins over 90 ps at SS, 226 at TT, 225 at FF (worst
  ``_095540_/B`` 229.0 ps).
- routing: A0's one marker. drc: no marker in its sampled windows, so the
  pending row written for B0's drc had nothing to cover, which fails the
  check; the row is removed, and ``signoff run signoff/thurso_rbu_b0.toml
  -D variant=b0 -D a0=a0c --only drc`` with the pending list of commit
  62b96ad then passed (3 of 3 items, 24 min).
- record: fails on one figure, the changed cell share, 0.938% against the
  1.0786% of B0's recorded run on an earlier A0 (``runs/signoff.csv``,
  variant b0 on a0s, commit fd7b37f); no run with ``--record`` was made.
- lock, frozen cells, equivalence with the frozen RTL, lvs, parasitics,
  corners, macros, coverage, bench, power, drop, gate-level simulation,
  exceptions, constraints, clocks, SDC, RTL, mutants and goals: PASS.

``make scan-sim`` on b0: SCAN SHIFT PASS, 16 chains, 18,209 flops.

Hand-off views
--------------

``make handoff-a0 A0_VARIANT=a0c`` (19.3 min) and the views of b0 (``make
handoff`` with B0's constraints, 18.7 min, then ``make handoff-equiv`` from
B0's sign-off folder), both at commit 2c30bee, in the build cache: GDS,
LEF, Liberty for func and shift at SS and FF, netlists, SPEF, SDCs, scan
chains, and the equivalence proofs of each sign-off run (A0: PASS; B0:
PASS; 64 points only in the RTL each). Database md5: a0c 9f2ba6fd...,
b0 1338839d....

The two runs of this record's later part took 5 h 17 min to A0's marker
route, and then A0's sign-off 1 h 44 min (a0c), B0's ECO 49 min, B0's
sign-off 1 h 51 min and the views 38 min, partly side by side.
