pji_chip release 1.3
====================

Release 1.3 fixes three reset and restart faults of release 1.2 by a
functional ECO on 1.2's routed database. A receive reset alone in the cycle
of a slot's transmit issue let the slot report an underflow, count an
adjustment that went out as path AIS and show SLOT_TX.fill above 40. A
transmit reset or transmit lane restart alone dropped a received word at the
pointer interpreter, so B3 errors were counted on a clean line. A transmit
restart sent the pass-through bytes of a frame received before the stop. A
review of the change found four more faults in the same cycles, and the ECO
fixes them too. The hand-off models now follow the constraints.

``rtl/`` and ``tb/`` stay as release 1.2 left them, so that ``make`` rebuilds
1.2's layout byte for byte. The RTL and testbench changes are patches in
``eco/`` that make applies to a copy, and the ECO is signed off as level
pji_chip_eco2 beside level pji_chip.

What changed
------------

The specification states the fixed behaviour first (specification, Resets):
which lane restart reaches which unit, what a slot does between a receive
reset and its re-acquire, the pass-through banks at a transmit restart, and
what each reset clears in SLOT_TX, STICKY and the counters and which events
in flight it loses. The interface document's reset table says the same for
each register.

=====================================  =========================================
change (``eco/rtl.patch``)             fault
=====================================  =========================================
a slot issued while its write side     underflow, counted adjustment sent as
discards is taken as waiting           AIS, SLOT_TX.fill above 40
the generator's first-stage issue is   adjustment decided from an issue of the
not acted on at a restart edge         stopped transmit clock
an adjustment counts only if its slot  adjustment counted in the discard cycle
still runs at the next edge
SLOT_TX.fill loads from running        fill above 40 during OOF
issues only
the interpreter and the B3 check take  received word dropped at a transmit
the receive restart alone              restart, B3 errors on a clean line
the B3 check starts again at a         partial SPE compared after a receive
receive restart                        restart
tx_toh clears the pass-through bank's  old pass-through bytes after a transmit
validity at a restart                  restart
=====================================  =========================================

Four reset and restart runs were written from the specification before the
patch (``eco/tb.patch``, ``eco/runs.txt``): receive resets at their minimum
length swept over the H1 issues of row 3 in STS-48 with groups and in
STS-12, transmit resets whose restart meets the received pointer bytes,
receive resets on rx_toh's frame end and start, both resets together, and
LOS from a line pause, from zero data and from a stopped rx_clk with a
command pending and the transmit restart after each, each with an SPI access
stepping across the release. ``make test-reset-base`` runs them on 1.2's RTL,
where each of the three faults shows with its line, and ``make test-reset``
on the patched RTL, where all four pass. The eight runs of 1.2 are unchanged.

The ECO (``mk/eco2.mk``, ``runs/eco2.rst``) synthesizes the patched RTL with
the release's script, finds the netlist edit that makes 1.2's routed
netlist equal to it (2,375 cells added, 878 removed, 1,054 pins moved),
places the new cells next to their nets with every start cell locked,
repairs the edit's own timing with every start cell held, routes the touched
nets incrementally, and writes the fillers, the hand-over files and the GDS.
The equivalence checker proves the edited netlist equal to the resynthesis
register by register, and the resynthesis equal to the patched RTL.

The hand-off models take each clock's minimum period at the constraints'
0.5 ns clock edge (slow core_clk 8.16 ns against its 8.695 ns period, where
the writer had taken the pad's 2.33 ns edge and given 9.10 ns), the
read-back compares every period and port arc with what the constraints
time, and the hand-off SPEF holds every net of the hand-off netlist.

The gating benches draw within the legal ranges, the lane bench overflows
every store on purpose and follows each slot's bytes through re-acquire, and
``make test-gating-seeds`` runs each gating bench on three seeds.

Sign-off
--------

The recording run rec5 signed off level pji_chip_eco2 on the ECO's layout
of 9636fb2 and wrote its rows of ``runs/signoff.csv``; pji_chip's rows stay as
rec4 wrote them. The release run rel6 was ``make signoff
SIGNOFF_ARGS=--release`` on a clean checkout of b1deffe with an empty build
folder. It rebuilt release 1.2's final DEF byte for byte (sha256
1193640063f0d236abd9a438f73c0ddc85d592f71b6100e8e181ae3041b4a09c), signed
off pji_chip, built the ECO on that database and signed off pji_chip_eco2,
ran the own checks on the ECO's layout and built the hand-off from it, and
ended with exit 0 after 197 minutes. Its ECO rebuilt rec5's final DEF byte
for byte:

