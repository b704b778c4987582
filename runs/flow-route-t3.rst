Detailed route of variant t3
============================

Variant t3 is d50's placement with the clock tree built again by the tree
steps of run record "Clock tree trunk placement" (trunk moves, SRAM tap
repeaters, sizing and repeaters to 60 ps), then global route and its
repair (``make cts-seed FLOW_VARIANT=t3 FLOW_SEED=d50``, ``make cts grt
grt-repair FLOW_VARIANT=t3``; scripts of commit beca15b). It was routed
alone on the machine from a session's start, with the scripts of commit
743ea83::

   make route-detail FLOW_VARIANT=t3 ROUTE_END_ITERATION=5 FLOW_CORES=14
   make route-finish FLOW_VARIANT=t3 ROUTE_END_ITERATION=5 FLOW_CORES=14

The router
----------

From the router's log (``5_2_route.log``) and its marker reports after each
pass:

========== ========== ============ ==================================================
Pass       elapsed    violations   largest classes
========== ========== ============ ==================================================
pin access 3.2 min    -            -
pass 0     34.4 min   35,661       M2 eolKeepOut 9,663, M2 recheck 5,475, M2 short 1,920
pass 1     54.1 min   6,044        M2 eolKeepOut 1,449, M3 short 642, M3 spacing 624
pass 2     41.6 min   4,743        M2 eolKeepOut 1,164, M3 short 531, M3 spacing 405
pass 3     24.2 min   172          M2 eolKeepOut 57, M3 short 29, M3 spacing 13
pass 4     4.3 min    9            M2 eolKeepOut 3, M3 short 2
pass 5     1.3 min    5            M3 short 2, M2, M3 and M4 spacing 1 each
total      2 h 39.9   5            peak 45.8 GB in the router (46.9 GB for the process)
========== ========== ============ ==================================================

Against d50 (run record "Detailed route of variant d50": 37,242, 6,012,
4,674 and 158 after passes 0 to 3, in 3 h 02.5), each pass read about as
many violations and passes 1 and 2 took 9 and 19 minutes less. Passes 4
and 5, which d50 did not run, took under six minutes together and left 5
markers. The route stopped there, at ``ROUTE_END_ITERATION`` 5; the router
stops at zero by itself, so a later pass would have cost minutes.

The five markers (``5_route_drc.rpt``):

- two M3 shorts to VSS, of ``_050526_`` at (5.26, 83.16) um and of
  ``net53154`` at (95.30, 123.66) um, and M3 spacing of ``net44370`` to
  VSS at (95.20, 143.64) um, all on the column of the grid's via stacks;
- M2 spacing of ``axi_wdata[79]`` against the notch's blockage at
  (171.28, 171.72) um: the port's pin ends on the notch edge at
  x = 171.288 um;
- M4 spacing between the pin ``rd_out[0]`` of ``u_copy.u_line_low.u_macro``
  and the obstruction of ``u_copy.u_line_high.u_macro`` at (222.60,
  100.08) um. The floorplan abuts the two line buffer macros at
  y = 100.08 um, and that pin lies 48 nm above the shared edge: the marker
  is between the two macros' own shapes, and no route can clear it.

A trap met on the way: ``make route-finish`` without the route's own
``ROUTE_END_ITERATION`` found the route's settings changed (the default
is 1) and started a whole new route over the finished one. It was
stopped in its pass 0 before it wrote a database, and route-finish no
longer runs route-detail (commit 3d03832).

Vt-swap ECO (variant a0t)
-------------------------

``make eco FLOW_VARIANT=a0t ECO_SOURCE_VARIANT=t3 ECO_MOVES=vt
ECO_HOLD_MARGIN=1 ECO_SLEW_MODE=targeted ECO_SLEW_MARGIN=5 FLOW_CORES=14``,
the settings of ``make signoff``, on sign-off's extraction of t3: 139
cells to other flavors (12 for setup, 1 for hold in each stage, 127 for
transitions), no wire changed, 17 minutes. The session read setup at
-16.5 ps at SS on 29 endpoints before and +12.2 ps after; it left 66 pins
over 120 ps.

