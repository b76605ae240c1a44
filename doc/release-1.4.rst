pji_chip release 1.4
====================

Release 1.4 mends six faults of release 1.3's RTL and lays the chip out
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
B3 check and the transmit side find that SPE's B3 byte. At a transmit
decrement from pointer 696 the byte in H3 is the SPE's B3 byte, and it now
leaves XORed with the slot's B3 offset like a B3 byte in a payload position;
release 1.3 sent it as received while the offset moved on, so a downstream
check missed B3_MASK in two SPEs or saw it where b3_corrupt was clear.
ENGINE_STATUS shows a restart that waits for its first fetch (pc at start,
frames_left 0, not stopped), a restart that the engines' pass takes with run
cleared leaves the engine at its start with its state cleared, where release
1.3 showed the old program again, and SEQ_TABLE reads bit 28, which is
reserved, as 0.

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
(specification, Pointer interpretation). The specification and the interface
state the J1 carried in H3 on receive and transmit, ENGINE_STATUS during a
pending restart, and the reserved bit. Their text on the B3 byte and its
offset (specification, Transmit overhead) and on a restart and a cleared run
(interface, Sequence table) already held for the last two mends, and the
RTL now follows it.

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
ptr_gen: the B3 offset XORed into a B3      the B3 byte in H3 at a decrement from
byte sent in H3                             696 left without the offset
seq_engine: ENGINE_STATUS from the          pc and frames_left of the stopped
pending restart                             program until the first fetch
seq_step: a restart taken with run 0 sets   a restart passed with run 0 left the
pc to start and clears the loop, frame      old program's pc, stopped flag and
count and stopped flag                      frames_left
reg_bank: SEQ_TABLE bit 28 reads 0          bit 28 read back as written
==========================================  =========================================

The testbench patch adds five checks and a part of a sixth, each seen to fail
on the RTL before its mend and on release 1.2's: ``j1_in_h3``,
``interp_justify`` and ``b3_in_h3`` in the pointer run, and
``engine_restart`` and ``seq_reserved`` in the spi run. They stand inside
existing runs because sign-off takes twelve bench runs at most.
interp_justify sends justifications with one or two bits of the other kind
inverted as well (among them three I bits and one D bit) and new pointers
such as 21 after 63 that look like an increment in their first frame and
fall within its wait in the next three, on single slots and STS-3c groups in
STS-48 and, read from the received pointers and counters alone, in STS-12.
j1_in_h3 takes slots and a group to pointer 0 and decrements them (against
decrements from 5 and increments from 0), checks the B3 counters and the
payload, and then makes a transmit decrement from 0 on a slot and a group and
checks B3_MASK on every SPE's B3. b3_in_h3 places a slot and a group at
transmit pointer 696 in STS-48 and in STS-12 and sends one decrement with
b3_corrupt set throughout or cleared before it, and the monitor's B3 check of
the transmitted line must see B3_MASK in every SPE while b3_corrupt is set and
nothing once it is cleared. engine_restart reads ENGINE_STATUS of engines
restarted in mid-frame, of every engine stopped at a STOP word, and of every
engine whose run is set and cleared again before its pass, at once and two
frames later. The line source marks the J1 in H3 and can start slots at
chosen pointers, and the monitor marks the J1 in a transmitted H3 of a
decrement from 0. The reference model follows the same rule
(``model/pointer.py``, 68 tests). ``make test-rule-cases`` puts each of the
old lines back alone (``tests/cases/fault_*.sed``) and shows that a check
fails on each.

