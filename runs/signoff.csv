name,figure,value
channel_estimator,bench_body_latency_cycles,10240
channel_estimator,bench_delays_ready_cycles,7802
channel_estimator,bench_response_cycles,35138
channel_estimator,cell_area_um2,898860
channel_estimator,core_area_um2,4.0138e+06
channel_estimator,die_area_um2,4.09341e+06
channel_estimator,excepted_endpoints,0
channel_estimator,exceptions,2
channel_estimator,hold_slack_ns,0.103309
channel_estimator,period_ns,13.227
channel_estimator,power_mw,85.681
channel_estimator,setup_slack_ns,0.309631
channel_estimator,synth_cells,63343
channel_estimator,timed_endpoints,53134
channel_estimator,wire_length_um,3.20737e+06
channel_estimator-a1,bench_body_latency_cycles,10240
channel_estimator-a1,bench_delays_ready_cycles,7802
channel_estimator-a1,bench_response_cycles,35138
channel_estimator-a1,cell_area_um2,898860
channel_estimator-a1,core_area_um2,4.0138e+06
channel_estimator-a1,die_area_um2,4.09341e+06
channel_estimator-a1,excepted_endpoints,0
channel_estimator-a1,exceptions,2
channel_estimator-a1,hold_slack_ns,0.103723
channel_estimator-a1,period_ns,13.227
channel_estimator-a1,power_mw,85.6829
channel_estimator-a1,setup_slack_ns,0.309631
channel_estimator-a1,synth_cells,63036
channel_estimator-a1,timed_endpoints,53174
channel_estimator-a1,wire_length_um,3.21312e+06
