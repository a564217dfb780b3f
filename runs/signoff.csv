name,figure,value
egu_bank,bench_intake_cycles_per_row,8.274
egu_bank,cell_area_um2,3495.67
egu_bank,core_area_um2,8626.69
egu_bank,die_area_um2,9447.84
egu_bank,excepted_endpoints,0
egu_bank,exceptions,2
egu_bank,hold_slack_ns,0.008521
egu_bank,period_ns,1.25
egu_bank,power_mw,29.718
egu_bank,setup_slack_ns,0.074374
egu_bank,synth_cells,16410
egu_bank,timed_endpoints,22872
egu_bank,wire_length_um,126491
egu_update,bench_intake_cycles_per_row,8.274
egu_update,cell_area_um2,3804.59
egu_update,core_area_um2,8586.57
egu_update,die_area_um2,9405.85
egu_update,excepted_endpoints,0
egu_update,exceptions,2
egu_update,hold_slack_ns,0.006907
egu_update,period_ns,1.25
egu_update,power_mw,12.301
egu_update,setup_slack_ns,0.194062
egu_update,synth_cells,15420
egu_update,timed_endpoints,26864
egu_update,wire_length_um,122719
nereid_egu,bench_intake_cycles_per_row,8.274
nereid_egu,cell_area_um2,5130.34
nereid_egu,core_area_um2,68760.9
nereid_egu,die_area_um2,68931.3
nereid_egu,excepted_endpoints,312
nereid_egu,exceptions,12
nereid_egu,hold_slack_ns,0.004565
nereid_egu,max_delays_ns,1.25
nereid_egu,period_ns,1.25
nereid_egu,power_mw,137.248
nereid_egu,setup_slack_ns,0.137753
nereid_egu,synth_cells,17426
nereid_egu,timed_endpoints,34066
nereid_egu,wire_length_um,311786
