Clock ECO of release 1.1
========================

The release run rel3 (clean checkout of 68d542f) passed sign-off, but
``make check-clocks`` on its final DEF and SPEF measured a core_clk register
skew of 0.405 ns at the slow corner, against the 0.39 ns that the
specification derives from fast-corner hold. A build of the same flow
inputs, whose final DEF is rel3's byte for byte (sha256 d0a4109a...), gave
the same report:

::

    core_clk: insertion at register clock pins 2.672 to 3.077, mean 2.773
      (earliest u_core.u_mbist.es_q[61]$_DFF_P_, latest u_core.u_tx_toh.image_q[2]$_DFF_P_)
    FAIL: core_clk register skew 0.405 ns, at most 0.390
    core_clk  u_core.u_cg_tx.u_cell  free-running  0.720  rise  563  2.724  3.077  2.762  0.353

Release 1.1 closes it by an ECO on 1.0's routed database
(``eco/clock_balance.tcl``, ``make eco1``). The RTL, constraints and flow
scripts of 1.0 are unchanged, so ``make`` still builds 1.0's database, which
is the ECO's start. The release run rel4 (clean checkout of b036980, empty
build folder) rebuilt 1.0's final DEF byte for byte equal to rel3's (sha256
d0a4109a...), and its ECO stage wrote the same DEF as the development build
from which the figures below were read (sha256 d9bb0cb2...).

Diagnosis
---------

``make eco1-diagnosis`` (``eco/diagnose.tcl`` at the slow corner on the final
database and SPEF, ``eco/net_layers.py`` on the final DEF) traced the late
registers. The 16 late sinks are image_q[15:0] of u_tx_toh, which capture the
read data of the replace SRAM and stand beside it, at x 673 to 861 um and
y 953 to 1032 um. Their gate, u_cg_tx, stands on the west trunk at
(1318.6, 2710.3). Its nine lower gates and most of its other registers lie
between y 1850 and 3580 um, and 17 more registers of u_tx_toh (among them
image_q[16]) near x 1150 to 1250 um and y 1000 um on a sibling branch. The
tree builder gave every sink of the gate the same number of levels, so the
branch to image_q runs 1.3 mm south through 13 buffer and inverter stages,
of which the last six are:

::

    clkbuf_8_0_0__3805_    sg13g2_buf_4  (1178.4, 1220.9)  784 um (Metal5 550, Metal4 232)   sink arrival 2.133
    clkbuf_9_0_0__3805_    sg13g2_buf_2  (1020.5,  986.6)    7 um                            sink arrival 2.325
    clkbuf_10_0_0__3805_   sg13g2_buf_2  (1018.1,  986.6)  131 um (Metal5 130)               sink arrival 2.482
    clkbuf_11_0_0__3805_   sg13g2_buf_2  ( 888.0,  986.6)  186 um (Metal5 169, Metal4 14)    sink arrival 2.711
    clkbuf_12_0__f__3805_  sg13g2_buf_8  ( 719.0,  975.2)  146 um (Metal5 108, Metal4 21)    sink arrival 2.892
    clkbuf_leaf_8/9/10     sg13g2_buf_4  6, 6 and 4 sinks, 97 to 116 um, 31 to 36 fF          sink arrival 3.069 to 3.077

The leaf nets are within the fanout limit and their slew at the registers is
0.072 to 0.080 ns, so the leaves are not the cause. The branch is slow
because two of its stages are sg13g2_buf_2 cells driving 131 and 186 um of
wire (0.16 and 0.23 ns), followed by an sg13g2_buf_8 stage (0.18 ns), where
the other branches of the tree use sg13g2_buf_8 and sg13g2_buf_16 cells on
their long wires. The wires are on Metal5 and Metal4, so layer choice is not
the cause.

The tree builder was asked for 0.1 ns of skew (``flow/cts.tcl``) and came
close on its own wire estimate. The clock report on the tree stage's database
with estimated wires (scripts/clock_report.tcl run by the router on
``build/flow/cts/cts.odb``) gave core_clk register insertion of 2.900 to
3.026 ns, a skew of 0.126 ns, with image_q at 2.987 ns and the latest
register elsewhere (spi_rdata_q[27] of u_tx_toh). The weak
buf_2 stages are the most sensitive to the difference between the estimate
and the routed wires: from the tree stage to the extracted layout, the
clkbuf_11_0_0 stage grew from 0.17 to 0.23 ns, and legalization after the
tree's repair moved clkbuf_12_0__f 35 um further west, which lengthened that
stage's wire. The branch then ended 0.09 ns after every other register. The
tree builder has no step that measures the tree again on routed wires.