Sign-off on a0t (``signoff run signoff/thurso_rbu.toml -D variant=a0t -j 7
--out build/signoff/a0t``, whole run, not recorded, pending list of commit
743ea83): SIGNOFF FAIL with 24 checks passed:

- routing: exactly the router's 5 markers; lvs: 1 short (VSS, ``_050526_``
  and ``net53154``: the two M3 shorts), against 121 markers and 11 shorts
  on a0s;
- drc: no marker in the 130 sampled windows; it failed only on the pending
  row, under which nothing failed (10 markers in 5 rules on a0s);
- slack: setup +12.8 ps at SS (func), +17.6 ps (shift); hold -0.69 ps at
  FF in both modes on one endpoint, the scan input of
  ``u_bank0.g_queue[0].stored[60]`` fed straight from the output of
  ``u_bank0.pre_valid``, whose clock arrives 30 ps before the capture
  flop's (behind its clock gate);
- electrical: 65 pins over 120 ps at SS (43 at TT, 45 at FF), worst
  185.5 ps at ``place41631/A``. They lie on 15 nets: 12 pins on one BUFx5
  net of 105 um, 29 on a BUFx10 net of 33 loads, the rest single long
  nets and three output ports driven by BUFx2;
- static drop 2.14% (VDD), clock skew 97.0 ps, 113,279 cells placed.

Marker route with resizes (variant a0n)
---------------------------------------

``make marker-route`` (flow/flow.mk, flow/scripts/marker_route.tcl and
resize_cells.tcl, then flow/scripts/eco_route.tcl) on a0t: the five marker
nets lose their wires and keep their guides; the 16 cells of
``eco/a0_resize.txt`` are resized (13 drivers one to three sizes up, two
flops to SLVT and ``u_bank0.pre_valid`` to RVT in place, for the hold
miss: its setup paths have 585 ps of slack at SS), only they are
legalized (largest move 1.4 um), the nets of the 13 changed footprints
lose their wires, and every net is routed globally again (no overflow)
with the wires set aside and put back. The detailed route then routes the
32 nets without a wire with every other net held as a special net::

   make marker-route FLOW_VARIANT=a0n MARKER_SOURCE_VARIANT=a0t \
     MARKER_REPORT=build/flow/reports/asap7/thurso_rbu/t3/5_route_drc.rpt \
     MARKER_RESIZE=eco/a0_resize.txt FLOW_CORES=8

The router read 188, 21, 10 and 7 violations after passes 0 to 3 and 2
from pass 4 to pass 10: the two markers that no route of these nets can
clear, the macro abutment and the notch pin (above). Its detailed route
took 7.3 minutes at up to 17.2 GB on 8 threads.

A first try (variant a0m) left the 1,637 nets near the five marker nets
regular (``ECO_ROUTE_NEAR=1``), so that the router could move them. Its
router read 679 markers after pass 0 and 658, 658, 656 and 656 after
passes 1 to 4, nearly all between nets that the ECO had not touched (M3,
M4 and M6 end-of-line keep-outs, M1 and M2 spacing beside u_port0's word
gate clock nets), and it was killed for memory in pass 5 while sign-off
of a0t ran beside it (25.1 GB). That setting is now off
(``MARKER_ROUTE_NEAR``, default 0).

Sign-off on a0n
---------------

Whole sign-off run on a0n (``signoff run signoff/thurso_rbu.toml -D
variant=a0n -j 8 --out build/signoff/a0n``, not recorded, scripts of commit
2d84103, pending list of commit 743ea83 with the routing, lvs and drc rows
changed): SIGNOFF FAIL with 26 checks passed; failed: drc; open: routing
and electrical.

