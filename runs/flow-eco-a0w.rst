Targeted closure ECO
====================

Two ECOs of variant ``a0v`` (run record "Vt-swap ECO of variant d50"),
each aimed only at the pins that sign-off read over their limits on a0v,
instead of a transition repair of the whole design (run record "Closure
ECO with buffers": repair_design at a 15% margin made 451 buffers and took
setup to -59.7 ps in the session). Both read sign-off's extraction of a0v
(``build/signoff/eco-source-a0v``, copied from the recorded a0v run and
stamped against a0v's database and GDS).

What a0v misses, by net
-----------------------

Sign-off's 155 pins over 120 ps at SS on a0v (func mode) lie on 62 nets.
Read one by one in an OpenSTA session on sign-off's SS extraction (a script
run by hand, not committed):

=========================================== ======= =============================================
net (driver)                                pins    cause
=========================================== ======= =============================================
clknet_5_1__leaf_clk (clkbuf_5_1__f_clk,    15      the tree buffer stands at (89.6, 17.0) um
BUFx8)                                              beside its parent; its 16 leaf buffers lie at
                                                    x = 4 to 50 um; output 62.8 ps, loads 136 to
                                                    149 ps
net55960, net55959 (wire56018 BUFx12f,      29      the scan enable to port 0's clock gate SE
wire56017 BUFx16f)                                  pins: 57 and 61 um of wire to 29 and 30 loads
net61669 (load_slew61727, BUFx6f)           15      41 loads on 30 um; output 88.6 ps
net41536 (place41594, BUFx3)                9       10 loads on 70 um; output 115.5 ps
output buffers (BUFx2) to axi_* ports       30      60 to 70 um from the buffer to the port
single-load nets of 60 to 115 um            about   BUFx2 and BUFx3 drivers
(place*, _*_ gates)                         40
=========================================== ======= =============================================

The same session read every clock net's loads: 115 clock pins over the
specification's 60 ps clock limit at SS, worst 148.9 ps, nearly all of
them inputs of the tree's own buffers (clknet_5_21, 5_17, 5_1, 5_15,
5_26, 5_0, 5_30 and 6_37 of the register tree; the port net clk, 92.3 ps
at clkbuf_0_clk/A; three SRAM tap nets, 76 to 84 ps). Sign-off's
electrical check lists the leaf buffer inputs against 120 ps although the
SDC sets ``set_max_transition -clock_path 60``, and its clocks check reads
register clock pins at TT only, so neither showed these. The layout check
(``make layout-checks``) now reads every input of a clock tree buffer at
SS; on a0v it fails with 109 such pins over 60 ps, worst
clkbuf_leaf_6_clk/A 148.9 ps (seen at commit 9e8809a).

Variant a0w: buffers, sizes and clock moves, with a route of the changed nets
-------------------------------------------------------------------------------

::

   make eco FLOW_VARIANT=a0w ECO_SOURCE_VARIANT=a0v ECO_MOVES=full \
     ECO_SLEW_MODE=targeted ECO_SLEW_MARGIN=8 ECO_HOLD_MARGIN=1 \
     ECO_ROUTE_END_ITERATION=6 \
     ECO_MARKER_REPORT=build/flow/reports/asap7/thurso_rbu/d50/5_route_drc.rpt \
     FLOW_CORES=8

``ECO_SLEW_MODE=targeted`` (flow/scripts/eco.tcl) leaves repair_design out:

- at the end of stage shift, each clock buffer whose net has a load over
  60 ps is moved halfway from its parent's driver toward its loads'
  centroid and legalized, and the nets on both sides are renamed
  (``*_eco_moved``) so that stage func's reads of a0v's extraction pass
  them over and the global route's estimates stand for them (13 buffers);
