name,figure,value
pewee_wfr,bench_latency_cycles,397
pewee_wfr,bench_stream_end_ns,3.11517e+06
pewee_wfr,bench_stream_start_ns,2.92705e+06
pewee_wfr,cell_area_um2,1.35606e+06
pewee_wfr,core_area_um2,5.68283e+06
pewee_wfr,die_area_um2,5.76562e+06
pewee_wfr,excepted_endpoints,2970
pewee_wfr,exceptions,16
pewee_wfr,hold_slack_ns,0.081783
pewee_wfr,max_delays_ns,9.71
pewee_wfr,period_ns,9.71
pewee_wfr,power_mw,41.2079
pewee_wfr,setup_slack_ns,0.809099
pewee_wfr,synth_cells,54250
pewee_wfr,timed_endpoints,48335
pewee_wfr,wire_length_um,4.3988e+06
