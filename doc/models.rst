==========================
Thurso-RBU protocol models
==========================

Two Murphi models check the rules by which requests, copies and the AHB meet
on a forwarding entry. The entry protocol model treats each unit as a state
machine that exchanges messages, with no notion of time. The bank pipeline
model follows one bank cycle by cycle, with its input queue, read, decide,
write and row bypass, the tracker's reserved slot and the ports' places. Both
are kept at the smallest size at which requests collide.

The models are in ``model/murphi`` and are checked with rumur. ``make model``
builds each verifier (gcc ``-O2 -mcx16``, 4 threads), runs it with a limit of
five minutes, and fails unless rumur reports no error and every cover is hit.
It then runs four copies of the models with one rule broken and fails unless
each of them fails with the expected error (see Negative checks). The whole
target takes about four and a half minutes and is not part of CI. Output goes to
``build/model``.

Idle fields are undefined (Murphi ``undefine``), so a slot, message or place
that holds nothing has exactly one state, and a read of an idle field is an
error in the verifier.


Entry protocol model
====================

The model holds one bank with one row of two entries (entry 0 and entry 1,
two objects), two core ports with one request each in flight, two tracker
slots, the LLC, and the AHB table access. Each core sends at most two
requests, each a check or a CAS of either object, and the AHB makes at most
one table write. The to-space window holds three claims, so a third claim
reuses a slot and a fourth finds the window full. At reset slot 0 is reserved
for the bank and both entries are free, or entry 0 is free and entry 1 empty.

Every arrow below is a message with a place of its own. A unit that receives
a message its state does not expect stops the check with an error.

================== ================== =========================================
Message            From, to           Effect
================== ================== =========================================
request            port, bank         check or CAS (with the port's operand)
result             bank, port         answer, wait on a slot, or park
claim              bank, tracker      the reserved slot goes copying for the
                                      entry; the entry is already copying
grant              tracker, bank      the bank's next reserved slot
R, B               LLC, tracker       one read and one write response per
                                      copy, each OKAY or an error
publish, revert    tracker, bank      copying to forwarded, or back to free;
                                      goes ahead of AHB and port requests
written            bank, tracker      the slot goes done
table write        AHB, bank          entry, expected state, new entry
================== ================== =========================================

A waiting place is answered from its slot's result once the slot is done. A
done slot is freed only when no place waits on it and no wait result for it is
on its way. This is the guarantee that ``SLOT_HOLD`` gives in the hardware; the
bank pipeline model checks that the hold is long enough for it.

The AHB write is one of: add entry 1 (expected empty, new free); rewrite a
free entry as empty, as free with an object too large to claim, or as
forwarded; and two writes that must be refused (new state copying, and
expected state copying).

Checks
------

============================================== ==================================
Property                                       Checked as
============================================== ==================================
at most one copy per object                    invariant over claims in flight,
                                               copying and publishing slots
an entry is copying exactly when a slot holds  invariant, both directions
it, and names that slot's copy
a waiter's slot still carries its copy         invariant on every waiting place
every address answered for one object is the   checked at each response against
same, and is the entry's forwarded address     the entry and earlier answers
a won CAS answers its own operand, which is    checked at the response
the published address
a waiter is answered only after its copy       checked at the response, per copy
published or reverted, with the address if it
published and slow path if it reverted
every request is answered                      no state without a move except the
                                               final one (deadlock), and from
                                               every state each port can reach
                                               idle (rumur ``liveness``)
============================================== ==================================

Covers make sure that both entries are copying at once, a slot carries its
second copy, two places wait on one slot, a waiter meets a failed copy, a
request parks, a publish and a request meet at the bank input, and the AHB
write meets a free and a copying entry.

Result
------

5,386,261 states of 187 bits and 23.4 million rules fired, in about 100 s on
4 threads, of which about 40 s explore the states and the rest proves the
liveness properties. No error.

Not modelled
------------

More than one row or bank, the hash, tags and bitmaps, a disabled unit,
reserved operations and operands outside the heap (all decided in the port),
the several bursts of one copy (one R and one B stand for them), the line
buffer, the request table's size and the response stage, AHB reads, window
commits, resets, and software rewriting a forwarded entry while the unit
runs. The last would change an object's published address, so the data
checks assume that software does not do it.


Bank pipeline model
===================

The model is one bank of two rows, clocked. Row 0 holds objects 0 and 1. Row
1 holds object 2, forwarded from the start, so that its hits read another row
between the writes of row 0. The tracker has two slots, each port one place,
and each core sends at most two requests (a check of any object, or a CAS of
object 0 or 1). The window holds three claims. One rule is one clock edge: it
takes a choice of inputs for the cycle (what each core sends, which copy
completes and whether OKAY, and the AHB write) and computes every register.

In each cycle the bank does the following, as the Thurso-RBU specification
states in its Forwarding table banks section:

1. If the write register holds a row decided in the last cycle, the macro
   writes it. Otherwise the macro reads the row of the next operation from the
   input: a publish or revert first, then the AHB write, then the ports in
   round-robin order.
2. The operation read in the last cycle decides. It takes its row from the
   write register if that holds the same row, and from its read otherwise. If
   it writes, the new row goes to the write register.
3. A claim takes the bank's reserved slot. The tracker reserves the lowest
   free slot in the next cycle in which the bank holds none.
4. A publish or revert that decides in cycle t leaves its slot done from cycle
   t + 1 for ``SLOT_HOLD`` cycles.
5. A result decided in cycle t is in its port's place in cycle
   t + ``PORT_LATENCY``. From then on a waiting place compares its slot's state
   in every cycle and is answered when the slot is done. A parked place
   replays while the bank holds a reserved slot, and its request is at the
   bank input in the next cycle.

The model is checked with ``SLOT_HOLD`` = 8 and ``PORT_LATENCY`` = 3 (decide in
cycle 4, the response register in cycle 7 of the hit path). ``PORT_LATENCY``
must include any register on the slot state's way to the ports.

Checks
------

============================================== ==================================
Property                                       Checked as
============================================== ==================================
no row update is lost, of either entry         every decide sees the row as all
                                               earlier decides left it
no write is pending at a read                  invariant: the read stage holds
                                               the macro's row
a forwarded entry is never rewritten           checked at each decide
an entry is copying exactly when a slot holds  invariant, both directions
it, and names that slot's copy
a request that read copying gets the           invariant: a waiting place's slot
published address (the hold is long enough)    still carries its copy; checked
                                               again at the answer
every address answered is the entry's          checked at each response
forwarded address; a won CAS answers its
operand
no deadlock                                    a state in which no choice of
                                               inputs changes anything is an
                                               error, except the final state
============================================== ==================================

Each core sends a bounded number of requests, every copy completes once, and
the timers only count down, so every run ends in a state that no input
changes, apart from a copy that the LLC never finishes. The deadlock check
therefore shows that every request is answered. Rumur's liveness proof is not
used here because it does not finish within the time limit at this depth.

Covers make sure that a decide takes its row from the write register, a hit on
row 1 reads behind a write of row 0, a request that read copying takes the
publish from the write register, a wait result is on its way while its slot
is done, a place sees its slot done, a request parks, both slots are busy,
and a publish and a port request wait together at the input.

Result
------

2,275,088 states of 223 bits and 6.8 million rules fired, in about 125 s on 4
threads. No error.

Not modelled
------------

More banks and the crossbar's latency (a request is at the bank input in the
cycle it is sent), the port front end, the response stage and its
``req_ready`` gaps, sizes and window commits (every free object fits until
the window is full), CAS on row 1, AHB writes other than free to empty or
forwarded on row 0, two copies completing in one cycle, and the copy engine
(a copy completes after any number of cycles, at least one).


