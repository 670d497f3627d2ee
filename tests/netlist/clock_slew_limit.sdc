source constraints/arf_func.sdc

# a clock-path slew limit that no tree of this size meets
set_max_transition -clock_path 0.02 [all_clocks]
