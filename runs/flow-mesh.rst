Power mesh
==========

The whole sign-off run on the first routed database (variant ``pad``, run
record "Padded placement and the first routed database") found a static
drop of 24.9% on VDD and 13.7% on VSS at the table SRAMs, against 3%, and
in mode shift a setup miss of 2.37 ns from rst_n. This run reworks the grid,
the shift constraints, placement and the repair on the global route, and
builds variant ``mesh`` from the synthesis of ``pdn2`` (same RTL and
synthesis settings) with the scripts of commits a5ecd49 and a00c23c, on 12
threads: ``make place cts grt grt-repair FLOW_VARIANT=mesh FLOW_CORES=12``,
then ``make route`` alone on the machine.

Why the drop
------------

Sign-off's report put the worst VDD node at u_bank0's table SRAM (157 mV)
and u_bank2's (155 mV), then the line buffers and the bitmaps of ports 0
and 2. Each table or bitmap SRAM draws 5.6 mW, the line buffers 4.6 mW: 55
of the block's 71 mW are in the ten macros. Read from the grid of
``pad``'s 6_final.odb (an odb query of the supply shapes around u_bank0):

- The bump columns stand 50 um apart for each rail (VDD at x 10.3, 60.3,
  110.3 um; VSS at 35.3 and 85.3 um). The M9 strap of VDD over u_bank0
  (x 29.5 um) has no bump, nor has the one over u_bank2.
- The macro grid's M8 straps spanned the macro only (x 23.7 to 35.9 um),
  and the core's channel straps on M8 were cut over the macro row with its
  halo (the channel strap at y 23.7 um ran from x 120 um east, the one at
  y 69.1 um likewise), since a macro grid with M8 straps blocks the core's
  M8 over it.
- So the SRAM's current reached a bump only through the M9 strap over it,
  north to the first channel strap that crosses the row, at y 114.4 um:
  about 71 um of 1.6 um M9 at 0.4 ohm a square, some 18 ohm, which at
  8.8 mA is the drop that sign-off read. The VSS bump column at x 35.3 um
  crosses u_bank0, so VSS dropped less.

The mesh
--------

M8 now carries a mesh (``flow/scripts/pdn_mesh.tcl``, after pdngen): a
0.3 um strap for each rail every 2.16 um, VSS on the VSS rail at 1.08 um
and every 2.16 um above it, VDD on the VDD rail 0.81 um above each. A rail
of the other net stands 0.27 um away, so the pads of its via stacks keep
0.09 um from the strap (the rule is 0.04 um) and no rail loses a stack.
Over the rows a strap reaches M9 through the stacks of the rail beneath
it. Every macro has a grid of its own whose M8 straps lie on the same
phase, so the mesh runs on over the macros and meets them.

pdngen itself does not draw such a mesh: with M8 straps on the rails in
the core grid it left every VDD rail without its stacks to M9 and stopped
with PDN-0179 ("Unable to repair all channels"), even with the VDD straps
alone. The mesh is therefore drawn after pdngen, on straps that pdngen's
stacks already reach.

As an estimate before any routing, OpenROAD's drop analysis
(``analyze_power_grid``) was run on the floorplan of ``pdn2`` with the old
grid and with the new one, the ten macros at the sign-off's power, the
cells' other 16 mW spread evenly over the 7,398 tap cells, and the bump
feed points of the sign-off configuration. It read 27.8% on VDD for the old
grid (sign-off: 24.9% on the routed layout) and 2.16% on VDD and 1.21% on
VSS for the mesh. This estimate is not a sign-off figure; the sign-off run
on the routed database below gives that.

Placement, global route and its repair
--------------------------------------

Cells are no longer padded, at a target density of 0.60 (the padding of
variant ``pad`` gained nothing at the router and cost 19 ps). Global route
now keeps more of M2 and M3 free: adjustments of 0.5 on M2, 0.4 on M3,
0.25 on M4 and M5 and 0.1 on M6 and M7, set in the hook before global route
so that placement still reads the platform's 0.25. From the flow's logs:

=============  ===================  ===================
layer          pdn2 (0.25 on all)   mesh
               demand, usage        demand, usage
