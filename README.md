# Thurso-RBU

Thurso-RBU is the read-barrier and relocation unit of a server processor. It
sits beside an LLC slice, takes colored references from four cores when their
inline color check fails, looks each object up in a relocation-set bitmap and
a four-bank forwarding table, copies objects that nobody has moved yet over a
512-bit AXI4 master, and returns the healed reference. Control is a 32-bit
AHB-Lite port on its own clock. It is built flat in ASAP7 at 900 MHz with
OpenROAD-flow-scripts and our own floorplan, grid, scan, clock, repair and
ECO scripts. Two revisions are planned: A0 at the specification's targets,
and B0, a hold and transition ECO of A0's routed database (hold uncertainty
10 ps, data transition 90 ps).

![Routed layout of variant a0v (after the Vt-swap ECO): bitmap SRAMs along the north edge, table SRAMs along the south, line buffers east of the inner corner, the notch left to the LLC tag array; blue logic, orange flops; the router's markers are not drawn](runs/flow-a0v.png)

The design is described in the Thurso-RBU specification, its ports and
registers in the interface document, the signals between its units in the
unit signals document, the review findings in the design review, the
protocol models in the models document, the test plan in the verification
document and the hand-off views and both revisions in the integration
notes, all in `doc/`. Run records are in `runs/`, with their table
`runs/runs.csv`.

## Targets and results

Neither revision is signed off. The RTL is frozen at commit 37c9a09 (see
the specification's RTL freeze section). The A0 figures come from sign-off
runs at the scripts of commit a525ad2 and later on the route of variant d50
(run record "Detailed route of variant d50": synthesis to GDS with the
scripts of commit 7239ace, the detailed route stopped after the router's
fourth pass) and on its ECO:

- [a0v] the whole sign-off run with `--record` on variant a0v, the Vt-swap
  ECO of d50 (65 swaps, no wire changed; run record "Vt-swap ECO of variant
  d50"), `signoff run signoff/thurso_rbu.toml -D variant=a0v --record`, at
  commit c06dbc8's scripts and pending list: SIGNOFF FAIL with 23 checks
  passed. Its only failures were five rows of that pending list under
  which nothing failed any more (the four slack rows and the record row),
  which are now removed, so against this commit's pending list the
  remaining misses are all open items: routing (121 markers), drc (10
  markers in 5 rules), lvs (11 shorts) and electrical (155 pins over
  120 ps at SS). Slack passes in both modes at every corner (setup func
  +8.1 ps and shift +10.8 ps at SS, hold +0.9 ps at FF); `runs/signoff.csv`
  is this run's record;
- [d50] the whole sign-off run on the route before the ECO, `signoff run
  signoff/thurso_rbu.toml -D variant=d50`: SIGNOFF FAIL with 23 checks
  passed (open: routing, drc, lvs, slack, electrical; failed: record, whose
  figures were still variant mesh's).

The Vt-swap ECO's first database (then variant a0, since removed from the
build cache; the name now belongs to the buffered ECO) lost the wires of
140 nets inside the ECO session; its sign-off run is not used, and the ECO
now makes its swaps with odb alone. Our own layout figures [lc] are from
`make layout-checks` on variant a0v and `make scan-sim` on that first
database (the same cells in the same places as a0v). Bench figures come from the sign-off tool's bench check
(`TRACKER_ENTRIES` = 8), coverage and mutants from run [d50]. B0 has not
been built: its ECO target (`make b0`), constraints, constraint check and
sign-off configuration exist, and none has run on a routed A0 database.

| target | specification | A0 measured (run) | B0 | state |
|---|---|---|---|---|
| main clock at SS, 5% OCV, 33 ps uncertainty | 1.111 ns | setup +8.1 ps [a0v]; -5.8 ps before the ECO [d50] | not built | met on A0 (sign-off slack check) |
| hold at FF and SS, uncertainty 5 ps (B0: 10 ps) | met | +0.9 ps at FF, +8.7 ps at SS [a0v]; -3.9 ps before the ECO [d50] | not built | met on A0 |
| shift mode timing | met | setup +10.8 ps at SS (rst_n path), hold +0.9 ps at FF [a0v] | not built | met on A0 |
| hold cells | under 8% of cell area | 2.68% (4,458 cells) [lc] | not built | met on A0 |
| clock transition at SS | 60 ps | sign-off clocks check passed [d50]; clock gate clock pins worst 37.8 ps, SRAMs 39.1 ps [lc] | not built | met on A0 |
| data transition at SS (B0: 90 ps) | 120 ps | 155 pins over, worst 158.6 ps [a0v] (157 before the ECO [d50]): Vt swaps do not reach them | not built; 1,143 nets over 90 ps [lc] | open |
| SLVT share | at most 25% of cells | 0.30% [lc] | not built | met |
| B0 changed cells | under 4% of A0's cells | - | not built (budget about 4,530 of 113,291); candidates 255 hold and 1,143 transition [lc] | open |
| checks per cycle | 4.0 | 4.0 [d50] | same RTL | met in the bench |
| forwarded hit latency | at most 8 cycles | 8 [d50] | same RTL | met in the bench |
| copy read and write lines per cycle | at least 0.5 each | 0.848 and 0.754 [d50] | same RTL | met in the bench |
| coverage | 90% of lines and branches | 100% and 100% [d50] | same RTL | met |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 [d50] | same RTL | met; the two survivors are explained in the test plan |
| utilization of the L at floorplan | 52% | 52.0% | same outline | met |
| outline | L, notch W/3 by 0.4 H | six-point die, 63,336 um2 against the goal of 63,473 [d50] | same outline | met through GDS |
| layers | M1 to M7 signal, M8 and M9 power | signal and clock on M1 to M7, supply on M1 to M9 [lc]; 121 routing markers (sign-off), 11 LVS shorts, 10 DRC markers in 5 rules [a0v] | not built | open |
| static IR drop | 3% per rail | 2.14% on VDD, 1.34% on VSS [a0v] | same grid | met |
| scan chains | 16 chains shift | SCAN SHIFT PASS, 16 chains, 18,205 flops [lc] | not built | met on A0 |
| size | about 50,000 instances | 91,406 synthesized cells, 113,291 standard cells placed [d50] | not built | open: see the specification's Sizing section |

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
check, and our B0 constraint check with its test. `.ci/run` calls it.

Other targets: `make model` (the Murphi models), `make sim` (bench only),
`make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make
grt-repair`, `make route` (detailed route to a set pass, `make route-detail`, then fill, final
report and GDS, `make route-finish`),
`make final` (all of these in turn), `make eco` (a timing ECO on a routed
variant: buffers and sizing, then a detailed route of the changed nets alone; `ECO_MOVES=vt` swaps Vt flavors only and keeps the route), `make b0` (revision B0's ECO of A0), `make unit-spread` (where each unit's registers were
placed), `make density-map` (cell utilization and pin density in bins,
and the router's markers beside them), `make signoff` (A0 from the RTL to GDS and its ECO, B0's ECO, both sign-off runs
and our layout and scan checks, timed by step), `make layout-checks` (our SLVT, hold cell, clock transition, layer and
B0 candidate checks), `make scan-sim` (the scan shift simulation through
every chain), `make handoff`, `make handoff-a0`, `make handoff-b0` (GDS, LEF, Liberty, netlists, SPEF, SDC, scan chains and the equivalence proofs)
and `make bumps` (the bump feed points for the drop analysis).

## Status

Closed: the specification, interface and review table; both protocol
models; the reference model, RTL and testbench, with every bench run passing
from zeros, all ones and random starts, coverage of every line and branch,
and the throughput and latency goals met; RTL freeze; the constraints; the
flow through every stage to GDS on the L-shaped die; a detailed route that
converges (37,242, 6,012, 4,674 and 158 violations after the router's
passes 0 to 3, in 3 h 02 min at up to 46.3 GB); in the whole sign-off run
on that route [d50]: the function, logic (crossings, structure,
equivalence, RTL), placement, macro, grid, static drop, power, parasitics,
corners, clocks, constraint and goal checks, and gate-level simulation on
the synthesized and final netlists; our layout checks (SLVT share, hold
cell area, clock transition, routing layers) and the scan shift simulation
of all 16 chains on variant a0; sign-off's slack check on variant a0v
(setup and hold in both modes at every corner) and its parasitics check; the own check of revision B0's constraints
(review item R6: `scripts/check_b0_sdc.py`, in `make ci`, seen to fail on
A0's constraints); the own check that an ECO keeps every flop, latch, clock
gate and macro in place (`scripts/check_frozen_cells.py`, with a test that
moves and resizes cells); bump feed points.

Open, so nothing is signed off. Each miss stands in `signoff/pending` with
its figure:

- Routing, LVS and DRC [d50, a0v]: 121 routing markers, 11 LVS shorts and 10
  DRC markers in 5 rules after four router passes. Most supply markers lie
  on M3 on the column of the grid's M2-to-M9 via stacks (45 of the 57 M3
  markers after pass 3; 512 of 565 M3 shorts after pass 2), and the
  supply-to-signal LVS shorts sit on the same M3 shapes; the rest gather
  near (95, 145) um among the clock nets of u_port0's word gates. Neither
  the stacks nor a longer route has been tried yet (run record "Detailed
  route of variant d50").
- Timing is closed on A0 [a0v]: the sign-off slack check passes in both
  modes at every corner after the Vt-swap ECO, which changes no wire.
- Transitions: 155 pins over 120 ps at SS [a0v]. They need buffers and a
  route of the changed nets. The ECO now has one (`flow/scripts/eco_route.tcl`,
  run record "Closure ECO with buffers"): the router keeps nets that have
  wires, and the script holds the unchanged nets as special nets during the
  route, so 284 nets routed in 8 min at 25 GB on variant a0r, against
  whole-design passes at over 42 GB when they stayed regular. Its first
  database, a0r, was worse than d50 at sign-off (setup -56.4 ps, 150 pins
  over with the worst at 289.5 ps, 241 routing items, 33 DRC markers, 12
  LVS shorts) and is not used: the session had no wire estimates for new
  nets, and the held nets' shapes were not checked against the new wires by
  the corner spacing and end-of-line rules. With placement estimates the
  resizer found 412 transition violations, and repair_timing then stopped
  with GRT-0703 (no global-route segment reaches a pin); with global-route
  estimates repair_design stopped with RSZ-0074, since the global routes
  read from the database's guides do not reach every pin. Five tries
  stopped so. The cause: the global router keeps the route it reads from a
  net's detailed wire after the resizer changes the net's pins. Stage func
  now detaches every wire, routes the design globally (4 min) and attaches
  back only wires whose nets kept their pins; that try ran through the
  repairs, but setup in the session read -59.7 ps on 89 endpoints after
  repair_timing (the 451 transition buffers sit on critical paths). Its
  route, with every unchanged net held, reached 58 violations after pass 6;
  sign-off's parasitics, electrical, slack and lvs checks on it (variant
  a0) read 69 pins over at SS (worst 276.6 ps), setup -21.9 ps and 52 LVS
  shorts, so it is not better than a0v, and `make signoff` keeps the
  Vt-swap ECO for A0.
- The router's memory peak is 46.3 GB of the machine's 48 (closure item
  6.1), so a route runs alone.
- Revision B0: nothing built. `make b0` (eco/b0.mk) runs the flow's ECO
  with `constraints/b0.sdc` and every flop, clock gate, macro and clock
  tree cell dont_touch, and `make signoff` runs A0's route, A0's ECO (now
  with buffers, `A0_ECO_MOVES=full`), A0's sign-off, B0's ECO and B0's
  sign-off with our checks, timing each step; neither has run end to end.
  B0 needs the buffered ECO above (1,143 nets over 90 ps).
- Hand-off views of A0 were written from variant a0v, A0's best database,
  which is not signed off (`make handoff FLOW_RESULTS=.../a0v
  HANDOFF_OUT=build/handoff/a0` and `make handoff-equiv
  HANDOFF_EQUIV=build/signoff/a0v`): GDS, LEF, Liberty for func and shift at
  SS and FF, netlists, SPEF, both SDCs, scan chains and the equivalence
  proofs (PASS), each naming the database, its md5 and the commit; none is
  committed. `make handoff-a0` reads variant a0 and has not run; B0 has no
  views.
- B0 candidates on variant a0v: 255 endpoints under 5 ps of hold slack at
  FF and 1,143 data nets over 90 ps at SS, on the flow's SPEF (run record "B0
  candidates"); on these SRAM write data paths the flow's SPEF reads hold
  more than 10 ps worse than sign-off's extraction.
- The size is nearly twice the planned 50,000 instances at the smallest
  tracker setting.
- The builder still balances the clock gates' tree against the register tree
  only at the root.
