# rtl/ptr_gen.v: the re-acquire phase of the lane 1 slots left out of reset; lane 1 is the one whose first
# counter index is 5, in STS-48
0,/slot_phase <= REQ;/s//slot_phase <= (counter_base[7:0] == 8'd5) ? slot_phase : REQ;/