=============  ===================  ===================
M2             402,155, 39.6%       292,448, 43.4%
M3             584,948, 41.2%       478,984, 44.2%
M4             327,957, 30.1%       373,045, 34.3%
M5             227,906, 18.8%       280,286, 23.2%
M6             218,351, 21.8%       281,883, 21.7%
M7             59,083, 6.0%         85,513, 6.6%
overflow       0                    0
wire           1,265,750 um         1,249,904 um
=============  ===================  ===================

Demand on M2 fell by 27% and on M3 by 18%, and the upper layers took it.

The repair on the global route (``grt_repair.tcl``) was tried three ways
on this route, each from the same unrepaired database:

===========================================  ========  =======  ============
repair                                       setup     hold     pins over
                                             WNS (ps)  WNS      120 ps
===========================================  ========  =======  ============
design, setup, hold (as before)              -3.9      +5.0     22
design, setup, hold, then design with a      -49.4     +5.0     18
10% margin and hold
design with a 10% margin, setup, hold        +2.1      +4.8     62
the same, then design, setup and hold again  +2.1      +4.8     18
===========================================  ========  =======  ============

The last is kept. Setup repair resizes drivers and takes buffers out, so
transitions need a second round after it; the margin in the first round
makes room for the difference between this estimate and the extracted
route, where ``pad`` had 805 pins over the limit at SS against 75 here.

Shift constraints
-----------------

In mode shift the synchronizers are bypassed, and rst_n reaches the hclk
domain's synchronizer of the clk reset state (u_ahb.u_clk_reset_sync) as a
clk to hclk crossing. The crossings' bound of 1.111 ns counted from the
tester's input delay of 2.5 ns, which gave the -2.37 ns. The bound now
counts from the port's latest change (3,611 ps from rst_n to hclk). rst_n
also missed hold by 28 ps at the first stage of the clk reset synchronizer;
in mode shift that stage loads its scan input and never samples D, so the
resets have no hold check at the synchronizers' first stages there. The
scan shift simulation now drives rst_n and hresetn at random on every
shift cycle; a planted clock gate whose test enable is rst_n fails it
(chain 3 of the small netlist, 17 of 34 bits), and the final netlist of
``pad`` passes it (16 chains, 18,205 flops).

``signoff run --only slack,sdc,exceptions -D variant=pad`` on the routed
database of ``pad``, before and after (commit dcd9077):

==================  ===========================  ==========================
item                before                       after
==================  ===========================  ==========================
setup/shift/SS      -2.37 ns (rst_n)             met
hold/shift/SS, TT   -28.0, -22.0 ps (rst_n)      met
hold/shift/FF       -20.0 ps, 42 endpoints       -9.0 ps, 41 endpoints, all
                                                 on u_bank0's SRAM write
                                                 data, as in func
==================  ===========================  ==========================

Detailed route
--------------

``make route FLOW_VARIANT=mesh FLOW_CORES=12`` alone on the machine (the
route stops after its second pass, ``ROUTE_END_ITERATION=1``). Pin access
took 3.3 minutes. From the router's log::

   pass   violations   elapsed    peak memory
   0      40,490       45.3 min   40.7 GB
   1      7,367        68.0 min   45.7 GB

against 55,469 and 12,859 for ``pad`` (55.7 and 92.0 minutes). The whole
stage took 1 h 57 min, with a peak of 46.7 GB for the process (GNU time),
so it still needs the machine to itself; a 16 GB swap file under
/var/cache stood as a guard. By layer after the second pass::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      0      0      0      1      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    178      0     67      0     24      0     27      0
   EOL                  0    401      0     69      0    144      0     11      0      2      0      1
   Metal Spacing      413    168      0    670      0    186      0     48      0    150      0     22
   Recheck             17    442      0    273      0     25      0      0      0      0      0      0
   Short                0    249     13    782      1     95      0      5      0     41      0      1
   eolKeepOut           0   1893      0    253      0    632      0     50      0      8      0      5

End-of-line keep-outs on M2 (1,893) and shorts on M3 (782) are still the
largest groups. The capacity taken from M2 and M3 at global route cut the
first pass's count by 27% and the second's by 43%; it does not converge
the route within two passes.

.. image:: flow-mesh.png

The flow's routing picture of ``6_final`` (scaled down): the markers
(white) still gather in the band between the bitmap and table SRAM rows,
along the west edge and south of the line buffers.

Final report and own checks
---------------------------

