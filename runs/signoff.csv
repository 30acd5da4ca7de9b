name,figure,value
sanetsch,bench_picture_tile_cycles,304.6
sanetsch,bench_workload_from_ns,6588
sanetsch,bench_workload_link_pct,75.7
sanetsch,bench_workload_lossless_tiles,10
sanetsch,bench_workload_pixel_pct,73.2
sanetsch,bench_workload_refine_pct,65.4
sanetsch,bench_workload_to_ns,147503
sanetsch,bench_workload_transform_pct,57.7
sanetsch,cell_area_um2,693964
sanetsch,core_area_um2,2.96043e+06
sanetsch,core_power_mw,35.1036
sanetsch,die_area_um2,6.0123e+06
sanetsch,excepted_endpoints,10608
sanetsch,exceptions,18
sanetsch,hold_slack_ns,0.029473
sanetsch,max_delays_ns,8.47
sanetsch,multicycles,3
sanetsch,period_ns,8.47
sanetsch,power_mw,62.7505
sanetsch,setup_slack_ns,0.084971
sanetsch,synth_cells,28920
sanetsch,timed_endpoints,56064
sanetsch,wire_length_um,2.96473e+06
sanetsch_eco,bench_picture_tile_cycles,304.6
sanetsch_eco,bench_workload_from_ns,6588
sanetsch_eco,bench_workload_link_pct,75.7
sanetsch_eco,bench_workload_lossless_tiles,10
sanetsch_eco,bench_workload_pixel_pct,73.2
sanetsch_eco,bench_workload_refine_pct,65.4
sanetsch_eco,bench_workload_to_ns,147503
sanetsch_eco,bench_workload_transform_pct,57.7
sanetsch_eco,cell_area_um2,712417
sanetsch_eco,core_area_um2,2.96043e+06
sanetsch_eco,die_area_um2,6.0123e+06
sanetsch_eco,excepted_endpoints,10652
sanetsch_eco,exceptions,18
sanetsch_eco,hold_slack_ns,0.065439
sanetsch_eco,max_delays_ns,8.47
sanetsch_eco,multicycles,3
sanetsch_eco,period_ns,8.47
sanetsch_eco,power_mw,66.8114
sanetsch_eco,setup_slack_ns,0.099887
sanetsch_eco,synth_cells,28682
sanetsch_eco,timed_endpoints,55994
sanetsch_eco,wire_length_um,2.60204e+06
