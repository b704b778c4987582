CI flow from a clean build
==========================

``make ci-flow`` built the working tree (RTL of commit c4edd91 with a local
change to ``rbu_bank.sv``) from an empty ``ci`` variant on 4 threads, with
the stage reports left out, then ran the checks.

=========================== ==========
Step                        Minutes
=========================== ==========
Synthesis                   3.3
Floorplan, grid and taps    1.0
Pin and I/O steps           0.4
Global placement and stitch 9.4
Repair of the stitched nets 1.0
Detailed placement, repair  5.9
Checks and early run        4.7
Total                       25.7
=========================== ==========

The stage times are the tools' own, and the checks are the remainder. The
floorplan check and the two failing-input tests add about three minutes,
so the whole CI flow takes about 29 minutes on 4 threads.

Placed timing after the repair was -1.3 ps (TNS -1.6 ps) at SS::

   [INFO RSZ-0051] Resized 83 instances: 6 up, 0 up match, 0 down, 77 VT
   worst slack max -1.31

The tools' checks passed in both modes (``check_setup`` in functional mode,
names in both, ``check_placement``, ``check_power_grid`` on VDD and VSS).
The early sign-off run failed on one item::

   FAIL  sdc          21 of 23 items passed, 102 s
         fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns
         fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 13 more: no [[timing.port]] gives output_ns

The functional constraints give the scan ports a budget of 445 ps, so that
the first and last flop of each chain are timed in that mode too, but no
port limit covers them in functional mode. With a ``[[timing.port]]`` entry
for ``scan_in*`` and ``scan_out*`` in mode ``func`` (0 to 0.445 ns) added to
a trial copy of the sign-off configuration, the same run passed every early
check (SIGNOFF PARTIAL). The entry belongs in the sign-off configuration and
is not made here.