Fill, extraction, the flow's final report and GDS took 8 minutes. The
flow's own figures (one SPEF for both corners): setup WNS -13.8 ps, TNS
-106.3 ps (``pad``: -37.9 and -1,081.7 ps); its drop with its own feed
points 2.68% on VDD and 1.20% on VSS.

``make layout-checks FLOW_RESULTS=.../mesh`` (commit c677c3f): SLVT share
0.18% (205 of 111,591 standard cells), hold cells 2.57% of cell area
(4,228 cells), signal and clock on M1 to M7 and supply on M1 to M9, B0
candidates 414 hold and 997 transition (run record "B0 candidates"). It
fails on clock transition: 3 of the 1,640 clock gate clock pins are over
60 ps at SS (u_bank1.u_write_gate.u_icg_copy19/CLK 63.3 ps,
u_port3.u_response_gate.u_icg_copy2/CLK 62.4 ps and its original gate's
62.2 ps); the register clock pins are at most 33.6 ps and the SRAMs' 40.3
ps. The tree of this variant was built again from its own placement
(``pad`` was at most 41.3 ps); why these three gates' clock pins are slower
has not been looked into, and the tree has not been changed for it.

``make scan-sim ODB=.../mesh/6_final.odb``, with rst_n and hresetn driven
at random through the shift: SCAN SHIFT PASS, 16 chains, 18,205 flops.

Sign-off
--------

The whole sign-off run on ``mesh``'s GDS, with the pending list of this
commit and ``--record`` (``signoff run signoff/thurso_rbu.toml -D
variant=mesh -j 12 --record``, scripts of commit c677c3f, 40 minutes):
SIGNOFF OPEN, not signed off. 23 checks passed, among them ir, which
``pad`` failed; open: routing, drc, lvs, slack and electrical.

==============================  ==========================  ==========================
item                            pad                         mesh
==============================  ==========================  ==========================
static drop VDD / VSS           24.9% / 13.7%               2.18% / 1.23% (met)
setup func SS                   -37.9 ps, 77 endpoints      -13.8 ps, 20 endpoints
hold func FF                    -9.0 ps, 41 endpoints       -4.2 ps, 14 endpoints
setup shift SS                  -2.37 ns (rst_n)            -3.1 ps (rst_n to
                                                            u_ahb.u_clk_reset_sync)
hold shift FF                   -20.0 ps, 42 endpoints      -4.2 ps, 14 endpoints (the
                                                            SRAM write data of func)
pins over 120 ps at SS          805, worst 240 ps           116, worst 162.5 ps
routing markers (sign-off)      12,859                      6,058
LVS shorts                      754                         295
DRC rules failing (markers)     15 (479)                    14 (305)
power                           71.4 mW                     71.2 mW
==============================  ==========================  ==========================

In mode shift rst_n now misses by 3.1 ps the bound of 3,611 ps to the hclk
synchronizer of the clk reset state: the path takes just over one clk
period after the tester's 2.5 ns. The flow times mode func only, so no
repair has seen it. The remaining shorts and DRC markers lie at the
router's markers; among the shorts are signal wires that touch the via
stacks of VDD and of VSS (one group joins VDD, VSS and two signal nets at
(225.2, 17.8) and (110.2, 91.0) um, both router shorts against the stacks).
The route is the first thing to close: none of routing, lvs and drc can
pass before it converges. The ECO stage (``make eco``) has still not run.

First run of the ECO stage
--------------------------

``make eco FLOW_VARIANT=meshe ECO_SOURCE_VARIANT=mesh FLOW_CORES=12`` ran
for the first time after the sign-off run. Its first start stopped at the
detailed route: this OpenROAD refuses the router's own layer options
(DRT-0509), so commit 709d0ca lets the route take the database's layers.
The second start repaired on the flow's SPEF of ``mesh`` (slow corner
before: setup -14.0 ps, TNS -155.5 ps; fast corner: hold -4.2 ps, TNS -24.5
ps): 35 buffers and 2 resized cells for 45 transition violations, setup to
+0.7 ps on that estimate with 2 cells resized and one pin swap, and 214
hold buffers to +5.0 ps; 253 cells added, resized or moved and 510 nets
to route again. The detailed route that follows then began a full pass of
the whole design (43 GB fifteen minutes in), which could not end within
this working session, and it was stopped. No database of the ECO exists,
so none of these figures is a sign-off figure. The ECO route needs a
session of its own, or a route limited to the touched nets.
