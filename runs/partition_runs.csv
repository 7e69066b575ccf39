run,design,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
partition_placement_1,swizzler_partition,detail_place,-14.4,-93.4,8.0,not run,not run,4434,partition_placement_1.rst
