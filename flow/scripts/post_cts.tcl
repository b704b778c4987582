# After the clock tree: port budgets against the built tree, then repair
# SDC_FILE is unset by this stage, so the flow passes the constraints as
# THURSO_SDC. Sourced again with ::clock_tree_built set, the SDC propagates
# the clocks and counts port delays from the registers' mean clock arrival.

set ::clock_tree_built 1
source $::env(THURSO_SDC)
estimate_parasitics -placement

# Hold is repaired with the HB delay cells, which the platform's list bars,
# so that hold buffers stay a small share of the cell area.
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_*]
repair_timing_helper
detailed_placement
