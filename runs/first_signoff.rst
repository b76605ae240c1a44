First whole sign-off
====================

The first complete layout (commit cb33b39: clock trees, shift-mode repair,
routing, repair on extracted wires, fillers, GDS with seal ring and fill) went
through ``signoff run signoff/pji_chip.toml`` on a clean checkout, with the
build folder of that commit. The run was stopped after 47 minutes while the
layout extraction for ``lvs`` was still going, because its faults were known
by then and a new layout was waiting, so ``lvs`` and the goals were not
reached.

========================  =========  ===========================================
Check                     Verdict    Figure or cause
========================  =========  ===========================================
design, size, structure   pass
bench, coverage           pass       8 runs, 90% lines and branches met
placement, macros, grid   pass
antenna, parasitics, ir   pass
slack                     pass       setup +0.80 ns, hold +0.11 ns, both modes
                                     and all three corners
electrical, corners       pass
clocks, sdc, exceptions   pass
power                     pass       workload activity on the final netlist
constrained               fail       scan inputs cut from the chains' SCD pins
                                     left the rx_clk to core_clk crossing
                                     without a bound
crossings                 fail       the same cut made ``rx_data[4k]`` read as
                                     asynchronous
equiv, rtl                fail       ``tx_clk`` differed from the RTL
gatesim                   fail       test=sts12 and test=resets on the netlist
routing                   fail       75 signal ports on TopMetal2
drc                       fail       off-grid metal fill, one TopMetal2 fill
                                     spacing, four 800 um windows of Metal2 and
                                     Metal4 under 25%
mutants                   open       24 of 30 (listed)
lvs                       not run    stopped during extraction
========================  =========  ===========================================

Causes and fixes:

- The forwarded ``tx_clk`` was tapped from the leaf of the transmit output
  registers, which sits behind a lane clock gate. The gate stops in STS-12,
  so ``tx_clk`` stopped with it: the netlist's ``tx_clk`` differed from the
  RTL, and both netlist runs that switch to STS-12 waited for a transmit frame
  that never came. The tap is now taken from the free-running part of the
  ``tx_ref_clk`` tree.
- Scan inputs share the receive pads. The shift mode needs about 2 ns of hold
  padding on them, since the tester changes them 1.0 ns after the clock at the
  pin and the core tree is 2.5 to 3 ns deep. In function the same path is an
  ``rx_clk`` to ``core_clk`` crossing bounded at 8 ns from an input delay of
  5.1 ns, and the padding made it 1.58 ns late. Cutting the path instead
  broke the crossing checks. The core chains now enter through a register on
  the falling edge of ``core_clk`` (``rtl/scan_retime.v``), which takes the
  hold check half a period away and holds its output at 0 outside test mode.
- ``place_bondpad`` puts each port's pin on the bond pad's TopMetal2, and
  sign-off holds every signal net, ports included, to Metal5. Signal ports are
  now drawn on the bond pads' Metal5, which the bond pad joins to its other
  layers.
- The GDS came from an earlier version of the fill, which placed metal fill
  off the 5 nm grid. The local windows are a separate fault: the dense
  centre leaves too little room for the fill pitch.

The main deck ran without its extra rules (``[decks] extra_rules = false``),
as a release of this size also does. The kit's bond pad against its I/O cell
gives 1,030 ``Pad.fR`` markers inside the black boxes, which sign-off notes
and does not count.
