# Timing ECO on a routed database, in two sessions (ECO_STAGE)
# Environment: ECO_SOURCE (results folder of the routed variant, with
# 6_final.odb), ECO_PARASITICS (folder with sign-off's extracted SS.spef and
# FF.spef of that database), FLOW_RESULTS (results folder of the ECO
# variant), ECO_STAGE (shift or func), ECO_EXTRA_SDC (constraints read after
# each mode's own, such as revision B0's), ECO_HOLD_MARGIN and ECO_SETUP_MARGIN (ps),
# ECO_SETUP_PASSES, ECO_ROUTE_END_ITERATION (the detailed router's last
# pass, counted from 0).
#
# The flow times mode func only, so a round repairs mode shift first, in a
# session of its own (the SDCs of two modes cannot be loaded in one): stage
# shift reads the routed database, records every cell's master and place,
# repairs setup and hold in mode shift and legalizes what it changed
# (eco_shift.odb). Stage func then repairs transitions, setup and hold in
# mode func on that database, legalizes, destroys the wires of every net
# whose pins were added, resized or moved in either stage, and routes those
# nets again, globally and then in detail; the nets that keep their wires
# lose their guides, so the detailed router routes only the others in its
# first passes and works on markers after that (flow/scripts/eco_route.tcl,
# from eco_preroute.odb). Fill goes back in and the database is written as
# 6_1_fill.odb of the ECO variant, from which the flow's final report and
# GDS steps run. Both stages time the design on sign-off's extracted
# parasitics; nets that the shift stage made have none in stage func and
# are estimated from their pins only.

set platform_dir /opt/orfs/flow/platforms/asap7
set source_dir $::env(ECO_SOURCE)
set parasitics $::env(ECO_PARASITICS)
set results $::env(FLOW_RESULTS)
set stage $::env(ECO_STAGE)
if {$stage ni {shift func}} {
  utl::error FLW 989 "ECO_STAGE must be shift or func, not '$stage'."
}
set extra_sdc [expr {[info exists ::env(ECO_EXTRA_SDC)] ? $::env(ECO_EXTRA_SDC) : ""}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
set setup_passes [expr {[info exists ::env(ECO_SETUP_PASSES)] ? $::env(ECO_SETUP_PASSES) : 10}]
# Setup is repaired to this margin (ps): on variant mesh, the shift rst_n path
# read +1.1 ps here against sign-off's -3.1 ps on the same parasitics.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 8}]
# repair_design's transition margin (%), ECO_SLEW_MARGIN
set ::slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] && $::env(ECO_SLEW_MARGIN) ne "" ? $::env(ECO_SLEW_MARGIN) : 15}]
# How stage func repairs transitions, ECO_SLEW_MODE: "repair" runs
# repair_design to ECO_SLEW_MARGIN over the whole design, then sizes and
# splits what it leaves; "targeted" leaves repair_design out and sizes up
# the drivers of the pins over the limit less ECO_SLEW_MARGIN, splits the
# nets that sizing does not bring under it, and moves clock buffers whose
# net's loads are over the clock limit (ECO_CLOCK_SLEW_LIMIT, ps; the
# specification's 60 ps) toward those loads. On variant a, repair_design
# at a 15% margin made 451 transition buffers and setup read -59.7 ps after
# repair_timing (run record "Closure ECO with buffers"), while sign-off's
# 155 pins over on variant a0v lie on 62 nets.
set ::slew_mode [expr {[info exists ::env(ECO_SLEW_MODE)] && $::env(ECO_SLEW_MODE) ne "" ? $::env(ECO_SLEW_MODE) : "repair"}]
if {$::slew_mode ni {repair targeted}} {
  utl::error FLW 1021 "ECO_SLEW_MODE must be repair or targeted, not '$::slew_mode'."
}
set ::clock_slew_limit [expr {[info exists ::env(ECO_CLOCK_SLEW_LIMIT)] && $::env(ECO_CLOCK_SLEW_LIMIT) ne "" ? $::env(ECO_CLOCK_SLEW_LIMIT) : 60}]
# Nets named in a detailed router's marker report (ECO_MARKER_REPORT, the
# source route's 5_route_drc.rpt) lose their wires in stage func and are
# routed again with the ECO's nets, so that the ECO route also works on the
# markers that the source route left.
set ::marker_report [expr {[info exists ::env(ECO_MARKER_REPORT)] ? $::env(ECO_MARKER_REPORT) : ""}]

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
set moves_mode [expr {[info exists ::env(ECO_MOVES)] ? $::env(ECO_MOVES) : "full"}]
set input_db [expr {$stage eq "shift" || $moves_mode eq "vt" ? "$source_dir/6_final.odb" : "$results/eco_shift.odb"}]
set needed [list $input_db $parasitics/SS.spef $parasitics/FF.spef constraints/$stage.sdc]
if {$stage eq "func"} {
  lappend needed $results/eco_before.tcl
}
foreach sdc $extra_sdc {
  lappend needed $sdc
}
if {$stage eq "func" && $::marker_report ne ""} {
  lappend needed $::marker_report
}
foreach file $needed {
  if {![file exists $file]} {
    utl::error FLW 990 "ECO input $file is missing."
  }
}
read_db $input_db
# The parasitics come before the constraints: the port budgets count from
# the registers' mean clock arrival, which the SDC finds when it is read.
source $platform_dir/setRC.tcl
read_spef -corner slow $parasitics/SS.spef
read_spef -corner fast $parasitics/FF.spef
set ::clock_tree_built 1
read_sdc constraints/$stage.sdc
foreach sdc $extra_sdc {
  read_sdc $sdc
}
# Cell padding of the flow's detailed placement (CELL_PAD_IN_SITES_DETAIL_PLACEMENT),
# which a session of its own does not inherit
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] && $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) ne ""} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
set_propagated_clock [all_clocks]

