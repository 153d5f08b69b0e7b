name,figure,value
carnlough_trk,bench_cycles,14314
carnlough_trk,bench_input_msps,60
carnlough_trk,cell_area_um2,799760
carnlough_trk,core_area_um2,4.19168e+06
carnlough_trk,die_area_um2,4.2863e+06
carnlough_trk,excepted_endpoints,23604
carnlough_trk,exceptions,26
carnlough_trk,hold_slack_ns,0.09348
carnlough_trk,max_delays_ns,56.6665
carnlough_trk,period_ns,13.3333
carnlough_trk,power_mw,108.505
carnlough_trk,setup_slack_ns,0.633998
carnlough_trk,synth_cells,59472
carnlough_trk,timed_endpoints,45246
carnlough_trk,wire_length_um,3.18843e+06
carnlough_trk_80,bench_cycles,14314
carnlough_trk_80,bench_input_msps,64
carnlough_trk_80,cell_area_um2,799760
carnlough_trk_80,core_area_um2,4.19168e+06
carnlough_trk_80,die_area_um2,4.2863e+06
carnlough_trk_80,excepted_endpoints,23604
carnlough_trk_80,exceptions,26
carnlough_trk_80,hold_slack_ns,0.09348
carnlough_trk_80,max_delays_ns,53.125
carnlough_trk_80,period_ns,12.5
carnlough_trk_80,power_mw,115.755
carnlough_trk_80,setup_slack_ns,0.608133
carnlough_trk_80,synth_cells,59472
carnlough_trk_80,timed_endpoints,45246
carnlough_trk_80,wire_length_um,3.18843e+06
