==============================
Thurso-RBU integration notes
==============================

Thurso-RBU is handed to chip integration as one hardened block, ``thurso_rbu``,
placed beside its LLC slice. It is an L-shaped macro whose northeast notch is
left to the LLC's tag array, with its core ports on the west edge, its AXI
master on the two edges of the notch and everything else on the south edge.
These notes say what the hand-off views are, how we made them, and what the
block assumes of the chip around it. The ports themselves are described in the
Thurso-RBU interface, and the reasons behind the figures here in the
Thurso-RBU specification.

The copy engine moves half a line per cycle each way only when the LLC slice
returns each read burst whole. AXI allows R beats of different IDs to
interleave, and with single beats interleaved the rate falls to about 0.39 R
and 0.35 W lines per cycle (the specification, Performance), below the target.


Revisions A0 and B0
===================

Two revisions of the block are delivered. A0 is the block as closed at the
targets of the Thurso-RBU specification. B0 is a timing ECO of A0's routed
database for the stepping that follows it: an aging analysis of the previous
stepping raised the hold uncertainty to 10 ps and cut the data transition
limit to 90 ps, as the specification's section "Revision B0" gives. B0 adds
and resizes logic cells, and moves only those; everything that the top sees
of the block's shape stays as in A0.

=================================== ================================= =================================
Item                                A0                                B0
=================================== ================================= =================================
RTL                                 frozen RTL                        the same RTL (no change)
Outline, pins, pin order, layers    as below                          the same as A0
Power grid and bump feed points     as below                          the same as A0
Clock tree, flops, clock gates,     as built                          the same cells in the same
SRAM macros                                                           places (dont_touch in the ECO)
Scan chains                         as traced in the chain file       the same flops in the same order
Hold uncertainty                    5 ps                              10 ps
Data transition limit               120 ps                            90 ps
Clock transition limit              60 ps                             60 ps
Setup uncertainty, periods,         as below                          the same as A0
port budgets, exceptions
Logic cells                         as routed                         cells swapped to other Vt
                                                                      flavors (same footprint and
                                                                      pins), under 4% of A0's cells
Constraints                         ``constraints/func.sdc``,         each followed by
                                    ``constraints/shift.sdc``         ``constraints/b0.sdc``
Sign-off configuration              ``signoff/thurso_rbu.toml``       ``signoff/thurso_rbu_b0.toml``
Hand-off folder                     ``build/handoff/a0``              ``build/handoff/b0``
=================================== ================================= =================================

For the top, B0 changes two things. Its inputs must arrive within 90 ps of
transition, so a driver that met A0's 120 ps with little room may need to be
stronger for B0. And its hold checks at the ports carry 10 ps of uncertainty,
so the top's side of each port must be timed with the B0 SDCs and views. The
timing views, the netlist and the SPEF of the two revisions differ and must
not be mixed; the abstract and the GDS outline are the same.

B0 as built changes no wire: its ECO swaps cells between the LVT, RVT
and SLVT flavors of the same cell, which share every pin shape, so B0's
GDS differs from A0's only in the implant layers of the swapped cells.

The sign-off status and the measured figures of each revision are in the
README's targets table, each naming the run that made it. Where the README
lists a revision as not signed off, its views are hand-off views of the best
database so far, not of a signed-off one.

What the delivered views leave out
----------------------------------

