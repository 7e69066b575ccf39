# slot_free_valid moved behind the drain's copy gate, a change the frozen clock tree cannot take
/u_drain_control\.slot_free_valid\$_SDFF_PN0_ /,/);/ s/\.CLK(clk)/.CLK(\\u_drain_control.copy_clk )/
