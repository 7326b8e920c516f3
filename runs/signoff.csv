name,figure,value
fps_engine,bench_iteration_cycles,268
fps_engine,bench_lanes,16
fps_engine,cell_area_um2,16600.9
fps_engine,core_area_um2,55931.2
fps_engine,die_area_um2,58525.3
fps_engine,excepted_endpoints,432
fps_engine,exceptions,12
fps_engine,hold_slack_ns,0.008993
fps_engine,loop_latency_cycles,12
fps_engine,max_delays_ns,0.727
fps_engine,period_ns,0.727
fps_engine,power_mw,103.909
fps_engine,setup_slack_ns,0.021696
fps_engine,synth_cells,74148
fps_engine,timed_endpoints,90325
fps_engine,wire_length_um,1.00432e+06
fps_engine_eco1,bench_iteration_cycles,268
fps_engine_eco1,bench_lanes,16
fps_engine_eco1,cell_area_um2,16912.8
fps_engine_eco1,core_area_um2,55931.2
fps_engine_eco1,die_area_um2,58525.3
fps_engine_eco1,excepted_endpoints,432
fps_engine_eco1,exceptions,12
fps_engine_eco1,hold_slack_ns,0.008638
fps_engine_eco1,loop_latency_cycles,12
fps_engine_eco1,max_delays_ns,0.727
fps_engine_eco1,period_ns,0.727
fps_engine_eco1,power_mw,104.825
fps_engine_eco1,setup_slack_ns,0.018943
fps_engine_eco1,synth_cells,74148
fps_engine_eco1,timed_endpoints,90329
fps_engine_eco1,wire_length_um,1.00724e+06
