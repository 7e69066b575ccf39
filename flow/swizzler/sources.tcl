# Feed points of the top's grid from the grid stage's database, for the sources check.
set here [file dirname [file normalize [info script]]]
source $here/../common/setup.tcl
source $here/settings.tcl
source $here/feeds.tcl

read_db $::env(IN)
write_feed_points $::env(OUT)
