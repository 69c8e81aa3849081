name,figure,value
llc_bank,bench_accesses_per_kcycle,4000
llc_bank,bench_hit_latency,8
llc_bank,bench_miss_bound,7770
llc_bank,bench_miss_latency,448
llc_bank,cell_area_um2,5771.33
llc_bank,core_area_um2,20653.7
llc_bank,die_area_um2,21291.8
llc_bank,excepted_endpoints,0
llc_bank,exceptions,2
llc_bank,hold_slack_ns,0.012958
llc_bank,period_ns,1.149
llc_bank,power_mw,50.9871
llc_bank,setup_slack_ns,0.067354
llc_bank,synth_cells,25731
llc_bank,timed_endpoints,34792
llc_bank,wire_length_um,359447
llc_bank_eco,bench_accesses_per_kcycle,4000
llc_bank_eco,bench_hit_latency,8
llc_bank_eco,bench_miss_bound,7770
llc_bank_eco,bench_miss_latency,448
llc_bank_eco,cell_area_um2,5771.33
llc_bank_eco,core_area_um2,20653.7
llc_bank_eco,die_area_um2,21291.8
llc_bank_eco,excepted_endpoints,0
llc_bank_eco,exceptions,2
llc_bank_eco,hold_slack_ns,0.012958
llc_bank_eco,period_ns,1.111
llc_bank_eco,power_mw,51.9479
llc_bank_eco,setup_slack_ns,0.029354
llc_bank_eco,synth_cells,25731
llc_bank_eco,timed_endpoints,34792
llc_bank_eco,wire_length_um,359447
ordesa_llc,bench_accesses_per_kcycle,4000
ordesa_llc,bench_hit_latency,8
ordesa_llc,bench_miss_bound,7770
ordesa_llc,bench_miss_latency,448
ordesa_llc,cell_area_um2,5267.21
ordesa_llc,core_area_um2,199250
ordesa_llc,die_area_um2,201209
ordesa_llc,excepted_endpoints,508
ordesa_llc,exceptions,10
ordesa_llc,hold_slack_ns,0.013922
ordesa_llc,max_delays_ns,12.399
ordesa_llc,period_ns,1.149
ordesa_llc,power_mw,284.545
ordesa_llc,setup_slack_ns,0.070723
ordesa_llc,synth_cells,17224
ordesa_llc,timed_endpoints,25604
ordesa_llc,wire_length_um,799734
ordesa_llc_eco,bench_accesses_per_kcycle,4000
ordesa_llc_eco,bench_hit_latency,8
ordesa_llc_eco,bench_miss_bound,7770
ordesa_llc_eco,bench_miss_latency,448
ordesa_llc_eco,cell_area_um2,5267.21
ordesa_llc_eco,core_area_um2,199250
ordesa_llc_eco,die_area_um2,201209
ordesa_llc_eco,excepted_endpoints,508
ordesa_llc_eco,exceptions,10
ordesa_llc_eco,hold_slack_ns,0.013922
ordesa_llc_eco,max_delays_ns,12.361
ordesa_llc_eco,period_ns,1.111
ordesa_llc_eco,power_mw,290.224
ordesa_llc_eco,setup_slack_ns,0.032723
ordesa_llc_eco,synth_cells,17224
ordesa_llc_eco,timed_endpoints,25604
ordesa_llc_eco,wire_length_um,799734
