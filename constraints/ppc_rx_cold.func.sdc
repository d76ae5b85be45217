source [file join [file dirname [info script]] ppc_rx.func.sdc]

# COLD GRADE
# The cold-water grade raises hold uncertainty and tightens transition;
# every other value is the base revision's.
set_clock_uncertainty -hold 0.060 [all_clocks]
set_max_transition 0.8 [current_design]
