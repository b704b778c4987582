=========================
Thurso-RBU specification
=========================

Thurso-RBU is the read-barrier and relocation unit that sits beside each LLC
slice of the server processor. A core sends it a reference when the core's
inline color check fails, and the unit returns the healed reference. If the
object lies on a page of the relocation set, the unit finds the object's
forwarding entry, copies the object to to-space if nobody has done so yet, and
returns the new address. The unit runs on the LLC clock (``clk``, 900 MHz), so
the four core ports and the 512-bit AXI4 master to the LLC are synchronous to
it. Only the 32-bit AHB-Lite control port runs on its own clock (``hclk``,
400 MHz, asynchronous to ``clk``).

The ports and registers are given in the interface specification (Thurso-RBU
interface). This document describes how the unit works inside, and fixes every
rule that verification needs.

Revision A0 is implemented in ASAP7 as one flat level, ``thurso_rbu``.


Design overview
===============

.. code-block:: text

   core0..3 --> rbu_port x4 --> rbu_xbar --> rbu_bank x4 (table macros)
                 (bitmap,        (round      (read, compare, CAS,
                  hash, wait      robin)      claim, publish)
                  buffer)           ^              |
                     ^              |              v claim / publish
                     +--- slots ----+------- rbu_tracker ---- rbu_copy --> AXI4
   AHB --> rbu_ahb ==(handshake)==> rbu_regs --> bitmaps, table, windows

=================== ====== ====================================================
Unit                Copies Job
=================== ====== ====================================================
``rbu_port``        4      input register, bitmap lookup, hash, request table
                           (wait and result buffer), heal and respond
``rbu_xbar``        1      requests from four ports to four banks, round robin
                           per bank, results back
``rbu_bank``        4      one table macro: read, compare both entries, check,
                           CAS, claim, publish, AHB access, row bypass,
                           to-space allocation
``rbu_tracker``     1      ``TRACKER_ENTRIES`` copy slots and their results
``rbu_copy``        1      AXI reads and writes, line buffer, realignment,
                           strobes, completion
``rbu_ahb``         1      AHB-Lite slave on ``hclk``, access handshake to
                           ``clk``
``rbu_regs``        1      control, status, counters, bitmap, table and window
                           staging
=================== ====== ====================================================

The unit holds ten SRAM macros: one 256x128 bitmap per port, one 256x128 table
macro per bank, and two 64x256 macros that form the 64-line buffer of the copy
engine.


References and addresses
=========================

A reference is 64 bits. Bits 47:0 hold the byte address of the object, bits
51:48 hold the color, and bits 63:52 are carried through unchanged. Objects
are 8-byte aligned.

The heap is 64 GiB and starts at ``heap_base``, which is 64 GiB aligned, so
the heap is fixed by address bits 47:36 (register HEAP_BASE). A reference is in
the heap when ``ref[47:36] == HEAP_BASE``. Inside the heap:

============ ================= ==========================================
Name         Bits of ``ref``   Use
============ ================= ==========================================
offset       35:0              byte offset in the heap
page         35:21 (15 bits)   2 MiB page number
bitmap row   35:28 (8 bits)    row of the relocation-set bitmap
bitmap bit   27:21 (7 bits)    bit within the row
key          35:3 (33 bits)    word index of the object in the heap
============ ================= ==========================================

The healed form of an address ``a`` is ``{ref[63:52], good_color, a[47:0]}``,
where ``good_color`` is CTRL bits 7:4.


Hash and entries
================