::

    1193640063f0d236abd9a438f73c0ddc85d592f71b6100e8e181ae3041b4a09c  build/flow/final/pji_chip.def
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pji_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    eco2-timing: pass
    PASS  frozen       11 of 11 items passed, 531 s
    PASS  lvs          26 of 26 items passed, 4505 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pji_chip_eco2: 31 passed; not applicable: rebuilt, levels, faults
    pending  check-power: idle 10.989 mW and STS-12 34.800 mW on the ECO's layout, ...

==========================  ==========================================================
check                       result in rel6 (pji_chip_eco2)
==========================  ==========================================================
timing, func and shift      setup +0.454 ns (slow), shift +1.856 ns, hold +0.094 ns
                            (fast), three corners
ports, clocks, crossings    pass; 1,068 crossings bounded within 8 ns
electrical                  pass, pads at 10 pF within their tables
frozen, goals               pass: 3,078 cells added, 878 removed, none resized or
                            moved, 9,158 nets rerouted
equiv, rtl                  pass: the ECO's netlist against the patched RTL's
                            resynthesis and the patched RTL
static IR drop              0.30% on VDD (limit 1.6% at full load)
power                       174.04 mW for the whole chip at full load (173.49 mW in
                            1.2), 86.60 mW of it in the pads
routing, antennas           pass, 7.12 m of signal wire on Metal2 to Metal5
DRC, LVS                    pass, no waiver; LVS 26 of 26 items
bench, gatesim, coverage    12 of 12 runs, 24 of 24 netlist runs, 98.4% of lines and
                            96.8% of branches
mutants                     26 of 30 and 16 of 20 caught (limits 85% and 70%)
record                      every figure equal to rec5's
==========================  ==========================================================

The own checks passed on the ECO's layout but for the power figures below:
core_clk skew 0.346 ns against 0.39 ns, full load 89.48 mW against 91.0 mW
with idle at 12.3% and STS-12 at 38.9% of it, 96.23% of the flip-flops
behind a gate, scan, BIST, four-state reset, SRAM enables, TopMetal2
spacing, the probes, the latency (12 cycles, at most 14), the reset runs and
the gating benches on three seeds, each with its bad inputs. The hand-off
views were built from the ECO's layout and read back, and their bad inputs
failed the read-back.

Open
----

Idle and STS-12 power on the ECO's layout, 10.989 mW and 34.800 mW, are
above release 1.2's 10.98 and 34.53 mW, which the ECO may not exceed. Full
load (89.48 mW) and both shares (12.3% and 38.9%) meet the specification.
The edit's cells, the loads that they add to unchanged logic and clock trunk
wires that the router moved add 0.27 mW at STS-12, three layouts missed by
0.26 to 0.27 mW, and the patch's cells and loads alone exceed the bar, so
only a power recovery in unchanged logic could meet it. The row stands in
``signoff/pending``, and release 1.3 is not signed off on this target
(``runs/eco2.rst``, power against release 1.2).

The README lists what else stays open. New in 1.3 are the reset runs' length,
which keeps the ECO level's mutants out of CI, two mutant survivors (one
that can change nothing visible, and lane 3's read_hold of slot 0, which
shows only in a narrow window that no run aims at), the reset_rx run's read of the fills before the reset, which is timed too
early and fails on correct RTL at some frame offsets and rates, sign-off's setup slack at 0.454 ns (0.551 ns
on 1.2's layout), and the design review's two risks of the reset change
(clear-pin timing and the STICKY pulses).
