Layout of release 1.4
=====================

Release 1.4 mends six faults of release 1.3's RTL: the pointer interpreter's
justification rule, the J1 carried in H3 at a decrement from pointer 0,
ENGINE_STATUS during a pending restart, SEQ_TABLE's reserved bit 28, the B3
byte carried in H3 at a transmit decrement from pointer 696, and a restart
that an engine's pass takes with run cleared (``doc/release-1.4.rst``). This
record holds the failing runs, why the release is laid out afresh, the clock
stage's trials, the layouts' stages and their sign-off. The first layout
(rec6, rel7) was built before the last two faults were found, and the second
(rec7, rel8) is the release.

Failing runs
------------

The four checks were written from the specification and GR-253-CORE (Pointer
Processing) and run first on release 1.2's RTL, whose interpreter, engines
and register bank release 1.3 left as they were in these respects. In the own
checks run on rec6's build (``make final-checks`` with the variables of level
pji_chip_r14, four-state simulator, seed 1), ``make test-reset-base`` found
each run failing (interp_justify with 60 failed checks, j1_in_h3 with 9,
engine_restart with 2 and seq_reserved with 6), with these lines among
others::

    interp_justify: increment from 100 with bits 004 inverted as well, frame n + 0: SLOT_RX[1] 00000064, expected pointer 101 in NORM
    interp_justify: pointer 21 sent after 63, frame n + 3: SLOT_RX[6] 0000003f, expected pointer 21 in NORM
    j1_in_h3: decrement from 0: counter 0 (B3 errors of slot 0) is 5, expected 0
    engine_restart: run 0 then 1 with start 44, before the next frame: ENGINE_STATUS[1] 00001529, expected 0000012c (pc 44, active 1, frames_left 0)
    seq_reserved: SEQ_TABLE[9] written 10030000: register 0809 reads 10030000, expected 00030000 under mask ffffffff

The second line is the swing of the issue's case (b): 21 after 63 is taken
as an increment and then as a decrement, so the slot reads 63 where the
third equal new pointer should have set 21. In the same run ``make
test-reset`` passed all eight runs on the patched RTL (the four reset runs
and the four rule runs), and ``make test-rule-cases`` put each of release
1.3's lines back alone by a sed script on the patched copy
(``tests/cases/fault_*.sed``). Each made its check fail::

    fault_interp_no_d_bit fails test=interp_justify (... increment from 100 with bits 004 inverted as well, frame n + 0: SLOT_RX[1] 00000064, expected pointer 101 in NORM)
    fault_interp_no_wait fails test=interp_justify (... pointer 21 sent after 63, frame n + 3: SLOT_RX[6] 0000003f, expected pointer 21 in NORM)
    fault_interp_j1_payload_only fails test=j1_in_h3 (... decrement from 0: counter 0 (B3 errors of slot 0) is 5, expected 0)
    fault_ptr_gen_h3_j1 fails test=j1_in_h3 (... transmit decrement from 0: slot 13: 1 of 6 B3 bytes in 7 frames not at B3_MASK 24)
    fault_engine_status_stored fails test=engine_restart (... ENGINE_STATUS[1] 00001529, expected 0000012c ...)
    fault_seq_reserved_read fails test=seq_reserved (... register 0809 reads 10030000, expected 00030000 under mask ffffffff)

Two faults found on the first layout
------------------------------------

A reading of the generator and of the engines on the first layout found two
more faults, and two checks were written for them from the specification.
b3_in_h3 (pointer run) places a slot and an STS-3c group at transmit pointer
696 by a received NDF, in STS-48 and in STS-12, and has each engine send one
decrement, with b3_corrupt set throughout (case a) or cleared after a B3 byte
left with B3_MASK (case b); the monitor's B3 check of the transmitted line
must see B3_MASK in every SPE in case (a) and nothing in case (b). The new
part of engine_restart (spi run) restarts all 8 engines with run cleared
again before their pass and reads ENGINE_STATUS at once and two frames
later. In sign-off's bench check on the RTL of the first layout, the pointer
run failed with 17 checks and the spi run with 8, among them::

    b3_in_h3: STS-48 case (a):         slot 1, B3 in H3 of the decrement from 696: B3 differs by 00, expected af
    b3_in_h3: STS-48 case (b): STS-3c group 5, B3 in H3 of the decrement from 696: B3 differs by af, expected 00
    b3_in_h3: STS-12 case (a): STS-3c group 0, B3 in H3 of the decrement from 696: B3 differs by 00, expected af
    engine_restart: run set and cleared again, two frames later: ENGINE_STATUS[1] 0000247b, expected 00000083 (pc 131, active 0, stopped 0, frames_left 0)

