name,figure,value
egu_bank,bench_intake_cycles_per_row,8.123
egu_bank,cell_area_um2,3804.1
egu_bank,core_area_um2,8626.69
egu_bank,die_area_um2,9447.84
egu_bank,excepted_endpoints,0
egu_bank,exceptions,2
egu_bank,hold_slack_ns,0.015471
egu_bank,period_ns,1.25
egu_bank,power_mw,29.8467
egu_bank,setup_slack_ns,0.136796
egu_bank,synth_cells,16714
egu_bank,timed_endpoints,23390
egu_bank,wire_length_um,132885
egu_bank-1000,bench_intake_cycles_per_row,8.122
egu_bank-1000,cell_area_um2,3790.96
egu_bank-1000,core_area_um2,8626.69
egu_bank-1000,die_area_um2,9447.84
egu_bank-1000,excepted_endpoints,0
egu_bank-1000,exceptions,2
egu_bank-1000,hold_slack_ns,0.01737
egu_bank-1000,period_ns,1
egu_bank-1000,power_mw,35.5333
egu_bank-1000,setup_slack_ns,0.002983
egu_bank-1000,synth_cells,16760
egu_bank-1000,timed_endpoints,23390
egu_bank-1000,wire_length_um,135700
egu_update,bench_intake_cycles_per_row,8.123
egu_update,cell_area_um2,4070.88
egu_update,core_area_um2,8586.57
egu_update,die_area_um2,9405.85
egu_update,excepted_endpoints,0
egu_update,exceptions,2
egu_update,hold_slack_ns,0.015003
egu_update,period_ns,1.25
egu_update,power_mw,12.493
egu_update,setup_slack_ns,0.131784
egu_update,synth_cells,15505
egu_update,timed_endpoints,26956
egu_update,wire_length_um,125356
egu_update-1000,bench_intake_cycles_per_row,8.122
egu_update-1000,cell_area_um2,4101.38
egu_update-1000,core_area_um2,8586.57
egu_update-1000,die_area_um2,9405.85
egu_update-1000,excepted_endpoints,0
egu_update-1000,exceptions,2
egu_update-1000,hold_slack_ns,0.012917
egu_update-1000,period_ns,1
egu_update-1000,power_mw,14.6795
egu_update-1000,setup_slack_ns,0.025364
egu_update-1000,synth_cells,15579
egu_update-1000,timed_endpoints,26956
egu_update-1000,wire_length_um,126986
nereid_egu,bench_intake_cycles_per_row,8.123
nereid_egu,bench_intake_cycles_per_row_three_copies,8.19
nereid_egu,cell_area_um2,5499.18
nereid_egu,core_area_um2,68760.9
nereid_egu,die_area_um2,68931.3
nereid_egu,excepted_endpoints,324
nereid_egu,exceptions,14
nereid_egu,hold_slack_ns,0.01864
nereid_egu,max_delays_ns,4.5
nereid_egu,period_ns,1.25
nereid_egu,power_mw,138.435
nereid_egu,setup_slack_ns,0.208009
nereid_egu,synth_cells,17535
nereid_egu,timed_endpoints,34090
nereid_egu,wire_length_um,317223
nereid_egu-1000,bench_intake_cycles_per_row,8.122
nereid_egu-1000,bench_intake_cycles_per_row_three_copies,8.19
nereid_egu-1000,cell_area_um2,5643.98
nereid_egu-1000,core_area_um2,68760.9
nereid_egu-1000,die_area_um2,68931.3
nereid_egu-1000,excepted_endpoints,324
nereid_egu-1000,exceptions,14
nereid_egu-1000,hold_slack_ns,0.012746
nereid_egu-1000,max_delays_ns,5.5
nereid_egu-1000,period_ns,1
nereid_egu-1000,power_mw,165.291
nereid_egu-1000,setup_slack_ns,0.067211
nereid_egu-1000,synth_cells,17950
nereid_egu-1000,timed_endpoints,34090
nereid_egu-1000,wire_length_um,317888
