`verilator_config
tracing_off -file "*/libs.ref/*"
tracing_off -scope "*"
tracing_on -scope "power_tb.bench.dut.core_clk"
tracing_on -scope "power_tb.bench.dut.u_core.u_lane0.*"
tracing_on -scope "power_tb.bench.dut.u_core.u_rx_toh.*"
tracing_on -scope "power_tb.bench.dut.u_core.u_tx_toh.*"
tracing_on -scope "power_tb.bench.dut.u_core.u_rx_fifo.*"
tracing_on -scope "power_tb.bench.dut.u_core.u_tx_fifo.*"