# Revision B0 (ECO_FROZEN=1) keeps every flop, latch, clock gate, macro and
# clock tree cell as A0 has them: the resizer may not size, move or buffer
# them, nor the clock nets.
set frozen [expr {[info exists ::env(ECO_FROZEN)] && $::env(ECO_FROZEN) eq "1"}]
set ::kept_names [dict create]
# Cells that drive a clock net (the tree, the clock gates): a hold path's
# pins begin with its launch clock's tree, whose cells must not be slowed.
set ::clock_drivers [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]
        && ([$net getSigType] eq "CLOCK" || [string match clknet_* [$net getName]])} {
      # under the database's name and the timing name (no escapes before
      # brackets), which the timing procs look up
      dict set ::clock_drivers [$inst getName] 1
      dict set ::clock_drivers [string map {\\ {}} [$inst getName]] 1
    }
  }
}
if {$frozen} {
  set kept_insts 0
  set kept_nets 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set keep [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)} [$master getName]]}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
        set keep 1
      }
    }
    if {$keep} {
      set_dont_touch [sta::find_instance [$inst getName]]
      dict set ::kept_names [$inst getName] 1
      dict set ::kept_names [string map {\\ {}} [$inst getName]] 1
      incr kept_insts
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      set_dont_touch [sta::find_net [$net getName]]
      incr kept_nets
    }
  }
  utl::info FLW 994 "ECO: $kept_insts sequential, macro and clock tree cells and $kept_nets clock nets kept (dont_touch)."
}

# The same cell lists as the flow after the tree
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */SDF* */ICG* */DFFHQx4* */A*xp*_ASAP7* */HA*xp*_ASAP7*
  */I*xp*_ASAP7* */M*xp*_ASAP7* */N*xp*_ASAP7* */O*xp*_ASAP7* */X*xp*_ASAP7*}]

proc eco_report {file} {
  set out [open $file w]
  foreach corner {slow fast} {
    puts $out "corner $corner: setup WNS [format %.1f [sta::worst_slack -max -corner $corner]] ps,\
 TNS [format %.1f [sta::total_negative_slack -max -corner $corner]] ps,\
 hold WNS [format %.1f [sta::worst_slack -min -corner $corner]] ps,\
 TNS [format %.1f [sta::total_negative_slack -min -corner $corner]] ps"
  }
  close $out
  foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 2 -format end >> $file
    report_checks -corner $corner -path_delay min -group_path_count 2 -format end >> $file
  }
  report_check_types -max_slew -max_capacitance -violators >> $file
}
eco_report $results/eco_${stage}_before.rpt

set block [ord::get_db_block]
array set before {}
if {$stage eq "shift"} {
  # The placement before the round: master and origin of every cell. Fill
  # cells are left out: the round takes them all out and puts fill back.
  foreach inst [$block getInsts] {
    if {[string match {FILLER*} [[$inst getMaster] getName]] || [string match {DECAP*} [[$inst getMaster] getName]]} {
      continue
    }
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set out [open $results/eco_before.tcl w]
  puts $out "# Written by flow/scripts/eco.tcl (stage shift): master and origin of every cell of $input_db"
  puts $out [list array set before [array get before]]
  close $out
} else {
  source $results/eco_before.tcl
}

# Every change of the round, with its reason, against the source database:
# the resizer adds buffers and resizes gates; only those cells are unlocked
# for legalization, so a moved cell is one that legalization displaced after
# it was resized or added. Vt swaps keep the cell's place.
proc write_changes {file} {
  global before block source_dir
  set out [open $file w]
  puts $out "# Written by flow/scripts/eco.tcl: cells that the ECO added, resized, moved or removed, against [file join $source_dir 6_final.odb]"
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![info exists before($name)]} {
      if {![string match {FILLER*} $master] && ![string match {DECAP*} $master]} {
        puts $out "added   $name $master (buffer or clone of timing repair)"
      }
      continue
    }
    lassign $before($name) old_master old_location
    if {$old_master ne $master} {
      puts $out "resized $name $old_master -> $master (timing repair)"
    }
    if {$old_location ne [$inst getLocation]} {
      set why [expr {$old_master ne $master ? "legalization of the resized cell" : "moved though not resized"}]
      if {[dict exists $::moved_clock $name]} {
        set why "clock buffer moved toward the loads of [dict get $::moved_clock $name], over the clock transition limit"
      }
      puts $out "moved   $name $old_location -> [$inst getLocation] ($why)"
    }
  }
  foreach name [lsort [array names before]] {
    if {[$block findInst $name] eq "NULL"} {
      puts $out "removed $name [lindex $before($name) 0] (buffer removed by timing repair)"
    }
  }
  close $out
}

