name,figure,value
jd,bench_slot_cycles,33818
jd,cell_area_um2,1.3655e+06
jd,core_area_um2,5.41182e+06
jd,die_area_um2,5.55983e+06
jd,excepted_endpoints,210
jd,exceptions,14
jd,hold_slack_ns,0.118755
jd,max_delays_ns,12.8
jd,period_ns,12.8
jd,power_mw,182.993
jd,setup_slack_ns,1.62554
jd,synth_cells,84533
jd,timed_endpoints,111374
jd,wire_length_um,4.76499e+06
