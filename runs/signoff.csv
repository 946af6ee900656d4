name,figure,value
azurite_ame,bench_cu64_cycles,9058
azurite_ame,bench_mbist_cycles,10260
azurite_ame,cell_area_um2,19391.1
azurite_ame,core_area_um2,59129.9
azurite_ame,die_area_um2,61307.9
azurite_ame,excepted_endpoints,1666
azurite_ame,exceptions,13
azurite_ame,hold_slack_ns,0.011095
azurite_ame,max_delays_ns,1
azurite_ame,period_ns,1.0047
azurite_ame,power_mw,227.875
azurite_ame,setup_slack_ns,0.030833
azurite_ame,synth_cells,119656
azurite_ame,timed_endpoints,113703
azurite_ame,wire_length_um,1.05722e+06
azurite_ame_eco,bench_cu64_cycles,9058
azurite_ame_eco,bench_mbist_cycles,10258
azurite_ame_eco,cell_area_um2,20177.9
azurite_ame_eco,core_area_um2,70328.3
azurite_ame_eco,die_area_um2,72702.2
azurite_ame_eco,excepted_endpoints,1664
azurite_ame_eco,exceptions,13
azurite_ame_eco,hold_slack_ns,0.012233
azurite_ame_eco,max_delays_ns,1
azurite_ame_eco,period_ns,1.0047
azurite_ame_eco,power_mw,228.206
azurite_ame_eco,setup_slack_ns,0.024458
azurite_ame_eco,synth_cells,121228
azurite_ame_eco,timed_endpoints,113498
azurite_ame_eco,wire_length_um,1.05182e+06
