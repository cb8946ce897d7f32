name,figure,value
hamal_cht,bench_body_latency_symbols,897
hamal_cht,bench_input_stall_cycles,0
hamal_cht,bench_set_beats,7
hamal_cht,bench_set_cycles,7
hamal_cht,cell_area_um2,1.50313e+06
hamal_cht,core_area_um2,3.94015e+06
hamal_cht,die_area_um2,4.0284e+06
hamal_cht,excepted_endpoints,234
hamal_cht,exceptions,14
hamal_cht,hold_slack_ns,0.054685
hamal_cht,max_delays_ns,8.33
hamal_cht,period_ns,8.33
hamal_cht,power_mw,52.8084
hamal_cht,set_cycles_over_beats,0
hamal_cht,setup_slack_ns,0.156049
hamal_cht,synth_cells,150862
hamal_cht,timed_endpoints,57825
hamal_cht,wire_length_um,4.77197e+06
