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
================== ========= ==========================================================

The steps ran on a machine that was quicker than the previous run's: the
tree step took 13.2 min against 21.7 with about three times as many hold
buffers. The detailed route started with setup 9.27 ps short on the
estimate, which the plan leaves to A0's Vt ECO on sign-off's extraction.
