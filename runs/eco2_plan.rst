Edit plan of the functional ECO of release 1.3
=============================================

The ECO changes the next-state logic of four groups of registers in release
1.2's routed netlist. An equivalence run between 1.2's synthesized netlist and
the synthesized patched RTL, register by register, found only these groups
different: the stage-1 phase of each lane's pointer generator, the 288
slot_fill bits, the interpreter registers that the lane restart reaches, and
pt_done_valid of tx_toh. Registers keep their names, and no register is added.

Note that every discard_q register resets to 1 and is built as a flip-flop with
a clear that holds the complement, so the edit reads its Q as the inverse of
rx_discard. For slots 4 to 11 the edit takes the net that synthesis already
made for rx_discard of the slot, of either sign, where its function of
discard_q, the lead's discard_q and group_in matches, and a new multiplexer
only where none does (none was needed on 1.2's netlist).

==========================  ==============================================  =====  =======  ========
fix                         edit                                            added  removed  rerouted
==========================  ==============================================  =====  =======  ========
phase (4 lanes x 2 bits)    the lead's rx_discard as a sum of the lead      52
                            select terms (select nets of the existing
                            phase selection) and rx_discard of each slot;
                            phase[1] gets nor2b, phase[0] gets a21o
slot_fill (48 slots)        a load and a hold net from the slot's load      96     36
                            enable and rx_discard, wired to the enable
                            pins of the six bit selects; buffers and
                            copies of the enable left without load are
                            removed
interpreter restart         the interpreter's restart input moves from     4
(4 lanes)                   lane_restart to rx_lane_restart[k], through a
                            new inverter where it reads the complement
pt_done_valid               D ANDed with the complement of tx_restart       1
total                                                                       153    36       374
==========================  ==============================================  =====  =======  ========

No existing cell is resized or moved: the new cells go into filler sites next
to the cells that they join, with every other cell locked in legalization
(displacement 0). 458 filler cells are removed under the new cells and the gaps
beside them are filled again at the end. The 374 rerouted nets are those whose
pins changed, new nets included.

The sign-off goals bound the figures at these values: cells_added 153,
cells_removed 36 (the removed fillers are listed apart under the frozen
table), cells_resized 0, cells_moved 0 and nets_rerouted 374.
