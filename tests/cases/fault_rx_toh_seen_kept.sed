# rtl/rx_toh.v: the always-on side of the event and pass-through toggles reset by rst_n alone, so a receive reset that clears a toggle at 1 gives a false event
/always @(posedge clk_aon or negedge rst_n) begin/{N;N;/b1_seen/s/\([!( ]\)rst_n/\1port_rst_n/g;}
