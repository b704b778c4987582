# Power grid of thurso_rbu: rails on M1 and M2, straps on M8 and M9

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# M9 straps stand 10 um apart for each rail, VSS 5 um east of VDD, so bumps
# on a 50 um pitch with VDD and VSS 25 um apart land on straps. Every rail
# climbs to each M9 strap it crosses. M8 runs parallel to the rails and would
# cut off every rail beneath it, so its straps lie in power channels, bands
# of rows that the floorplan removes (flow/scripts/power_channels.tcl).
set channel_pitch $::env(THURSO_POWER_CHANNEL_PITCH)
set channel_offset [expr {$::env(THURSO_POWER_CHANNEL_FIRST_ROW) * 0.27 + 0.3}]
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M8 -width 0.48 -spacing 0.5 -pitch $channel_pitch -offset $channel_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 4.2
# pdngen sets V6 cuts 34 nm apart, where the rules want 45, and V8 cuts too
# close for the streamed layout: every connection through them takes a
# wider cut pitch.
# The rails reach the M9 straps through stacks of two cuts each: at the
# strap's full width (14 cuts) the stacks' pads, one on every rail, closed
# 1.5 um of every 5 um to vertical wires on M3, M5 and M7, and detailed
# routing met 145,000 violations after its first pass, 36,000 of them
# shorts on M3 (run record "Detailed route of variant grt2").
set cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $cut_pitch -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch

# Macro grid
# The SRAM supply pins run across the macro on M4. M5 straps over the macro
# pick them up and climb to M8 straps of their own, which join the M9 straps.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_64x256} \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.6 -pitch 4.0 -offset 2.0
add_pdn_stripe -grid sram -layer M8 -width 0.48 -spacing 2.22 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch $cut_pitch
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch $cut_pitch
