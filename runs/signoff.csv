name,figure,value
amo_bank,bench_atomic_latency_cycles,10
amo_bank,bench_atomics_per_cycle,1
amo_bank,bench_bist_cycles,1420
amo_bank,bench_cycles,4895
amo_bank,bench_passthrough_latency_cycles,2
amo_bank,cell_area_um2,2704.55
amo_bank,core_area_um2,8217.87
amo_bank,die_area_um2,9027.12
amo_bank,excepted_endpoints,0
amo_bank,exceptions,2
amo_bank,hold_slack_ns,0.006354
amo_bank,period_ns,1
amo_bank,power_mw,58.3733
amo_bank,setup_slack_ns,0.003769
amo_bank,synth_cells,18147
amo_bank,timed_endpoints,22821
amo_bank,wire_length_um,141426
saone_amo,bench_atomic_latency_cycles,10
saone_amo,bench_atomics_per_cycle,1
saone_amo,bench_bist_cycles,1420
saone_amo,bench_cycles,4895
saone_amo,bench_passthrough_latency_cycles,2
saone_amo,cell_area_um2,4491.84
saone_amo,core_area_um2,48993.7
saone_amo,die_area_um2,50924.8
saone_amo,excepted_endpoints,354
saone_amo,exceptions,20
saone_amo,hold_slack_ns,0.005976
saone_amo,max_delays_ns,11
saone_amo,period_ns,1
saone_amo,power_mw,246.468
saone_amo,setup_slack_ns,0.015292
saone_amo,synth_cells,22585
saone_amo,timed_endpoints,48111
saone_amo,wire_length_um,400833
