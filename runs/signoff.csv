name,figure,value
ccp_slice,bench_e2i_desc_per_kcycle,1000
ccp_slice,bench_i2e_desc_per_kcycle,1000
ccp_slice,bench_verdict_latency_cycles,6
ccp_slice,cell_area_um2,11561.3
ccp_slice,core_area_um2,48483
ccp_slice,die_area_um2,50444.5
ccp_slice,excepted_endpoints,8
ccp_slice,exceptions,6
ccp_slice,hold_slack_ns,0.004695
ccp_slice,max_delays_ns,0.94117
ccp_slice,period_ns,0.94117
ccp_slice,power_mw,90.2401
ccp_slice,setup_slack_ns,0.002076
ccp_slice,synth_cells,62681
ccp_slice,timed_endpoints,51766
ccp_slice,wire_length_um,682228
