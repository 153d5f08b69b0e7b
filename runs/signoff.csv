name,figure,value
carnlough_trk,bench_cycles,14314
carnlough_trk,bench_input_msps,60
carnlough_trk,cell_area_um2,769871
carnlough_trk,core_area_um2,4.19168e+06
carnlough_trk,die_area_um2,4.2863e+06
carnlough_trk,excepted_endpoints,23356
carnlough_trk,exceptions,26
carnlough_trk,hold_slack_ns,0.118038
carnlough_trk,max_delays_ns,56.6665
carnlough_trk,period_ns,13.3333
carnlough_trk,power_mw,105.122
carnlough_trk,setup_slack_ns,0.629866
carnlough_trk,synth_cells,58236
carnlough_trk,timed_endpoints,44437
carnlough_trk,wire_length_um,3.09505e+06
carnlough_trk_eco1,bench_cycles,14314
carnlough_trk_eco1,bench_input_msps,60
carnlough_trk_eco1,cell_area_um2,752279
carnlough_trk_eco1,core_area_um2,4.19168e+06
carnlough_trk_eco1,die_area_um2,4.2863e+06
carnlough_trk_eco1,excepted_endpoints,23351
carnlough_trk_eco1,exceptions,26
carnlough_trk_eco1,hold_slack_ns,0.107186
carnlough_trk_eco1,max_delays_ns,56.6665
carnlough_trk_eco1,moved_beyond_resized,-7
carnlough_trk_eco1,period_ns,13.3333
carnlough_trk_eco1,power_mw,132.578
carnlough_trk_eco1,setup_slack_ns,0.618385
carnlough_trk_eco1,synth_cells,58043
carnlough_trk_eco1,timed_endpoints,45725
carnlough_trk_eco1,wire_length_um,3.06588e+06
