name,figure,value
todi_itdb,bench_cycles,12345
todi_itdb,bench_hit_latency,8
todi_itdb,bench_shared_line_interval,11.92
todi_itdb,bench_unshared_line_interval,48
todi_itdb,cell_area_um2,10739.2
todi_itdb,core_area_um2,36625
todi_itdb,die_area_um2,38396
todi_itdb,excepted_endpoints,0
todi_itdb,exceptions,2
todi_itdb,hold_slack_ns,0.009636
todi_itdb,period_ns,1.25
todi_itdb,power_mw,54.2867
todi_itdb,setup_slack_ns,0.045425
todi_itdb,synth_cells,65746
todi_itdb,timed_endpoints,60814
todi_itdb,wire_length_um,796999
