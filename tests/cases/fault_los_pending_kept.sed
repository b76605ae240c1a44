# rtl/ptr_gen.v: re-acquire keeps a pending command, which then waits for the next H1 of a running clock
/^                end else if (drop\[own_lead\]) begin$/{n;s/^                    pend_valid_q\[slot\] <= 1'b0;$/                    pend_valid_q[slot] <= pend_valid_q[slot];/}
