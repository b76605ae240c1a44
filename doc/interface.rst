pji_chip interface
==================

This document gives what is seen at the ports and registers of pji_chip: the
pins, the line buses, the SPI protocol, the register map, the layouts of the
stores that software reads and writes, and the outcome wherever two requests
meet on one address or resource. The function behind it is described in the
specification.

Top ports
---------

All signal pads are 3.3 V IO cells of the IHP SG13G2 IO library. Order and
supply pads are given in the floorplan section of the specification.

.. list-table::
   :header-rows: 1
   :widths: 18 6 20 8 14 34

   * - port
     - dir
     - pad cell
     - side
     - clock
     - function
   * - rx_data[31:0]
     - in
     - sg13g2_IOPadIn
     - west
     - rx_clk
     - receive word, lane L on bits 8L+7..8L; scan inputs on rx_data[4k] in shift mode
   * - rx_clk
     - in
     - sg13g2_IOPadIn
     - west
     -
     - receive clock, 77.76 MHz, forwarded with rx_data
   * - tx_data[31:0]
     - out
     - sg13g2_IOPadOut16mA
     - east
     - tx_clk
     - transmit word, same lane order; scan outputs on tx_data[4k] in shift mode
   * - tx_ref_clk
     - in
     - sg13g2_IOPadIn
     - east
     -
     - transmit reference, 77.76 MHz from the card
   * - tx_clk
     - out
     - sg13g2_IOPadOut16mA
     - east
     -
     - tx_ref_clk forwarded with tx_data, same polarity
   * - spi_sclk
     - in
     - sg13g2_IOPadIn
     - north
     - async
     - SPI clock, up to 12.5 MHz, mode 0
   * - spi_cs_n
     - in
     - sg13g2_IOPadIn
     - north
     - async
     - SPI select, active low
   * - spi_mosi
     - in
     - sg13g2_IOPadIn
     - north
     - async
     - SPI data in
   * - spi_miso
     - out
     - sg13g2_IOPadOut16mA
     - north
     - async
     - SPI data out, driven 0 while spi_cs_n is high
   * - core_clk
     - in
     - sg13g2_IOPadIn
     - north
     -
     - core clock, 115 MHz
   * - rst_n
     - in
     - sg13g2_IOPadIn
     - north
     - async
     - chip reset, active low
   * - test_mode
     - in
     - sg13g2_IOPadIn
     - south
     - static
     - 1 in shift mode and for scan capture, 0 in functional mode
   * - scan_en
     - in
     - sg13g2_IOPadIn
     - south
     - every clock
     - 1 while scan chains shift

Receive bus
-----------

rx_data is sampled on the rising edge of rx_clk, with 1.0 ns minimum and 5.1 ns
maximum input delay against rx_clk at its pin. One word is taken on every
rx_clk edge. Byte lane L is rx_data[8L+7:8L], lane 0 is first in transmission
order and bit 7 of a lane is its first bit, so the serial order of a word is
rx_data[7:0], rx_data[15:8], rx_data[23:16], rx_data[31:24], each MSB first.
In STS-12 mode (CTRL.sts12) one byte a cycle arrives on rx_data[7:0] and
rx_data[31:8] is ignored.

Words presented while the receive path is in reset are dropped.

Transmit bus
------------

tx_data is launched on the rising edge of tx_ref_clk by the output registers
and leaves beside the forwarded tx_clk, with 1.0 ns minimum and 6.4 ns maximum
output delay against tx_clk at its pin into 10 pF. One word leaves on every
tx_ref_clk edge. Lanes and bit order are those of the receive bus. In STS-12
mode tx_data[31:8] is 0.

tx_data is all zeros while the transmit path is in reset, while loss of signal
(STATUS.los) or CTRL.squelch is set, and while the transmit FIFO is empty.
tx_clk runs in all of these cases.

SPI slave
---------

Protocol
~~~~~~~~

The slave uses SPI mode 0 (clock idle low, data sampled on the rising edge),
MSB first, with spi_cs_n low for a transaction. Every transaction opens with a
16-bit header: bit 15 is 1 for a read and 0 for a write, bits 14:0 are a word
address. Registers and store words are 32 bits wide.

A write continues with 32 data bits. The word is written after its last bit
has been sampled. Further 32-bit words in the same transaction go to the next
addresses (address + 1, + 2 and so on). A word cut short by spi_cs_n rising
is not written; words completed before it are.