The H3 byte left without the slot's B3 offset, which ptr_gen moved on all
the same, and an engine whose restart passed with run 0 showed its old
program (stopped at 120, or waiting at 123 with 9 frames left). The mends
are in ``eco/rtl.patch``: ptr_gen XORs the offset into a B3 byte sent in H3,
and seq_step puts an engine whose pass takes a restart with run 0 at its
start with the loop, frame count and stopped flag cleared. On the mended RTL
both runs pass, ``make test-reset-base`` finds both failing on release 1.2's
RTL (17 and 18 failed checks), and ``make test-rule-cases`` puts each old
line back (``fault_ptr_gen_h3_b3``, ``fault_engine_restart_without_run``)
and sees its run fail with the lines above.

The monitor's zero-run rule
---------------------------

With the reset rules on, the line monitor took four zero bytes in a row
(STS-12) or one zero word (STS-48) as a transmit restart, after which the
next nonzero word had to be A1. tx_data is scrambled, so a zero line byte is
a byte equal to the scrambler byte at its position. When the line source
sends zeros, the receive side descrambles them to the scrambler sequence,
and where the transmit pointer equals the received one those bytes leave at
the positions they came in at and are zeros on the line again, payload and
pass-through overhead alike, before LOS is declared. H1 cannot mark a
restart either: by a reading of the scrambler sequence, the scrambler bytes at row 3's H1 positions include 0x61 and
0x91, so an H1 can be zero on the line. Only A1 and A2 are never zero in
traffic, and a transmit reset at its minimum length (about 470 zero words)
mostly reaches neither.

The monitor now holds zero words while in step. A run that covers A1 and A2
is a restart, and so is a run that ends with A1 words (12 bytes in STS-12, 3
words in STS-48) away from the frame start; any other run is checked as
traffic at its own arrival times, and a frame lost at the next A1 and A2
after it is a violation. Restarts that the runs announce (every transmit
reset and mode change) are checked as before. With the rule,
test=reset_sts12 passes from seeds 1 to 3 and from seed 2 with a random
register start, and the sign-off bench check, ``make test-reset``,
``test-reset-base`` and ``test-rule-cases`` pass. A sed fault on a copy of
the RTL, outside the repository, that starts every restarted transmit frame
at tx_timing's word 1 made the monitor fail
(``transmit frame restarted with aee7fb01, not at A1`` in reset_tx), but
through the announced path; no fault was found that gives an unannounced
zero run, so the held-run paths and the new violation have not been seen to
fail on a bad input.

Why a new layout
----------------

