# Layout figures of one thurso_rbu database, for scripts/check_layout.py
# Environment: LAYOUT_DB, LAYOUT_OUT, LAYOUT_SECTIONS (cells layers timing),
# LAYOUT_SDC, LAYOUT_SPEF (optional), LAYOUT_HOLD_FLOOR and LAYOUT_SLEW_FLOOR (ps).

set out [open $::env(LAYOUT_OUT) w]
proc record {args} {
  puts $::out [join $args " "]
}

set sections $::env(LAYOUT_SECTIONS)
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set platform_dir $flow_home/platforms/asap7

# Libraries at SS and FF
if {"timing" in $sections} {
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
}

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
record database $::env(LAYOUT_DB)

proc add {table key count area} {
  upvar $table sums
  if {![info exists sums($key)]} {
    set sums($key) {0 0.0}
  }
  lassign $sums($key) old_count old_area
  set sums($key) [list [expr {$old_count + $count}] [expr {$old_area + $area}]]
}

# Cells by master
# Physical-only cells are those of a tap, spacer, antenna or end-cap class
# and any cell without a signal pin (the fillers and decaps).
if {"cells" in $sections} {
  record section cells
  array set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set type [$master getType]
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {[$master isBlock]} {
      add cells "macro $name $type" 1 $area
    } elseif {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type] || !$signal} {
      add cells "physical $name $type" 1 $area
    } elseif {[string match hold* [$inst getName]]} {
      add cells "hold_named $name $type" 1 $area
    } else {
      add cells "standard $name $type" 1 $area
    }
  }
  foreach key [lsort [array names cells]] {
    lassign $cells($key) count area
    record {*}$key $count [format %.4f $area]
  }
  record end cells
}

# Routing layers of every net
# Segments, patches and special wires count on their layer, vias on both
# of theirs.
proc via_layers {via} {
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

if {"layers" in $sections} {
  record section layers
  array set used {}
  set routed 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    switch [$net getSigType] {
      POWER -
      GROUND {set kind supply}
      CLOCK {set kind clock}
      default {set kind signal}
    }
    array unset shapes
    array set shapes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      if {$kind ne "supply"} {
        incr routed
      }
      $decoder begin $wire
      set layer ""
      set start 0
      while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                          $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
          set layer [[$decoder getLayer] getName]
          set start [expr {$opcode == $::odb::dbWireDecoder_PATH}]
        } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
          # a path's first point starts it, every later one ends a segment
          if {$start} {
            set start 0
          } else {
            incr shapes($layer)
          }
        } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
          incr shapes($layer)
        } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
          foreach via_layer [via_layers [$decoder getTechVia]] {
            incr shapes($via_layer)
          }
          set layer [[$decoder getLayer] getName]
        } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
          foreach via_layer [via_layers [$decoder getVia]] {
            incr shapes($via_layer)
          }
          set layer [[$decoder getLayer] getName]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          foreach via_layer [via_layers $via] {
            incr shapes($via_layer)
          }
        } else {
          incr shapes([[$box getTechLayer] getName])
        }
      }
    }
    foreach layer [array names shapes] {
      set key "$kind $layer"
      if {![info exists used($key)]} {
        set used($key) [list 0 0 [$net getName]]
      }
      lassign $used($key) count nets example
      set used($key) [list [expr {$count + $shapes($layer)}] [expr {$nets + 1}] $example]
    }
  }
  $decoder -delete
  record routed_nets $routed
  foreach key [lsort [array names used]] {
    record layer {*}$key {*}$used($key)
  }
  record end layers
}

# Timing at SS and FF on the built tree
proc slow_slew {pin} {
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  set worst ""
  foreach edge {rise fall} {
    set slew [sta::Vertex_slew_scenes_string $vertex $edge [list $::slow] max 0 4]
    if {![string is double -strict $slew]} {
      return $slew
    }
    if {$worst eq "" || $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

if {"timing" in $sections} {
  record section parasitics
  set ::clock_tree_built 1
  read_sdc $::env(LAYOUT_SDC)
  source $platform_dir/setRC.tcl
  if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
    read_spef $::env(LAYOUT_SPEF)
    record parasitics spef $::env(LAYOUT_SPEF)
  } elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    record parasitics global_routing
  } else {
    # Clock wires on M5, as the tree was built
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    record parasitics placement
  }
  record end parasitics

  # Clock pins of registers, clock gates and SRAMs at SS
  set slow [sta::find_scene slow]
  record section clock
  set macros {}
  set gates 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros [$inst getName]
    } elseif {[string match ICG* [$master getName]]} {
      incr gates
    }
  }
  set registers [all_registers -cells]
  record instances register [expr {[llength $registers] - [llength $macros]}]
  record instances clock_gate $gates
  record instances sram [llength $macros]
  foreach pin [all_registers -clock_pins] {
    set owner [get_full_name [sta::Pin_instance $pin]]
    set class [expr {$owner in $macros ? "sram" : "register"}]
    record pin $class [get_full_name $pin] [slow_slew $pin]
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      record pin clock_gate [get_full_name $pin] [slow_slew $pin]
    }
  }
  # Inputs of the tree's own buffers and inverters (signoff's electrical
  # check read them against the data limit, and its clocks check reads
  # register clock pins at TT only)
  set tree_pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend tree_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
      }
    }
  }
  record instances tree [llength $tree_pins]
  foreach name $tree_pins {
    set pin [sta::find_pin $name]
    record pin tree $name [expr {$pin eq "NULL" || $pin eq "" ? "missing" : [slow_slew $pin]}]
  }
  record end clock

  # Hold endpoints at FF under the floor
  record section hold
  set paths [find_timing_paths -path_delay min -corner fast -slack_max $::env(LAYOUT_HOLD_FLOOR) \
               -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set clock [get_property $path endpoint_clock]
    set clock_name [expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}]
    record endpoint [get_full_name [get_property $path endpoint]] [format %.4f [get_property $path slack]] $clock_name
  }
  record end hold

  # Data nets over the floor at SS
  # A pin whose worst corner stays under the floor is passed over before
  # the slower per-corner query.
  record section transition
  set floor $::env(LAYOUT_SLEW_FLOOR)
  array set worst_net {}
  set pins [get_pins */*]
  set port_nets [dict create]
  foreach port [get_ports *] {
    set pin [sta::get_port_pin $port]
    lappend pins $pin
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      dict set port_nets $pin [[$bterm getNet] getName]
    }
  }
  foreach pin $pins {
    if {[sta::Pin_is_pwr_gnd $pin] || [get_property $pin slew_max] <= $floor} {
      continue
    }
    if {[llength [get_property $pin clocks]]} {
      continue
    }
    set slew [slow_slew $pin]
    if {[string is double -strict $slew] && $slew <= $floor} {
      continue
    }
    set net [sta::Pin_net $pin]
    if {[dict exists $port_nets $pin]} {
      set net_name [dict get $port_nets $pin]
    } elseif {$net ne "NULL"} {
      set net_name [get_full_name $net]
    } else {
      set net_name "unconnected:[get_full_name $pin]"
    }
    if {![info exists worst_net($net_name)] || ![string is double -strict $slew]
        || $slew > [lindex $worst_net($net_name) 0]} {
      set worst_net($net_name) [list $slew [get_full_name $pin]]
    }
  }
  foreach net_name [lsort [array names worst_net]] {
    record net $net_name {*}$worst_net($net_name)
  }
  record end transition
}

record done
close $out
