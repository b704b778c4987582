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

From commit the grid takes two cuts a stack (``add_pdn_connect -max_columns
2`` from M2 to M9), whose pads are 0.13 to 0.17 um wide::

   VIA23_1_2_114_114 M2:0.142x0.018 M3:0.132x0.028
   VIA34_1_2_114_114 M3:0.142x0.034 M4:0.154x0.024
   VIA45_1_2_114_114 M4:0.16x0.024 M5:0.138x0.046

Each stack carries the current of a few um of rail (tens of uA), so two
cuts a level add well under 1% of the supply to the drop by estimate;
sign-off's ir check has not run on it yet.