A read continues with 8 turnaround bits, during which spi_mosi is ignored and
spi_miso is 0, and then 32 data bits for each word while spi_cs_n stays low,
the address counting up from the header's. The slave reads one word ahead of
the shifter: the first word is requested at the header's last bit, and each
later word when the word before it starts to be shifted out. A word therefore
shows the value at its request, and a read also fetches the word after the
last one shifted out. A read has no side effect on any register, counter or
store.

The address counts through the 15-bit space and wraps from 0x7FFF to 0x0000.
Unmapped addresses, write-only registers and reserved bits read 0. Writes to
unmapped addresses, read-only registers and reserved bits are ignored.

Timing
~~~~~~

The slave samples its three inputs with core_clk through two-flop
synchronizers, about nine samples a bit at 12.5 MHz. spi_miso for the bit that
the master samples at a rising edge of spi_sclk is driven after the rising
edge before it, 3 to 4 core cycles after that edge reaches the core.

A register answers a read request in 4 core cycles. A store word is read when
its owner leaves a cycle free, within the waits given under shared resources,
so every read is answered well inside the 8 turnaround bits.

=====================================================  ========  ========
parameter                                              min       max
=====================================================  ========  ========
spi_sclk frequency                                               12.5 MHz
spi_sclk high time, low time                           40 ns
spi_cs_n falling to first spi_sclk rising              80 ns
last spi_sclk falling to spi_cs_n rising               40 ns
spi_cs_n high between transactions                     80 ns
spi_mosi setup to spi_sclk rising                      15 ns
spi_mosi hold after spi_sclk rising                    25 ns
spi_sclk rising to spi_miso change (pad pin, 10 pF)    26 ns     45 ns
spi_cs_n rising to spi_miso 0 (core side of the pad)             4 core cycles
last data bit sampled to register written                        8 core cycles
last data bit sampled to store word written                      64 core cycles
=====================================================  ========  ========

spi_cs_n must be high while rst_n is low. A transaction whose spi_cs_n falling
edge comes while the slave is in reset is ignored. Any transaction that starts
after rst_n has risen is served, including one whose spi_cs_n falls in the
first core cycle after release.

Register map
------------

Addresses are word addresses. Every register resets to 0 on rst_n unless the
table says otherwise. Soft resets do not change the register bank. N_ENGINES
is the number of sequence engines (8).

=================  ====================  ========  ===============================================
address            name                  access    content
=================  ====================  ========  ===============================================
0x0000             ID                    RO        0x504A4901
0x0001             CTRL                  RW        mode, enables, soft resets
0x0002             CMD                   WO, SC    one-shot commands
0x0003             STATUS                RO        line and unit status
0x0004             B1_MASK               RW        7:0 B1 corruption mask
0x0005             B2_MASK               RW        7:0 B2 corruption mask
0x0006             B3_MASK               RW        7:0 B3 corruption mask
0x0007             B2_SLOTS_LO           RW        31:0 B2 corruption on slots 0 to 31
0x0008             B2_SLOTS_HI           RW        15:0 B2 corruption on slots 32 to 47
0x0009             GROUPS                RW        15:0 group g is STS-3c
0x000A             BIST_SEL              RW        7:0 macros selected for BIST
0x000B             BIST_RESULT           RO        BIST done, fail and refused bits
0x000C             STICKY                RW1C      latched events
0x0010 + e         ENGINE_CFG[e]         RW        engine e < N_ENGINES
0x0030 + e         ENGINE_STATUS[e]      RO        engine e < N_ENGINES
0x0100 + s         SLOT_CFG[s]           RW        slot s < 48
0x0140 + s         SLOT_RX[s]            RO        slot s < 48
0x0180 + s         SLOT_TX[s]            RO        slot s < 48
0x0400 to 0x04FF   COUNTERS              RO        counter store
0x0800 to 0x08FF   SEQ_TABLE             RW        sequence table
0x1000 to 0x11FF   TOH_REPLACE           RW        replacement store
0x2000 to 0x21FF   TOH_CAPTURE           RO        capture store
=================  ====================  ========  ===============================================

Access types:

* RW: read and write.
* RO: read only, a write is ignored.
* WO, SC: write only and self-clearing. Writing 1 to a bit starts its command
  once, writing 0 does nothing, several bits may be written together, and the
  register reads 0.
