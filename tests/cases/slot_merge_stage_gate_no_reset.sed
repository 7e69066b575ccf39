# the write stage's clock gate without the reset in its enable
/clock_gate u_stage_gate/,/);/s/\.reset       (~rst_n)/.reset       (1'b0)/
