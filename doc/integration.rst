pji_chip integration notes
==========================

pji_chip is the pointer-justification and BIP error injector of the
analyzer's line card. It takes the 32-bit STS-48 receive bus with its
77.76 MHz clock on the west edge, runs a 115 MHz core from its own clock pad,
and sends the transmit bus with a forwarded clock on the east edge, at the
rate of the card's transmit reference. SPI, the core clock and the reset enter
on the north edge, and the two test pins on the south edge. The pinout is that
of the previous analyzer ASIC, so the card routes unchanged. The function is
given in the specification, and the pins and registers in the interface
document.

Figures below that come from a layout name their run. They were measured on
the layout of release 1.4, which ``make signoff`` builds from release 1.2's
RTL with the patches of ``eco/`` by the same flow, and whose hand-off views
the release run rel8 built (README, targets and results). The pads and their
bond pads stand where they stood in release 1.2.

Die and bond pads
-----------------

The die is a rectangle with its origin at the lower left corner. The seal
ring lies inside the outline, so the GDS bounding box is the die. Every pad
has its own 70 x 70 um bond pad outside its I/O cell, and the table gives
the centre of each. Signal pads are 3.3 V I/O cells. Inputs use
sg13g2_IOPadIn, and tx_data, tx_clk and spi_miso use the 16 mA output cell
sg13g2_IOPadOut16mA. Pads are numbered along each side in the order of the
specification (floorplan and clocking), south to north on the west and east
sides and west to east on the north and south sides.

.. begin generated pad table (make pad-table writes it with scripts/pad_table.py from the final DEF; make handoff checks it)

The die is 1,865.36 um wide and 4,050 um tall. It carries 91 bond pads: 39
west, 8 north, 42 east, 2 south.