- in stage func, a port's clock net over the limit gets a BUFx16f halfway
  to its loads (one, on clk); then nets whose worst load reads more than
  30 ps over the driver's output get a BUFx12f at the centroid of the
  loads over the limit less the margin (27), and the remaining drivers are
  sized up within their Vt (119 size steps); 10 pins were left over
  120 ps in the session, and its clock estimate had no clock net over
  60 ps;
- repair_timing then repaired setup and hold (13 buffers, 175 resized,
  8 removed);
- the nets named in d50's last router marker report (109 more nets) lost
  their wires too, so that the route of the ECO's nets also works on the
  markers that d50's route left.

Three tries were needed to get the session through:

================================================= =========================================================
try                                               result
================================================= =========================================================
clock buffers moved with odb at the start of      ``[ERROR EST-0104] inconsistent parasitics state`` right
stage func, and sized up one step after the       after the global route: replace_cell leaves the
estimates                                         estimator with invalid parasitics, and the next resizer
                                                  command stops; the moves went to the end of stage shift
                                                  and the sizing was dropped
insert_buffer for the clk port net                a floating point exception in
                                                  ``dpl::Opendp::pointOffMacro`` (legalCellPos): the
                                                  placer's grid is not set up in the session; a
                                                  detailed_placement with every cell locked now comes
                                                  first
the same                                          ran through: 505 cells added, resized or moved (228
                                                  added, 264 resized, 61 moved of which 13 clock
                                                  buffers), 2 removed, 1,207 nets to route
================================================= =========================================================

The ECO's route (flow/scripts/eco_route.tcl, every unchanged net held):
1,210 nets, violations 3,029, 582, 315, 75, 47, 47 and 19 after passes 0 to
6, 31:22 min on 8 threads, peak 41.7 GB (the fifth pass alone rose from
33 to 41 GB).

Sign-off of a0w (``signoff run signoff/thurso_rbu.toml -D variant=a0w -j 14
--out build/signoff/a0w``), the checks that had ended when this record was
written:

====================================== ============================== ==============================
figure                                 a0v                            a0w
====================================== ============================== ==============================
pins over 120 ps at SS                 155, worst 158.6 ps            81, worst 310.0 ps
                                                                      (clkbuf_leaf_485_clk_regs/A)
setup func SS                          +8.1 ps                        -89.7 ps, 48 endpoints
hold func FF                           +0.9 ps                        -56.3 ps, 230 endpoints
                                                                      (u_bank0 SRAM write data)
setup shift SS                         +10.8 ps                       -5.0 ps (rst_n)
LVS shorts                             11                             14; three of the five listed
                                                                      first are on ECO nets (two
                                                                      split nets, one moved clock
                                                                      net)
====================================== ============================== ==============================

Its routing check was run afterwards on its own (``--only routing -j 6
--out build/signoff/a0w-routing``, 767 s): 501 markers against a0s's 121.
The markers that d50's route had left are gone: no M3 short to VDD or VSS
on the via stacks (31 on a0s) and no M3 or M6 spacing marker, since the 109
nets named in d50's marker report were routed again. In their place are
358 corner spacing markers (M2 98, M3 234, M4 20, M5 6), 90 end-of-line
keep-out and 22 end-of-line spacing markers, and 14 M2 shorts, between
rerouted nets and held ones; the router checks the held nets' special
wires as obstacles but, as on variant a0r, not by these rules.

So a0w is not used. What the route did to the nets it rerouted explains
it: clknet_6_37__leaf_clk_regs, whose buffer moved only 1.4 um, came out
with twice its wire (dbWire length 751 on a0v, 1,566 on a0w), more of it on
M2 to M4, and its leaf buffer input reads 310 ps; clknet_5_1__leaf_clk,
whose buffer moved 40 um toward its loads, came out at 1,477 against
1,684, and its loads still read up to 142 ps in the flow's final report.
Over the 111 nets of d50's marker report, the rerouted wires are 14% longer
in all (57,934 to 66,195), and 29 of them over 30% longer. Held nets fill
the tracks that the global route counted on, so the router detours; the
clock nets also lose the tree's layer choice (M4 to M7 in the global
route). The skew that the moved tree buffers brought is the setup and hold
miss, which the session did not see on its estimates.

