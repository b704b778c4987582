# M8 mesh of thurso_rbu, after pdngen (POST_PDN_TCL)
#
# The bumps stand 50 um apart for each rail, and M9 runs north to south, so
# the current of a macro that no bump column crosses has to travel east or
# west on M8. With M8 only in the power channels (every 45.36 um, and cut at
# the macros), the table SRAMs of banks 0 and 2 fed their 5.6 mW through
# the M9 strap over them to the channel above the macro row, and the static
# drop reached 24.9% on VDD (run record "Padded placement and the first
# routed database").
#
# Each strap here is 0.3 um wide and lies on a rail of its own net: VSS on
# the rail at 1.08 um and every 2.16 um above it, VDD on the rail 0.81 um
# above each. A rail of the other net stands 0.27 um away, so the pads of
# its via stacks keep 0.09 um from the strap, and no rail loses a stack.
# Over the rows a strap reaches M9 through the stacks of the rail beneath
# it; over a macro it meets that macro grid's M8 straps (pdn.tcl), which lie
# on the same phase. Each strap spans the rows and macros (with their
# halos) at its height, and a strap that meets neither rows nor a macro is
# not drawn, since nothing would join it to M9.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m8 [[ord::get_db_tech] findLayer M8]
set half_width [expr {round(0.15 * $dbu)}]
set pitch [expr {round(2.16 * $dbu)}]
set first [expr {round(1.08 * $dbu)}]
set vdd_shift [expr {round(0.81 * $dbu)}]
set halo [expr {round(2.0 * $dbu)}]
set inset [expr {round(0.2 * $dbu)}]

# Spans: y low, y high, x low, x high, and whether a strap there is joined
set spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend spans [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] 1]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend spans [list [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}] \
                      [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}] 0]
  lappend spans [list [expr {[$box yMin] + $inset}] [expr {[$box yMax] - $inset}] \
                      [$box xMin] [$box xMax] 1]
}

set core [$block getCoreArea]
set count 0
foreach {net shift} [list VSS 0 VDD $vdd_shift] {
  set swire [lindex [[$block findNet $net] getSWires] 0]
  if {$swire eq ""} {
    utl::error FLW 942 "No special wire on $net for the M8 mesh."
  }
  for {set y [expr {$first + $shift}]} \
      {$y + $half_width <= [$core yMax]} {incr y $pitch} {
    set x_low ""
    set x_high ""
    set joined 0
    foreach span $spans {
      lassign $span y0 y1 x0 x1 joins
      if {$y1 < $y - $half_width || $y0 > $y + $half_width} {
        continue
      }
      if {$joins} {
        set joined 1
      }
      if {$x_low eq "" || $x0 < $x_low} {
        set x_low $x0
      }
      if {$x_high eq "" || $x1 > $x_high} {
        set x_high $x1
      }
    }
    if {!$joined} {
      continue
    }
    set x_low [expr {max($x_low, [$core xMin])}]
    set x_high [expr {min($x_high, [$core xMax])}]
    odb::dbSBox_create $swire $m8 $x_low [expr {$y - $half_width}] $x_high [expr {$y + $half_width}] STRIPE
    incr count
  }
}
utl::info FLW 941 "M8 mesh: $count straps."
