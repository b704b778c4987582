# After the clock tree: port budgets against the built tree, then repair
# SDC_FILE is unset by this stage, so the flow passes the constraints as
# THURSO_SDC. Sourced again with ::clock_tree_built set, the SDC propagates
# the clocks and counts port delays from the registers' mean clock arrival.

# SRAM clock pins onto the register tree
# cts_setup.tcl took them off before the tree was built. Each gets a buffer
# of its own beside its pin, driven from the net above the nearest register
# leaf, so that the pin sees about a leaf's latency without a long leaf wire.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set sram_buffer [$db findMaster BUFx8_ASAP7_75t_L]
set leaves_of [dict create]
foreach entry $::thurso_sram_clocks {
  lassign $entry inst_name root_name
  if {![dict exists $leaves_of $root_name]} {
    set leaves {}
    set pending [list [list [$block findNet $root_name] NULL]]
    while {[llength $pending]} {
      lassign [lindex $pending 0] net driver
      set pending [lrange $pending 1 end]

      # the tree's dummy loads leave their outputs open
      if {$net eq "NULL"} {
        continue
      }
      set flops 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[string match BUF* $master]} {
          lappend pending [list [[$load findITerm Y] getNet] $load]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
          incr flops
        }
      }
      if {$flops > 0 && $driver ne "NULL"} {
        lappend leaves [list $net $driver]
      }
    }
    dict set leaves_of $root_name $leaves
  }

  set sram [$block findInst $inst_name]
  set sram_pin [$sram findITerm clk]
  set box [$sram_pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves_of $root_name] {
    lassign $leaf net driver
    set driver_box [$driver getBBox]
    set distance [expr {abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $pin_x)
                        + abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 962 "No register leaf of $root_name found for $inst_name."
  }

  # own buffer just outside the macro, on the side of its pin
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_buffer "clkbuf_sram_[string map {. _} $inst_name]"]
  set net [odb::dbNet_create $block "clknet_sram_[string map {. _} $inst_name]"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $sram_pin connect $net
  set macro_box [$sram getBBox]
  if {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax])} {
    set x [expr {[$macro_box xMin] - 4 * $dbu - [$sram_buffer getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + 4 * $dbu}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 963 "$inst_name/clk on its own buffer from [$parent getName], [format %.1f [expr {double($best_distance) / $dbu}]] um from the nearest leaf buffer."
}
global_connect
detailed_placement

set ::clock_tree_built 1
source $::env(THURSO_SDC)
estimate_parasitics -placement

# Hold is repaired with the HB delay cells, which the platform's list bars,
# so that hold buffers stay a small share of the cell area.
# A trial of the tree alone sets THURSO_CTS_REPAIR to 0.
if {![info exists ::env(THURSO_CTS_REPAIR)] || $::env(THURSO_CTS_REPAIR)} {
  unset_dont_use [get_lib_cells */HB*_ASAP7_75t_*]
  repair_design
  repair_timing_helper
  detailed_placement
}
