# the reset is left out of the gate's enable, as before the fix of design review case R6
s/\.ENA  (open_gate)/.ENA  (enable)/
