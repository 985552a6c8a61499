name,figure,value
feedback_controller,bench_mac_count,2
feedback_controller,bench_update_cycles,17600
feedback_controller,cell_area_um2,622120
feedback_controller,core_area_um2,5.1361e+06
feedback_controller,die_area_um2,5.23525e+06
feedback_controller,excepted_endpoints,9878
feedback_controller,exceptions,18
feedback_controller,hold_slack_ns,0.10022
feedback_controller,max_delays_ns,53.333
feedback_controller,period_ns,13.333
feedback_controller,power_mw,125.283
feedback_controller,setup_slack_ns,0.525573
feedback_controller,synth_cells,57284
feedback_controller,timed_endpoints,45970
feedback_controller,update_period_excess_cycles,0
feedback_controller,wire_length_um,2.72936e+06
