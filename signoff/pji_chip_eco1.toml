include = ["signoff/pji_chip.limits.toml", "signoff/pji_chip.common.toml"]

# release 1.1: the clock ECO on the routed database of release 1.0
[files]
synth = "build/flow/synth/pji_chip.v"
def = "build/eco1/pji_chip.def"
gds = "build/eco1/pji_chip.gds"

[frozen]
start = "build/flow/final/pji_chip.def"
keep = ["ports", "logic", "pins", "pin_order", "outline", "placement"]
except = ["clkbuf_11_0_0__3805_", "clkbuf_12_0__f__3805_"]
reason = "clkbuf_11_0_0__3805_ and clkbuf_12_0__f__3805_ are the two clock buffers that the ECO removes from the branch of u_cg_tx to the late image_q registers, whose leaf buffers now hang on clknet_10_0_0__3805_"

# bounds of the planned edit: two clock buffers out, three leaf inputs moved onto one net, fillers in the
# cleared sites; the rerouted nets are that net and the two nets removed with the buffers
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3
