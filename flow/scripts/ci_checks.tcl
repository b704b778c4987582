# Checks on the placed design for CI, from the tools' own reports.
# Environment: FLOW_RESULTS (the flow's results folder), SDC_MODE (func or
# shift), CHECK_SDC (optional, in place of constraints/MODE.sdc). Any failure
# ends the session with exit status 1.

set platform_dir /opt/orfs/flow/platforms/asap7
set results $::env(FLOW_RESULTS)
set mode $::env(SDC_MODE)
set failures {}

proc fail {message} {
  global failures
  puts "CI-CHECK FAIL: $message"
  lappend failures $message
}

# Libraries at both corners, then the placed database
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
read_db $results/3_place.odb
source $platform_dir/setRC.tcl

# Constraints: a warning while reading them (a name that matches nothing)
# counts as an error.
set ::sdc_warnings {}
rename ::sta::sta_warn ::sta::sta_warn_reported
proc ::sta::sta_warn {id message} {
  lappend ::sdc_warnings "STA-$id $message"
  ::sta::sta_warn_reported $id $message
}
set sdc constraints/$mode.sdc
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
read_sdc $sdc
rename ::sta::sta_warn {}
rename ::sta::sta_warn_reported ::sta::sta_warn
foreach warning $::sdc_warnings {
  fail "$sdc: $warning"
}

# Every endpoint constrained, every register clocked, no loops. In shift
# mode scan_en holds every clock gate's test enable at 1, and OpenSTA then
# passes no clock edge through the gate, so gated registers read as
# unclocked there. Shift mode is therefore checked for its names only.
if {$mode eq "func"} {
  estimate_parasitics -placement
  set report $::env(FLOW_RESULTS)/check_setup_$mode.txt
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
    -loops -generated_clocks -no_input_delay -no_output_delay > $report
  set text [string trim [read [set file [open $report]]]]
  close $file
  if {$text ne ""} {
    fail "check_setup reports problems in mode $mode, see $report"
  }
}

if {$mode eq "func"} {
  # Legal placement, macros included
  set block [ord::get_db_block]
  set violations [check_placement -verbose]
  if {$violations ne "" && $violations != 0} {
    fail "check_placement: $violations violations"
  }

  # Macros: fixed, inside the core and apart from each other
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      fail "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro [$inst getName] lies outside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail "macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }

  # Supplies: every supply pin reaches the grid
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail "check_power_grid $net: $message"
    }
  }
}

if {[llength $failures] > 0} {
  puts "CI-CHECK: [llength $failures] failures in mode $mode"
  exit 1
}
puts "CI-CHECK: mode $mode clean"
