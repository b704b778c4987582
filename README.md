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

![Routed layout of the frozen RTL from the release run (variant base, before its ECO; `make placed-image IMAGE_STAGE=6_final`): bitmap SRAMs along the north edge, table SRAMs along the south, the two line buffers 2.16 um apart east of the inner corner, the notch left to the LLC tag array; blue logic, orange flops; the route's 3 markers are not drawn](runs/flow-release-replay.png)

The design is described in the Thurso-RBU specification, its ports and
registers in the interface document, the signals between its units in the
unit signals document, the review findings in the design review, the
protocol models in the models document, the test plan in the verification
document and the hand-off views and both revisions in the integration
notes, all in `doc/`. Run records are in `runs/`, with their table
`runs/runs.csv`.

## Targets and results

Neither revision is signed off. The RTL is frozen at commit 0ff5726 (see
the specification's RTL freeze section), whose port keeps a replayed
check's acceptance decisions (the specification, Lookup). Every layout
figure in the table and the list below comes from databases of the RTL
before that change (commit
37c9a09), which differs from it only in that port's lookup stage (four
flops and their logic): the A0 figures from the whole sign-off run on
variant a0n, and the run records name every other variant's figures.
Those databases were in a build cache that a later working session found
empty; their figures stand as their runs recorded them. A0 of the frozen
RTL is being built by `make signoff` from a clean clone; Status gives
its figures so far (run record "Release run of the repaired RTL"), and no
figure of the table comes from it yet. The scripts that made a0n, with the resize list
`eco/a0_resize.txt` that its marker route read, run at commit 2d84103;
they are not part of the build or CI.

- [a0n] `signoff run signoff/thurso_rbu.toml -D variant=a0n -j 8 --out
  build/signoff/a0n`, with the scripts of commit 2d84103 and the pending
  list of commit 743ea83 with its routing, lvs and drc rows changed:
  SIGNOFF FAIL with 26 checks passed; failed: drc (12 corner-to-corner
  markers in its sampled windows, which had no pending row then); open:
  routing (23 markers) and electrical (48 pins over 120 ps at SS). Slack
  and lvs pass. It was not run with `--record`. A run with `--record`
  and the pending list of commit a1d2ac2 was started on a0n but had not
  finished at the stop (drc, mutants and the RTL checks had not reported)
  and was stopped, so `runs/signoff.csv` is still the record of variant
  a0s (below). Variant a0n is variant t3 (d50's
  placement with the clock tree built again by the tree steps, routed to
  the router's pass 5: 5 markers), its Vt-swap ECO (variant a0t) and a
  marker route of the 5 marker nets and the nets of 16 resized cells
  (run record "Detailed route of variant t3");
- [a0t] the whole sign-off run on a0t, before the marker route: SIGNOFF
  FAIL with 24 passed (5 routing markers, 1 short, hold -0.69 ps at FF on
  one endpoint, 65 pins over 120 ps);
- [a0s] the recorded run (`--record`, commit cad0a5c) on A0's previous
  best database, d50's route and its Vt-swap ECOs: SIGNOFF OPEN with 24
  checks passed; open: routing (121 markers), drc (10 markers in 5
  rules), lvs (11 shorts) and electrical (57 pins over 120 ps at SS).

Our own layout figures [lc] are from `make layout-checks` on variant a0n,
the scan shift figures from `make scan-sim` on a0n. Bench, coverage and
mutant figures [fn] come from the sign-off tool's function checks on the
frozen RTL and its bench (`TRACKER_ENTRIES` = 8; `make ci-function` on
commit 48deea1: lock, design, bench with its eleven runs, coverage and
mutants pass). B0 figures [b0n] are from revision
B0's ECO of a0n (`make b0 A0_VARIANT=a0n B0_VARIANT=b0n`) and its
sign-off run (`signoff run signoff/thurso_rbu_b0.toml -D variant=b0n -D
a0=a0n`), which was killed for memory before it ended, described under
Status.

| target | specification | A0 measured (run) | B0 | state |
|---|---|---|---|---|
| main clock at SS, 5% OCV, 33 ps uncertainty | 1.111 ns | setup +3.1 ps [a0n] (+12.8 ps before the marker route [a0t]) | met at SS (slack check) [b0n] | estimates, met on A0 (sign-off slack check) |
| hold at FF and SS, uncertainty 5 ps (B0: 10 ps) | met | +1.0 ps at FF [a0n]; -0.69 ps on one endpoint before the marker route [a0t] | -3.98 ps at FF on 94 endpoints, -0.31 ps at TT on one [b0n] | estimates, met on A0 |
| shift mode timing | met | setup +15.3 ps at SS, hold +1.0 ps at FF [a0n] | hold -3.98 ps at FF [b0n] | estimates, met on A0 |
| hold cells | under 8% of cell area | 2.67% (4,457 cells) [lc] | the same cells as A0 | met on A0 |
| clock transition at SS | 60 ps | no clock pin over it: register clock pins worst 27.1 ps, clock gate clock pins 38.7 ps, SRAMs 38.5 ps, tree buffer inputs 57.4 ps [lc]; 109 tree buffer inputs were over on a0s's tree (worst 148.9 ps); sign-off's clocks check (TT, register pins) passed [a0n] | same tree as A0 | met by our layout check; sign-off's clocks check does not read it ('tool:' row) |
| data transition at SS (B0: 90 ps) | 120 ps | 48 pins over, worst 228.0 ps, all on 5 long data nets [a0n] (65 [a0t], 57 [a0s]) | 2,595 pins over 90 ps at SS, worst 228.0 ps [b0n] | open |
| SLVT share | at most 25% of cells | 0.40% [lc] | more cells to SLVT (1,191 swaps in all) [b0n] | met |
| B0 changed cells | under 4% of A0's cells | - | 1,191 cells swapped to another flavor, 1.05% of 113,279 [b0n] | met |
| checks per cycle | 4.0 | 4.0 [fn] | same RTL | met in the bench |
| forwarded hit latency | at most 8 cycles | 8 [fn] | same RTL | met in the bench |
| copy read and write lines per cycle, LLC returning each read burst whole | at least 0.5 each | 0.848 and 0.754 [fn] | same RTL | met in the bench |
| copy read and write lines per cycle, R beats of different IDs interleaved | at least 0.5 each | 0.397 and 0.353, in a run of the Performance workload outside the bench (the specification, Performance) | same RTL | missed (pending row) |
| coverage | 90% of lines and branches | 100% and 100% (1,376 lines, 519 branches) [fn] | same RTL | met |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 [fn] | same RTL | met; the two survivors are explained in the test plan |
| utilization of the L at floorplan | 52% | 52.0% | same outline | met |
| outline | L, notch W/3 by 0.4 H | six-point die, 63,336 um2 against the goal of 63,473 [d50] | same outline | met through GDS |
| layers | M1 to M7 signal, M8 and M9 power | signal and clock on M1 to M7, supply on M1 to M9 [lc]; 23 routing markers (sign-off), no LVS short, 12 DRC markers in 2 corner-to-corner rules [a0n] (121, 11 and 10 in 5 rules on a0s) | the same wires as A0 | open |
| static IR drop | 3% per rail | 2.14% on VDD [a0n]; 1.34% on VSS [a0s] | same grid | met |
| scan chains | 16 chains shift | SCAN SHIFT PASS, 16 chains, 18,205 flops [lc] | not run on b0n; SCAN SHIFT PASS on b0, B0's earlier database | met on A0 |
| size | about 50,000 instances | 91,406 synthesized cells, 113,279 standard cells placed [a0n] | the same cells | open: see the specification's Sizing section |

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
variant: buffers and sizing, then a detailed route of the changed nets alone; `ECO_MOVES=vt` swaps Vt flavors only and keeps the route; `ECO_SLEW_MODE=targeted` works only on the pins over their transition limit), `make route-more` (further router passes on a routed variant, every wire kept; see its run record), `make marker-route` (the nets of a route's last markers, and of cells listed for resizing, routed again with every other net held), `make b0` (revision B0's ECO of A0), `make unit-spread` (where each unit's registers were
placed), `make density-map` (cell utilization and pin density in bins,
and the router's markers beside them), `make signoff` (A0 from the RTL to GDS and its ECO, B0's ECO, both sign-off runs,
our layout and scan checks and both revisions' hand-off views, timed by step), `make layout-checks` (our SLVT, hold cell, clock transition, layer and
B0 candidate checks), `make scan-sim` (the scan shift simulation through
every chain), `make handoff`, `make handoff-a0`, `make handoff-b0` (GDS, LEF, Liberty, netlists, SPEF, SDC, scan chains and the equivalence proofs)
and `make bumps` (the bump feed points for the drop analysis).

## Status

Closed: the specification, interface and review table; both protocol
models; the reference model, RTL and testbench, with every bench run passing
from zeros, all ones and random starts, coverage of every line and branch,
and the throughput and latency goals met (the copy rate only for an LLC that
returns each read burst whole); RTL freeze; the constraints; the
flow through every stage to GDS on the L-shaped die; a detailed route that
converges (variant t3: 35,661, 6,044, 4,743, 172, 9 and 5 violations after
the router's passes 0 to 5, in 2 h 40 min at up to 46.9 GB on 14
threads); in the whole sign-off run on A0's best database [a0n]: the
function, logic (crossings, structure, equivalence, RTL), placement,
macro, grid, static drop, power, parasitics, corners, slack (setup and
hold in both modes at every corner), lvs, clocks (as far as the command
reads them), constraint and goal checks, and gate-level simulation on the
synthesized and final netlists; our layout checks' SLVT share, hold cell
area, clock transition at every register, clock gate, SRAM and tree
buffer clock pin, and routing layers [lc], and the scan shift simulation
of all 16 chains on a0n (and on b0, B0's earlier database); the own check of revision
B0's constraints (review item R6: `scripts/check_b0_sdc.py`, in `make ci`,
seen to fail on A0's constraints); the own check that an ECO keeps every
flop, latch, clock gate and macro in place (`scripts/check_frozen_cells.py`,
with a test that moves and resizes cells); bump feed points.

Open, so nothing is signed off. Each miss stands in `signoff/pending` with
its figure:

- Routing and DRC [a0n]: 23 routing markers and 12 DRC markers in 2 rules
  (M2.S.6 and M3.S.6, corner-to-corner spacing). t3's route left 5
  markers: three M3 markers against VSS on the grid's via stack column,
  one M2 marker of `axi_wdata[79]` against the notch's blockage, and one
  M4 marker between the pin `rd_out[0]` of `u_copy.u_line_low.u_macro` and
  the obstruction of `u_copy.u_line_high.u_macro`, which the floorplan
  abuts with that pin 48 nm above the shared edge, so no route clears it
  (the floorplan has had a 2.16 um gap between them since commit 4c08e15). `make
  marker-route` routed the marker nets and the nets of 16 resized cells
  again with every other net held as a special net (variant a0n): the
  router read 2 markers at its end and the two shorts went, but sign-off
  reads 21 corner spacing markers where the new wires turn beside held
  nets, which the router does not check against special wires, and the
  notch marker moved to `axi_wdata[65]`, whose net was rerouted. Leaving the
  nets near the marker nets regular instead (variant a0m) kept 656
  markers between unchanged nets and was stopped (run record "Detailed
  route of variant t3").
- Transitions [a0n]: 48 pins over 120 ps at SS, worst 228.0 ps, all on five
  long data nets (72 to 173 um) whose drivers were sized up; their far
  loads see the wire's own delay, so they need a buffer partway along and
  a route of the split nets. No clock tree pin is over 120 ps any more
  (15 on a0s).
- Clock transition: closed by our layout check [lc] (no clock pin over 60
  ps at SS, worst 57.4 ps). The sign-off command does not see this: its
  clocks check reads register clock pins at TT, and its electrical check
  lists the tree's buffer inputs against the data limit though the SDC
  sets `-clock_path 60`. That item stands in `signoff/pending` with a
  reason starting 'tool:' (tried again with signoff 1.6d), and our layout
  check stands in for it.
- Timing on A0 [a0n] is an estimate: the sign-off slack check passes in both
  modes at every corner (setup +3.1 ps at SS), but the SRAM macros have
  typical views only, timed at SS and FF with the 10% derate of our
  constraints. B0's setup and hold figures rest on the same views.
- The route's memory peak is 46.9 GB of the machine's 48.3 for a whole
  route on 14 threads (variant t3), and 46.5 GB on 12 (the release run's
  route): fewer threads did not lower it, so a route runs alone; the
  marker route of 32 nets peaked at 17.2 GB.
- Revision B0 [b0n]: built as Vt swaps of a0n (`make b0 A0_VARIANT=a0n
  B0_VARIANT=b0n`): 1,191 cells to other flavors (1.05% of A0's cells,
  against the 4% goal), no wire changed; our frozen cell check passes;
  scan shift was not run on it. Sign-off (`signoff run signoff/thurso_rbu_b0.toml
  -D variant=b0n -D a0=a0n`) was killed for memory by the kernel beside
  A0's recorded run and the hand-off views, before routing, drc, mutants
  and the RTL and goal checks reported. From the checks that had: setup passes; hold at FF with
  10 ps of uncertainty -3.98 ps on 94 endpoints and -0.31 ps at TT on one;
  2,595 pins over 90 ps at SS. Both need delay cells or buffers, and so a
  route of the changed nets, which the held route cannot yet give cleanly
  (above). `runs/signoff.csv` holds B0's earlier recorded run (variant b0
  on a0s, commit fd7b37f).
- Hand-off views of both revisions, from their best databases, which are
  not signed off: A0 from variant a0n (`make handoff-a0 A0_VARIANT=a0n
  A0_SIGNOFF_OUT=build/signoff/a0n`, scripts of commit ac447ca) and B0
  from variant b0n (`make handoff-b0 B0_VARIANT=b0n
  B0_SIGNOFF_OUT=build/signoff/b0n`): GDS, LEF, Liberty for func and shift
  at SS and FF (each in a session of its own, with no driving cell on the
  inputs), netlists, SPEF, both SDCs, scan chains and the equivalence
  proofs (A0: PASS, 64 registers only in the RTL). Each view names its
  database, the database's md5 and the commit of the scripts; none is
  committed. The B0 views were written, but the copy of its equivalence
  proof stopped (`make handoff-equiv`), since b0n's sign-off run wrote no
  report.
- The size is nearly twice the planned 50,000 instances at the smallest
  tracker setting.
- `make signoff` from a clean checkout, of the RTL before the replay
  repair: a fresh clone of commit 4c08e15 (line buffer macros 2.16 um
  apart, 12 route threads) reached a routed database with 24 router
  markers after pass 5 in 3 h 46.6 min (none at the line buffers; 19 in one
  band at x = 92 to 97 um: the grid's via stack column at x = 95.2 um and
  two word clock gates' nets) and the flow's own timing of setup -12.7 ps
  and hold -5.8 ps; the working session ended during its Vt ECO, and its
  databases were lost with the cache (run record "Release run of make
  signoff from a clean checkout").
- `make signoff` of the frozen RTL: started in a fresh clone of commit
  0ff5726 with `SIGNOFF_CORES=14` (run record "Release run of the repaired
  RTL"). Synthesis and placement 33.2 min (91,660 cells), clock tree 13.2
  min, global route 17.4 min with no overflow, its repair 6.4 min (setup
  -9.27 ps, hold +5.00 ps on the global route's parasitics), detailed
  route 3 h 2.6 min on 14 threads (peak 45.9 GB) with 33,562, 5,420,
  4,084, 139, 7 and 3 violations after passes 0 to 5: one recheck marker
  and two spacing markers against VSS on the grid's via stack column at x
  = 95.3 um, none at the line buffers or the notch. Fill, the final
  report and GDS 13.1 min; A0's Vt ECO 28.2 min (setup from -20.2 to +9.3
  ps on sign-off's extraction, 144 swaps, 57 pins still over 120 ps); the
  marker route of the 3 nets 16.6 min (router 0 at its end). Sign-off's
  layout checks on the route before the ECO (`--only
  routing,drc,lvs,antenna -D variant=base`): lvs passes with no short, drc
  has no marker in its sampled windows, and routing reads one marker (M3
  spacing against VSS on the via stack column). A0's sign-off run was
  running when these figures landed: size, placement, structure, design,
  grid, crossings, equivalence with the frozen RTL, coverage, lvs and
  bench (the clone's ten runs, before the replay run) had passed, and
  slack, routing, drc, electrical and the rest had not reported; B0's ECO and sign-off, our checks and
  the hand-off views had not run. `signoff run --release` has not been
  run.
- The router does not check corner spacing between its new wires and
  held nets, whether held as special wires or as obstructions: shown on
  the flow's small example block, where leaving the near nets regular gave
  no new corner marker (run record "Corner spacing against held nets, on
  a small block"). That is the cause of a0n's 21 corner markers, and an
  incremental route with the near nets regular, judged by sign-off's
  routing check rather than by the router's count, is the next try for
  A0's long nets and B0's hold cells.
- Next: the release run's own steps on the frozen RTL's route (A0's Vt
  ECO, the marker route of its 3 markers, sign-off of A0, B0's ECO and
  sign-off with its equivalence against the frozen RTL, our checks and the
  hand-off views), then the long nets and B0's hold cells by an
  incremental route as above.
