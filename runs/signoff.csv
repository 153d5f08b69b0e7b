name,figure,value
carnlough_trk,bench_cycles,14314
carnlough_trk,bench_input_msps,60
carnlough_trk,cell_area_um2,782239
carnlough_trk,core_area_um2,4.19168e+06
carnlough_trk,die_area_um2,4.2863e+06
carnlough_trk,excepted_endpoints,23391
carnlough_trk,exceptions,26
carnlough_trk,hold_slack_ns,0.115914
carnlough_trk,max_delays_ns,56.6665
carnlough_trk,period_ns,13.3333
carnlough_trk,power_mw,109.284
carnlough_trk,setup_slack_ns,0.502084
carnlough_trk,synth_cells,57730
carnlough_trk,timed_endpoints,45161
carnlough_trk,wire_length_um,3.1502e+06
carnlough_trk_eco2,bench_cycles,14314
carnlough_trk_eco2,bench_input_msps,60
carnlough_trk_eco2,cell_area_um2,782239
carnlough_trk_eco2,core_area_um2,4.19168e+06
carnlough_trk_eco2,die_area_um2,4.2863e+06
carnlough_trk_eco2,excepted_endpoints,23391
carnlough_trk_eco2,exceptions,26
carnlough_trk_eco2,hold_slack_ns,0.115914
carnlough_trk_eco2,max_delays_ns,56.6665
carnlough_trk_eco2,period_ns,13.3333
carnlough_trk_eco2,power_mw,109.284
carnlough_trk_eco2,setup_slack_ns,0.502084
carnlough_trk_eco2,synth_cells,58801
carnlough_trk_eco2,timed_endpoints,45161
carnlough_trk_eco2,wire_length_um,3.15044e+06
