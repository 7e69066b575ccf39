# the clock gate of queue entry 4 without the reset in its enable
/clock_gate u_gate/,/);/s/\.reset       (~rst_n)/.reset       (~rst_n \&\& e != 4)/
