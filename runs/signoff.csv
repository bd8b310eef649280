name,figure,value
qcmp,bench_record_interval_cycles,2
qcmp,cell_area_um2,10372.5
qcmp,core_area_um2,28619.6
qcmp,die_area_um2,29361.7
qcmp,excepted_endpoints,16226
qcmp,exceptions,19
qcmp,hold_slack_ns,0.000341
qcmp,max_delays_ns,10.9375
qcmp,period_ns,0.9375
qcmp,power_mw,73.5606
qcmp,setup_slack_ns,0
qcmp,synth_cells,48351
qcmp,timed_endpoints,81603
qcmp,wire_length_um,481759
