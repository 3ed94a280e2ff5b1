name,figure,value
crowberry_acc,bench_latency_over_pitch_cycles,10
crowberry_acc,bench_mpixels_per_s,600.02
crowberry_acc,cell_area_um2,673746
crowberry_acc,core_area_um2,4.42282e+06
crowberry_acc,die_area_um2,4.51454e+06
crowberry_acc,excepted_endpoints,12
crowberry_acc,exceptions,6
crowberry_acc,hold_slack_ns,0.046228
crowberry_acc,max_delays_ns,5
crowberry_acc,period_ns,13.333
crowberry_acc,power_mw,117.553
crowberry_acc,setup_slack_ns,0.986807
crowberry_acc,synth_cells,79129
crowberry_acc,timed_endpoints,39853
crowberry_acc,wire_length_um,4.1221e+06
