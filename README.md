# Thurso-RBU

Thurso-RBU is the read-barrier and relocation unit of a server processor. It
sits beside an LLC slice, takes colored references from four cores when their
inline color check fails, looks each object up in a relocation-set bitmap and
a four-bank forwarding table, copies objects that nobody has moved yet over a
512-bit AXI4 master, and returns the healed reference. Control is a 32-bit
AHB-Lite port on its own clock. It is built flat in ASAP7 at 900 MHz with
OpenROAD-flow-scripts and our own floorplan, grid, scan and repair scripts.

![Placed layout: bitmaps along the north edge, table banks along the south, line buffers east of the inner corner, the notch left to the LLC tag array](runs/flow-placed.png)

The design is described in `doc/specification.rst`, its ports and registers
in `doc/interface.rst`, the signals between its units in `doc/units.rst`,
the review findings in `doc/design_review.rst`, the protocol models in
`doc/models.rst` and the test plan in `doc/verification.rst`.

## Targets and results

Timing figures come from run `timing-closure-2` (commit b676913, see
`runs/timing-closure.rst` and `runs/runs.csv`), after detailed placement and
its setup repair, with ideal clocks; nothing is routed yet. Size and
utilization come from run `flow-first-placement` (commit c4edd91). Bench
figures come from the sign-off tool's bench check at commit 706fa7a and
later (`TRACKER_ENTRIES` = 8); the mutant figures from its mutants check at
commit ac038f1.

| target | specification | measured | state |
|---|---|---|---|
| main clock at SS, 5% OCV, 33 ps uncertainty | 1.111 ns | setup WNS -1.3 ps after placement (-128 ps before repair) | within 5% of the period; not signed off |
| hold at FF, 5 ps uncertainty | met | -11.4 ps with ideal clocks | open: hold repair comes with the clock tree |
| checks per cycle | 4.0 | 4.0 | met in the bench |
| forwarded hit latency | at most 8 cycles | 8 | met in the bench |
| copy read lines per cycle | at least 0.5 | 0.848 | met in the bench |
| copy write lines per cycle | at least 0.5 | 0.754 | met in the bench |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | met; the two survivors are explained in the test plan |
| utilization of the L at floorplan | 52% | 52.0% | met |
| outline | L, notch W/3 by 0.4 H | six-point die, 256.55 x 246.24 um box | carried through placement |
| size | about 50,000 instances | 91,368 synthesized cells, 98,376 placed | open: see the specification's Sizing section |
| SLVT share | at most 25% of cells | 0.2% after placement | met so far |
| data and clock transition, IR drop, hold buffers | 120 ps, 60 ps, 3%, under 8% | not yet measured | need the clock tree and routing |

## Tools

The project needs the machine's tools: OpenROAD and OpenROAD-flow-scripts
with the ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout, Python 3, rumur (for `make model`, outside CI), and `signoff`, the
sign-off command, which judges everything the project builds. Only a run
that prints SIGNOFF PASS is signed off.

## Test command

    make ci

This runs the sign-off tool's function checks (`lock`, `design`, `bench`,
`mutants`), our four-state reset check with its planted fault, the flow from
a clean build through placement with the tools' own checks, `signoff run
--early` on the placed database, and our floorplan and scan check.
`.ci/run` calls it. Other targets: `make model` (the Murphi models), `make
sim` (bench only), `make synth`, `make floorplan`, `make place`.

## Status

Closed: the specification, interface and review table; both protocol
models; the reference model, RTL and testbench, with every bench run passing
and the throughput and latency goals met; the constraints; the flow through
placement on the L-shaped die, with placed setup timing at SS within 5% of the
period.

Open: the clock tree, routing, GDS and the complete sign-off run in both
modes, so nothing is signed off yet. A first clock tree trial
(`runs/flow-cts-trial.rst`) built a tree with 322 ps of skew, because the
builder gives the 215 clock gates their own trees, and global route stopped on
congestion that the unbuffered `scan_en` net (18,159 pins) most likely
causes; hold at FF; the size, which is nearly
twice the planned 50,000 instances at the smallest tracker setting; RTL
freeze. Each open item of a sign-off run will stand in `signoff/pending`.
