# Extracted parasitics of a routed thurso_rbu database
# Environment: HANDOFF_DB, HANDOFF_SPEF, FLOW_HOME.

source scripts/handoff_common.tcl
set block [read_database]

# A placement estimate is no SPEF, so an unrouted database stops here.
lassign [connected_nets $block] nets unrouted
if {$unrouted > 0} {
  error "$unrouted nets of $::env(HANDOFF_DB) are not routed: a SPEF needs the routed database (6_final)"
}

# ASAP7 has one set of extraction rules, so this one SPEF serves SS and FF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)

# Every routed net is in the file
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
set handle [open $::env(HANDOFF_SPEF) r]
set written 0
while {[gets $handle line] >= 0} {
  if {[string match {\*D_NET *} $line]} {
    incr written
  }
}
close $handle
puts "SPEF: $written nets of $routed routed nets"
if {$written < $routed} {
  error "the SPEF holds $written nets, but $routed nets are routed"
}