* RW1C: a bit is set by hardware and cleared by writing 1 to it. Writing 0
  does nothing. When hardware sets a bit in the cycle that a write clears it,
  the bit stays set.

CTRL (0x0001)
~~~~~~~~~~~~~

====  ===================  ===================================================================
bit   name                 function
====  ===================  ===================================================================
0     sts12                1: STS-12 byte-wide on lane 0; 0: STS-48. A change applies both soft resets for 16 core cycles
1     inject_en            1: sequence engines run; 0: engines frozen, no commands
2     rx_soft_reset        1: receive path held in reset
3     tx_soft_reset        1: transmit path held in reset
4     capture_continuous   1: capture store rewritten every received frame
5     counter_enable       1: events are counted
6     squelch              1: tx_data forced to zero
====  ===================  ===================================================================

CMD (0x0002)
~~~~~~~~~~~~

====  ==============  ============================================================================
bit   name            command
====  ==============  ============================================================================
0     capture_arm     single-shot capture of the next received frame; ignored while capture_continuous is 1 or capture_busy is 1
1     counter_clear   clear all 256 counter words; ignored while counter_clear_busy is 1
2     bist_start      start BIST on the macros selected in BIST_SEL; ignored while bist_busy is 1
====  ==============  ============================================================================

STATUS (0x0003)
~~~~~~~~~~~~~~~

=======  ====================  =====================================================================
bits     name                  meaning
=======  ====================  =====================================================================
0        los                   loss of signal
1        lof                   loss of frame
2        oof                   out of frame
3        in_frame              framer in frame (the complement of oof)
4        capture_done          single-shot capture complete, cleared by capture_arm and by a receive reset
5        capture_busy          single-shot capture armed or writing, cleared by a receive reset
6        counter_clear_busy    counter store being cleared (also after rst_n)
7        bist_busy             BIST running
8        bist_refused          the last bist_start was refused
9        rx_in_reset           some part of the receive path is in reset
10       tx_in_reset           some part of the transmit path is in reset
20:16    offset                framer bit offset, 0 to 31 (0 to 7 in STS-12)
=======  ====================  =====================================================================

B1_MASK, B2_MASK, B3_MASK (0x0004 to 0x0006)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bits 7:0 are XORed into the transmitted B1 byte and into the B2 byte of every
slot selected in B2_SLOTS_LO and B2_SLOTS_HI. B3_MASK is XORed into the B3
offset of every slot whose SLOT_CFG.b3_corrupt is set, so that a downstream
check sees its bits in error in every SPE (specification, transmit overhead).
A mask of 0 corrupts nothing. A change applies from the next byte inserted.

B2_SLOTS_LO, B2_SLOTS_HI (0x0007, 0x0008)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bit s of B2_SLOTS_LO selects slot s (0 to 31), bit s of B2_SLOTS_HI selects slot
32 + s (s = 0 to 15). In STS-12 only bits 11:0 of B2_SLOTS_LO are used.

GROUPS (0x0009)
~~~~~~~~~~~~~~~

Bit g set makes slots g, g + 16 and g + 32 one STS-3c group with lead slot g
(STS-48, g = 0 to 15). In STS-12 bits 3:0 are used and group g is slots g,
g + 4 and g + 8. Changing bit g puts the three slots of group g into re-acquire
as one unit. Other slots are not disturbed.

BIST_SEL, BIST_RESULT (0x000A, 0x000B)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

BIST_SEL bit m selects macro m, and BIST_RESULT carries three bits per macro.

=====  =================  ===========================================================
m      macro              owner that must be stopped for BIST
=====  =================  ===========================================================
0..3   u_es0 to u_es3     rx_soft_reset = 1 and tx_soft_reset = 1, both paths in reset in STATUS
4      u_toh_replace      tx_soft_reset = 1, transmit path in reset in STATUS
5      u_toh_capture      capture_continuous = 0 and capture_busy = 0
6      u_seq_table        inject_en = 0
7      u_counters         counter_enable = 0 and counter_clear_busy = 0
=====  =================  ===========================================================

=======  ========  ==============================================================
bits     name      meaning
=======  ========  ==============================================================
7:0      done      macro m has finished its run
15:8     fail      macro m miscompared in its run
23:16    refused   macro m was selected while its owner was running
=======  ========  ==============================================================

