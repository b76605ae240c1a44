pji_chip release 1.0
====================

Release 1.0 is the full chip at commit 68d542f: the RTL with eight sequence
engines and re-acquire at LOS before the transmit clock stops, the layout
that ``make signoff`` builds from it on a clean checkout, and the hand-off
views that ``make handoff`` writes from that layout (GDS with pad ring, seal
ring and fill, LEF abstract, Liberty models at three corners, the
scan-inserted netlist, SPEF at three corners, and the SDC of func and shift).
Later commits change documents, the layout pictures and the pending list
only.

Sign-off
--------

The release run rel3, ``make signoff SIGNOFF_ARGS=--release`` on a clean
checkout of 68d542f with an empty build folder, ended SIGNOFF PASS with the
release bars: 30 checks passed, and frozen, rebuilt, levels and faults had
nothing to judge. Its figures agreed within 2% with the record that the
recording run rec2 wrote on the same layout (``runs/signoff.csv``).
Sign-off passed, but one of the project's own checks missed (core_clk
skew, below), so release 1.0 is not signed off. A design is signed off only
when one ``make signoff`` run gives SIGNOFF PASS at every level and every own
check passes. The skew is closed by an ECO in release 1.1
(``doc/release-1.1.rst``). The runs are described in the run records
(sign-off runs).

==========================  ==========================================================
check                       result in rel3
==========================  ==========================================================
timing, func and shift       setup +0.833 ns (slow), hold +0.123 ns (fast), three corners
ports, clocks, crossings     pass; 1,068 crossings bounded within 8 ns
electrical                   pass, pads at 10 pF within their tables
static IR drop               0.35% on VDD, 0.29% on VSS (limit 1.6% at full load)
routing, antennas            pass, Metal1 to Metal5 for signals
DRC                          pass, main rules and density (extra rules not run)
LVS                          pass, 26 of 26 items
equivalence                  pass, final netlist against the RTL
testbench, gate level        8 of 8 runs on the RTL, 16 of 16 on the final netlist
coverage, mutants            98.3% of lines, 97.1% of branches; 27 of 30 and 18 of 20
size, die area               78,146 cells synthesized; 7,554,708 um2
==========================  ==========================================================

The project's own checks on the final layout
--------------------------------------------

rel3 ran ``make final-checks`` after sign-off, each check with the bad inputs
it must fail, and ``make handoff``. One own check missed: the core_clk
register skew was 0.405 ns against the limit of 0.39 ns that the
specification derives from fast-corner hold. The registers right under
u_cg_tx arrive up to 3.077 ns, 0.1 ns after every other subtree. Sign-off's
hold passes at every corner with +0.123 ns, so the miss takes margin from
the derived budget and not from a timed path. It stands in
``signoff/pending`` under check-clocks, written after rel3, whose pending
step therefore failed (exit 2). With the row, ``scripts/pending_rows.py``
passes on rel3's results, and a second sign-off run with the release bars in
rel3's folder ended SIGNOFF PASS. Every other own check and every bad input
passed.

=================================  ==========================================================
check                              result in rel3
=================================  ==========================================================
standard-cell power                idle 11.4%, STS-12 36.1% of full load (107.1 mW)
flops behind clock gates           95.39% (14,565 of 15,269)
SRAM enables                       none at idle but the counter store's SPI reads; lanes 1 to 3 off in STS-12
scan shift                         eight chains from a random start, 574 to 2,440 stages
memory BIST                        eight macros pass in 51.9 us, from a random start
four-state reset                   no control output unknown, random and all-zero receive bus
core_clk skew                      missed: 0.405 ns at the slow corner, limit 0.39 ns (pending)
TopMetal2 spacing                  no violation
floorplan and scan targets         pass; starting utilization 51.1%
probes (RTL)                       lane clocks still in STS-12, soft-reset hold, replace-bit clear, saturation
hand-off views                     six views built and read back; ten bad inputs fail
=================================  ==========================================================

Changes since the first sign-off
--------------------------------

- Eight sequence engines, by the specification's sizing rule, with the
  workload putting six slots on each engine.
- Clock gates on the pass-through banks, the replace bits and each lane's
  counter events; the root clock gates on the core_clk trunks with their
  enables beside them. STS-12 power fell from 42.4% to about 36% of full load.
- The clock tree built for 0.1 ns of skew, which keeps core_clk within the
  limit of 0.39 ns that the specification derives from fast-corner hold.
- The receive FIFO writes its first word after a receive reset only once the
  upper bytes have been captured; before, that word carried stale bytes.
- New tests: LOF clearing, counter saturation, B3_MASK turned off in traffic,
  lane clocks still in STS-12, soft-reset hold length; netlist runs from a
  random start; the four-state check reads every status register.
- ``make handoff`` and the integration notes; own-check misses must stand in
  ``signoff/pending``.
- At LOS the transmit gate passes one more edge, on which the slots enter
  re-acquire and drop a pending command, so SLOT_TX shows re-acquire during
  LOS, as the specification's re-acquire rules ask. A new SLOT_TX check in
  test=los found it.
- New checks for four of the five control mutants that survived the first
  release run, and the fifth argued in the design review.

Open
----

These items stay open in 1.0, each with its figure and cause:

- core_clk skew: 0.405 ns against 0.39 ns, because two leaf buffers under
  u_cg_tx, which clock the 16 image_q registers of tx_toh, arrive 0.09 ns
  after every other register in this layout; the tree was not rebalanced
  after the re-acquire change.
- Size: 78,146 cells synthesized and 99,742 placed standard cells against
  the estimate of about 32,000, because the lanes' per-slot state and the
  overhead units hold most of the logic; sign-off's size limit passes.
- Die aspect: 2.17 to 1 against about four, because the pad rows fix the
  height and the 703 um counter store the least core width (at most 2.79).
- Five mutant survivors in sign-off's count, three over all modules and two
  in control logic, none of which a port shows. Three are caught by the
  probes outside sign-off, and two can change nothing in function.
- The probes' netlist runs are not in the final checks (simulation pace).
- The hand-off Liberty models carry no OCV derate, give IOVDD the core
  voltage and leave out the two exceptions on spi_miso.
- The testbench reads SLOT_TX during LOS only in STS-48 without groups and
  for a LOS from line pauses.
