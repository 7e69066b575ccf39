# A slew limit of 100 ps on the whole design, under the slew of many loaded pins at SS
set_max_transition 100 [current_design]