A soft reset bit stops its path only once the reset has taken effect, so a
start that comes after the bit is written but before STATUS shows the path in
reset is refused.

bist_start clears BIST_RESULT. If any selected macro's owner is running, the
whole start is refused: no macro is tested, the refused bit of every such macro
and STATUS.bist_refused are set, and bist_busy stays 0. Otherwise the selected
macros run and bist_busy is 1 until every one is done. A start with BIST_SEL = 0
only clears BIST_RESULT. Results stay until the next bist_start or rst_n.

STICKY (0x000C)
~~~~~~~~~~~~~~~

=====  ==================  ==========================================================================
bit    name                set when
=====  ==================  ==========================================================================
0      los_seen            STATUS.los rises
1      lof_seen            STATUS.lof rises
2      oof_seen            STATUS.oof rises, except for the out-of-frame state that follows rst_n
3      held_seen           set by each refused command (SLOT_TX.held); writing 1 also clears every SLOT_TX.held
4      slip_seen           set by each store overflow or underflow (SLOT_TX.slip); writing 1 also clears every SLOT_TX.slip
5      count_lost          a counter event was lost because its counter was still pending
=====  ==================  ==========================================================================

The held and slip bits of a lane are cleared only while that lane's clocks
run. A clear written while they are stopped (LOS, a reset of the path) is lost
and the bits keep their value. A SLOT_TX bit that stays set, for example
after a clear lost while the lane clocks were stopped, does not set held_seen
or slip_seen again.

ENGINE_CFG[e] (0x0010 + e)
~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  ===============  ======================================================================
bits   name             function
=====  ===============  ======================================================================
7:0    start            address of the engine's first sequence word
8      run              0 to 1 restarts the engine at start; 0 stops it
=====  ===============  ======================================================================

Addresses for e at or above N_ENGINES are unmapped.

ENGINE_STATUS[e] (0x0030 + e)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  ===============  ======================================================================
bits   name             meaning
=====  ===============  ======================================================================
7:0    pc               address of the next word to fetch, or of the STOP word
8      active           run = 1 and not stopped
9      stopped          stopped at a STOP word
21:10  frames_left      frames without a fetch before the next fetch; 0 when the next frame fetches
=====  ===============  ======================================================================

SLOT_CFG[s] (0x0100 + s)
~~~~~~~~~~~~~~~~~~~~~~~~

=====  ===============  ======================================================================
bits   name             function
=====  ===============  ======================================================================
4:0    engine           engine whose commands the slot takes; a number at or above N_ENGINES selects none
5      seq_en           1: the slot takes its engine's commands
6      b3_corrupt       1: B3 corrupted by B3_MASK in every SPE
=====  ===============  ======================================================================

For a member of an STS-3c group the lead slot's SLOT_CFG governs and the
member's own is ignored. A change of engine or seq_en applies from the slot's
next H1 (transmit row 3), and of b3_corrupt from the slot's next B3 byte.

SLOT_RX[s] (0x0140 + s)
~~~~~~~~~~~~~~~~~~~~~~~

=====  ===============  ======================================================================
bits   name             meaning
=====  ===============  ======================================================================
9:0    pointer          accepted receive pointer, 0 to 782
11:10  state            0 NORM, 1 AIS, 2 LOP
12     member           slot is a member (not the lead) of an STS-3c group; fields 11:0 are the lead's
=====  ===============  ======================================================================

SLOT_TX[s] (0x0180 + s)
~~~~~~~~~~~~~~~~~~~~~~~

=====  ===============  ======================================================================
bits   name             meaning
=====  ===============  ======================================================================
9:0    pointer          transmitted pointer, 0 to 782; after an increment or decrement it shows the new pointer from the adjustment's H3 issue on
15:10  fill             elastic store fill in bytes, 0 to 40, sampled at the slot's H1 in transmit row 3
16     reacquire        slot is in re-acquire
17     held             a command was refused (window, pending or NDF range); cleared through STICKY bit 3
18     slip             a store overflow or underflow occurred; cleared through STICKY bit 4
19     pending          a deferred command is waiting for its spacing
=====  ===============  ======================================================================

