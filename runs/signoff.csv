name,figure,value
egu_bank,bench_intake_cycles_per_row,8.123
egu_bank,cell_area_um2,3730.8
egu_bank,core_area_um2,8626.69
egu_bank,die_area_um2,9447.84
egu_bank,excepted_endpoints,0
egu_bank,exceptions,2
egu_bank,hold_slack_ns,0.016923
egu_bank,period_ns,1.25
egu_bank,power_mw,29.8844
egu_bank,setup_slack_ns,0.153751
egu_bank,synth_cells,16516
egu_bank,timed_endpoints,23390
egu_bank,wire_length_um,129876
egu_bank-1000,bench_intake_cycles_per_row,8.122
egu_bank-1000,cell_area_um2,3799.61
egu_bank-1000,core_area_um2,8626.69
egu_bank-1000,die_area_um2,9447.84
egu_bank-1000,excepted_endpoints,0
egu_bank-1000,exceptions,2
egu_bank-1000,hold_slack_ns,0.015703
egu_bank-1000,period_ns,1
egu_bank-1000,power_mw,35.3485
egu_bank-1000,setup_slack_ns,0.050625
egu_bank-1000,synth_cells,16737
egu_bank-1000,timed_endpoints,23390
egu_bank-1000,wire_length_um,136486
egu_update,bench_intake_cycles_per_row,8.123
egu_update,cell_area_um2,4065.02
egu_update,core_area_um2,8586.57
egu_update,die_area_um2,9405.85
egu_update,excepted_endpoints,0
egu_update,exceptions,2
egu_update,hold_slack_ns,0.007891
egu_update,period_ns,1.25
egu_update,power_mw,12.4878
egu_update,setup_slack_ns,0.161657
egu_update,synth_cells,15513
egu_update,timed_endpoints,26956
egu_update,wire_length_um,126729
egu_update-1000,bench_intake_cycles_per_row,8.122
egu_update-1000,cell_area_um2,4094.36
egu_update-1000,core_area_um2,8586.57
egu_update-1000,die_area_um2,9405.85
egu_update-1000,excepted_endpoints,0
egu_update-1000,exceptions,2
egu_update-1000,hold_slack_ns,0.012439
egu_update-1000,period_ns,1
egu_update-1000,power_mw,14.6855
egu_update-1000,setup_slack_ns,0.013259
egu_update-1000,synth_cells,15579
egu_update-1000,timed_endpoints,26956
egu_update-1000,wire_length_um,126571
nereid_egu,bench_intake_cycles_per_row,8.123
nereid_egu,bench_intake_cycles_per_row_three_copies,8.19
nereid_egu,cell_area_um2,5255.39
nereid_egu,core_area_um2,68760.9
nereid_egu,die_area_um2,68931.3
nereid_egu,excepted_endpoints,312
nereid_egu,exceptions,12
nereid_egu,hold_slack_ns,0.015473
nereid_egu,max_delays_ns,1.25
nereid_egu,period_ns,1.25
nereid_egu,power_mw,138.548
nereid_egu,setup_slack_ns,0.223871
nereid_egu,synth_cells,17562
nereid_egu,timed_endpoints,34070
nereid_egu,wire_length_um,312432
nereid_egu-1000,bench_intake_cycles_per_row,8.122
nereid_egu-1000,bench_intake_cycles_per_row_three_copies,8.19
nereid_egu-1000,cell_area_um2,5140.15
nereid_egu-1000,core_area_um2,68760.9
nereid_egu-1000,die_area_um2,68931.3
nereid_egu-1000,excepted_endpoints,312
nereid_egu-1000,exceptions,12
nereid_egu-1000,hold_slack_ns,0.007426
nereid_egu-1000,max_delays_ns,2.25
nereid_egu-1000,period_ns,1
nereid_egu-1000,power_mw,164.356
nereid_egu-1000,setup_slack_ns,0.075672
nereid_egu-1000,synth_cells,17856
nereid_egu-1000,timed_endpoints,34070
nereid_egu-1000,wire_length_um,311709
