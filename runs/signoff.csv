name,figure,value
jd,bench_slot_cycles,44679
jd,cell_area_um2,941323
jd,core_area_um2,4.62111e+06
jd,die_area_um2,4.75935e+06
jd,excepted_endpoints,282
jd,exceptions,14
jd,hold_slack_ns,0.050195
jd,max_delays_ns,12.8
jd,period_ns,12.8
jd,power_mw,145.592
jd,setup_slack_ns,1.50595
jd,synth_cells,56647
jd,timed_endpoints,76857
jd,wire_length_um,3.52587e+06