The interpreter's wait is a count of two bits for each slot, kept through
the slot's pointer states: 26 registers a lane with their lead and member
handling, 104 in all. Release 1.3's ECO maps a resynthesis onto the routed
netlist register by register, and its edit script stops when the two
netlists' registers differ ("registers differ"). Adding 104 registers with
their clock tree, scan chains and reset tree by hand would have rebuilt most
of what the flow's stages do, so release 1.4 runs every stage of release
1.2's flow on the patched RTL in a build folder of its own (``make r14``,
``mk/r14.mk``). The die, core and pads are release 1.2's; the floorplan
script sizes the logic bands between the macros from each band's cell area,
as it did for release 1.2. Synthesis gives 80,260 cells, 15,372 of them registers (78,995 and
15,269 for release 1.2's RTL), by the synthesis log's count.

The clock stage
---------------

Three trees were built on the same placement; the figures are the clock
stage's own, at the slow corner with the flow's sign-off aim:

======================================  ==========  ================  =========================
tree                                    core_clk    core_clk          result
                                        skew (ns)   insertion (ns)
======================================  ==========  ================  =========================
t1: the flow's default                  0.416       not kept          fails the 0.39 ns limit
t2: every core-level gate held where    0.355       about 0.5 more    final setup -1.39 (aim)
the placer put it
kept: lane and engine gates at the      0.322       3.935 to 4.257    final setup -0.18 (aim)
centre of their loads, then held
======================================  ==========  ================  =========================

In t1 the tree builder moved the transmit clock gate u_cg_tx and the
transmit lane gates up to 700 um from the subtrees that they drive, and the
long branches behind them set the skew. Holding every
core-level gate where the placer put it (t2) cut the skew to 0.355 ns but
lengthened the trunk by about 0.5 ns; the hold repair then put seven delay
cells on a path from the receive FIFO's data_lower, whose setup fell to
-1.39 ns at the final stage. The kept tree first moves each child gate (lane
and engine gates) to the centre of its own loads and then holds every
core-level gate (``CLOCK_GATES_HELD=1``, read by ``flow/cts.tcl`` and set for
this layout alone). Release 1.2's build does not set it, and its final DEF is
unchanged.

The limit repair in the ECO stage
---------------------------------

The ECO stage's timing rounds on the extracted wires left one pin of the
logic over its library limit: a hold buffer drove the replace store's BIST
read enable (u_core.u_tx_toh.u_replace.u_mem/A_BIST_REN) at 0.90 ns of slew.
``flow/eco.tcl`` now lists the pins of the logic over a limit after the
rounds (pad pins, which face the board and are judged by sign-off against
their tables, are left out), and if any stand, runs the resizer's design
repair on them and routes the changed nets incrementally. On release 1.4's
layout this listed one pin and left none (``build/r14/eco/limits_after.rpt``
and ``limits_repaired.rpt``). On release 1.2's layout the list is empty, the
stage does nothing more, and its final DEF stays byte for byte
(1193640063f0d236abd9a438f73c0ddc85d592f71b6100e8e181ae3041b4a09c).

Stages
------

Figures of each stage's own report, as ``runs/README.rst`` describes them,
from the recording runs' builds of ``make r14`` on clean checkouts: rec6 of
6dd5e11 (the first layout, final DEF sha256 3999ead71c6e2b6b...) and rec7 of
5a65639 (the release, final DEF sha256
3f7c902328b5b6de87f86e43c4d1c5c0d99633103a9e2b48213108ed4dfdf020), each the
same as the working build's:

==============  ===============  ===============  ==============  ====================  =====================
stage           WNS ns rec6/7    TNS ns rec6/7    hold ns rec6/7  routing rec6/7        area um2 rec6/7
==============  ===============  ===============  ==============  ====================  =====================
placement       +0.81 / +0.67    0 / 0            -0.57 / -0.58   overflow 0.099/0.098  2,272,669 / 2,265,136
clock tree      -0.48 / -0.60    -3.30 / -0.80    +0.10 / +0.10   n/a                   2,461,604 / 2,482,780
shift repair    +0.89 / +1.03    0 / 0            +0.10 / +0.11   n/a                   n/a
global route    -0.60 / -0.37    -11.93 / -2.67   +0.08 / +0.08   see below             n/a
ECO             -0.43 / -0.17    -9.45 / -0.33    +0.08 / +0.09   0 router markers      n/a
final           -0.18 / +0.27    -0.54 / 0        +0.31 / +0.29   0 router markers      2,522,013 / 2,561,890
==============  ===============  ===============  ==============  ====================  =====================

On rec6's layout the global route left 313 gcell edges over the adjusted
capacity (by 889 tracks), 13 of them with more wires than free tracks, near
(734, 965) um, where nets of the transmit overhead unit cross, and 446 such
edges after the route stage's timing repair. On rec7's it left 1,019 edges
over the adjusted capacity by 1,543 tracks and 1,206 by 1,679 tracks after
the repair, all with free tracks, as in release 1.2's route. Detailed
routing ended with 0 violations on both, and sign-off's routing check
passes. Signal wire is 6.86 m on Metal2 to Metal5 by sign-off's count on
rec7's layout (6.67 m on rec6's). The clock stage reads 0.347 ns of core_clk
skew on rec7's tree.

