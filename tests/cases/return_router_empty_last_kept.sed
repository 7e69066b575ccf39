# a last beat with no active lane does not free its tag
s/\(freed = (|send) & head_last\);/\1 \& (|head_lanes);/
s/\(live_clear\[index\] = (|send) & head_last\) /\1 \& (|head_lanes) /
