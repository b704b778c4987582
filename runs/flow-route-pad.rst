Padded placement and the first routed database
==============================================

The build cache of the earlier runs was gone at the start of this run, so
variant ``pdn2`` (no cell padding) and a new variant ``pad`` were built
again from synthesis, side by side, with the scripts of commit 8f7866c:
``pdn2`` with ``make place cts grt grt-repair FLOW_CORES=8`` and the
settings of commit 91011a2, ``pad`` the same on 6 threads with one site of
padding on each side of every cell in global and detailed placement
(``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT=1``,
``CELL_PAD_IN_SITES_DETAIL_PLACEMENT=1``) and a target density of 0.66,
which commit 8f7866c makes the design configuration's settings. Only
``pad`` was then taken through detailed routing (``make route
FLOW_VARIANT=pad FLOW_CORES=12``, which stops after the router's second
pass), alone on the machine, then fill, the flow's final report and GDS
(``make route`` again, with the final report's fix of commit 47fae1d).

Placement and global route
--------------------------

Both from the flow's logs and ``make density-map`` on ``5_1_grt.odb``
after ``make grt-repair``:

=================================  ===============  ===============
figure                             pdn2 (no pad)    pad
=================================  ===============  ===============
cell area in global placement      16,057 um2       18,773 um2
                                   (0.47 of free)   (0.56, padded)
placer's final weighted            1.140            1.103
congestion
setup WNS at SS after placement    +7.4 ps          -6.2 ps
                                                    (TNS -25.7 ps)
global route usage                 27.1%            29.2%
global route overflow              0                0
setup WNS / TNS at SS after the    -1.3 / -1.3 ps   -20.2 / -59.8 ps
global route's repair
hold WNS after the repair          +2.3 ps          +4.9 ps
bin utilization, median / 99th /   0.567 / 0.969 /  0.545 / 0.865 /
max (5.4 um bins)                  1.003            0.936
signal pins per um2, median /      14.1 / 19.4 /    13.6 / 17.9 /
99th / max                         21.3             19.5
=================================  ===============  ===============

The padding takes the densest bins down by about a tenth, at the cost of
7% more global route wire and 19 ps of setup after the repair.

Detailed route of pad
---------------------

Pin access took 5 minutes, track assignment under a minute, and the
router's memory was 4.6 GB when its first pass began. On 12 threads::

   pass   violations   elapsed    peak memory
   0      55,469       55.7 min   41.3 GB
   1      12,859       92.0 min   45.6 GB

against 56,464 for ``pdn2`` in the record "Detailed route of variant
pdn2". The padding did not change the first pass's count. By layer,
after the first pass::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      1      0      0      0      1      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    749      0    358      0     74      0    151      0
   EOL                  0   2800      0    809      0    498      0     47      0     30      0      6
   Metal Spacing      605   1462      0   3734      0    946      0    404      0    607      0    195
   Recheck             35   6194      0   4373      0   1340      0    485      0    122      0     19
   Short                0   5181    211   3584     34    655     34    219      9    200      4     95
   eolKeepOut           0  13743      0   2865      0   2235      0    239      0     98      0     18

More than half of the markers (29,380) are on M2, the layer of the cells'
pin access and of the rails, and 13,743 of those are end-of-line keep-outs.
Global route had put 41.6% of M2's capacity to use, after the platform's
0.25 reduction on every layer, and 7.2% of M7's.

After the second pass::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      1      0      0      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    266      0    149      0     27      0     38      0
   EOL                  0    649      0    236      0    256      0     31      0      4      0      1
   Metal Spacing      418    338      0   1424      0    325      0     90      0    127      0     29
   Recheck             13    473      0    364      0     58      0      7      0      2      0      0
   Short                0    697     32   1710      4    194      3     24      0     35      0      0
   eolKeepOut           0   2778      0    783      0   1100      0    147      0     22      0      4

``pdn2`` had 12,521 after its second pass. Nor did the padding speed the
route up: its first pass took 55.7 minutes on 12 threads, against 45.8
for ``pdn2``.
It is kept in the configuration for now only because the routed database
below was built with it; it costs 19 ps of setup and gained nothing in the
router, so it goes with the next change to the route.

The router's marker report after the second pass
(``5_route_drc.rpt-1.rpt``), binned beside the density map
(``flow/scripts/density_map.py`` with the report as its fourth argument)::

   correlation of markers per bin with pins per um2 0.36, with utilization 0.33, with hold cells 0.11
   bins 15 um and more from a macro: 814, markers 8279, 10.2 a bin
   bins 5 to 15 um from a macro: 260, markers 4070, 15.7 a bin
   bins under 5 um from a macro: 155, markers 295, 1.9 a bin

The markers follow the density only weakly. The bins with most markers
lie along the top of the table SRAM row (x 98 to 120 um, y 82 to 104 um,
326 in the worst bin at (114.5, 87.5)), along the west edge where core 0's
port pins are (x 1 to 7 um, y 163 to 217 um), and at the bitmap SRAMs of
ports 2 and 3. The first pass's log was overwritten by a second start of
the stage, which was stopped in pin access (the stamp of the stage had
been written with relative paths); the figures above were read from the
log before that.

The memory grows with the pass: 4.6 GB at its start, 14 GB at 10%, 28 GB
at 20%, 39 GB at 80% of the first pass, so it is the router's own data
and not the threads' (the count and the memory were the same on 8 and 12
threads in the earlier record). What holds it was not found.

