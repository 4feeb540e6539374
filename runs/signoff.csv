name,figure,value
choiseul_pds,bench_abort_ack_stall_cycles,18
choiseul_pds,bench_abort_cycles,2588
choiseul_pds,bench_abort_loop_cycles,56
choiseul_pds,bench_ack_cycles,4
choiseul_pds,bench_payload_bytes_per_cycle,16
choiseul_pds,bench_segment_cycles,8
choiseul_pds,cell_area_um2,8579.7
choiseul_pds,core_area_um2,48053.5
choiseul_pds,die_area_um2,49982.5
choiseul_pds,excepted_endpoints,12
choiseul_pds,exceptions,9
choiseul_pds,hold_slack_ns,0.009616
choiseul_pds,max_delays_ns,13.333
choiseul_pds,period_ns,1.111
choiseul_pds,power_mw,121.853
choiseul_pds,setup_slack_ns,0.06301
choiseul_pds,synth_cells,46628
choiseul_pds,timed_endpoints,48828
choiseul_pds,wire_length_um,635042
choiseul_pds_1ghz,bench_abort_ack_stall_cycles,18
choiseul_pds_1ghz,bench_abort_cycles,2588
choiseul_pds_1ghz,bench_abort_loop_cycles,56
choiseul_pds_1ghz,bench_ack_cycles,4
choiseul_pds_1ghz,bench_payload_bytes_per_cycle,16
choiseul_pds_1ghz,bench_segment_cycles,8
choiseul_pds_1ghz,cell_area_um2,8741.88
choiseul_pds_1ghz,core_area_um2,48053.5
choiseul_pds_1ghz,die_area_um2,49982.5
choiseul_pds_1ghz,excepted_endpoints,12
choiseul_pds_1ghz,exceptions,9
choiseul_pds_1ghz,hold_slack_ns,0.010089
choiseul_pds_1ghz,max_delays_ns,13
choiseul_pds_1ghz,period_ns,1
choiseul_pds_1ghz,power_mw,136.035
choiseul_pds_1ghz,setup_slack_ns,0.045035
choiseul_pds_1ghz,synth_cells,47663
choiseul_pds_1ghz,timed_endpoints,49238
choiseul_pds_1ghz,wire_length_um,642325
choiseul_pds_burst,bench_abort_ack_stall_cycles,18
choiseul_pds_burst,bench_abort_cycles,2588
choiseul_pds_burst,bench_abort_loop_cycles,56
choiseul_pds_burst,bench_ack_cycles,4
choiseul_pds_burst,bench_payload_bytes_per_cycle,16
choiseul_pds_burst,bench_segment_cycles,8
choiseul_pds_burst,cell_area_um2,8852.68
choiseul_pds_burst,core_area_um2,48053.5
choiseul_pds_burst,die_area_um2,49982.5
choiseul_pds_burst,excepted_endpoints,12
choiseul_pds_burst,exceptions,9
choiseul_pds_burst,hold_slack_ns,0.009589
choiseul_pds_burst,max_delays_ns,13.333
choiseul_pds_burst,period_ns,1.111
choiseul_pds_burst,power_mw,122.308
choiseul_pds_burst,setup_slack_ns,0.079547
choiseul_pds_burst,synth_cells,47484
choiseul_pds_burst,timed_endpoints,49238
choiseul_pds_burst,wire_length_um,667157
choiseul_pds_power,bench_abort_ack_stall_cycles,18
choiseul_pds_power,bench_abort_cycles,2588
choiseul_pds_power,bench_abort_loop_cycles,56
choiseul_pds_power,bench_ack_cycles,4
choiseul_pds_power,bench_payload_bytes_per_cycle,16
choiseul_pds_power,bench_segment_cycles,8
choiseul_pds_power,cell_area_um2,8788.15
choiseul_pds_power,core_area_um2,48053.5
choiseul_pds_power,die_area_um2,49982.5
choiseul_pds_power,excepted_endpoints,12
choiseul_pds_power,exceptions,9
choiseul_pds_power,hold_slack_ns,0.009099
choiseul_pds_power,max_delays_ns,13.333
choiseul_pds_power,period_ns,1.111
choiseul_pds_power,power_mw,122.083
choiseul_pds_power,setup_slack_ns,0.048281
choiseul_pds_power,synth_cells,47484
choiseul_pds_power,timed_endpoints,49238
choiseul_pds_power,wire_length_um,664399
choiseul_pds_spare,bench_abort_ack_stall_cycles,18
choiseul_pds_spare,bench_abort_cycles,2588
choiseul_pds_spare,bench_abort_loop_cycles,56
choiseul_pds_spare,bench_ack_cycles,4
choiseul_pds_spare,bench_payload_bytes_per_cycle,16
choiseul_pds_spare,bench_segment_cycles,8
choiseul_pds_spare,cell_area_um2,8931.4
choiseul_pds_spare,core_area_um2,48053.5
choiseul_pds_spare,die_area_um2,49982.5
choiseul_pds_spare,excepted_endpoints,12
choiseul_pds_spare,exceptions,9
choiseul_pds_spare,hold_slack_ns,0.010092
choiseul_pds_spare,max_delays_ns,13
choiseul_pds_spare,period_ns,1
choiseul_pds_spare,power_mw,136.038
choiseul_pds_spare,setup_slack_ns,0.045913
choiseul_pds_spare,synth_cells,47663
choiseul_pds_spare,timed_endpoints,49238
choiseul_pds_spare,wire_length_um,643372
choiseul_pds_window,bench_abort_ack_stall_cycles,18
choiseul_pds_window,bench_abort_cycles,2588
choiseul_pds_window,bench_abort_loop_cycles,56
choiseul_pds_window,bench_ack_cycles,4
choiseul_pds_window,bench_payload_bytes_per_cycle,16
choiseul_pds_window,bench_segment_cycles,8
choiseul_pds_window,bench_task_cycles,2
choiseul_pds_window,bench_task_cycles_loaded,2.641
choiseul_pds_window,cell_area_um2,9642.72
choiseul_pds_window,core_area_um2,48053.5
choiseul_pds_window,die_area_um2,49982.5
choiseul_pds_window,excepted_endpoints,12
choiseul_pds_window,exceptions,9
choiseul_pds_window,hold_slack_ns,0.009902
choiseul_pds_window,max_delays_ns,13
choiseul_pds_window,period_ns,1
choiseul_pds_window,power_mw,144.657
choiseul_pds_window,setup_slack_ns,0.05706
choiseul_pds_window,synth_cells,50961
choiseul_pds_window,timed_endpoints,54092
choiseul_pds_window,wire_length_um,683400
