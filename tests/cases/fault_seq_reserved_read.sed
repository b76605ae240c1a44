# rtl/reg_bank.v: the sequence table word read back whole, as in release 1.3
s/bus_rdata <= {seq_rdata\[31:29\], 1'b0, seq_rdata\[27:0\]};/bus_rdata <= seq_rdata;/
