=====================
Thurso-RBU interface
=====================

This is what a core, the LLC slice and software see of Thurso-RBU. The rules
behind it are in the Thurso-RBU specification.


Ports
=====

Clocks, resets and test
-----------------------

=============== ===== ====== ==================================================
Port            Dir   Width  Description
=============== ===== ====== ==================================================
clk             in    1      main clock, 1.111 ns; core ports and AXI
rst_n           in    1      reset of the clk domain, active low
hclk            in    1      AHB clock, 2.5 ns, asynchronous to clk
hresetn         in    1      reset of the hclk domain, active low
test_mode       in    1      1 in scan test: bypasses the reset synchronizers
scan_en         in    1      scan shift enable; opens every clock gate
scan_in         in    16     chain inputs; chain 15 is the hclk domain
scan_out        out   16     chain outputs
=============== ===== ====== ==================================================

Core ports
----------

Each of the four ports (prefix ``core0_`` to ``core3_``) has these signals.
Requests use valid and ready; responses have no ready, and a core must take
every response.

=============== ===== ====== ==================================================
Signal          Dir   Width  Description
=============== ===== ====== ==================================================
req_valid       in    1      request offered
req_ready       out   1      request taken at this edge if req_valid is high
req_op          in    2      0 check, 1 CAS, 2 and 3 reserved (slow path)
req_ref         in    64     the colored reference
req_operand     in    64     CAS: new address of the core's own copy
req_tag         in    8      returned with the response
rsp_valid       out   1      response valid for this cycle only
rsp_ref         out   64     the healed reference, or req_ref unchanged
rsp_tag         out   8      the request's tag
rsp_status      out   2      0 healed, 1 won, 2 lost, 3 slow path
=============== ===== ====== ==================================================

A core holds ``req_valid`` and the request unchanged until ``req_ready``
takes it. It must keep its tags unique among its outstanding requests.
Responses can return out of order. ``req_ready`` is low only while the request
table is full, while the port's queue towards the crossbar is full (4
requests, counting those in the input register and the bitmap stage), in the
cycle after a request is taken at a bitmap commit's edge, in a cycle taken by a
replay, and in reset. It does not depend on ``req_valid`` in the same cycle.
For example, when all four ports send a forwarded hit in every cycle to keys
of one bank, the bank takes one request per cycle, and each port holds
``req_ready`` low in three cycles of four, with 4 of its requests waiting for
the crossbar.

AXI4 master
-----------

The read channels are on the notch's south edge and the write channels on its
west edge. Only these signals exist; the others of AXI4 take their default
values at the slave (no lock, normal cache and protection attributes).

=============== ===== ====== ==================================================
Signal          Dir   Width  Description
=============== ===== ====== ==================================================
axi_arvalid     out   1      read address valid
axi_arready     in    1
axi_araddr      out   48     64-byte aligned line address
axi_arid        out   5      the tracker slot
axi_arlen       out   8      beats minus one, at most 7
axi_arsize      out   3      always 6 (64 bytes)
axi_arburst     out   2      always 1 (INCR)
axi_rvalid      in    1
axi_rready      out   1
axi_rdata       in    512
axi_rid         in    5
axi_rresp       in    2      anything but 0 (OKAY) fails the copy
axi_rlast       in    1
axi_awvalid     out   1      as the read address channel
axi_awready     in    1
axi_awaddr      out   48
axi_awid        out   5
axi_awlen       out   8
axi_awsize      out   3
axi_awburst     out   2
axi_wvalid      out   1
axi_wready      in    1
axi_wdata       out   512
axi_wstrb       out   64     bytes of the destination object only
axi_wlast       out   1
axi_bvalid      in    1
axi_bready      out   1
axi_bid         in    5
axi_bresp       in    2      anything but 0 (OKAY) fails the copy
=============== ===== ====== ==================================================

Bursts never cross a 4 KiB boundary. R beats of different IDs may interleave;
beats of one ID arrive in order. W beats follow the order of AW. The unit
always accepts R and B beats of its own outstanding bursts.

