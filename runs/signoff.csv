name,figure,value
ingot_ips_base,bench_ctu_cycles,3708
ingot_ips_base,bench_ctu_max_cycles,3710
ingot_ips_base,bench_repair_cycles,17
ingot_ips_base,cell_area_um2,16473.4
ingot_ips_base,core_area_um2,49548.7
ingot_ips_base,die_area_um2,51778.8
ingot_ips_base,excepted_endpoints,178
ingot_ips_base,exceptions,9
ingot_ips_base,hold_slack_ns,-0.006587
ingot_ips_base,max_delays_ns,10.8888
ingot_ips_base,period_ns,0.8888
ingot_ips_base,power_mw,149.102
ingot_ips_base,setup_slack_ns,-0.145596
ingot_ips_base,synth_cells,101957
ingot_ips_base,timed_endpoints,74210
ingot_ips_base,wire_length_um,1.04248e+06
