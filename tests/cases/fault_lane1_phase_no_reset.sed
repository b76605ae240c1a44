# rtl/ptr_gen.v: the re-acquire phase of the lane 1 slots left out of reset; lane 1 is the one whose first
# counter index is 5, in STS-48
0,/phase_q\[slot \* 2 +: 2\] <= REQ;/s//phase_q[slot * 2 +: 2] <= (counter_base[7:0] == 8'd5) ? phase_q[slot * 2 +: 2] : REQ;/
