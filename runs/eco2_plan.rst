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

========================================  ======  ===========================================
register group (every lane)               points  changed by
========================================  ======  ===========================================
u_interp (h1_q, concat_q, state_q, ...)      488  restart taken from rx_lane_restart alone
u_b3 count_q, parity_q, previous_q, ok     1,200  restart clears the slot like !slot_norm
u_gen slot_ptr                               480  s1_live and ~lead_discard in justify, start
u_gen slot_fill                              288  load on s1_live, is_h1, c1_here, running_phase
u_gen slot_phase, slot_ndf_next              144  decide and start
u_gen slot_slip, slot clock gate enable       96  lost on short_live, the new loads
u_gen phase, d_valid, ev_valid, underflow     20  stage-1 phase select, decide, short_live
tx_toh pt_done_valid                           1  cleared at a transmit restart
========================================  ======  ===========================================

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

New cells go into filler sites next to the place that the patch gives them,
with every other cell locked in legalization (displacement 0), so no cell is
moved or resized. 6,458 fillers are removed under them; the final stage fills
the gaps again. The nets whose pins changed are rerouted incrementally, and a
net that breaks the antenna rule would get a diode in a filler site (none was
needed).

The sign-off goals are bounded by these figures: cells_added 2,375,
cells_removed 878 (the 6,458 removed fillers are listed apart), cells_resized
0, cells_moved 0, and nets_rerouted 7,865. The last is measured by comparing
the edited database's DEF with the start's: 2,375 new nets and 5,490 start nets
with other wires, of which about 3,400 are neighbours that the router moved,
not nets whose pins changed.

Results
-------

==============================  ============================================
step                            result
==============================  ============================================
patch (``make eco2-patch``)     12 rounds, 630 edits kept, 13 min
edit and route (eco2-edit)      0 router markers, 0 antenna violations, 2.5 min
resynthesis against RTL         EQUIVALENT (exit 0), 16 s
edited netlist against it       EQUIVALENT (exit 0), register by register, 4 s
bad input (eco2-equiv-cases)    NOT-EQUIVALENT at pt_done_valid, as it must
==============================  ============================================

The edit is about ten times the first plan's, and the patch step is slow for
the design's size. Timing of the edited layout is left to the later stages.