Four faults of the bench were mended on the way: the pointer run's invalid
word no longer reads as a justification under the new rule, reset_tx moves
its transmit resets four frames apart so that no restart falls inside the
wait, reset_rx reads the fills 2 us after the H1 before the aimed one (its
earlier read failed on correct RTL at a 31 us frame offset and -250 ppm, as
release 1.3's notes say), and the line monitor no longer takes a short run of
zero bytes for a transmit restart. Zero bytes on the scrambled line are
traffic wherever received zeros leave at the positions they came in at, as
in the LOS from zeros of test=reset_sts12. The monitor holds a zero run, takes
it for a restart only where it covers A1 and A2 or ends in a train of A1
words, and otherwise checks it as traffic.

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

The first layout of release 1.4 (rec6, rel7) was built before the last two
mends and is replaced. The recording run rec7 wrote level pji_chip_r14's rows
of ``runs/signoff.csv`` from the checks that give the recorded figures, on a
clean checkout of 5a65639 whose ``make r14`` rebuilt the working build's final
DEF byte for byte (sha256 3f7c902328b5...). The release run rel8 was ``make
signoff SIGNOFF_ARGS=--release`` on a clean checkout of 57e21f2 with an empty
build folder and an empty HOME. It rebuilt release 1.2's final DEF byte for
byte (1193640063f0...), built release 1.4's layout to the same DEF as rec7's,
ran the whole sign-off of pji_chip_r14, the own checks on that layout and the
hand-off from it. That checkout's ``make signoff`` ran the two levels'
sign-off side by side. Their processes held 14.2 and 12.0 GB, so pji_chip's
run was stopped before the machine ran out of memory, and it was started
again in the same checkout and build folder with the release bars until a
start ran to its end. ``make signoff``
now runs the levels one after the other::

    SIGNOFF PASS pji_chip_r14: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed, 4700 s
    PASS  gatesim      24 of 24 items passed, 3167 s
    SIGNOFF PASS pji_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    pji_chip_r14 sign-off exit 0, own checks exit 0, hand-off exit 2

==========================  ==========================================================
check                       result in rel8 (pji_chip_r14)
==========================  ==========================================================
timing, func and shift      setup +0.383 ns (slow), shift +1.649 ns, hold +0.113 ns
                            (fast), three corners
ports, clocks, crossings    pass; 1,068 crossings bounded within 8 ns
electrical                  pass, 19 of 19 items
equiv, rtl                  pass: the final netlist against the patched RTL
static IR drop              0.32% on VDD (limit 1.6% at full load)
power                       174.87 mW for the whole chip at full load (173.49 mW in
                            1.2), 86.61 mW of it in the pads
routing, antennas           pass, 6.86 m of signal wire on Metal2 to Metal5
DRC, LVS                    pass, no waiver; LVS 26 of 26 items
bench, coverage             12 of 12 runs, 98.5% of lines and 97.1% of branches
gatesim                     pass, 24 of 24 items
mutants                     pass, 26 of 30 over all modules (86.7%, bar 85%) and 17
                            of 20 in control logic (85%, bar 70%)
record                      every figure within 2% of rec7's
==========================  ==========================================================

Every own check passed on release 1.4's layout with its bad inputs: core_clk
skew 0.352 ns against 0.39 ns, full load 90.45 mW against 91.0 mW with idle
at 12.2% and STS-12 at 39.9% of it, 96.25% of the flip-flops behind a gate,
scan, BIST, four-state reset, SRAM enables, TopMetal2 spacing, the probes,
the latency (12 cycles, at most 14), the reset and rule runs, the rule
faults and the gating benches on three seeds. The hand-off views were built
from the layout and read back, and the pad table of the integration notes
equals the one generated from it. The hand-off ended with exit 2 because the
notes' port timing table was still that of the first layout (slow core_clk
minimum period 8.27 ns against 8.31 ns now). The table was written again from
rel8's models (``make port-timing``), after which ``make handoff-check-docs``
and ``handoff-cases`` on rel8's views passed.

The test patch after rel8 adds one check: reset_tx and the receive reset
sweep fail when an NDF after a reset does not point at the J1 that was read
first. It fails on lane 3's slot 0 read address not held while the slot is
held, a mutant that survived in rel8, and sign-off's bench check, ``make
test-reset`` and ``test-rule-cases`` pass on it; the mutants check has not
run on it, and it changes no file of the layout.

Open
----

Power stays within the specification's bars but above release 1.2's and
1.3's figures: full load 90.45 mW, idle 11.08 mW (12.2%) and STS-12
36.08 mW (39.9%), against 88.86, 10.98 and 34.53 mW in release 1.2, and the
rise was not diagnosed by register bank. Full load is 0.55 mW and STS-12 0.1
points under its bar.

The new checks cover STS-12 on receive alone in interp_justify, j1_in_h3's
transmit case depends on where the transmit pointer lies after its placing
NDF, and the pointer run now takes about 50 s in Verilator. The monitor's
rule for zero runs that no run announces has not been seen to fail on a bad
input. The README lists what else stays open.
