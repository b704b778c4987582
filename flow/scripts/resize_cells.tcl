# Optional step of make marker-route (MARKER_RESIZE): resizes the cells
# that a list names, on eco_preroute.odb of FLOW_RESULTS (written by
# flow/scripts/marker_route.tcl), before flow/scripts/eco_route.tcl routes.
#
# RESIZE_LIST has one change a line (# starts a comment):
#   instance master
#     resizes the cell; the new master must have every signal pin of the old
#     one;
#   insert instance master x y net load...
#     adds a buffer or inverter pair's first half (a cell with input A and
#     output Y) named instance at (x, y) in um: its input joins net, and the
#     loads (instance/pin, or * for every load the net has at that line)
#     move to its output's new net, instance_net. A later line may name
#     that net, so a chain of buffers splits a long wire.
# The other cells are locked while the resized and added ones are
# legalized, so only those move. Every
# signal net of a resized cell loses its wire, unless the cell only changed
# Vt flavor in place. Then every net is routed
# globally again with the ECO's layers (flow/scripts/eco.tcl, stage func),
# since the guides of a routed database need not reach a moved pin; the
# nets that keep their wires get them back, and the nets without a wire
# (these and the marker nets) keep the new guides for the detailed router.
# resize_changes.txt in FLOW_RESULTS lists each cell's old and new master
# and place.
set results $::env(FLOW_RESULTS)
set list_file $::env(RESIZE_LIST)
foreach file [list $results/eco_preroute.odb $list_file] {
  if {![file exists $file]} {
    utl::error FLW 1042 "resize: $file is missing."
  }
}
read_db $results/eco_preroute.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc find_inst {block name} {
  foreach try [list $name [regsub -all {\\?([][])} $name {\\\1}] [regsub -all {\\([][])} $name {\1}]] {
    set inst [$block findInst $try]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return "NULL"
}

foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

proc find_net {block name} {
  foreach try [list $name [regsub -all {\\?([][])} $name {\\\1}] [regsub -all {\\([][])} $name {\1}]] {
    set net [$block findNet $try]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return "NULL"
}

set resized {}
set inserted {}
set f [open $list_file]
foreach line [split [read $f] "\n"] {
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  if {[lindex $line 0] eq "insert"} {
    if {[llength $line] < 7} {
      utl::error FLW 1054 "resize: line '$line' of $list_file is not 'insert instance master x y net load...'."
    }
    lassign $line - name master_name x y net_name
    set loads [lrange $line 6 end]
    if {[find_inst $block $name] ne "NULL"} {
      utl::error FLW 1055 "resize: instance $name already exists."
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 1045 "resize: no master $master_name."
    }
    if {[$master findMTerm A] eq "NULL" || [$master findMTerm Y] eq "NULL"} {
      utl::error FLW 1056 "resize: $master_name has no pin A and Y."
    }
    set net [find_net $block $net_name]
    if {$net eq "NULL"} {
      utl::error FLW 1057 "resize: no net $net_name."
    }
    set moving {}
    if {$loads eq "*"} {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend moving $iterm
        }
      }
      if {[llength [$net getBTerms]]} {
        utl::error FLW 1058 "resize: net $net_name drives a port; name its loads."
      }
    } else {
      foreach load $loads {
        if {![regexp {^(.+)/([^/]+)$} $load -> load_inst load_pin]} {
          utl::error FLW 1059 "resize: load '$load' is not instance/pin."
        }
        set inst [find_inst $block $load_inst]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $load_pin]}]
        if {$iterm eq "NULL" || [$iterm getNet] ne $net || [$iterm isOutputSignal]} {
          utl::error FLW 1060 "resize: $load is not a load of net $net_name."
        }
        lappend moving $iterm
      }
    }
    if {[llength $moving] == 0} {
      utl::error FLW 1061 "resize: net $net_name has no load to move."
    }
    set new_net [odb::dbNet_create $block ${name}_net]
    if {$new_net eq "NULL"} {
      utl::error FLW 1062 "resize: net ${name}_net already exists."
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient R0
    $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $inst setPlacementStatus PLACED
    foreach iterm $moving {
      $iterm disconnect
      $iterm connect $new_net
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $new_net
    lappend inserted $inst
    utl::info FLW 1063 "resize: $name ($master_name) at ($x, $y) um drives [llength $moving] loads of $net_name on ${name}_net."
    continue
  }
  if {[llength $line] != 2} {
    utl::error FLW 1043 "resize: line '$line' of $list_file is not 'instance master'."
  }
  lassign $line name master_name
  set inst [find_inst $block $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1044 "resize: no instance $name."
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 1045 "resize: no master $master_name."
  }
  set old [$inst getMaster]
  foreach mterm [$old getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$master findMTerm [$mterm getName]] eq "NULL"} {
      utl::error FLW 1046 "resize: $master_name has no pin [$mterm getName] of [$old getName] ($name)."
    }
  }
  if {[$inst getPlacementStatus] ni {PLACED}} {
    utl::error FLW 1047 "resize: $name is [$inst getPlacementStatus], not PLACED."
  }
  $inst swapMaster $master
  lappend resized $inst
}
close $f
if {[llength $resized] + [llength $inserted] == 0} {
  utl::error FLW 1048 "resize: $list_file names no cell."
}
if {[llength $inserted]} {
  # supply pins of the added cells, by the block's own connection rules
  global_connect
  foreach inst $inserted {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        utl::error FLW 1064 "resize: supply pin [[$iterm getMTerm] getName] of [$inst getName] is not connected."
      }
    }
  }
}

