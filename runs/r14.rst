Layout of release 1.4
=====================

Release 1.4 mends four faults of release 1.3's RTL: the pointer interpreter's
justification rule, the J1 carried in H3 at a decrement from pointer 0,
ENGINE_STATUS during a pending restart and SEQ_TABLE's reserved bit 28
(``doc/release-1.4.rst``). This record holds the failing runs, why the
release is laid out afresh, the clock stage's trials, the layout's stages and
its sign-off.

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
from the recording run rec6's build of ``make r14`` on a clean checkout of
6dd5e11 (final DEF sha256
3999ead71c6e2b6b9180bc401cc4f8126ffef9a0c0740fa901d7ef667c1c981e, the same as
the working build's):

==============  ======  ======  =======  ==========================  =========
stage           WNS ns  TNS ns  hold ns  routing                     area um2
==============  ======  ======  =======  ==========================  =========
placement       +0.81   0       -0.57    overflow 0.099              2,272,669
clock tree      -0.48   -3.30   +0.10    n/a                         2,461,604
shift repair    +0.89   0       +0.10    n/a                         n/a
global route    -0.60   -11.93  +0.08    see below                   n/a
ECO             -0.43   -9.45   +0.08    0 router markers            n/a
final           -0.18   -0.54   +0.31    0 router markers            2,522,013
==============  ======  ======  =======  ==========================  =========

The global route left 313 gcell edges over the adjusted capacity (by 889
tracks), 13 of them with more wires than free tracks, near (734, 965) um,
where nets of the transmit overhead unit cross; after the route stage's timing repair
446 edges had more wires than free tracks. Release 1.2's route had none of
the second kind. Detailed routing ended with 0 violations,
and sign-off's routing check passes; the congestion report is
``build/r14/route/congestion.rpt``. Signal wire is 6.66 m on Metal2 to
Metal5 by the router's count.

Sign-off
--------

The recording run rec6 was ``signoff run signoff/pji_chip_r14.toml --record
--only bench,size,placement,constrained,exceptions,slack,power,routing -j 10``
on that build; sign-off takes ``--record`` only in a run without
``--release``, and a first release run that asked for both stopped at once
with "CI and releases compare figures with the record; write it in a run of
your own". rec6 wrote 14 figures (setup +0.424 ns, hold +0.118 ns, 80,236
cells, 6.67 m of wire, 174.22 mW) in 10 minutes::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL pji_chip_r14 (not signed off): 8 passed; not applicable: record; not run: ...

The release run rel7 (``signoff_runs.rst``) rebuilt the same final DEF on a
clean checkout of 0799eb0 and ran the whole sign-off of pji_chip_r14 with the
release bars. 28 checks passed, among them slack (setup +0.424 ns at the slow
corner, from the replace SRAM's A_DOUT[15] to tx_toh's image_q[15]; hold
+0.118 ns at the fast corner), electrical, clocks, crossings, equiv, rtl,
drc, lvs, ir (0.31%) and record (within 2% of rec6). Two failed:

- mutants, 25 of 30 over all modules (83.3%, bar 85%). The new survivor is
  seq_engine's restart inverted in ``shown_stopped`` of engine 5, which shows
  only when ENGINE_STATUS of an engine stopped at a STOP word is read while
  no restart waits; no run read one.
- gatesim, test=reset_sts12 from the second random start on both netlists:
  ``transmit frame restarted with 00000061, not at A1``. The RTL bench of
  the same start (``+verilator+seed+2``) fails alike, and with the
  monitor's trace (``+trace``) the last event before it is slot 1's
  commanded decrement at 14,834 us, after which the run's code waits one
  frame and starts the LOS from zeros (the time of LOS itself was not
  traced). The monitor takes four
  consecutive zero bytes in STS-12 for a transmit restart; the zero payload
  received before LOS is declared reaches tx_data, and the next H1 byte
  (0x61, pointer 256 to 511 with a normal NDF) is then read as a frame that
  does not start at A1. The chip sends what it received, as the
  specification asks; the rule belongs to the bench.

Every own check passed on the layout with its bad inputs, and the hand-off
was built from it and read back.

After rel7 the test patch adds to the engine_restart check a read of every
engine's ENGINE_STATUS after it stops at a STOP word (each engine's run
cleared and set again with start at a STOP word). In
sign-off's bench check of the new patch (``signoff run --only bench`` on
the working build, outside the records) all 12 runs passed. With that
restart inverted in every engine's stopped flag, the new check failed on
each engine, engine 5 among them (``engine_restart: engine 5 stopped at
word 120: ENGINE_STATUS[5] 00000178, expected 00000278 (pc 120, active 0,
frames_left 0)``), where the spi run's older checks read stopped engines 0
to 3 alone. The mutants check has not run on it.

A first mend of the monitor held its zero-run rule from the first zero word
of a LOS from zeros until the monitor was told of the restart that LOS
brings. In sign-off's bench check on it (``--only bench``, outside the
repository) test=reset_los then failed: ``reset_los: counter 239 is 4, 5
adjustments sent on slot 47``; by a reading of the monitor (not traced),
the zeros of the transmit gate, which the rule had caught before, were read
as frames until the run polled LOS.
It was taken out, and the monitor's fault stays in as a listed miss; a mend
has to tell the chip's zeros at the H1 positions, which the generator never
sends in traffic, from zero payload.

What failed or went unchecked
-----------------------------

- Level pji_chip_r14 is not signed off: rel7 failed mutants and gatesim
  (above). The gate-level failure is a fault of the bench's monitor that
  stays unmended, and the whole sign-off has not run on the test patch
  that reads every stopped engine.
- The global route of this layout left gcell edges with more wires than free
  tracks (13 at first, 446 after the stage's timing repair) where release
  1.2's had none; detailed routing cleared them, but the stage went on
  without reading the congestion map against a bound.
- The clock stage's trials t1 and t2 were run in the working build and not
  kept; their figures come from their logs as read at the time.
- Power was not diagnosed by register bank on this layout: full load, idle
  and STS-12 are 0.87, 0.24 and 0.84 mW above release 1.2's.
- Not run: the B3 byte carried in H3 at a transmit decrement from pointer 696
  (found by reading, not mended), STS-12 transmit cases of the new rules,
  and a run bit cleared again before a pending restart's first fetch.
