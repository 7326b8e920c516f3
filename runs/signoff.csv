name,figure,value
fps_engine,bench_iteration_cycles,268
fps_engine,bench_lanes,16
fps_engine,cell_area_um2,16848.9
fps_engine,core_area_um2,55931.2
fps_engine,die_area_um2,58525.3
fps_engine,excepted_endpoints,432
fps_engine,exceptions,12
fps_engine,hold_slack_ns,0.011097
fps_engine,loop_latency_cycles,12
fps_engine,max_delays_ns,0.727
fps_engine,period_ns,0.727
fps_engine,power_mw,104.634
fps_engine,setup_slack_ns,0.010763
fps_engine,synth_cells,74148
fps_engine,timed_endpoints,90309
fps_engine,wire_length_um,988615
