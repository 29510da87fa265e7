name,figure,value
tva,bench_event_cycles,4541
tva,cell_area_um2,3136.29
tva,core_area_um2,137248
tva,die_area_um2,138983
tva,excepted_endpoints,0
tva,exceptions,2
tva,hold_slack_ns,0.004798
tva,period_ns,0.941
tva,power_mw,177.086
tva,setup_slack_ns,0.008072
tva,synth_cells,14521
tva,timed_endpoints,19258
tva,wire_length_um,551574
tva_tile,bench_event_cycles,4541
tva_tile,cell_area_um2,3525.81
tva_tile,core_area_um2,4976.45
tva_tile,die_area_um2,5292.54
tva_tile,excepted_endpoints,0
tva_tile,exceptions,2
tva_tile,hold_slack_ns,0.005681
tva_tile,period_ns,0.941
tva_tile,power_mw,7.37576
tva_tile,setup_slack_ns,0.001035
tva_tile,synth_cells,24029
tva_tile,timed_endpoints,8194
tva_tile,wire_length_um,84221.5