Neither revision is signed off, and the views carry what their databases
have. The views of A0 come from the routed database of the frozen RTL that
the README names as A0 (variant a0c of the release run), and those of B0
from B0's ECO of it (variant b0). The README's targets table gives what
they miss: one routing marker (a corner spacing marker beside a held net),
52 data pins over 120 ps in A0 and 2,140 over B0's 90 ps, and B0's hold at
FF and TT with 10 ps of uncertainty. The timing views rest on the SRAMs'
typical views (timed at SS and FF with the constraints' 10% derate).


Hand-off views
==============

Every view is written from a revision's routed database by ``make
handoff-a0`` into ``build/handoff/a0`` and by ``make handoff-b0`` into
``build/handoff/b0`` (``make handoff`` writes one set from any results folder
into ``build/handoff``). Each file names its generator in its first lines and,
on a line starting ``Source:``, the database it came from with the database's
md5 and the commit of the scripts that wrote it; the GDS, which has no comment
field, is named with its checksum in ``MANIFEST``, which also lists the
database, the commit and a checksum of every file. Each revision's folder also
holds ``equiv/equivalence.txt``: the equivalence proofs of that revision's
sign-off run (the final netlist against the synthesized netlist, and against
the RTL), with the inputs they read and the list of points not proved.

================================ =============================================================
File                             Content
================================ =============================================================
``thurso_rbu.gds``               the layout, as the flow streamed it
``thurso_rbu.lef``               abstract: signal pins, M9 supply pins, obstructions over the L
``thurso_rbu_func_ss.lib``       timing view, functional mode, SS (0.63 V, 100 C)
``thurso_rbu_func_ff.lib``       timing view, functional mode, FF
``thurso_rbu_shift_ss.lib``      timing view, scan shift mode, SS
``thurso_rbu_shift_ff.lib``      timing view, scan shift mode, FF
``thurso_rbu_*_clocks.txt``      register clock arrivals behind each timing view
``thurso_rbu.v``                 netlist without physical-only cells, for simulation and timing
``thurso_rbu_physical.v``        netlist with taps and every supply connection, for LVS
``thurso_rbu.spef``              parasitics extracted from the routed layout
``thurso_rbu_func.sdc``          the block's own constraints in functional mode
``thurso_rbu_shift.sdc``         the block's own constraints in scan shift mode
``thurso_rbu_scan_chains.txt``   every scan chain's clock, length, polarity and flops in order
================================ =============================================================

How the views were made
-----------------------

Each timing view is written by ``write_timing_model`` in an OpenROAD session
of its own, with only that corner's Liberty loaded. With both corners in one
session the fast view picks up the slow corner's clock-to-output, which would
hide hold misses at the top. The session reads the extracted SPEF and the
block's constraints for that mode as sign-off reads them, with the clock tree
propagated.

The views are written without the driving cell that our constraints put on
every input. ``write_timing_model`` would otherwise add the driving buffer's
delay (about 25 ps) into every arc, and the top would then see the block's
hold about that much better than flat timing does. The chip's own drivers
take its place at the top. Note also that ``write_timing_model`` sets the
port delays, port loads and derates aside while it runs, so the views hold
nominal delays at their corner and the top applies its own on-chip variation.
The SRAM macros have a typical view only, and the same view serves both
corners inside the block.

ASAP7 has one set of extraction rules, so the one SPEF serves SS and FF, and
the top reads it once for each corner. The SDC files are our constraints as
they read on the routed database, with both corners loaded, written out by
``write_sdc`` so that they stand alone. They are what the top needs to time
the block flat, together with ``thurso_rbu.v`` and the SPEF.


Outline, pins and layers
========================

The abstract's obstructions cover the L on every layer from the wells to M9,
so the top routes around the block and never over it. The notch is free on
every layer. Signal pins sit on these edges:

=========================== ====================== ===========================
Ports                       Edge                   Layers
=========================== ====================== ===========================
``core0_`` to ``core3_``    west, core0 northmost  M4, M6
AXI read channels           notch, south edge      M5, M7
AXI write channels          notch, west edge       M4, M6
AHB, clocks, resets, scan,  south                  M5, M7
``test_mode``
=========================== ====================== ===========================

Inside, signals use M1 to M7 and the power grid uses M8 and M9.


Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, brought out as its M9
straps. The straps are 1.6 um wide and stand 10 um apart for each rail, with
every VSS strap 5 um east of a VDD strap, and they run the full height of the
L (below the notch in the east part). The chip's bumps over the block are
expected on M9 at a pitch of 50 um for each rail, with each VSS bump 25 um
east of its VDD bump, as the Thurso-RBU specification gives in its Floorplan
section. With that pitch every bump lands on a strap of its own rail. In the
current floorplan the VDD bump columns fall on the strap at x = 10.28 um and
every 50 um east of it, and the bump rows at y = 25 um and every 50 um up. The
LEF's supply pins are the reference for any other placement.

Static drop inside the block is held to 3% of the supply per rail at the SS
corner, measured from those bumps. Any drop above the bumps (package, bump and
chip grid) adds to it, so the chip's budget must leave room for the block's
3%.


Clocks
======

``clk`` and ``hclk`` enter on the south edge. Inside, each has one tree built
from its pin with LVT buffers, and the SRAM clock pins hang on the register
tree of ``clk``. The clock gates are inside the block, so the top sees a single
clock pin for each domain. ``hclk`` is asynchronous to ``clk``, and every
crossing between them is inside the block.

================ ================ ==================== ==================
Clock            Port             Functional mode      Scan shift mode
================ ================ ==================== ==================
``clk``          ``clk``          1.111 ns (900 MHz)   10 ns (tester)
``hclk``         ``hclk``         2.5 ns (400 MHz)     10 ns (tester)
================ ================ ==================== ==================

The insertion delay from each clock pin to the registers is in the timing
views (``min_clock_tree_path`` and ``max_clock_tree_path`` on the clock
pins). The mean arrival at the registers and the spread around it, for each
mode and corner, are printed in ``thurso_rbu_*_clocks.txt`` of every build,
and the figures of the delivered database are in the run record of its final
run. The top's clock tree should be balanced to those figures, because
every port budget below counts from the block's mean register arrival.


Port budgets
============

Our constraints give the outside of every port a share of the clock period,
counted from the mean clock arrival at the block's registers (the SDC names
one register clock pin near that mean as the reference). The top must keep the
logic on its side of each port within that share, and its registers on the
other side of a port should be clocked at the block's mean arrival. The
minimum external delay is 0 ps on every port, so the block's hold closure
assumes that data from the top changes no earlier than that mean arrival.