=====  ===  ================  ===================  ======  ======
side   no.  signal or supply  pad cell             x (um)  y (um)
=====  ===  ================  ===================  ======  ======
west   1    rx_data[0]        sg13g2_IOPadIn       105     366
west   2    rx_data[1]        sg13g2_IOPadIn       105     452
west   3    rx_data[2]        sg13g2_IOPadIn       105     538
west   4    rx_data[3]        sg13g2_IOPadIn       105     624
west   5    rx_data[4]        sg13g2_IOPadIn       105     710
west   6    rx_data[5]        sg13g2_IOPadIn       105     796
west   7    rx_data[6]        sg13g2_IOPadIn       105     882
west   8    VDD               sg13g2_IOPadVdd      105     973
west   9    VSS               sg13g2_IOPadVss      105     1064
west   10   rx_data[7]        sg13g2_IOPadIn       105     1155
west   11   rx_data[8]        sg13g2_IOPadIn       105     1241
west   12   rx_data[9]        sg13g2_IOPadIn       105     1327
west   13   rx_data[10]       sg13g2_IOPadIn       105     1413
west   14   rx_data[11]       sg13g2_IOPadIn       105     1499
west   15   rx_data[12]       sg13g2_IOPadIn       105     1585
west   16   rx_data[13]       sg13g2_IOPadIn       105     1671
west   17   IOVDD             sg13g2_IOPadIOVdd    105     1762
west   18   rx_data[14]       sg13g2_IOPadIn       105     1853
west   19   rx_data[15]       sg13g2_IOPadIn       105     1939
west   20   rx_clk            sg13g2_IOPadIn       105     2025
west   21   rx_data[16]       sg13g2_IOPadIn       105     2111
west   22   rx_data[17]       sg13g2_IOPadIn       105     2197
west   23   IOVSS             sg13g2_IOPadIOVss    105     2288
west   24   VDD               sg13g2_IOPadVdd      105     2379
west   25   VSS               sg13g2_IOPadVss      105     2470
west   26   rx_data[18]       sg13g2_IOPadIn       105     2561
west   27   rx_data[19]       sg13g2_IOPadIn       105     2647
west   28   rx_data[20]       sg13g2_IOPadIn       105     2733
west   29   rx_data[21]       sg13g2_IOPadIn       105     2819
west   30   rx_data[22]       sg13g2_IOPadIn       105     2905
west   31   rx_data[23]       sg13g2_IOPadIn       105     2991
west   32   rx_data[24]       sg13g2_IOPadIn       105     3077
west   33   rx_data[25]       sg13g2_IOPadIn       105     3163
west   34   rx_data[26]       sg13g2_IOPadIn       105     3249
west   35   rx_data[27]       sg13g2_IOPadIn       105     3335
west   36   rx_data[28]       sg13g2_IOPadIn       105     3421
west   37   rx_data[29]       sg13g2_IOPadIn       105     3507
west   38   rx_data[30]       sg13g2_IOPadIn       105     3593
west   39   rx_data[31]       sg13g2_IOPadIn       105     3679
north  1    spi_sclk          sg13g2_IOPadIn       423     3945
north  2    spi_cs_n          sg13g2_IOPadIn       566     3945
north  3    spi_mosi          sg13g2_IOPadIn       709     3945
north  4    VDD               sg13g2_IOPadVdd      857     3945
north  5    core_clk          sg13g2_IOPadIn       1005    3945
north  6    VSS               sg13g2_IOPadVss      1153    3945
north  7    spi_miso          sg13g2_IOPadOut16mA  1301    3945
north  8    rst_n             sg13g2_IOPadIn       1444    3945
east   1    tx_data[0]        sg13g2_IOPadOut16mA  1760    360
east   2    tx_data[1]        sg13g2_IOPadOut16mA  1760    440
east   3    tx_data[2]        sg13g2_IOPadOut16mA  1760    520
east   4    tx_data[3]        sg13g2_IOPadOut16mA  1760    600
east   5    tx_data[4]        sg13g2_IOPadOut16mA  1760    680
east   6    tx_data[5]        sg13g2_IOPadOut16mA  1760    760
east   7    IOVDD             sg13g2_IOPadIOVdd    1760    845
east   8    VDD               sg13g2_IOPadVdd      1760    930
east   9    VSS               sg13g2_IOPadVss      1760    1015
east   10   IOVSS             sg13g2_IOPadIOVss    1760    1100
east   11   tx_data[6]        sg13g2_IOPadOut16mA  1760    1185
east   12   tx_data[7]        sg13g2_IOPadOut16mA  1760    1265
east   13   tx_data[8]        sg13g2_IOPadOut16mA  1760    1345
east   14   tx_data[9]        sg13g2_IOPadOut16mA  1760    1425
east   15   tx_data[10]       sg13g2_IOPadOut16mA  1760    1505
east   16   tx_data[11]       sg13g2_IOPadOut16mA  1760    1585
east   17   tx_data[12]       sg13g2_IOPadOut16mA  1760    1665
east   18   tx_data[13]       sg13g2_IOPadOut16mA  1760    1745
east   19   tx_data[14]       sg13g2_IOPadOut16mA  1760    1825
east   20   tx_ref_clk        sg13g2_IOPadIn       1760    1905
east   21   tx_clk            sg13g2_IOPadOut16mA  1760    1985
east   22   tx_data[15]       sg13g2_IOPadOut16mA  1760    2065
east   23   tx_data[16]       sg13g2_IOPadOut16mA  1760    2145
east   24   tx_data[17]       sg13g2_IOPadOut16mA  1760    2225
east   25   tx_data[18]       sg13g2_IOPadOut16mA  1760    2305
east   26   IOVDD             sg13g2_IOPadIOVdd    1760    2390
east   27   VDD               sg13g2_IOPadVdd      1760    2475
east   28   VSS               sg13g2_IOPadVss      1760    2560
east   29   IOVSS             sg13g2_IOPadIOVss    1760    2645
east   30   tx_data[19]       sg13g2_IOPadOut16mA  1760    2730
east   31   tx_data[20]       sg13g2_IOPadOut16mA  1760    2810
east   32   tx_data[21]       sg13g2_IOPadOut16mA  1760    2890
east   33   tx_data[22]       sg13g2_IOPadOut16mA  1760    2970
east   34   tx_data[23]       sg13g2_IOPadOut16mA  1760    3050
east   35   tx_data[24]       sg13g2_IOPadOut16mA  1760    3130
east   36   tx_data[25]       sg13g2_IOPadOut16mA  1760    3210
east   37   tx_data[26]       sg13g2_IOPadOut16mA  1760    3290
east   38   tx_data[27]       sg13g2_IOPadOut16mA  1760    3370
east   39   tx_data[28]       sg13g2_IOPadOut16mA  1760    3450
east   40   tx_data[29]       sg13g2_IOPadOut16mA  1760    3530
east   41   tx_data[30]       sg13g2_IOPadOut16mA  1760    3610
east   42   tx_data[31]       sg13g2_IOPadOut16mA  1760    3690
south  1    test_mode         sg13g2_IOPadIn       715     105
south  2    scan_en           sg13g2_IOPadIn       1150    105
=====  ===  ================  ===================  ======  ======

