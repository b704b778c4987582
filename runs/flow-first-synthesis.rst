First synthesis of the complete RTL
===================================

The first complete RTL (commit ca53e90, ``TRACKER_ENTRIES`` = 16) was
synthesized with the flow's settings: flat, slang front end, empty adder map,
``-noabc`` in the generic pass, slow corner, LVT only (SLVT and RVT are left
to repair), ``DFFHQx4`` barred. The plan expected about 50,000 instances.

==================================== =============== ===============
Figure                               16 slots        8 slots
==================================== =============== ===============
RTL commit                           ca53e90         c4edd91
Cells                                105,423         91,368
Flops (all ``DFFHQNx1``)             20,116          17,941
Clock gates (``ICGx1``)              237             217
Buffers left by ABC (``BUFx2``)      11,930          9,977
Cell area with scan flops, um2       15,413          13,565
Die (W x H), um                      264.87 x 254.34 256.55 x 246.24
==================================== =============== ===============

The copy engine holds the largest share of the flops (5,952 at 16 slots),
then each port (2,155) and the tracker (1,668). The first count was twice
the plan, so the size was set at 8 slots, the least that the specification
allows, before the first placement.

``flow/scripts/outline.py`` sizes the die from each netlist so that cells,
with every flop counted as its scan flop, and macros fill 52% of the L-shaped
core. The floorplan measured 52.0% in both runs.

Not checked here: whether 91,368 cells meet the planned 50,000 placed
instances. They do not, even at the smallest tracker, and the placed count
(98,376 cells without taps) is about twice the plan.
