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

    eco2_patch: round 11 (703 s): 2 edits kept, 0 undone, 0 cells, 0 points left
    eco2_patch: 2375 cells added, 878 removed, 1054 pins moved, all 15463 points equal
    rounds: 12, edits: 630, z3 queries: 55295 (0 undecided)

The edit is large for the change. The generator takes 2,272 of the new cells,
because its patched load conditions act together in every slot's selects and
1.2's netlist holds no net per lane that one rewire could mend
(``runs/eco2_plan.rst``).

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

The ECO's layout
----------------

The revised edit was first placed as the trial was, in filler sites next to
the patch's places with no repair, and missed setup by 2.02 ns at the slow
corner (TNS -15.4 ns): lane 0's restart reached slot 11's phase register
through a chain of new single-drive gates that wandered 200 um up and down
the lane, with stages of 0.5 to 0.7 ns. The edit stage now takes every filler
out, places each new cell at the weighted mean of the cells on its nets,
legalizes with every start cell locked, and repairs the edit's timing on
estimated wires with every start cell and every net away from the edit held
(``runs/eco2_plan.rst``). Repair added 889 cells, took out 186 new cells and
resized 199; the router rewired 5,175 nets with no marker and no antenna
violation, and the timing stage found no limit broken on the edit's nets.

Timing on the flow's extraction, one session for each mode and corner
(``make eco2-timing``):

=============  =============  =============  =============  =============  ==============
run            setup start    setup ECO      hold start     hold ECO       limit violators
=============  =============  =============  =============  =============  ==============
func slow      0.627          0.627          0.271          0.277          136 / 136
func fast      2.680          2.675          0.088          0.091          68 / 68
shift slow     2.072          2.042          0.271          0.277          136 / 136
shift fast     5.238          5.224          0.088          0.091          68 / 68
=============  =============  =============  =============  =============  ==============

Paths through the 3,078 cells of the edit keep 1.126 ns of setup slack at the
slow corner and 0.236 ns of hold at the fast one. The limit violators are
those of the start, all on pads and ports that drive the board's load. The
core_clk register skew is 0.347 ns (0.345 ns at the start).

==============================  ==============  ==============
figure                          release 1.2     ECO
==============================  ==============  ==============
standard cells, no fillers      103,965         106,165
full load, standard cells       88.861 mW       89.476 mW
idle                            10.981 mW       10.989 mW
STS-12                          34.527 mW       34.800 mW
idle / STS-12 share of full     12.4% / 38.9%   12.3% / 38.9%
core_clk register skew          0.344 ns        0.346 ns
clock gating share              96.23%          96.23%
==============================  ==============  ==============

Power from ``make check-power`` on the ECO's netlist and extraction, at the
typical corner over the same 250 us windows; release 1.2's figures are those
of its own check.

Power against release 1.2
-------------------------

The ECO holds full load under 91.0 mW and both shares under their limits,
but idle and STS-12 are above release 1.2's figures, which the ECO must not
exceed. Instance by instance against 1.2's report, STS-12 rises by
0.273 mW: 0.139 mW in the repair's buffers, 0.051 mW in the patch's cells,
0.054 mW in unchanged logic, which now drives the new cells' inputs, and
0.028 mW in the clock tree, whose trunk wires the router moved beside the
edit (clknet_18_0_0 of core_clk has other wires than in 1.2, for example).
Idle rises by 0.008 mW, 0.007 mW of it in the clock tree. The gates that the
edit removed took 0.002 mW.

Three layouts were measured:

==========================================  =========  =========  =========
layout                                      full (mW)  idle (mW)  STS-12
==========================================  =========  =========  =========
repair with a setup margin of 0.25 ns       89.476     10.989     34.800
repair with a margin of 0.1 ns              89.475     10.989     34.798
the first, then power recovery of the       89.445     10.988     34.787
edit's cells on extracted wires (490
cells made smaller)
==========================================  =========  =========  =========

The second asked for power recovery too, which did nothing because the
estimated wires put a port path of the start below zero. None can meet 1.2's
figures: with no repair buffer at all and the clock wires as in 1.2, the
patch's cells and the loads they add would still leave STS-12 0.1 mW above
34.53 mW. Only a recovery in unchanged logic could pay for the edit, which the
ECO's rule (repair only what the edit broke) leaves out. The release goes on
from the first layout, the one signed off below; the third saves 0.013 mW
and was measured for power only. The miss is a row of ``signoff/pending``.

Sign-off
--------

The recording run rec5 was ``signoff run signoff/pji_chip_eco2.toml --record
-j 10`` on the ECO's layout of 9636fb2 (the working build, whose final DEF
of 1.2 had the sha256 above), and wrote the pji_chip_eco2 rows of
``runs/signoff.csv``. It ended with SIGNOFF PASS after 108 minutes:

::

    PASS  frozen       11 of 11 items passed, 734 s
            note: placement: frozen.except allows 878 changes
    PASS  slack        39 of 39 items passed, 633 s
    PASS  mutants      2 of 2 items passed, 4068 s
    PASS  lvs          26 of 26 items passed, 6458 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS pji_chip_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

=============================  ===============  ===============
figure (sign-off)              rel5 (1.2)       rec5 (ECO)
=============================  ===============  ===============
setup, func slow (ns)          +0.551           +0.454
setup, shift slow (ns)         +1.897           +1.856
hold, fast (ns)                +0.090           +0.094
whole-chip power (mW)          173.49           174.04
signal wire (m)                6.82             7.12
IR drop on VDD                 0.30%            0.30%
bench, line rate               8 runs, 2,488.4  12 runs, 2,488.4
mutants caught                 26/30, 18/20     26/30, 16/20
lines, branches covered        98.3%, 96.7%     98.4%, 96.8%
=============================  ===============  ===============

The edit's goals hold at their measured values (cells added 3,078, removed
878, none resized or moved, 9,158 nets rerouted), and the frozen check keeps
ports, pins, pin order, outline, every start cell's place, the clock tree
and the supply layers. The own checks on the ECO's layout passed but for
the power figures above, as far as they were run in the same build
(``make`` of each target with the ECO's layout): core_clk register skew
0.346 ns, 96.23% of the flip-flops behind a gate, 97 clock gates on a tree,
eight scan chains shifted from a random start, BIST on all eight macros,
four-state reset with a random and an all-zero receive bus, TopMetal2
spacing and the power report. The floorplan check, the probes, the latency
and the reset and gating-seed runs were left to the release run. The hand-off views were built from the ECO's
layout and read back (``make handoff``), with the port timing table of the
integration notes written again from its models: spi_miso 0.02 ns later,
the slow core_clk minimum period 8.24 ns (8.16 ns on 1.2's layout).

What failed or went unchecked
-----------------------------

- Idle and STS-12 power are above release 1.2's figures (above), a row of
  ``signoff/pending``.
- Sign-off's setup slack fell from 0.551 to 0.454 ns at the slow corner, and
  the final stage's report under the flow's sign-off aim reads -2.22 ns on a
  path from lane 3's lead register through the repair's gates into slot 9's
  pointer. The aim's margins, not sign-off, give that figure, but the
  repair's single-drive gates on long nets are the weakest part of the edit.
- The reset_rx run reads the fills "before the reset" too early, so a
  legal fill load between that read and the reset fails it on correct RTL;
  with the transmit frame 31 us later at -250 ppm it does (README, open
  items). The test patch keeps this fault in release 1.3.
- The ECO level's mutants leave lane 3's read_hold of slot 0 stuck at 0 and
  rx_toh's capture_load stuck at 1 alive (README, open items).
- The two later power layouts were measured for power only, not signed off.
