pji_chip release 1.4
====================

Release 1.4 mends four faults of release 1.3's RTL and lays the chip out
afresh. The pointer interpreter takes justifications by GR-253's rules
(GR-253-CORE, Pointer Processing; ITU-T G.783, Annex C): an increment is a
majority of the five I bits inverted with no majority of the D bits inverted,
a decrement the other way round, and either is taken only when the last NDF,
increment or decrement was more than three frames before. Release 1.3 asked
for no D (I) bit inverted and had no wait, so one bit error in a real
justification wrote the stuff byte into the store or dropped the H3 byte and
left the SPE misframed for three frames, and a new pointer that looked like
an increment and then like a decrement against the old one swung the slot
between two pointers for as long as the line held it. The H3 byte of a
decrement from pointer 0 is marked as the J1 on receive, and the pointer
generator takes a J1 read in its own H3 at its decrement from 0, so that the
B3 check and the transmit side find that SPE's B3 byte. ENGINE_STATUS shows a
restart that waits for its first fetch (pc at start, frames_left 0, not
stopped), and SEQ_TABLE reads bit 28, which is reserved, as 0.

``rtl/`` and ``tb/`` stay as release 1.2 left them, so that ``make`` still
rebuilds release 1.2's layout byte for byte. The RTL and testbench changes
of releases 1.3 and 1.4 are the patches in ``eco/``, which make applies to a
copy (``make r14-src``). The interpreter's wait needs 104 new registers (26 a
lane), which release 1.3's netlist ECO cannot add, so release 1.4 is laid out
from the patched RTL by the same flow (``make r14``) and signed off as level
pji_chip_r14. Release 1.3's ECO rules (``mk/eco2.mk``, ``flow/eco2_*.tcl``)
stay in the tree outside the build and CI, and run at commit b1deffe.

What changed
------------

The specification's indication table states the majority rule and the
three-frame wait, and the text after it says which frames the wait blocks
(specification, Pointer interpreter). The specification and the interface
state the J1 carried in H3 on receive and transmit, ENGINE_STATUS during a
pending restart, and the reserved bit.

==========================================  =========================================
change (``eco/rtl.patch``)                  fault in release 1.3
==========================================  =========================================
ptr_interp: increment and decrement by      one bit error in a justification kept
majority, taken more than three frames      the old pointer, wrote the stuff byte
after the last NDF, increment or            (or dropped H3) and misframed the SPE
decrement (``adj_wait_q``, two bits a       for three frames; a new pointer such as
slot, and its lead and member handling)     21 after 63 swung between 63 and 64
ptr_interp: the H3 byte of a decrement      B3 counted on a clean line after a
from pointer 0 is marked J1                 decrement from 0, no B3 byte found on
                                            transmit for that SPE
ptr_gen: a J1 read in the generator's own   the transmit side's count to that SPE's
H3 at its decrement from 0 starts the       B3 byte ran on from the previous J1
count to the B3 byte
seq_engine: ENGINE_STATUS from the          pc and frames_left of the stopped
pending restart                             program until the first fetch
reg_bank: SEQ_TABLE bit 28 reads 0          bit 28 read back as written
==========================================  =========================================

The testbench patch adds four checks, each seen to fail on release 1.3's RTL
and on 1.2's: ``j1_in_h3`` and ``interp_justify`` in the pointer run, and
``engine_restart`` and ``seq_reserved`` in the spi run. They stand inside
existing runs because sign-off takes twelve bench runs at most. interp_justify
sends the issue's cases on single slots and STS-3c groups in STS-48 and, read
from the received pointers and counters alone, in STS-12: justifications with
one or two bits of the other kind inverted as well (among them three I bits
and one D bit), and new pointers such as 21 after 63 that look like an
increment in their first frame and fall within its wait in the next three.
j1_in_h3 takes slots and a group to pointer 0 and decrements them (against
decrements from 5 and increments from 0), checks the B3 counters and the
payload, and then makes a transmit decrement from 0 on a slot and a group and
checks B3_MASK on every SPE's B3. The line source marks the J1 in H3
and can start slots at chosen pointers, and the monitor marks the J1 in a
transmitted H3 of a decrement from 0. The reference model follows the same
rule (``model/pointer.py``, 68 tests). ``make test-rule-cases`` puts each of
release 1.3's lines back alone (``tests/cases/fault_*.sed``) and shows that a
check fails on each.

