# rtl/clk_ctrl.v: the transmit gate closes on LOS itself, before the slots have seen tx_reacquire
s/^    wire       tx_next   = (~(los & tx_reacquire) & ~tx_in_reset) | any_es_bist;$/    wire       tx_next   = (~los \& ~tx_in_reset) | any_es_bist;/
