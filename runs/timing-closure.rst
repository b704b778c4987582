Placed timing closure at SS
===========================

The placed design must close 1.111 ns at the slow corner with 5% OCV and
33 ps of setup uncertainty. These runs used the flow through detailed
placement and its setup repair (variant ``timing``, 4 cores), and the
placed timing report of both corners. Figures before repair come from the
repair table in the placement log, figures after it from the placed timing
report.

Run 1: the RTL after the decide loop rework
-------------------------------------------

On 2026-12-22, commit ff316e6, the placed design met timing within 3 ps, so
the limit of 56 ps was already held before any change here. The earlier
figure of -214 ps predates the rework of the decide-to-macro loop and the
registered replay candidates in the port. Before repair the picture was
worse. The run-1 repair log was overwritten by run 2, so the first line
below is from the flow's ``base`` variant, which ran the same RTL and ended
on the same -2.6 ps::

   0*  | ... | -248.857 | -67132.7 | -34031.5 | 353 | u_bank1.queue_count\[1\]$_SDFF_PN0_/D
   corner slow: setup WNS -2.6 ps, TNS -2.6 ps, hold WNS 12.3 ps, TNS 0.0 ps

Of the 189 endpoints under 50 ps, 188 were inside a bank and started at the
row bypass select (``decide_same_row`` and ``macro_write``). That select fed
128 data muxes, so after the placer's buffer tree it settled at 340 to 460 ps,
about 150 ps after the macro's read data (240 ps). From there the tag
compare gave ``write_now``, which still steered the issue priority, the
input queue (``queue_count``, ``queue_head``, ``queue_used``), the taken
flags and the macro's address, and the 128 write-data muxes waited on the
late entry select.

Fix: issue without the decide result
------------------------------------

The bank now issues as if no write were coming. If the decide stage writes,
the macro's flops take the write, and the operation just issued stays in
the precompute stage and reads again in the next cycle. This costs the same
cycle as holding the issue back did, so every latency and the order of the
input queue are unchanged. ``write_now`` now drives only the macro's row,
enable and write flops and two bypass flops.

The bypass takes only the entry that the operation ahead wrote. Its other
entry came from a read that no write followed, so the macro already holds
it. The written entry, the row as read and the entry select are kept in a
write register, which the macro's write data is muxed from, and each half
of the row has its own registered bypass select with 64 loads. Two
assertions were added: an operation leaves the precompute stage only when
the macro read its row, and the bypass never takes both entries. Each was
seen to fail on a bank changed to break it (a bank that skips the second
read, and one that bypasses both entries).

Run 2: commit b676913
---------------------

The worst paths now start at the macro's read data, as they must, and run
through the tag compare to ``write_now`` (the macro's row and the bypass
selects) or to the result register::

   0*  | ... | -128.086 | -66554.1 | -3535.9 | 66 | u_bank1.macro_row\[5\]$_DFF_P_/D
   corner slow: setup WNS -1.3 ps, TNS -1.6 ps, hold WNS 11.0 ps, TNS 0.0 ps
     -1.3  u_bank0  u_bank0.u_table.u_macro/rd_out[1]  ->  u_bank0.bypass_low$_SDFF_PN0_/D
      0.0  u_bank1  u_bank1.u_table.u_macro/rd_out[64]  ->  u_bank1.result_address[0]$_DFF_P_/D
      4.4  (top)    u_clk_reset_sync.stage2$_DFF_P_/QN  ->  core3_req_ready

=============================== ============= =============
Slow corner, placed             Run 1         Run 2
=============================== ============= =============
Commit                          ff316e6       b676913
WNS before repair               -249 ps       -128 ps
TNS before repair               -34.0 ns      -3.5 ns
Violating endpoints, before     353           66
WNS after repair                -2.6 ps       -1.3 ps
TNS after repair                -2.6 ps       -1.6 ps
Endpoints under 50 ps, after    189           342
=============================== ============= =============

The repair step stops at zero slack, so the figures after it hardly move.
The figures before it show the gain, and the margin that is left for the
clock tree and routing. More endpoints end just above zero in run 2
because repair spent less on each of them.

Left open
---------

Three groups sit within 5 ps of zero after repair. The bank's decide path
from the macro through the tag compare to ``write_now`` is the loop that
the specification says cannot be pipelined. In the placed netlist one OR4
in the compare drives a long wire (146 ps in one cell), so placing each
bank's decide logic closer to its macro would help more than further RTL
changes. The result register waits on the same compare through the
payload select. ``req_ready`` on the core ports takes the synchronized
reset, whose net reaches every flop of the ``clk`` domain, so its path to
the port runs through eight buffers. A low-fanout copy of the
synchronizer's last stage for the ports would cut it, but synthesis merges
equal registers, so that copy needs a keep attribute in the flow.

Not checked here: timing after the clock tree and routing, and hold, which
the flow repairs after the tree (fast-corner hold was -11 ps at placement
in both runs).
