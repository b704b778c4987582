Route causes at global route
============================

The detailed route of variant ``mesh`` (run record "Power mesh") stopped
after its second pass at 7,367 violations, in 45 and 68 minutes on 12
threads at a peak of 46.7 GB of the machine's 48. This record reads that
route's own log and marker report, and measures three candidate causes at
placement and global route on variants built from scratch with the scripts
of this commit's parent and the changes named below, four threads each, three
side by side: ``nochan`` (no power channels), ``abc`` (no power channels and
Yosys's generic ABC pass, that is without ``-noabc``) and ``d50`` (no power
channels and a placement target density of 0.50 in place of 0.60). No
detailed route was run for this record: every figure of the router below is
variant ``mesh``'s.

The router's log (variant mesh)
-------------------------------

Read from ``5_2_route.log``:

======================== ============ =============================
Step                     elapsed      memory at its end
======================== ============ =============================
pin access               3.3 min      1.9 GB (peak 2.1 GB)
track assignment         0.4 min      4.6 GB
pass 0 at 10% / 20%      1.5 / 2.9 min 14.4 / 27.5 GB
pass 0 at 30% to 100%    to 45.3 min  29.2 GB rising to 38.3 GB
pass 1                   68.0 min     41.4 GB (peak 45.7 GB)
======================== ============ =============================

The router counts violations only at the end of each batch of workers (0
at 10% and 20%, then 8,208 at 30%), so the first 25% of pass 0 is its first
batch. Memory rises by 23 GB within that batch and is not given back
afterwards; the later batches add about 1 GB each. The earlier run record
"Detailed route of variant pdn2" found the same memory on 8 and 12 threads,
so it does not follow the thread count. The log does not say what the
router keeps; the cause inside the router has not been found, and no
setting of ``detailed_route`` in this OpenROAD bounds it. Its shape tables
at the start hold 3.93 million V1 shapes and 2.46 million M1 shapes, the cuts
that join the M1 and M2 rails along their whole length (the platform's own
grid joins them the same way) and the cells' pins; M2 to M9 hold under
0.6 million together.

Markers by layer after the two passes::

   Viol/Layer        M1    M2    V2    M3    V3    M4    V4    M5    V5    M6    V6    M7
   pass 0
   eolKeepOut         0 10278     0  1189     0  1720     0   239     0   149     0    44
   Short              0  2228    99  1389    23   435    47   224     8   341     5   116
   Metal Spacing    671   908     0  2129     0   765     0   372     0   806     0   188
   pass 1
   eolKeepOut         0  1893     0   253     0   632     0    50     0     8     0     5
   Short              0   249    13   782     1    95     0     5     0    41     0     1
   Metal Spacing    413   168     0   670     0   186     0    48     0   150     0    22

Markers by bin (``make density-map`` on mesh's placement with the router's
report, 10 um bins): the markers per bin follow the bin's signal pins per
um2 (correlation 0.62) more than its cell utilization (0.52). Bins 15 um and
more from a macro hold 20.4 markers each, bins under 5 um from one 7.6. The
bins with most markers lie between the table row and the bitmap row (x 50 to
140 um, y 80 to 140 um), at 15 to 19 pins per um2.

Markers against the M9 strap columns: of the 7,367 markers, counted by x
modulo 5 um (the strap pitch for both rails) in steps of 0.25 um, 2,476 lie
in the three steps from 0 to 0.75 um, against about 850 for an even spread,
so about 1,600 (22%) more markers lie in that band. I have not measured at
which x the grid's via stacks stand in that band, so their share is not
settled here; the static drop stands at 2.18% of the 3% budget, which leaves
little room for fewer stacks.

Three causes at placement and global route
------------------------------------------

Each variant ran ``make place cts grt grt-repair`` with its settings in
``FLOW_EXTRA`` on four threads. ``d50`` began its tree after the clock gate
clustering change of this commit (flow/flow.mk), the others before it.

