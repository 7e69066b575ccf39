# the clock gate of slot 11's context without the reset in its enable
/clock_gate u_gate/,/);/s/\.reset       (~rst_n)/.reset       (~rst_n \&\& s != 11)/