Clock moves on a routed database are therefore left off: a clock net over
60 ps needs the tree built again (buffer placement by the tree builder),
which means a new route. Transition buffers on data nets reduced the count
(155 to 81) but their reroutes read worse than their estimates.

Variant a0s: transitions by Vt swaps
------------------------------------

::

   make eco FLOW_VARIANT=a0s ECO_SOURCE_VARIANT=a0v ECO_MOVES=vt \
     ECO_SLEW_MODE=targeted ECO_SLEW_MARGIN=5 ECO_HOLD_MARGIN=1 FLOW_CORES=6

With ``ECO_MOVES=vt`` and the targeted mode, stage func swaps the driver of
each pin over 114 ps (120 ps less 5%) to a faster flavor, one step at a
time, and keeps a swap only where its net's worst load improves and the
worst hold slack at FF does not fall under the margin or under where it
was (``repair_slew_vt``). No wire changes, so the session's timing rests
on sign-off's extraction for every net. The session made 119 swaps (113
cells to SLVT and 3 to LVT against a0v, none refused), left 57 pins over
120 ps (against 155), and kept setup at +8.1 ps at SS and hold at +0.9 ps
at FF. The 57 left are the clock tree's (above) and the wire-dominated
scan enable nets, which a faster driver does not reach.

The whole sign-off run on a0s, with ``--record`` (``signoff run
signoff/thurso_rbu.toml -D variant=a0s -j 14 --record --out
build/signoff/a0s``, with the constraints and pending list of commit cad0a5c; the
routing check took 1,613 s and sdc 1,905 s): SIGNOFF OPEN with 24 checks passed;
open: routing, drc, lvs and electrical, each under its pending row.

====================================== ============================== ==============================
figure                                 a0v                            a0s
====================================== ============================== ==============================
pins over 120 ps at SS (func)          155, worst 158.6 ps            57, worst 148.9 ps
pins over 120 ps at TT, FF             42, 41                         40, 41
setup func SS                          +8.1 ps                        +8.1 ps
hold func FF                           +0.9 ps                        +0.9 ps
setup shift SS                         +10.8 ps                       +10.6 ps
routing markers, DRC, LVS shorts       121, 10 in 5 rules, 11         the same (no wire changed)
SLVT share [layout check]              0.30%                          0.40% (449 cells)
====================================== ============================== ==============================

The 57 left: 15 inputs of leaf buffers of clknet_5_1__leaf_clk (the tree
buffer beside its parent, above), 25 SE pins of port 0's word gates on the
two scan enable nets whose wire dominates, and 17 on long nets whose
driver reached SLVT or is a flop (shifted_data in u_copy). At TT and FF
the scan enable pins are most of what is left, since their wire, not
their driver, sets the transition.

The layout check on a0s (``make layout-checks
FLOW_RESULTS=.../a0s``): SLVT 0.40%, hold cells 2.68% (4,458), register
clock pins worst 26.7 ps, clock gates 37.8 ps, SRAMs 39.1 ps, clock tree
buffer inputs 109 over 60 ps (worst 148.9 ps), so it fails; B0
candidates 256 endpoints under 5 ps of hold slack at FF and 1,143 data
nets over 90 ps at SS, on the flow's SPEF.

``make signoff`` now makes A0's ECO as one Vt round from its own route, with
the timing swaps and the transition swaps together (``A0_ECO_MOVES=vt``,
``A0_ECO_SLEW_MODE=targeted``, ``A0_ECO_SLEW_MARGIN=5``). That single round
has not been run: a0s was made in two rounds (a0v from d50, then a0s from
a0v), so its figures stand for the make target only as far as the two
rounds add up to the one.
