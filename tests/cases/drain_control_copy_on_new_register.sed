# the drain keeps its copy of the slot state when the next slot has the same register
s/^    \.enable      (start),$/    .enable      (start \& (read_reg != first_reg)),/
