name,figure,value
pv_engine,bench_latency_cycles,578
pv_engine,bench_step_cycles,600
pv_engine,bench_sustain_end_ns,28333.9
pv_engine,bench_sustain_start_ns,16824.7
pv_engine,cell_area_um2,12105.9
pv_engine,core_area_um2,177542
pv_engine,die_area_um2,180008
pv_engine,excepted_endpoints,128
pv_engine,exceptions,14
pv_engine,hold_slack_ns,0.005791
pv_engine,max_delays_ns,0.8333
pv_engine,period_ns,0.8333
pv_engine,power_mw,314.711
pv_engine,setup_slack_ns,0.021518
pv_engine,synth_cells,51424
pv_engine,timed_endpoints,69570
pv_engine,wire_length_um,868116
pv_engine_eco1,bench_latency_cycles,578
pv_engine_eco1,bench_step_cycles,600
pv_engine_eco1,bench_sustain_end_ns,28333.9
pv_engine_eco1,bench_sustain_start_ns,16824.7
pv_engine_eco1,cell_area_um2,12109.4
pv_engine_eco1,core_area_um2,177542
pv_engine_eco1,die_area_um2,180008
pv_engine_eco1,excepted_endpoints,132
pv_engine_eco1,exceptions,14
pv_engine_eco1,hold_slack_ns,0.005791
pv_engine_eco1,max_delays_ns,0.8333
pv_engine_eco1,period_ns,0.8333
pv_engine_eco1,power_mw,314.716
pv_engine_eco1,setup_slack_ns,0.02183
pv_engine_eco1,synth_cells,50009
pv_engine_eco1,timed_endpoints,69586
pv_engine_eco1,wire_length_um,868508
pv_tile,bench_latency_cycles,580
pv_tile,bench_step_cycles,600
pv_tile,bench_sustain_end_ns,28343.9
pv_tile,bench_sustain_start_ns,16834.7
pv_tile,cell_area_um2,13822.8
pv_tile,core_area_um2,19635.8
pv_tile,die_area_um2,20272
pv_tile,excepted_endpoints,0
pv_tile,exceptions,2
pv_tile,hold_slack_ns,0.008576
pv_tile,period_ns,0.8333
pv_tile,power_mw,37.9902
pv_tile,setup_slack_ns,0.014671
pv_tile,synth_cells,75300
pv_tile,timed_endpoints,72902
pv_tile,wire_length_um,320612
