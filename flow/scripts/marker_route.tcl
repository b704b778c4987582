# Input of make marker-route: the routed database of variant MARKER_SOURCE
# (its 6_final.odb) without its fill, in which the signal nets named in the
# detailed router's marker report (MARKER_REPORT, the route's last
# 5_route_drc.rpt) lose their wires and keep their global-route guides. It
# is written as eco_preroute.odb of FLOW_RESULTS; flow/scripts/eco_route.tcl
# then routes those nets again, with the nets near them left regular (their
# wires the router's initial routing, which it may move) and every other net
# held as it is, and puts fill back in. No cell changes.
set source_db $::env(MARKER_SOURCE)/6_final.odb
set report $::env(MARKER_REPORT)
foreach file [list $source_db $report] {
  if {![file exists $file]} {
    utl::error FLW 1034 "marker-route: $file is missing."
  }
}
read_db $source_db
set block [ord::get_db_block]
remove_fillers

# Signal nets named as a marker's source (supplies and obstructions are not
# routed again)
set names [dict create]
set markers 0
set f [open $report]
foreach line [split [read $f] "\n"] {
  if {[regexp {^\s*violation type:} $line]} {
    incr markers
  }
  if {[regexp {^\s*srcs:(.*)$} $line -> srcs]} {
    foreach src $srcs {
      if {[regexp {^net:(.+)$} $src -> name] && $name ni {VDD VSS}} {
        dict set names $name 1
      }
    }
  }
}
close $f
if {$markers == 0} {
  utl::error FLW 1035 "marker-route: $report lists no marker."
}
set freed 0
foreach name [dict keys $names] {
  # as the report writes it, then with its brackets escaped or not
  set net "NULL"
  foreach try [list $name [regsub -all {\\?([][])} $name {\\\1}] [regsub -all {\\([][])} $name {\1}]] {
    set net [$block findNet $try]
    if {$net ne "NULL"} {
      break
    }
  }
  if {$net eq "NULL"} {
    utl::error FLW 1036 "marker-route: net $name of $report is not in $source_db."
  }
  if {[llength [$net getGuides]] == 0} {
    utl::error FLW 1037 "marker-route: net [$net getName] has no global-route guide."
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    utl::error FLW 1038 "marker-route: net [$net getName] has no wire."
  }
  odb::dbWire_destroy $wire
  incr freed
  utl::info FLW 1039 "marker-route: net [$net getName] loses its wire ([llength [$net getGuides]] guides kept)."
}
if {$freed == 0} {
  utl::error FLW 1040 "marker-route: no signal net among the $markers markers of $report."
}
utl::info FLW 1041 "marker-route: $freed signal nets of $markers markers lose their wires."
write_db $::env(FLOW_RESULTS)/eco_preroute.odb