.. end generated pad table

Supplies
--------

======  ====  ======================  ===================================
supply  pads  voltage (slow to fast)  use
======  ====  ======================  ===================================
VDD     5     1.08, 1.20, 1.32 V      core, SRAMs and the pads' core side
VSS     5     0 V                     core ground
IOVDD   3     3.0, 3.3, 3.6 V         pad drivers and receivers
IOVSS   3     0 V                     pad ground
======  ====  ======================  ===================================

Two VDD and two VSS pads are on the west side, two of each on the east side
and one of each on the north side. The west side has one IOVDD and one IOVSS
pad and the east side two of each. No supply pad is on the south side. The
card must feed every supply pad. Sign-off's IR analysis took all five VDD and
all five VSS pads as sources.

Static IR drop at full-load power is 0.30% on VDD (3.64 mV) and 0.26% on VSS
(3.06 mV), against the specification's 2% at 1.25 times full-load power,
which is 1.6% at full-load power. These are sign-off's figures of rel5 at the
typical corner with the 173.5 mW of the full-load workload. They leave out the
pads' own current, and IOVDD and IOVSS were not analysed.

Power
-----

The table gives power at the three workloads of the specification, from
``make check-power`` on the netlist and SPEF of the rel5 layout, at the
typical corner, over 250 us of each testbench run. The pads' figure includes
switching the 10 pF board load that the constraints put on every output.

===========  ==============  ===========  ========  ===========  =====
workload     standard cells  SRAM macros  pads      cells ratio  limit
===========  ==============  ===========  ========  ===========  =====
full load    88.86 mW        8.76 mW      94.64 mW  reference    91.0 mW
idle         10.98 mW        0.00 mW      10.58 mW  12.4%        15%
STS-12       34.53 mW        2.28 mW      31.71 mW  38.9%        40%
===========  ==============  ===========  ========  ===========  =====

The ratio is the standard cells' power against theirs at full load. Release
1.1 drew 107.06, 12.19 and 38.59 mW of standard-cell power at the three
workloads. Sign-off's power check of rel5 reads 173.5 mW for the whole
full-load run, 86.6 mW of it in the pads (190.6 mW in release 1.1).

Clocks
------

==========  =========  ======================================================
clock       frequency  source at the card
==========  =========  ======================================================
core_clk    115 MHz    its own oscillator, asynchronous to both line clocks
rx_clk      77.76 MHz  the line receiver, forwarded with rx_data
tx_ref_clk  77.76 MHz  the card's transmit reference
tx_clk      77.76 MHz  output, tx_ref_clk forwarded with tx_data, same polarity
==========  =========  ======================================================

core_clk must not exceed 115 MHz, and the testbench runs it at that
frequency. The timing reserves 0.26 ns of setup uncertainty on core_clk,
0.39 ns on the line clocks and 0.05 ns of hold uncertainty on every clock, so
the card's clock jitter must stay within these. Inputs, clocks included, were
timed with 0.5 ns transitions at the pads. rx_clk and tx_ref_clk may differ by
up to about 300 ppm before the elastic stores slip. core_clk must run whenever
a line clock runs. In shift mode all three clock pads take the same 20 MHz
waveform.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - reset
     - minimum length
     - clears
   * - rst_n
     - 100 ns low; spi_cs_n high throughout
     - the whole chip, register bank and SPI slave included, then the counter
       store and the 45 replace-bit words of the replacement store
   * - CTRL.rx_soft_reset
     - set and cleared by two SPI writes; held at least 16 core cycles
     - the receive path in rx_clk and core_clk, every slot to re-acquire
   * - CTRL.tx_soft_reset
     - as the receive reset
     - the transmit path in tx_ref_clk and core_clk, every slot to re-acquire
   * - change of CTRL.sts12
     - 16 core cycles, applied by the chip
     - both paths, as both soft resets

rst_n is asynchronous and may be asserted with the clocks stopped. Each
clock domain leaves reset on the second edge of its own clock after rst_n
rises. core_clk must be running when rst_n rises, because the counter clear
and the replace-bit clear follow on it. A soft reset has ended when STATUS.rx_in_reset or
STATUS.tx_in_reset reads 0, at the latest 250 ns after the write that clears
the bit. While the transmit path is in reset tx_data is 0 and tx_clk runs.

SPI access
----------