Fill, final report and GDS
--------------------------

.. image:: flow-route-pad.png

The flow's routing picture of ``6_final`` (scaled down): the markers
(white) gather in the band between the bitmap and table SRAM rows, along
the west edge and around the line buffers.

The flow's final report stopped at first on the obstructions that OpenROAD
makes over the notch of the six-point die (on every layer, marked as its
own), which the flow's removal of routing obstructions can't delete
(ODB-1111). ``flow/scripts/pre_final_report.tcl`` now keeps them. Then
fill, extraction, the final report and the GDS took 7 minutes. The flow's
own figures (one SPEF for both corners, so only the flow's): setup WNS
-37.9 ps and TNS -1,082 ps, 77 setup and 113 hold violations, 805 pins
over the transition limit, static drop 2.64% on VDD and 1.41% on VSS with
the flow's own feed points.

Our own checks on ``6_final.odb``
---------------------------------

``make layout-checks`` (``scripts/check_layout.py``, commit 47fae1d)::

   SLVT share: 351 of 111993 standard cells (0.31%, target at most 25%)
   hold cells: 3985 cells, 402.64 um2, 2.40% of the 16751.30 um2 of standard cells (target under 8%)
   routing layers: 113211 routed nets; signal on M1 to M7, clock on M1 to M7, supply on M1 to M9
   clock transition at SS: 18205 register clock pins, worst 29.0 ps, 0 over the target of 60 ps
   clock transition at SS: 1662 clock gate clock pins, worst 41.3 ps, 0 over the target of 60 ps
   clock transition at SS: 10 SRAM clock pins, worst 39.7 ps, 0 over the target of 60 ps
   B0 candidates: 361 endpoints with hold slack under 5 ps at FF, 1837 data nets over 90 ps at SS
   check_layout: PASS (0 failures, 0 not run)

The worst B0 hold candidates are u_bank0's table SRAM write data inputs
(-13.9 ps at FF with the flow's SPEF). ``make scan-sim
ODB=.../pad/6_final.odb`` shifted a pattern through all 16 chains of the
final netlist (1,207 or 1,208 flops in each clk chain, 91 in the hclk
chain) and printed ``SCAN SHIFT PASS: 16 chains, 18205 flops``.

Hand-off views
--------------

``make handoff FLOW_RESULTS=.../pad HANDOFF_OUT=build/handoff/pad`` wrote
the GDS, LEF, netlists, scan chain list, SPEF, the SDC of each mode and a
Liberty view and clock list for each mode at SS and FF, one corner to a
session, from ``6_final.odb`` (database md5 04be5eaa). They are views of a
database that is not clean (the route's markers, the LVS shorts and the
timing misses below), so they are not for integration; the views stay in
the build folder and are not committed.

Sign-off
--------

``signoff run signoff/thurso_rbu.toml -D variant=pad -j 10`` (signoff
1.6d, commit 47fae1d, the whole run, both modes, SS, TT and FF with the
tool's own extraction) took 36 minutes and ended SIGNOFF FAIL: 22 checks
passed, lock, design, bench, coverage, mutants, gatesim (20 of 20 on the
synthesized and final netlists), size, equiv, rtl, structure, crossings,
placement, macros, grid, power (71.4 mW), parasitics, corners, clocks,
sdc, constrained, exceptions and goals (die area 63,336 um2 against the
outline's 63,473) among them. Failed:

=============  ============================================================
check          what failed
=============  ============================================================
routing        34 rule items: the 12,859 markers of the unfinished route
lvs            754 shorts between nets, from the same route
drc            15 rules in the 130 sampled windows of 650: M4 to M7
               spacing and bends and V3 to V6 spacing, many at the grid's
               via stacks beside the table SRAMs' halos (x 110 and 115 um,
               y 89 to 91 um)
ir             24.9% drop on VDD (157 mV at u_bank0's table SRAM) and 13.7%
               on VSS (86 mV at u_bank1's), fed at the 69 and 63 bump sites
               of power.sources, against 3%
slack          func: setup -37.9 ps at SS (77 endpoints), hold -9.0 ps at FF
               (41 endpoints, u_bank0's SRAM write data); shift: rst_n to
               the reset synchronizers' first stages, setup -2.37 ns at SS
               against an input delay of 2.5 ns and a maximum delay of
               1.111 ns, hold -28 ps
electrical     805 pins over 120 ps at SS (worst 240 ps), 86 to 88 at TT
               and FF, in both modes
record         no row in runs/signoff.csv yet
=============  ============================================================

Each miss stands in ``signoff/pending`` with its figure and reason. The
same command run again with that list and ``--record`` (commit 47fae1d
with ``signoff/pending``, 36 minutes) ended::

   SIGNOFF OPEN thurso_rbu (not signed off): 22 passed; open: routing, ir, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote its 17 main figures to ``runs/signoff.csv`` (generated by the
sign-off tool's ``--record``). Its setup_slack_ns and hold_slack_ns
figures (-2.367 ns and -28 ps) are the shift mode's rst_n path, the worst
of both modes.
