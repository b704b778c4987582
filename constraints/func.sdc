# Thurso-RBU functional mode (times in ps, loads in fF)

# Clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# The same file serves before and after the clock tree: the flow sets
# ::clock_tree_built once the tree exists and sources this file again.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode: scan shift and the reset bypass are off in functional operation.
# The flow leaves scan_en free (THURSO_SCAN_FREE), so that it gets a buffer
# tree and the shift paths between chain neighbours get hold repair.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::env(THURSO_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_max_transition 120 [current_design]
set_max_transition -clock_path 60 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM macros have a typical view only, so they take 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# clk: core ports
set core_inputs [get_ports -filter "direction == input" core*]
set core_outputs [get_ports -filter "direction == output" core*]
set_input_delay {*}$clk_outside -max 445 $core_inputs
set_input_delay {*}$clk_outside -min 0 $core_inputs
set_output_delay {*}$clk_outside -max 445 $core_outputs
set_output_delay {*}$clk_outside -min 0 $core_outputs

# clk: AXI master
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$clk_outside -max 390 $axi_inputs
set_input_delay {*}$clk_outside -min 0 $axi_inputs
set_output_delay {*}$clk_outside -max 390 $axi_outputs
set_output_delay {*}$clk_outside -min 0 $axi_outputs

# clk: scan chains 0 to 14 and the static test inputs
set clk_scan_inputs [get_ports {scan_en test_mode}]
set clk_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend clk_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_outside -max 445 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 445 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs

# The flow's free scan_en settles long before the first shift edge, so only
# its hold is timed there. Sign-off holds it at 0 in this mode.
if {[info exists ::env(THURSO_SCAN_FREE)]} {
  set_false_path -setup -from [get_ports scan_en]
}

# hclk: AHB-Lite
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$hclk_outside -max 1250 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 1250 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# hclk: scan chain 15 holds the hclk registers alone.
set_input_delay {*}$hclk_outside -max 445 [get_ports {scan_in[15]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$hclk_outside -max 445 [get_ports {scan_out[15]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[15]}]

# Asynchronous resets
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$hclk_outside 0 [get_ports hresetn]

# rst_n and hresetn are asynchronous and only reach the first stage of their
# reset synchronizers, so their paths are bounded to one period of that
# domain and have no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# clk and hclk are asynchronous. Every crossing passes a two-flop synchronizer
# or is data held stable under a synchronized request, so it is bounded to
# one clk period, which keeps the data ahead of its request, and has no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
