# Before global route: transition repair on the placement estimate
# Setup repair after the tree took out buffers that repair_design had put on
# the copied clock gates' enables, which left them near 340 ps at SS. The
# flow's own repair after global route is skipped (about 40 minutes at this
# size), so the transitions are mended here, where it takes two.

# Cell padding of the flow's detailed placement (CELL_PAD_IN_SITES_DETAIL_PLACEMENT),
# which the flow sets only after this hook
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] && $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) ne ""} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators

# The flow's later incremental routes leave out -allow_congestion and stop
# on the zero-capacity edges under the M9 straps (see flow.mk), and an
# incremental route that ends in congestion drops the routes that parasitic
# estimation needs. Nothing changes between them in this stage (no repair,
# no power recovery, and ASAP7 has no antenna diodes), so they are skipped.
if {[info commands ::thurso_global_route] eq ""} {
  rename ::global_route ::thurso_global_route
  proc ::global_route {args} {
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
      utl::info FLW 991 "global_route $args skipped: nothing changed since the last route."
      return
    }
    uplevel 1 [list ::thurso_global_route {*}$args]
  }
}
