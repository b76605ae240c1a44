name,figure,value
pji_chip,bench_line_mbps,2488.4
pji_chip,cell_area_um2,1.76704e+06
pji_chip,core_area_um2,3.85032e+06
pji_chip,die_area_um2,7.55471e+06
pji_chip,excepted_endpoints,21426
pji_chip,exceptions,24
pji_chip,hold_slack_ns,0.081418
pji_chip,max_delays_ns,8
pji_chip,period_ns,8.695
pji_chip,power_mw,187.812
pji_chip,setup_slack_ns,0.867777
pji_chip,synth_cells,77908
pji_chip,timed_endpoints,83585
pji_chip,wire_length_um,6.43427e+06
