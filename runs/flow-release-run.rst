Release run of make signoff from a clean checkout
=================================================

The build cache that held every earlier variant (t3, a0t, a0n, b0n and the
rest) was empty at the start of this working session, so A0 and B0 had to
be built again from the committed files. This run does that with the
release target itself, ``make signoff``, in a fresh clone of commit
4c08e15 with an empty build folder, in the environment that CI gives
(``env -i`` with PATH, an empty HOME, PDK_ROOT and PYTHON_EXE)::

   git clone <repository> release && cd release && make signoff

Commit 4c08e15 changes three things against the scripts that made a0n:

- The two line buffer macros stand 2.16 um apart (``flow/scripts/macros.tcl``;
  the specification's Floorplan section). Abutted, t3's last router marker
  lay between the pin ``rd_out[0]`` of the upper half and the obstruction of
  the lower half, 48 nm below it, which no route could clear.
- ``make signoff`` routes, and runs A0's and B0's ECOs, on 12 threads
  (``SIGNOFF_CORES``) instead of 14, for memory headroom.
- ``A0_RESIZE`` is empty by default: ``eco/a0_resize.txt`` names the
  instances of t3's route, which a new placement does not keep, and
  ``make marker-route`` takes a route with no marker and no cell to resize
  as it is.

Steps and times
---------------

From ``build/signoff/times.txt`` of the run and the flow's logs:

================== ========= ==========================================================
step               time      result
================== ========= ==========================================================
a0-synth-place     39.8 min  91,416-cell netlist (26,355 um2 at synthesis); 106,714
                             instances placed, 46.9% utilization with the macros;
                             worst setup slack -4.75 ps on the placement estimate
                             after placement repair
a0-cts             21.7 min  1,501 hold buffers (t3's tree steps had 4,237 on d50's
                             placement); hold +5.0 ps on the placement estimate
a0-grt             20.3 min  no overflow on any layer; 1,300,944 um of wire; M2 47.6%,
                             M3 48.0%, M4 35.2%, M5 24.5%, M6 21.8%, M7 6.2%
a0-grt-repair      5.7 min   on the global route's parasitics: setup -45.4 ps and
                             hold -3.99 ps before, +2.14 ps and +5.00 ps after (t3:
                             -14.67 ps after); 381 + 5 buffers, 194 hold buffers,
                             14 cells resized; 36 report lines over the transition
                             limit on the estimate after it
a0-detailed-route  233.2 min passes 0 to 5 (below): 24 violations after pass 5;
                             fill and the route's database
a0-route-finish    8.6 min   fill, the flow's final report and GDS: setup -12.7 ps on 16
                             endpoints, hold -5.8 ps on 22, 134 pins over the transition
                             limit (the flow's own timing, both corners in one session;
                             A0's ECO times on sign-off's extraction)
================== ========= ==========================================================

Before the route, ``make flow-checks FLOW_VARIANT=base`` (the checks that
CI runs on its own placement) passed on this placement: the tools' checks in
both modes, ``signoff run --early`` (SIGNOFF PARTIAL, 4 passed), the
floorplan and scan check and the unit tests.

The router
----------

From the route's log (``5_2_route.log``), against t3's route on 14 threads
(run record "Detailed route of variant t3"):

========== =========== ============ ========== ============
pass       this run    violations   t3         violations
========== =========== ============ ========== ============
pin access 4.7 min     -            3.2 min    -
pass 0     54.0 min    35,240       34.4 min   35,661
pass 1     79.7 min    6,382        54.1 min   6,044
pass 2     53.2 min    4,385        41.6 min   4,743
pass 3     27.4 min    208          24.2 min   172
pass 4     5.0 min     49           4.3 min    9
pass 5     7.2 min     24           1.3 min    5
total      3 h 46.6    24           2 h 39.9   5
========== =========== ============ ========== ============

Each pass reads about as many violations as t3's, and takes about half as
long again on 12 threads as t3's on 14. The router's memory rose to 45.4 GB
in pass 1 (its own peak figure), 44.7 GB resident, with 3.2 to 4 GB of the
machine's 48.3 GB left: two fewer threads did not lower the peak, which
follows the route's own data rather than the workers; the step's process
peaked at 46.5 GB (flow log). During pass 2 a swap file of 16 GB was
switched on on the machine (outside the repository) so that a last rise
would slow the router rather than end it; none of it was used.

The route's last markers
------------------------

From ``5_route_drc.rpt`` after pass 5 (24 markers; the flow's report and
each pass's ``5_route_drc.rpt-N.rpt``):

- none at the line buffers: the gap took out t3's marker between the two
  halves;
- 11 "recheck" markers, all on one net (``net54979``, M2 and M3 near
  (95, 151) um), that the last pass left for checking;
- 8 shorts and spacing markers on M2 and M3 beside x = 95.2 um, at y near
  118.7 and 149.3 um, against VSS and between signal nets: the grid's via
  stack column, as on t3 (its three M3 markers against VSS);
- 4 on clock nets of ``u_port0.g_place[14]`` and ``[15]``'s word clock gates
  near (93, 153) um (M4 and M7 spacing, a V6 cut spacing);
- 1 M2 spacing against the notch's obstruction at x = 171.28 um, as on t3
  and a0n (now at y = 159.8 um).

Pass 5 left more than t3's (24 against 5), most of them in one band west
of the inner corner, x = 92 to 97 um. The run goes on with A0's Vt ECO and
the marker route of these nets (``make signoff``'s next steps).

At the time of this record the ECO had started, and the marker route, both
sign-off runs, our checks and the hand-off views had not run; no figure of
the targets table comes from this run yet.
