name,figure,value
tiv,bench_latency_cycles,9
tiv,bench_verdicts_per_cycle,4
tiv,bench_window_end_ns,11239.9
tiv,bench_window_start_ns,9907.9
tiv,cell_area_um2,7418.25
tiv,core_area_um2,101125
tiv,die_area_um2,101125
tiv,excepted_endpoints,348
tiv,exceptions,10
tiv,hold_slack_ns,0.004373
tiv,max_delays_ns,0.888
tiv,period_ns,0.888
tiv,power_mw,138.471
tiv,setup_slack_ns,0.032474
tiv,synth_cells,30140
tiv,timed_endpoints,42724
tiv,wire_length_um,889086
tiv_pipe,bench_latency_cycles,9
tiv_pipe,bench_verdicts_per_cycle,4
tiv_pipe,bench_window_end_ns,11239.9
tiv_pipe,bench_window_start_ns,9907.9
tiv_pipe,cell_area_um2,4319.11
tiv_pipe,core_area_um2,17963.5
tiv_pipe,die_area_um2,18550.4
tiv_pipe,excepted_endpoints,0
tiv_pipe,exceptions,2
tiv_pipe,hold_slack_ns,0.002299
tiv_pipe,period_ns,0.888
tiv_pipe,power_mw,28.2344
tiv_pipe,setup_slack_ns,0.003713
tiv_pipe,synth_cells,21458
tiv_pipe,timed_endpoints,26464
tiv_pipe,wire_length_um,325758
