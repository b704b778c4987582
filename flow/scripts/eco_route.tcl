# Detailed route of a timing ECO (flow/scripts/eco.tcl), in a session of
# its own: it reads eco_preroute.odb of the ECO variant (FLOW_RESULTS), in
# which the ECO's changed nets have no wire and a new global route, routes
# them, goes on against the remaining markers up to pass
# ECO_ROUTE_END_ITERATION (counted from 0), puts fill back in and writes
# 6_1_fill.odb.

set results $::env(FLOW_RESULTS)
set route_end [expr {[info exists ::env(ECO_ROUTE_END_ITERATION)] ? $::env(ECO_ROUTE_END_ITERATION) : 2}]
# ECO_ROUTE_HOLD=0 holds no net: every net keeps its wire (and its guides)
# as a regular net. The router then takes those wires as its initial
# routing: its passes 0 to 2 route only the nets without a wire and check
# the whole design, and from pass 3 on it rips up and reroutes around every
# marker, old wires included, by every rule. make route-more carries a
# routed database's route on this way (its input has no net to route). On
# variant a0s the router's pass 0 read 7,238 markers in the reloaded wires,
# against 158 at the end of their route, nearly all of them gaps within
# one net that sign-off does not count (run record "Further router passes
# on a routed database"), so the default stays 1.
set ::hold_on [expr {![info exists ::env(ECO_ROUTE_HOLD)] || $::env(ECO_ROUTE_HOLD) ne "0"}]
if {![file exists $results/eco_preroute.odb]} {
  utl::error FLW 1009 "ECO input $results/eco_preroute.odb is missing."
}
read_db $results/eco_preroute.odb
set block [ord::get_db_block]

