name,figure,value
qcmp,bench_record_interval_cycles,2
qcmp,cell_area_um2,10748.9
qcmp,core_area_um2,28619.6
qcmp,die_area_um2,29361.7
qcmp,excepted_endpoints,15496
qcmp,exceptions,18
qcmp,hold_slack_ns,0.004906
qcmp,max_delays_ns,10.9375
qcmp,period_ns,0.9375
qcmp,power_mw,62.5212
qcmp,setup_slack_ns,0
qcmp,synth_cells,48371
qcmp,timed_endpoints,81623
qcmp,wire_length_um,502538