# ECO_MOVES=vt: the round only swaps cells between the LVT, RVT and SLVT
# flavors of the same cell, which share the footprint and every pin shape,
# so no wire changes and the routed database needs no new route (only a new
# GDS, since the implant layers differ). Setup is repaired by the resizer's
# Vt swaps alone; hold by swapping cells on each failing path to a slower
# flavor where their setup slack allows it.
set moves [expr {[info exists ::env(ECO_MOVES)] ? $::env(ECO_MOVES) : "full"}]
if {$moves ni {full vt}} {
  utl::error FLW 995 "ECO_MOVES must be full or vt, not '$moves'."
}

# Slower flavor of a cell, or "" (SLVT to LVT to RVT)
proc slower_flavor {cell_name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $cell_name]} {
      set other [string range $cell_name 0 end-[string length $from]]$to
      set found [get_lib_cells -quiet */$other]
      if {[llength $found]} {
        return [lindex $found 0]
      }
      return ""
    }
  }
  return ""
}

# Faster flavor of a cell, or "" (RVT to LVT to SLVT)
proc faster_flavor {cell_name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $cell_name]} {
      set other [string range $cell_name 0 end-[string length $from]]$to
      set found [get_lib_cells -quiet */$other]
      if {[llength $found]} {
        return [lindex $found 0]
      }
      return ""
    }
  }
  return ""
}

proc pin_slack {pin min_max} {
  return [get_property $pin [expr {$min_max eq "min" ? "slack_min" : "slack_max"}]]
}

# Hold by Vt: for each endpoint under the margin at the fast corner, walk its
# path from the endpoint back and swap each combinational cell to a slower
# flavor while the cell's setup slack stays above the setup margin and the
# endpoint's hold slack improves; undo a swap that fails either.
proc repair_hold_vt {hold_margin setup_margin} {
  set swaps 0
  for {set round 0} {$round < 4} {incr round} {
    set ends [find_timing_paths -path_delay min -corner fast -group_path_count 2000 \
                -endpoint_path_count 1 -slack_max $hold_margin]
    if {[llength $ends] == 0} {
      break
    }
    # Path objects do not survive a swap (the timing is updated), so the
    # endpoints are taken first and each path is found again just before
    # its cells are swapped.
    set endpoints {}
    foreach end $ends {
      lappend endpoints [$end pin]
    }
    set progress 0
    foreach endpoint $endpoints {
      if {[pin_slack $endpoint min] >= $hold_margin} {
        continue
      }
      set found [find_timing_paths -path_delay min -corner fast -to $endpoint -group_path_count 1]
      if {[llength $found] == 0} {
        continue
      }
      set pins [lreverse [[[lindex $found 0] path] pins]]
      foreach pin $pins {
        if {[$pin is_top_level_port] || ![$pin is_driver]} {
          continue
        }
        set inst [$pin instance]
        if {[$inst liberty_cell] eq "NULL"} {
          continue
        }
        set cell [[$inst liberty_cell] name]
        set inst_name [get_full_name $inst]
        if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF|fakeram)} $cell] || [dict exists $::kept_names $inst_name]
            || [dict exists $::clock_drivers $inst_name]} {
          continue
        }
        while {[set slower [slower_flavor [[$inst liberty_cell] name]]] ne ""} {
          set old_cell [$inst liberty_cell]
          set before_hold [pin_slack $endpoint min]
          set before_setup [sta::worst_slack -max]
          replace_cell $inst $slower
          set after_hold [pin_slack $endpoint min]
          # The design's worst setup slack, not the pin's: a pin's slack
          # property let swaps through that took setup to -479 ps.
          set setup [sta::worst_slack -max]
          if {$after_hold <= $before_hold || ($setup < $setup_margin && $setup < $before_setup)} {
            replace_cell $inst $old_cell
            break
          }
          incr swaps
          incr progress
          if {$after_hold >= $hold_margin} {
            break
          }
        }
        if {[pin_slack $endpoint min] >= $hold_margin} {
          break
        }
      }
    }
    if {$progress == 0} {
      break
    }
  }
  utl::info FLW 996 "ECO: $swaps Vt swaps for hold."
}

# Every cell whose master changed keeps its width, height and pin shapes
proc check_same_footprints {} {
  global before block
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      continue
    }
    if {![info exists before($name)]} {
      utl::error FLW 997 "ECO_MOVES=vt added $name."
    }
    set old [[ord::get_db] findMaster [lindex $before($name) 0]]
    set new [$inst getMaster]
    if {$old eq $new} {
      continue
    }
    incr changed
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
      utl::error FLW 998 "ECO_MOVES=vt changed $name from [$old getName] to [$new getName], of another size."
    }
    foreach mterm [$old getMTerms] {
      set other [$new findMTerm [$mterm getName]]
      if {$other eq "NULL"} {
        utl::error FLW 999 "ECO_MOVES=vt: [$new getName] has no pin [$mterm getName]."
      }
      set a {}
      foreach mpin [$mterm getMPins] { foreach box [$mpin getGeometry] { lappend a [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] } }
      set b {}
      foreach mpin [$other getMPins] { foreach box [$mpin getGeometry] { lappend b [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] } }
      if {[lsort $a] ne [lsort $b]} {
        utl::error FLW 1000 "ECO_MOVES=vt: pin [$mterm getName] differs between [$old getName] and [$new getName]."
      }
    }
  }
  utl::info FLW 1001 "ECO: $changed cells swapped to another flavor, every one with the same footprint and pins."
}

