# rtl/es_write.v: an overflow refuses the write and sets slip, but leaves the slot writing outside re-acquire
/discard_q\[slot\] <= 1'b1;/,/leave & (s5_k == K)/s/end else if (overflow & (s5_lead == K)) begin/end else if (1'b0) begin/
