name,figure,value
feedback_controller,bench_mac_count,2
feedback_controller,bench_update_cycles,17600
feedback_controller,cell_area_um2,706405
feedback_controller,core_area_um2,5.38833e+06
feedback_controller,die_area_um2,5.48987e+06
feedback_controller,excepted_endpoints,9382
feedback_controller,exceptions,16
feedback_controller,hold_slack_ns,0.100944
feedback_controller,max_delays_ns,53.333
feedback_controller,period_ns,13.333
feedback_controller,power_mw,128.644
feedback_controller,setup_slack_ns,0.522422
feedback_controller,synth_cells,76954
feedback_controller,timed_endpoints,46054
feedback_controller,update_period_excess_cycles,0
feedback_controller,wire_length_um,3.46747e+06