Sign-off
--------

The recording run rec6 was ``signoff run signoff/pji_chip_r14.toml --record
--only bench,size,placement,constrained,exceptions,slack,power,routing -j 10``
on the first layout; sign-off takes ``--record`` only in a run without
``--release``, and a first release run that asked for both stopped at once
with "CI and releases compare figures with the record; write it in a run of
your own". The release run rel7 (``signoff_runs.rst``) rebuilt the same final
DEF on a clean checkout of 0799eb0, and 28 checks of pji_chip_r14 passed. Two
failed:

- mutants, 25 of 30 over all modules (83.3%, bar 85%). The new survivor was
  seq_engine's restart inverted in ``shown_stopped`` of engine 5, which shows
  only when ENGINE_STATUS of an engine stopped at a STOP word is read while
  no restart waits; no run read one. The test patch then read every engine
  stopped at a STOP word, and the check failed on each engine with that
  restart inverted (``engine_restart: engine 5 stopped at word 120:
  ENGINE_STATUS[5] 00000178, expected 00000278``).
- gatesim, test=reset_sts12 from the second random start on both netlists:
  ``transmit frame restarted with 00000061, not at A1``. The RTL bench of the
  same start (``+verilator+seed+2``) failed alike; the cause was the
  monitor's zero-run rule (above). A first mend held the rule from the first
  zero word of a LOS from zeros until the monitor was told of the restart,
  and test=reset_los then failed (``reset_los: counter 239 is 4, 5
  adjustments sent on slot 47``), so it was taken out.

The recording run rec7, the same command on rec7's build of 5a65639, wrote 14
figures (setup +0.383 ns, hold +0.113 ns, 80,226 cells, 6.86 m of wire,
174.87 mW) in about 11 minutes. Before it, sign-off's mutants check on the mended
RTL with the test patch of 9fd2fb9 caught 26 of 30 (``--only mutants``,
outside the records).

The release run rel8 (``signoff_runs.rst``) rebuilt rec7's final DEF on a
clean checkout of 57e21f2 and ran the whole sign-off of pji_chip_r14 with the
release bars, which passed all 30 checks: slack (setup +0.383 ns at the slow
corner, from the replace SRAM's A_DOUT[4] to tx_toh's image_q[4]; hold
+0.113 ns at the fast corner), electrical, clocks, crossings, equiv, rtl,
drc, lvs, ir (0.32%), gatesim (24 of 24), mutants (26 of 30 over all modules
and 17 of 20 in control logic) and record (within 2% of rec7). Every own
check passed on the layout with its bad inputs. The hand-off views were built
and read back, and the check of the integration notes' port timing table
failed on the first layout's figures; the table was written again from
rel8's models.

What failed or went unchecked
-----------------------------

- In rel8 the two levels' sign-off ran side by side and pji_chip's was
  stopped for memory, then started again until a start ran to its end; the hand-off's table check failed on a
  stale table, which was written again, checked and its bad inputs run on
  rel8's views outside ``make signoff``.
- The global route of rec6's layout left gcell edges with more wires than free
  tracks (13 at first, 446 after the stage's timing repair) where release
  1.2's had none; rec7's left none, and the stage went on without reading
  the congestion map against a bound on either.
- The clock stage's trials t1 and t2 were run in the working build of the
  first layout and not kept; their figures come from their logs as read at
  the time.
- Power was not diagnosed by register bank on this layout: full load, idle
  and STS-12 are 1.59, 0.10 and 1.55 mW above release 1.2's.
- The monitor's rule for zero runs that no run announces has not been seen
  to fail on a bad input, and STS-12 transmit cases of the interpreter's
  rules were not run.
- The check of the reset runs added after rel8 has not run in the mutants
  check.
