# rtl/seq_engine.v: setting run again fetches nothing until the engine's own wait has run out
s/assign need_fetch = run & (restart | (~stopped & (frames_left == 12'd0)));/assign need_fetch = run \& ~stopped \& (frames_left == 12'd0);/
