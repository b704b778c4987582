# Pin placement of thurso_rbu on the edges of the L

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set margin $::env(THURSO_CORE_MARGIN)
set die_width $::env(THURSO_DIE_WIDTH)
set die_height $::env(THURSO_DIE_HEIGHT)
set notch_x $::env(THURSO_NOTCH_X)
set notch_y $::env(THURSO_NOTCH_Y)

# Sort the ports into groups, bus bits in order
set groups [dict create]
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    set base $name
    set bit 0
  }
  lappend ports [list $base $bit $name]
}
foreach port [lsort -integer -index 1 $ports] {
  lassign $port base bit name
  if {[regexp {^core([0-3])_} $base -> core]} {
    set group core$core
  } elseif {[regexp {^axi_(ar|r)[a-z]+$} $base]} {
    set group axi_read
  } elseif {[regexp {^axi_(aw|w|b)[a-z]+$} $base]} {
    set group axi_write
  } elseif {[regexp {^(ahb_.*|hclk|hresetn)$} $base]} {
    set group ahb
  } elseif {[regexp {^(clk|rst_n|test_mode|scan_en|scan_in|scan_out)$} $base]} {
    set group test
  } else {
    utl::error FLW 911 "Port $name has no edge in the pin plan."
  }
  dict lappend groups $group $name
}

# Put ports of one bus next to each other, keeping their first appearance.
proc by_bus {names} {
  set order {}
  foreach name $names {
    regsub {\[[0-9]+\]$} $name {} base
    dict lappend order $base $name
  }
  return [concat {*}[dict values $order]]
}

proc tracks {layer_name direction} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$direction eq "x"} {
    return [lsort -integer -unique [$grid getGridX]]
  }
  return [lsort -integer -unique [$grid getGridY]]
}

# Spread the ports over one straight edge, alternating two layers on their
# own tracks. Along x means an edge of constant y.
proc spread {names layers along edge from to inward} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / $count}]
  set used [dict create]
  set length 0.2
  set index 0
  foreach name $names {
    set layer_name [lindex $layers [expr {$index % 2}]]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set width [expr {double([$layer getWidth]) / $dbu}]
    set grid [tracks $layer_name $along]
    set target [expr {round(($from + ($index + 0.5) * $step) * $dbu)}]
    set slot [lsearch -sorted -integer -bisect $grid $target]
    if {$slot < 0} {
      set slot 0
    }
    if {$slot + 1 < [llength $grid] && abs([lindex $grid $slot+1] - $target) < abs([lindex $grid $slot] - $target)} {
      incr slot
    }
    while {[dict exists $used $layer_name,$slot]} {
      incr slot
    }
    dict set used $layer_name,$slot 1
    set position [expr {double([lindex $grid $slot]) / $dbu}]
    set depth [expr {$edge + $inward * $length / 2}]
    if {$along eq "x"} {
      place_pin -pin_name $name -layer $layer_name -location [list $position $depth] \
        -pin_size [list $width $length]
    } else {
      place_pin -pin_name $name -layer $layer_name -location [list $depth $position] \
        -pin_size [list $length $width]
    }
    incr index
  }
}

# Core ports on the west edge, core0 northmost, a quarter of the edge each
set west_length [expr {$die_height - 2 * $margin}]
foreach core {0 1 2 3} {
  set top [expr {$die_height - $margin - $core * $west_length / 4}]
  set names [lreverse [by_bus [dict get $groups core$core]]]
  spread $names {M4 M6} y 0.0 [expr {$top - $west_length / 4}] $top 1
}

# AXI read channel on the notch's south edge
spread [by_bus [dict get $groups axi_read]] {M5 M7} x $notch_y \
  [expr {$notch_x + $margin}] [expr {$die_width - $margin}] -1

# AXI write channel on the notch's west edge
spread [by_bus [dict get $groups axi_write]] {M4 M6} y $notch_x \
  [expr {$notch_y + $margin}] [expr {$die_height - $margin}] -1

# AHB, clocks, resets and scan on the south edge, east of the table row
set table_end 0
foreach index {0 1 2 3} {
  set table_end [expr {max($table_end, [[[dict get $::thurso_macros table$index] getBBox] xMax])}]
}
set south_from [expr {double($table_end) / $dbu + 5.0}]
set south_names [concat [by_bus [dict get $groups test]] [by_bus [dict get $groups ahb]]]
spread $south_names {M5 M7} x 0.0 $south_from [expr {$die_width - $margin}] 1
