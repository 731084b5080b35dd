name,figure,value
blit_engine,bench_idle_end_ns,3195
blit_engine,bench_idle_start_ns,195
blit_engine,bench_load_end_ns,12486
blit_engine,bench_load_start_ns,164
blit_engine,bench_partial_end_ns,12476
blit_engine,bench_partial_start_ns,163
blit_engine,bench_px_per_kcycle,5982
blit_engine,cell_area_um2,18442.7
blit_engine,core_area_um2,38492
blit_engine,die_area_um2,40213.2
blit_engine,excepted_endpoints,436
blit_engine,exceptions,8
blit_engine,hold_slack_ns,0.009291
blit_engine,max_delays_ns,0.8
blit_engine,period_ns,1
blit_engine,power_mw,130.229
blit_engine,setup_slack_ns,0.176904
blit_engine,synth_cells,86383
blit_engine,timed_endpoints,119787
blit_engine,wire_length_um,747198
blit_engine_1g2,bench_idle_end_ns,2669
blit_engine_1g2,bench_idle_start_ns,173
blit_engine_1g2,bench_load_end_ns,10409
blit_engine_1g2,bench_load_start_ns,157
blit_engine_1g2,bench_partial_end_ns,10401
blit_engine_1g2,bench_partial_start_ns,156
blit_engine_1g2,bench_px_per_kcycle,5982
blit_engine_1g2,cell_area_um2,18442.7
blit_engine_1g2,core_area_um2,38492
blit_engine_1g2,die_area_um2,40213.2
blit_engine_1g2,excepted_endpoints,436
blit_engine_1g2,exceptions,8
blit_engine_1g2,hold_slack_ns,0.009291
blit_engine_1g2,max_delays_ns,0.8
blit_engine_1g2,period_ns,0.832
blit_engine_1g2,power_mw,155.699
blit_engine_1g2,setup_slack_ns,0.008904
blit_engine_1g2,synth_cells,86383
blit_engine_1g2,timed_endpoints,119787
blit_engine_1g2,wire_length_um,747198
blit_engine_1p,bench_idle_end_ns,3195
blit_engine_1p,bench_idle_start_ns,195
blit_engine_1p,bench_load_end_ns,12474
blit_engine_1p,bench_load_start_ns,163
blit_engine_1p,bench_px_per_kcycle,2994
blit_engine_1p,cell_area_um2,8517.67
blit_engine_1p,core_area_um2,17193.6
blit_engine_1p,die_area_um2,18350.2
blit_engine_1p,excepted_endpoints,304
blit_engine_1p,exceptions,8
blit_engine_1p,hold_slack_ns,0.005865
blit_engine_1p,max_delays_ns,0.8
blit_engine_1p,period_ns,1
blit_engine_1p,power_mw,65.3264
blit_engine_1p,setup_slack_ns,0.058632
blit_engine_1p,synth_cells,41086
blit_engine_1p,timed_endpoints,53917
blit_engine_1p,wire_length_um,339368
blit_engine_eco,bench_idle_end_ns,3195
blit_engine_eco,bench_idle_start_ns,195
blit_engine_eco,bench_load_end_ns,12487
blit_engine_eco,bench_load_start_ns,166
blit_engine_eco,bench_partial_end_ns,12476
blit_engine_eco,bench_partial_start_ns,163
blit_engine_eco,bench_px_per_kcycle,5983
blit_engine_eco,cell_area_um2,18178.7
blit_engine_eco,core_area_um2,38492
blit_engine_eco,die_area_um2,40213.2
blit_engine_eco,excepted_endpoints,436
blit_engine_eco,exceptions,8
blit_engine_eco,hold_slack_ns,0.008759
blit_engine_eco,max_delays_ns,1
blit_engine_eco,period_ns,1
blit_engine_eco,power_mw,128.962
blit_engine_eco,setup_slack_ns,0.051384
blit_engine_eco,synth_cells,85185
blit_engine_eco,timed_endpoints,119777
blit_engine_eco,wire_length_um,768271
