name,figure,value
tiv,bench_latency_cycles,9
tiv,bench_verdicts_per_cycle,4
tiv,bench_window_end_ns,11239.9
tiv,bench_window_start_ns,9907.9
tiv,cell_area_um2,6922.73
tiv,core_area_um2,101125
tiv,die_area_um2,101125
tiv,excepted_endpoints,348
tiv,exceptions,10
tiv,hold_slack_ns,0.003142
tiv,max_delays_ns,0.888
tiv,period_ns,0.888
tiv,power_mw,187.074
tiv,setup_slack_ns,0.035346
tiv,synth_cells,29739
tiv,timed_endpoints,42772
tiv,wire_length_um,872637
tiv_eco1,bench_latency_cycles,9
tiv_eco1,bench_verdicts_per_cycle,4
tiv_eco1,bench_window_end_ns,11239.9
tiv_eco1,bench_window_start_ns,9907.9
tiv_eco1,cell_area_um2,6922.73
tiv_eco1,core_area_um2,101125
tiv_eco1,die_area_um2,101125
tiv_eco1,excepted_endpoints,348
tiv_eco1,exceptions,10
tiv_eco1,hold_slack_ns,0.003142
tiv_eco1,max_delays_ns,0.888
tiv_eco1,period_ns,0.888
tiv_eco1,power_mw,187.829
tiv_eco1,setup_slack_ns,0.035346
tiv_eco1,synth_cells,29739
tiv_eco1,timed_endpoints,42772
tiv_eco1,wire_length_um,872637
tiv_pipe,bench_latency_cycles,9
tiv_pipe,cell_area_um2,4447.7
tiv_pipe,core_area_um2,17963.5
tiv_pipe,die_area_um2,18550.4
tiv_pipe,excepted_endpoints,0
tiv_pipe,exceptions,2
tiv_pipe,hold_slack_ns,0.003945
tiv_pipe,period_ns,0.888
tiv_pipe,power_mw,40.3716
tiv_pipe,setup_slack_ns,0.006171
tiv_pipe,synth_cells,21458
tiv_pipe,timed_endpoints,26499
tiv_pipe,wire_length_um,328888
tiv_pipe_eco1,bench_latency_cycles,9
tiv_pipe_eco1,cell_area_um2,4447.7
tiv_pipe_eco1,core_area_um2,17963.5
tiv_pipe_eco1,die_area_um2,18550.4
tiv_pipe_eco1,excepted_endpoints,0
tiv_pipe_eco1,exceptions,2
tiv_pipe_eco1,hold_slack_ns,0.00417
tiv_pipe_eco1,period_ns,0.888
tiv_pipe_eco1,power_mw,40.5601
tiv_pipe_eco1,setup_slack_ns,0.006405
tiv_pipe_eco1,synth_cells,21691
tiv_pipe_eco1,timed_endpoints,26499
tiv_pipe_eco1,wire_length_um,337820
tiv_pipe_revb,bench_latency_cycles,9
tiv_pipe_revb,cell_area_um2,4447.7
tiv_pipe_revb,core_area_um2,17963.5
tiv_pipe_revb,die_area_um2,18550.4
tiv_pipe_revb,excepted_endpoints,0
tiv_pipe_revb,exceptions,2
tiv_pipe_revb,hold_slack_ns,0.003945
tiv_pipe_revb,period_ns,0.888
tiv_pipe_revb,power_mw,40.3716
tiv_pipe_revb,setup_slack_ns,0.006171
tiv_pipe_revb,synth_cells,21458
tiv_pipe_revb,timed_endpoints,26499
tiv_pipe_revb,wire_length_um,328888
tiv_revb,bench_latency_cycles,9
tiv_revb,bench_verdicts_per_cycle,4
tiv_revb,bench_window_end_ns,11239.9
tiv_revb,bench_window_start_ns,9907.9
tiv_revb,cell_area_um2,6988.5
tiv_revb,core_area_um2,101125
tiv_revb,die_area_um2,101125
tiv_revb,excepted_endpoints,348
tiv_revb,exceptions,10
tiv_revb,hold_slack_ns,0.003145
tiv_revb,max_delays_ns,0.888
tiv_revb,period_ns,0.888
tiv_revb,power_mw,187.175
tiv_revb,setup_slack_ns,0.02478
tiv_revb,synth_cells,29739
tiv_revb,timed_endpoints,42772
tiv_revb,wire_length_um,921879
tiv_revb_eco1,bench_latency_cycles,9
tiv_revb_eco1,bench_verdicts_per_cycle,4
tiv_revb_eco1,bench_window_end_ns,11239.9
tiv_revb_eco1,bench_window_start_ns,9907.9
tiv_revb_eco1,cell_area_um2,6988.5
tiv_revb_eco1,core_area_um2,101125
tiv_revb_eco1,die_area_um2,101125
tiv_revb_eco1,excepted_endpoints,348
tiv_revb_eco1,exceptions,10
tiv_revb_eco1,hold_slack_ns,0.003145
tiv_revb_eco1,max_delays_ns,0.888
tiv_revb_eco1,period_ns,0.888
tiv_revb_eco1,power_mw,187.93
tiv_revb_eco1,setup_slack_ns,0.026292
tiv_revb_eco1,synth_cells,29739
tiv_revb_eco1,timed_endpoints,42772
tiv_revb_eco1,wire_length_um,921879
