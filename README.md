# Thurso-RBU

Thurso-RBU is the read-barrier and relocation unit of a server processor. It
sits beside an LLC slice, takes colored references from four cores when their
inline color check fails, looks each object up in a relocation-set bitmap and
a four-bank forwarding table, copies objects that nobody has moved yet over a
512-bit AXI4 master, and returns the healed reference. Control is a 32-bit
AHB-Lite port on its own clock. It is built flat in ASAP7 at 900 MHz with
OpenROAD-flow-scripts and our own floorplan, grid, scan, clock and repair
scripts.

![Routed layout (variant mesh, after the router's second pass): bitmap SRAMs along the north edge, table SRAMs along the south, line buffers east of the inner corner, the notch left to the LLC tag array; white crosses are the router's remaining markers](runs/flow-mesh.png)

The design is described in the Thurso-RBU specification, its ports and
registers in the interface document, the signals between its units in the
unit signals document, the review findings in the design review, the
protocol models in the models document, the test plan in the verification
document and the hand-off views in the integration notes, all in `doc/`.
Run records are in `runs/`, with their table `runs/runs.csv`.

## Targets and results

The RTL is frozen at commit 37c9a09 (see the specification's RTL freeze
section). The figures below come from variant mesh (run record "Power
mesh"): built from synthesis with the scripts of commit c677c3f (the M8
mesh of the power grid, placement without padding, the global route's
layer adjustments and repair), its detailed route stopped after the
router's second pass, then fill, the flow's final report and GDS, and the
whole sign-off run (`signoff run signoff/thurso_rbu.toml -D variant=mesh
--record`, `runs/signoff.csv`) on that GDS with every miss listed in
`signoff/pending`, which ended SIGNOFF OPEN: not signed off. Timing,
transition, drop, DRC and LVS figures are the sign-off tool's, on its own
extraction of the routed layout; our own layout figures are from `make
layout-checks` on the same database. Bench figures come from the sign-off
tool's bench check (`TRACKER_ENTRIES` = 8), coverage and mutants from the
same run.

| target | specification | measured | state |
|---|---|---|---|
| main clock at SS, 5% OCV, 33 ps uncertainty | 1.111 ns | setup WNS -13.8 ps, 20 endpoints (func, sign-off) | open |
| hold at FF and SS, 5 ps uncertainty | met | -4.2 ps at FF, 14 endpoints on u_bank1's SRAM write data (func and shift, sign-off) | open |
| shift mode timing | met | rst_n to the hclk synchronizer of the clk reset state: setup -3.1 ps at SS; hold as in func | open |
| hold cells | under 8% of cell area | 2.57% (4,228 cells) | met |
| clock transition at SS | 60 ps | registers 33.6 ps, SRAMs 40.3 ps; 3 of 1,640 clock gate clock pins over, worst 63.3 ps | open |
| data transition at SS | 120 ps | 116 pins over, worst 162.5 ps (sign-off electrical check) | open |
| SLVT share | at most 25% of cells | 0.18% | met |
| checks per cycle | 4.0 | 4.0 | met in the bench |
| forwarded hit latency | at most 8 cycles | 8 | met in the bench |
| copy read and write lines per cycle | at least 0.5 each | 0.848 and 0.754 | met in the bench |
| coverage | 90% of lines and branches | 100% and 100% | met |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | met; the two survivors are explained in the test plan |
| utilization of the L at floorplan | 52% | 52.0% | met |
| outline | L, notch W/3 by 0.4 H | six-point die, 63,336 um2 against the goal of 63,473 | met through GDS |
| layers | M1 to M7 signal, M8 and M9 power | signal and clock on M1 to M7, supply on M1 to M9; 6,058 routing markers left after the router's second pass (sign-off), 295 LVS shorts, 14 DRC rules failing in the sampled windows (305 markers) | open |
| static IR drop | 3% per rail | 2.18% on VDD, 1.23% on VSS (sign-off, bump sites of power.sources) | met |
| size | about 50,000 instances | 91,406 synthesized cells, 111,591 standard cells placed with the tree and repair | open: see the specification's Sizing section |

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
grt-repair`, `make route` (detailed route to a set pass, `make route-detail`, then fill, final
report and GDS, `make route-finish`),
`make final` (all of these in turn), `make eco` (a timing ECO on a routed
variant; its first run was stopped in its detailed route), `make unit-spread` (where each unit's registers were
placed), `make density-map` (cell utilization and pin density in bins,
and the router's markers beside them), `make signoff` (every stage to GDS, the whole sign-off run
and our layout and scan checks), `make layout-checks` (our SLVT, hold cell, clock transition, layer and
B0 candidate checks), `make scan-sim` (the scan shift simulation through
every chain), `make handoff` (GDS, LEF, Liberty, netlists, SPEF and SDC)
and `make bumps` (the bump feed points for the drop analysis).

## Status

Closed: the specification, interface and review table; both protocol
models; the reference model, RTL and testbench, with every bench run passing
from zeros, all ones and random starts, coverage of every line and branch,
and the throughput and latency goals met; RTL freeze; the constraints; the
flow through every stage to GDS on the L-shaped die; in the whole sign-off
run on the routed design: the function, logic (crossings, structure,
equivalence, RTL), placement, macro, grid, static drop, power, parasitics,
corners, clocks, constraint and goal checks; gate-level simulation on the
synthesized and final netlists; our layout checks of SLVT share, hold cell
area and routing layers, and the scan shift simulation of all 16 chains on
the final netlist with the resets changing through the shift; bump feed
points.

Open, so nothing is signed off. Each miss of the sign-off run stands in
`signoff/pending` with its reason:

- Detailed routing does not converge within a working session. The router
  met 40,490 violations after its first pass and 7,367 after its second
  (45.3 and 68.0 minutes on 12 threads, up to 46.7 GB of the machine's 47,
  so it runs alone), and the flow stops it there (`ROUTE_END_ITERATION`)
  so that every later stage runs; sign-off counts 6,058 markers. Keeping
  more of M2 and M3 free at global route (commit a00c23c) took the counts
  down from 55,469 and 12,859 (variant pad). The remaining markers are
  mostly end-of-line keep-outs on M2 and shorts and spacing on M3, in the
  band between the bitmap and table SRAM rows, along the west edge and
  south of the line buffers. The LVS shorts (295) and the DRC markers (305
  in 14 rules) lie at the same unfinished route; some of the shorts join
  signal wires to the grid's via stacks. The run record "Route causes at
  global route" reads the router's log and measures three causes at global
  route: the markers follow the signal pins per um2 of their bin, Yosys's
  generic ABC pass gives the same cell count, and the power channels are no
  longer needed. The configuration now has no power channels and places at
  density 0.50 (99th percentile bin 15.7 pins per um2 against 18.1), but no
  detailed route, final database or sign-off run of it exists yet: every
  sign-off figure here is still variant mesh's.
- Timing on the extracted route: setup -13.8 ps at SS (20 endpoints) and
  hold -4.2 ps at FF (14 endpoints, table SRAM write data) in func, and
  116 pins over the 120 ps transition limit; the last repair ran on the
  global route. The ECO stage (`make eco`) ran for the first time: its
  repair met setup and hold on the flow's parasitics, but its detailed route
  runs over the whole design and did not fit in the session, so it was
  stopped and no ECO database exists (run record "Power mesh"). In mode
  shift, rst_n misses by 3.1 ps its bound of one clk period after the
  tester's 2.5 ns to the hclk synchronizer of the clk reset state; the flow
  times mode func only. The ECO now repairs mode shift in a session of its
  own before mode func; alone on mesh, that stage took the rst_n path to
  +12.8 ps on its own timing (+1.1 ps before, where sign-off reads
  -3.1 ps), but it has not reached sign-off.
- Our clock transition check fails: 3 of 1,640 clock gate clock pins are
  over 60 ps at SS (worst 63.3 ps). They share one leaf buffer that drives
  them up to 85 um away, since the tree builder grouped clock gate clock
  pins within 168 um; the tree now groups them within 30 um, which has not
  been measured on a routed database.
- Revision B0: its constraints (`constraints/b0.sdc` after each mode's) and
  sign-off configuration (`signoff/thurso_rbu_b0.toml`) are written; no B0
  database exists, and the own check that the B0 constraints state 10 ps
  and 90 ps is not written yet.
- The hand-off views (`make handoff`) were last written of variant pad's
  routed database, which is not clean, so they are not for integration.
- B0 candidates on the routed database: 414 endpoints under 5 ps of hold
  slack at FF and 997 data nets over 90 ps at SS (run record "B0
  candidates").
- The size is nearly twice the planned 50,000 instances at the smallest
  tracker setting.
- The builder still balances the clock gates' tree against the register tree
  only at the root. On earlier trees the bitmap SRAM clocks arrived after
  the registers' mean at SS instead of ahead of it; this was not measured
  again on variant mesh.
