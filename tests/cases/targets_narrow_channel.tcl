# channels between the partitions of at most 8 um, which the top's 10 um gaps miss
set channel_limit 8.0