The slave works in SPI mode 0, MSB first, at up to 12.5 MHz, with spi_cs_n
low for each transaction. A transaction opens with a 16-bit header, bit 15
set for a read, and a 15-bit word address. A write follows with 32-bit words
to consecutive addresses, and a read with 8 turnaround bits and then 32-bit
words. spi_miso is driven to 0 while spi_cs_n is high, so it cannot share a
MISO line with another slave without a gate on the card. The timing
parameters of the bus are given in the interface document (SPI slave,
timing).

Bring-up
~~~~~~~~

1. Read ID (0x0000) and check 0x504A4901.
2. Write CTRL with rx_soft_reset and tx_soft_reset set and the mode (sts12).
3. Write the 45 replace-bit words of TOH_REPLACE (0x1000 + 324 to 0x1000 +
   368), and the image words of any byte to be replaced.
4. Write the engine programs into SEQ_TABLE and the start addresses into
   ENGINE_CFG, with run still 0.
5. Write GROUPS, SLOT_CFG, B2_SLOTS_LO, B2_SLOTS_HI and the masks (0 for none).
6. Wait until STATUS.counter_clear_busy is 0, then set CTRL.counter_enable.
7. Clear both soft resets. Poll STATUS until rx_in_reset and tx_in_reset are 0
   and in_frame is 1.
8. Poll SLOT_TX until reacquire is 0 on the slots in use.
9. Write 0x3F to STICKY to clear what bring-up has set there, oof_seen
   included.
10. Set CTRL.inject_en and the run bits of the engines in use.

The transmit side sends zeros until the receive side has found signal,
because LOS holds tx_data at zero.

Port timing
-----------

rx_data changes between 1.0 ns and 5.1 ns after each rising edge of rx_clk
at the pins. tx_data is timed against tx_clk at its pin with 1.0 ns minimum
and 6.4 ns maximum output delay into 10 pF, so the card's receiver samples it
with tx_clk. Every output was timed into 10 pF, which the card's nets must not
exceed. The table gives what the slow and fast timing models of the
hand-off show at the pins, for each bus and for tx_clk and spi_miso. The
models carry no on-chip variation, so the constraints' 5% derates come on
top. Hold figures below zero mean that the data may change before the clock
edge.

.. begin generated port timing table (make port-timing writes it with scripts/port_timing.py from the slow and fast models; make handoff checks it)

Figures at the pins, read from the models' tables at 0.5 ns input and clock
transition and 10 pF of board load on each output. The models give minimum
periods of core_clk 8.31 ns, rx_clk 5.68 ns, tx_ref_clk 6.42 ns at the slow
corner and core_clk 3.22 ns, rx_clk 2.44 ns, tx_ref_clk 2.69 ns at the fast
corner.

=============  ======  =====================  ========  ========
port           corner  figure                 min (ns)  max (ns)
=============  ======  =====================  ========  ========
rx_data[31:0]  slow    setup to rx_clk        0.60      2.92
rx_data[31:0]  slow    hold after rx_clk      -2.16     -0.11
rx_data[31:0]  fast    setup to rx_clk        0.22      1.28
rx_data[31:0]  fast    hold after rx_clk      -0.97     -0.01
tx_data[31:0]  slow    delay from tx_ref_clk  6.13      6.99
tx_data[31:0]  slow    change after tx_clk    0.62      2.08
tx_data[31:0]  fast    delay from tx_ref_clk  2.38      2.92
tx_data[31:0]  fast    change after tx_clk    0.08      0.83
tx_clk         slow    delay from tx_ref_clk  4.91      5.51
tx_clk         fast    delay from tx_ref_clk  2.10      2.31
spi_miso       slow    delay from core_clk    9.14      9.35
spi_miso       fast    delay from core_clk    3.75      4.09
=============  ======  =====================  ========  ========

.. end generated port timing table

Scan test
---------

Scan uses eight chains that enter on rx_data[4k] and leave on tx_data[4k]
(k = 0 to 7). test_mode is held at 1 for the whole test, which forces every
clock gate on, bypasses the reset synchronizers and selects the chain outputs
onto tx_data[4k]. scan_en is 1 while the chains shift and 0 for a capture.
rst_n reaches the registers directly in test mode, so it must stay high
unless a reset is to be captured. The tester drives core_clk, rx_clk and
tx_ref_clk with one 20 MHz waveform. Scan ports keep the timing of the line
buses against the clock of their chain at its pin: inputs change 1.0 to
5.1 ns after a rising edge, and outputs are timed with 1.0 ns minimum and
6.4 ns maximum output delay into 10 pF. Chains 1 to 6 enter through a
register on the falling edge of core_clk, so each takes its input at the
falling edge after the rising edge at which it changed, and is one stage
longer than its scan flip-flops.

