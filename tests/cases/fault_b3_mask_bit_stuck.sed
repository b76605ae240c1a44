# rtl/ptr_gen.v: bit 2 of B3_MASK stuck at 1 on slots with b3_corrupt
s/cfg_b3_corrupt\[t2_lead\] ? b3_mask : 8'd0;/cfg_b3_corrupt[t2_lead] ? (b3_mask | 8'h04) : 8'd0;/
