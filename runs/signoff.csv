name,figure,value
bcd,bench_slot_cycles,40983
bcd,cell_area_um2,959572
bcd,core_area_um2,6.97925e+06
bcd,die_area_um2,7.12588e+06
bcd,excepted_endpoints,4874
bcd,exceptions,8
bcd,hold_slack_ns,0.086909
bcd,max_delays_ns,63.888
bcd,period_ns,13.888
bcd,power_mw,155.035
bcd,setup_slack_ns,1.88159
bcd,synth_cells,64244
bcd,timed_endpoints,76487
bcd,wire_length_um,5.64834e+06
bcd_eco,bench_slot_cycles,40977
bcd_eco,cell_area_um2,959594
bcd_eco,core_area_um2,6.97925e+06
bcd_eco,die_area_um2,7.12588e+06
bcd_eco,excepted_endpoints,4874
bcd_eco,exceptions,8
bcd_eco,hold_slack_ns,0.086905
bcd_eco,max_delays_ns,63.333
bcd_eco,period_ns,13.333
bcd_eco,power_mw,160.125
bcd_eco,setup_slack_ns,1.32884
bcd_eco,synth_cells,64244
bcd_eco,timed_endpoints,76487
bcd_eco,wire_length_um,5.64834e+06
