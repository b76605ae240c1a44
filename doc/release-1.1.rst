pji_chip release 1.1
====================

Release 1.1 is release 1.0 with one clock ECO on its routed database, which
brings the core_clk register skew within the specification's limit, and
hand-off Liberty models that give the pad supplies their own voltage. The
RTL, constraints and flow scripts are those of 1.0, so ``make`` still builds
1.0's database, and ``eco/clock_balance.tcl`` (``make eco1``) turns it into
the layout of 1.1. ``make signoff`` builds both, signs off both levels
(pji_chip for 1.0's layout and pji_chip_eco1 for the ECO's), runs the
project's own checks on the ECO's layout and writes the hand-off views from
it.

What the ECO changed
--------------------

In 1.0 the 16 image_q registers of u_tx_toh, which stand beside the replace
SRAM 1.3 mm south of their clock gate u_cg_tx, were clocked 0.09 ns after
every other register, through two sg13g2_buf_2 stages on long wires, and
the core_clk register skew was 0.405 ns against 0.39 ns. The ECO moves the
inputs of their three leaf buffers onto the net of the first of those
buffers and removes the two stages after it. The diagnosis and the trials are
in the run record (``runs/clock_eco.rst``).

Sign-off's frozen check compares the ECO's DEF with 1.0's final DEF:

=====================  ======  ==============================================
figure                 value   cells or nets
=====================  ======  ==============================================
cells_added            0       (ten fillers in the cleared sites, not counted)
cells_removed          2       clkbuf_11_0_0__3805_, clkbuf_12_0__f__3805_
cells_resized          0
cells_moved            0
nets_rerouted          3       clknet_10_0_0__3805_, and the two removed nets
=====================  ======  ==============================================

Ports, logic (up to buffers), pins, pin order, the outline and the placement
of every other cell are unchanged, and no other net has new wiring.

Other changes
-------------

- The hand-off Liberty models give IOVDD and IOVSS the values of each
  corner's pad Liberty (3.0, 3.3 and 3.6 V) instead of the core voltage, and
  the read-back fails on a supply at another voltage or missing from the
  voltage map (two new bad inputs).
- The sign-off settings shared by both levels stand in
  ``signoff/pji_chip.common.toml``, and ``signoff/pji_chip_eco1.toml`` adds
  the ECO's files, its frozen table and the bounds of the edit.
- ``make signoff`` runs the two levels one after the other, since two
  sign-off runs side by side need more memory than the machine has.
- The release notes of 1.0 no longer call 1.0 signed off, and give
  sign-off's shift-mode setup figures (+2.191 and +5.413 ns), which count
  the output path to spi_miso.

Sign-off
--------

The release run rel4 was ``make signoff SIGNOFF_ARGS=--release`` on a clean
checkout of b036980 with an empty build folder. Its flow rebuilt 1.0's final
DEF byte for byte equal to rel3's, and its ECO stage wrote the DEF that the
run record describes. Both levels ended SIGNOFF PASS with the release bars,
one after the other:

::

    SIGNOFF PASS pji_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pji_chip_eco1: 31 passed; not applicable: rebuilt, levels, faults

==========================  ==========================================================
check at pji_chip_eco1      result in rel4
==========================  ==========================================================
frozen                       ports, logic, pins, pin order, outline and placement kept
                             but for the two listed buffers
goals                        die area 7,554,708 um2 and the five bounds of the edit
timing, func and shift       setup +0.833 ns (slow), hold +0.091 ns (fast), three corners
ports, clocks, crossings     pass; 1,068 crossings bounded within 8 ns
electrical                   pass, pads at 10 pF within their tables
static IR drop               0.35% on VDD, 0.29% on VSS (limit 1.6% at full load)
routing, antennas            pass, Metal1 to Metal5 for signals
DRC                          pass, main rules and density (extra rules not run)
LVS                          pass, 26 of 26 items
equivalence                  pass, final netlist against the RTL
testbench, gate level        8 of 8 runs on the RTL, 16 of 16 on the netlists
coverage, mutants            98.3% of lines, 97.1% of branches; 27 of 30 and 18 of 20
record                       16 figures within 2% of rec3
==========================  ==========================================================

The project's own checks ran on the ECO's netlist, DEF, SPEF and GDS, each
with the bad inputs it must fail, and all passed:

=================================  ==========================================================
check                              result in rel4
=================================  ==========================================================
core_clk skew                      0.308 ns at the slow corner, limit 0.39 ns (0.405 ns in 1.0)
standard-cell power                idle 11.4%, STS-12 36.0% of full load (107.06 mW)
flops behind clock gates           95.39% (14,565 of 15,269)
SRAM enables                       none at idle but the counter store's SPI reads; lanes 1 to 3 off in STS-12
scan shift                         eight chains from a random start, 60 to 2,440 stages
memory BIST                        eight macros pass in 51.9 us, from a random start
four-state reset                   no control output unknown, random and all-zero receive bus
TopMetal2 spacing                  no violation
floorplan and scan targets         pass; starting utilization 51.1%
probes (RTL)                       lane clocks still in STS-12, soft-reset hold, replace-bit clear, saturation
hand-off views                     six views built from the ECO's layout and read back; twelve bad inputs fail
=================================  ==========================================================

``signoff/pending`` holds no row. ``make signoff`` ended with exit 0 after 133 minutes, with the hand-off views
built from the ECO's layout, read back, and its twelve bad inputs failing
the read-back.

What is signed off
------------------

Release 1.1 is signed off: one ``make signoff`` run from a clean checkout
gave SIGNOFF PASS at both levels and every own check passed, with nothing
pending. The released layout and hand-off views are the ECO's. Release 1.0,
whose skew check missed, stays not signed off; its layout is the ECO's start
and is signed off only as that level's sign-off of it (pji_chip above).

Open
----

These items stay open in 1.1, each with its figure and cause:

- Size: 78,146 cells synthesized and 99,740 standard cells in the ECO's
  layout against the estimate of about 32,000, because the lanes' per-slot
  state and the overhead units hold most of the logic; sign-off's size
  limit passes.
- Die aspect: 2.17 to 1 against about four, because the pad rows fix the
  height and the 703 um counter store the least core width (at most 2.79).
- Five mutant survivors in sign-off's count, three over all modules and two
  in control logic, none of which a port shows. Three are caught by the
  probes outside sign-off, and two can change nothing in function.
- The probes' netlist runs are not in the final checks (simulation pace).
- The hand-off Liberty models carry no OCV derate and leave out the two
  exceptions on spi_miso, and the hand-off SPEF leaves out the 75 nets from
  the ports to their pad cells.
- The flow's tree builder can leave weak buffer stages on long clock wires,
  as it did in 1.0. The flow change that would keep it from coming back
  (trees from sg13g2_buf_4 and larger only, and the skew check on the flow's
  own extraction) is written down in the run record and not applied, since
  1.0's scripts stay as they are.
- The ECO clocks the image_q registers 0.19 ns earlier at the slow corner,
  so the scan link from image_q[6] to spi_rdata_q[6] now sets the worst hold
  slack, +0.091 ns at the fast corner (+0.163 ns in 1.0).
- The testbench reads SLOT_TX during LOS only in STS-48 without groups and
  for a LOS from line pauses.
