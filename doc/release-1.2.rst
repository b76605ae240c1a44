pji_chip release 1.2
====================

Release 1.2 cuts the full-load power of the standard cells by 17%, from
107.06 mW in release 1.1 to 88.86 mW, with clock gates on register banks
that are written rarely, in a layout rebuilt from synthesis on the floorplan,
outline and macro placement of 1.0. Idle falls to 10.98 mW and STS-12 to
34.53 mW, 12.4% and 38.9% of the new full load. Every other target of the
specification is held.

Release 1.1 stays buildable from its release commit b036980: its clock ECO
(``eco/clock_balance.tcl``) and its sign-off level pji_chip_eco1 act on 1.0's
routed database, whose cell names the ECO asserts, so they were left out of
main when the layout was rebuilt. From 1.2 on, ``make signoff`` builds and
signs off pji_chip alone.

What changed
------------

A fourth level of clock gates stands below the lane and unit gates, through
the clock_gate wrapper, and the specification's gating table and clocking
section describe each gate (specification, clock gating and power):

=========================  =====  =========================================
gate                       count  registers behind it
=========================  =====  =========================================
g_slot[k].u_cg_slot        48     the state of slot k in each lane's
                                  pointer generator, 59 flip-flops
u_cg_b2_last, _upper       2      rx_toh's B2 of the last frame, 96 and 288
u_cg_b2_hold, _upper       2      tx_toh's B2 held for insertion, 96 and 288
g_group[g].u_cg_store(_u)  8      receive FIFO entries 4g to 4g+3, 32 and 96
=========================  =====  =========================================

Each enable is the OR of the load conditions of the registers behind the gate,
decoded in the write cycle, so the gates change no behaviour. The banks were
chosen from a diagnosis of 1.1's layout, bank by bank, with each bank's write
rate in the workload (``runs/power_recovery.rst``). The pointer interpreter,
the B3 check and the other candidates stay on their lane gates, because a
larger saving at full load would push idle above 15% or STS-12 above 40% of
it. The changed sections had a design review against the requirements, with
twelve findings, each with its fix and the bench that covers it
(``doc/design_review.rst``, fourth gating level).

The flow takes the changes that 1.0 and 1.1 wrote down for a later release:

- Clock trees are built from sg13g2_buf_4 and larger only, with the skew
  bound at 0.1 ns and the slew at register pins aimed at 0.1 ns, and the
  clock stage checks the tree's cells and its core_clk skew on global routes.
  The own check of the final layout (``make check-clocks``) remains the
  judge, since global routes read a looser tree at 0.348 ns that came out at
  0.547 ns once routed.
- The ECO stage's first report and the final stage read slack after their
  extraction is loaded.
- The router's timing aim no longer lengthens the SRAMs' clock-to-output:
  the replace memory read 7.77 ns there against sign-off's 6.76 ns, from the
  same Liberty arc.

Other changes: ``make check-power`` fails above 91.0 mW at full load and
above 1.1's idle and STS-12 figures, the unit benches of the new gates run in
``make checks``, ``make power-banks`` tables flop power by register bank,
``make gate-paths`` reports the enable paths, and the receive FIFO crossing of
the sign-off settings names the storage by its groups.

Sign-off
--------

The recording run rec4 renewed ``runs/signoff.csv`` on the layout of 010668d
with the eight checks that give the recorded figures. The release run rel5
was ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of 4442919
with an empty build folder. Its flow rebuilt rec4's final DEF byte for byte,
and it ended with exit 0 after 80 minutes:

::

    PASS  lvs          26 of 26 items passed, 4215 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pji_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    sign-off exit 0, own checks exit 0, hand-off exit 0

==========================  ==========================================================
check                       result in rel5
==========================  ==========================================================
timing, func and shift      setup +0.551 ns (slow), shift +1.897 ns, hold +0.090 ns
                            (fast), three corners
ports, clocks, crossings    pass; 1,068 crossings bounded within 8 ns
electrical                  pass, pads at 10 pF within their tables
static IR drop              0.30% on VDD, 0.26% on VSS (limit 1.6% at full load)
power                       173.49 mW for the whole chip at full load (190.63 mW in
                            1.1), 86.60 mW of it in the pads
routing, antennas           pass, 6.82 m of signal wire on Metal2 to Metal5
DRC, LVS                    pass, no waiver; LVS 26 of 26 items
bench, gatesim, coverage    8 of 8 runs, 16 of 16 netlist runs, 98.3% of lines and
                            96.7% of branches
mutants                     26 of 30 and 18 of 20 caught (limits 85% and 70%)
record                      every figure within 2% of rec4
==========================  ==========================================================

The own checks all passed on the final layout with no row in
``signoff/pending``: core_clk skew 0.344 ns against 0.39 ns, full load
88.86 mW against 91.0 mW, idle 12.4% and STS-12 38.9% of it, 96.23% of the
flip-flops behind a gate, scan, BIST, four-state reset with 97 clock gates,
SRAM enables, TopMetal2 spacing and the probes, each with its bad inputs.
The hand-off views were built from the final layout and read back, and their
twelve bad inputs failed the read-back. The locked testbench is unchanged and
passes on the new RTL, so ``tb/pending`` was not needed.

Open
----

The README lists what stays open. New in 1.2 are a mutant survivor of the
B2 gate (caught by the overhead gating bench, outside sign-off), the slow
hand-off model's core_clk minimum period of 9.10 ns, whose paths were not
traced while sign-off's slack passes, the clock stage's skew check on global
routes, which can read a tree 0.2 ns better than it routes, a power margin of
2.1 mW at full load, the gating benches' offset helper, and the design
review's finding on toggle crossings of a path reset alone.