======================================= ======= =========== =========== ==========
Ports                                   Clock   Input, max  Output, max Left inside
======================================= ======= =========== =========== ==========
core ports                              clk     445 ps      445 ps      633 ps
AXI master                              clk     390 ps      390 ps      688 ps
AHB-Lite slave                          hclk    1,250 ps    1,250 ps    1,217 ps
``scan_in[14:0]``, ``scan_out[14:0]``   clk     445 ps      445 ps      633 ps
``scan_in[15]``, ``scan_out[15]``       hclk    445 ps      445 ps      2,022 ps
======================================= ======= =========== =========== ==========

The last column is the period less the outside share and the 33 ps setup
uncertainty. In scan shift mode every port has 2,500 ps outside on its clock
at 10 ns. The block was closed with a ``BUFx4_ASAP7_75t_L`` driving every
input and 4 fF on every output, with transition limits of 120 ps on data and
60 ps on clocks. The top should drive each input from a cell at least that
strong and buffer each output next to the pin.

``rst_n`` and ``hresetn`` are asynchronous. Each reaches only the first stage
of its reset synchronizer, within one period of its own clock, and has no hold
check. ``scan_en`` and ``test_mode`` are constant in each mode's constraints
and are not timed at speed, so the tester must change them at least one shift
period ahead of the next clock edge.


Resets
======

``rst_n`` resets the ``clk`` domain and ``hresetn`` the ``hclk`` domain. Both
are active low, and each passes the two-flop synchronizer of its own domain
for assertion and release alike. A domain enters reset at the second edge of
its running clock after its pin falls, and until then the pin has no effect
on its ports (``req_ready`` and the AXI valids and readies for ``rst_n``,
``hreadyout`` for ``hresetn``). ``hclk`` may run slower than 400 MHz. Each
reset is held low for at least 16 ``hclk`` cycles and 36 ``clk`` cycles with
both clocks running, which is 40 ns at the rated clocks and covers the longest
handshake that a reset has to clear. The Thurso-RBU specification derives this
length in its Resets section.

