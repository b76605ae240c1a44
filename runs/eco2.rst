Functional ECO of release 1.3
=============================

Release 1.2 is signed off (rel5 on 4442919). Its final DEF, rebuilt by
``make final`` from the locked RTL, has sha256
1193640063f0d236abd9a438f73c0ddc85d592f71b6100e8e181ae3041b4a09c, the DEF
that the recording run rec4 read and that rel5 equalled byte for byte. The
ECO of release 1.3 works on that database. This record holds the failing
runs, the diagnosis, the patch and the ECO's stages as far as they have run.

Failing runs on release 1.2
---------------------------

The reset and restart runs of the test patch were written from the
specification and run on 1.2's RTL first (``make test-reset-base``, four-state
simulator). Each of the three faults shows, with these lines:

::

    reset_rx: receive reset at H1 word 5: SLOT_TX[21] 0001f086, fill 60 above 40 (3 slots)
    reset_rx: counter 104 is 13, 12 adjustments sent on slot 20
    reset_rx: receive reset on a read of slot 2: STICKY 00000014, slip_seen
    reset_tx: transmit resets: counter 0 (B3 errors of slot 0) is 5 on a clean line
    reset_tx: transmit resets: counter 181 is 10, 11 increments sent on the line to slot 36
    pass-through of frame 10 sent in the first frame after a transmit restart, expected 0x00

Diagnosis
---------

A receive reset asserts in the cycle after rx_hold rises. It returns the
write pointers to offset 0 and sets every slot's discard state at once,
while rx_reacquire is registered and reaches the generator a cycle later. A
slot issued in between computed its fill and empty flag against the reset
write pointer, and the generator's first stage, loaded without a reset at each
issue, still held RUN. The slot then found an underflow, decided an
adjustment at an H1 that re-acquire sent as path AIS while counter 5s + 4
counted it, and loaded SLOT_TX.fill with the wrapped difference (60).

Every lane unit took one restart, the OR of the receive and transmit lane
restarts, and the interpreter drops the word of a restart edge. A transmit
restart alone therefore dropped a received word: the B3 check summed a short
SPE and counted errors, and a dropped H2 lost a pointer movement.

tx_toh's restart cleared the clean flag of the bank being written but left
the last complete bank valid, so the first transmit frame after the restart
sent a bank completed before the stop.

The patch
---------

``eco/rtl.patch`` takes a slot issued while its write side discards as
waiting, gives the interpreter the receive restart alone and clears the last
bank's validity at a restart. A review of the change (design review, reset
and restart change) found four more faults in the same cycles, which the
patch fixes too: a decision in the cycle of the discard was still counted,
SLOT_TX.fill could read above 40 during OOF, the first-stage issue left when
the transmit clock stopped was acted on at the restart edge, and the B3 check
compared a partial SPE after a receive restart. The reset runs pass on the
patched RTL, in the simulator from a random two-state start and in Verilator
through sign-off's bench check of level pji_chip_eco2.

A first version of the patch left the generator's stage-1 phase select
reading past the end of its slot array for slot numbers 12 to 15, which never
occur. Its resynthesis filled that unknown value differently from 1.2's
netlist, so the edited netlist differed from it on the eight phase registers
for those inputs alone and could not be proved equal. The patch now loads
REQ for those numbers and guards the new lead selections, so that every
changed next-state function is defined for every input.

The edit
--------

Synthesis of the patched RTL with the release's script and constraints
(``make eco2-synth``) and a register-by-register comparison with 1.2's
netlist give 2,717 compare points whose next-state function changed:

=====================================  ======
registers                              points
=====================================  ======
B3 check: count, parity, previous,     1,200
valid flags
generator: slot pointer, phase, fill,  1,028
NDF flag, slip, gate enable, stage-1
phase, decision and event registers
interpreter: pointer, state, counts    488
tx_toh: pt_done_valid                  1
=====================================  ======

The B3 check's share follows from the form of its fix: the restart is a
condition ahead of the byte updates in each slot's register block, so the
parity and count registers hold at a restart edge where they loaded before.
A fix that cleared only the two valid flags would change 96 points.

The edit is found by ``scripts/eco2_patch.py``: for each changed point it
walks the resynthesized cone, reuses every net of the routed netlist whose
function matches, by simulation signatures confirmed by an SMT proof, and
copies only gates without a match. Its run at the patch of 01499f4 ended with
all 15,463 compare points equal after the edit:

::

    eco2_patch: 3218 cells added, 1677 removed, 1117 pins moved, all 15463 points equal
    rounds: 9, edits: 842, z3 queries: 72327 (0 undecided)

The edit is large for the change, mostly because of the B3 check's form above.

A first trial
-------------

The first version of the patch (phase, fill, interpreter restart and
pass-through only) was built through every stage on 1.2's database with a
hand-written edit of 153 cells added and 36 removed: new cells in filler
sites with every other cell locked (displacement 0), incremental global
routing and detailed routing of the touched nets, 0 router markers and 0
antenna violations. Timing on its own extraction, one corner at a time:

============================  =============  =============
figure                        1.2 start      trial
============================  =============  =============
setup, func slow / fast (ns)  0.627 / 2.680  0.627 / 2.680
setup, shift slow / fast      2.072 / 5.238  2.069 / 5.237
hold, slow / fast             0.271 / 0.088  0.266 / 0.086
core_clk register skew (ns)   0.345          0.345
sign-off setup / hold (ns)    0.551 / 0.090  0.551 / 0.090
standard cells (no fillers)   103,965        104,085
signal wire (um)              6,822,951      6,881,133
============================  =============  =============

The edit broke two fanout limits (10 and 9 loads against 8) and one slew
(2.585 ns against 2.507 ns at sign-off; the flow's extraction read 2.313 ns),
which the timing stage repaired with three buffers beside the drivers. On
that layout sign-off's slack, electrical, placement and routing checks
passed. Its frozen check passed on ports, pins, pin order, outline,
placement, clock tree and the supply layers once the names of the new cells
differed from those of their nets, which the first edit script had made
equal; the goal on rerouted nets failed, 628 against a planned 377, since the
router also rewires 215 nets whose pins did not change.

Not run yet
-----------

At this commit the revised edit has not been placed and routed, its
equivalence proof and the sign-off of level pji_chip_eco2 on an ECO layout
have not run, and neither has the ECO's recording run. The goal on rerouted
nets must count the nets that the router rewires beside the touched ones.
