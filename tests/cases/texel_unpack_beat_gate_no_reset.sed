# the unpack output stage's clock gate without the reset in its enable
/clock_gate u_beat_gate/,/);/s/\.reset       (~rst_n)/.reset       (1'b0)/