=====  ===========  ===========  ==========  ======
chain  scan in      scan out     clock       stages
=====  ===========  ===========  ==========  ======
0      rx_data[0]   tx_data[0]   rx_clk      574
1      rx_data[4]   tx_data[4]   core_clk    2,439
2      rx_data[8]   tx_data[8]   core_clk    2,439
3      rx_data[12]  tx_data[12]  core_clk    2,440
4      rx_data[16]  tx_data[16]  core_clk    2,439
5      rx_data[20]  tx_data[20]  core_clk    2,439
6      rx_data[24]  tx_data[24]  core_clk    2,439
7      rx_data[28]  tx_data[28]  tx_ref_clk  60
=====  ===========  ===========  ==========  ======

The stages were traced through the netlist of the rel5 layout by
``make check-scan-shift``, which also shifted every chain on that netlist
from a random start. The longest chain takes 2,440 shift cycles, 122 us at
20 MHz. The SRAM
macros are not on the chains and are tested by the memory BIST. No test
patterns are part of the hand-off.

Memory BIST
-----------

The memory BIST runs March C- on the selected macros and is started and read
over SPI in functional mode.

=====  =============  ===========================================================
bit m  macro          owner that must be stopped first
=====  =============  ===========================================================
0..3   u_es0..u_es3   CTRL.rx_soft_reset and tx_soft_reset set, both paths in reset in STATUS
4      u_toh_replace  CTRL.tx_soft_reset set, transmit path in reset in STATUS
5      u_toh_capture  CTRL.capture_continuous 0 and STATUS.capture_busy 0
6      u_seq_table    CTRL.inject_en 0
7      u_counters     CTRL.counter_enable 0 and STATUS.counter_clear_busy 0
=====  =============  ===========================================================

1. Stop the owners of the macros to be tested and wait until STATUS shows it.
2. Write BIST_SEL (0x000A) with bit m set for each macro.
3. Write CMD (0x0002) with bist_start (bit 2).
4. Poll STATUS (0x0003) until bist_busy (bit 7) is 0. If bist_refused (bit 8)
   is set, an owner was still running and no macro was tested.
5. Read BIST_RESULT (0x000B). A macro passed when its done bit (7:0) is set
   and its fail bit (15:8) is clear. Its refused bit (23:16) names an owner
   that was running.

The selected groups run together. By the specification a run takes about
5,130 core cycles (45 us) for the elastic stores, the replacement and capture
stores and the counter store, and 2,570 for the sequence table. In the
simulation of the rel5 netlist (``make check-bist-netlist``) all eight macros
passed, and bist_busy was 1 for 51.9 us with all of them selected.

BIST leaves the tested macros' contents unspecified. Afterwards software must:

* reload the replace-bit and image words of the replacement store
* reload the sequence table and restart the engines (run from 0 to 1)
* clear the counters (CMD.counter_clear) before enabling them
* rearm or restart capture, since the capture store holds no valid image
  until then
* nothing for the elastic stores, since every slot re-acquires when the soft
  resets are cleared

Hand-off views
--------------

``make handoff`` builds the views from a layout folder (``HANDOFF_LAYOUT``,
the flow's final layout unless set) and the sign-off run on that layout
(``HANDOFF_SIGNOFF``) into build/handoff (``HANDOFF_DIR``), reads each back
with the tool that takes it, and checks the two generated tables of this
document. ``make signoff`` ends with it, on the final layout. The folder's
MANIFEST names the commit, whether the working tree was clean, and the layout
folder and step that wrote each file, with its SHA-256.

=====================  ============================================  ==========================================================
view                   files                                         read back
=====================  ============================================  ==========================================================
GDS                    pji_chip.gds                                  KLayout: one top cell pji_chip, bounding box equal to the
                                                                     die, every bond pad where the DEF places it
LEF abstract           pji_chip.lef                                  OpenROAD: outline equal to the die, a pin with shapes for
                                                                     every port, supply pins with shapes, blockages
Liberty models         pji_chip_slow.lib, pji_chip_typ.lib,          OpenROAD: every port a pin with a timing arc, but the two
                       pji_chip_fast.lib                             test pins that the SDC holds at 0, every clock's minimum
                                                                     period within its period, VDD at the corner's core
                                                                     voltage, IOVDD and IOVSS at the pad library's; with the
                                                                     netlist, the arcs of each port against the paths that the
                                                                     func SDC times there
scan-inserted netlist  pji_chip.v                                    OpenROAD: timed with each SPEF and the func SDC
SPEF                   pji_chip_slow.spef, pji_chip_typ.spef,        OpenROAD: every net of the netlist, and every driver joined
                       pji_chip_fast.spef                            to its loads, at each corner
SDC                    pji_chip_func.sdc, pji_chip_shift.sdc         OpenROAD: with the netlist, func at each corner and shift at
                                                                     the slow corner
=====================  ============================================  ==========================================================

Each Liberty model was written in a session with only its own corner's
libraries loaded, from the func SDC without set_driving_cell lines, and with
that corner's SPEF. The voltage map of each model gives VDD the corner's core
voltage and IOVDD the value of that corner's pad Liberty (3.0, 3.3 and 3.6 V
at the slow, typical and fast corners), and the read-back fails on any other
value.

