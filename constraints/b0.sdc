# Thurso-RBU revision B0: read after the mode's A0 constraints (func.sdc or
# shift.sdc), times in ps.
#
# An aging analysis of the previous stepping raises the hold uncertainty to
# 10 ps and cuts the data transition limit to 90 ps; the clock paths keep
# 60 ps (Thurso-RBU specification, section "Revision B0"). Setup uncertainty, periods,
# port budgets and exceptions stay as in A0.

set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 90 [current_design]
set_max_transition -clock_path 60 [all_clocks]
