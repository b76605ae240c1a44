include = ["signoff/pji_chip.limits.toml", "signoff/pji_chip.common.toml"]
name = "pji_chip_eco2"
design = "build/eco2/design.json"
# a flat die of 7.5 mm2 and 100,000 cells
patience = 2

[files]
synth = "build/eco2/synth/pji_chip.v"
def = "build/eco2/final/pji_chip.def"
gds = "build/eco2/final/pji_chip.gds"

# the kit's views with its pads and bond pads
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# the ECO against release 1.2's routed database
[frozen]
start = "build/flow/final/pji_chip.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# the supply grid above the signal layers
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
# The fillers under the new cells are removed and the gaps filled again by fillers named ECO2_FILLER_*. The
# check counts no filler, and an entry for them would match no change, so they have none.
except = [
    # buffers and inverters of the old slot_fill enables and the phase selection, left without a load by the edit
    "fanout33937", "fanout35876", "rebuffer10040", "rebuffer10043", "rebuffer10044", "rebuffer10050",
    "rebuffer10052", "rebuffer10203", "rebuffer10205", "rebuffer10211", "rebuffer10242", "rebuffer10277",
    "rebuffer10279", "rebuffer10280", "rebuffer10286", "rebuffer10287", "rebuffer10362", "rebuffer10364",
    "rebuffer10594", "rebuffer16098", "rebuffer16168", "rebuffer16186", "rebuffer16188", "rebuffer17352",
    "rebuffer17376", "rebuffer17377", "rebuffer9866", "rebuffer9867", "rebuffer9874", "rebuffer9956",
    "rebuffer9959", "rebuffer9962", "rebuffer9968", "u_core.u_lane1.u_gen._06186_",
    "u_core.u_lane3.u_gen._06170_", "u_core.u_lane3.u_gen._06171_",
]
reason = "the functional ECO of release 1.3 adds its cells in filler sites and removes the gates that it leaves without a load"

# bounds of the edit from its plan, with the three buffers and their nets that repair the fanout or slew
# of three of its nets
[[goal]]
figure = "cells_added"
max = 156

[[goal]]
figure = "cells_removed"
max = 36

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 377
