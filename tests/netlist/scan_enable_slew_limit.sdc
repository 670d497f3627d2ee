source constraints/arf_func.sdc

# a slew limit that no scan enable tree of this size meets
set_max_transition 0.05 [current_design]