# Every connected signal net of the source keeps a wire
proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] >= 2 && [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}
set ::unrouted_at_start [unrouted_nets]
proc check_wires_kept {} {
  set now [unrouted_nets]
  if {$now > $::unrouted_at_start} {
    utl::error FLW 1003 "ECO_MOVES=vt: [expr {$now - $::unrouted_at_start}] nets lost their wires."
  }
  utl::info FLW 1004 "ECO: $now connected nets without a wire, as at the start."
}

proc slew_violators {} {
  with_output_to_variable text {
    report_check_types -max_slew -violators
  }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc slew_driver {name} {
  set pattern [string map {[ \\[ ] \\]} $name]
  set pin [get_pins -quiet $pattern]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    # a port: its net's driver from the database
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      return ""
    }
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    # the database's name has its brackets escaped already
    return [get_cells [[$driver getInst] getName]]
  }
  if {[llength $net] == 0} {
    return ""
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    return [get_cells -of_objects $driver]
  }
  return ""
}

# The data transition limit (ps) that the constraints read here set on the
# design: the last set_max_transition on [current_design] in them.
proc data_slew_limit {} {
  global stage extra_sdc
  set limit ""
  foreach sdc [concat [list constraints/$stage.sdc] $extra_sdc] {
    set f [open $sdc]
    foreach line [split [read $f] "\n"] {
      if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s+\[current_design\]} $line -> value]} {
        set limit $value
      }
    }
    close $f
  }
  if {$limit eq ""} {
    utl::error FLW 1022 "ECO: no set_max_transition on the design in constraints/$stage.sdc $extra_sdc."
  }
  return $limit
}

# Transitions by Vt (ECO_MOVES=vt, stage func): the driver of each pin over
# the data limit less ECO_SLEW_MARGIN is swapped to a faster flavor, one
# step at a time, while its net's worst load improves and the worst hold
# slack at the fast corner does not fall under the hold margin (or under
# where it was). The flavors share every pin shape, so no wire changes, and
# the session's timing rests on sign-off's extraction of the source for
# every net: on variant a0w the buffered repair's rerouted nets came out
# longer than their global routes and read worse at sign-off.
proc net_worst_load_slew {inst} {
  set worst 0
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set slew [get_property $load slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction==output"] {
      set slew [get_property $port slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}
proc repair_slew_vt {hold_margin} {
  set limit [data_slew_limit]
  set_max_transition [expr {$limit * (1 - $::slew_margin / 100.0)}] [current_design]
  set swaps 0
  set refused 0
  for {set round 0} {$round < 3} {incr round} {
    set progress 0
    set done [dict create]
    foreach name [slew_violators] {
      set inst [slew_driver $name]
      if {$inst eq ""} {
        continue
      }
      set inst_name [get_full_name $inst]
      if {[dict exists $done $inst_name] || [dict exists $::kept_names $inst_name]
          || [dict exists $::clock_drivers $inst_name]} {
        continue
      }
      dict set done $inst_name 1
      set cell [[$inst liberty_cell] name]
      if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF|fakeram)} $cell]} {
        continue
      }
      set faster [faster_flavor $cell]
      if {$faster eq ""} {
        continue
      }
      set old_cell [$inst liberty_cell]
      set before_slew [net_worst_load_slew $inst]
      set before_hold [sta::worst_slack -min -corner fast]
      replace_cell $inst $faster
      set after_hold [sta::worst_slack -min -corner fast]
      if {[net_worst_load_slew $inst] >= $before_slew
          || ($after_hold < $hold_margin && $after_hold < $before_hold)} {
        replace_cell $inst $old_cell
        incr refused
        continue
      }
      incr swaps
      incr progress
    }
    if {$progress == 0} {
      break
    }
  }
  set_max_transition $limit [current_design]
  utl::info FLW 1028 "ECO: $swaps Vt swaps for transitions ($refused refused for hold or no gain); [llength [slew_violators]] pins still over the data limit of $limit ps."
}

