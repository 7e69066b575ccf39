name,figure,value
swizzler,bench_beats_per_cycle,1
swizzler,bench_return_to_write_cycles,11
swizzler,bench_single_partition_beats_per_cycle,0.7273
swizzler,cell_area_um2,2915.04
swizzler,core_area_um2,111858
swizzler,die_area_um2,114060
swizzler,excepted_endpoints,848
swizzler,exceptions,11
swizzler,hold_slack_ns,0.004142
swizzler,max_delays_ns,10.893
swizzler,period_ns,0.893
swizzler,power_mw,168.928
swizzler,setup_slack_ns,0.010155
swizzler,synth_cells,12904
swizzler,timed_endpoints,29730
swizzler,wire_length_um,320200
swizzler_eco,bench_beats_per_cycle,1
swizzler_eco,bench_return_to_write_cycles,11
swizzler_eco,bench_single_partition_beats_per_cycle,0.7273
swizzler_eco,cell_area_um2,2915.04
swizzler_eco,core_area_um2,111858
swizzler_eco,die_area_um2,114060
swizzler_eco,excepted_endpoints,848
swizzler_eco,exceptions,11
swizzler_eco,hold_slack_ns,0.004142
swizzler_eco,max_delays_ns,10.893
swizzler_eco,period_ns,0.893
swizzler_eco,power_mw,168.735
swizzler_eco,setup_slack_ns,0.010155
swizzler_eco,synth_cells,12904
swizzler_eco,timed_endpoints,29730
swizzler_eco,wire_length_um,320200
swizzler_partition,bench_beats_per_cycle,1
swizzler_partition,bench_return_to_write_cycles,11
swizzler_partition,bench_single_partition_beats_per_cycle,0.7273
swizzler_partition,cell_area_um2,5159.24
swizzler_partition,core_area_um2,20218.4
swizzler_partition,die_area_um2,20546.1
swizzler_partition,excepted_endpoints,0
swizzler_partition,exceptions,4
swizzler_partition,hold_slack_ns,0.000236
swizzler_partition,period_ns,0.893
swizzler_partition,power_mw,35.278
swizzler_partition,setup_slack_ns,0.00534
swizzler_partition,synth_cells,29403
swizzler_partition,timed_endpoints,25340
swizzler_partition,wire_length_um,417478
swizzler_partition_eco,bench_beats_per_cycle,1
swizzler_partition_eco,bench_return_to_write_cycles,11
swizzler_partition_eco,bench_single_partition_beats_per_cycle,0.7273
swizzler_partition_eco,cell_area_um2,5150.87
swizzler_partition_eco,core_area_um2,20218.4
swizzler_partition_eco,die_area_um2,20546.1
swizzler_partition_eco,excepted_endpoints,0
swizzler_partition_eco,exceptions,4
swizzler_partition_eco,hold_slack_ns,0.000776
swizzler_partition_eco,period_ns,0.893
swizzler_partition_eco,power_mw,35.216
swizzler_partition_eco,setup_slack_ns,0.014593
swizzler_partition_eco,synth_cells,28860
swizzler_partition_eco,timed_endpoints,25292
swizzler_partition_eco,wire_length_um,417004
