# core clock
create_clock -name core_clk -period 8.695 [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# line clocks
create_clock -name rx_clk -period 12.860 [get_ports rx_clk]
create_clock -name tx_ref_clk -period 12.860 [get_ports tx_ref_clk]
create_generated_clock -name tx_clk -source [get_ports tx_ref_clk] -divide_by 1 [get_ports tx_clk]
set_clock_uncertainty -setup 0.39 [get_clocks {rx_clk tx_ref_clk tx_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {rx_clk tx_ref_clk tx_clk}]

# test pins held in function
# test_mode and scan_en are tied low on the card, so scan muxes, clock gate test enables and reset bypasses stay off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# board
# Every input is a pad, so the board's edge is given at the pad rather than as a driving cell.
set_input_transition 0.5 [all_inputs]
set_load 10.0 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# receive bus
set rx_inputs [get_ports {rx_data[*]}]
set_input_delay -clock rx_clk -max 5.1 $rx_inputs
set_input_delay -clock rx_clk -min 1.0 $rx_inputs

# transmit bus, against the forwarded clock at its pad
set tx_outputs [get_ports {tx_data[*]}]
set_output_delay -clock tx_clk -max 6.4 $tx_outputs
set_output_delay -clock tx_clk -min 1.0 $tx_outputs

# clock crossings
# The receive and transmit FIFOs pass Gray pointers through two-stage synchronizers, and their words are held
# until the pointer that announces them has crossed. The bound keeps the skew between pointer bits and data
# within one core cycle.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
# hold has no meaning on an asynchronous crossing
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
# receive soft reset and the read pointer back to the writer, through synchronizers in rx_clk
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
# hold has no meaning on an asynchronous crossing
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
# transmit FIFO words and write pointer, and the transmit soft reset
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_ref_clk]
# hold has no meaning on an asynchronous crossing
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_ref_clk]
# transmit FIFO read pointer back to the core
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks tx_ref_clk] -to [get_clocks core_clk]
# hold has no meaning on an asynchronous crossing
set_false_path -hold -from [get_clocks tx_ref_clk] -to [get_clocks core_clk]

# reset
# rst_n is asynchronous and reaches only reset synchronizers, which it sets at once and releases in their own
# clock. The bound keeps its skew across the die within one core cycle.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
# hold has no meaning on an asynchronous input
set_false_path -hold -from [get_ports rst_n]

# spi
# The SPI pins are asynchronous to every clock and enter through synchronizers that the core clock oversamples
# about nine times a bit.
set spi_inputs [get_ports {spi_sclk spi_cs_n spi_mosi}]
set_max_delay 8.0 -ignore_clock_latency -from $spi_inputs
# hold has no meaning on an asynchronous input
set_false_path -hold -from $spi_inputs
# spi_miso changes 3 to 4 core cycles after a rising edge of spi_sclk reaches the core, and the master samples
# it at the next rising edge, 80 ns later at 12.5 MHz. No clock of the chip times it, so its path from the
# register to the pin is bounded to 8 ns, which leaves the master about 35 ns.
set_max_delay 8.0 -ignore_clock_latency -to [get_ports spi_miso]
# hold has no meaning for an output that the master samples asynchronously
set_false_path -hold -to [get_ports spi_miso]
