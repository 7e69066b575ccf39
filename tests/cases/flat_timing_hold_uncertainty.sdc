# 20 ns of hold uncertainty, more than any path's delay in either mode
set_clock_uncertainty -hold 20000 [all_clocks]
