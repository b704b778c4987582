# Thurso-RBU

Thurso-RBU is the read-barrier and relocation unit of a server processor. It
sits beside an LLC slice, takes colored references from four cores when their
inline color check fails, looks each object up in a relocation-set bitmap and
a four-bank forwarding table, copies objects that nobody has moved yet over a
512-bit AXI4 master, and returns the healed reference. Control is a 32-bit
AHB-Lite port on its own clock. It is built flat in ASAP7 at 900 MHz with
OpenROAD-flow-scripts and our own floorplan, grid, scan, clock and repair
scripts.

![Layout after the clock tree: bitmaps along the north edge, table banks along the south, line buffers east of the inner corner, the notch left to the LLC tag array](runs/flow-clock-tree.png)

The design is described in the Thurso-RBU specification, its ports and
registers in the interface document, the signals between its units in the
unit signals document, the review findings in the design review, the
protocol models in the models document, the test plan in the verification
document and the hand-off views in the integration notes, all in `doc/`.
Run records are in `runs/`, with their table `runs/runs.csv`.

## Targets and results

The RTL is frozen at commit 37c9a09 (see the specification's RTL freeze
section). Placement and clock tree figures come from the run record "Clock
tree of the base variant" (scripts of commit e0ba502). Global route figures
come from the run record "Detailed route of variant grt2": variant pdn2,
built with the grid of commit 7cb9b01 from the base variant's synthesis,
on the global route's parasitics after its repair (`make grt-repair`).
Detailed routing figures come from the run record "Detailed route of
variant pdn2". Clock tree figures use the placement estimate of parasitics.
No detailed route has finished yet, so no figure is from extracted
parasitics and nothing is signed off. Bench figures come from the sign-off tool's bench check
(`TRACKER_ENTRIES` = 8), coverage from its coverage check at commit
e77844c, the mutant figures from its mutants check at commit 5479d9e.

| target | specification | measured | state |
|---|---|---|---|
| main clock at SS, 5% OCV, 33 ps uncertainty | 1.111 ns | setup WNS -0.5 ps after the clock tree (base); on the global route of variant pdn2 -19.3 ps, and -0.00 ps with TNS 0 after its repair | met on the global route only |
| hold at FF and SS, 5 ps uncertainty | met | +3.3 ps at FF, +7.7 ps at SS after the clock tree (base); +3.0 ps on the repaired global route (pdn2) | met on estimates only |
| hold cells | under 8% of cell area | 2.80% (4,647 cells) after the clock tree | met so far |
| clock transition at SS | 60 ps | 1 register clock pin at 63.1 ps after the clock tree | open |
| data transition at SS | 120 ps | 35 slew and capacitance report lines over their limits after the global route's repair, worst 145 ps (pdn2) | open |
| SLVT share | at most 25% of cells | 0.20% after the clock tree | met so far |
| checks per cycle | 4.0 | 4.0 | met in the bench |
| forwarded hit latency | at most 8 cycles | 8 | met in the bench |
| copy read and write lines per cycle | at least 0.5 each | 0.848 and 0.754 | met in the bench |
| coverage | 90% of lines and branches | 100% and 100% | met |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | met; the two survivors are explained in the test plan |
| utilization of the L at floorplan | 52% | 52.0% | met |
| outline | L, notch W/3 by 0.4 H | six-point die, 257.20 x 246.78 um box | carried through global route |
| global route | no overflow | 0 overflowing edges, usage 27.2% (pdn2) | met |
| layers | M1 to M7 signal, M8 and M9 power | global route on M2 to M7; detailed route of pdn2 stopped in its third pass with 11,038 violations | not yet routed in detail |
| static IR drop | 3% per rail | not measured | needs the routed design |
| size | about 50,000 instances | 92,127 synthesized cells, about 120,000 placed with the tree and repair | open: see the specification's Sizing section |

## Tools

