name,figure,value
arbroath_sic,bench_window_cycles,14719
arbroath_sic,cell_area_um2,1.44103e+06
arbroath_sic,core_area_um2,6.09391e+06
arbroath_sic,die_area_um2,6.20013e+06
arbroath_sic,excepted_endpoints,20578
arbroath_sic,exceptions,10
arbroath_sic,hold_slack_ns,0.160274
arbroath_sic,max_delays_ns,13
arbroath_sic,period_ns,13.02
arbroath_sic,power_mw,125.212
arbroath_sic,setup_slack_ns,1.2317
arbroath_sic,synth_cells,91036
arbroath_sic,timed_endpoints,90095
arbroath_sic,wire_length_um,8.72266e+06
arbroath_sic_compact,bench_window_cycles,14719
arbroath_sic_compact,cell_area_um2,1.42477e+06
arbroath_sic_compact,core_area_um2,4.88926e+06
arbroath_sic_compact,die_area_um2,4.98446e+06
arbroath_sic_compact,excepted_endpoints,20496
arbroath_sic_compact,exceptions,10
arbroath_sic_compact,hold_slack_ns,0.165486
arbroath_sic_compact,max_delays_ns,13
arbroath_sic_compact,period_ns,13.02
arbroath_sic_compact,power_mw,122.942
arbroath_sic_compact,setup_slack_ns,1.01279
arbroath_sic_compact,synth_cells,91036
arbroath_sic_compact,timed_endpoints,90099
arbroath_sic_compact,wire_length_um,8.06376e+06
