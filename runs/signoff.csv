name,figure,value
mackenzie_bir,bench_lookup_latency,8
mackenzie_bir,bench_multicast_rate,1
mackenzie_bir,bench_table_access_rate,0.928
mackenzie_bir,cell_area_um2,14851.9
mackenzie_bir,core_area_um2,39118.3
mackenzie_bir,die_area_um2,40855.7
mackenzie_bir,excepted_endpoints,0
mackenzie_bir,exceptions,2
mackenzie_bir,hold_slack_ns,0.00613
mackenzie_bir,period_ns,0.952
mackenzie_bir,power_mw,81.3134
mackenzie_bir,setup_slack_ns,0.014562
mackenzie_bir,synth_cells,77416
mackenzie_bir,timed_endpoints,86725
mackenzie_bir,wire_length_um,907501
mackenzie_bir_eco,bench_lookup_latency,8
mackenzie_bir_eco,bench_multicast_rate,1
mackenzie_bir_eco,bench_table_access_rate,0.928
mackenzie_bir_eco,cell_area_um2,14811.5
mackenzie_bir_eco,core_area_um2,39118.3
mackenzie_bir_eco,die_area_um2,40855.7
mackenzie_bir_eco,excepted_endpoints,0
mackenzie_bir_eco,exceptions,2
mackenzie_bir_eco,hold_slack_ns,0.004346
mackenzie_bir_eco,period_ns,0.952
mackenzie_bir_eco,power_mw,81.7964
mackenzie_bir_eco,setup_slack_ns,0.038912
mackenzie_bir_eco,synth_cells,76541
mackenzie_bir_eco,timed_endpoints,86407
mackenzie_bir_eco,wire_length_um,936896
