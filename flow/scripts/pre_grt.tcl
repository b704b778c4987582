# Before global route: transition repair on the placement estimate
# Setup repair after the tree took out buffers that repair_design had put on
# the copied clock gates' enables, which left them near 340 ps at SS. The
# flow's own repair after global route is skipped (about 40 minutes at this
# size), so the transitions are mended here, where it takes two.

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators

# The flow's later incremental routes leave out -allow_congestion and stop
# on the zero-capacity edges under the M9 straps (see flow.mk), so every
# global_route call of this stage keeps it.
if {[info commands ::thurso_global_route] eq ""} {
  rename ::global_route ::thurso_global_route
  proc ::global_route {args} {
    if {"-start_incremental" ni $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::thurso_global_route {*}$args]
  }
}
