Revision B0 ECO
===============

Revision B0 (Thurso-RBU specification, section "Revision B0": hold
uncertainty 10 ps, data transition 90 ps, clock transition 60 ps) made as
an ECO of A0's best routed database, variant a0s (run record "Targeted
closure ECO"), which is not signed off::

   make b0 A0_VARIANT=a0s B0_VARIANT=b0 B0_CORES=8

``eco/b0.mk`` runs the flow's ECO stage (``flow/scripts/eco.tcl``) with each
mode's A0 constraints followed by ``constraints/b0.sdc``, ``ECO_FROZEN=1``
(25,919 flops, latches, clock gates, macros and clock tree cells and 7,706
clock nets dont_touch), ``ECO_MOVES=vt`` and ``ECO_SLEW_MODE=targeted``:
setup by the resizer's Vt swaps, hold by swapping cells on each failing
path to slower flavors (``repair_hold_vt``, to 0.5 ps over the 10 ps
uncertainty), transitions by swapping each over-limit pin's driver to a
faster flavor (``repair_slew_vt``, to 90 ps less 5%). No wire changes, so
the timing rests on sign-off's extraction of a0s for every net, and B0's
database is a0s's routed database with the swaps made by odb
(``flow/scripts/eco_apply_swaps.py``). The buffered ECO was not used for
B0: on A0 its rerouted nets read worse at sign-off than their estimates
and brought corner spacing and end-of-line markers against the held nets
(run record "Targeted closure ECO").

The first try stopped three minutes into stage func with
``[ERROR ODB-0368] Attempt to change master of dont_touch instance
clkbuf_0_u_port3.g_place\[5\].init_clk_copy2``: the hold loop looked up
the cells to leave alone by their timing names, which have no escapes
before brackets, and the kept and clock driver lists held the database's
names. Both lists now hold both names. On A0 no clock cell had been
swapped (none in the swap lists of a0v and a0s).

The ECO session (stage shift: 3 cells swapped, hold at FF in mode shift
from -3.1 ps TNS -10.8 ps to -3.1 ps TNS -3.1 ps; stage func about 12
minutes):

====================================== ======================= =======================
figure (session, on a0s's extraction)  before (a0s, B0 SDCs)   after
====================================== ======================= =======================
cells swapped                          -                       1,222 (1,019 to SLVT,
                                                               110 to LVT, 93 to RVT),
                                                               1.08% of 113,291
Vt swaps for hold                      -                       99
Vt swaps for transitions               -                       1,164 (3 refused)
pins over 90 ps                        -                       2,569
setup WNS at SS                        +8.1 ps                 +8.1 ps
hold WNS at FF (10 ps uncertainty)     -4.1 ps, TNS -249.0 ps  -4.1 ps, TNS -123.3 ps
====================================== ======================= =======================

So Vt swaps alone leave B0 short on both of its new limits. The hold misses
sit on the SRAM write data pins (u_bank0.u_table.u_macro/wd_in[85] at
-4.06 ps is the worst), whose paths are already the slowest flavors: they
need delay cells, that is buffers and a route of the changed nets. The
transition misses are the 1,143 nets over 90 ps counted on A0 (run record
"Targeted closure ECO", layout check), most of them longer than a faster
driver can carry at 90 ps. Both need the buffered ECO once its route
checks the new wires against the held nets by every rule.

Sign-off of B0
--------------

``signoff run signoff/thurso_rbu_b0.toml -D variant=b0 -D a0=a0s -j 12
--out build/signoff/b0`` (pending list of commit 28ddcfa, which had no B0
rows yet): SIGNOFF FAIL with 24 checks passed; failed routing, drc and lvs
(the same markers and shorts as a0s: no wire changed), slack, electrical
and record (no B0 row in ``runs/signoff.csv`` yet). The B0 rows are now in
``signoff/pending``, and the run was repeated with ``--record`` (``--out
build/signoff/b0-record``, pending list of commit fd7b37f): SIGNOFF OPEN
with 24 checks passed; open: routing, drc, lvs, slack and electrical, each
under a B0 row, with the same figures; B0's rows are now in
``runs/signoff.csv``.

====================================== ==========================================
figure                                 b0
====================================== ==========================================
frozen                                 PASS: ports, pins, pin order, outline,
                                       clock tree and logic unchanged; 0 cells
                                       added, removed or moved, 1,222 resized
eco_changed_pct goal                   1.08% (at most 4)
equivalence                            PASS (6 of 6)
setup func SS, shift SS                +8.1 ps, +21.7 ps
hold func FF (10 ps uncertainty)       -4.06 ps, 113 endpoints, 123.3 ps in all
                                       (u_bank0.write_row[85] to
                                       u_bank0.u_table.u_macro/wd_in[85])
hold func SS, TT                       +3.7 ps, +0.6 ps
pins over 90 ps at SS, TT, FF          2,564, 351, 319
scan shift (make scan-sim)             PASS, 16 chains, 18,205 flops
frozen cells (own check)               PASS
====================================== ==========================================

The session's figures on a0s's extraction equalled sign-off's (hold
-4.06 ps on 113 endpoints; 2,569 against 2,564 pins over 90 ps), as they
should with no wire changed.
