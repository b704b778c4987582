First clock tree and global route
=================================

The placement of the ``base`` variant (RTL from before the bank issue rework
of commit b676913) was copied into its own variant ``cts`` (``make cts-seed``)
and taken through the tree step and global routing of the flow at 4 threads,
with the scripts of commit f9cd57d. The tree is built on LVT buffers (BUFx4,
BUFx8 and BUFx12f), with clock wires estimated on M5. The ten SRAM clock pins
are taken off the clock before the tree (``cts_setup.tcl``) and put on the
register tree after it (``post_cts.tcl``), each on the leaf net whose buffer
is nearest its pin. The SDC is then sourced again with the tree built, and
setup and hold are repaired at SS and FF with the HB delay cells and a 5 ps
hold margin. Figures come from ``make cts-timing`` (placement parasitics,
both corners in one session) unless a line says otherwise.

The tree
--------

The builder took 34 s. It counts the 215 clock gates of ``clk`` as macros
and gives them a tree of their own, four levels deep, while the 4,041 flops
outside any gate get a register tree seven to eight levels deep. Each gate
then drives its own small tree, and the two sides are balanced by delay
buffers::

   [INFO CTS-0011]  Clock net "clk" for macros has 215 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 4041 sinks.
   [INFO CTS-0098] Clock net "u_port0.lookup_clk"
   [INFO CTS-0099]  Sinks 79
   [INFO CTS-0100]  Leaf buffers 0
   [INFO CTS-0101]  Average sink wire length 98.88 um
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 60 delay buffers

Three quarters of the flops (13,873 of 17,941) sit behind a gate. The
registers' mean arrival is 422 ps at SS and 253 ps at FF, but the spread is
far too wide::

   Clock clk
    204.40         network latency u_port0.in_ref[7]$_DFF_P_/CLK
            526.27 network latency u_port3.g_queue[1].stored[45]$_DFF_P_/CLK
   ---------------
    204.40  526.27 latency
            321.87 skew

At SS the worst hold skew is -198 ps between two flops and -225 ps once the
SRAMs are on the tree. The gated trees with the longest wires (about 90 to
100 um on average per sink, with no leaf buffer) belong to the core ports,
whose gated registers spread along the west strip, and to the bank result
registers. These are the late branches. The balancing also went the other
way: the register tree starts with three of the delay buffers
(``delaybuf_57_clk`` to ``delaybuf_59_clk``, 112 ps late at SS) ahead of its
root, so even ungated flops see about 440 ps of insertion delay.

The SRAMs
---------

The four table banks found a register leaf within 5 to 9 um of their clock
pin, and the two line buffers within 38 and 47 um. The four bitmaps in the
north row did not: their nearest leaves were 38 to 76 um away, and
``u_port2.u_bitmap.u_macro/clk`` is the latest clock pin of the design (564
ps late at SS, 142 ps after the registers' mean). The early arrivals below
are the capture clock of a setup path into each macro's ``ce_in``. The
registers' mean (midway between early and late) is 421.8 ps at SS and 252.5
ps at FF.

================================ ============ ============
SRAM                             SS, early    FF, early
================================ ============ ============
``u_bank0`` to ``u_bank3``       373 to 427   223 to 260
``u_copy`` line buffers          423, 436     258, 266
``u_port0`` to ``u_port3``       484 to 498   309 to 327
================================ ============ ============

The macro tree of the stock flow is gone, but taking the nearest existing
leaf is not enough where no registers stand close to the macro.

Timing after the tree
---------------------

================================ ============ ============ ==============
Figure                           Placed       Tree, SS     Tree, FF
================================ ============ ============ ==============
Setup WNS                        -2.6 ps      -73.4 ps     +264.6 ps
Setup TNS                        -2.6 ps      -5.4 ns      0
Hold WNS                         -11.1 ps     -107.1 ps    -81.4 ps
Hold TNS                         \-           -89.5 ns     -111.7 ns
Clock pins over 60 ps            \-           0            0
Hold buffers (HB)                \-           0            0
SLVT cells                       \-           655 (0.44%)  \-
Tree cells (699 um2, 4.6%)       \-           4,297        \-
================================ ============ ============ ==============

The placed figures are those of the same placement with ideal clocks
(timing closure, run 1), setup at SS and hold at FF. The tree columns are
before any repair, with the SRAMs on the tree.

The first run repaired in the same step. Setup repair went from -73.4 ps
to -46.7 ps in 30 iterations and then stayed between -25 and -30 ps for the
next 290, on the same bank queue counter::

   0*  | ... |  -73.435 | -103366.7 | -5446.0 | 222 | u_bank0.queue_count\[1\]$_SDFF_PN0_/D
   320* | ... |  -25.200 | -103148.9 | -1417.8 | 222 | u_bank0.queue_count\[1\]$_SDFF_PN0_/D

It was stopped after four minutes, before hold repair began, because it was
not converging, and hold repair against 200 ps of skew was likely to need
far more than the 8% of cell area that the hold buffers may take. The variant's
``4_cts.odb`` comes from a second run of the same tree with the repair left
out (``THURSO_CTS_REPAIR=0``). That run also passed ``-balance_levels``,
which this OpenROAD ignores (``CTS-0132 -balance_levels is obsolete``), and
built the same tree. Setup and hold after repair, and the hold buffer count,
are therefore not known yet.

Global route
------------

Global routing of ``4_cts.odb``, without the incremental repair
(``SKIP_INCREMENTAL_REPAIR=1``), stopped after 7 minutes::

   [WARNING GRT-0281] Net scan_en has a large fanout of 18159 terminals.
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (70, 347) usage=3401 limit=3400

The congestion report that it left lists 12,617 overflowing edges (10,000
vertical, where the list is cut off, and 2,617 horizontal), most with an
overflow of 1 to 5 tracks. The vertical ones gather around x = 120 to 180 um
and y = 80 to 180 um, in the middle of the die, and ``scan_en`` is among the
nets of 1,528 of them. No overflow figure is therefore recorded. Whether the
edge limit was reached by ``scan_en`` alone was not checked, but it is the
only net of that size, and a buffer tree on it is the first step before the
next route.

Other findings
--------------

``scan_en`` is not buffered. It reaches every scan flop as one net, with a
transition of 71 ns in the report, because the functional SDC holds it at 0
and no step repairs it. The functional SDC also turns off every shift path,
so the flow never repairs hold on the scan chains. The enables of the port
clock gates (``u_init_gate``, ``u_response_gate``) have transitions of up to
289 ps against 120 ps, since the tree step repairs no data nets.

Next
----

The tree needs its gated branches balanced before hold repair is worth
running. Cloning each port gate by location, so that no gate drives
registers spread over more than about 30 um, or building the gated branches
ourselves below one register tree, are the two options. The bitmaps need a
buffer of their own near the clock pin, driven from a leaf with the
registers' latency, instead of a long wire from the nearest leaf. With the
skew under about 50 ps, hold repair can be tried at SS and FF, and setup
repair with the HB cells counted against the 8% limit. ``scan_en`` needs a
buffer tree, and the shift mode needs its own SDC in the flow so that its
hold paths are repaired.

Not checked here: hold and setup after repair, the hold buffer share, the
clock slew on routed wires, and sign-off timing.