AHB-Lite slave
--------------

=============== ===== ====== ==================================================
Signal          Dir   Width  Description
=============== ===== ====== ==================================================
ahb_hsel        in    1
ahb_haddr       in    32     bits 11:0 select the register
ahb_htrans      in    2      IDLE and BUSY get an OKAY with no wait
ahb_hwrite      in    1
ahb_hsize       in    3      only 2 (32 bits); others get ERROR
ahb_hburst      in    3      ignored: each beat is a single access
ahb_hprot       in    4      ignored
ahb_hwdata      in    32
ahb_hready      in    1
ahb_hreadyout   out   1      low while an access waits for the clk domain
ahb_hresp       out   1      0 OKAY, 1 ERROR (two-cycle response)
ahb_hrdata      out   32
=============== ===== ====== ==================================================

An access to an unmapped offset, a misaligned address or another size gets
ERROR and has no effect. An access also gets ERROR while the clk domain is in
reset. Such an access is never performed after the reset ends, though it may
have been performed before the clk domain entered reset. A transfer takes
several hclk cycles: the access crosses to clk and back (typically 4 hclk
cycles of wait).


Registers
=========

All registers are 32 bits, on the clk domain, and reset by ``rst_n``. RO
registers ignore writes; WO registers read as 0.

======= =================== ==== =============================================
Offset  Name                Acc  Fields
======= =================== ==== =============================================
0x000   ID                  RO   0x5242_0001
0x004   CTRL                RW   [0] enable; [7:4] good_color
0x008   STATUS              RO   [0] enable; [1] table_busy; [2] table_refused;
                                 [3] copy_error; [12:8] active_copies
0x00C   HEAP_BASE           RW   [11:0] heap address bits 47:36
0x010   BITMAP_DATA0        RW   staged bitmap row bits 31:0
0x014   BITMAP_DATA1        RW   bits 63:32
0x018   BITMAP_DATA2        RW   bits 95:64
0x01C   BITMAP_DATA3        RW   bits 127:96
0x020   BITMAP_COMMIT       WO   [7:0] row: writes the staged row to all four
                                 bitmaps in one cycle
0x030   TABLE_DATA_LO       RW   staged entry bits 31:0
0x034   TABLE_DATA_HI       RW   staged entry bits 63:32
0x038   TABLE_CMD           RW   write starts an access: [9:0] index (bank
                                 [1:0], row [9:2]); [10] entry; [12:11]
                                 expected state; [16] read (1) or write (0).
                                 Read: the last command's fields, [30]
                                 refused (0 after a read), [31] busy. A
                                 write takes the staged entry as it stands
                                 at that write
0x040   TABLE_READ_LO       RO   entry read by the last table read, bits 31:0
0x044   TABLE_READ_HI       RO   bits 63:32
0x050   WINDOW_BASE_LO      RW   staged base word index bits 31:0
0x054   WINDOW_BASE_HI      RW   [0] base bit 32
0x058   WINDOW_LIMIT_LO     RW   staged limit word index bits 31:0
0x05C   WINDOW_LIMIT_HI     RW   [0] limit bit 32
0x060   WINDOW_COMMIT       WO   [1:0] bank: base, limit and pointer (= base)
                                 take the staged values in one cycle
0x070   WINDOW_POINTER0_LO  RO   bank 0 pointer bits 31:0
0x074   WINDOW_POINTER0_HI  RO   [0] bank 0 pointer bit 32
0x078   WINDOW_POINTER1_LO  RO   bank 1, as bank 0 (0x080, 0x088 for banks 2
0x07C   WINDOW_POINTER1_HI  RO   and 3, with their _HI 4 bytes above)
0x090   ERROR_ADDR_LO       RO   address of the first failed burst, bits 31:0
0x094   ERROR_INFO          RW   [15:0] address bits 47:32; [17:16] response;
                                 [18] write (1) or read (0); [31] valid.
                                 Writing 1 to bit 31 clears the record, so
                                 that every field and ERROR_ADDR_LO read 0
