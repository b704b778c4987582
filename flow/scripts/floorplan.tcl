# Floorplan of thurso_rbu, after the die and rows exist

set flow_scripts [file dirname [info script]]
source $flow_scripts/macros.tcl
source $flow_scripts/power_channels.tcl
source $flow_scripts/pins.tcl
source $flow_scripts/scan_swap.tcl