if {$moves eq "vt"} {
  # The resizer's swaps mark nets dirty for the global router, which must be
  # open (without it, swapMaster stops OpenROAD with a segmentation fault).
  # Inside this session the swaps take the detailed wires of some of the
  # swapped cells' nets away (variant a0 lost 140 so), so the session writes
  # no database: it writes the swaps, and flow/scripts/eco_apply_swaps.py
  # makes them on the routed database with odb alone, which keeps every wire.
  # Stage func starts from the source again with stage shift's swaps made.
  if {$stage eq "func"} {
    source $results/eco_swaps_shift.tcl
    foreach {name master} $swaps {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    }
  }
  global_route -start_incremental
  repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -max_passes $setup_passes
  set setup_before [sta::worst_slack -max]
  repair_hold_vt $hold_margin 3
  if {$stage eq "func" && $::slew_mode eq "targeted"} {
    repair_slew_vt $hold_margin
  }
  set setup_after [sta::worst_slack -max]
  if {$setup_after < 0 && $setup_after < $setup_before - 0.5} {
    utl::error FLW 1002 "ECO: the hold swaps took setup from [format %.1f $setup_before] to [format %.1f $setup_after] ps."
  }
  eco_report $results/eco_${stage}_after.rpt
  check_same_footprints
  set swaps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] ne [[$inst getMaster] getName]} {
      lappend swaps $name [[$inst getMaster] getName]
    }
  }
  set out [open $results/eco_swaps_$stage.tcl w]
  puts $out "# Written by flow/scripts/eco.tcl (stage $stage, ECO_MOVES=vt): cell and new master of every swap against $source_dir/6_final.odb"
  puts $out [list set swaps $swaps]
  close $out
  set out [open $results/eco_swaps_$stage.txt w]
  puts $out "# Written by flow/scripts/eco.tcl (stage $stage, ECO_MOVES=vt): cell and new master of every swap against $source_dir/6_final.odb"
  foreach {name master} $swaps {
    puts $out "$name $master"
  }
  close $out
  utl::info FLW 1005 "ECO: [expr {[llength $swaps] / 2}] swaps written to eco_swaps_$stage.tcl."
  if {$stage eq "func"} {
    write_changes $results/eco_changes.txt
  }
  exit
}

# Pins over their transition limit that repair_design leaves: it does not
# touch clock nets (on variant a0r the net from clkbuf_5_1__f_clk, a BUFx8,
# to 16 leaf buffers over 86 um read 149 ps at SS), and it left some output
# ports whose buffer stands 63 um from the port. Each such net's driver, a
# buffer or inverter, is sized up one step at a time, in its own Vt, until
# the pin meets its limit or the largest size is reached. Flops, macros and
# dont_touch cells (B0's frozen cells) are left as they are.
set ::size_steps {
  BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}
proc next_size {cell_name} {
  if {![regexp {^(BUF|INV)(x[0-9]+[f]?)(_ASAP7_75t_[A-Z]+)$} $cell_name -> family size vt]} {
    return ""
  }
  set steps [dict get $::size_steps $family]
  set at [lsearch -exact $steps $family$size]
  if {$at < 0 || $at == [llength $steps] - 1} {
    return ""
  }
  set found [get_lib_cells -quiet */[lindex $steps [expr {$at + 1}]]$vt]
  return [expr {[llength $found] ? [lindex $found 0] : ""}]
}
# Loads still over their transition limit after sizing, on a signal net
# whose wire dominates (variant a0: the scan enable net to port 0's clock
# gate SE pins read up to 145 ps at SS with its driver at BUFx12f, and
# repair_design did not buffer it): one buffer is inserted for those loads
# at their centroid, so the long wire is driven twice. Clock nets are left
# to center_clock_drivers. With wire_only, only nets whose worst load reads
# more than 30 ps over its driver's output are split (ECO_SLEW_MODE=targeted
# splits those first and sizes the drivers of the rest: a buffer at the
# load of a long single-load net leaves the long wire as it was).
proc split_slew_nets {{wire_only 0}} {
  set groups [dict create]
  foreach name [slew_violators] {
    set pattern [string map {[ \\[ ] \\]} $name]
    set pin [get_pins -quiet $pattern]
    if {[llength $pin] == 0 || [get_property $pin direction] ne "input"} {
      continue
    }
    # the database escapes brackets in names, so the pin is mapped, not looked up
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || [$db_pin getNet] eq "NULL"} {
      continue
    }
    set net [$db_pin getNet]
    if {[$net getSigType] eq "CLOCK" || [string match clknet_* [$net getName]]} {
      continue
    }
    dict lappend groups [$net getName] [list $db_pin $pin]
  }
  set inserted 0
  set buffer [lindex [get_lib_cells */BUFx12f_ASAP7_75t_L] 0]
  dict for {net_name iterms} $groups {
    if {$wire_only} {
      set net [[ord::get_db_block] findNet $net_name]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set worst 0
      foreach item $iterms {
        set slew [get_property [lindex $item 1] slew_max]
        if {$slew > $worst} {
          set worst $slew
        }
      }
      if {$worst - [get_property [sta_pin $driver] slew_max] <= 30} {
        continue
      }
    }
    set sx 0
    set sy 0
    set pins {}
    foreach item $iterms {
      lassign $item iterm pin
      lassign [[$iterm getInst] getLocation] x y
      incr sx $x
      incr sy $y
      lappend pins $pin
    }
    set n [llength $iterms]
    set x [expr {$sx / $n / 1000.0}]
    set y [expr {$sy / $n / 1000.0}]
    # Named here: without -buffer_name the command stopped OpenROAD with a
    # segmentation fault in dbBlock::makeNewInstName.
    incr inserted
    insert_buffer -buffer_cell $buffer -load_pins $pins -location [list $x $y] \
      -buffer_name eco_split_$inserted -net_name eco_split_net_$inserted
    utl::info FLW 1017 "ECO: buffer for $n loads of $net_name over their transition limit, at ($x, $y) um."
  }
  utl::info FLW 1018 "ECO: $inserted buffers for loads over their transition limit; [llength [slew_violators]] pins still over."
}

