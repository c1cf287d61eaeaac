name,figure,value
ercolano,bench_slot_cycles,3224
ercolano,cell_area_um2,788639
ercolano,core_area_um2,6.33779e+06
ercolano,die_area_um2,6.39418e+06
ercolano,excepted_endpoints,836
ercolano,exceptions,12
ercolano,hold_slack_ns,-0.108658
ercolano,max_delays_ns,12
ercolano,period_ns,12
ercolano,power_mw,157.911
ercolano,setup_slack_ns,-4.34316
ercolano,synth_cells,73736
ercolano,timed_endpoints,45991
ercolano,wire_length_um,4.44026e+06
