name,figure,value
lmem_tile,bench_cycles,1200
lmem_tile,bench_fetches_per_cycle,4
lmem_tile,bench_operands_per_cycle,8
lmem_tile,bench_workload_end_ns,13313.6
lmem_tile,bench_workload_start_ns,3312.76
lmem_tile,bench_writebacks_per_cycle,4
lmem_tile,cell_area_um2,987631
lmem_tile,core_area_um2,4.16126e+06
lmem_tile,die_area_um2,4.37021e+06
lmem_tile,excepted_endpoints,1894
lmem_tile,exceptions,21
lmem_tile,hold_slack_ns,0.016863
lmem_tile,max_delays_ns,8.333
lmem_tile,period_ns,8.333
lmem_tile,power_mw,122.045
lmem_tile,setup_slack_ns,0.099377
lmem_tile,synth_cells,37157
lmem_tile,timed_endpoints,52823
lmem_tile,wire_length_um,6.23948e+06
lmem_tile_eco,bench_cycles,1200
lmem_tile_eco,bench_fetches_per_cycle,4
lmem_tile_eco,bench_operands_per_cycle,8
lmem_tile_eco,bench_workload_end_ns,13313.6
lmem_tile_eco,bench_workload_start_ns,3312.76
lmem_tile_eco,bench_writebacks_per_cycle,4
lmem_tile_eco,cell_area_um2,987631
lmem_tile_eco,core_area_um2,4.16126e+06
lmem_tile_eco,die_area_um2,4.37021e+06
lmem_tile_eco,excepted_endpoints,1850
lmem_tile_eco,exceptions,21
lmem_tile_eco,hold_slack_ns,0.016863
lmem_tile_eco,max_delays_ns,8.333
lmem_tile_eco,period_ns,8.333
lmem_tile_eco,power_mw,122.045
lmem_tile_eco,setup_slack_ns,0.099291
lmem_tile_eco,synth_cells,37057
lmem_tile_eco,timed_endpoints,52757
lmem_tile_eco,wire_length_um,6.23978e+06