The key is split into a 23-bit tag ``t = key[32:10]`` and a 10-bit index.
The index is the low key bits folded with the tag::

   fold(t)  = t[9:0] ^ t[19:10] ^ {7'b0, t[22:20]}
   index    = key[9:0] ^ fold(t)
   bank     = index[1:0]
   row      = index[9:2]

The hash is invertible given the tag: ``key[9:0] = index ^ fold(t)``, so the
23 stored tag bits identify the key. For example, the key ``0x0_0000_0400``
has the tag 1 and the index ``0x000 ^ 0x001 = 0x001``, so it lives in bank 1,
row 0.

A table row is 128 bits and holds two 64-bit entries: entry 0 in bits 63:0
and entry 1 in bits 127:64. An entry is laid out as follows.

======= ======== ===========================================================
Bits    Field    Meaning
======= ======== ===========================================================
63:62   state    0 empty, 1 free, 2 copying, 3 forwarded
61:39   tag      the key's tag
38:0    payload  free: the object's size in words; copying: the tracker slot
                 in bits 4:0 (other bits zero); forwarded: the new word index
                 in the heap in bits 32:0 (other bits zero)
======= ======== ===========================================================

An entry matches a key when its state is not empty and its tag equals the
key's tag. A copying entry whose slot the tracker does not hold (neither
copying, publishing nor waiting in a bank's claim record) counts as empty
everywhere: lookups do not match it, a table read returns it with state 0, and
a table write that expects empty replaces it. Such entries are left by
``rst_n`` in mid-copy and by the macros' random contents at power-up, and
without this rule nothing could clear them. Software must not load two matching entries in one row; if it
does, entry 0 is used. A forwarded entry's new address is
``{HEAP_BASE, payload[32:0], 3'b000}``, so to-space always lies in the heap.


Lookup
======

Every request is answered exactly once, with the request's tag. The outcome
depends on the operation, the bitmap and the matching entry.

========= ================================ ==================================== ========
Request   Found                            Result                               Status
========= ================================ ==================================== ========
any       unit disabled (CTRL.enable = 0)  reference unchanged                  slow
any       reserved ``op`` (2 or 3)         reference unchanged                  slow
any       address not 8-byte aligned       reference unchanged                  slow
check     outside the heap                 healed reference, same address       healed
check     page not in the relocation set   healed reference, same address       healed
check     forwarded                        healed new address                   healed
check     free, claim succeeds             claim, copy, publish, then the       healed
                                           healed new address
check     free, size 0 or over 512 words   reference unchanged                  slow
check     free, to-space window full       reference unchanged                  slow
check     copying                          waits for the publish, then the      healed
                                           healed new address
CAS       outside the heap, or page not    reference unchanged                  slow
          in the relocation set
CAS       operand outside the heap or not  reference unchanged                  slow
          8-byte aligned
CAS       free                             entry set forwarded to the operand;  won
                                           the healed operand
CAS       forwarded                        the healed published address         lost
CAS       copying                          waits for the publish, then the      lost
                                           healed published address
any       no matching entry                reference unchanged                  slow
any       waiting, and the copy fails      reference unchanged                  slow
========= ================================ ==================================== ========

The rows are taken in order, and the first that applies decides; for
example a CAS whose operand lies outside the heap gets slow path even when the
entry is forwarded.

"Object too large" and "to-space window full" apply only to a check that
would claim a free entry. A CAS needs no to-space from the unit, so a CAS on a
free entry always wins, whatever the entry's size and the window. Two cores
that both took the slow path for one free object therefore race with CAS, the
first wins and the second gets the winner's address with status lost.

A check of a free entry tests the object's size and the window first, so an
object that cannot be claimed gets slow path at once. A check that would then
claim while its bank has no reserved tracker slot (see Copy tracker) leaves
the entry free and parks in its port's request table. A parked request is
replayed in any cycle in which its bank holds a reserved slot, and may then
find the entry in any state. The replay keeps the decisions of the check's
acceptance: its page counts as in the relocation set and its reference as in
the heap, whatever a bitmap commit or a HEAP_BASE write changed while it was
parked, and it goes to its bank again. Every request reads CTRL.enable in its
acceptance cycle, and a parked check reads it again when it replays, so a
check replayed after the unit was disabled gets slow path. Apart from that, a
park costs latency only. Note that a replay on the event of a slot being freed
is not enough: the protocol model found a request that parked while every slot
was in its done hold, whose slots were freed while the park result was still
on its way to the port, and that was never answered.

Software must never rewrite a forwarded entry while the unit is enabled,
because cores may already hold its address.

The CAS operand is the new address of the core's own copy, with its color
bits ignored. On a won CAS the entry's payload becomes ``operand[35:3]``.


Port pipeline
=============

Each port has an input register, a bitmap macro, a request table of
``PORT_ENTRIES`` (16) places, and a response register. A request is accepted
(``req_valid`` and ``req_ready`` high at a rising edge of ``clk``) only while
the request table has a free place for it, counting every request already in
the port's pipeline, so the port never drops a result. The place is held from
acceptance until the response leaves, and is free again in the cycle in which
its response is on ``rsp_valid``. Results from the banks, from the tracker's
published slots and from locally answered requests are written to their own
places, so any number of results can arrive in one cycle; the response stage
sends one ready place per cycle, oldest first. Responses can leave a port out
of order; the tag names them.

A forwarded hit with no other request at its bank responds exactly 8 cycles
after acceptance: ``rsp_valid`` is high at the 8th rising edge after the
accepting edge. With one check per cycle on every port, each port to its own
bank, and only checks that write nothing (forwarded hits, pages outside the
relocation set, addresses outside the heap), every port accepts a request in
every cycle. This is the condition under which four checks per cycle is
measured (see Performance).

The bitmap is read in the cycle after acceptance. A bitmap commit from the
registers writes the same row to all four bitmaps in one cycle, at an edge
that is not visible at the ports. If a request is taken at the commit's edge,
it reads the new row and ``req_ready`` is low in the next cycle. Every request
taken earlier reads the old row.

A parked request replays through the input register, so ``req_ready`` drops
for one cycle for each replay. Each port queues up to 4 requests towards the
crossbar, and each bank's input queue holds 2; a bank offers space to the
crossbar from a registered count that takes every granted request as pushed
and none as popped, so no decide result reaches the arbitration in the same
cycle.


Forwarding table banks
======================

Each bank owns one single-port 256x128 macro without a write mask, and its
to-space window. All reads and writes of a row go through the bank's one
pipeline:

1. **Input.** One operation per cycle enters from a small input queue. A
   publish or revert from the tracker goes first, then an AHB table access,
   then port requests in the crossbar's round-robin order.
2. **Read.** The macro reads the row.
3. **Decide.** Both entries are compared with the key, the outcome is chosen
   (check, CAS, claim, publish, AHB write), the to-space pointer is bumped for
   a claim, and the new row is formed. If the operation writes, the whole row
   is written in the next macro cycle, so the operation behind it reads one
   cycle later. This compare-decide-write loop cannot be pipelined.
4. **Result.** The outcome returns through the crossbar to the port.

**Row bypass.** An operation whose read happened before the write of the
operation ahead of it (which decided one cycle earlier) takes the entry that
was just written from the write register instead of the macro, if the row
numbers are equal. The other entry of the row is unchanged by that write, so
the macro's copy of it is current, and a write always rewrites the whole row
from these two entries, so no update of either entry is lost. No older write
can be pending at a read, because a write takes the macro's next cycle.

The bank chooses the operation that it will issue next without waiting for
the decide result. If the decide writes, the chosen operation stays where it
is and reads one cycle later. A publish or AHB access that arrives in that
write cycle therefore goes behind the port request already chosen.

A bank claims at most every second cycle: its next reserved slot arrives at
the edge at which the tracker takes the claim, two cycles after the claim
decides, and a claim that decides in between parks. Publishes, reverts and
AHB table accesses take one cycle more than port requests to enter, because
the bank's flags that say which source it takes are registered.

**Throughput.** A bank reads one row per cycle while nothing writes. A writing
decide costs the next cycle, so four checks per cycle holds only for checks
that write nothing, which is the stream on which it is measured.

**To-space windows.** Each bank has a window (base, limit) and a bump pointer,
all heap word indices. A claim of ``size`` words fits when ``pointer + size <=
limit``; the object then goes to ``pointer`` and the pointer advances by
``size``. A window committed with its limit below its base has no room. The registers stage a new base and limit and commit them to one bank
in one cycle, setting the pointer to the base, so a window move never opens a
partial window. A reverted copy's words stay allocated, because the pointer
changes only by claims and window commits.

**AHB table access.** A table write names one entry, the expected state and
the new 64-bit entry, and is merged in the decide cycle like a CAS. It is
refused, and the entry left unchanged, if the entry's state differs from the
expected state, if the entry is copying, or if the new entry's state is
copying. A table read returns one entry. Both are reported in TABLE_CMD.


Copy tracker
============

The tracker holds ``TRACKER_ENTRIES`` slots (8; 8 to 24 allowed), numbered
from 0. A slot's number is its AXI ID. Each slot goes through these states:

============ ===========================================================
State        Meaning
============ ===========================================================
free         in the pool, or reserved for one bank
copying      claimed by a bank; the copy engine is reading or writing it
publishing   copy complete; the publish (or revert) waits for its bank
done         entry rewritten; waiters are answered from the slot's result
============ ===========================================================

The tracker keeps one free slot reserved for each bank, so four banks can
claim in one cycle. After reset every bank holds a reserved slot. After a
claim the tracker reserves the bank's next slot in the following cycle, so a
check that decides in that cycle parks. No bank ever holds its input waiting
for a slot: a claim that finds no reserved slot parks (see Lookup). The
claiming request waits on its own slot like any other waiter.

A copy that completes without error publishes: the bank rewrites the entry
from copying to forwarded with the new word index. A copy in which any R or B
response was not OKAY still completes all its bursts, then reverts: the entry
goes back to free with the size that the tracker kept, every waiter gets slow
path, and the error register keeps the address and response.

A slot is freed only after its last R and B beat and its publish or revert.
It then stays done for ``SLOT_HOLD`` (8) cycles, counted from the cycle after
the publish or revert decides. The hold is long enough when ``SLOT_HOLD >=
PORT_LATENCY - 1``, where ``PORT_LATENCY`` counts from a bank's decide to the
first cycle in which the port's place compares its slot, including every
register on the slot state's way to the ports (the bank pipeline model shows
this bound and fails with a hold of 1 at a latency of 3). So a request that
read "copying" just before the publish still finds the slot's result. Waiting
requests watch their slot's state in every cycle, so no release message can be
missed.


Copy engine
===========

A copy moves ``size`` words from the object's old address (source
``{HEAP_BASE, key, 3'b000}``) to its new address (destination ``{HEAP_BASE,
pointer, 3'b000}``). Lines are 64 bytes. The source covers the lines from the
one holding its first byte to the one holding its last; so does the
destination.

**Reads.** Source lines are read in INCR bursts of at most 8 beats of 64
bytes (``arsize`` 6, ``arburst`` 1) that never cross a 4 KiB boundary, with the
slot as ``arid``. Each burst reserves its lines in the line buffer before its
AR is sent, so R beats, which may interleave between IDs, always have a place.

**Writes.** Destination lines are written in bursts of the same rules, in
order, with the slot as ``awid``. W beats follow the order of the AW
addresses. ``wstrb`` enables exactly the bytes of the destination object, so
the first and last lines can be partial.

**Realignment.** The shift between source and destination is a multiple of 8
bytes. The read-out takes one copy's lines in order through a 512-bit residue
register and an eight-way word shifter and builds each destination line from
two source lines. An R beat that is the next line of the copy being read out
goes straight to the residue register and shifter when W can take it; only
beats that must wait are written to the line buffer.

**Line buffer.** 64 lines of 512 bits; line L has its low half in one 64x256
macro and its high half in the other, both at row L, so a line is written or
read in one cycle. The buffer makes one access per cycle. ``rready`` stays
high, so a beat that cannot bypass is written in the cycle after it arrives,
and reads of waiting lines use the cycles in which no beat arrives. New reads
are held back while 10 or more lines wait in the buffer, which leaves the
read-out its cycles. Each active copy keeps two lines in reserve, so ``2 x
TRACKER_ENTRIES + 8 <= 64`` and no copy can starve another: a burst may issue
when the lines in use, plus its own lines, plus two for every other copy
waiting to be read out, fit in 64. Bursts also end at 512-byte boundaries, so
each burst's lines are one aligned block of 8.

Copies are fetched, read out and written in claim order. All AR bursts of a
copy are issued before any of the next copy's, and likewise AW. AW runs at
most one copy ahead of the read-out, and a W beat may complete before its AW
handshake, as AXI allows.

A copy completes when every B response of its writes has arrived.


Control and registers
=====================

Software loads the bitmaps, the table and the windows, then sets CTRL.enable.
Until then every request is answered slow path and no macro is read. The
macros are not reset and power up with random contents, so software must
write every bitmap row and every table row before enabling. The register map
is in the interface specification.

Bitmap rows are staged as four words and committed to all four bitmaps in one
cycle. Table accesses are staged as one entry and go through the bank
pipeline. Window base and limit are staged and committed with the pointer in
one cycle.

HEAP_BASE and CTRL.good_color must be changed only while the unit is disabled
and idle (no request outstanding and STATUS.active_copies zero).


Clocking
========

=========== ======== =============================== ===========================
Clock       Port     Mode func                       Mode shift
=========== ======== =============================== ===========================
clk         clk      1.111 ns (900 MHz)              10 ns
hclk        hclk     2.5 ns (400 MHz), asynchronous  10 ns
=========== ======== =============================== ===========================

All state except ``rbu_ahb`` is on ``clk``. AHB accesses cross to ``clk`` by a
four-phase request and acknowledge handshake through two-flop synchronizers:
``rbu_ahb`` holds the address, write flag and write data stable in flops that
are never reset, raises the request, and holds ``hreadyout`` low until the
acknowledge returns; ``rbu_regs`` performs the access, loads the read data
into flops that are never reset, and raises the acknowledge. Because the data
flops are not reset, a reset of either side can never change data that the
other side is about to sample.

Wide register groups sit behind ``rbu_clock_gate`` cells (ICGx1 with the test
enable on ``scan_en``). The gate ORs its domain's reset into the enable,
because a synchronous reset cannot reach flops behind a closed gate.


Resets
======

``rst_n`` resets the ``clk`` domain and ``hresetn`` the ``hclk`` domain. Both
are active low. Each passes a two-flop synchronizer in its own domain for
assertion and release alike, so the internal reset changes only on its own
clock edge and is timed like data. Every flop except the synchronizers' has a
synchronous reset. In test mode (``test_mode`` = 1) the synchronizers are
bypassed.

**rst_n alone.** Every request, copy, wait and register of the ``clk`` domain
is cleared and CTRL.enable goes to 0. ``req_ready`` is low on every core port,
and the AXI master drives no valid and no ready, from the second rising edge
of ``clk`` after ``rst_n`` falls until the second after it rises.
``rsp_valid`` is low from the third rising edge of ``clk`` after ``rst_n``
falls. Requests in flight are lost; the cores are reset with the unit.
``rst_n`` is also the reset of the LLC slice and of its AXI slave, so no burst
is left open on either side. The bitmaps and the windows must be loaded again
before enabling, and until then every request gets slow path. As at power-up,
software writes every table row before enabling again, because a copying entry
left by the reset becomes live once the tracker reuses its slot. For example,
an entry left copying on slot 3 and not rewritten matches its key again once a
new copy takes slot 3, and a lookup of that key is then healed to the other
object's address. The AHB side sees the ``clk`` domain's reset through a
synchronizer: while it is seen, an access that is waiting, and every new one,
completes with an ERROR response. An access whose acknowledge was seen first
completes normally.

**hresetn alone.** The AHB slave returns to idle and takes no transfer while
in reset. ``hreadyout`` is high from the third ``hclk`` edge after ``hresetn``
falls. An access that had already raised its request completes inside
``rbu_regs`` with the address and data it was issued with, or has no effect at
all; it is never performed with other data. After release, ``rbu_ahb`` starts
no new request until the acknowledge of the old one has fallen. The core ports
and copies carry on.

**Minimum length.** ``hclk`` may run slower than 400 MHz. Each reset is held
low for at least 16 ``hclk`` cycles and 36 ``clk`` cycles with both clocks
running, which is 40 ns at the rated clocks. The longest chain is that of
``hresetn``: its synchronizer (3 ``hclk`` edges), one edge to drop the
request, the request synchronizer in ``clk`` (3 edges), about 2 ``clk`` cycles
for an access already started to finish and drop its acknowledge, and the
acknowledge synchronizer (3 ``hclk`` edges), about 23 ns in all. The chain of
``rst_n`` (its synchronizer, the clock gates opening under reset, the
synchronizer into ``hclk`` and the request synchronizer) is about 17 ns. The
16 ``hclk`` cycles leave margin for both, because ``hclk`` is slower than
``clk``.

**First access.** A core request offered in the first cycle after ``rst_n``
rises waits with ``req_ready`` low until the synchronized reset ends (at most
3 ``clk`` edges), then is accepted and answered (slow path, since the unit is
disabled). ``rbu_ahb`` takes an address phase from the first ``hclk`` edge at
which the ``hresetn`` pin is high, even while its synchronized reset is still
asserted, and performs it normally; the bus master must drive IDLE while
``hresetn`` is low. A write accepted in the last cycles of the master's own
reset is performed with whatever ``hwdata`` holds, so the master's reset must
be released no earlier than this unit's. After ``rst_n`` ends, AHB accesses
still get ERROR for up to 3 ``hclk`` cycles, until the release is seen.

If the acknowledge of an access and the ``clk`` domain's reset are seen in the
same ``hclk`` cycle, the acknowledge wins and the access completes with OKAY.
An access waits at most 8 ``hclk`` cycles in its data phase (20 ns), when it
follows another access whose acknowledge must fall first.


Performance
===========

The figures are measured by the testbench's workload run.

**Checks per cycle.** For 2,000 cycles every port offers one check per cycle,
port p only to keys in bank p, each a forwarded hit or a page outside the
relocation set, with no AHB traffic. The figure is accepted requests over
cycles in that window, and must be 4.0.

**Hit latency.** The largest number of cycles from acceptance to response of a
forwarded hit in that window. It must be at most 8.

**Copy lines per cycle.** 64 objects of 64 words, each at source offset 8
bytes in its first line (9 source lines, 8 destination lines), with line
aligned to-space windows in all four banks. The LLC answers AR with its first
R beat 20 cycles later and AW/W with B 20 cycles later, and is always ready.
The LLC returns each read burst whole, without interleaving beats of other
IDs inside it. The figures are R beats and W beats over the cycles from the
first AR to the last B, and each must be at least 0.5. An LLC that interleaves
single beats of different IDs sends most beats to the buffer, and then the
buffer's one access per cycle caps both figures below 0.5. This section of
the workload gave 0.397 R and 0.353 W beats per cycle with the bench's LLC set
to interleave single beats, a run that is not in the bench's test list.

With ``TRACKER_ENTRIES`` = 8 a slot's life is about 70 cycles for 8 written
lines, so the tracker asks for about 0.9 lines per cycle, above the target.


Floorplan
=========

The die is an L: the bounding box is W by H, and the northeast notch (W/3
wide, 0.4 H tall) is left to the LLC's tag array. Cells plus macros fill 52%
of the L at the floorplan. The bitmaps stand along the north edge of the west
part and the table banks along its south edge, each row as two facing pairs.
The line buffers stand against the east edge below the notch, pins facing
west, one above the other with a gap of 2.16 um between them for the wires to
the pins along their facing edges. The core ports enter on the west edge, the AXI read channel on the
notch's south edge and the write channel on its west edge, and the AHB port,
clocks, resets, scan and ``test_mode`` on the south edge. The flow derives W
and H from the synthesized area.

The grid has followpin rails on M1 and M2 and straps on M8 and M9. M9 runs
north to south, 10 um apart for each rail; M8 runs east to west as a mesh of
0.3 um straps, one for each rail every 2.16 um, each laid on a rail of its own
net, and over every macro, whose M5 straps take the supply from its M4 pins.
It is fed at
the chip's bump sites over the block, on M9 at a pitch of 50 um for each rail,
with VDD and VSS bumps offset by 25 um. Static drop is held to 3% of the
supply per rail at the SS corner. For the drop analysis each bump feeds the
M9 strap under its 16 um pad at three points, 6 um apart along the strap;
the points are generated from the floorplan's grid
(``flow/scripts/bump_sources.tcl``).


Sizing
======

``TRACKER_ENTRIES`` sets the copy concurrency and the size. It is chosen
between 8 and 24 after the first synthesis so that the placed design comes
nearest 50,000 instances. The flow's synthesis (LVT, before scan) gave these
counts:

================= ============= ===========
TRACKER_ENTRIES   cells         flip-flops
================= ============= ===========
8                 91,330        17,877
16                105,423       20,116
24                109,013       21,673
================= ============= ===========

Every setting lies well above 50,000, so 8 is the nearest and is used. The
plan's estimate of 13,000 flops and 35,000 gates left out most of the storage
that the specification now asks for: four request tables of 16 places, each
holding a reference, its result and its state, and the copy engine's six
512-bit registers. At 8 slots the tracker still covers the copy measurement
(0.85 R and 0.75 W lines per cycle in the workload run). The size is not
padded or cut to reach the plan's figure.


RTL freeze
==========

The RTL is frozen at commit 0ff5726, from which make signoff builds A0. From here
on, an RTL change needs a reason from a report, a review finding or a
failing test, given in its commit message. The L outline of the base
variant's floorplan (257.202 by 246.780 um, 63,472 um2 bounding box) is
a ceiling on the die area, which the locked limits state as a goal of at
most 63,473 um2.


Revision B0
===========

After A0 sign-off, an aging analysis of the previous stepping raises the
hold uncertainty from 5 to 10 ps and cuts the data transition limit from 120
to 90 ps; the clock transition limit stays 60 ps at every corner, and setup
uncertainty, periods and port budgets stay as in A0. Both revisions are
delivered. B0 has no RTL change: it is an ECO script on the routed A0
database that adds, resizes and moves logic cells only, while the clock
tree, the macros and every flop keep their cells and places. Its netlist is
proved equivalent to the frozen RTL, setup stays met, and the cells that it
adds, resizes or moves stay under 4% of A0's instances. The B0 constraints
of each mode are that mode's A0 constraints followed by
``constraints/b0.sdc``, which states the two new figures.