For a later release of the flow (not applied to 1.0's scripts): build the
trees from sg13g2_buf_4, sg13g2_buf_8 and sg13g2_buf_16 only
(``clock_tree_synthesis -buf_list``), so that no weak buffer drives a long
clock wire, and run the skew check on the flow's own extraction in the ECO
stage, where a branch like this one can still be rebalanced before sign-off.

The edit
--------

The first plan was to resize clkbuf_10_0_0 and clkbuf_11_0_0 to
sg13g2_buf_8. A timing run with replaced cells on the 1.0 SPEF gave image_q
arrivals of 2.91 ns, but the rows around both cells hold no free site: the
nearest run of fillers wide enough for an sg13g2_buf_8 lay 181 and 223 um
away. A trial that moved the resized cells there made the registers later
(3.070 to 3.109 ns), so it was dropped.

The edit that was kept re-clusters the leaves. clkbuf_10_0_0 drives that
branch alone, so the inputs of the three leaf buffers move onto its net
clknet_10_0_0__3805_, and clkbuf_11_0_0 and clkbuf_12_0__f, which then drive
nothing, are removed with their nets. One buf_2 stage on 358 um of Metal5 now
replaces two buffer stages, and no other sink of the tree sees a change.
No cell is resized or moved, so the stage needs no legalization, and
check_placement passes on the result. The two cleared sites get ten fillers, and
only clknet_10_0_0__3805_ is routed again (global route in incremental mode,
then the detailed router). The detailed router ended with no violation and
no antenna violation, and a second run of the stage wrote the same DEF, byte
for byte.

A comparison of the two DEFs finds exactly that: the two buffers and their
nets removed, ten fillers added, one net with new wiring, and no other
component or net changed. Sign-off's frozen check on the ECO level reads
the same (ports, logic, pins, pin order, outline and placement unchanged but
for the two listed buffers; cells added 0, removed 2, resized 0, moved 0,
nets rerouted 3, which counts the two removed nets).

Before and after
----------------

Clock figures from the clock report of ``make check-clocks`` on each final
DEF and SPEF, and timing from sign-off: rec2 on 1.0's layout, and on the
ECO's layout the partial sign-off run eco1_try (frozen, placement, routing,
antenna, parasitics, corners, slack, clocks and electrical), whose figures
the release run rel4 gave again (``make check-clocks`` 0.308 ns, hold
+0.091 ns, SIGNOFF PASS at pji_chip_eco1).

=======================================  ==========================  ==========================
figure                                   1.0                         ECO
=======================================  ==========================  ==========================
core_clk register skew, slow             0.405 ns                    0.308 ns
core_clk register insertion              2.672 to 3.077 ns           2.672 to 2.981 ns
u_cg_tx subtree (563 registers)          2.724 to 3.077 ns           2.724 to 2.950 ns
image_q[15:0] clock arrival              3.069 to 3.077 ns           2.859 to 2.869 ns
every other gated subtree                as listed in the report     the same
setup, func, slow / typ / fast           +0.833 / +2.574 / +2.954    the same
setup, shift, slow / typ / fast          +2.191 / +4.275 / +5.413    the same
hold, func, slow / typ / fast            +0.393 / +0.230 / +0.123    +0.393 / +0.200 / +0.091
hold, shift, slow / typ / fast           +0.393 / +0.230 / +0.123    +0.393 / +0.200 / +0.091
=======================================  ==========================  ==========================

Insertion (min to max, in ns) and skew of every gated subtree at the slow
corner, without the subtrees of the gates below it, from the same two clock
reports (gate names without u_core. and .u_cell):

