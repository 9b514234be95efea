name,figure,value
itd,bench_codeword_cycles,21499
itd,bench_load_cycles,2390
itd,bench_model_pass1_bit_errors,1312
itd,bench_model_pass2_bit_errors,711
itd,bench_pass_cycles,9475
itd,cell_area_um2,7573.23
itd,core_area_um2,27588.4
itd,die_area_um2,28355.3
itd,excepted_endpoints,700
itd,exceptions,16
itd,four_instance_mbps,1468.34
itd,hold_slack_ns,0.009518
itd,max_delays_ns,1.176
itd,period_ns,1.176
itd,power_mw,44.8576
itd,setup_slack_ns,0.030247
itd,synth_cells,47433
itd,timed_endpoints,39144
itd,wire_length_um,329115
