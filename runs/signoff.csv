name,figure,value
vpi_partition_east,bench_fabric_bits_per_cycle,512
vpi_partition_east,bench_recurrence_round_trip_cycles,7
vpi_partition_east,bench_shift_window_end_ns,3538.3
vpi_partition_east,bench_shift_window_start_ns,1538.3
vpi_partition_east,bench_workload_window_end_ns,1148.6
vpi_partition_east,bench_workload_window_start_ns,465.8
vpi_partition_east,cell_area_um2,6179.43
vpi_partition_east,core_area_um2,13985.1
vpi_partition_east,die_area_um2,14241.7
vpi_partition_east,excepted_endpoints,0
vpi_partition_east,exceptions,6
vpi_partition_east,hold_slack_ns,0.020129
vpi_partition_east,period_ns,0.889
vpi_partition_east,power_mw,11.8104
vpi_partition_east,setup_slack_ns,0.039827
vpi_partition_east,synth_cells,24085
vpi_partition_east,timed_endpoints,66746
vpi_partition_east,wire_length_um,374219
vpi_partition_north,bench_fabric_bits_per_cycle,512
vpi_partition_north,bench_recurrence_round_trip_cycles,7
vpi_partition_north,bench_shift_window_end_ns,3538.3
vpi_partition_north,bench_shift_window_start_ns,1538.3
vpi_partition_north,bench_workload_window_end_ns,1148.6
vpi_partition_north,bench_workload_window_start_ns,465.8
vpi_partition_north,cell_area_um2,6134.1
vpi_partition_north,core_area_um2,13985.1
vpi_partition_north,die_area_um2,14241.7
vpi_partition_north,excepted_endpoints,0
vpi_partition_north,exceptions,6
vpi_partition_north,hold_slack_ns,0.020108
vpi_partition_north,period_ns,0.889
vpi_partition_north,power_mw,11.8324
vpi_partition_north,setup_slack_ns,0.032807
vpi_partition_north,synth_cells,24085
vpi_partition_north,timed_endpoints,66746
vpi_partition_north,wire_length_um,382355
vpi_top,bench_fabric_bits_per_cycle,512
vpi_top,bench_recurrence_round_trip_cycles,7
vpi_top,bench_shift_window_end_ns,3538.3
vpi_top,bench_shift_window_start_ns,1538.3
vpi_top,bench_workload_window_end_ns,1148.6
vpi_top,bench_workload_window_start_ns,465.8
vpi_top,cell_area_um2,10790.6
vpi_top,core_area_um2,168682
vpi_top,die_area_um2,168682
vpi_top,excepted_endpoints,1775
vpi_top,exceptions,32
vpi_top,hold_slack_ns,0.009953
vpi_top,max_delays_ns,5.356
vpi_top,multicycles,3
vpi_top,period_ns,0.889
vpi_top,power_mw,91.1759
vpi_top,setup_slack_ns,0
vpi_top,synth_cells,40173
vpi_top,timed_endpoints,103096
vpi_top,wire_length_um,1.00231e+06
