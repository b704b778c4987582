# Where each unit's registers lie: count and the 10th, 50th and 90th
# percentiles of their x and y, in um. Registers are the scan flops (every
# flop is one); the unit is the first part of the flop's hierarchical name.
# Environment: FLOW_RESULTS, SPREAD_STAGE, SPREAD_OUT.

read_db $::env(FLOW_RESULTS)/$::env(SPREAD_STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array set xs {}
array set ys {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set unit [lindex [split [$inst getName] .] 0]
  if {![string match u_* $unit]} {
    set unit other
  }
  lassign [$inst getLocation] x y
  lappend xs($unit) [expr {double($x) / $dbu}]
  lappend ys($unit) [expr {double($y) / $dbu}]
}
if {[array size xs] == 0} {
  utl::error FLW 992 "No scan flops in $::env(SPREAD_STAGE).odb."
}
proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int(([llength $sorted] - 1) * $fraction)}]]
}
set out [open $::env(SPREAD_OUT) w]
puts $out [format "%-18s %6s   %-22s   %-22s" unit flops "x 10% 50% 90%" "y 10% 50% 90%"]
foreach unit [lsort [array names xs]] {
  puts $out [format "%-18s %6d   %6.1f %6.1f %6.1f     %6.1f %6.1f %6.1f" $unit [llength $xs($unit)] \
    [percentile $xs($unit) 0.1] [percentile $xs($unit) 0.5] [percentile $xs($unit) 0.9] \
    [percentile $ys($unit) 0.1] [percentile $ys($unit) 0.5] [percentile $ys($unit) 0.9]]
}
close $out
