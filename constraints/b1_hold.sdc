# Revision B1 overlay

# Read this after a level's own constraints in every mode.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 85 [current_design]
