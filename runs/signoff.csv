name,figure,value
choiseul_pds,bench_abort_ack_stall_cycles,17
choiseul_pds,bench_abort_cycles,2484
choiseul_pds,bench_abort_loop_cycles,58
choiseul_pds,bench_ack_cycles,4
choiseul_pds,bench_payload_bytes_per_cycle,16
choiseul_pds,bench_segment_cycles,8
choiseul_pds,cell_area_um2,8522.04
choiseul_pds,core_area_um2,48053.5
choiseul_pds,die_area_um2,49982.5
choiseul_pds,excepted_endpoints,12
choiseul_pds,exceptions,9
choiseul_pds,hold_slack_ns,0.009723
choiseul_pds,max_delays_ns,13.333
choiseul_pds,period_ns,1.111
choiseul_pds,power_mw,121.676
choiseul_pds,setup_slack_ns,0.084367
choiseul_pds,synth_cells,45849
choiseul_pds,timed_endpoints,48556
choiseul_pds,wire_length_um,634960