# Every net that keeps its wire is held as it is: for the route it becomes a
# special net whose shapes (each segment and via of its wire) are special
# wires, which the detailed router takes as fixed, and it loses its
# global-route guides; its own wire is detached from it during the route
# (the router's writer replaced the wires of all 114,391 held nets when they
# stayed attached) and attached again after it. The
# router so routes only the ECO's nets. Two tries that left the held nets
# regular were stopped (run record "Closure ECO with buffers"): with every
# guide in place the router's first pass read 42.4 GB at 20% after 14:52 min,
# and with the guides of held nets removed it read 37.7 GB four minutes into
# its first pass. After the route the special wires are destroyed, the nets
# are regular again, and every held net must still have the wire it had.
set ::saved_guides [dict create]
set ::held {}
set to_route 0
set special_shapes 0
set ::via_origin [dict create]
# Offset from a via's bounding box to its origin
proc via_offset {via} {
  if {![dict exists $::via_origin $via]} {
    set x0 {}
    set y0 {}
    foreach box [$via getBoxes] {
      if {$x0 eq "" || [$box xMin] < $x0} { set x0 [$box xMin] }
      if {$y0 eq "" || [$box yMin] < $y0} { set y0 [$box yMin] }
    }
    dict set ::via_origin $via [list $x0 $y0]
  }
  return [dict get $::via_origin $via]
}
# Nets near the ECO's nets stay regular, so that the router checks the new
# wires against theirs by every rule and may move them in its later passes:
# held as special nets on variant a0r, their shapes met the new wires in 60
# corner spacing and 17 more end-of-line markers at sign-off, which the
# router had not seen. "Near" is a 1 um bin on a guide's layer that a guide
# of a net to route reaches within 0.5 um (both rules are between shapes
# of one layer).
# Off by default (ECO_ROUTE_NEAR=1 turns it on): on variant a0, 1,888 ECO
# nets left 71,965 nets regular, and the router's first pass then read 43 GB
# and had reached 70% after 20 minutes.
set bin 1000
set reach 500
set ::eco_bins [dict create]
set near_on [expr {[info exists ::env(ECO_ROUTE_NEAR)] && $::env(ECO_ROUTE_NEAR) eq "1"}]
foreach net [expr {$near_on ? [$block getNets] : {}}] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set level [[$guide getLayer] getRoutingLevel]
    for {set bx [expr {([$box xMin] - $reach) / $bin}]} {$bx <= ([$box xMax] + $reach) / $bin} {incr bx} {
      for {set by [expr {([$box yMin] - $reach) / $bin}]} {$by <= ([$box yMax] + $reach) / $bin} {incr by} {
        dict set ::eco_bins $level,$bx,$by 1
      }
    }
  }
}
proc near_eco {levels x0 y0 x1 y1} {
  for {set bx [expr {$x0 / $::bin}]} {$bx <= $x1 / $::bin} {incr bx} {
    for {set by [expr {$y0 / $::bin}]} {$by <= $y1 / $::bin} {incr by} {
      foreach l $levels {
        if {[dict exists $::eco_bins $l,$bx,$by]} {
          return 1
        }
      }
    }
  }
  return 0
}
# Routing levels of a shape: its layer's, or a via's two metal layers'
proc shape_levels {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    return [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
  }
  return [list [[$shape getTechLayer] getRoutingLevel]]
}
set ::bin $bin
set near 0
set pitr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set pshape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {!$::hold_on && $wire ne "NULL"} {
    # its guides stay: with every guide cleared the router stopped at once
    # with DRT-0626 "Guide loading failed" (0 guides)
    incr near
    continue
  }
  if {$wire ne "NULL"} {
    set shapes {}
    set is_near 0
    $pitr begin $wire
    while {[$pitr getNextPath $path]} {
      while {[$pitr getNextShape $pshape]} {
        set shape [odb::dbWirePathShape_shape_get $pshape]
        if {!$is_near && [near_eco [shape_levels $shape] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          set is_near 1
        }
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [via_offset $via] dx dy
          lappend shapes [list via $via [expr {[$shape xMin] - $dx}] [expr {[$shape yMin] - $dy}]]
        } else {
          lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    if {$is_near} {
      # regular, with its wire; its guides go, since track assignment would
      # lay wires for them as for a net still to route
      $net clearGuides
      incr near
      continue
    }
  }
  if {$wire eq "NULL"} {
    if {[llength [$net getGuides]]} {
      incr to_route
    } elseif {[$net getITermCount] + [$net getBTermCount] >= 2} {
      utl::error FLW 1008 "ECO: net [$net getName] has neither a wire nor a global route."
    }
    continue
  }
  set saved {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend saved [list [$guide getLayer] [$guide getViaLayer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
  }
  dict set ::saved_guides [$net getName] $saved
  $net clearGuides
  set swire [odb::dbSWire_create $net ROUTED]
  foreach item $shapes {
    if {[lindex $item 0] eq "via"} {
      lassign $item kind via x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      lassign $item kind layer x0 y0 x1 y1
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
    }
    incr special_shapes
  }
  $net setSpecial
  lappend ::held [list $net $wire [$wire length] [$wire count]]
  $wire detach
}
if {!$::hold_on} {
  utl::info FLW 1033 "ECO: no net held; $near nets keep their wires as the router's initial routing; $to_route nets with a global route and no wire go to the detailed router."
} else {
utl::info FLW 1006 "ECO: [llength $::held] nets held as special nets ($special_shapes shapes), $near nets near the ECO's nets left regular with their wires; $to_route nets with a global route and no wire go to the detailed router."
}
if {$to_route == 0 && $::hold_on} {
  utl::error FLW 1007 "ECO: no net to route."
}
# The router's pin access data in the database: the ECO's new and resized
# cells have none (pin access index -1) while the others keep the source
# route's. With that mix the router finished and then stopped OpenROAD with
# a segmentation fault in dbITerm::setAccessPoint while writing its results
# (variant a0r). Every cell's index is reset and every stored access point
# removed, so the router computes pin access for all cells; no shape changes.
set pa_slots 0
set masters [dict create]
foreach inst [$block getInsts] {
  set pa_slots [expr {max($pa_slots, [$inst getPinAccessIdx] + 1)}]
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
  $inst setPinAccessIdx -1
}
foreach master [dict values $masters] {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      for {set slot 0} {$slot < $pa_slots} {incr slot} {
        $mpin clearPinAccess $slot
      }
    }
  }
}
set stale_aps 0
foreach ap [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $ap
  incr stale_aps
}
utl::info FLW 1012 "ECO: pin access data of [dict size $masters] masters ($pa_slots slots) and $stale_aps further access points removed."

# A net freed after DRT-1231 (below) is routed again: it loses its wire and
# special wires, is regular again and gets its guides back.
proc free_net {net} {
  $net destroySWires
  $net clearSpecial
  foreach item $::held {
    if {[lindex $item 0] eq $net} {
      odb::dbWire_destroy [lindex $item 1]
    }
  }
  foreach saved [dict get $::saved_guides [$net getName]] {
    lassign $saved layer via_layer x0 y0 x1 y1 congested
    set rect [odb::Rect]
    $rect init $x0 $y0 $x1 $y1
    odb::dbGuide_create $net $layer $via_layer $rect $congested
  }
  dict set ::freed [$net getName] 1
}
set ::freed [dict create]
# ECO_ROUTE_DRY=1 stops here, after the held nets are made special (a check of
# that step alone)
if {[info exists ::env(ECO_ROUTE_DRY)] && $::env(ECO_ROUTE_DRY) eq "1"} {
  exit
}

# The detailed router can stop with DRT-1231 (a pin without an access point)
# on a net that the round did not touch, where an old wire blocks the pin.
# Those nets lose their wires too and the route runs again, at most twice.
set attempt 0
# The routing layers (M2 to M7) are those of the database's global route;
# this OpenROAD refuses the router's own layer options (DRT-0509).
while {[catch {detailed_route -output_drc $results/eco_route_drc.rpt \
                 -droute_end_iter $route_end -drc_report_iter_step 1 -verbose 1} message]} {
  incr attempt
  set blocked 0
  foreach {match inst_name pin_name} [regexp -all -inline {No access point for (\S+)/([^/\s(]+)} $message] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[dict exists $::saved_guides [$net getName]] && ![dict exists $::freed [$net getName]]} {
      free_net $net
      incr blocked
    }
  }
  if {$attempt > 2 || $blocked == 0} {
    utl::error FLW 992 "ECO: detailed route failed and no blocked pin could be freed: $message"
  }
  utl::warn FLW 993 "ECO: detailed route stopped on $blocked pins without access; their nets lose their wires and the route runs again."
}

# The held nets are regular again, each with the wire it had
set changed 0
set rewritten 0
foreach item $::held {
  lassign $item net wire length count
  if {[dict exists $::freed [$net getName]]} {
    continue
  }
  $net destroySWires
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewritten
  }
  $wire attach $net
  set wire [$net getWire]
  if {$wire eq "NULL" || [$wire length] != $length || [$wire count] != $count} {
    incr changed
  }
  # its guides back, so that a later marker route can free it
  foreach saved [dict get $::saved_guides [$net getName]] {
    lassign $saved layer via_layer x0 y0 x1 y1 congested
    set rect [odb::Rect]
    $rect init $x0 $y0 $x1 $y1
    odb::dbGuide_create $net $layer $via_layer $rect $congested
  }
}
if {$changed} {
  utl::error FLW 1010 "ECO: $changed held nets came out of the route with another wire."
}
if {$rewritten} {
  utl::warn FLW 1014 "ECO: the router wrote a wire on $rewritten held (special) nets; it was removed and the held wire put back."
}
utl::info FLW 1011 "ECO: [expr {[llength $::held] - [dict size $::freed]}] held nets keep their wires; [dict size $::freed] freed after DRT-1231 were routed again."

# Every signal net with two pins or more has a wire after the route
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[$net getITermCount] + [$net getBTermCount] >= 2 && [$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 10} {
      utl::warn FLW 1029 "ECO: net [$net getName] has no wire after the route."
    }
  }
}
if {$unrouted} {
  utl::error FLW 1030 "ECO: $unrouted nets have no wire after the route."
}

# The flow's fill list: fillers and decaps in each Vt, the first Vt first
set fill_cells {}
foreach tag {L SL R} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fill_cells
global_connect
check_placement

write_db $results/6_1_fill.odb
