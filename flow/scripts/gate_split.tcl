# Clock gate cloning by location, before the tree
# Synthesis gives each enable one gate, whose registers can spread over
# 150 um (the copy engine's line registers, the bank write registers). The
# tree builder hangs every gate's registers on one unbuffered net, so those
# branches come out 200 ps or more later than the rest. Each gate is copied
# until no copy drives more than THURSO_GATE_SINKS registers or spans more
# than THURSO_GATE_SPAN um, and every copy is placed among its own registers.
# The copies share the gate's clock, enable and test enable, and use a
# stronger ICG so that the gated net needs no buffer of its own.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set gate_sinks [expr {[info exists ::env(THURSO_GATE_SINKS)] ? $::env(THURSO_GATE_SINKS) : 24}]
set gate_span [expr {([info exists ::env(THURSO_GATE_SPAN)] ? $::env(THURSO_GATE_SPAN) : 30) * $dbu}]
set gate_master [$db findMaster ICGx4_ASAP7_75t_L]

proc gate_sink_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

# Split a list of {x y iterm} at the median of its longer side until each
# part is small enough.
proc gate_groups {sinks limit span} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && $width + $height <= $span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [gate_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                 [gate_groups [lrange $sorted $half end] $limit $span]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [gate_sink_location $iterm]
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }
  set groups [gate_groups $sinks $gate_sinks $gate_span]

  set index 0
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    if {$index == 0} {
      set copy $gate
      $copy swapMaster $gate_master
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    $copy setLocation [expr {$x - [[$copy getMaster] getWidth] / 2}] $y
    $copy setPlacementStatus PLACED
    incr index
  }
}
utl::info FLW 971 "Clock gates: [llength $gates], copies added: $copies."

global_connect
detailed_placement
