# rtl/ptr_gen.v: re-acquire keeps a pending command, which then waits for the next H1 of a running clock
/^                end else if (drop\[own_lead\]) begin$/{n;s/^                    slot_pend_valid <= 1'b0;$/                    slot_pend_valid <= slot_pend_valid;/}
