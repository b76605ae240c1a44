Edit plan of the functional ECO of release 1.3
==============================================

The ECO changes the next state of 2,717 compare points of release 1.2's
routed netlist: registers of the pointer interpreter, the B3 checker and the
pointer generator of every lane, the 48 slot clock gates of the generators,
and pt_done_valid of tx_toh. They were found by comparing each register's data
and each clock gate's enable in the routed netlist with the same point of the
patched RTL's resynthesis, on random and witness values and by z3 where the
values agree. The equivalence checker's sweep of the same two netlists lists
the same 2,717 points. Registers keep their names, and no register is added.

==========================================  ======  ================================================
register group (every lane)                 points  changed by
==========================================  ======  ================================================
u_interp (h1_q, concat_q, state_q, ...)        488  restart taken from rx_lane_restart alone
u_b3 count_q, parity_q, previous_q, ok       1,200  restart clears the slot like !slot_norm
u_gen slot_ptr                                 480  s1_live and ~lead_discard in justify, start
u_gen slot_fill                                288  load on s1_live, is_h1, c1_here, running_phase
u_gen slot_phase, slot_ndf_next                144  decide and start
u_gen slot_slip, slot clock gate enable         96  lost on short_live, the new loads
u_gen phase, d_valid, ev_valid, underflow       20  stage-1 phase select, decide, short_live
tx_toh pt_done_valid                             1  cleared at a transmit restart
==========================================  ======  ================================================

How the edit is made
--------------------

``scripts/eco2_patch.py`` mends the routed netlist in rounds. For each signal
in the cone of a point that still differs, the pins of that signal whose
change reaches only differing points are candidates for a new function, and
simulation tells which points such a function would mend and what it must be.
The function is an existing routed net where one is proved equal (a rewire), a
copy of a resynthesized net that reuses every routed net proved equal, or one
to four gates over the signal and such nets. Where a gate is shared with
points that must stay, it is copied for the differing side. Every option is
proved by z3 on a sample of its points before it is taken, and every round is
proved on the rebuilt netlist, so that an edit that breaks or leaves a point
is undone. At the end all 15,463 points are proved equal to the resynthesis,
gates left without a load are removed, and the patch lists new nets and cells,
moved pins and removed cells. ``flow/eco2_edit.tcl`` applies it to a copy of
1.2's database.

The pointer generator takes most of the edit. Its patched conditions act
together in every slot's load selects, and 1.2's netlist holds no single net
per lane that one rewire could mend, so most slots take a copy of their own
select logic, and some slot_ptr bits a copy of their data select.

==============================  =====  =======  =====
unit                            added  removed  moved
==============================  =====  =======  =====
u_interp (4 lanes)                  0        0      4
u_b3, cells named by lane          70        0    174
u_gen (4 lanes)                 2,272      780    834
tx_toh (and rx_toh's name)          7        0      2
repair buffers between units       26       98     40
total                           2,375      878  1,054
==============================  =====  =======  =====

A new cell takes the unit of the gate that it copies or stands beside, so the
70 cells named after a lane serve the B3 checker, but for two that serve the
interpreter and two the generator.

Placement and routing
---------------------

Every filler is taken out of the copy, and the final stage fills the gaps
again. Each new cell is placed at the weighted mean of the cells on its nets
(a net of n pins weighs 1/(n-1), nets of more than 32 pins are left out),
in 30 sweeps that use each new place at once, and legalized with every start
cell locked, so no start cell is moved or resized.

The patch's cells at those places missed setup by up to 2.0 ns at the slow
corner in a trial without repair: the restart condition reaches a slot's
phase register through a chain of new single-drive gates that wandered
200 um up and down the lane. The edit's timing is therefore repaired on
estimated wires before routing, with every start cell and every net that no
new cell touches held (do-not-touch), so that repair can only size the new
cells, rebuild their cones and buffer the edit's nets: repair_design and
repair_timing with a setup margin of 0.25 ns. The new cells are then
legalized again with every start cell locked. The nets whose pins changed,
and every net of a new cell, are rerouted incrementally, and a net that
breaks the antenna rule would get a diode next to its gate (none was
needed).

The sign-off goals are bounded by the edit's measured figures: cells_added
3,078 (the patch's 2,375, less 186 that the repair took out, and 889 that it
added), cells_removed 878, cells_resized 0 and cells_moved 0 (start cells
only), and nets_rerouted 9,158, which counts every start net with other wires
and every new net, neighbours that the router moved included. The bounds are
3,100, 878, 0, 0 and 9,400, so that the edit can't grow unseen. The except
list of the frozen table names the 878 removed gates and is written by
``scripts/eco2_frozen.py`` from the patch; ``make eco2-frozen`` compares the
two.

Results
-------

==================================  ==============================================
step                                result
==================================  ==============================================
patch (``make eco2-patch``)         12 rounds, 630 edits kept, 13 min
edit, repair and route              889 cells added and 199 resized by repair,
(eco2-edit)                         5,175 nets rerouted, 0 router markers,
                                    0 antenna violations, 4 min
resynthesis against RTL             EQUIVALENT (exit 0)
edited netlist against it           EQUIVALENT (exit 0), register by register
bad input (eco2-equiv-cases)        NOT-EQUIVALENT at pt_done_valid, as it must
timing (eco2-timing)                pass: setup, hold and limit violators as at
                                    the start (table in the run record)
fillers and checks                  0 wiring faults, 0 router markers,
(eco2-final)                        0 antenna violations, 106,165 cells
==================================  ==============================================

The edit is about twenty times the first plan's, and the patch step is slow
for the design's size.
