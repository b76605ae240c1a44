# rtl/reset_ctrl.v: bit 2 of rx_stretch stuck at 0 where it holds the receive reset
s/rx_hold <= rx_soft_reset | mode_change | (rx_stretch > 5'd1);/rx_hold <= rx_soft_reset | mode_change | ((rx_stretch \& 5'b11011) > 5'd1);/