# A clock buffer whose net is over its transition limit and whose loads lie
# far from it is moved halfway between its own driver and its loads'
# centroid (variant a0r: clkbuf_5_1__f_clk stood beside its parent at
# x = 89.6 um while its 16 leaf buffers lay at x = 4 to 15 um, and their
# inputs read 149 ps at SS). The wire stays about as long, so the subtree's
# latency changes little; legalization then places the buffer.
proc center_clock_drivers {} {
  set moved [dict create]
  foreach name [slew_violators] {
    set inst [slew_driver $name]
    if {$inst eq ""} {
      continue
    }
    set inst_name [get_full_name $inst]
    if {[dict exists $moved $inst_name] || ![dict exists $::clock_drivers $inst_name]
        || ![regexp {^BUF} [[$inst liberty_cell] name]]} {
      continue
    }
    set db_inst [sta::sta_to_db_inst $inst]
    set sx 0
    set sy 0
    set loads 0
    set source ""
    foreach iterm [$db_inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load getInst] ne $db_inst} {
            lassign [[$load getInst] getLocation] x y
            incr sx $x
            incr sy $y
            incr loads
          }
        }
      } elseif {[$iterm isInputSignal] && [$net getFirstOutput] ne "NULL"} {
        set source [[$net getFirstOutput] getInst]
      }
    }
    if {$loads == 0 || $source eq ""} {
      continue
    }
    lassign [$source getLocation] px py
    set x [expr {($px + $sx / $loads) / 2}]
    set y [expr {($py + $sy / $loads) / 2}]
    lassign [$db_inst getLocation] ox oy
    utl::info FLW 1015 "ECO: clock buffer $inst_name moved from ([expr {$ox / 1000.0}], [expr {$oy / 1000.0}]) toward its $loads loads, to ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um."
    $db_inst setLocation $x $y
    dict set moved $inst_name 1
  }
  utl::info FLW 1016 "ECO: [dict size $moved] clock buffers moved toward their loads."
}
proc size_up_slew_drivers {} {
  set sized 0
  set tried [dict create]
  for {set round 0} {$round < 12} {incr round} {
    set progress 0
    foreach name [slew_violators] {
      set inst [slew_driver $name]
      if {$inst eq ""} {
        continue
      }
      set inst_name [get_full_name $inst]
      # clock tree cells are left to the tree: sized here, their nets were
      # one suspect of GRT-0703 in repair_timing (variant a0, second try)
      if {[dict exists $::kept_names $inst_name] || [dict exists $::clock_drivers $inst_name]
          || [dict exists $tried $inst_name/$round]} {
        continue
      }
      dict set tried $inst_name/$round 1
      set bigger [next_size [[$inst liberty_cell] name]]
      if {$bigger eq ""} {
        continue
      }
      replace_cell $inst $bigger
      incr sized
      incr progress
    }
    if {$progress == 0} {
      break
    }
  }
  utl::info FLW 1013 "ECO: $sized size steps on drivers of pins over their transition limit; [llength [slew_violators]] pins still over."
}

