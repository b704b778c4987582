# Facts of a thurso_rbu database for scripts/check_floorplan.py, as JSON.
# Environment: FACTS_DB (the database), FACTS_OUT (the JSON file).

read_db $::env(FACTS_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_box {box} {
  global dbu
  return [format {[%.4f, %.4f, %.4f, %.4f]} [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

set out [open $::env(FACTS_OUT) w]
puts $out "\{"

# Outline
set points [[$block getDieAreaPolygon] getPoints]
set die {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend die [format {[%.4f, %.4f]} [expr {double([$point x]) / $dbu}] [expr {double([$point y]) / $dbu}]]
}
puts $out "\"die\": \[[join $die {, }]\],"
puts $out "\"core\": [json_box [$block getCoreArea]],"
set rows {}
foreach row [$block getRows] {
  lappend rows [json_box [$row getBBox]]
}
puts $out "\"rows\": \[[join $rows {, }]\],"

# Blockages
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages "\{\"box\": [json_box [$blockage getBBox]], \"soft\": [expr {[$blockage isSoft] ? "true" : "false"}], \"max_density\": [$blockage getMaxDensity]\}"
}
puts $out "\"blockages\": \[[join $blockages {, }]\],"

# Instances: master, kind, placement
set insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set entry "\{\"name\": [json_string [$inst getName]], \"master\": [json_string [$master getName]],\
 \"block\": [expr {[$master isBlock] ? "true" : "false"}], \"area\": [format %.5f $area],\
 \"orient\": \"[$inst getOrient]\", \"status\": \"[$inst getPlacementStatus]\", \"box\": [json_box [$inst getBBox]]"
  if {[string match SDF* [$master getName]]} {
    set pins {}
    foreach pin {CLK SI SE QN} {
      set net [[$inst findITerm $pin] getNet]
      lappend pins "\"$pin\": [expr {$net eq "NULL" ? "null" : [json_string [$net getName]]}]"
    }
    append entry ", \"pins\": \{[join $pins {, }]\}"
  }
  lappend insts "$entry\}"
}
puts $out "\"instances\": \[[join $insts ",\n"]\],"

# Nets with their drivers and loads, for tracing chains and clocks
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    set text [json_string "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[$iterm isOutputSignal]} {
      lappend drivers $text
    } else {
      lappend loads $text
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [json_string "port:[$bterm getName]"]
    } else {
      lappend loads [json_string "port:[$bterm getName]"]
    }
  }
  lappend nets "[json_string [$net getName]]: \{\"drivers\": \[[join $drivers {, }]\], \"loads\": \[[join $loads {, }]\]\}"
}
puts $out "\"nets\": \{[join $nets ",\n"]\},"

# Pins
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pins "\{\"name\": [json_string [$bterm getName]], \"layer\": \"[[$box getTechLayer] getName]\", \"box\": [json_box $box]\}"
    }
  }
}
puts $out "\"pins\": \[[join $pins ",\n"]\],"

# Supply wires above the rails
set supply {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] ni {M1 M2}} {
        lappend supply "\{\"net\": \"[$net getName]\", \"layer\": \"[[$wire getTechLayer] getName]\", \"box\": [json_box $wire]\}"
      }
    }
  }
}
puts $out "\"supply\": \[[join $supply ",\n"]\]"

puts $out "\}"
close $out
