name,figure,value
jd,bench_slot_cycles,43356
jd,cell_area_um2,1.10761e+06
jd,core_area_um2,4.98406e+06
jd,die_area_um2,5.12678e+06
jd,excepted_endpoints,220
jd,exceptions,14
jd,hold_slack_ns,0.127594
jd,max_delays_ns,12.8
jd,period_ns,12.8
jd,power_mw,158.426
jd,setup_slack_ns,1.80599
jd,synth_cells,67804
jd,timed_endpoints,91139
jd,wire_length_um,3.90876e+06
