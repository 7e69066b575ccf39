run,design,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
top_placement_1,swizzler,detail_place,37.5,0.0,12.2,not run,not run,2499,top_placement_1.rst
