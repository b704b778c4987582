# Scan stitching after global placement
# Chain 15 holds the hclk registers alone. Chains 0 to 14 share the clk
# registers, each taking an equal share of a vertical strip of the die, up
# the strip's west half and down its east half, so that both of its ends lie
# near the south edge. A synchronizer's first stage is followed by its second
# stage, so no chain ends on a first stage.

set block [ord::get_db_block]
set db [ord::get_db]
set chains 16
set clk_chains 15

proc scan_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers of each clock
set domain [dict create]
foreach clock {clk hclk} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {[dict exists $domain $inst]} {
        utl::error FLW 941 "Scan flop [$inst getName] is clocked by clk and hclk."
      }
      dict set domain $inst $clock
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $domain $inst]} {
    utl::error FLW 942 "Scan flop [$inst getName] has no clock."
  }
}

# Synchronizer pairs: a first stage and the flop that its output feeds
set first_stages [dict create]
dict for {inst clock} $domain {
  if {[regexp {(^|\.)stage1(\[[0-9]+\])?(\$|$)} [$inst getName]]} {
    dict set first_stages $inst {}
  }
}
dict for {inst unused} $first_stages {
  set output [[$inst findITerm QN] getNet]
  set next {}
  set candidates [list $output]
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$load getMaster] getName]]} {
      lappend candidates [[$load findITerm Y] getNet]
    }
  }
  foreach net $candidates {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [dict exists $domain [$iterm getInst]]} {
        lappend next [$iterm getInst]
      }
    }
  }
  if {[llength $next] == 1 && ![dict exists $first_stages [lindex $next 0]]} {
    dict set first_stages $inst [lindex $next 0]
  }
}

# Units: a flop, or a first stage with its second stage
set units {clk {} hclk {}}
set paired [dict create]
dict for {inst second} $first_stages {
  if {$second ne ""} {
    dict set paired $second 1
  }
}
dict for {inst clock} $domain {
  if {[dict exists $paired $inst]} {
    continue
  }
  set members [list $inst]
  if {[dict exists $first_stages $inst] && [dict get $first_stages $inst] ne ""} {
    lappend members [dict get $first_stages $inst]
  }
  lassign [scan_location $inst] x y
  dict lappend units $clock [list $x $y $members]
}

# Order one group of units: up the west half, down the east half.
proc scan_order {group} {
  set by_x [lsort -integer -index 0 $group]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]
  set flops {}
  foreach unit [concat $up $down] {
    lappend flops {*}[lindex $unit 2]
  }
  return $flops
}

# Split the clk units into strips of equal flop count.
set clk_units [lsort -integer -index 0 [dict get $units clk]]
set clk_flops 0
foreach unit $clk_units {
  incr clk_flops [llength [lindex $unit 2]]
}
set orders {}
set group {}
set count 0
set chain 0
foreach unit $clk_units {
  lappend group $unit
  incr count [llength [lindex $unit 2]]
  if {$chain < $clk_chains - 1 && $count >= round(double($clk_flops) * ($chain + 1) / $clk_chains)} {
    lappend orders [scan_order $group]
    set group {}
    incr chain
  }
}
lappend orders [scan_order $group]
if {[llength $orders] != $clk_chains} {
  utl::error FLW 943 "Built [llength $orders] clk chains instead of $clk_chains."
}

# Strips go to the scan ports in the order of the ports along the south edge.
set ports {}
for {set index 0} {$index < $clk_chains} {incr index} {
  set pin [lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0]
  lappend ports [list $index [[$pin getBBox] xMin]]
}
set chain_of_strip {}
foreach port [lsort -integer -index 1 $ports] {
  lappend chain_of_strip [lindex $port 0]
}
set chain_flops [dict create]
for {set strip 0} {$strip < $clk_chains} {incr strip} {
  dict set chain_flops [lindex $chain_of_strip $strip] [lindex $orders $strip]
}
dict set chain_flops 15 [scan_order [dict get $units hclk]]

# A port's buffer: the one already there, else a new one beside the pin.
proc port_buffer {port_name direction} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  regsub -all {[\[\]]} $port_name _ base
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master ${base}scan_buffer]
  lassign [scan_location [lindex [$bterm getBPins] 0]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block ${base}scan]
  if {$direction eq "input"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $inner
  }
  return $buffer
}

# Stitch
set tie_cells [dict create]
dict for {chain flops} $chain_flops {
  set source [[[port_buffer "scan_in\[$chain\]" input] findITerm Y] getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $source
    set source [[$flop findITerm QN] getNet]
  }
  set out_buffer [port_buffer "scan_out\[$chain\]" output]
  set driven [[$out_buffer findITerm A] getNet]
  foreach iterm [$driven getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set tie_cells [$iterm getInst] 1
    }
  }
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $source
  utl::info FLW 944 "Scan chain $chain: [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]."
}

# The tie cells that drove the scan outputs go when nothing else uses them.
dict for {tie unused} $tie_cells {
  set net [[$tie findITerm L] getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
