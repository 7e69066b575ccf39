run,design,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
top_placement_1,swizzler,detail_place,37.5,0.0,12.2,not run,not run,2499,top_placement_1.rst
top_route_1,swizzler,global_route,-79.2,-265.9,-20.5,0,not run,3078,top_route_1.rst
top_route_1,swizzler,detail_route stopped in its third pass,not run,not run,not run,0,2131,3078,top_route_1.rst
