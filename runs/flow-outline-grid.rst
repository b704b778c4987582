Outline, power grid and placement keep-outs
===========================================

These trial runs took the floorplan scripts through global and detailed
placement before the RTL was complete, on a netlist with the final ports and
all ten macros (37,351 cells). They settled three questions.

L-shaped die
------------

OpenROAD 26Q2 takes a polygon for both the die and the core, so the six-point
die is used directly and the fallback (a box with a blockage over the notch)
is not needed::

   [INFO IFP-0005] Added 6 die polygon vertices to the list.
   [INFO IFP-0106] Initializing floorplan in polygon mode.
   [INFO IFP-1002] Added 763 polygon-aware rows for site asap7sc7p5t.

The rows stop at the notch (their area is exactly the L-shaped core), no
supply shape or pin lies in the notch, and global placement fills the
notch's sites with dummy cells. ``IFP-0103`` still prints the box's area, so
utilization is measured by our own script on the L.

M8 straps cut off the rails
---------------------------

The first grid had 1.6 um straps on M8 and M9 over the whole core, with the
rails climbing to M9 by via stacks. pdngen stopped::

   [WARNING PDN-0178] Remaining channel (1.0800, 2.9610) - (19.0620, 7.5690) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

M8 runs parallel to the rails, so a strap covers every rail beneath it for
its whole length, and a rail of the other net can reach no M9 strap. Narrow
straps (0.48 um, below the wide-metal spacing of M8) still cut off the rail
under them and one rail on either side. The fix is power channels: bands of 8
rows every 45.36 um are removed in the floorplan and the M8 straps run in
them, 0.3 um clear of the nearest remaining rail. Every rail then reaches each
M9 strap that it crosses, and the M8 straps join the M9 straps. This costs
4.8% of the rows. Over the macros, where there are no rails, a macro grid of
its own carries M5 straps down to the SRAM pins and M8 straps up to M9.

Inner-corner density limit
--------------------------

A partial placement blockage (``create_blockage -max_density 50``) held the
placer to half density at the inner corner, but the detailed placer treats
any blockage that is not soft as hard::

   [WARNING DPL-0004] Placed in rows check failed (140).
   [ERROR DPL-0033] detailed placement checks failed.

The 140 cells were tap cells inside the limit. ``create_blockage`` sets the
soft flag only when no density is given, so the script now sets it on the
partial blockage afterwards. Global placement reads only the density, so its
result does not change.

============================== ============= =============
Figure                         Before        After
============================== ============= =============
PDN channels left unconnected  147           0
Cells outside rows after DPL   140           0
============================== ============= =============

Every via stack and strap connection above M5 now uses a cut pitch of
0.114 um, because pdngen's default puts V6 cuts 34 nm apart, where the rules
want 45. The stacks then have cuts 82 nm apart and the grid stays connected
(``PSM-0040 All shapes on net VDD are connected``).

Not checked here: timing, which these netlists could not judge, and the via
spacing rules, which only the sign-off decks read.
