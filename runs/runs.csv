run,design,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
partition_placement_1,swizzler_partition,detail_place,-14.4,-93.4,8.0,not run,not run,4434,partition_placement_1.rst
partition_synthesis_slots,swizzler_partition,synthesis,not run,not run,not run,not run,not run,3677,partition_synthesis_slots.rst
partition_placement_2,swizzler_partition,detail_place,-5.1,-5.1,7.8,not run,not run,4307,partition_placement_2.rst
partition_route_1,swizzler_partition,detail_route (stopped),-8.5,-8.5,3.0,0,2 (stopped),4934,partition_route_1.rst
top_placement_1,swizzler,detail_place,37.5,0.0,12.2,not run,not run,2499,top_placement_1.rst
top_route_1,swizzler,global_route,-79.2,-265.9,-20.5,0,not run,3078,top_route_1.rst
top_route_1,swizzler,detail_route stopped in its third pass,not run,not run,not run,0,2131,3078,top_route_1.rst
partition_route_2,swizzler_partition,final and GDS,3.8,0.0,2.6,0,2,not read,partition_route_2.rst
top_route_2,swizzler,detail_route (pass 6 of 10),-79.2,-265.9,-20.5,0,97 (not finished),3078,top_route_2.rst
partition_signoff_1,swizzler_partition,sign-off (final and GDS of partition_route_2),-29.7,-491.3,-4.2,0,2,4933,partition_signoff_1.rst
partition_eco_1,swizzler_partition,ECO (stopped in routing),-29.7,-315.5,-4.2,not run,not run,not read,partition_eco_1.rst
partition_signoff_2,swizzler_partition,sign-off (final and GDS of partition_route_2),-29.7,-491.3,-4.2,0,2,4933,partition_signoff_2.rst
top_route_3,swizzler,global_route,-14.6,-167.8,-3.2,0,not run,not read,top_route_3.rst
top_route_3,swizzler,detail_route (nine passes),not run,not run,not run,0,95,not read,top_route_3.rst
top_signoff_1,swizzler,sign-off (final and GDS of top_route_3),-69.1,-174.2,-36.5,0,1394,not read,top_signoff_1.rst
checks_1,both,flat timing and targets on the final databases,-141.2,not read,-90.6,0,not run,not read,checks_1.rst
mutants_2,both,mutants and port comparison (bench unchanged),not run,not run,not run,not run,not run,not read,mutants_2.rst
partition_eco_2,swizzler_partition,eco (repair and route of the touched nets),-50.7,-700.2,-12.1,not run,2,not read,partition_eco_2.rst
top_route_4,swizzler,global_route (third attempt),-77.0,-550.7,-18.5,0,not run,not read,top_route_4.rst
top_route_4,swizzler,detail_route (eight passes),not run,not run,not run,0,0,not read,top_route_4.rst
top_signoff_2,swizzler,sign-off (final and GDS of top_route_4),-59.3,-260.8,-17.5,0,0,not read,top_signoff_2.rst
checks_2,both,project checks on the final databases,-59.3,not read,-18.4,0,not run,not read,checks_2.rst
top_route_5,swizzler,clock_tree (shared head delay),11.0,0.0,-12.8,not run,not run,not read,top_route_5.rst
top_route_5,swizzler,global_route (repair reached +12.1 before the incremental route),-2729.7,-640614.3,-752.0,0,not run,not read,top_route_5.rst
partition_route_3,swizzler_partition,global_route,-38.9,-420.7,1.3,0,not run,not read,partition_route_3.rst
partition_route_3,swizzler_partition,detail_route (four passes),not run,not run,not run,0,0,not read,partition_route_3.rst
partition_signoff_3,swizzler_partition,sign-off (final and GDS of partition_route_3),-37.6,-529.6,0.6,0,0,5159,partition_route_3.rst
top_route_6,swizzler,clock_tree (delay cells for hold),4.5,0.0,3.2,not run,not run,not read,top_route_6.rst
top_route_6,swizzler,global_route,-8.4,-35.9,0.7,0,not run,not read,top_route_6.rst
top_route_6,swizzler,detail_route (eight passes),not run,not run,not run,0,0,not read,top_route_6.rst
partition_signoff_4,swizzler_partition,sign-off (final and GDS of partition_route_3; make signoff),-37.6,-529.6,0.6,0,0,5159,signoff_1.rst
top_signoff_3,swizzler,sign-off (final and GDS of top_route_6; make signoff),-15.8,-124.8,5.8,0,0,3008,signoff_1.rst
checks_3,both,project checks on the final databases (make signoff),-59.4,not read,0.6,0,not run,not read,signoff_1.rst
top_signoff_4,swizzler,sign-off (the same with the pending list brought up to date),-15.8,-124.8,5.8,0,0,3008,signoff_1.rst
partition_eco_3,swizzler_partition,eco (threshold voltages and three clock sinks on partition_route_3),7.7,0.0,0.2,not run,0,not read,partition_eco_3.rst
partition_signoff_5,swizzler_partition,sign-off (final and GDS of partition_eco_3; make signoff),7.7,0.0,0.2,0,0,5159,partition_eco_3.rst
partition_signoff_6,swizzler_partition,sign-off (the same with the pending list brought up to date),7.7,0.0,0.2,0,0,5159,partition_eco_3.rst
top_route_7,swizzler,detail_route (six passes; ten threads),not run,not run,not run,0,0,not read,top_route_7.rst
top_signoff_5,swizzler,sign-off (final and GDS of top_route_7; make signoff),-22.8,-54.4,-10.5,0,0,3043,top_route_7.rst
top_eco_1,swizzler,eco (threshold voltages on top_route_7),16.3,0.0,-4.6,not run,0,not read,top_route_7.rst
top_signoff_6,swizzler,sign-off (final and GDS of top_eco_1),16.3,0.0,-4.6,0,0,3043,top_route_7.rst
checks_4,both,project checks on the final databases of partition_eco_3 and top_eco_1,-9.8,not read,-25.3,0,not run,not read,top_route_7.rst
rebuild_1,swizzler_partition,all stages from an empty folder (eco as partition_eco_3),7.7,0.0,0.2,not run,not run,not read,rebuild_1.rst
rebuild_1,swizzler,all stages from an empty folder on the rebuilt views (eco),5.5,not read,-4.9,not run,not run,not read,rebuild_1.rst
checks_5,both,flat timing only (parasitics before constraints) on the build of rebuild_1,3.9,not read,-4.9,not run,not run,not read,rebuild_1.rst
partition_eco_4 (trial),swizzler_partition,eco with the grant hold step (margin 20 ps),5.3,0.0,0.2,not run,not read,not read,rebuild_1.rst
eco_rtl_1,both,late change on the patched RTL copy: bench and both protocol models (no layout),not run,not run,not run,not run,not run,not run,eco_rtl_1.rst
bench_cases_1,both,bench on seven bad RTL copies and mutant checks (bench: one printed line added),not run,not run,not run,not run,not run,not run,bench_cases_1.rst
eco_bench_1,both,late change testbench on the patched RTL copy: bench coverage mutants and four bad copies (no layout),not run,not run,not run,not run,not run,not run,eco_bench_1.rst
partition_eco_5,swizzler_partition,all stages from an empty folder with pinned threads and the grant hold step (margin 20 ps),5.3,0.0,0.2,0,0,not read,rebuild_2.rst
partition_signoff_7,swizzler_partition,sign-off (final and GDS of partition_eco_5),5.3,0.0,0.2,0,0,5159,rebuild_2.rst
partition_synthesis_units,swizzler_partition,synthesis with the hierarchy kept,not run,not run,not run,not run,not run,not read,partition_synthesis_units.rst
partition_late_eco_1,swizzler_partition,late change ECO on the final database of partition_eco_5 (13 cells added),14.5,0.0,0.8,not read,22 corner spacing (sign-off routing),5151,partition_late_eco_1.rst
top_route_8,swizzler,all stages from an empty folder on the views of partition_eco_5 (eco with the slew step),15.2,0.0,5.6,0,0,not read,rebuild_2.rst
top_checks_1,swizzler,sign-off's slack and electrical items only (final of top_route_8),15.2,0.0,5.6,0,not run,not read,rebuild_2.rst
checks_6,both,flat timing on the build of rebuild_2 and its annotation bad case,4.1,not read,0.8,0,not run,not read,rebuild_2.rst
partition_late_eco_2,swizzler_partition,late change ECO stage with a corner-spacing repair (stopped in its second repair round),not run,not run,not run,not read,20 corner spacing (stage's check after one repair round),not read,partition_late_eco_2.rst
handoff_1,both,hand-off views and reports on development copies (top_route_8 top; revision B stand-in),15.2,0.0,5.4,0,not run,not read,handoff_1.rst
top_eco_b_1,swizzler_eco,development build of revision B on copies of top_route_8 and partition_late_eco_1 (no top ECO needed),15.2,0.0,5.6,not read,not run,not read,top_eco_b_1.rst
top_route_9,swizzler,detailed placement to GDS at 81bf314 and later (slew limit at the partition pins; ECO at eb37679 with the capture clock and clock slew steps),9.2,0.0,2.2,0,0,not read,rebuild_3.rst
top_signoff_7,swizzler,whole sign-off of the final of 81e2c76 (clocks fail on one clock slew),9.2,0.0,0.4,0,pass,not read,rebuild_3.rst
checks_7,both,make checks on the final of 81e2c76,4.1,not read,0.4,0,not run,not read,rebuild_3.rst
checks_8,both,make checks on the final of eb37679,3.6,not read,0.4,0,not run,not read,rebuild_3.rst
top_eco_b_2,swizzler_eco,revision B on the final of eb37679 and the views of partition_late_eco_1 (no top ECO needed),9.2,0.0,0.4,not read,not run,not read,rebuild_3.rst
handoff_2,both,make handoff-base on the build of eb37679,10.5,0.0,-1.1 (shift FF; view pessimism),0,not run,not read,rebuild_3.rst
checks_eco_1,swizzler_eco,make checks-eco on top_eco_b_2 and partition_late_eco_1,13.1,not read,0.4,0,not run,not read,rebuild_3.rst
tool_rows_1,swizzler,signoff --only electrical on the final of eb37679 in signoff 1.6d (port_buffers tool row fails as before: 4384 ports),not run,not run,not run,not run,not run,not read,route_repair_1.rst
eco_route_trials_1,swizzler_partition_eco,ECO route trials on partition_late_eco_2's layout (marker obstructions; held wiring as obstructions),not read,not read,not read,not run,18 then 6 then 4 corner markers (own check),not read,route_repair_1.rst
top_eco_2,swizzler,the top's ECO again with held wiring as obstructions and the check after the splice,9.2,0.0,0.4,not read,0 markers on routed nets (own check),not read,route_repair_1.rst
top_signoff_9,swizzler,whole sign-off of the final of top_eco_2 (OPEN: port_buffers tool row only),9.2,0.0,0.4,0,pass,not read,route_repair_1.rst
checks_9,both,make checks on the final of top_eco_2,3.8,not read,0.4,0,not run,not read,route_repair_1.rst
partition_late_eco_3,swizzler_partition_eco,late change ECO with held wiring as obstructions (two markers routed away in one round),14.6,0.0,0.8,not read,0 markers on routed nets (own check),not read,route_repair_1.rst
top_eco_b_3,swizzler_eco,revision B on the final of top_eco_2 and the views of partition_late_eco_3 (no top ECO needed),9.2,0.0,0.4,not read,not run,not read,route_repair_1.rst
checks_eco_2,swizzler_eco,make checks-eco on top_eco_b_3 and partition_late_eco_3,13.1,not read,0.4,0,not run,not read,route_repair_1.rst
partition_late_signoff_1,swizzler_partition_eco,whole sign-off of the final of partition_late_eco_3 (SIGNOFF PASS),14.6,0.0,0.8,0,pass,5151,route_repair_1.rst
handoff_3,both,make handoff on top_eco_2 and top_eco_b_3 with the views of partition_signoff_7 and partition_late_eco_3,10.5,0.0,-1.1 (shift FF; view pessimism),0,not run,not read,route_repair_1.rst
top_eco_signoff_1,swizzler_eco,whole sign-off of the final of top_eco_b_3 (FAIL on levels: the macro entry named no report; fixed in the limits file and not rerun),9.2,0.0,0.4,not read,pass,not read,route_repair_1.rst
release_1,both,signoff --release on swizzler_partition (PASS); swizzler (electrical fails on the tool row; stopped); swizzler_partition_eco (stopped undecided); swizzler_eco not run,not read,not read,not read,not read,not read,not read,route_repair_1.rst
clean_build_1,both,make -j4 signoff from an empty folder at 18eed3e (partition PASS; top OPEN on the tool row; the late change PASS and revision B OPEN after the eco-tb fix of f6bbe94); every figure as before,9.2,0.0,0.4,0,pass,5159,clean_build_1.rst
handoff_4,both,make -j3 handoff on clean_build_1 (maps byte for byte those of handoff_3),10.5,0.0,-1.1 (shift FF; view pessimism),0,not run,not read,clean_build_1.rst
release_2,both,signoff --release on swizzler_partition and swizzler_partition_eco of clean_build_1 (both PASS),5.3,0.0,0.2,0,pass,5159,clean_build_1.rst
top_eco_signoff_2,swizzler_eco,whole sign-off of clean_build_1 revision B top after the late change partition run was repeated (OPEN: tool row only),9.2,0.0,0.4,0,pass,not read,clean_build_1.rst
scan_order_1,swizzler,top from the scan stage at 1905d63 on clean_build_1 earlier stages: chains ordered by clock gate (778 hold buffers against 2697) and the ECO slew resize,5.1,0.0,0.7,0,0 markers on routed nets (own check),not read,scan_order_1.rst
top_signoff_10,swizzler,whole sign-off of the final of scan_order_1 (OPEN: port_buffers tool row only),5.1,0.0,0.7,0,pass,not read,scan_order_1.rst
top_eco_b_4,swizzler_eco,revision B on the final of scan_order_1 and the late change views of clean_build_1 (no top ECO needed),5.1,0.0,3.0,not read,not run,not read,scan_order_1.rst
top_eco_signoff_3,swizzler_eco,whole sign-off of the final of top_eco_b_4 (OPEN: port_buffers tool row only),5.1,0.0,3.0,0,pass,not read,scan_order_1.rst
checks_10,both,make checks on the final of scan_order_1,5.1,not read,0.7,0,not run,not read,scan_order_1.rst
checks_eco_3,swizzler_eco,make checks-eco on top_eco_b_4 and the late change of clean_build_1,5.1,not read,0.8,0,not run,not read,scan_order_1.rst
handoff_5,both,make -j3 handoff on scan_order_1 and top_eco_b_4,5.1,0.0,-1.2 (shift FF; view pessimism),0,not run,not read,scan_order_1.rst
clean_build_2,both,make -j4 signoff from an empty folder at dcca3b9 with the partition's input slew limits (partitions PASS; tops OPEN on the tool row; base flat timing hold -0.6 ps at FF); exit 2 after 13456 s,10.2,0.0,2.3,0,pass,2915,clean_build_2.rst
top_signoff_11,swizzler,whole sign-off of the final of clean_build_2 (OPEN: port_buffers tool row only),10.2,0.0,2.3,0,pass,2915,clean_build_2.rst
top_eco_signoff_4,swizzler_eco,whole sign-off of the final of clean_build_2 revision B (no top ECO needed; OPEN: port_buffers tool row only),10.2,0.0,4.1,0,pass,2915,clean_build_2.rst
checks_11,both,flat timing of 9ba8edb on clean_build_2 (base FAIL hold -0.6 ps at FF func; revision B PASS; no pin over a slew cap or fanout limit),0.1,not read,-0.6,not read,not run,not read,clean_build_2.rst
flat_electrical_1,swizzler,flat timing of 9ba8edb on scan_order_1 (FAIL: 3 pins over the max slew limit at SS in both modes) and make flat-timing-electrical-bad (fails as it must),5.1,not read,0.7,not read,not run,not read,clean_build_2.rst
handoff_6,both,make -j3 handoff on clean_build_2 (561 s),10.3,0.0,-1.1 (shift FF; view pessimism),0,not run,not read,clean_build_2.rst
eco_margin_1,swizzler,top ECO stage onward at a6035c7 on a copy of clean_build_2 (partition capture margin 2 + 4 ps: partitions 0 and 1 clock buffers SLVT),10.2,0.0,4.1,0,not run,2915,eco_margin_1.rst
top_signoff_12,swizzler,whole sign-off of the final of eco_margin_1 (OPEN: port_buffers tool row only; lock not applicable),10.2,0.0,4.1,0,pass,2915,eco_margin_1.rst
top_eco_signoff_5,swizzler_eco,whole sign-off of the final of eco_margin_1 revision B (OPEN: port_buffers tool row only; lock not applicable),10.2,0.0,4.1,0,pass,2915,eco_margin_1.rst
checks_12,both,make -k checks checks-eco on eco_margin_1 (all pass; flat base hold +0.6 ps at FF),1.6,not read,0.6,0,not run,not read,eco_margin_1.rst
ci_f02622a,both,.ci/run on a clean clone of f02622a (11 passed; 756 s),not read,not read,not read,not read,not run,not read,eco_margin_1.rst
ci_5a55e24,both,.ci/run on a clean clone of 5a55e24 on a new machine (11 passed; 778 s),not read,not read,not read,not read,not run,not read,clean_build_3.rst
clean_build_3,both,make -j4 signoff from an empty folder at 5a55e24 (partitions PASS; tops OPEN on the tool row alone; every own check passes); exit 0 after 12265 s,10.2,0.0,4.1,0,pass,2915,clean_build_3.rst
top_signoff_13,swizzler,whole sign-off of the final of clean_build_3 (OPEN: port_buffers tool row only),10.2,0.0,4.1,0,pass,2915,clean_build_3.rst
top_eco_signoff_6,swizzler_eco,whole sign-off of the final of clean_build_3 revision B (no top ECO needed; OPEN: port_buffers tool row only),10.2,0.0,4.1,0,pass,2915,clean_build_3.rst
checks_13,both,make checks checks-eco run by make signoff on clean_build_3 (all pass; flat base setup +1.6 ps at SS and hold +0.6 ps at FF),1.6,not read,0.6,0,not run,not read,clean_build_3.rst
handoff_7,both,make -j3 handoff on clean_build_3 (538 s; every timing row passes; shift FF hold +1.02 ps),10.3,0.0,1.0,0,not run,not read,clean_build_3.rst
eco_marker_trace_1,swizzler_partition_eco,flow/eco/trace_markers.tcl on clean_build_3's late change: both M2 corner markers stand against RECT patches of held nets that the obstruction step does not read,not read,not read,not read,not read,not run,not read,clean_build_3.rst
release_3,both,signoff run --release on the four configurations of clean_build_3 (partitions PASS; tops FAIL on the port_buffers tool item alone),10.2,0.0,4.1,0,pass,2915,clean_build_3.rst
ci_a125063,both,.ci/run on a clean clone of a125063 (11 passed; 801 s),not read,not read,not read,not read,not run,not read,clean_build_3.rst
clean_build_4,both,make -j4 signoff from an empty folder at bde884f (new lock goals for the late change's budget; partitions PASS with goals cells_added 13 <= 150 and cells_moved 0 <= 300; tops OPEN on the tool row alone; every own check passes); exit 0 after 10800 s,10.2,0.0,4.1,0,pass,2915,clean_build_4.rst
top_signoff_14,swizzler,whole sign-off of the final of clean_build_4 (OPEN: port_buffers tool row only in signoff 1.6d),10.2,0.0,4.1,0,pass,2915,clean_build_4.rst
top_eco_signoff_7,swizzler_eco,whole sign-off of the final of clean_build_4 revision B (no top ECO needed; OPEN: port_buffers tool row only),10.2,0.0,4.1,0,pass,2915,clean_build_4.rst
checks_14,both,make checks checks-eco run by make signoff on clean_build_4 and make frozen-macros-eco frozen-macros-eco-bad at 24f647e (all pass; 4 slot SRAMs in the base's places; the moved copy fails; flat base setup +1.6 ps at SS and hold +0.6 ps at FF),1.6,not read,0.6,0,not run,not read,clean_build_4.rst
handoff_8,both,make -j3 handoff on clean_build_4 (671 s; every figure of handoff_7),10.3,0.0,1.0,0,not run,not read,clean_build_4.rst
release_4,swizzler_partition_eco,signoff run --release on the late change's partition of clean_build_4 under the new lock (PASS; 30 passed; 3170 s),14.6,0.0,0.8,0,pass,5151,clean_build_4.rst
ci_24f647e,both,.ci/run on a clean clone of 24f647e (12 passed; 678 s),not read,not read,not read,not read,not run,not read,clean_build_4.rst
ci_1cc5336,both,.ci/run on a clean clone of 1cc5336 (12 passed; 828 s),not read,not read,not read,not read,not run,not read,clean_build_4.rst
top_checks_2,swizzler,sign-off's electrical items only on clean_build_4's top at 3183bd7 (12 of 13; port_buffers open as the tool row),not read,not read,not read,not read,not run,not read,clean_build_4.rst
top_eco_checks_1,swizzler_eco,sign-off's electrical items only on clean_build_4's revision B top at 3183bd7 (12 of 13; port_buffers open as the tool row),not read,not read,not read,not read,not run,not read,clean_build_4.rst
ci_a72c4f3,both,.ci/run on a clean clone of a72c4f3 (12 passed; 644 s),not read,not read,not read,not read,not run,not read,clean_build_4.rst
top_checks_3,swizzler,sign-off's electrical items only on clean_build_4's top at 2467d13 (12 of 13; port_buffers open as the tool row),not read,not read,not read,not read,not run,not read,clean_build_4.rst
top_eco_checks_2,swizzler_eco,sign-off's electrical items only on clean_build_4's revision B top at 2467d13 (12 of 13; port_buffers open as the tool row),not read,not read,not read,not read,not run,not read,clean_build_4.rst
ci_8c85752,both,.ci/run on a clean clone of 8c85752 (12 passed; 745 s),not read,not read,not read,not read,not run,not read,clean_build_4.rst
