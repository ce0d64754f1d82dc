name,figure,value
tdi,bench_clocks_per_symbol,10
tdi,bench_cycles,502151
tdi,cell_area_um2,399620
tdi,core_area_um2,1.36225e+06
tdi,die_area_um2,1.41438e+06
tdi,excepted_endpoints,16
tdi,exceptions,7
tdi,hold_slack_ns,0.037043
tdi,max_delays_ns,8.51
tdi,period_ns,8.51
tdi,power_mw,11.2323
tdi,setup_slack_ns,0.514254
tdi,synth_cells,17557
tdi,timed_endpoints,21164
tdi,wire_length_um,1.28463e+06
