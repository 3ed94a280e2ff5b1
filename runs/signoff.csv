name,figure,value
crowberry_acc,bench_latency_over_pitch_cycles,10
crowberry_acc,bench_mpixels_per_s,600.02
crowberry_acc,cell_area_um2,671270
crowberry_acc,core_area_um2,4.42282e+06
crowberry_acc,die_area_um2,4.51454e+06
crowberry_acc,excepted_endpoints,14
crowberry_acc,exceptions,6
crowberry_acc,hold_slack_ns,0.048999
crowberry_acc,max_delays_ns,5
crowberry_acc,period_ns,13.333
crowberry_acc,power_mw,118.205
crowberry_acc,setup_slack_ns,1.5324
crowberry_acc,synth_cells,79193
crowberry_acc,timed_endpoints,39806
crowberry_acc,wire_length_um,4.12084e+06
