name,figure,value
egu_bank,bench_intake_cycles_per_row,8.123
egu_bank,cell_area_um2,3747.37
egu_bank,core_area_um2,8626.69
egu_bank,die_area_um2,9447.84
egu_bank,excepted_endpoints,0
egu_bank,exceptions,2
egu_bank,hold_slack_ns,0.013038
egu_bank,period_ns,1.25
egu_bank,power_mw,29.8414
egu_bank,setup_slack_ns,0.117291
egu_bank,synth_cells,16684
egu_bank,timed_endpoints,23390
egu_bank,wire_length_um,130470
egu_bank-1000,bench_intake_cycles_per_row,8.122
egu_bank-1000,cell_area_um2,3740.28
egu_bank-1000,core_area_um2,8626.69
egu_bank-1000,die_area_um2,9447.84
egu_bank-1000,excepted_endpoints,0
egu_bank-1000,exceptions,2
egu_bank-1000,hold_slack_ns,0.012102
egu_bank-1000,period_ns,1
egu_bank-1000,power_mw,35.3616
egu_bank-1000,setup_slack_ns,0.007795
egu_bank-1000,synth_cells,16681
egu_bank-1000,timed_endpoints,23390
egu_bank-1000,wire_length_um,136013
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
nereid_egu,cell_area_um2,5355.98
nereid_egu,core_area_um2,68760.9
nereid_egu,die_area_um2,68931.3
nereid_egu,excepted_endpoints,312
nereid_egu,exceptions,12
nereid_egu,hold_slack_ns,0.014672
nereid_egu,max_delays_ns,1.25
nereid_egu,period_ns,1.25
nereid_egu,power_mw,138.433
nereid_egu,setup_slack_ns,0.21133
nereid_egu,synth_cells,17562
nereid_egu,timed_endpoints,34070
nereid_egu,wire_length_um,314198
nereid_egu-1000,bench_intake_cycles_per_row,8.122
nereid_egu-1000,bench_intake_cycles_per_row_three_copies,8.19
nereid_egu-1000,cell_area_um2,5561.91
nereid_egu-1000,core_area_um2,68760.9
nereid_egu-1000,die_area_um2,68931.3
nereid_egu-1000,excepted_endpoints,312
nereid_egu-1000,exceptions,12
nereid_egu-1000,hold_slack_ns,0.014936
nereid_egu-1000,max_delays_ns,2.25
nereid_egu-1000,period_ns,1
nereid_egu-1000,power_mw,164.524
nereid_egu-1000,setup_slack_ns,0.065287
nereid_egu-1000,synth_cells,17856
nereid_egu-1000,timed_endpoints,34070
nereid_egu-1000,wire_length_um,315385
