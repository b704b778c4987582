# Macro placement of thurso_rbu on the L-shaped core

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set margin $::env(THURSO_CORE_MARGIN)
set die_width $::env(THURSO_DIE_WIDTH)
set die_height $::env(THURSO_DIE_HEIGHT)
set notch_x $::env(THURSO_NOTCH_X)
set notch_y $::env(THURSO_NOTCH_Y)
set core_top [expr {$die_height - $margin}]
set core_right [expr {$die_width - $margin}]

# Find the macros by master and instance name
set ::thurso_macros [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {$master eq "fakeram_256x128" && [regexp {^u_port([0-3])\.u_bitmap\.u_macro$} $name -> index]} {
    dict set ::thurso_macros bitmap$index $inst
  } elseif {$master eq "fakeram_256x128" && [regexp {^u_bank([0-3])\.u_table\.u_macro$} $name -> index]} {
    dict set ::thurso_macros table$index $inst
  } elseif {$master eq "fakeram7_64x256" && [regexp {^u_copy\.u_line_(low|high)\.u_macro$} $name -> half]} {
    dict set ::thurso_macros line_$half $inst
  } else {
    utl::error FLW 901 "Macro $name ($master) has no place in the floorplan."
  }
}
if {[dict size $::thurso_macros] != 10} {
  utl::error FLW 902 "Expected ten macros, found [dict keys $::thurso_macros]."
}

# The line buffer stands under the notch, the rest under the core's top.
dict for {key inst} $::thurso_macros {
  set ::thurso_top_limit($inst) [expr {round($core_top * $dbu)}]
}
foreach half {low high} {
  set ::thurso_top_limit([dict get $::thurso_macros line_$half]) [expr {round(($notch_y - $margin) * $dbu)}]
}

# place_macro puts the pins on the M4 and M5 tracks, which can move a macro
# past the core edge by a fraction of a track. Such a macro is moved back by
# whole tracks (48 nm is both pitches).
proc place_inside {inst x y orientation} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pitch 48
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set box [$inst getBBox]
  set core [$block getCoreArea]
  set dx 0
  set dy 0
  if {[$box xMin] < [$core xMin]} { set dx [expr {$pitch * int(ceil(double([$core xMin] - [$box xMin]) / $pitch))}] }
  if {[$box xMax] > [$core xMax]} { set dx [expr {-$pitch * int(ceil(double([$box xMax] - [$core xMax]) / $pitch))}] }
  if {[$box yMin] < [$core yMin]} { set dy [expr {$pitch * int(ceil(double([$core yMin] - [$box yMin]) / $pitch))}] }
  if {[$box yMax] > $::thurso_top_limit($inst)} { set dy [expr {-$pitch * int(ceil(double([$box yMax] - $::thurso_top_limit($inst)) / $pitch))}] }
  if {$dx != 0 || $dy != 0} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $inst setPlacementStatus LOCKED
  }
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Table and bitmap rows
# Each row is two facing pairs. The left macro of a pair is mirrored, so both
# pin edges face the channel between them, and the pairs stand back to back.
# A strip along the west edge is left to the port registers.
set port_strip 20.0
set channel 15.0
lassign [macro_size [dict get $::thurso_macros bitmap0]] ram_width ram_height
set pair_x [list [expr {$margin + $port_strip}] \
                 [expr {$margin + $port_strip + 2 * $ram_width + $channel}]]
set row_y [dict create bitmap [expr {$core_top - $ram_height}] table $margin]
set ::thurso_channels {}
foreach kind {bitmap table} {
  set y [dict get $row_y $kind]
  foreach pair {0 1} {
    set x [lindex $pair_x $pair]
    place_inside [dict get $::thurso_macros $kind[expr {2 * $pair}]] $x $y MY
    place_inside [dict get $::thurso_macros $kind[expr {2 * $pair + 1}]] [expr {$x + $ram_width + $channel}] $y R0
    lappend ::thurso_channels [list [expr {$x + $ram_width}] $y \
      [expr {$x + $ram_width + $channel}] [expr {$y + $ram_height}]]
  }
}

# Line buffer
# Both halves stand against the east edge under the notch, pins facing west,
# so that read data from the notch's south edge reaches them directly.
# The halves stand line_gap apart. Abutted, the lower half's obstruction lay
# 48 nm below the upper half's pin rd_out[0] on M4, so that no wire to the pin
# cleared it: the router's last marker on variant t3 (run record "Detailed
# route of variant t3"). The gap is eight rows, which the macro halo leaves
# free of cells, so it is routing space only.
set line_gap 2.16
lassign [macro_size [dict get $::thurso_macros line_low]] line_width line_height
set line_x [expr {$core_right - $line_width}]
place_inside [dict get $::thurso_macros line_low] $line_x [expr {$notch_y - $margin - $line_height}] R0
set line_low_bottom [expr {double([[[dict get $::thurso_macros line_low] getBBox] yMin]) / $dbu}]
place_inside [dict get $::thurso_macros line_high] $line_x [expr {$line_low_bottom - $line_gap - $line_height}] R0
set line_high_top [expr {double([[[dict get $::thurso_macros line_high] getBBox] yMax]) / $dbu}]
if {$line_low_bottom - $line_high_top < $line_gap - 0.05} {
  utl::error FLW 903 "The line buffer halves stand [expr {$line_low_bottom - $line_high_top}] um apart, less than $line_gap."
}

# Channels
# The rows stop MACRO_ROWS_HALO short of every macro, which is the halo. Soft
# blockages keep the placer's logic out of the pin channels, where only
# repair buffers may go later.
set halo $::env(MACRO_ROWS_HALO_X)
foreach region $::thurso_channels {
  lassign $region x1 y1 x2 y2
  create_blockage -region [list [expr {$x1 + $halo}] $y1 [expr {$x2 - $halo}] $y2] -soft
}

# Inner corner
# The 512-bit write path runs past the inner corner to the notch's west edge,
# so the cells around it are held to half density. The limit is soft, or the
# detailed placer would treat it as a hard blockage; create_blockage cannot
# make a blockage both soft and partial.
set corner_reach 20.0
set corner_x [expr {$notch_x - $margin}]
set corner_y [expr {$notch_y - $margin}]
foreach region [list \
    [list [expr {$corner_x - $corner_reach}] [expr {$corner_y - $corner_reach}] $corner_x [expr {$corner_y + $corner_reach}]] \
    [list $corner_x [expr {$corner_y - $corner_reach}] [expr {$corner_x + $corner_reach}] $corner_y]] {
  set limit [create_blockage -region $region -max_density 50]
  $limit setSoft
}
