# PRODUCTION REVISION
# Read after either mode's constraints. The production stepping allows more
# clock skew in hold and less transition on every net.
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 1.0 [current_design]
