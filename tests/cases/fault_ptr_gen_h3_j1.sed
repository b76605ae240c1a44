# rtl/ptr_gen.v: a J1 read from the store in the transmit H3 is not taken, so the B3 count of that SPE never starts
s/^\(    wire       t2_j1      = t2_valid & t2_read & \)(t2_payload | t2_h3)\( & ~t2_member & s2_data\[9\] & s2_data\[8\];\)$/\1t2_payload\2/
s/^\(    wire       t2_move    = t2_j1 & (t2_phase == RUN) & (t2_pos != t2_ptr)\) & ~t2_h3;$/\1;/
