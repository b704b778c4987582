# Placed timing of thurso_rbu at both corners, worst paths by unit.
# Environment: FLOW_RESULTS (the flow's results folder), TIMING_OUT (report),
# TIMING_DB (optional, in place of 3_place.odb).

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
if {[info exists ::env(TIMING_DB)]} {
  read_db $::env(TIMING_DB)
} else {
  read_db $results/3_place.odb
}
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set out [open $::env(TIMING_OUT) w]

proc unit_of {name} {
  if {[regexp {^([^./]+)[./]} $name -> unit]} {
    return $unit
  }
  return (top)
}

# Summary
foreach corner {slow fast} {
  puts $out "corner $corner: setup WNS [format %.1f [sta::worst_slack -max -corner $corner]] ps,\
 TNS [format %.1f [sta::total_negative_slack -max -corner $corner]] ps,\
 hold WNS [format %.1f [sta::worst_slack -min -corner $corner]] ps,\
 TNS [format %.1f [sta::total_negative_slack -min -corner $corner]] ps"
}

# Worst setup endpoints at the slow corner
puts $out "\nslack_ps  unit  startpoint  endpoint"
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 400 -endpoint_path_count 1 -sort_by_slack]
set by_pair [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "%8.1f  %-10s %s  ->  %s" $slack [unit_of $end] $start $end]
  set key "[unit_of $start] -> [unit_of $end]"
  if {![dict exists $by_pair $key] || $slack < [dict get $by_pair $key]} {
    dict set by_pair $key $slack
  }
}

puts $out "\nworst slack by unit pair (of the 400 worst endpoints)"
foreach entry [lsort -real -index 1 [lmap {key slack} $by_pair {list $key $slack}]] {
  puts $out [format "%8.1f  %s" [lindex $entry 1] [lindex $entry 0]]
}

puts $out "\nworst path"
close $out
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 >> $::env(TIMING_OUT)
report_checks -path_delay min -corner fast -digits 1 >> $::env(TIMING_OUT)
