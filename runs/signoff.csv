name,figure,value
masthead_enc,bench_frame_cycles,32768
masthead_enc,cell_area_um2,1.3294e+06
masthead_enc,core_area_um2,4.5401e+06
masthead_enc,die_area_um2,4.66225e+06
masthead_enc,excepted_endpoints,16
masthead_enc,exceptions,12
masthead_enc,hold_slack_ns,0.066476
masthead_enc,max_delays_ns,7.142
masthead_enc,period_ns,7.142
masthead_enc,power_mw,51.9385
masthead_enc,setup_slack_ns,0.823599
masthead_enc,synth_cells,47765
masthead_enc,timed_endpoints,105909
masthead_enc,wire_length_um,4.00675e+06
