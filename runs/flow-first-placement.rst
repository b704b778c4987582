First placement of the complete RTL
===================================

RTL commit c4edd91 (``TRACKER_ENTRIES`` = 8) went through floorplan, global
placement with the scan chains stitched after it, and detailed placement, at
8 threads in 23.5 minutes from synthesis. Timing is read at the slow corner
with placement parasitics, ideal clocks, 5% derates and 33 ps of setup
uncertainty, with every flop a scan flop.

Long paths
----------

The stock flow repairs only slew, capacitance and fanout after placement,
and left::

   detailed place report_wns
   wns max -248.86
   detailed place report_tns
   tns max -34031.54

``flow/scripts/placed_timing.tcl`` on the placement before repair lists the
worst endpoints by unit. Only two units are long, both inside a table bank:

==================== ================================= ============================ ==========
Unit                 Start                             End                          Slack, ps
==================== ================================= ============================ ==========
``u_bank1``          ``macro_write``                   ``queue_count[1]``           -234.7
``u_bank1``          ``macro_write``                   ``macro_row[*]``             -211
``u_bank1``          ``macro_write``                   ``macro_enable``             -199.7
``u_bank1``          ``macro_write``                   ``macro_write_data[*]``      -194
``u_bank0``          ``decide_same_row``               ``macro_row[*]``             -153
``u_port3``          response register                 ``core3_rsp_*``              +41
``u_bank3``          bank internal                     bank internal                +77
==================== ================================= ============================ ==========

An earlier run at 16 slots (commit ca53e90) read -213.6 ps, with the same
write flag of ``u_bank1`` at the start of the worst paths.

The worst path leaves the macro's write flag, crosses about 100 um through
four wire buffers and then takes some 25 logic levels through the bank's
issue, queue and row select. It is the loop from one decide cycle to the
bank's next macro access.

Fix
---

``flow/scripts/place_repair.tcl`` now runs ``repair_timing -setup`` after
detailed placement, then legalizes again. It sized 32 cells up, swapped 125 to a
faster Vt, removed 17 buffers and inserted 8, in 93 seconds::

   [INFO RSZ-0051] Resized 157 instances: 32 up, 0 up match, 0 down, 125 VT
   worst slack max -2.60

============================== ============ ============
Figure                         Before       After
============================== ============ ============
Setup WNS at SS, ps            -248.9       -2.6
Setup TNS at SS, ps            -34,032      -2.6
Hold WNS at FF, ps (ideal)     -10.9        -11.1
Cells without taps             98,385       98,376
SLVT cells                     83           204 (0.2%)
RVT cells                      1,215        1,202
============================== ============ ============

Open
----

Global placement's routability mode could not reach its target::

   [INFO GPL-0042] Number of overflowed tiles: 28855 (14.84%)
   [INFO GPL-0043] Average top 0.5% routing congestion: 1.1608
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

A trial global route of the repaired placement (M2 to M7, the platform's
0.25 adjustment, 4 threads, 5.7 minutes) found no overflow::

   Total          5848714       1840973           31.48%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1287014 um

so the placer's estimate is pessimistic here. The clock nets were still
unbuffered in that trial. Hold is
left for the clock tree stage. Sign-off's early run failed only on the scan
ports' delays in functional mode, which no port limit covers.