The minimum period of each clock in the models is the one that the timer
finds for the clock's own paths with the 0.5 ns input transition of the SDC,
its setup uncertainty and its derates.

==========  ========  ======  =======  ======
clock       period    slow    typical  fast
==========  ========  ======  =======  ======
core_clk    8.695 ns  8.24    4.95     3.33
rx_clk      12.86 ns  5.94    3.78     2.55
tx_ref_clk  12.86 ns  6.53    4.05     2.67
==========  ========  ======  =======  ======

The model writer gives core_clk 9.12, 7.25 and 6.02 ns, because it takes the
period at the largest clock transition of its tables, the input pad's limit
of 2.33 ns. With so slow an edge the core_clk pad delays the falling edge
1.36 ns more than with a 0.5 ns edge at the slow corner, and the rising edge
no more, so the half-cycle paths from the falling-edge scan-in registers of
chains 1 to 6 to the scan data pins of core_clk flip-flops set the period.
The func SDC times these paths, because the scan data pins keep their setup
checks with scan_en at 0. The periods of the table therefore hold only for
clock edges of 0.5 ns or less at the pads.

The arcs of each model are those of the paths that the func SDC times at the
port, and the read-back compares them port by port with the paths that
OpenROAD times on the netlist with that SDC.

=============================  ======================================================
port                           arcs
=============================  ======================================================
rx_data                        setup and hold to rx_clk
rx_data[28]                    also setup and hold to tx_ref_clk, through the scan data
                               pin of chain 7's first flip-flop
tx_data                        clock to output from tx_ref_clk
tx_clk                         from tx_ref_clk, as the forwarded clock
rst_n                          setup to core_clk, rx_clk and tx_ref_clk, no hold
spi_sclk, spi_cs_n, spi_mosi   setup to core_clk, no hold
spi_miso                       clock to output from core_clk
test_mode, scan_en             none, held at 0
core_clk, rx_clk, tx_ref_clk   minimum period, pulse widths and clock insertion delay
=============================  ======================================================

The writer leaves out exceptions given with -to or -through, which in the func
SDC are those of the four clock crossings and the two on spi_miso. The
crossings lie inside the chip, and the slow model written without them is the
same. No Liberty arc can carry the bounds of the asynchronous ports either.
The SDC holds the paths from rst_n and the SPI inputs to their synchronizers,
and from the SPI output register to spi_miso, within 8.0 ns without clock
latency, and checks no hold on them. The models give these ports setup arcs
and a clock to output arc without that bound, which sign-off met inside the
chip. At the card's level the integrator therefore sets false paths from the
chip's rst_n, spi_sclk, spi_cs_n and spi_mosi pins and to its spi_miso pin,
and times none of them against a clock of the chip. The arc of spi_miso then
only tells when the pin changes after core_clk (port timing above). The SPI
master samples it at the next rising edge of spi_sclk, over 70 ns later at
12.5 MHz.

The SPEF files are the sign-off run's own extraction of each corner, on which
its timing was read, with the 142 nets that the extraction leaves out added
after it. These are the 75 nets from a port to its pad cell's pad pin, which
the bond pad meets by abutment, the 64 unused read outputs of the elastic
stores' SRAMs, and the outputs of a clock buffer, a buffer and an inverter
that drive nothing. None of them has wire of its own, so each is written with
its pins joined at zero resistance and without capacitance, as sign-off timed
them.

Open items
----------

The open items of the design are listed in the README (status) and in the
release notes.