For a member of an STS-3c group, pointer, reacquire, held, slip and pending
are the lead's, and fill is the member's own. In STS-12, SLOT_RX and SLOT_TX
of slots 12 to 47 read 0.

Counter store
-------------

COUNTERS at 0x0400 + index reads the counter store through its port B. Every
counter is a 32-bit saturating count of events since the last clear. Counting
needs CTRL.counter_enable. Events and the update rate are given in the
specification (counters).

==============  ====================================================================
index           count
==============  ====================================================================
5s + 0          slot s, B3 error bits (lead slot only for an STS-3c group)
5s + 1          slot s, received pointer increments
5s + 2          slot s, received pointer decrements
5s + 3          slot s, received NDF pointers accepted
5s + 4          slot s, transmitted pointer adjustments (increment, decrement or NDF)
240             B1 error bits
241             B2 error bits, all slots
242             frames received in frame
243             OOF declarations
244             LOF declarations
245             LOS declarations
246             frames transmitted
247             store overflow and underflow events
248 to 255      reserved, read 0
==============  ====================================================================

CMD.counter_clear and rst_n start a clear. The updater finishes the update
in progress, every event still waiting for its counter (line or lane) is
dropped, and then the 256 words are written with 0, one a cycle.
STATUS.counter_clear_busy is 1 from the command until the last word is
written, about 260 core cycles. Events that occur while it is 1 are not
counted. The store is not reset otherwise.

Sequence table
--------------

SEQ_TABLE at 0x0800 + a holds word a (0 to 255) of the sequence table. Every
word is one instruction.

=======  ========  ===========================================================================
bits     field     meaning
=======  ========  ===========================================================================
31:29    op        0 WAIT, 1 INC, 2 DEC, 3 NDF, 4 LOOP, 7 STOP; 5 and 6 act as STOP
28       reserved  0
27:16    frames    frames without a fetch after this word's frame
15:8     arg       NDF: signed pointer delta (two's complement); LOOP: count, 0 is forever
7:0      target    LOOP: address to jump to
=======  ========  ===========================================================================

Engine behaviour
~~~~~~~~~~~~~~~~

An engine fetches at most one word per transmit frame, in rows 0 to 2, and its
command for that frame reaches the slots before transmit row 3, where the
pointer bytes are. A word fetched in frame f takes effect in frame f, and the
next fetch is in frame f + frames + 1.

======  ======================================================================================
op      action in the frame of the fetch
======  ======================================================================================
WAIT    no command
INC     positive justification (pointer + 1) on every slot that takes this engine
DEC     negative justification (pointer - 1) on every slot that takes this engine
NDF     new pointer = pointer + arg with NDF set, on every slot that takes this engine
LOOP    no command; jump to target or fall through, as below
STOP    no command; the engine stops with pc at the STOP word and ENGINE_STATUS.stopped set
======  ======================================================================================

The pc counts up by one after every word except a taken LOOP and STOP, and
wraps from 255 to 0. An engine has one loop counter, so loops do not nest.
LOOP with count n from 1 to 255 makes the body from target up to the LOOP
word run n times in all: the first time a LOOP is reached the counter is
loaded with n - 1, and each LOOP then jumps while the counter is above 0,
counting it down, and falls through (clearing the loop) when it is 0. LOOP
with count 0 always jumps.

Setting run from 0 to 1 clears the engine's state (loop counter, frame count,
stopped) and fetches the word at start in the next transmit frame in which
inject_en is 1. Clearing run stops the engine from the next frame. inject_en
and a new run are taken when the frame's first word (row 0, column 0, k 0) is
issued. That word reaches tx_data through the transmit pipeline and FIFO 176
to 184 ns after its issue at the nominal clocks (about 14 periods of
tx_ref_clk), and about 85 ns after it in the first frame after the transmit
path starts, while the FIFO is empty. Both figures were measured in simulation
of the testbench's pointer run. In a frame that starts with
it 0 the engines keep their state, fetch nothing, count no frames and give no
commands. A command given for a frame stays for that frame when inject_en is
cleared during it.

What a slot does with a command (window 4 to 36, spacing, deferral, NDF range)
is given in the specification under justification by command.

Replacement store
-----------------

TOH_REPLACE at 0x1000 + a holds word a (0 to 511) of u_toh_replace. Rows are
r = 0 to 8 of the frame. TOH byte t of a row (t = 0 to 143) is the byte of slot
b in TOH column c (c = 0 to 2), with t = 48c + b. In STS-12 only b = 0 to 11
is used.

