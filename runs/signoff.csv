name,figure,value
bcd,bench_slot_cycles,44082
bcd,cell_area_um2,975979
bcd,core_area_um2,6.97925e+06
bcd,die_area_um2,7.12588e+06
bcd,excepted_endpoints,4962
bcd,exceptions,8
bcd,hold_slack_ns,0.077084
bcd,max_delays_ns,63.888
bcd,period_ns,13.888
bcd,power_mw,153.635
bcd,setup_slack_ns,1.87111
bcd,synth_cells,66743
bcd,timed_endpoints,79563
bcd,wire_length_um,5.84803e+06
bcd_eco,bench_slot_cycles,44082
bcd_eco,cell_area_um2,975979
bcd_eco,core_area_um2,6.97925e+06
bcd_eco,die_area_um2,7.12588e+06
bcd_eco,eco_change_pct,0
bcd_eco,excepted_endpoints,4962
bcd_eco,exceptions,8
bcd_eco,hold_slack_ns,0.077084
bcd_eco,max_delays_ns,63.333
bcd_eco,period_ns,13.333
bcd_eco,power_mw,158.663
bcd_eco,setup_slack_ns,1.31611
bcd_eco,synth_cells,66743
bcd_eco,timed_endpoints,79563
bcd_eco,wire_length_um,5.84803e+06