Three faults of the bench were mended on the way: the pointer run's invalid
word no longer reads as a justification under the new rule, reset_tx moves
its transmit resets four frames apart so that no restart falls inside the
wait, and reset_rx reads the fills 2 us after the H1 before the aimed one
(its earlier read failed on correct RTL at a 31 us frame offset and
-250 ppm, as release 1.3's notes say).

The layout (``runs/r14.rst``) runs every stage of release 1.2's flow on the
patched RTL. At the clock stage the tree builder moved the transmit clock
gate u_cg_tx and the transmit lane gates up to 700 um from their subtrees,
and core_clk read 0.416 ns of skew. With every core-level gate held on its
trunk it read 0.355 ns, but 0.5 ns more insertion brought hold cells onto the
receive FIFO crossing that cost 1.4 ns of setup. With each lane and engine
gate at the centre of its own loads and every core-level gate held
(``CLOCK_GATES_HELD``, set for this layout alone), the clock stage reads
0.322 ns. The ECO stage now repairs and reroutes the nets whose slew, load or
fanout limits its timing rounds broke: on this layout a hold buffer drove the
replace store's BIST read enable at 0.90 ns of slew. Release 1.2's layout has
no such net, and its final DEF stays byte for byte.

Sign-off
--------

The recording run rec6 wrote level pji_chip_r14's rows of
``runs/signoff.csv`` from the checks that give the recorded figures, on a
clean checkout of 6dd5e11 whose ``make r14`` rebuilt the working build's
final DEF byte for byte (sha256 3999ead71c6e2b6b...). The release run rel7
was ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of 0799eb0
with an empty build folder. It rebuilt release 1.2's final DEF byte for byte
(1193640063f0...) and signed off pji_chip, built release 1.4's layout to the
same DEF as rec6's, ran the whole sign-off of pji_chip_r14, the own checks
on that layout and the hand-off from it, and ended with exit 2 after 232
minutes::

    SIGNOFF PASS pji_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    FAIL  gatesim      22 of 24 items passed, 3104 s
            fail final/test=reset_sts12: fails from seed2: BENCH FAIL test=reset_sts12: 1 checks failed, after: 14967491640 tx error: transmit frame restarted with 00000061, not at A1
    FAIL  mutants      1 of 2 items passed, 4436 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL pji_chip_r14 (not signed off): 28 passed; failed: mutants, gatesim; not applicable: frozen, rebuilt, levels, faults
    pji_chip_r14 sign-off exit 1, own checks exit 0, hand-off exit 0

==========================  ==========================================================
check                       result in rel7 (pji_chip_r14)
==========================  ==========================================================
timing, func and shift      setup +0.424 ns (slow), shift +1.506 ns, hold +0.118 ns
                            (fast), three corners
ports, clocks, crossings    pass; 1,068 crossings bounded within 8 ns
electrical                  pass, 19 of 19 items
equiv, rtl                  pass: the final netlist against the patched RTL
static IR drop              0.31% on VDD (limit 1.6% at full load)
power                       174.22 mW for the whole chip at full load (173.49 mW in
                            1.2), 86.60 mW of it in the pads
routing, antennas           pass, 6.67 m of signal wire on Metal2 to Metal5
DRC, LVS                    pass, no waiver; LVS 26 of 26 items
bench, coverage             12 of 12 runs, 98.5% of lines and 97.1% of branches
gatesim                     **fail**, 22 of 24 items: test=reset_sts12 from the
                            second random start, a fault of the bench's monitor
mutants                     **fail**, 25 of 30 over all modules (bar 85%); 16 of
                            20 in control logic (bar 70%) pass
record                      every figure within 2% of rec6's
==========================  ==========================================================

Release 1.4 is not signed off. Both failures lie in the testbench: the
gate-level run fails from a start that fails on the RTL too, where the
monitor's rule that four zero bytes mean a transmit restart misreads the zero
payload that a LOS from zeros passes to tx_data before LOS is declared, and
the new survivor is the restart inverted in the stopped flag that
ENGINE_STATUS shows, which no run read on a stopped engine. The test patch
after rel7 reads ENGINE_STATUS of every engine stopped at a STOP word
(in sign-off's bench check of it all 12 runs passed, and it failed on
engine 5 with that restart inverted, in runs outside the records). The monitor's fault is not mended and stays in as a listed
miss: a first mend, which held the zero-run rule through the LOS, made
reset_los miss the transmit gate's zeros and count one adjustment too many,
and was taken out. The whole sign-off of level pji_chip_r14 has not run on
the new patch.

Every own check passed on release 1.4's layout with its bad inputs: core_clk
skew 0.310 ns against 0.39 ns, full load 89.73 mW against 91.0 mW with idle
at 12.5% and STS-12 at 39.4% of it, 96.25% of the flip-flops behind a gate,
scan, BIST, four-state reset, SRAM enables, TopMetal2 spacing, the probes,
the latency (12 cycles, at most 14), the reset and rule runs, the rule
faults and the gating benches on three seeds. The hand-off views were built
from the layout and read back, and the integration notes' pad and port
timing tables equal those generated from it.

Open
----

Power stays within the specification's bars but above release 1.2's and
1.3's figures: full load 89.73 mW, idle 11.22 mW (12.5%) and STS-12
35.37 mW (39.4%), against 88.86, 10.98 and 34.53 mW in release 1.2, and the
rise was not diagnosed by register bank.

A reading of the generator found that at a transmit decrement from pointer
696 with b3_corrupt set, the B3 byte carried in H3 goes out without
B3_MASK; no run sends that case and it is not mended here. A reading of the
engines found that a run bit cleared again before the restart's first fetch
lets the next pass take the restart without a fetch, which the
specification does not state. The new checks cover STS-12 on receive alone,
j1_in_h3's transmit case depends on where the transmit pointer lies after
its placing NDF, and the pointer run now takes about 83 s in Verilator. The
README lists what else stays open.