=====================  ====================================================================
word                   content
=====================  ====================================================================
36r + i (0 to 323)     image: bits 8j+7..8j hold TOH byte t = 4i + j of row r (j = 0 to 3)
324 + 5r + m           replace bits: bit k set means TOH byte t = 32m + k of row r is replaced
369 to 511             stored and read back, and not used by the datapath
=====================  ====================================================================

Bits 31:16 of the replace words with m = 4 are stored and read back, and not
used by the datapath. A byte whose replace
bit is set is transmitted from the image unless it is generated (A1, A2, B1,
B2, H1, H2, H3), which always wins.

The transmit side reads the five replace-bit words of row r + 1 at the issues
of row r, column 3, k 0 to 4, and those of row 0 first after a transmit reset
or a restart of its clock. An image word is read only for a TOH word that has
a replace bit set in one of its lanes, 3 cycles before the word is inserted.
A change of a replace bit therefore applies from the next read of its row's
bits, and a change of an image word from the next read of that word.

After rst_n, tx_toh writes 0 to the 45 replace-bit words (324 to 368), one
word a core cycle from the release of the chip reset in core_clk, which takes
45 core cycles (0.39 us). SPI accesses to the store wait until the clear is
done, and the first transmit frame starts after it. Soft resets do not clear
the store. The image words 0 to 323 are not cleared. An image word is not read
while the replace bits of its bytes are 0, so its contents do not matter until
software sets one of them. BIST leaves the whole store unspecified, so
software writes all 45 replace-bit words, and the image words it selects,
after a run.

Capture store
-------------

TOH_CAPTURE at 0x2000 + a reads word a of u_toh_capture. Words 0 to 323 hold
the received, descrambled overhead in the image layout of the replacement
store. In STS-12 only the words that hold slots 0 to 11 (i = 12c, 12c + 1,
12c + 2) are written. Words that capture does not write keep their old,
unspecified contents.

CMD.capture_arm clears capture_done and sets capture_busy. The first received
frame whose A1 word reaches rx_toh at least 4 core cycles after the arm is
written from A1 on. capture_busy clears and capture_done is set 1 to 2 cycles
after its last TOH word (row 8, column 2, k 11). With CTRL.capture_continuous
set, the image is rewritten in every received frame, from the first frame
start at least 4 cycles after the bit is set. Clearing the bit stops the
writes within 4 cycles. In STS-12 each word is written after its fourth
byte. Capture writes only while the framer is in frame. A receive reset
cancels an armed or running single-shot capture.

Shared resources and collisions
-------------------------------