# The timing pin of an odb pin (the database escapes brackets in names)
proc sta_pin {iterm} {
  return [sta::find_pin [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}
# Clock nets with a load over the clock transition limit at the slow corner:
# net name -> worst load slew (ps). OpenSTA applies the SDC's -clock_path
# limit to the registers' clock pins but reported the tree's own buffer
# inputs against the data limit (variant a0v: 15 leaf buffer inputs of
# clknet_5_1__leaf_clk at 136 to 149 ps listed against 120 ps), so the
# loads are read here one by one.
proc slow_clock_nets {limit} {
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} {
      continue
    }
    set worst 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [sta_pin $iterm]
      if {$pin eq "NULL" || $pin eq ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
    if {$worst > $limit} {
      dict set found [$net getName] $worst
    }
  }
  return $found
}
# End of stage shift, ECO_SLEW_MODE=targeted: a clock
# buffer whose net has a load over the clock limit is moved halfway from
# its parent's driver toward its loads' centroid (variant a0v:
# clkbuf_5_1__f_clk stood at (89.6, 17.0) um beside its parent, with its
# 16 leaf buffers' centroid at (11.7, 29.1) um). Each of the two wires is
# then about half as long. A net driven by a port gets a buffer halfway
# between the port and its loads instead (after the estimates, below).
set ::moved_clock [dict create]
set ::port_clock_nets {}
proc move_clock_drivers {} {
  set block [ord::get_db_block]
  dict for {name worst} [slow_clock_nets $::clock_slew_limit] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $::kept_names [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set sx 0
    set sy 0
    set loads 0
    foreach load [$net getITerms] {
      if {[$load getInst] ne $inst} {
        lassign [[$load getInst] getLocation] x y
        incr sx $x
        incr sy $y
        incr loads
      }
    }
    set source ""
    foreach iterm [$inst getITerms] {
      set in [$iterm getNet]
      if {[$iterm isInputSignal] && $in ne "NULL" && [$in getSigType] ni {POWER GROUND}} {
        if {[$in getFirstOutput] ne "NULL"} {
          lassign [[[$in getFirstOutput] getInst] getLocation] px py
        } elseif {[llength [$in getBTerms]]} {
          set box [[lindex [$in getBTerms] 0] getBBox]
          set px [$box xMin]
          set py [$box yMin]
        } else {
          continue
        }
        set source [list $px $py]
      }
    }
    if {$loads == 0 || $source eq ""} {
      continue
    }
    lassign $source px py
    set x [expr {($px + $sx / $loads) / 2}]
    set y [expr {($py + $sy / $loads) / 2}]
    lassign [$inst getLocation] ox oy
    $inst setLocation $x $y
    dict set ::moved_clock [$inst getName] $name
    # The nets on both sides get new names, so that stage func's reads of
    # the source's extraction pass them over and the global route's
    # estimates stand for them
    foreach iterm [$inst getITerms] {
      set n [$iterm getNet]
      if {$n ne "NULL" && [$n getSigType] ni {POWER GROUND} && ![string match *_eco_moved [$n getName]]} {
        $n rename [$n getName]_eco_moved
      }
    }
    utl::info FLW 1015 "ECO: clock buffer [$inst getName] ([[$inst getMaster] getName], load at [format %.1f $worst] ps) moved from ([expr {$ox / 1000.0}], [expr {$oy / 1000.0}]) toward its $loads loads, to ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um."
  }
  utl::info FLW 1016 "ECO: [dict size $::moved_clock] clock buffers moved toward their loads."
  set out [open $::results/eco_clock_moves.tcl w]
  puts $out "# Written by flow/scripts/eco.tcl (stage shift, ECO_SLEW_MODE=targeted): clock buffers moved and the nets whose loads were over the clock transition limit"
  puts $out [list set ::moved_clock $::moved_clock]
  close $out
}
# Stage func, after the estimates: each port's clock net over the limit
# gets its buffer. (Sizing the moved buffers up here, with replace_cell,
# left the estimator with invalid parasitics, and the next resizer command
# stopped with EST-0104 "inconsistent parasitics state".)
proc finish_clock_moves {} {
  set block [ord::get_db_block]
  dict for {name worst} [slow_clock_nets $::clock_slew_limit] {
    set net [$block findNet $name]
    # revision B0 keeps the clock tree as A0 has it
    if {$::frozen} {
      continue
    }
    if {[$net getFirstOutput] eq "NULL" && [llength [$net getBTerms]]} {
      lappend ::port_clock_nets $name
      utl::info FLW 1023 "ECO: clock net $name from a port has a load at [format %.1f $worst] ps."
    }
  }
  set inserted 0
  foreach name $::port_clock_nets {
    set net [$block findNet $name]
    set box [[lindex [$net getBTerms] 0] getBBox]
    set sx 0
    set sy 0
    set pins {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      incr sx $x
      incr sy $y
      lappend pins [sta_pin $iterm]
    }
    set n [llength $pins]
    set x [expr {([$box xMin] + $sx / $n) / 2 / 1000.0}]
    set y [expr {([$box yMin] + $sy / $n) / 2 / 1000.0}]
    incr inserted
    insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx16f_ASAP7_75t_L] 0] -load_pins $pins \
      -location [list $x $y] -buffer_name eco_clock_port_$inserted -net_name eco_clock_port_net_$inserted
    utl::info FLW 1024 "ECO: buffer for the $n loads of port net $name at ($x, $y) um."
  }
  set left [slow_clock_nets $::clock_slew_limit]
  utl::info FLW 1025 "ECO: [dict size $left] clock nets with a load over $::clock_slew_limit ps after the moves (estimated): [dict keys $left]"
}
# Detailed placement with every placed cell locked except those named: it
# legalizes them, and it sets up the placer's grid, which insert_buffer
# needs in this session (without it, the first insert_buffer of stage func
# stopped OpenROAD with a floating point exception in
# dpl::Opendp::pointOffMacro, variant a0w).
proc place_only {names} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $names} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
# Nets that a detailed router's marker report names, power and ground left out
proc marker_nets {report} {
  set names [dict create]
  set f [open $report]
  foreach line [split [read $f] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> srcs]} {
      foreach src $srcs {
        if {[regexp {^net:(.+)$} $src -> name] && $name ni {VDD VSS}} {
          dict set names $name 1
        }
      }
    }
  }
  close $f
  return [dict keys $names]
}