Findings
========

A parked request can miss its replay
------------------------------------

The Thurso-RBU specification (Lookup) says that a parked request "is replayed
when a slot frees". Read as a replay on the pulse of a slot being freed, both
models find a request that is never answered. In the bank pipeline model:

1. Port 0 checks object 0 and claims slot 0; port 1 checks object 1 and
   claims slot 1. The copy in slot 0 fails and reverts (object 0 is free
   again), the copy in slot 1 publishes. Both slots are done.
2. Port 0 checks object 0 again. It decides while both slots are still done,
   so no slot is reserved and the request parks.
3. Slot 0 is freed one cycle later and slot 1 two cycles later, while the park
   result is still on its way to the port (three cycles). Both pulses find no
   parked place.
4. The place parks. Slot 0 is now reserved and slot 1 is free, no copy runs,
   and no slot is freed again.

The entry protocol model finds the same with a check that reaches the bank
between two reservations. The grant of the next slot is still on its way, so
the request parks, and the one slot in use is freed before the park reaches
the port.

We propose that a parked request watch its bank's reservation, as a waiting
request watches its slot: it is replayed in any cycle in which its bank holds
a reserved slot. With that rule both models pass. A directed test should park
a check while every slot is in its hold and free the slots during the park's
way back to the port.

How long the hold must be
-------------------------

The latest request that can read "copying" for a slot decides one cycle before
the publish (cycle t - 1). Its place compares the slot from cycle
t - 1 + ``PORT_LATENCY``, and the slot is done in cycles t + 1 to
t + ``SLOT_HOLD``. The hold is long enough exactly when
``SLOT_HOLD`` >= ``PORT_LATENCY`` - 1. With ``PORT_LATENCY`` = 3 the model passes
at ``SLOT_HOLD`` = 2 (294,156 states) and fails at 1, so the specification's 8
leaves room for a latency of up to 9 cycles.

With ``SLOT_HOLD`` = 1 the model finds this trace. Port 1 checks object 1 and
claims slot 0. Port 0 checks object 1 and reads the row in the cycle in which
the copy completes. The publish is read behind it and decides one cycle after
port 0's request decided "wait on slot 0". Slot 0 is done for one cycle and
freed, and port 0's place receives the wait one cycle later and finds the slot
free. Had the slot been claimed again, the request would have been answered
with another copy's address.

The specification's rule (the hold is longer than the latency from decide to
the request table) is sufficient. It should also say that the hold counts from
the cycle after the publish or revert decides, and that the latency includes
any register on the slot state's way to the ports.


Decisions
=========

The specification is silent on these points, and the models take the
following choices, which the RTL should follow:

* At reset each bank holds a reserved slot.
* The tracker reserves a new slot for a bank in the cycle after the bank's
  claim, so a claim that decides in that cycle parks.
* A check of a free entry first tests the size and the window, and only then
  the reservation, so an object that cannot be claimed gets slow path at once
  instead of parking.
* The claiming request waits on its slot like any other and is answered from
  the slot's result.
* An AHB table write enters the bank like a request, behind publishes and
  reverts, and a refused write changes nothing.


Negative checks
===============

``make model`` also runs these copies of the models, each with one rule
changed, and fails unless each reports the error shown.

=========================== =============================== ==================
Copy                        Change                          Error
=========================== =============================== ==================
``rbu_entry_pulse``         parked requests replay on the   deadlock
                            pulse of a freed slot
``rbu_bank_pulse``          the same in the bank model      deadlock
``rbu_bank_short_hold``     ``SLOT_HOLD`` = 1               a waiting place's
                                                            slot no longer
                                                            carries its copy
``rbu_bank_no_bypass``      no row bypass                   a decide misses an
                                                            earlier update
=========================== =============================== ==================
