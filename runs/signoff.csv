name,figure,value
snowdrop_kfs,bench_event_interval_cycles,355
snowdrop_kfs,cell_area_um2,25887.6
snowdrop_kfs,core_area_um2,55849.6
snowdrop_kfs,die_area_um2,57953.8
snowdrop_kfs,excepted_endpoints,844
snowdrop_kfs,exceptions,14
snowdrop_kfs,hold_slack_ns,0.005004
snowdrop_kfs,max_delays_ns,1.0396
snowdrop_kfs,period_ns,1.0396
snowdrop_kfs,power_mw,125.04
snowdrop_kfs,setup_slack_ns,0.00937
snowdrop_kfs,synth_cells,151089
snowdrop_kfs,timed_endpoints,118698
snowdrop_kfs,wire_length_um,1.0377e+06