================================ ======================== ======================== ========================
figure                           a0s (d50's route)        a0t                      a0n
================================ ======================== ======================== ========================
routing markers (sign-off)       121                      5                        23
lvs shorts                       11                       1                        0 (lvs passes)
drc markers, sampled windows     10 in 5 rules            0                        12 in 2 rules
setup at SS, func / shift        +8.1 / +10.6 ps          +12.8 / +17.6 ps         +3.1 / +15.3 ps
hold at FF                       +0.9 ps                  -0.69 ps (1 endpoint)    +1.0 ps
pins over 120 ps at SS           57, worst 148.9 ps       65, worst 185.5 ps       48, worst 228.0 ps
clock pins over 60 ps at SS      109, worst 148.9 ps      -                        0, worst 57.4 ps
static drop, VDD                 2.14%                    2.14%                    2.14%
================================ ======================== ======================== ========================

The clock row is our layout check (``make layout-checks``), which reads
every register, clock gate, SRAM and tree buffer clock pin at SS on the
flow's SPEF; on a0n: 18,205 register pins (worst 27.1 ps), 1,761 clock
gate pins (38.7 ps), 10 SRAM pins (38.5 ps) and 7,307 tree buffer inputs
(57.4 ps), none over 60 ps. a0n's tree is t3's: the marker route touches
no clock net. Its other figures: SLVT 0.40% of cells, hold cells 2.67% of
cell area (4,457 cells), B0 candidates on the flow's SPEF 304 endpoints
with hold slack under 5 ps at FF and 1,156 data nets over 90 ps at SS.

What the marker route left:

- routing: 21 corner spacing markers (M2 7, M3 13, M5 1), where the 32 new
  wires turn beside nets held as special nets. The router does not check
  corner spacing against special wires; it read 2 markers at its end. The
  same class came out of the held ECO route of variant a0w (run record
  "Targeted closure ECO"), with 109 nets. The DRC deck reads the same
  corners as M2.S.6 (4) and M3.S.6 (8) corner-to-corner spacing in its
  sampled windows. Of the rest, the macro abutment marker stands, the notch
  marker of axi_wdata[79] is gone, and axi_wdata[65], whose output buffer
  was sized up and whose net was rerouted, now ends against the notch's
  blockage in the same way;
- electrical: 48 pins at SS on five nets, all data nets of 72 to 173 um:
  net52933 (24 pins, BUFx24 for 33 loads, worst 176.3 ps), net55959 (14,
  BUFx24, 137.7 ps), net41575 (5, BUFx16f, 136.1 ps), net51411 (4, BUFx10,
  124.9 ps) and net46362 (1 load, 228.0 ps at
  ``u_bank1.u_table.u_macro/wd_in[124]``), whose route came out 45 um
  longer (127 to 173 um) beside the held nets. Larger drivers did not bring
  the far loads of these nets under the limit, and on net52933 and
  net55959 the worst pin rose, so the wire's own delay dominates there:
  these nets need a buffer partway along;
- setup at SS fell from +12.8 ps on a0t to +3.1 ps; it still passes.
  Which changed cells or nets cost it was not read.

a0n is A0's best database: slack and lvs pass on it and no clock pin is
over 60 ps, while its drc and routing markers are the router's corner
spacing against held wires. Scan shift on a0n: ``make scan-sim`` (below).

Revision B0 on a0n (variant b0n)
--------------------------------

``make b0 A0_VARIANT=a0n B0_VARIANT=b0n B0_CORES=6`` (Vt swaps only, every
flop, latch, clock gate, macro and clock tree cell kept): 1,191 cells to
other flavors (59 for hold, 1,164 for transitions; 1.05% of 113,279), no
wire changed; the session left 2,598 pins over 90 ps. Our frozen cell check
passed (19,976 flops, latches, clock gates and macros, none changed).
Sign-off run (``signoff run signoff/thurso_rbu_b0.toml -D variant=b0n -D
a0=a0n -j 6 --out build/signoff/b0n``): after 47 minutes its main
process was killed for memory by the kernel, beside A0's recorded run and
the hand-off views, before routing, drc, mutants and the RTL and goal
checks reported. From the checks that had:
frozen, equivalence, lvs and setup pass; hold at FF with 10 ps of
uncertainty -3.98 ps on 94 endpoints (worst a scan input fed straight from
a neighbouring flop, with no cell between that B0 may change) and -0.31 ps
at TT on one; 2,595 pins over 90 ps at SS, worst 228.0 ps on A0's long
nets. Scan shift on b0n was not run (the chain that runs it waits for
the sign-off run).
