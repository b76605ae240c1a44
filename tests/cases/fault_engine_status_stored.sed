# rtl/seq_engine.v: status from the stored state alone, as in release 1.3
s/assign status     = {frames_left & {12{~restart}}, shown_stopped, run & ~shown_stopped, fetch_addr};/assign status     = {frames_left, stopped, run \& ~stopped, pc};/
