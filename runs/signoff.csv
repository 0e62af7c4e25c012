name,figure,value
waterfall_tdm,bench_channel_ceiling_halfwords_per_bx,4.189
waterfall_tdm,bench_cycles,4819
waterfall_tdm,bench_drain_halfwords_per_bx,20
waterfall_tdm,bench_lost_hits,0
waterfall_tdm,cell_area_um2,1.13848e+06
waterfall_tdm,core_area_um2,3.4134e+06
waterfall_tdm,die_area_um2,3.55832e+06
waterfall_tdm,excepted_endpoints,6898
waterfall_tdm,exceptions,10
waterfall_tdm,hold_slack_ns,0.080518
waterfall_tdm,max_delays_ns,8.316
waterfall_tdm,period_ns,8.316
waterfall_tdm,power_mw,49.4934
waterfall_tdm,setup_slack_ns,0.435096
waterfall_tdm,synth_cells,102918
waterfall_tdm,timed_endpoints,44073
waterfall_tdm,wire_length_um,4.69654e+06
waterfall_tdm_eco,bench_channel_ceiling_halfwords_per_bx,4.189
waterfall_tdm_eco,bench_cycles,4819
waterfall_tdm_eco,bench_drain_halfwords_per_bx,20
waterfall_tdm_eco,bench_lost_hits,0
waterfall_tdm_eco,cell_area_um2,1.14576e+06
waterfall_tdm_eco,core_area_um2,3.4134e+06
waterfall_tdm_eco,die_area_um2,3.55832e+06
waterfall_tdm_eco,excepted_endpoints,6898
waterfall_tdm_eco,exceptions,10
waterfall_tdm_eco,hold_slack_ns,0.049927
waterfall_tdm_eco,max_delays_ns,8.316
waterfall_tdm_eco,period_ns,8.316
waterfall_tdm_eco,power_mw,51.0378
waterfall_tdm_eco,setup_slack_ns,0.230089
waterfall_tdm_eco,synth_cells,102918
waterfall_tdm_eco,timed_endpoints,44073
waterfall_tdm_eco,wire_length_um,4.71377e+06