``rst_n`` is also the reset of the LLC slice and of its AXI slave, so the
chip must reset them together and no burst is left open on either side. The
AHB master must drive IDLE while ``hresetn`` is low, and its own reset must be
released no earlier than ``hresetn``. After ``rst_n`` rises, a core request
waits for up to 3 ``clk`` edges, and AHB accesses still get ERROR for up to 3
``hclk`` cycles. In test mode (``test_mode`` high) both synchronizers are
bypassed and the tester drives the resets directly.


Scan
====

Every flop is a muxed-D scan flop on one of 16 chains, from ``scan_in[n]``
to ``scan_out[n]``. Chains 0 to 14 hold the ``clk`` domain and are balanced by
length. Chain 15 holds the ``hclk`` domain alone. No chain mixes clocks, so
there are no lockup latches. In shift, ``test_mode`` and ``scan_en`` are high
and the tester drives ``clk`` and ``hclk`` at 100 MHz. Capture runs at
functional timing with ``scan_en`` low. ``scan_en`` also opens every clock
gate.

ASAP7's scan flops (SDFH) have only an inverted output, so every flop passes
its scan input on inverted. With no inverter on a scan path, a chain's output
polarity is the parity of its length: a chain of 1,208 flops gives back what
was shifted in, and one of 1,207 gives it back inverted. Chain lengths move
with every build, so the tester must take each chain's length and polarity
from ``thurso_rbu_scan_chains.txt`` of the build it tests, never from an
earlier one. That file is traced on the hand-off netlist, and it fails to
build when a chain is broken, crossed or mixes clocks.


Building the views
==================

The views of both revisions come from the release run's databases:

.. code-block:: text

   make signoff          # A0 and B0 to GDS, both sign-off runs, and both sets of views
   make handoff-a0       # build/handoff/a0, from variant a0 and build/signoff/a0
   make handoff-b0       # build/handoff/b0, from variant b0 and build/signoff/b0

``A0_VARIANT``, ``B0_VARIANT``, ``A0_SIGNOFF_OUT`` and ``B0_SIGNOFF_OUT``
name other variants and sign-off folders.

``handoff-b0`` reads ``constraints/b0.sdc`` after each mode's constraints
(``HANDOFF_EXTRA_SDC``), so its timing views and SDCs carry B0's hold
uncertainty and transition limits. Each of the two fails when its revision's
sign-off run has no passing equivalence proof.

``make handoff`` runs these targets, which can also run alone:

======================= ==========================================================
Target                  Output
======================= ==========================================================
``handoff-gds``         copy of the stage's GDS
``handoff-lef``         abstract with the L outline
``handoff-netlist``     both netlists
``handoff-scan``        chain description, from the netlist
``handoff-spef``        extracted parasitics
``handoff-lib``         the four timing views (``handoff-lib-func-ss`` and so on)
``handoff-sdc``         the SDC of each mode (``handoff-sdc-func``, ``handoff-sdc-shift``)
======================= ==========================================================

``FLOW_RESULTS`` names the results folder, ``STAGE`` the database (default
``6_final``) and ``HANDOFF_OUT`` the output folder. Each OpenROAD session runs
on ``HANDOFF_THREADS`` threads (default 4). Any step that cannot run stops
the target with an error. On a database that is not routed, ``handoff-spef``
and ``handoff-gds`` fail, and the timing views and SDCs fail too unless
``HANDOFF_ESTIMATE=1`` is given. With it, they rest on placement estimates of
the parasitics and say so in their first lines. Such views (for example
``STAGE=4_cts``) let the top start early, but the top's tree must be balanced
again on the final views.
