# test pins free
# Scan shift paths and the reset bypass get hold repair only when scan_en and test_mode are free, so the
# layout stages from the clock tree on time both settings at once. Sign-off holds each mode by its own case
# analysis, and the paths below exist only in a setting that no mode has.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# the scan-out muxes pass the chains to the tx_data pads only with test_mode high, where the shift mode's
# 50 ns clocks apply, so the function's tx_clk budget must not drive repair on them
set_false_path -through [get_pins -of_objects [get_cells u_scan_out_*] -filter "name == A1"]

# with test_mode high the soft-reset holds pass the bypass too, but only in shift, where every clock is 50 ns
set_false_path -from [all_clocks] -through [get_pins -of_objects [get_cells u_core.u_reset_ctrl.u_rst_*.u_bypass] -filter "name == A1"]

# scan inputs are timed in shift alone, where the stage after the clock tree pads them for hold against the
# chains' own clocks; against rx_clk that padding would read as a setup miss
set_false_path -setup -to [get_pins -of_objects [all_registers -edge_triggered] -filter "name == SCD"]
