# Thurso-RBU scan shift mode (times in ps, loads in fF)

# Clocks: both come from the tester.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode: every flop shifts, the clock gates are open and the tester drives
# both resets directly past their synchronizers.
set_case_analysis 1 [get_ports {test_mode scan_en}]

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

# clk: core ports, AXI, scan chains 0 to 14, test inputs and rst_n
set clk_inputs [get_ports -filter "direction == input" {core* axi_* scan_en test_mode rst_n}]
set clk_outputs [get_ports -filter "direction == output" {core* axi_*}]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend clk_inputs [get_ports "scan_in\[$chain\]"]
  lappend clk_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_outside -max 2500 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 2500 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# hclk: AHB-Lite, scan chain 15 and hresetn
set hclk_inputs [get_ports -filter "direction == input" {ahb_* scan_in[15] hresetn}]
set hclk_outputs [get_ports -filter "direction == output" {ahb_* scan_out[15]}]
set_input_delay {*}$hclk_outside -max 2500 $hclk_inputs
set_input_delay {*}$hclk_outside -min 0 $hclk_inputs
set_output_delay {*}$hclk_outside -max 2500 $hclk_outputs
set_output_delay {*}$hclk_outside -min 0 $hclk_outputs

# clk and hclk stay asynchronous, and no chain mixes them. The functional
# crossings keep their bound of one clk period and have no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# In test mode the synchronizers are bypassed, so rst_n is the clk domain's
# reset and reaches the hclk domain's synchronizer of that reset state
# (u_ahb.u_clk_reset_sync) as a clk to hclk crossing. The tester changes
# rst_n up to 2.5 ns after clk, so the crossing's bound of one clk period
# counts from there: 2,500 + 1,111 ps. No clk register synchronizes the hclk
# reset state, so hresetn needs no such bound.
set_max_delay 3611 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks hclk]

# The first stage of each reset synchronizer takes its reset asynchronously,
# and has no hold check in mode func. In mode shift scan_en is held at 1, so
# that stage, like every register, loads its scan input (SDFHx1 takes SI
# when SE is 1) and never samples the reset at D. The scan shift simulation
# (make scan-sim) drives rst_n and hresetn at random on every cycle of the
# shift and requires every chain to shift unchanged.
set_false_path -hold -from [get_ports {rst_n hresetn}] \
  -to [get_pins {u_clk_reset_sync.stage1*/D u_hclk_reset_sync.stage1*/D}]
