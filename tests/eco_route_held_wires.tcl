# Test of flow/scripts/eco_route.tcl's held-wire check (FLW-1010): the
# detailed route is replaced by a step that destroys one held net's (detached) wire,
# and the script must stop with FLW-1010. It needs an ECO variant's
# eco_preroute.odb, so it is run by hand, not in CI:
#
#   FLOW_RESULTS=build/flow/results/asap7/thurso_rbu/VARIANT \
#     openroad -no_init -no_splash -exit tests/eco_route_held_wires.tcl
#
# It prints "[ERROR FLW-1010] ECO: 1 held nets came out of the route with
# another wire." and exits non-zero when the check works.
rename detailed_route real_detailed_route
proc detailed_route {args} {
  set wire [lindex [lindex $::held 0] 1]
  odb::dbWire_destroy $wire
  puts "detailed_route replaced: the held wire of [[lindex [lindex $::held 0] 0] getName] destroyed"
}
rename filler_placement real_filler_placement
proc filler_placement {args} {}
rename write_db real_write_db
proc write_db {args} { puts "write_db skipped" }
source flow/scripts/eco_route.tcl
