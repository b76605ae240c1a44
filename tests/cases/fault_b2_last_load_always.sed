# rtl/rx_toh.v: the upper B2 bank of the last frame loaded on every edge of its gated clock, where the gate alone then decides
/always @(posedge b2_last_upper_clk) begin/,/^    end$/s/if (word && fr_sof) begin/if (1'b1) begin/