# Only the resized cells move
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] && $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) ne ""} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $resized $inst] < 0 && [lsearch -exact $inserted $inst] < 0
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set changed 0
set flavor_swaps 0
set dirty [dict create]
set out [open $results/resize_changes.txt w]
puts $out "# Written by flow/scripts/resize_cells.tcl from $list_file: cell, old master and place (nm), new master and place"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lsearch -exact $inserted $inst] >= 0} {
    incr changed
    puts $out "$name new - [[$inst getMaster] getName] [join [$inst getLocation] ,]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set dirty [$net getName] $net
      }
    }
    continue
  }
  if {![info exists before($name)]} {
    utl::error FLW 1049 "resize: cell $name is new."
  }
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {$now eq $before($name)} {
    continue
  }
  if {[lsearch -exact $resized $inst] < 0} {
    utl::error FLW 1050 "resize: $name moved though it is not on the list."
  }
  incr changed
  puts $out "$name [lindex $before($name) 0] [join [lindex $before($name) 1] ,] [lindex $now 0] [join [lindex $now 1] ,]"
  # A swap to another Vt flavor of the same cell in the same place has the
  # same footprint and pins: its nets keep their wires
  if {[lindex $now 1] eq [lindex $before($name) 1]
      && [regsub {_ASAP7_75t_(L|R|SL)$} [lindex $now 0] ""] eq [regsub {_ASAP7_75t_(L|R|SL)$} [lindex $before($name) 0] ""]} {
    incr flavor_swaps
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set dirty [$net getName] $net
    }
  }
}
close $out
foreach net [dict values $dirty] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 1051 "resize: [llength $resized] cells resized, [llength $inserted] added, $changed changed ($flavor_swaps of them Vt swaps in place, whose nets keep their wires); [dict size $dirty] nets lose their wires."

# A new global route of every net, with the wires set aside
set detached {}
foreach net [$block getNets] {
  $net clearGuides
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  lappend detached [list $net $wire]
  $wire detach
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 15 -allow_congestion -verbose
foreach item $detached {
  lassign $item net wire
  $wire attach $net
}
set unguided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[$net getITermCount] + [$net getBTermCount] >= 2 && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided} {
  utl::error FLW 1052 "resize: $unguided nets without a wire have no global route."
}
utl::info FLW 1053 "resize: [llength $detached] wires attached again after the global route."
write_db $results/eco_preroute.odb
