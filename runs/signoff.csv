name,figure,value
pji_chip,bench_line_mbps,2488.4
pji_chip,cell_area_um2,1.83991e+06
pji_chip,core_area_um2,3.85032e+06
pji_chip,die_area_um2,7.55471e+06
pji_chip,excepted_endpoints,21522
pji_chip,exceptions,24
pji_chip,hold_slack_ns,0.08986
pji_chip,max_delays_ns,8
pji_chip,period_ns,8.695
pji_chip,power_mw,173.486
pji_chip,setup_slack_ns,0.551382
pji_chip,synth_cells,78971
pji_chip,timed_endpoints,83705
pji_chip,wire_length_um,6.82295e+06
pji_chip_eco2,bench_line_mbps,2488.4
pji_chip_eco2,cell_area_um2,1.85928e+06
pji_chip_eco2,core_area_um2,3.85032e+06
pji_chip_eco2,die_area_um2,7.55471e+06
pji_chip_eco2,excepted_endpoints,21522
pji_chip_eco2,exceptions,24
pji_chip_eco2,hold_slack_ns,0.093669
pji_chip_eco2,max_delays_ns,8
pji_chip_eco2,period_ns,8.695
pji_chip_eco2,power_mw,174.037
pji_chip_eco2,setup_slack_ns,0.453795
pji_chip_eco2,synth_cells,79767
pji_chip_eco2,timed_endpoints,83705
pji_chip_eco2,wire_length_um,7.1161e+06
pji_chip_r14,bench_line_mbps,2488.4
pji_chip_r14,cell_area_um2,1.90277e+06
pji_chip_r14,core_area_um2,3.85032e+06
pji_chip_r14,die_area_um2,7.55471e+06
pji_chip_r14,excepted_endpoints,21714
pji_chip_r14,exceptions,24
pji_chip_r14,hold_slack_ns,0.113352
pji_chip_r14,max_delays_ns,8
pji_chip_r14,period_ns,8.695
pji_chip_r14,power_mw,174.867
pji_chip_r14,setup_slack_ns,0.383283
pji_chip_r14,synth_cells,80226
pji_chip_r14,timed_endpoints,84309
pji_chip_r14,wire_length_um,6.85696e+06
