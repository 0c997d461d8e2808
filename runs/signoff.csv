name,figure,value
plt_search,bench_cu16_interval_cycles,518
plt_search,bench_cu32_interval_cycles,1883
plt_search,bench_escape32_interval_cycles,1883
plt_search,bench_peak_from_ns,23736
plt_search,bench_peak_to_ns,33151
plt_search,cell_area_um2,12375
plt_search,core_area_um2,42628.1
plt_search,die_area_um2,43554.2
plt_search,excepted_endpoints,476
plt_search,exceptions,15
plt_search,hold_slack_ns,0.01
plt_search,max_delays_ns,1
plt_search,period_ns,1
plt_search,power_mw,31.9189
plt_search,setup_slack_ns,0.026765
plt_search,synth_cells,88487
plt_search,timed_endpoints,91585
plt_search,wire_length_um,688749
plt_search_base,bench_cu16_interval_cycles,519
plt_search_base,bench_cu32_interval_cycles,1885
plt_search_base,bench_escape32_interval_cycles,1885
plt_search_base,bench_peak_from_ns,24641
plt_search_base,bench_peak_to_ns,35110
plt_search_base,cell_area_um2,14431.7
plt_search_base,core_area_um2,46546.7
plt_search_base,die_area_um2,47526
plt_search_base,excepted_endpoints,476
plt_search_base,exceptions,15
plt_search_base,hold_slack_ns,0.007569
plt_search_base,max_delays_ns,1
plt_search_base,period_ns,1.111
plt_search_base,power_mw,32.5781
plt_search_base,setup_slack_ns,0.016515
plt_search_base,synth_cells,96346
plt_search_base,timed_endpoints,93046
plt_search_base,wire_length_um,726641
