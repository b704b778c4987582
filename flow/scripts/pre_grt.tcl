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

# Global-route capacity by layer. With the platform's flat reduction of
# 0.25, the repaired global route of variant pdn2 used 41.6% of M2 and
# 44.7% of M3 but 7.2% of M7, and the detailed router left most of its
# markers on M2 (end-of-line keep-outs beside the cells' pins) and M3
# (shorts). M2 and M3 keep more of their tracks free for pin access and the
# router's detours, and the upper layers give more. The adjustment is set
# here, after placement, so that routability-driven placement still reads
# the platform's figure.
foreach {layer adjustment} {M2 0.5 M3 0.4 M4 0.25 M5 0.25 M6 0.1 M7 0.1} {
  set_global_routing_layer_adjustment $layer $adjustment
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
