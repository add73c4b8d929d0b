name,figure,value
todi_itdb,bench_cycles,7901
todi_itdb,bench_hit_latency,8
todi_itdb,bench_shared_line_interval,5.97
todi_itdb,bench_unshared_line_interval,24
todi_itdb,cell_area_um2,13010.2
todi_itdb,core_area_um2,40216.5
todi_itdb,die_area_um2,42071.6
todi_itdb,excepted_endpoints,0
todi_itdb,exceptions,2
todi_itdb,hold_slack_ns,-0.021258
todi_itdb,period_ns,1.25
todi_itdb,power_mw,57.2681
todi_itdb,setup_slack_ns,0.011668
todi_itdb,synth_cells,78950
todi_itdb,timed_endpoints,66068
todi_itdb,wire_length_um,943979