::

    clock      subtree                                     edge regs  1.0 min-max / skew   ECO min-max / skew
    core_clk   free-running                                rise  497  2.744-2.981 / 0.237  2.744-2.981 / 0.237
    core_clk   free-running                                fall    6  3.424-3.469 / 0.045  3.424-3.469 / 0.045
    core_clk   u_cg_aon_upper                              rise   96  2.743-2.791 / 0.048  2.743-2.791 / 0.048
    core_clk   u_cg_bist                                   rise  385  2.672-2.736 / 0.064  2.672-2.736 / 0.064
    core_clk   u_cg_cap                                    rise   65  2.736-2.747 / 0.011  2.736-2.747 / 0.011
    core_clk   u_cg_cnt                                    rise  139  2.692-2.740 / 0.048  2.692-2.740 / 0.048
    core_clk   u_cnt.g_lane[0].u_cg_events                 rise  151  2.739-2.754 / 0.015  2.739-2.754 / 0.015
    core_clk   u_cnt.g_lane[1].u_cg_events                 rise  151  2.756-2.800 / 0.044  2.756-2.800 / 0.044
    core_clk   u_cnt.g_lane[2].u_cg_events                 rise  151  2.736-2.764 / 0.029  2.736-2.764 / 0.029
    core_clk   u_cnt.g_lane[3].u_cg_events                 rise  151  2.747-2.778 / 0.031  2.747-2.778 / 0.031
    core_clk   u_cg_eng                                    rise   64  2.819-2.897 / 0.078  2.819-2.897 / 0.078
    core_clk   u_cg_engine[0]                              rise   41  2.744-2.796 / 0.052  2.744-2.796 / 0.052
    core_clk   u_cg_engine[1]                              rise   41  2.748-2.789 / 0.041  2.748-2.789 / 0.041
    core_clk   u_cg_engine[2]                              rise   41  2.771-2.832 / 0.061  2.771-2.832 / 0.061
    core_clk   u_cg_engine[3]                              rise   41  2.802-2.820 / 0.019  2.802-2.820 / 0.019
    core_clk   u_cg_engine[4]                              rise   41  2.752-2.788 / 0.036  2.752-2.788 / 0.036
    core_clk   u_cg_engine[5]                              rise   41  2.742-2.786 / 0.044  2.742-2.786 / 0.044
    core_clk   u_cg_engine[6]                              rise   41  2.776-2.835 / 0.059  2.776-2.835 / 0.059
    core_clk   u_cg_engine[7]                              rise   41  2.766-2.816 / 0.050  2.766-2.816 / 0.050
    core_clk   u_cg_reg                                    rise  511  2.798-2.861 / 0.063  2.798-2.861 / 0.063
    core_clk   u_cg_rx                                     rise  385  2.730-2.820 / 0.090  2.730-2.820 / 0.090
    core_clk   u_cg_rx_lane[0]                             rise 1036  2.712-2.754 / 0.041  2.712-2.754 / 0.041
    core_clk   u_cg_rx_lane[1]                             rise 1036  2.703-2.757 / 0.054  2.703-2.757 / 0.054
    core_clk   u_cg_rx_lane[2]                             rise 1036  2.723-2.792 / 0.069  2.723-2.792 / 0.069
    core_clk   u_cg_rx_lane[3]                             rise 1036  2.744-2.807 / 0.063  2.744-2.807 / 0.063
    core_clk   u_cg_rx_upper                               rise  648  2.729-2.774 / 0.045  2.729-2.774 / 0.045
    core_clk   u_cg_spi                                    rise  272  2.819-2.865 / 0.047  2.819-2.865 / 0.047
    core_clk   u_cg_tx                                     rise  563  2.724-3.077 / 0.353  2.724-2.950 / 0.226  changed
    core_clk   u_cg_tx_lane[0]                             rise 1068  2.773-2.801 / 0.028  2.773-2.801 / 0.028
    core_clk   u_cg_tx_lane[1]                             rise 1068  2.798-2.850 / 0.053  2.798-2.850 / 0.053
    core_clk   u_cg_tx_lane[2]                             rise 1068  2.714-2.789 / 0.075  2.714-2.789 / 0.075
    core_clk   u_cg_tx_lane[3]                             rise 1068  2.782-2.838 / 0.057  2.782-2.838 / 0.057
    core_clk   u_cg_tx_upper                               rise 1032  2.716-2.773 / 0.057  2.716-2.773 / 0.057
    core_clk   u_tx_toh.u_cg_pt_bank[0]                    rise  160  2.750-2.787 / 0.037  2.750-2.787 / 0.037
    core_clk   u_tx_toh.u_cg_pt_bank[1]                    rise  160  2.768-2.796 / 0.028  2.768-2.796 / 0.028
    core_clk   u_tx_toh.u_cg_pt_bank[2]                    rise  160  2.790-2.795 / 0.005  2.790-2.795 / 0.005
    core_clk   u_tx_toh.u_cg_replace_bits                  rise  144  2.801-2.829 / 0.029  2.801-2.829 / 0.029
    rx_clk     free-running                                rise  165  1.321-1.392 / 0.071  1.321-1.392 / 0.071
    rx_clk     u_cg_rxclk_upper                            rise  409  1.382-1.392 / 0.010  1.382-1.392 / 0.010
    tx_ref_clk free-running                                rise   36  1.350-1.402 / 0.051  1.350-1.402 / 0.051
    tx_ref_clk u_cg_txclk_upper                            rise   24  1.322-1.358 / 0.036  1.322-1.358 / 0.036

The latest core_clk register is now u_core.u_tx_toh.clear_addr[2] on the
free-running part of the tree, and every gated subtree but u_cg_tx reports
the same insertion and skew as before. The image_q registers are clocked
0.19 ns earlier at the slow corner, which costs the paths at their ends:

::

    hold  image_q[6]/Q to spi_rdata_q[6]/SCD (scan link)   fast 0.163 -> 0.091   typ 0.313 -> 0.200   slow 0.593 -> 0.407
    setup u_replace.u_mem/A_DOUT[7] to image_q[7]/D        slow 1.080 -> 0.893

The scan link now sets the chip's worst hold slack at the typical and fast
corners in both modes (it counts in function too, since the SCD pin is timed
whatever scan_en holds). It stays positive at every corner.

What failed or went unchecked
-----------------------------

- The resize-and-move trial above made the skew worse and was dropped.
- The router's timer reads the replace SRAM's clock-to-output as 7.81 ns at
  the slow corner, where sign-off's timer reads 6.78 ns from the same
  Liberty, so the ECO stage's own report gives a setup slack of -0.276 ns
  before and after the edit. Sign-off's slack is the one judged.
- The tree-stage figures above come from the flow's placement estimate, not
  from sign-off; they show the trend, not a margin.
- The flow changes named under Diagnosis were not tried.
