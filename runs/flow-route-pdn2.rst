Detailed route of variant pdn2
==============================

The repaired global route of variant ``pdn2`` (two-cut grid, see the record
"Detailed route of variant grt2") was taken to detailed routing with
``make route FLOW_VARIANT=pdn2 FLOW_CORES=8`` at commit c92f5ae: the flow's
detailed route (M2 to M7, end iteration and report step as the flow sets
them), fill, final report and GDS. Before it, the sign-off tool's function
and logic checks ran on the same design at the global route
(``-D variant=pdn2 -D stage=5_1_grt``).

Sign-off checks on the global route
-----------------------------------

Partial runs (``--only``), so none of this is a sign-off:

================================  ====================================================
checks                            result
================================  ====================================================
lock, design, bench, coverage,    6 passed; mutants: the same two survivors as before
mutants, size                     (``u_xbar.u_table_gate.reset`` inverted, bit 1 of a
                                  constant in ``u_copy.list_head``); 92,127 cells
                                  synthesized
structure, crossings, equiv, rtl  4 passed (equiv and rtl compare with scan_en = 0 and
                                  test_mode = 0, the tool's note)
gatesim                           20 of 20 runs passed on the repaired global route's
                                  netlist (942 s)
sdc, constrained, exceptions      failed: the tool extracts parasitics first and found
                                  no routed net, as expected before detailed routing
================================  ====================================================

Router passes
-------------

Pin access took 4.6 minutes. Then, on 8 threads (the run's log)::

   pass   violations   elapsed   peak memory
   0      56,464       64.7 min  40.2 GB
   1      12,521       97.5 min  43.6 GB
   2      11,038 at 60%  58.7 min  42.6 GB   (killed, see below)

After the second pass (``Viol/Layer``)::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    262      0    116      0     20      0     32      0
   EOL                  0    719      0    226      0    252      0     19      0      2      0      0
   Metal Spacing      442    330      0   1292      0    259      0     58      0    112      0     24
   Recheck             22    397      0    309      0     45      0      4      0      1      0      0
   Short                0    711     23   1597      3    194      1      8      0     14      0      0
   eolKeepOut           0   3105      0    702      0   1136      0     75      0      9      0      0

Against ``grt2`` the first pass met 61% fewer violations (56,464 against
144,880) and M3 shorts fell from 36,051 to 3,336 in that pass, so the grid
fix holds in detailed routing. But the passes are slow: the second took
longer than the first: the later passes rip up and route again every
region around a marker, and the markers were spread over the whole die.
The third pass had taken only 1,483 markers off (12%) at 60%. The 442 M1 spacing markers
are on M1, which the router does not use (M2 is the lowest routing layer),
so they stand between pins and rails of the cells themselves.

Local density
-------------

``make density-map FLOW_VARIANT=pdn2`` (``flow/scripts/density_map.py``)
counts cell area and signal pins in bins of 5.4 um on ``5_1_grt.odb``::

   utilization: median 0.571, 90th 0.772, 99th 0.975, max 1.020
   pins per um2: median 14.300, 90th 17.558, 99th 19.753, max 22.051

Two kinds of bin are densest. Beside the line buffers' pin edges
(``u_copy.u_line_low``, x 200 to 217 um, y 141 um) the hold cells of the
SRAM inputs pack bins to 0.78 to 0.88 of their area, with 49 to 95 hold
cells each. In the middle of the die (x 82 to 146 um, y 93 to 174 um), where
the placer put the crossbar and the banks' logic, bins at only 0.5 to 0.6
utilization carry 19 to 21 signal pins per um2, since the mux trees there
are small cells with many pins. Where the router's markers lie was not
read: the router writes its marker report only every fifth pass and at the
end, and neither was reached when this record was written.

State at the end of this record
-------------------------------

The route was killed by the machine's out-of-memory killer 58.7 minutes
into its third pass (3 h 52 min after it started), when a second
OpenROAD session (a check of the global route's database by the router's
own checker, 7.4 GB) was started beside it; the router's peak was 44.6 GB of
the machine's 47. That check ended without an error and wrote an empty
marker report for the database before detailed routing, but printed no
summary of what it checked, so it is not taken as a clean result. No routed database, fill,
GDS or sign-off run on a routed design came of the run.

The same database was then routed again as variant ``pdn2m`` on 12
threads with ``DETAILED_ROUTE_END_ITERATION=1`` (the flow's ``do-5_2_route``),
to have the router's marker report and a partly routed database to start
the next route from. The first pass gave the same 56,464 violations in
45.8 minutes (against 64.7 on 8 threads; peak 41.5 GB), so the count does not
depend on the thread count. 23 minutes into its second pass (43,825
violations at 30%) it too was killed for memory, at a peak of 45.2 GB,
while a run of the project's CI flow checks (synthesis and placement from a
clean checkout) went on beside it. No marker report or partly routed
database came of it. On 12 threads the router alone needs about 45 GB of
the machine's 47.

What follows from this run, not yet tried:

- On 8 threads a pass takes one to one and a half hours, and the markers
  fall slowly after the second pass, so the route does not finish within a
  working session. The next route runs on 12 threads, alone on the
  machine (about 45 GB), with a marker report after every pass
  (``-drc_report_iter_step 1``), so that ``make density-map`` can set the
  markers beside the bins' density.
- If the markers gather in the dense bins above, the fix is at placement:
  cell padding in detailed placement, or a lower density where the hold
  cells of the SRAM inputs pack, judged at placement by the density map
  before any route.
