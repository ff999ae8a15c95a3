name,figure,value
pewee_wfr,bench_latency_cycles,397
pewee_wfr,bench_stream_end_ns,3.11517e+06
pewee_wfr,bench_stream_start_ns,2.92705e+06
pewee_wfr,cell_area_um2,1.46004e+06
pewee_wfr,core_area_um2,5.68283e+06
pewee_wfr,die_area_um2,5.76562e+06
pewee_wfr,excepted_endpoints,2758
pewee_wfr,exceptions,16
pewee_wfr,hold_slack_ns,0.005305
pewee_wfr,max_delays_ns,9.71
pewee_wfr,period_ns,9.71
pewee_wfr,power_mw,68.5391
pewee_wfr,setup_slack_ns,-0.372861
pewee_wfr,synth_cells,59514
pewee_wfr,timed_endpoints,46513
pewee_wfr,wire_length_um,4.65615e+06
