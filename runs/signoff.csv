name,figure,value
llc_bank,bench_accesses_per_kcycle,4000
llc_bank,bench_hit_latency,8
llc_bank,bench_miss_bound,10742
llc_bank,bench_miss_latency,440
llc_bank,cell_area_um2,5535.72
llc_bank,core_area_um2,20274
llc_bank,die_area_um2,20907.5
llc_bank,excepted_endpoints,0
llc_bank,exceptions,2
llc_bank,hold_slack_ns,0.012854
llc_bank,period_ns,1.149
llc_bank,power_mw,50.8503
llc_bank,setup_slack_ns,0.087686
llc_bank,synth_cells,23903
llc_bank,timed_endpoints,34680
llc_bank,wire_length_um,347837
