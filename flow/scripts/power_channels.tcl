# Power channels under the M8 straps
# A channel is THURSO_POWER_CHANNEL_ROWS rows every THURSO_POWER_CHANNEL_PITCH,
# from row THURSO_POWER_CHANNEL_FIRST_ROW upwards, which leaves 0.3 um
# between each M8 strap and the nearest rail that remains.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [expr {round(0.27 * $dbu)}]
set core_bottom [[$block getCoreArea] yMin]
set pitch_rows [expr {round($::env(THURSO_POWER_CHANNEL_PITCH) / 0.27)}]
set first_row $::env(THURSO_POWER_CHANNEL_FIRST_ROW)
set channel_rows $::env(THURSO_POWER_CHANNEL_ROWS)

set removed 0
foreach row [$block getRows] {
  set index [expr {([[$row getBBox] yMin] - $core_bottom) / $row_height}]
  set phase [expr {($index - $first_row) % $pitch_rows}]
  if {$index >= $first_row && $phase < $channel_rows} {
    odb::dbRow_destroy $row
    incr removed
  }
}
utl::info FLW 931 "Power channels: $removed rows removed."
