name,figure,value
arbroath_sic,bench_window_cycles,14719
arbroath_sic,cell_area_um2,1.52853e+06
arbroath_sic,core_area_um2,6.09391e+06
arbroath_sic,die_area_um2,6.20013e+06
arbroath_sic,excepted_endpoints,20482
arbroath_sic,exceptions,10
arbroath_sic,hold_slack_ns,0.159845
arbroath_sic,max_delays_ns,13
arbroath_sic,period_ns,13.02
arbroath_sic,power_mw,175.456
arbroath_sic,setup_slack_ns,0.917586
arbroath_sic,synth_cells,107067
arbroath_sic,timed_endpoints,86536
arbroath_sic,wire_length_um,9.96234e+06
