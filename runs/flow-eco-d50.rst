Vt-swap ECO of variant d50
==========================

The closure ECO of the routed database of variant ``d50`` (run record
"Detailed route of variant d50"), written as variant ``a0``::

   make eco FLOW_VARIANT=a0 ECO_SOURCE_VARIANT=d50 ECO_MOVES=vt ECO_HOLD_MARGIN=1 FLOW_CORES=8

at commit a525ad2. Both sessions time the routed database on sign-off's
extraction of it (``signoff run ... -D variant=d50 --only parasitics``,
325 s), read before the SDC.

Why Vt swaps only
-----------------

This record first said that the detailed router has no incremental mode and
rips up every net in its first three passes. That was wrong: the figures
quoted for it (37,242 violations after the first pass, 4,674 after the
third) are those of d50's own route from its global route, not of a route
on a routed database. The router keeps every net that has a wire when it
starts and routes only the others in its first three passes (its
incremental rip-up mode), and works on markers after that; the run record
"Closure ECO with buffers" uses it. The reasons that stand for Vt swaps
here: a swap between the LVT, RVT and SLVT flavors of one cell keeps its
footprint and every pin shape, so no wire changes and only the GDS is
written again. The ECO checks each swapped cell's width, height and pin
shapes against its old master and stops if any differs.

What it did
-----------

From ``6_0_eco_shift.log``, ``6_0_eco_func.log``, ``eco_*_before.rpt``,
``eco_*_after.rpt`` and ``eco_changes.txt`` of variant a0 (the session's own
timing, on sign-off's parasitics):

========================= ======================== ========================
Figure                    before                   after
========================= ======================== ========================
shift, setup at SS        -1.0 ps (rst_n)          +11.2 ps
shift, hold at FF         -0.7 ps                  +1.9 ps
func, setup at SS         -5.8 ps, TNS -9.2 ps     +8.1 ps
func, hold at FF          -3.9 ps, TNS -36.8 ps    +0.9 ps
cells swapped             -                        65 (51 to RVT, 14 to SLVT)
cells added, moved        -                        0
nets rerouted             -                        0
========================= ======================== ========================

Shift: the resizer's Vt swap move (``repair_timing -sequence vt_swap``) swapped
one cell on the rst_n path; five hold swaps followed. Func: 13 setup swaps,
then 50 hold swaps to slower flavors on the paths of the endpoints under
1 ps of hold slack at FF (SRAM write data of the table banks, mostly).

Two runs failed before this one, both at commit 3298ae9's hold procedure:

- With ``ECO_HOLD_MARGIN=5`` the hold procedure walked the paths of about
  400 endpoints under 5 ps and had not ended after 25 minutes; it was
  stopped. ``make signoff`` now passes a margin of 1 ps for A0.
- With a margin of 1 ps, the procedure swapped six clock trunk buffers
  (``clkbuf_1_0_0_clk`` and others) to RVT, since a hold path's pins begin
  with its launch clock's tree and the pin's setup slack property did not
  stop it: setup fell to -1,033 ps. That run was stopped. The procedure now
  skips every cell that drives a clock net, undoes a swap that lowers the
  design's worst setup slack under the margin, and stops with an error if
  the round as a whole lowered setup.

What it leaves
--------------

The transitions: Vt swaps do not reach the 157 pins over 120 ps at SS,
which need buffers and a route of the changed nets (run record "Closure ECO
with buffers"). Nothing was done for the routing, DRC and
LVS markers. The sign-off figures of variant a0 are in the README and
``runs/signoff.csv``.

The database that is used: variant a0v
--------------------------------------

The first ECO database (variant a0) lost the detailed wires of 140 nets:
inside the timing session, the swaps made with the global router open took
the wires of some of the swapped cells' nets away (read back with odb: 140
connected nets without a wire against 0 on d50), and its sign-off run
failed parasitics, lvs and slack. At commit c06dbc8 the ECO session writes
its swaps (``eco_swaps_func.txt``) and no database, and
``flow/scripts/eco_apply_swaps.py`` makes them on d50's routed database with
odb alone, checking each new master's size and pin shapes and that every
routed net keeps its wire. Run again as variant a0v::

   make eco FLOW_VARIANT=a0v ECO_SOURCE_VARIANT=d50 ECO_MOVES=vt ECO_HOLD_MARGIN=1 FLOW_CORES=6

it gave the same 65 swaps ("65 swaps made, 114563 routed nets kept").
Sign-off's run on a0v (``--record``, ``build/signoff/a0v``), read from its
timing reports as the checks ended: slack passes in both modes at every
corner (setup +8.1 ps in func and +10.8 ps in shift at SS, hold +0.9 ps at
FF and +8.7 ps at SS), parasitics passes, electrical stays open on the
transitions and lvs on the shorts of the route.

The whole run ended SIGNOFF FAIL with 23 checks passed: it failed only
because five rows of the pending list it read (the four slack rows and the
record row) had nothing left failing under them; those rows are removed,
and ``runs/signoff.csv`` is this run's record. Open: routing (121
markers), drc (10 markers in 5 rules), lvs (11 shorts), electrical (155
pins over 120 ps at SS, 42 at TT, 41 at FF). Static drop 2.14% on VDD and
1.34% on VSS.