remove_fillers
if {$stage eq "func" && [file exists $results/eco_clock_moves.tcl]} {
  source $results/eco_clock_moves.tcl
}
# Stage func first routes the whole design globally in this session, with the
# flow's layers: the global routes read from the routed database's guides
# do not reach every pin (see below), and the estimates and the incremental
# route of the repairs rest on them.
# The global router takes a net with a detailed wire as routed and keeps
# the route it reads from that wire even after the resizer has changed the
# net's pins: with the wires in place, global_route routed 6 nets, and
# repair_design then stopped with RSZ-0074 on a net that it had just split
# (commit 50629a1). So every wire is detached for this stage, with its net's
# pins noted, the whole design is routed globally, and after the repairs a
# wire goes back to its net only if the net still has the same pins; the
# others lose their wires and are routed again.
proc net_signature {net} {
  set ids {}
  foreach iterm [$net getITerms] {
    lappend ids i[$iterm getId]
  }
  foreach bterm [$net getBTerms] {
    lappend ids b[$bterm getId]
  }
  return [lsort $ids]
}
set ::detached [dict create]
if {$stage eq "func"} {
  foreach net [$block getNets] {
    $net clearGuides
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    dict set ::detached [$net getName] [list $wire [net_signature $net]]
    $wire detach
  }
  utl::info FLW 1019 "ECO: [dict size $::detached] wires detached for the global route of stage func."
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -congestion_iterations 15 -allow_congestion -verbose
}
# The resizer's moves estimate new wires on the global route (without one
# open, the first buffer removal stops OpenROAD with a segmentation fault).
global_route -start_incremental
# The resizer estimates the nets that it changes only once it has a source
# of estimates: without one (EST-0027, "using wire load models") a new or
# changed net had no wire at all, so repair_design took long nets for met
# (variant a0r left 61 pins over 120 ps). Global-route estimates are set
# for every net, and sign-off's extraction is then read again over them, so
# nets that the round does not touch keep their extracted parasitics. With
# placement estimates, repair_timing stopped with GRT-0703 (no global-route
# segment reaches a pin) after repair_design, in three tries of variant a0;
# with global-route estimates, repair_design stopped at once with RSZ-0074
# (the global route of net47084 reaches 8 of its 9 pins), after EST-0026
# warnings of missing routes to clock pins. The global routes read from the
# routed database's guides do not reach every pin, so stage func routes
# globally first (above); stage shift, which only repairs timing, estimates
# on the guides (run record "Closure ECO with buffers").
estimate_parasitics -global_routing
read_spef -corner slow $parasitics/SS.spef
read_spef -corner fast $parasitics/FF.spef

if {$stage eq "shift"} {
  # Transitions are repaired in stage func only: stage func reads the
  # source's extraction, which no longer fits the nets that stage shift
  # changed, and with 407 transition buffers made here (variant a0, first
  # try) it read setup at -122.9 ps on 338 endpoints.
  repair_timing -setup -setup_margin $setup_margin -max_passes $setup_passes
  repair_timing -hold -hold_margin $hold_margin
} else {
  # To a margin (ECO_SLEW_MARGIN, 15% by default): the resizer's own
  # estimate of a changed net's wire reads under sign-off's extraction.
  # center_clock_drivers is not called: a buffer moved with odb is not
  # rerouted by the incremental global route, and repair_timing then
  # stopped with GRT-0703 (variant a0, first try).
  if {$::slew_mode eq "targeted"} {
    place_only {}
    finish_clock_moves
    set limit [data_slew_limit]
    set_max_transition [expr {$limit * (1 - $::slew_margin / 100.0)}] [current_design]
    # Every insert_buffer before the first replace_cell: see finish_clock_moves
    split_slew_nets 1
    size_up_slew_drivers
    set_max_transition $limit [current_design]
    utl::info FLW 1026 "ECO: [llength [slew_violators]] pins over the data limit of $limit ps after the targeted repair."
  } else {
    repair_design -slew_margin $::slew_margin
    size_up_slew_drivers
    split_slew_nets
  }
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $setup_passes
  repair_timing -hold -hold_margin $hold_margin
}

# Legalize only what the round added or resized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
eco_report $results/eco_${stage}_after.rpt

if {$stage eq "shift"} {
  global_route -end_incremental -allow_congestion
  # Moved with odb after the round's last resizer command: moved earlier in
  # stage func (variant a0w, first try), the next resizer command there
  # stopped with EST-0104 "inconsistent parasitics state".
  file delete $results/eco_clock_moves.tcl
  if {$::slew_mode eq "targeted"} {
    move_clock_drivers
    place_only [dict keys $::moved_clock]
  }
  write_db $results/eco_shift.odb
  exit
}

# Nets whose pins were added, resized or moved lose their wires
set changed_insts 0
set dirty [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed_insts
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set dirty [$net getName] $net
    }
  }
}
set marker_nets 0
if {$stage eq "func" && $::marker_report ne ""} {
  foreach name [marker_nets $::marker_report] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net ne "NULL" && ![dict exists $dirty [$net getName]]} {
      dict set dirty [$net getName] $net
      incr marker_nets
    }
  }
  utl::info FLW 1027 "ECO: $marker_nets more nets named in $::marker_report to route again."
}
set removed 0
foreach name [array names before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
foreach net [dict values $dirty] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# Stage func: detached wires go back to nets whose pins are unchanged
set reattached 0
set dropped 0
dict for {name item} $::detached {
  lassign $item wire signature
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $dirty $name] || [net_signature $net] ne $signature} {
    odb::dbWire_destroy $wire
    incr dropped
    continue
  }
  $wire attach $net
  incr reattached
}
if {[dict size $::detached]} {
  utl::info FLW 1020 "ECO: $reattached wires attached again, $dropped dropped with their nets' changed pins."
}
utl::info FLW 991 "ECO: $changed_insts cells added, resized or moved, $removed removed, [dict size $dirty] nets to route again."

write_changes $results/eco_changes.txt

global_route -end_incremental -allow_congestion

# The detailed route, fill and the final database are a session of their
# own (flow/scripts/eco_route.tcl), which needs no timing data
write_db $results/eco_preroute.odb

