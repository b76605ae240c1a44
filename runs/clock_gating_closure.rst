STS-12 power and core_clk skew
==============================

Standard-cell power in STS-12 was 42.4% of full load on the layout of
13b9b66, against the specification's 40%. Two layouts were built to close it
and to meet the skew limit that the specification now derives. Both carry the
RTL of 6626445 (eight sequence engines and the new gates below) and the
trunk placement of the root gates. Run n8 built the clock trees for 0.2 ns of
skew, as before, and run sk (83c59b4) for 0.1 ns. Power comes from the
bench's three workloads on each final netlist with its SPEF, at the typical
corner over 250 us of each run (``make check-power`` and
``make power-report`` with ``NETLIST`` and ``SPEF`` of the layout and
``POWER_BUILD=build/power/n8``). The bench had eight engines there, before
the workload was set to give each of them six slots. Clock figures come from
``make check-clocks`` and a separate OpenSTA run on each final SPEF with
propagated clocks.

Where the power went
--------------------

The power report by clock net on the 13b9b66 layout showed that the trees
below the stopped lane 1 to 3 gates and the upper gates draw nothing in
STS-12. The trees that run in STS-12 are those of the free-running core_clk
net, clk_tx, clk_cnt, clk_rx and lane 0, and the registers behind them clock
on every edge whether their data change or not (about 5 uW each at
115 MHz). Three groups of registers ran although they are written rarely or
belong to lanes 1 to 3:

::

    u_core.u_cg_tx.u_cell     1187 flops 5.665 mW, tree 2.643 mW (STS-12)
      of them u_tx_toh pt_bank0/1/2  480 flops, written 20 bytes a frame
              u_tx_toh replace_bits  144 flops, loaded 45 times a frame
    u_core.u_cg_cnt.u_cell     743 flops 3.720 mW, tree 1.671 mW (STS-12)
      of them u_cnt g_lane[1..3].u_events  453 flops, idle in STS-12

The explanation given before, that the core_clk tree keeps toggling above
stopped gates, was not borne out: the free-running tree took 2.54 mW in every
run, idle included, and clocks 511 always-on registers.

Fix
---

Each pass-through bank and the replace bits got a clock gate opened only when
they are written, and the event buffer of each lane of the counter updater a
gate that closes in STS-12 once the lane has nothing pending or offered
(6626445; the unit test ``make test-counter-gating`` runs the counters
against a copy with the gates held open). The root gates were moved onto
core_clk trunks in the middle of the west and east channels with their
enable registers and their lane, upper and engine gates beside them
(f7939a3), as the plan places them.

==================  ================  ================  ===============
workload            13b9b66           n8                change
==================  ================  ================  ===============
full load           106.62 mW         102.07 mW         -4.55 mW
idle                11.29 mW (10.6%)  11.61 mW (11.4%)  +0.32 mW
STS-12              45.16 mW (42.4%)  36.99 mW (36.2%)  -8.17 mW
==================  ================  ================  ===============

By clock net in STS-12 (registers and tree, mW):

===============================  ==============  ==============
clock net                        13b9b66         n8
===============================  ==============  ==============
core_clk, free-running           2.628 + 2.574   2.572 + 2.870
u_cg_tx                          5.665 + 2.643   2.691 + 1.780
u_cg_cnt                         3.720 + 1.671   0.690 + 0.660
u_cg_rx                          1.832 + 1.104   1.836 + 0.992
u_cg_rx_lane[0]                  5.141 + 2.049   5.151 + 1.957
pass-through banks, replace      in u_cg_tx      0.005 + 0.001
counter events, lanes 0 to 3     in u_cg_cnt     0.006 + 0.000
===============================  ==============  ==============

The new gates saved about 2.4 mW of the pass-through banks in every run and
2.2 mW of counter events in STS-12. The trunk placement shortened the clk_tx
tree (129 cells against 221) but lengthened the free-running one (194 against
172), because the gates on the trunks are farther from the always-on
registers, so its own share of the saving is small. Every root-gate enable
still has room at the slow corner with propagated clocks: the least slack on
a GATE pin of run sk is 2.61 ns (u_cg_cnt), and on an enable register's D
pin 3.25 ns (en_cnt).

Skew
----

The specification derives a limit of 0.39 ns on core_clk register skew at the
slow corner from fast-corner hold between adjacent registers. On the layout
of 13b9b66 the report gives 0.302 ns (2.332 to 2.633 ns). The README's
earlier figure of 0.372 ns came from the report before it was extended and
could not be reproduced on the stored layout.

==========  ====================  ====================  ====================
run         slow corner           fast corner           tree cells
==========  ====================  ====================  ====================
13b9b66     0.302 (2.332-2.633)   not read              3,100
n8          0.441 (2.541-2.982)   0.183 (1.139-1.322)   3,084
sk          0.309 (2.769-3.078)   0.160 (1.253-1.413)   3,251
==========  ====================  ====================  ====================

With the gates on the trunks and a 0.2 ns bound the skew rose to 0.441 ns,
the engines' subtrees arriving last (up to 2.98 ns) and the free-running
registers spreading over 0.31 ns. A bound of 0.1 ns in the tree builder
brought it to 0.309 ns at the slow corner and 0.160 ns at the fast one, both
within the limit (0.39 and 0.176 ns), for 5% more tree cells and 0.23 ns more
insertion.

Flow figures
------------

===========  =============  ======  ======  =======  ========  ====
run          stage          WNS ns  TNS ns  Hold ns  overflow  DRC
===========  =============  ======  ======  =======  ========  ====
n8           clock tree     -0.24   -5.11   +0.10    n/a       n/a
n8           global route   -0.59   -30.73  +0.07    0         n/a
n8           ECO            -0.47   -22.36  +0.10    0         0
n8           final          +0.15   0       -0.09    0         0
sk           clock tree     -0.29   -11.94  +0.09    n/a       n/a
sk           global route   -0.38   -14.69  +0.10    0         n/a
sk           ECO            -0.39   -10.20  +0.10    0         0
sk           final          +0.00   0       +0.13    0         0
===========  =============  ======  ======  =======  ========  ====

The stage figures carry the flow's sign-off aim. On extracted wires without
it, run sk's worst setup slack is +1.00 ns at the slow corner.

Not checked here: power of run sk (its tree is 5% larger, so STS-12 power is
expected to rise by under 1 mW), and sign-off on either layout. Both come from
the release run.
