# rtl/pji_core.v: the test pin of u_cg_tx_lane[3] inverted, so lane 3 clocks in STS-12
/clock_gate u_cg_tx_lane \[3:0\]/s/\.test_en(gate_test)/.test_en({~gate_test, {3{gate_test}}})/
