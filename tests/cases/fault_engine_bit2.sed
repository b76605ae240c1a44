# rtl/ptr_gen.v: bit 2 of SLOT_CFG.engine ignored by the slots, so engines 4 to 7 act as 0 to 3
s/wire \[4:0\] engine     = cfg_engine\[ahead_lead \* 5 +: 5\];/wire [4:0] engine     = {3'd0, cfg_engine[ahead_lead * 5 +: 2]};/
