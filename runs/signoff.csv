name,figure,value
pji_chip,bench_line_mbps,2488.4
pji_chip,cell_area_um2,1.77124e+06
pji_chip,core_area_um2,3.85032e+06
pji_chip,die_area_um2,7.55471e+06
pji_chip,excepted_endpoints,21426
pji_chip,exceptions,24
pji_chip,hold_slack_ns,0.122624
pji_chip,max_delays_ns,8
pji_chip,period_ns,8.695
pji_chip,power_mw,190.648
pji_chip,setup_slack_ns,0.832722
pji_chip,synth_cells,78146
pji_chip,timed_endpoints,83585
pji_chip,wire_length_um,6.4745e+06
