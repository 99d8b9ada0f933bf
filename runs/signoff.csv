name,figure,value
bcd,bench_slot_cycles,41080
bcd,cell_area_um2,962244
bcd,core_area_um2,6.97925e+06
bcd,die_area_um2,7.12588e+06
bcd,excepted_endpoints,4880
bcd,exceptions,8
bcd,hold_slack_ns,0.112157
bcd,max_delays_ns,63.888
bcd,period_ns,13.888
bcd,power_mw,154.929
bcd,setup_slack_ns,1.59944
bcd,synth_cells,64938
bcd,timed_endpoints,76515
bcd,wire_length_um,5.83046e+06
bcd_eco,bench_slot_cycles,41081
bcd_eco,cell_area_um2,962324
bcd_eco,core_area_um2,6.97925e+06
bcd_eco,die_area_um2,7.12588e+06
bcd_eco,eco_change_pct,0.0658649
bcd_eco,excepted_endpoints,4880
bcd_eco,exceptions,8
bcd_eco,hold_slack_ns,0.112142
bcd_eco,max_delays_ns,63.333
bcd_eco,period_ns,13.333
bcd_eco,power_mw,160.018
bcd_eco,setup_slack_ns,1.04458
bcd_eco,synth_cells,64938
bcd_eco,timed_endpoints,76515
bcd_eco,wire_length_um,5.83061e+06
