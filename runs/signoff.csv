name,figure,value
munia_chip,bench_cycles_per_pair_symbol,24
munia_chip,cell_area_um2,234.058
munia_chip,core_area_um2,2.76989e+06
munia_chip,die_area_um2,5.45675e+06
munia_chip,excepted_endpoints,92
munia_chip,exceptions,11
munia_chip,hold_slack_ns,0.464031
munia_chip,max_delays_ns,21.426
munia_chip,multicycles,6
munia_chip,period_ns,7.142
munia_chip,power_mw,67.2458
munia_chip,setup_slack_ns,1.66588
munia_chip,synth_cells,43
munia_chip,timed_endpoints,108
munia_chip,wire_length_um,16649.7
munia_chip_eco,bench_cycles_per_pair_symbol,24
munia_chip_eco,cell_area_um2,234.058
munia_chip_eco,core_area_um2,2.76989e+06
munia_chip_eco,die_area_um2,5.45675e+06
munia_chip_eco,excepted_endpoints,92
munia_chip_eco,exceptions,11
munia_chip_eco,hold_slack_ns,0.464031
munia_chip_eco,max_delays_ns,21.426
munia_chip_eco,multicycles,6
munia_chip_eco,period_ns,7.142
munia_chip_eco,power_mw,67.3459
munia_chip_eco,setup_slack_ns,1.66588
munia_chip_eco,synth_cells,43
munia_chip_eco,timed_endpoints,108
munia_chip_eco,wire_length_um,16649.7
munia_chip_eco2,bench_cycles_per_pair_symbol,24
munia_chip_eco2,cell_area_um2,234.058
munia_chip_eco2,core_area_um2,2.76989e+06
munia_chip_eco2,die_area_um2,5.45675e+06
munia_chip_eco2,excepted_endpoints,92
munia_chip_eco2,exceptions,11
munia_chip_eco2,hold_slack_ns,0.464307
munia_chip_eco2,max_delays_ns,21.426
munia_chip_eco2,multicycles,6
munia_chip_eco2,period_ns,7.142
munia_chip_eco2,power_mw,67.3589
munia_chip_eco2,setup_slack_ns,1.65889
munia_chip_eco2,synth_cells,43
munia_chip_eco2,timed_endpoints,108
munia_chip_eco2,wire_length_um,16649.7
munia_chip_eco3,bench_cycles_per_pair_symbol,24
munia_chip_eco3,cell_area_um2,234.058
munia_chip_eco3,core_area_um2,2.76989e+06
munia_chip_eco3,die_area_um2,5.45675e+06
munia_chip_eco3,excepted_endpoints,92
munia_chip_eco3,exceptions,11
munia_chip_eco3,hold_slack_ns,0.464307
munia_chip_eco3,max_delays_ns,21.426
munia_chip_eco3,multicycles,6
munia_chip_eco3,period_ns,7.142
munia_chip_eco3,power_mw,67.3906
munia_chip_eco3,setup_slack_ns,1.65889
munia_chip_eco3,synth_cells,43
munia_chip_eco3,timed_endpoints,108
munia_chip_eco3,wire_length_um,16649.7
munia_chip_v2,bench_cycles_per_pair_symbol,24
munia_chip_v2,cell_area_um2,234.058
munia_chip_v2,core_area_um2,2.76989e+06
munia_chip_v2,die_area_um2,5.45675e+06
munia_chip_v2,excepted_endpoints,92
munia_chip_v2,exceptions,11
munia_chip_v2,hold_slack_ns,-0.02022
munia_chip_v2,max_delays_ns,21.426
munia_chip_v2,multicycles,6
munia_chip_v2,period_ns,7.142
munia_chip_v2,power_mw,4.80681
munia_chip_v2,setup_slack_ns,1.70945
munia_chip_v2,synth_cells,43
munia_chip_v2,timed_endpoints,106
munia_chip_v2,wire_length_um,16649.7
munia_core,bench_cycles_per_pair_symbol,24
munia_core,cell_area_um2,488939
munia_core,core_area_um2,2.40788e+06
munia_core,die_area_um2,2.45345e+06
munia_core,excepted_endpoints,1764
munia_core,exceptions,15
munia_core,hold_slack_ns,0.141807
munia_core,max_delays_ns,21.426
munia_core,multicycles,6
munia_core,period_ns,7.142
munia_core,power_mw,62.4522
munia_core,setup_slack_ns,0.836604
munia_core,synth_cells,22960
munia_core,timed_endpoints,48515
munia_core,wire_length_um,1.61636e+06
munia_core_eco,bench_cycles_per_pair_symbol,24
munia_core_eco,cell_area_um2,490842
munia_core_eco,core_area_um2,2.40788e+06
munia_core_eco,die_area_um2,2.45345e+06
munia_core_eco,excepted_endpoints,1796
munia_core_eco,exceptions,15
munia_core_eco,hold_slack_ns,0.141806
munia_core_eco,max_delays_ns,21.426
munia_core_eco,multicycles,6
munia_core_eco,period_ns,7.142
munia_core_eco,power_mw,62.5523
munia_core_eco,setup_slack_ns,0.822594
munia_core_eco,synth_cells,22881
munia_core_eco,timed_endpoints,48659
munia_core_eco,wire_length_um,1.63079e+06
munia_core_eco2,bench_cycles_per_pair_symbol,24
munia_core_eco2,cell_area_um2,490842
munia_core_eco2,core_area_um2,2.40788e+06
munia_core_eco2,die_area_um2,2.45345e+06
munia_core_eco2,excepted_endpoints,1796
munia_core_eco2,exceptions,15
munia_core_eco2,hold_slack_ns,0.068147
munia_core_eco2,max_delays_ns,21.426
munia_core_eco2,multicycles,6
munia_core_eco2,period_ns,7.142
munia_core_eco2,power_mw,62.567
munia_core_eco2,setup_slack_ns,0.813662
munia_core_eco2,synth_cells,22881
munia_core_eco2,timed_endpoints,48659
munia_core_eco2,wire_length_um,1.63268e+06
munia_core_eco3,bench_cycles_per_pair_symbol,24
munia_core_eco3,cell_area_um2,491202
munia_core_eco3,core_area_um2,2.40788e+06
munia_core_eco3,die_area_um2,2.45345e+06
munia_core_eco3,excepted_endpoints,1796
munia_core_eco3,exceptions,15
munia_core_eco3,hold_slack_ns,0.068147
munia_core_eco3,max_delays_ns,21.426
munia_core_eco3,multicycles,6
munia_core_eco3,period_ns,7.142
munia_core_eco3,power_mw,62.5987
munia_core_eco3,setup_slack_ns,0.817403
munia_core_eco3,synth_cells,22892
munia_core_eco3,timed_endpoints,48707
munia_core_eco3,wire_length_um,1.63492e+06
munia_core_v2,bench_cycles_per_pair_symbol,24
munia_core_v2,cell_area_um2,495199
munia_core_v2,core_area_um2,2.40788e+06
munia_core_v2,die_area_um2,2.45345e+06
munia_core_v2,excepted_endpoints,1800
munia_core_v2,exceptions,15
munia_core_v2,hold_slack_ns,0.116156
munia_core_v2,max_delays_ns,21.426
munia_core_v2,multicycles,6
munia_core_v2,period_ns,7.142
munia_core_v2,power_mw,63.9879
munia_core_v2,setup_slack_ns,0.699935
munia_core_v2,synth_cells,22881
munia_core_v2,timed_endpoints,48659
munia_core_v2,wire_length_um,1.59742e+06
