name,figure,value
waterfall_tdm,bench_channel_ceiling_halfwords_per_bx,5.25
waterfall_tdm,bench_cycles,4831
waterfall_tdm,bench_drain_halfwords_per_bx,20
waterfall_tdm,bench_lost_hits,0
waterfall_tdm,cell_area_um2,1.23561e+06
waterfall_tdm,core_area_um2,3.5483e+06
waterfall_tdm,die_area_um2,3.69601e+06
waterfall_tdm,excepted_endpoints,6976
waterfall_tdm,exceptions,10
waterfall_tdm,hold_slack_ns,0.064194
waterfall_tdm,max_delays_ns,8.316
waterfall_tdm,period_ns,8.316
waterfall_tdm,power_mw,52.4095
waterfall_tdm,setup_slack_ns,0.319239
waterfall_tdm,synth_cells,114642
waterfall_tdm,timed_endpoints,45753
waterfall_tdm,wire_length_um,5.34049e+06
waterfall_tdm_eco,bench_channel_ceiling_halfwords_per_bx,5.25
waterfall_tdm_eco,bench_cycles,4831
waterfall_tdm_eco,bench_drain_halfwords_per_bx,20
waterfall_tdm_eco,bench_lost_hits,0
waterfall_tdm_eco,cell_area_um2,1.24132e+06
waterfall_tdm_eco,core_area_um2,3.5483e+06
waterfall_tdm_eco,die_area_um2,3.69601e+06
waterfall_tdm_eco,excepted_endpoints,6976
waterfall_tdm_eco,exceptions,10
waterfall_tdm_eco,hold_slack_ns,0.036076
waterfall_tdm_eco,max_delays_ns,8.316
waterfall_tdm_eco,period_ns,8.316
waterfall_tdm_eco,power_mw,53.8131
waterfall_tdm_eco,setup_slack_ns,0.207931
waterfall_tdm_eco,synth_cells,114642
waterfall_tdm_eco,timed_endpoints,45753
waterfall_tdm_eco,wire_length_um,5.34724e+06