The following table lists every resource on which requests can meet, and the
outcome.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - resource
     - requests
     - outcome
   * - u_toh_replace (single port)
     - transmit prefetch, SPI read or write
     - The transmit read has priority and is never delayed. An SPI access is
       made in the next cycle without a transmit read and without another SPI
       access outstanding (at most 64 core cycles), so the two never share a
       cycle, and a transmit read after the SPI write returns the new word. A
       word is never torn, but one transmitted frame can carry some words
       before and some after an SPI change, and which frame first shows a
       change is free. To change a byte and its replace bit together, write
       the image word first. SPI accesses are served during a transmit reset
       and at LOS.
   * - u_toh_capture (single port)
     - capture write, SPI read
     - The capture write has priority. An SPI read is answered 2 core cycles
       after its request, or later by the capture writes in the way, and
       returns the word as stored then. During a continuous capture, or a
       single-shot capture that is busy, a read returns the word of the frame
       being written or of the frame before; the order is free. After
       capture_done every word is from one frame. SPI reads are served during
       a receive reset.
   * - u_seq_table (single port)
     - engine fetch, SPI read or write
     - Engine fetches have priority. An SPI access is made in the next cycle
       without a fetch (at most N_ENGINES + 8 core cycles), so the two never
       share a cycle. A fetch before the write reads the old word and a fetch
       after it the new one.
   * - u_counters (two port)
     - updater read-modify-write on port A, SPI read on port B
     - When an SPI read addresses the counter that port A writes in the same
       cycle, the read is retried in the next cycle and returns the newly
       written value. A read in any other cycle returns the value stored at
       that cycle. A read during counter_clear_busy returns the old value or 0.
   * - u_es0 to u_es3 (two port)
     - receive write on port A, transmit read on port B
     - Never meet on one address: a read of a slot's word written in the same
       cycle cannot occur, because a read is refused (underflow) when the slot
       holds no byte and a write when it holds 40.
   * - any macro under BIST
     - BIST, owner, SPI
     - BIST owns the macro until bist_busy clears, and the owner's clock gates
       stay open for it. SPI writes to it are dropped and SPI reads return 0.
       An owner restarted by software during the run reads unspecified data
       and its writes are lost. The BIST result is not affected.
   * - BIST start
     - bist_start while an owner runs
     - Refused as a whole, STATUS.bist_refused and BIST_RESULT.refused set.
   * - STICKY, held and slip bits
     - hardware set, SPI clear in one cycle
     - The bit stays set.
   * - CMD commands
     - a command while its unit is busy
     - Ignored (capture_arm while capture_continuous or capture_busy,
       counter_clear while counter_clear_busy, bist_start while bist_busy).
   * - register bank
     - SPI write, hardware read of the same field
     - A field written by SPI is used by the datapath from the next cycle after
       the write is performed. Frame-based settings (SLOT_CFG, masks, B2_SLOTS)
       apply from the next frame or byte as stated with each register.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 26 28 30

   * - reset
     - minimum length
     - resets
     - ports while in reset
   * - rst_n
     - 100 ns low
     - the whole chip: every clock domain, register bank, SPI slave, and a
       counter clear and a clear of the replace-bit words follow
     - rx_data dropped, tx_data 0, SPI ignored, spi_miso 0
   * - rx_soft_reset (CTRL bit 2)
     - the bit set and then cleared by a second SPI write; hardware holds the
       reset for at least 16 core cycles after the bit is set
     - rx_clk domain and the receive pipeline in core_clk (FIFO read side, LOS
       detector, framer, rx_toh, interpreters, lane write side, capture
       control)
     - rx_data dropped, SPI reads of the capture store served
   * - tx_soft_reset (CTRL bit 3)
     - as rx_soft_reset
     - tx_ref_clk domain and the transmit pipeline (transmit timing, lane read
       side and generators, tx_toh, scrambler, transmit FIFO both sides)
     - tx_data 0, tx_clk running, SPI access to the replacement store served
   * - CTRL.sts12 change
     - 16 core cycles, applied by hardware
     - both soft resets at once
     - as both soft resets

Each reset asserts asynchronously and is released synchronously in each clock
domain by its own two-flop synchronizer. The path is out of reset when
STATUS.rx_in_reset or STATUS.tx_in_reset reads 0, at the latest 250 ns after
the write that clears the bit while the path's line clock runs, or otherwise
two core cycles after the second edge of that clock once it runs again. A
soft reset holds its path while the bit is set and for 16 core cycles after
the bit is cleared. From then on the first word on rx_data and the first word
on tx_data are part of normal traffic. The SPI slave and the
register bank are reset by rst_n only.

A soft reset leaves the counters and STICKY as they are. It clears the part
of SLOT_TX that its path keeps: a receive reset the overflow part of
SLOT_TX.slip, a transmit reset SLOT_TX.held, the underflow part of
SLOT_TX.slip and every pending command. Between a receive reset and the
slot's re-acquire SLOT_TX.fill keeps its last value. An event that a source
holds when its path's reset asserts is lost (specification, Resets).

Test ports
----------

In shift mode test_mode and scan_en are 1 and every clock pad runs at 20 MHz
(50 ns). Chain k (k = 0 to 7) enters on rx_data[4k] and leaves on tx_data[4k].
Chain 0 holds the rx_clk registers, chain 7 the tx_ref_clk registers and
chains 1 to 6 the core_clk registers. The scan ports keep the figures of the
line buses (input 1.0 to 5.1 ns, output 1.0 to 6.4 ns, 10 pF) against the
clock of their own chain at its pin. test_mode forces every clock gate on and
bypasses the reset synchronizers, and selects the chain outputs onto
tx_data[4k]. Chains 1 to 6 enter through a retiming register clocked on the
falling edge of core_clk, so each is one stage longer than its scan flops. A
scan input that changes 1.0 to 5.1 ns after a rising edge of core_clk at its
pin is taken at the falling edge that follows.
