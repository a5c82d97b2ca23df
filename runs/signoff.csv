name,figure,value
sf_bank,bench_cycles,23320
sf_bank,bench_hint_per_kcycle,501
sf_bank,bench_latency_cycles,12
sf_bank,bench_pt_latency_cycles,2
sf_bank,bench_req_per_kcycle,1000
sf_bank,bench_req_per_kcycle_random,998
sf_bank,cell_area_um2,3518.15
sf_bank,core_area_um2,11662.5
sf_bank,die_area_um2,11900.4
sf_bank,excepted_endpoints,0
sf_bank,exceptions,2
sf_bank,hold_slack_ns,0.013555
sf_bank,period_ns,0.909
sf_bank,power_mw,21.0824
sf_bank,setup_slack_ns,0.006798
sf_bank,synth_cells,21052
sf_bank,timed_endpoints,14705
sf_bank,wire_length_um,210488
sf_bank_b,bench_cycles,23371
sf_bank_b,bench_hint_per_kcycle,501
sf_bank_b,bench_latency_cycles,12
sf_bank_b,bench_pt_latency_cycles,2
sf_bank_b,bench_req_per_kcycle,1000
sf_bank_b,bench_req_per_kcycle_random,998
sf_bank_b,cell_area_um2,3492.03
sf_bank_b,core_area_um2,11662.5
sf_bank_b,die_area_um2,11900.4
sf_bank_b,excepted_endpoints,0
sf_bank_b,exceptions,2
sf_bank_b,hold_slack_ns,0.003486
sf_bank_b,period_ns,0.909
sf_bank_b,power_mw,21.1629
sf_bank_b,setup_slack_ns,0.006586
sf_bank_b,synth_cells,21179
sf_bank_b,timed_endpoints,16531
sf_bank_b,wire_length_um,214136
sf_frontend,bench_cycles,23320
sf_frontend,bench_hint_per_kcycle,501
sf_frontend,bench_latency_cycles,12
sf_frontend,bench_pt_latency_cycles,2
sf_frontend,bench_req_per_kcycle,1000
sf_frontend,bench_req_per_kcycle_random,998
sf_frontend,cell_area_um2,4189.52
sf_frontend,core_area_um2,6501.22
sf_frontend,die_area_um2,6740.33
sf_frontend,excepted_endpoints,0
sf_frontend,exceptions,2
sf_frontend,hold_slack_ns,0.002692
sf_frontend,period_ns,0.909
sf_frontend,power_mw,9.34537
sf_frontend,setup_slack_ns,0.00197
sf_frontend,synth_cells,19536
sf_frontend,timed_endpoints,26082
sf_frontend,wire_length_um,202577
sf_slice,bench_cycles,23320
sf_slice,bench_hint_per_kcycle,501
sf_slice,bench_latency_cycles,12
sf_slice,bench_pt_latency_cycles,2
sf_slice,bench_req_per_kcycle,1000
sf_slice,bench_req_per_kcycle_random,998
sf_slice,cell_area_um2,1953.56
sf_slice,core_area_um2,85080.8
sf_slice,die_area_um2,85743.3
sf_slice,excepted_endpoints,164
sf_slice,exceptions,24
sf_slice,hold_slack_ns,0.008683
sf_slice,max_delays_ns,5.909
sf_slice,period_ns,0.909
sf_slice,power_mw,108.598
sf_slice,setup_slack_ns,0.012093
sf_slice,synth_cells,7988
sf_slice,timed_endpoints,14962
sf_slice,wire_length_um,348475
sf_slice_b,bench_cycles,23371
sf_slice_b,bench_hint_per_kcycle,501
sf_slice_b,bench_latency_cycles,12
sf_slice_b,bench_pt_latency_cycles,2
sf_slice_b,bench_req_per_kcycle,1000
sf_slice_b,bench_req_per_kcycle_random,998
sf_slice_b,cell_area_um2,1971.42
sf_slice_b,core_area_um2,85080.8
sf_slice_b,die_area_um2,85743.3
sf_slice_b,excepted_endpoints,164
sf_slice_b,exceptions,24
sf_slice_b,hold_slack_ns,0.006145
sf_slice_b,max_delays_ns,5.909
sf_slice_b,period_ns,0.909
sf_slice_b,power_mw,108.897
sf_slice_b,setup_slack_ns,0.010687
sf_slice_b,synth_cells,7994
sf_slice_b,timed_endpoints,14978
sf_slice_b,wire_length_um,349005
