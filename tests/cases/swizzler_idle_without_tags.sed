# IDLE leaves out the live tags, the slots and the return FIFO
s/^  wire idle_now = (live_count == 7'd0) & slots_idle & intake_empty & ~splitter_busy & return_empty;$/  wire idle_now = intake_empty \& ~splitter_busy;/
