Detailed route of variant grt2
==============================

The repaired global route of variant ``grt2`` (see the record of the global
route of the base variant) was taken to detailed routing, fill, the flow's
final report and GDS with ``make route FLOW_VARIANT=grt2 FLOW_CORES=8`` at
commit 575f2c5, although setup on the global route was still 368 ps short
at SS. This is the first full pass through every stage, which is wanted
however dirty it is; the figures below say how far it is from the
specification's targets.

Worst paths on the repaired global route
----------------------------------------

The 60 worst setup endpoints at SS (OpenSTA on the route's parasitics,
``5_1_grt.odb`` of ``grt2``) all belong to the table banks and the register
port's table access: ``u_bank0.macro_row[*]`` at -368 ps, the bank's bypass
and enable registers at -340 ps, ``u_regs.table_refused`` at -331 ps and
``u_bank1.result_address[*]`` at -300 ps. Traced cell by cell, each of
these paths crosses the row of table macros (x = 21 to 118 um, y = 1 to
85 um) three to five times. The worst one, from
``u_bank0.bypass_high`` to ``u_bank0.macro_row[6]``, goes::

   (141, 30) -> (17, 28) -> (130, 19) -> (16, 38) -> (102, 94) -> (147, 55)

and 460 ps of its 1,396 ps from clock to data are wire delay, with transitions
up to 585 ps on a BUFx6f net that climbs from (16, 54) to (102, 94).
``u_bank0.result_address[12]`` starts at its macro's read data and visits
(123, 2), (161, 39), (88, 31), (17, 37), (4, 80), (150, 94) and (17, 88).

``make unit-spread FLOW_VARIANT=grt2 SPREAD_STAGE=5_1_grt`` shows where the
placer put each unit's registers (x and y percentiles in um)::

   unit                flops   x 10% 50% 90%            y 10% 50% 90%
   u_bank0               777     15.2  141.2  162.9       26.5   65.6   93.4
   u_bank1               777     63.0  144.0  168.3       20.5   75.1   91.8
   u_bank2               777    118.9  141.4  166.2       25.4   66.7   90.5
   u_bank3               777    123.7  146.1  168.9       19.2   58.3   94.8
   u_port2              2043      3.7   31.6  140.6       74.8  116.9  128.8
   u_port3              2044      4.0   34.8  128.0       18.9   94.0  108.3
   u_regs                838    155.8  166.1  184.8       29.2   49.4   64.3
   u_tracker             957    170.5  186.0  196.7       10.0   21.6   65.9
   u_xbar                 87    153.7  158.7  165.2       39.4   66.4   71.8

The crossbar and all four banks sit east of the table row, beside the
register port and the tracker, while the ports fill the west strip and the
tables' pins face the two channels at x = 38 to 53 and 86 to 101 um. The
floorplan in the specification keeps the crossbar west of centre; the
placer did not. Every request therefore crosses the table row from its
port to the crossbar, from the bank to its macro's pins and back, and again
to the port, and placement's estimate, which draws these wires straight
over the macros, never sees the cost. The cure is in placement (the
crossbar and the bank pipelines held between the ports and the table
channels, north of the table row), not in repair; it was not tried in
this pass.

Detailed route
--------------

``make route FLOW_VARIANT=grt2 FLOW_CORES=8`` (commit 575f2c5) found an
access point for every pin in about five minutes, and then spent 80
minutes and up to 45.5 GB on the router's first pass::

   [INFO DRT-0199]   Number of violations = 144880.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   2065      0    612      0    125      0    362      0
   EOL                  0   4186      0   2717      0    995      0    283      0     66      0     96
   Metal Spacing      538   2388      0   9792      0   1134      0   1351      0   1584      0    707
   Recheck             31  17577      0  11805      0   3615      0   1352      0    805      0    185
   Short                0   9217    522  36051    109   1126     68    425     28    617     68    711
   eolKeepOut           0  19420      0   6453      0   4780      0    534      0    285      0     94
   Total wire length = 1253388 um.

The second pass reached 10% in 16.5 minutes, on course for almost three
hours with the same violations, so the run was stopped there. No routed
database, fill, GDS or sign-off run came of it.

