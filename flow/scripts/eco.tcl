# Timing ECO on a routed database
# Environment: ECO_SOURCE (results folder of the routed variant, with
# 6_final.odb and the final report's 6_final.spef), FLOW_RESULTS (results
# folder of the ECO variant), ECO_HOLD_MARGIN (ps), ECO_SETUP_PASSES,
# ECO_ROUTE_END_ITERATION (the detailed router's last pass, counted from 0).
#
# One round: the routed design is timed on its extracted parasitics at SS
# and FF, fill is taken out, repair_design, repair_timing for setup and then
# hold add and resize cells, only new and resized cells are legalized (every
# other cell is locked), the wires of every net whose pins changed are
# destroyed, and those nets are routed again, globally and then in detail.
# Fill goes back in and the database is written as 6_1_fill.odb of the ECO
# variant, from which the flow's final report and GDS steps run.

set platform_dir /opt/orfs/flow/platforms/asap7
set source_dir $::env(ECO_SOURCE)
set results $::env(FLOW_RESULTS)
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
set setup_passes [expr {[info exists ::env(ECO_SETUP_PASSES)] ? $::env(ECO_SETUP_PASSES) : 10}]
set route_end [expr {[info exists ::env(ECO_ROUTE_END_ITERATION)] ? $::env(ECO_ROUTE_END_ITERATION) : 2}]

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
foreach needed [list $source_dir/6_final.odb $source_dir/6_final.spef] {
  if {![file exists $needed]} {
    utl::error FLW 990 "ECO input $needed is missing."
  }
}
read_db $source_dir/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
# Cell padding of the flow's detailed placement (CELL_PAD_IN_SITES_DETAIL_PLACEMENT),
# which a session of its own does not inherit
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] && $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) ne ""} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $source_dir/6_final.spef
}

# The same cell lists as the flow after the tree
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */SDF* */ICG* */DFFHQx4* */A*xp*_ASAP7* */HA*xp*_ASAP7*
  */I*xp*_ASAP7* */M*xp*_ASAP7* */N*xp*_ASAP7* */O*xp*_ASAP7* */X*xp*_ASAP7*}]

proc eco_report {file} {
  set out [open $file w]
  foreach corner {slow fast} {
    puts $out "corner $corner: setup WNS [format %.1f [sta::worst_slack -max -corner $corner]] ps,\
 TNS [format %.1f [sta::total_negative_slack -max -corner $corner]] ps,\
 hold WNS [format %.1f [sta::worst_slack -min -corner $corner]] ps,\
 TNS [format %.1f [sta::total_negative_slack -min -corner $corner]] ps"
  }
  close $out
  report_check_types -max_slew -max_capacitance -violators >> $file
}
eco_report $results/eco_before.rpt

# The placement before the round: master and origin of every cell
set block [ord::get_db_block]
array set before {}
# Fill cells are left out: the round takes them all out and puts fill back.
foreach inst [$block getInsts] {
  if {[string match {FILLER*} [[$inst getMaster] getName]] || [string match {DECAP*} [[$inst getMaster] getName]]} {
    continue
  }
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes $setup_passes
repair_timing -hold -hold_margin $hold_margin

# Legalize only what the round added or resized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets whose pins were added, resized or moved lose their wires
set changed_insts 0
set dirty [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed_insts
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set dirty [$net getName] $net
    }
  }
}
set removed 0
foreach name [array names before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
foreach net [dict values $dirty] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 991 "ECO: $changed_insts cells added, resized or moved, $removed removed, [dict size $dirty] nets to route again."

global_route -end_incremental -allow_congestion

# The detailed router can stop with DRT-1231 (a pin without an access point)
# on a net that the round did not touch, where an old wire blocks the pin.
# Those nets lose their wires too and the route runs again, at most twice.
set attempt 0
# The routing layers (M2 to M7) are those of the database's global route;
# this OpenROAD refuses the router's own layer options (DRT-0509).
while {[catch {detailed_route -output_drc $results/eco_route_drc.rpt \
                 -droute_end_iter $route_end -drc_report_iter_step 1 -verbose 1} message]} {
  incr attempt
  set blocked 0
  foreach {match inst_name pin_name} [regexp -all -inline {No access point for (\S+)/([^/\s(]+)} $message] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr blocked
  }
  if {$attempt > 2 || $blocked == 0} {
    utl::error FLW 992 "ECO: detailed route failed and no blocked pin could be freed: $message"
  }
  utl::warn FLW 993 "ECO: detailed route stopped on $blocked pins without access; their nets lose their wires and the route runs again."
}

# The flow's fill list: fillers and decaps in each Vt, the first Vt first
set fill_cells {}
foreach tag {L SL R} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fill_cells
global_connect
check_placement

write_db $results/6_1_fill.odb