==================================== ========= ========= ========= =========
Figure                               mesh      nochan    abc       d50
==================================== ========= ========= ========= =========
generic ABC pass                     no        no        yes       no
power channels (rows removed)        8 rows    none      none      none
target density                       0.60      0.60      0.60      0.50
synthesized cells                    91,416    91,416    91,607    91,416
cells at global route                110,876   110,184   110,781   112,732
bin utilization, median / 99th       0.48/0.65 0.52/0.66 0.53/0.65 0.47/0.55
pins per um2, median / 99th / max    12.2/18.1 12.8/18.3 12.7/18.1 11.4/15.7
                                     /18.9     /19.1     /18.7     /16.3
global route wire, m                 1.250     1.223     1.229     1.305
demand M2 / M3 / M4, %               43/44/34  42/43/33  43/44/33  48/48/35
overflow                             0         0         0         0
setup WNS at SS before / after repair -12.8/+2.1 -10.4/-3.4 -54.5/-3.6 -26.3/+0.1
hold WNS after repair, ps            +4.8      +4.8      +4.7      +3.9
pins over 120 ps after repair        18        1         34        19
==================================== ========= ========= ========= =========

Bin figures are of each variant's placement (``3_place.odb``, bins a quarter
or more free of macros). Setup and hold are the repair's own figures on the
global route's parasitics (``5_1_grt_repair.log``).

- The generic ABC pass: 91,607 cells against 91,416, and 44 ps worse setup
  before repair. The figure of about 66,000 cells from an early synthesis is
  not reproduced on this RTL: the ABC pass does not reduce the cell count,
  and both netlists hold about 10,000 BUFx2 from the technology mapping.
  ``-noabc`` is kept, for its timing; the reason is written beside the
  synthesis target in flow/flow.mk (config.mk carries only the setting).
- The power channels: without them the global route has 2.2% less wire and
  2 to 3% less demand on M2 to M4, with the same bin densities. They served
  the old M8 channel straps, which the mesh has replaced. They are removed
  (``THURSO_POWER_CHANNEL_ROWS = 0``; pdn.tcl draws no channel strap then).
  The static drop of a grid without them has not yet been run in sign-off.
- Placement density: at 0.50 the densest bins fall from 0.65 to 0.55 and from
  18 to 15.7 signal pins per um2 (13% at the 99th percentile), where the
  router's markers lie; the price is 4% more wire and 4 to 5 points more
  demand on M2 and M3, and setup met after repair. Since the markers follow
  the pins per um2, ``d50``'s settings are the configuration of the next
  full route (flow/config.mk).

What this does not show: whether ``d50`` routes clean, in how many passes,
and at what memory. That needs the detailed route, alone on the machine at
a session's start (``make route FLOW_VARIANT=d50``), which was not run here.

The clock gate clock pins
-------------------------

On mesh the three clock gate clock pins over 60 ps at SS
(u_bank1.u_write_gate.u_icg_copy19/CLK 63.3 ps,
u_port3.u_response_gate.u_icg_copy2/CLK 62.4 ps, u_port3.u_response_gate.u_icg/CLK
62.2 ps) share one leaf net, clknet_leaf_408_clk: its BUFx8 at (40, 42) um
drives them at (81, 90), (4, 13) and (2, 20) um, with 20.9 fF of wire
(``report_net`` on the routed database with sign-off's SS extraction). The
tree builder takes clock gate clock pins as macro sinks and grouped them by
four within 168 um (its log: CTS-0029). The tree now groups macro sinks
within 30 um (``-macro_clustering_max_diameter 30``): d50's tree log reads
446 groups after clustering, against 409. The clock pins' transition on a
routed database with this tree has not been measured yet.

The ECO's mode shift
--------------------

``make eco`` now repairs mode shift in a session of its own before mode func
(flow/scripts/eco.tcl). Its shift stage was run alone on mesh's routed
database with sign-off's extraction: the rst_n path to
u_ahb.u_clk_reset_sync.stage1 read +1.1 ps there (sign-off: -3.1 ps) and
+12.8 ps after one cell's Vt swap at the 8 ps margin; shift hold at FF went
from -3.6 ps to +5.5 ps with 7 hold buffers and 5 resized cells, in about
two minutes. The first try stopped OpenROAD with a segmentation fault in
the first buffer removal, because no global route was open; the stage now
opens one. The func stage and the incremental route were not run here, and
none of this reached sign-off: mesh's route has not converged, so its ECO
route would be a whole-design pass.