Most violations are shorts and spacing on M3, the first vertical layer.
The grid's stacks from the M2 rails to the M9 straps were the cause read
from the floorplan database: each stack had 14 cuts across the strap's
width, so its pads on M3 to M7 were 1.5 um wide, one on every rail, under
every M9 strap, and the straps stand 5 um apart (VDD and VSS each every
10 um). That closes 1.5 um of every 5 um of the die to vertical wires on
M3, M5 and M7, the zero-capacity columns that global route reported being
only the worst of it::

   VIA23_1_14_114_114 M2:1.51x0.018 M3:1.5x0.028
   VIA34_1_14_114_114 M3:1.51x0.034 M4:1.522x0.024
   VIA45_1_14_114_114 M4:1.528x0.024 M5:1.506x0.046

From commit 7cb9b01 the grid takes two cuts a stack (``add_pdn_connect -max_columns
2`` from M2 to M9), whose pads are 0.13 to 0.17 um wide::

   VIA23_1_2_114_114 M2:0.142x0.018 M3:0.132x0.028
   VIA34_1_2_114_114 M3:0.142x0.034 M4:0.154x0.024
   VIA45_1_2_114_114 M4:0.16x0.024 M5:0.138x0.046

Each stack carries the current of a few um of rail (tens of uA), so two
cuts a level add well under 1% of the supply to the drop by estimate;
sign-off's ir check has not run on it yet.

Variant pdn2: the same design on the two-cut grid
-------------------------------------------------

The synthesized netlist and macro placement of ``base`` were taken through
the grid of commit 7cb9b01, placement, clock tree, global route and its
repair as variant ``pdn2`` (8 threads; the flow's stages by their ``do-``
targets, then ``make cts grt grt-repair FLOW_VARIANT=pdn2``). Placement took
14 minutes and ended at -3.2 ps setup on its estimate; the tree stage added
3,858 hold cells.

Global route, final congestion report, against ``grt2``::

   pdn2   M3  1422342  593620  41.74%  0 / 0 / 0
          M5  1212032  226132  18.66%  0 / 0 / 0
          M7   986974   58044   5.88%  0 / 0 / 0
          Total  6736263  1830099  27.17%  0 / 0 / 0     wirelength 1273532 um
   grt2   M3  1064799  607923  57.09%  0 / 2 / 24
          Total  5907397  2234499  37.83%  1 / 4 / 31    wirelength 1565517 um

The vertical layers gained a third of their capacity, overflow is gone, and
the route is 19% shorter. Timing on the route's parasitics at SS and FF
(``grt_repair.tcl``)::

   before repair   worst slack max -19.29   worst slack min -3.77
   after repair    worst slack max -0.00    worst slack min 2.99    tns max 0.00

against -550 ps before and -368 ps after the same repair on ``grt2``. The
repair buffered 220 nets (387 buffers), mended 30 setup endpoints and added
202 hold cells; 35 lines of its slew and capacitance report remain over
their limits (worst 145 ps against 120 ps). So most of the long detours
that the worst paths above showed came from the blocked vertical tracks,
not from the units' placement alone. Detailed routing of ``pdn2`` was
started from this database; its result is not part of this record.

Seeded bank placement
---------------------

A second trial on the ``pdn2`` floorplan (variant ``pdn2s``) held the
registers and clock gates of each bank on a grid above its own table macro,
and the crossbar's above them, FIRM through global placement
(``flow/scripts/unit_seeds.tcl`` as PRE_GLOBAL_PLACE_TCL, released by
``unit_seeds_release.tcl`` before scan stitching). Setup on the placement
estimate was +1.8 ps after the flow's repair, and the units moved as
meant::

   u_bank0               777     21.7   27.7   34.2       91.5  108.3  125.5
   u_bank3               777    102.3  108.2  114.5       91.5  108.5  125.5
   u_xbar                 87     27.5   54.9  101.1      111.5  111.8  112.9
   u_port3              2044      3.8  123.0  150.2       11.6   35.1   63.2

but port 3 was pushed east of the table row. Its clock tree was built; its
global route was not run, since ``pdn2`` already met setup there. The seed
scripts are kept for that comparison and are not part of the flow's
settings.

Placement region for the banks
------------------------------

A trial on the same floorplan put the registers and clock gates of
``u_xbar`` and ``u_bank0`` to ``u_bank3`` (3,228 instances) into an
inclusive odb region from (21, 87) to (118, 127) um, north of the table
row, before global placement. The placer's region step counted 18,250 um2
of fixed instances into the 3,880 um2 region (utilization -7.3%) and
stopped::

   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The trial script was not kept. Holding the banks near their tables needs
another means (fixed seeds for their registers, or a placement of our own
for them); none was tried yet.
