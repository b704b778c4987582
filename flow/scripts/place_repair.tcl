# Setup repair on the placed design, before the clock tree
# The placer's own repair only fixes slew, capacitance and fanout. Paths
# that the placement left long are sized, swapped to a faster Vt or buffered
# here, so that the tree starts from a placement that nearly meets timing.

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0
detailed_placement
utl::info FLW 951 "Placement violations after repair: [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
