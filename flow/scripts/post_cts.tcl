# After the clock tree: port budgets against the built tree, then repair
# SDC_FILE is unset by this stage, so the flow passes the constraints as
# THURSO_SDC. Sourced again with ::clock_tree_built set, the SDC propagates
# the clocks and counts port delays from the registers' mean clock arrival.

set ::clock_tree_built 1
source $::env(THURSO_SDC)
estimate_parasitics -placement

# SRAM clock pins onto the register tree
# cts_setup.tcl took them off before the tree was built. Each gets a buffer
# of its own beside its pin. The buffer is fed from the register tree net,
# on the path to the nearest register leaf, whose arrival at SS lands the
# SRAM clock THURSO_SRAM_EARLY ps ahead of the registers' mean. The read
# paths out of the SRAMs are the longest in the design, and an early SRAM
# clock also eases hold on the SRAM inputs.
set sram_target [expr {[mean_clock_arrival clk slow] - \
  ([info exists ::env(THURSO_SRAM_EARLY)] ? $::env(THURSO_SRAM_EARLY) : 60)}]
set sram_buffer_delay 65
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set sram_buffer [$db findMaster BUFx8_ASAP7_75t_L]
set tap_buffer [$db findMaster BUFx12f_ASAP7_75t_L]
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

  # source net: on the path from the root to the nearest leaf buffer
  set parent ""
  set parent_error 0
  set buffer_above $best
  while {$buffer_above ne "NULL" && [string match BUF* [[$buffer_above getMaster] getName]]} {
    set net_above [[$buffer_above findITerm A] getNet]
    set driver_term [$net_above getFirstOutput]
    if {$driver_term eq "NULL"} {
      break
    }
    set driver_above [$driver_term getInst]
    set arrival [get_property [get_pins "[$driver_above getName]/[[$driver_term getMTerm] getName]"] arrival_max_rise]
    set error [expr {abs($arrival + $sram_buffer_delay - $sram_target)}]
    if {$parent eq "" || $error < $parent_error} {
      set parent $net_above
      set parent_driver $driver_above
      set parent_error $error
    }
    set buffer_above $driver_above
  }

  # A tap buffer beside the source net's driver takes the long wire off the
  # tree, and the SRAM's own buffer stands just outside the macro, on the
  # side of its pin.
  set name [string map {. _} $inst_name]
  set tap [odb::dbInst_create $block $tap_buffer "clktap_sram_$name"]
  set tap_net [odb::dbNet_create $block "clknet_sram_tap_$name"]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect $parent
  [$tap findITerm Y] connect $tap_net
  set driver_box [$parent_driver getBBox]
  $tap setLocation [$driver_box xMin] [$driver_box yMin]
  $tap setPlacementStatus PLACED

  set buffer [odb::dbInst_create $block $sram_buffer "clkbuf_sram_$name"]
  set net [odb::dbNet_create $block "clknet_sram_$name"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap_net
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
  utl::info FLW 963 "$inst_name/clk on its own buffer, tapped from [$parent getName], [format %.1f [expr {double($best_distance) / $dbu}]] um from the nearest leaf buffer."
}
global_connect
detailed_placement
estimate_parasitics -placement
foreach entry $::thurso_sram_clocks {
  set pin [get_pins "[lindex $entry 0]/clk"]
  utl::info FLW 964 "[get_full_name $pin] arrives at [format %.1f [get_property $pin arrival_max_rise]] ps at SS, target [format %.1f $sram_target] ps."
}

# Hold is repaired with the HB delay cells, which the platform's list bars,
# so that hold buffers stay a small share of the cell area.
# A trial of the tree alone sets THURSO_CTS_REPAIR to 0.
if {![info exists ::env(THURSO_CTS_REPAIR)] || $::env(THURSO_CTS_REPAIR)} {
  unset_dont_use [get_lib_cells */HB*_ASAP7_75t_*]
  repair_design
  repair_timing_helper
  detailed_placement
}
