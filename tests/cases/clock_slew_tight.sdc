# ----------------------------------------------------------------------------
# clock_slew_tight.sdc    functional mode with an unmeetable clock slew limit
# ----------------------------------------------------------------------------

source sdc/skikda_mee_func.sdc

# No clock tree in the kit reaches 5 ps, so every tree pin is over
set_max_transition 5 -clock_path [all_clocks]
