Clock tree of the base variant
==============================

The base variant was rebuilt from synthesis with the RTL of commit 29fd2b6
(``make place``, then ``make cts``, 8 threads) and the flow scripts of
commit e0ba502. Three changes from the first trial (see the record of the
first clock tree and global route) went into this run.

Clock gates copied by location
------------------------------

The trial's skew came from the 215 clock gates, whose registers spread over
up to 175 um on one unbuffered net. ``gate_split.tcl`` now copies each gate
until no copy drives more than 24 registers or spans more than 30 um, places
each copy among its registers and uses ICGx4 for all of them. The builder
still treats the gates as sinks of a tree of their own and balances it
against the register tree, but each gated branch is now short::

   [INFO FLW-0971] Clock gates: 221, copies added: 1468.
   [INFO CTS-0098] Clock net "clk"        Sinks 1683  Path depth 7 - 7
   [INFO CTS-0098] Clock net "clk_regs"   Sinks 3948  Path depth 6 - 7

SRAM clocks
-----------

Hanging each SRAM clock pin on the nearest register leaf left the north
bitmaps 60 ps late at SS, which put the bank table read path 57 ps short
after setup repair stalled. Each SRAM now gets a BUFx8 beside its pin, fed
by a BUFx12f tap placed at a register tree driver. The driver is chosen on
the path to the nearest leaf by its SS arrival, aiming 60 ps ahead of the
registers' mean. A first version hung the SRAM buffers on the tree net
itself, and the long wires gave that net 212 ps of transition, so the tap
keeps the wire off the tree. The aim is not reached for the bitmaps, whose
nearest registers are 55 to 80 um away::

   [INFO FLW-0964] u_bank0.u_table.u_macro/clk arrives at 424.6 ps at SS, target 359.3 ps.
   [INFO FLW-0964] u_copy.u_line_high.u_macro/clk arrives at 374.1 ps at SS, target 359.3 ps.
   [INFO FLW-0964] u_port0.u_bitmap.u_macro/clk arrives at 465.1 ps at SS, target 359.3 ps.

scan_en
-------

The flow now times ``scan_en`` as a free input (its setup untimed), so
placement gave it a buffer tree of 1,075 nets with at most 41 loads, and
hold repair covers the shift paths between chain neighbours. Sign-off still
holds it at 0 in the functional mode.

Results
-------

Figures from ``make cts-timing`` (placement parasitics, both corners in one
session) and ``make layout-checks STAGE=4_cts LAYOUT_UNROUTED=1``. The
register arrivals are the 1st and 99th percentiles over the clk registers'
clock pins (latest arrival, all at SS); the first trial's figures are its
earliest and latest.

================================ ============= =============
Figure                           First trial   This run
================================ ============= =============
clk register arrivals at SS      204 to 526    406 to 477
Setup WNS at SS                  -73.4 ps      -0.5 ps
Hold WNS at FF (5 ps margin)     -81.4 ps      +3.3 ps
Hold WNS at SS                   -107.1 ps     +7.7 ps
Hold cells                       not run       4,647, 2.80% of area
SLVT cells                       0.44%         0.20%
Clock tree cells                 4,297         6,741, 6.62% of area
Clock pins over 60 ps at SS      not counted   1 (63.1 ps)
================================ ============= =============

The setup repair reached +0.3 ps in 520 passes, sizing 151 cells and adding
15 buffers. Hold repair added 4,742 hold cells, most of them HB delay cells
on the shift paths (``SI`` pins) and the SRAM write data, and used 1.5% of
the area. The one clock pin over 60 ps is a register of
``u_port1.bitmap_address``.

What is open
------------

``report_clock_skew`` still gives 319 ps between the earliest SRAM clock
and the latest register, because the builder's gate tree and register tree
meet only at the root. Setup and hold are met at both corners with the
placement estimate, so this is left as it is. 239 data pins stay over the
120 ps transition limit at SS, most on the enables of the copied clock
gates of ``u_port0.u_in_gate``, ``u_port1.u_in_gate`` and the bank write
gates, where setup repair took out the buffers that ``repair_design`` had
added. On the database of the first SRAM buffer version, a ``repair_design``
fixed all of them but the SRAM buffer inputs, so these are left to global
route's repair and the final ECO.