The project needs the machine's tools: OpenROAD and OpenROAD-flow-scripts
with the ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout, Python 3, rumur (for `make model`, outside CI), and `signoff`, the
sign-off command, which judges everything the project builds. Only a run
that prints SIGNOFF PASS is signed off.

## Test command

    make ci

This runs the sign-off tool's function checks (`lock`, `design`, `bench`,
`coverage`, `mutants`), our four-state reset check with its planted fault,
the flow from a clean build through placement with the tools' own checks,
`signoff run --early` on the placed database, and our floorplan and scan
check. `.ci/run` calls it.

Other targets: `make model` (the Murphi models), `make sim` (bench only),
`make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make
grt-repair`, `make route` (detailed route, fill, final report and GDS),
`make final` (all of these in turn), `make eco` (a timing ECO on a routed
variant, not yet run), `make unit-spread` (where each unit's registers were
placed), `make density-map` (cell utilization and pin density in bins,
and the router's markers beside them), `make signoff` (the whole sign-off
run), `make layout-checks` (our SLVT, hold cell, clock transition, layer and
B0 candidate checks), `make scan-sim` (the scan shift simulation through
every chain), `make handoff` (GDS, LEF, Liberty, netlists, SPEF and SDC)
and `make bumps` (the bump feed points for the drop analysis).

## Status

Closed: the specification, interface and review table; both protocol
models; the reference model, RTL and testbench, with every bench run passing
from zeros, all ones and random starts, coverage of every line and branch,
and the throughput and latency goals met; RTL freeze; the constraints; the
flow through placement and clock tree on the L-shaped die, with setup and
hold met at SS and FF on the placement estimate; the crossings, structure,
equivalence and RTL checks on the placed database and on the repaired global
route of pdn2; gate-level simulation of the bench on the synthesized, clock
tree and repaired global route (pdn2) netlists; the scan shift
simulation of all 16 chains on the placed netlist; bump feed points.

Open, so nothing is signed off yet:

- Detailed routing of the first global route (variant grt2) met 145,000
  violations after its first pass, most of them shorts and spacing on M3,
  and was stopped in its second. The grid's stacks from the M2 rails to the
  M9 straps were 1.5 um wide under every strap, 5 um apart, and closed that
  share of every vertical layer. With two-cut stacks (commit 7cb9b01,
  variant pdn2) global route has no overflow, 19% less wire, and setup and
  hold met at SS and FF on the route's parasitics after its repair.
- Detailed routing of pdn2 (8 threads) met 56,464 violations after its
  first pass (against 144,880 for grt2) and 12,521 after its second, but
  each pass took 65 to 100 minutes at up to 44.6 GB, and the third was at
  11,038 at 60% when the machine ran out of memory (a second session had
  been started beside it) and the router was killed, after 3 h 52 min. At
  that rate the route does not converge within a working session; the run
  record gives the per-layer table and the local density that may explain
  it, and a route of the same database on 12 threads (variant pdn2m) that gave
  the same 56,464 violations after its first pass in 46 minutes, and was
  killed for memory too in its second (45.2 GB) while CI checks ran beside
  it. The router needs the machine to itself.
- Fill, GDS, the complete sign-off run in both modes, the drop analysis at
  the bump sites (with the thinner stacks), the hand-off views of the
  routed design and the ECO stage (`make eco`, written, never run) have not
  run on a routed database. `signoff/pending` will list each miss of that
  run.
- The placer puts the crossbar and the four banks east of the table row,
  away from the ports and the tables' pin channels (see the run record). A
  seeded placement that holds them above their tables (variant pdn2s) was
  placed but not routed.
- The size is nearly twice the planned 50,000 instances at the smallest
  tracker setting.
- The builder still balances the clock gates' tree against the register tree
  only at the root (319 ps between the earliest SRAM clock and the latest
  register), and the bitmap SRAM clocks arrive 40 ps after the registers'
  mean at SS instead of the 60 ps ahead that the flow aims for.
- The outline's goal on the die area stands in the project's configuration;
  the locked limits do not have it yet.
