# Seeds for the crossbar and the table banks (PRE_GLOBAL_PLACE_TCL)
#
# The placer put the crossbar and all four banks east of the table row,
# beside the register port and the tracker, so that every request crossed
# the row of table macros three to five times (run record "Detailed route of
# variant grt2"). The specification's floorplan keeps the crossbar west of
# centre. Before global placement, the registers and clock gates of each
# bank are set on a grid in a box north of the bank's own table macro, and
# those of the crossbar in a band above them, all FIRM, so that the placer
# draws their logic there. unit_seeds_release.tcl frees them after global
# placement, and detailed placement legalizes them.
# Environment: THURSO_SEED_BOX_Y = "y1 y2" of the banks' boxes, in um.

# Hooks are sourced inside a procedure, so the procedure below reads the
# units from the global namespace.
set block [ord::get_db_block]
set ::thurso_dbu [$block getDbUnitsPerMicron]
set ::thurso_row [expr {round(0.27 * $::thurso_dbu)}]
set dbu $::thurso_dbu
lassign $::env(THURSO_SEED_BOX_Y) bank_y1 bank_y2

# The banks' boxes lie over their table macros, bank by bank from west to
# east as the macros stand.
proc seed_box {insts x1 y1 x2 y2} {
  set dbu $::thurso_dbu
  set row $::thurso_row
  set count [llength $insts]
  set pitch_x [expr {round(1.6 * $dbu)}]
  set columns [expr {max(1, int(($x2 - $x1) * $dbu / $pitch_x))}]
  set rows [expr {int(ceil(double($count) / $columns))}]
  set pitch_y [expr {max(2, int(($y2 - $y1) * $dbu / $rows / $row)) * $row}]
  set base_x [expr {round($x1 * $dbu)}]
  set base_y [expr {round($y1 * $dbu / $row) * $row}]
  set i 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] {
    $inst setLocation [expr {$base_x + ($i % $columns) * $pitch_x}] [expr {$base_y + ($i / $columns) * $pitch_y}]
    $inst setPlacementStatus FIRM
    incr i
  }
  return $count
}

set macros {}
foreach bank {0 1 2 3} {
  set macro [$block findInst u_bank$bank.u_table.u_macro]
  if {$macro eq "NULL"} {
    utl::error FLW 993 "Unit seeds: u_bank$bank.u_table.u_macro is missing."
  }
  lappend macros $bank [$macro getBBox]
}
set total 0
foreach {bank box} $macros {
  set insts {}
  foreach inst [$block getInsts] {
    if {[string match u_bank$bank.* [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend insts $inst
    }
  }
  set x1 [expr {double([$box xMin]) / $dbu}]
  set x2 [expr {double([$box xMax]) / $dbu}]
  incr total [seed_box $insts $x1 $bank_y1 $x2 $bank_y2]
}
set xbar {}
foreach inst [$block getInsts] {
  if {[string match u_xbar.* [$inst getName]]} {
    lappend xbar $inst
  }
}
set west [expr {double([[dict get $macros 0] xMin]) / $dbu}]
set east [expr {double([[dict get $macros 3] xMax]) / $dbu}]
incr total [seed_box $xbar $west $bank_y2 $east [expr {$bank_y2 + 4.0}]]
utl::info FLW 994 "Unit seeds: $total registers and clock gates of u_xbar and u_bank0 to u_bank3 held FIRM."
