# The top's outline as first derived from the estimate's partition of 115 by 172.5 um: a die of
# 500 by 222 um, partitions from x = 5 um at 125 um pitch, 5 um above the south edge. The
# floorplan check must fail on the outline and on every partition's place and lift.
dict set targets(top) die {500.0 222.0}
dict set targets(top) partition_x {5.0 130.0 255.0 380.0}
dict set targets(top) partition_lift 5.0