0x0A0   COUNT_CHECKS        RW   requests accepted (both operations)
0x0A4   COUNT_HEALED        RW   responses with status healed
0x0A8   COUNT_WON           RW   responses with status won
0x0AC   COUNT_LOST          RW   responses with status lost
0x0B0   COUNT_SLOW          RW   responses with status slow path
0x0B4   COUNT_CLAIMS        RW   entries claimed
0x0B8   COUNT_COPIES        RW   copies published
0x0BC   COUNT_COPY_ERRORS   RW   copies reverted after an error
======= =================== ==== =============================================

Registers reset by ``rst_n`` read 0, apart from ID. Reserved bits read 0 and
ignore writes. STATUS.copy_error equals ERROR_INFO.valid. COUNT_CHECKS counts
every accepted request, reserved operations and requests while disabled
included. Counters are 32 bits and wrap; any write clears a counter. A write
to TABLE_CMD while STATUS.table_busy is set is ignored.

The copy engine reports the first failed burst of each copy, and the record
keeps the first report after reset or a clear (a report in the clearing cycle
counts as after it). So a copy that failed before a clear records nothing more
after it. Reports reach the record one per cycle, reads ahead of writes. A read
and a write burst of one copy that fail in the same cycle are both reported,
and a write failure that arrives while a read and a write report both wait is
not reported. COUNT_COPY_ERRORS counts every copy that fails.


Requests that meet
==================

Requests can meet on one entry, one row or one slot. The outcome of each case
is fixed below, or the order is stated to be free. A bank serializes every
operation on its rows in the order they enter its pipeline; ports enter in
round-robin order, behind publishes and AHB accesses.

============================================= ===================================================
Case                                          Outcome
============================================= ===================================================
Two ports check one free entry                The order is free. The first claims; the second
                                              finds it copying and waits. Both get the same
                                              healed new address, or both slow path if the copy
                                              fails.
Two ports check one forwarded entry           Both healed to the same address, in either order.
Two ports CAS one free entry                  The order is free. The first wins with its
                                              operand; the second gets lost with the first's
                                              operand, healed.
CAS and check on one free entry               The order is free. If the check enters first it
                                              claims, and the CAS waits and gets lost with the
                                              copy's address (or slow path if the copy fails).
                                              If the CAS enters first it wins, and the check is
                                              healed to the CAS operand.
CAS or check on a copying entry at its        The publish goes ahead at the bank input. A
publish                                       request that read the row before the publish
                                              waits and is answered from the slot; one that reads
                                              after it sees the entry forwarded. Both get the
                                              published address.
A late arrival after the publish              The slot stays done for 8 cycles after the
                                              publish, longer than any request's way from the
                                              bank to its port, so the request is answered.
AHB table write against a claim on the same   The AHB access enters the bank first when both
entry                                         arrive in one cycle. A write that expects free is
                                              refused if the claim came first (the entry is
                                              copying); otherwise it is performed and the claim
                                              sees the new entry.
AHB table write against a claim or CAS on the Both are performed: the row bypass gives each
other entry of the row                        decide the row as the one before it left it.
The two entries of one row                    Every write rewrites the whole row from the
                                              bypassed row, so no update of either entry is lost.
Window commit against a claim in the same     The claim in that cycle uses the old window and
bank                                          pointer; later claims use the new ones.
Bitmap commit against a lookup                A request taken at the commit's edge waits one
                                              cycle and reads the new row; earlier ones read
                                              the old row.
Copy error with waiters                       Every waiter, the claimer too, gets slow path with
                                              its reference unchanged. The entry is free again.
Claim with no reserved slot                   The entry stays free; the request parks and
                                              replays once its bank holds a reserved slot.
                                              Another request may claim the entry first. A
                                              bitmap commit meanwhile does not change the
                                              replay's answer.
============================================= ===================================================
