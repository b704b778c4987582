# Thurso-RBU

Thurso-RBU is the read-barrier and relocation unit of a server processor. It
sits beside an LLC slice, takes colored references from four cores when their
inline color check fails, looks each object up in a relocation-set bitmap and
a four-bank forwarding table, copies objects that nobody has moved yet over a
512-bit AXI4 master, and returns the healed reference. Control is a 32-bit
AHB-Lite port on its own clock. It is built in ASAP7 at 900 MHz with
OpenROAD-flow-scripts and our own floorplan, grid, scan and repair scripts.

The design is described in `doc/specification.rst`, its ports and registers
in `doc/interface.rst`, and the review findings in `doc/design_review.rst`.

## Targets and results

Figures will be filled in from the first placed run.

| target | specification | measured | run |
|---|---|---|---|
| main clock (SS, 5% OCV, 33 ps) | 1.111 ns | not yet run | |
| checks per cycle | 4.0 | not yet run | |
| forwarded hit latency | at most 8 cycles | not yet run | |
| copy lines per cycle, each way | at least 0.5 | not yet run | |
| utilization of the L at floorplan | 52% | not yet run | |

## Tools

The project needs the machine's tools: OpenROAD and OpenROAD-flow-scripts
with the ASAP7 platform, Yosys with read_slang, Verilator, KLayout, Python 3,
and `signoff`, the sign-off command, which judges everything the project
builds. Only a run that prints SIGNOFF PASS is signed off.

## Test command

    make ci

This runs the sign-off tool's function checks (`lock`, `design`, `bench`),
the flow through placement with its own checks, and `signoff run --early` on
the placed database. `.ci/run` calls it.

## Status

Nothing is signed off yet.
