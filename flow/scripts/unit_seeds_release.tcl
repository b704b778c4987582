# After global placement (POST_GLOBAL_PLACE_TCL): free the seeds that
# unit_seeds.tcl held FIRM, then stitch the scan chains as before.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 995 "Unit seeds: $released instances released."
source [file join [file dirname [info script]] scan_stitch.tcl]
