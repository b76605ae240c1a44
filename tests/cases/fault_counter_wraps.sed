# rtl/counters.v: counts wrap through 0 instead of stopping at 0xFFFFFFFF
s/sum_q <= saturate ? 32'hFFFFFFFF : {sum_upper, sum_low\[8:0\]};/sum_q <= {sum_upper, sum_low[8:0]};/
