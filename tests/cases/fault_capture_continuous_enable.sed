# rtl/reg_bank.v: CTRL.capture_continuous loaded on every edge of the register clock, not only with write_q
s/end else if (write_q) begin/end else if (write_q || (is_small \&\& (bus_addr[3:0] == 4'h1))) begin/
s/^\( *\)\(sts12\|inject_en\|rx_soft_reset\|tx_soft_reset\|counter_enable\|squelch\)\( *\)<= bus_wdata\[\([0-9]\)\];/\1\2\3<= write_q ? bus_wdata[\4] : \2;/
