# Repair on the global route's parasitics
# Environment: FLOW_RESULTS, THREADS
#
# Long nets that the placement estimate took as straight come out of global
# route two to four times longer, around the south SRAM row, and missed setup
# by up to 1 ns at SS. The flow's own repair after global route is replaced
# by this stage, which works from the saved route, so the route is not run
# again before it.

set platform_dir /opt/orfs/flow/platforms/asap7
set results $::env(FLOW_RESULTS)

define_corners slow fast
foreach corner {slow fast} process {SS FF} {
  foreach flavor {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $flavor $process]
    }
  }
  foreach macro {fakeram_256x128 fakeram7_64x256} {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
}
read_db $results/5_1_grt.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl

# The same cell lists as the flow after the tree: no fractional drives but
# the HB delay cells, no scan or gate cells, LVT tree buffers left alone
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */SDF* */ICG* */DFFHQx4* */A*xp*_ASAP7* */HA*xp*_ASAP7*
  */I*xp*_ASAP7* */M*xp*_ASAP7* */N*xp*_ASAP7* */O*xp*_ASAP7* */X*xp*_ASAP7*}]

# Cell padding of the flow's detailed placement (CELL_PAD_IN_SITES_DETAIL_PLACEMENT),
# which a session of its own does not inherit
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] && $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) ne ""} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}

if {![grt::have_routes]} {
  utl::error FLW 995 "5_1_grt.odb holds no global route."
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators > $results/grt_repair_before.rpt

# Transitions are repaired to 10% under their limits first: on the extracted
# route of variant pad, 805 pins were over 120 ps at SS (up to 240 ps),
# against 75 on this estimate. Setup repair then resizes and takes out
# buffers, which leaves pins over the limit again (62 on variant mesh, the
# residue register's copied clock gates the worst at 168 ps), so a second
# round repairs transitions at the limit and setup and hold after it. On
# variant mesh this gave setup +2.1 ps, hold +4.8 ps and 18 pins over, where
# one round without the margin gave -3.9 ps, +5.0 ps and 22 pins, and one
# with the margin repair last gave -49.4 ps (run record "Power mesh").
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 5
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_check_types -max_slew -max_capacitance -violators > $results/grt_repair_after.rpt
write_db $results/5_1_grt_repaired.odb
