name,figure,value
acic,bench_burst_cycles,2094
acic,bench_timeslot_cycles,22339
acic,bench_traffic_end_ns,440201
acic,bench_traffic_start_ns,19885
acic,cell_area_um2,958564
acic,core_area_um2,2.61025e+06
acic,die_area_um2,2.68609e+06
acic,die_aspect,1.50013
acic,excepted_endpoints,0
acic,exceptions,5
acic,hold_slack_ns,0.034794
acic,period_ns,7.3
acic,power_mw,41.5886
acic,setup_slack_ns,0.033
acic,synth_cells,38921
acic,timed_endpoints,33121
acic,wire_length_um,3.39632e+06
acic_eco,bench_burst_cycles,2094
acic_eco,bench_timeslot_cycles,22339
acic_eco,bench_traffic_end_ns,440201
acic_eco,bench_traffic_start_ns,19885
acic_eco,cell_area_um2,960400
acic_eco,core_area_um2,2.61025e+06
acic_eco,die_area_um2,2.68609e+06
acic_eco,die_aspect,1.50013
acic_eco,excepted_endpoints,0
acic_eco,exceptions,5
acic_eco,hold_slack_ns,0.035029
acic_eco,period_ns,7.3
acic_eco,power_mw,41.6376
acic_eco,setup_slack_ns,0.033002
acic_eco,synth_cells,38989
acic_eco,timed_endpoints,33184
acic_eco,wire_length_um,3.40654e+06
acic_rel12,bench_burst_cycles,2094
acic_rel12,bench_timeslot_cycles,22339
acic_rel12,bench_traffic_end_ns,440201
acic_rel12,bench_traffic_start_ns,19885
acic_rel12,cell_area_um2,956762
acic_rel12,core_area_um2,2.61025e+06
acic_rel12,die_area_um2,2.68609e+06
acic_rel12,die_aspect,1.50013
acic_rel12,excepted_endpoints,0
acic_rel12,exceptions,5
acic_rel12,hold_slack_ns,0.040516
acic_rel12,period_ns,7.3
acic_rel12,power_mw,42.4018
acic_rel12,setup_slack_ns,0.034183
acic_rel12,synth_cells,38703
acic_rel12,timed_endpoints,33296
acic_rel12,wire_length_um,3.41509e+06
acic_rel20,bench_burst_cycles,2094
acic_rel20,bench_timeslot_cycles,22339
acic_rel20,bench_traffic_end_ns,440201
acic_rel20,bench_traffic_start_ns,19885
acic_rel20,cell_area_um2,914242
acic_rel20,core_area_um2,2.61025e+06
acic_rel20,die_area_um2,2.68609e+06
acic_rel20,die_aspect,1.50013
acic_rel20,excepted_endpoints,0
acic_rel20,exceptions,5
acic_rel20,hold_slack_ns,0.050989
acic_rel20,period_ns,7.3
acic_rel20,power_mw,32.9286
acic_rel20,setup_slack_ns,0.064562
acic_rel20,synth_cells,38703
acic_rel20,timed_endpoints,33418
acic_rel20,wire_length_um,3.42022e+06
