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
