name,figure,value
masthead_enc,bench_bist_group0_from_ns,207331
masthead_enc,bench_bist_group0_to_ns,239331
masthead_enc,bench_bist_group1_from_ns,239400
masthead_enc,bench_bist_group1_to_ns,271400
masthead_enc,bench_bist_group2_from_ns,271469
masthead_enc,bench_bist_group2_to_ns,303469
masthead_enc,bench_bist_group3_from_ns,303538
masthead_enc,bench_bist_group3_to_ns,335538
masthead_enc,bench_frame_cycles,32768
masthead_enc,cell_area_um2,1.32964e+06
masthead_enc,core_area_um2,4.5401e+06
masthead_enc,die_area_um2,4.66225e+06
masthead_enc,excepted_endpoints,45964
masthead_enc,exceptions,17
masthead_enc,hold_slack_ns,0.081815
masthead_enc,max_delays_ns,6.25
masthead_enc,period_ns,6.25
masthead_enc,power_mw,58.4244
masthead_enc,setup_slack_ns,0.022246
masthead_enc,synth_cells,49821
masthead_enc,timed_endpoints,155903
masthead_enc,wire_length_um,3.87752e+06
masthead_enc_eco,bench_bist_group0_from_ns,207331
masthead_enc_eco,bench_bist_group0_to_ns,239331
masthead_enc_eco,bench_bist_group1_from_ns,239400
masthead_enc_eco,bench_bist_group1_to_ns,271400
masthead_enc_eco,bench_bist_group2_from_ns,271469
masthead_enc_eco,bench_bist_group2_to_ns,303469
masthead_enc_eco,bench_bist_group3_from_ns,303538
masthead_enc_eco,bench_bist_group3_to_ns,335538
masthead_enc_eco,bench_frame_cycles,32768
masthead_enc_eco,cell_area_um2,1.32245e+06
masthead_enc_eco,core_area_um2,4.5401e+06
masthead_enc_eco,die_area_um2,4.66225e+06
masthead_enc_eco,excepted_endpoints,16
masthead_enc_eco,exceptions,13
masthead_enc_eco,hold_slack_ns,0.060286
masthead_enc_eco,max_delays_ns,6.25
masthead_enc_eco,period_ns,6.25
masthead_enc_eco,power_mw,58.4784
masthead_enc_eco,setup_slack_ns,0.562134
masthead_enc_eco,synth_cells,48265
masthead_enc_eco,timed_endpoints,155893
masthead_enc_eco,wire_length_um,3.89908e+06
