pji_chip specification
======================

pji_chip is the pointer-justification and BIP error injector of an analyzer
line card that sits in-line on a live STS-48/STM-16 span. A 32-bit receive bus
enters on the west edge at 77.76 MHz and passes through an asynchronous FIFO
into a 115 MHz core. There it is framed, descrambled and pointer-processed, and
the payload of every STS-1 slot is buffered in one of four elastic stores.
Sequence engines force pointer justifications and new-data-flag jumps on
selected slots, and a pointer generator rewrites H1, H2 and H3. B1 and B2 are
recomputed, B3 passes through, and any of them can be corrupted by a mask.
Transport overhead is generated, replaced from a store or passed through, and
can be captured. The frame is rescrambled and leaves through a second
asynchronous FIFO on the east edge at the card's 77.76 MHz reference. An SPI
slave gives access to the registers, the stores and the counters. The same
pins carry the card's STM-4 port as STS-12, one byte a cycle on lane 0.

The chip is one flat level, pji_chip, with a 91-pad ring, about 80,000
synthesized standard cells and eight SRAM macros in IHP SG13G2. The ports, the register
map and the store layouts are given in the interface document.

Frame format and numbering
--------------------------

An STS-48 frame is 9 rows of 4,320 bytes, carried as 9,720 words of 32 bits,
1,080 words a row. Byte lane L is bits 8L+7..8L of a word, and lane 0 is sent
first. In each 48-byte group of a row, byte b (0 to 47) belongs to slot b, so
word w of a group carries slots 4w to 4w+3 and lane L always carries the
twelve slots with b mod 4 = L. Inside a lane the slot is k = b div 4
(0 to 11).

In STS-12 one byte a cycle arrives on lane 0. A row is 1,080 bytes and a frame
9,720 bytes, so frame positions are counted in words exactly as in STS-48, with
one byte in each word. Slot b = 0 to 11 is carried on lane 0 with k = b.

A word's position is its row (0 to 8), column (0 to 89) and k (0 to 11), with
word index 12 x column + k in the row. Columns 0 to 2 are transport overhead
(TOH) and the others payload.

STS-3c groups
~~~~~~~~~~~~~

STS-48 is built as sixteen STS-3 interleaved byte by byte, so the three STS-1
of STS-3 number g + 1 are slots g, g + 16 and g + 32 (g = 0 to 15). They share
lane g mod 4, with k = g div 4, g div 4 + 4 and g div 4 + 8. In STS-12 the
groups are slots g, g + 4 and g + 8 (g = 0 to 3) on lane 0. In both modes a
group is k0, k0 + 4 and k0 + 8 of one lane. When GROUPS bit g is set, slot g
is the lead, the group's SPE is one STS-3c (AU-4) SPE in which the bytes of
the three slots alternate in that order, and the three slots move in lockstep.
Pointer units in an STS-3c are three bytes, one in each slot.

Transport overhead positions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

TOH byte (row r, column c, slot b) is byte t = 48c + b of the row's overhead
image, in both modes. The table names the bytes of slot 0 except where stated.

===  ===========  ===========  ===========
row  column 0     column 1     column 2
===  ===========  ===========  ===========
0    A1           A2           J0
1    B1           E1           F1
2    D1           D2           D3
3    H1           H2           H3
4    B2           K1           K2
5    D4           D5           D6
6    D7           D8           D9
7    D10          D11          D12
8    S1           M1 (slot 2)  E2
===  ===========  ===========  ===========

A1, A2, H1, H2, H3 and B2 are present in every slot. M1 is in slot b = 2, the
third STS-1 in order of appearance, at row 9 column 3N + 3 of the STM-N frame
in the numbering of ITU-T G.707 (Multiplex section overhead) and in STS-1
number 3 in GR-253-CORE (Line Overhead). This holds in STS-48 and STS-12.

Payload positions of a slot are numbered 0 to 782 from the byte after H3 in
row 3, 87 a row, continuing through rows 4 to 8 and rows 0 to 2 of the next
frame. The pointer gives the position of J1.

Pipeline and latency
--------------------

The core accepts one word per cycle. Every stage advances on every core cycle
with a valid bit, so no stage stalls, and SPI and BIST take only cycles that
the datapath leaves free.

=====  ===========  ==========================================================================
stage  unit         work
=====  ===========  ==========================================================================
1      rx_fifo      receive FIFO read register
2      framer       bit-offset alignment, one 32:1 selection from a 64-bit window (8:1 in STS-12)
3      framer       descrambler, B1 accumulation on the aligned, still scrambled word
4      rx_toh       frame position, TOH decode, B1 and B2 check, capture and pass-through write
5      lane         pointer interpreter, B3 check
6      lane         elastic store write
7      lane         elastic store read address, latched by the macro
8      lane         SRAM read data register
9      lane         pointer generator, H1/H2/H3 rewrite, B3 corruption, path AIS
10     tx_toh       TOH insertion, B1 and B2 insertion and corruption
11     scrambler    scrambler, B1 accumulation
12     tx_fifo      transmit FIFO write
=====  ===========  ==========================================================================

A word read from the receive FIFO in core cycle n is written to the elastic
store in cycle n + 5. A byte whose read address is latched in cycle m is
written to the transmit FIFO in cycle m + 5. The latency is the number of
cycles in which the byte is in the pipeline, both ends counted and the
residence in the store (m - n - 6 cycles) left out. It is 12 cycles, fixed,
counted from the receive FIFO read that completes the aligned word.

Counted from the read of the raw word that holds a byte's first bit, it is 12
cycles when the whole byte lies in the completing raw word. At a bit offset o
(below) the byte of aligned lane L starts in the previous raw word when
8L < o (in STS-12 whenever o > 0), and the latency is then 12 plus the
interval between the two reads. At the nominal clocks the receive FIFO
delivers words one or two cycles apart, so the latency is at most 14 cycles,
within the specification's limit of 14. The latency bench
(tests/unit/latency_tb.sv) measures it at every offset in both modes.

Receive side
------------

Receive FIFO
~~~~~~~~~~~~

rx_data is captured by a register beside the rx_clk pad and written into a
16-word flip-flop FIFO with Gray pointers and two-flop synchronizers. The core
reads one word whenever the FIFO is not empty. Because the core reads faster
than the line writes, the FIFO never fills while core_clk runs. The write side
writes only while both sides are out of reset. In STS-48 it also waits until
bits 31:8 have been captured once, on the first edge of their gated clock,
whose enable reaches the rx_clk domain two edges after the receive reset, so
that no word carries stale upper bytes. The words that arrive meanwhile are
not written.

Framing
~~~~~~~

The framing pattern is the 64 serial bits A1 A1 A1 A1 A2 A2 A2 A2 (A1 = 0xF6,
A2 = 0x28) at one bit offset, with every bit exact. In STS-48 it is the last
A1 word and the first A2 word of row 0 (frame words 11 and 12), and in STS-12
the last four A1 bytes and the first four A2 bytes (frame bytes 8 to 15). The
frame starts (row 0, column 0, k 0) 12 words before the first A2 word in both
modes.

The aligned word at offset o (0 to 31) is the last o bits of the previous raw
word in serial order followed by the first 32 - o bits of the current one. In
STS-12 the aligned byte is formed the same way from raw bytes, with o = 0
to 7. STATUS.offset shows o. An aligned word leaves the alignment stage in the
cycle after the raw word that completes it is read, at every offset.

Out of frame (OOF), the framer compares every aligned word at all 32 offsets
(8 in STS-12). The lowest matching offset becomes the candidate and the frame
count starts there. Matches at other offsets are ignored while a candidate is
held. Exactly 9,720 words later the pattern is checked at the candidate
offset. A match puts the framer in frame. Without one, a match at another
offset in that same word becomes the new candidate, and otherwise the hunt
starts again.

In frame, the pattern is checked once a frame at the frame offset, on the
aligned frame word 12 (15 in STS-12) that completes it. A pattern with any bit wrong is errored. The fourth
consecutive errored pattern declares OOF, and the hunt starts with the next
word.

Loss of frame (LOF) follows GR-253-CORE (Loss of Frame) with an integrating
timer of received words. Words received while OOF are counted from reset on,
and short periods in frame do not reset the count. LOF is declared when the
count reaches 233,280 words (24 frames, 3 ms). It clears, and the count
returns to 0, when the framer has been in frame for as many consecutive words.
Neither timer moves while rx_clk is stopped, a case that LOS covers. Note that
the time out of frame before the first lock after reset counts, so the first
LOF can follow its OOF by less than 3 ms.

Loss of signal
~~~~~~~~~~~~~~

The LOS detector runs on the received words before descrambling. LOS is
declared 2 core cycles after the receive FIFO read of the 2,400th consecutive
all-zero word (bits 31:0, or 7:0 in STS-12), about 30.9 us after the zeros
start. It is also declared 2 core cycles after 256 consecutive core cycles
without a FIFO read (2.2 us), which covers a stopped rx_clk. After reset LOS
is 0 until one of these conditions is seen.

LOS forces the framer to hunt. STATUS.in_frame is 1 only while the framer is
in frame and LOS is 0, so STATUS.oof is 1 during LOS. LOS clears when the
framer finds a pattern 9,720 words after a good one at the same offset and no
LOS condition has occurred since that earlier pattern, following GR-253-CORE
(Loss of Signal). STATUS.in_frame rises one cycle after LOS clears.

The receive FIFO read side, the LOS detector and the framer's hunt are on the
always-on branch of core_clk, so they keep running at LOS and LOS can clear.

Descrambling
~~~~~~~~~~~~

The frame-synchronous scrambler has the generator x^7 + x^6 + 1 and is reset
to all ones at the first bit after the last TOH byte of row 0 (word 36 of the
frame in both modes). Row 0's TOH is not scrambled. Each scrambler bit is XORed
onto the data bit in serial order. The same sequence is used on transmit.

B1 and B2 check
~~~~~~~~~~~~~~~

B1 is the BIP-8 of every bit of the previous frame as received, still
scrambled, so it is accumulated on the aligned word before the descrambler.
It is compared with the descrambled B1 byte of the next frame. B2 of slot b
is the BIP-8 of the slot's bytes of the previous frame after descrambling,
except TOH rows 0 to 2, compared with the slot's B2 byte. Mismatched bits are
counted (counters 240 and 241).

When the receive clock gate opens (in frame after OOF or LOS, or after a
receive reset), the rest of the current frame is not passed on, and words
reach the lanes from the next frame start. That first full frame is not
checked, and the B1 and B2 bytes of the second full frame are the first
checked.

Capture and pass-through
~~~~~~~~~~~~~~~~~~~~~~~~

rx_toh writes the descrambled TOH of a frame into the capture store while a
capture runs (interface document, capture store). It also hands the 20
pass-through bytes J0, E1, F1, D1 to D12, K1, K2, S1 and E2 of slot 0 and M1 of
slot 2 to tx_toh as each arrives, and marks the end of the received frame at
the word after E2 (row 8, column 3, k 0). Only frames received in frame are
passed on, from their first frame start.

Pointer interpretation
----------------------

Each slot has an interpreter with the states NORM, AIS and LOP of
GR-253-CORE (Pointer Processing). H1 and H2 of a slot give the NDF bits (H1
bits 7:4), the ss bits (ignored) and the 10-bit pointer, whose I bits are
pointer bits 9, 7, 5, 3, 1 and D bits 8, 6, 4, 2, 0. NDF is normal for 0110
and the values one bit from it, and enabled for 1001 and the values one bit
from it. Each frame's H1/H2 is classified:

=================  ======================================================================
indication         condition
=================  ======================================================================
AIS                H1 and H2 all ones
NDF enabled        NDF enabled and pointer 0 to 782
increment          NDF normal, at least 3 of the 5 I bits and at most 2 of the 5 D bits
                   inverted against the accepted pointer, and the last NDF enabled,
                   increment or decrement taken more than 3 frames before
decrement          NDF normal, at least 3 of the 5 D bits and at most 2 of the 5 I bits
                   inverted, and the last NDF enabled, increment or decrement taken more
                   than 3 frames before
normal             NDF normal and pointer 0 to 782, equal to the accepted pointer
new pointer        NDF normal and pointer 0 to 782, different and not an increment or
                   decrement
invalid            anything else
=================  ======================================================================

=======  =========================================================  ======================================
state    event                                                      result
=======  =========================================================  ======================================
NORM     increment or decrement                                     pointer +1 or -1 (mod 783), counted
NORM     NDF enabled                                                pointer taken at once, counted
NORM     3 consecutive equal new pointers                           pointer taken, not counted as NDF
NORM     8 consecutive invalid or NDF enabled                       LOP
NORM     3 consecutive AIS                                          AIS
AIS      NDF enabled                                                NORM at that pointer, counted
AIS      3 consecutive equal valid pointers (NDF normal, 0 to 782)  NORM at that pointer
AIS      8 consecutive invalid                                      LOP
LOP      3 consecutive equal valid pointers (NDF normal, 0 to 782)  NORM at that pointer
LOP      3 consecutive AIS                                          AIS
=======  =========================================================  ======================================

An NDF enabled, increment or decrement taken in frame n therefore blocks
increments and decrements in frames
n + 1 to n + 3, where a pointer with a majority of its I or D bits inverted is a
new pointer (or invalid), and frame n + 4 can carry the next one. A pointer
taken from 3 equal new pointers starts no such wait, and after reset none is
running. Each run counts consecutive frames of its own indication, and any other
indication ends it. In NORM both invalid pointers and NDF enabled count
towards the run of 8. A run of equal new pointers restarts when a different
one arrives. NDF enabled in LOP changes no state. An interpreter starts in LOP
after reset. Its state is kept while the receive path is out of frame,
because its clock is gated then.

In an STS-3c group the lead's interpreter governs all three slots. The
members must carry the concatenation indication (NDF enabled, pointer bits
all ones, so H1 = 1001xx11 and H2 = 0xFF), and 8 consecutive frames without
it on either member put the group in LOP. An all-ones H1/H2 on a member
counts neither as the indication nor against it. After the eighth bad frame
every further bad frame keeps the group in LOP. A change of the group's
GROUPS bit or of CTRL.sts12 puts the interpreters of the three slots into LOP.
A member's increment, decrement and NDF counters stay at 0.

The interpreter marks the byte at the accepted pointer as J1. On an increment
the byte after H3 is a stuff byte and is not written to the store, and on a
decrement H3 carries a payload byte and is written. At a decrement from
pointer 0 that byte is the J1, and the pointer becomes 782.

B3 check
~~~~~~~~

B3 of a slot is the BIP-8 of its previous SPE (783 bytes from J1, including
the byte carried in H3 and excluding the stuff byte), found in the SPE byte 87
bytes after J1. For a group it covers the whole STS-3c SPE and sits 87 bytes
after J1 in the lead's own bytes. Mismatched bits are counted at the lead
(counter 5s). The first SPE after the interpreter reaches NORM, and the first
after a receive restart of the lane, is not checked, since the check has seen
only part of it.

Elastic stores
--------------

Each lane has a two-port 512x16 store. Slot k of the lane owns words 40k to
40k + 39, and each word is {6'b0, valid, J1 marker, byte}. Port A is written by
the receive side with every payload byte of the slot (all payload positions,
plus H3 on a received decrement, less the stuff byte on a received
increment). Port B is read by the transmit side with one byte for every
transmitted payload position of the slot (less the stuff byte of its own
positive justification, plus H3 on its own negative one). Both run modulo 40
inside the slot's region.

The fill is the number of bytes written and not yet read, 0 to 40, kept as
the difference of a write and a read pointer with a lap bit. It is sampled at
the slot's H1 issue in transmit row 3, where the generator decides the frame's
adjustment, and reported in SLOT_TX.fill. A write that finds 40 bytes is an
overflow and a read that finds none an underflow. The write pointer moves at
the macro's write edge and the read pointer two cycles after the macro latches
the read address, so the overflow check can refuse a write one read early, at
a fill of 39. Neither access is made, the slot enters re-acquire,
SLOT_TX.slip and STICKY bit 4 are set, and counter 247 counts it. A read
therefore never addresses the word being written, which the macro's ports do
not arbitrate.

Re-acquire
~~~~~~~~~~

Every slot has a re-acquire state, owned by the pointer generator. An STS-3c
group enters and leaves it as one unit. A slot enters it on:

* rst_n, a receive reset or a transmit reset
* LOS, OOF or LOF
* its interpreter entering LOP or AIS
* its lane gate opening
* a change of CTRL.sts12
* a change of the GROUPS bit of its group
* an overflow or underflow of its store

In re-acquire the slot sends path AIS (H1, H2, H3 and every payload byte all
ones). Receive writes are discarded until the interpreter is in NORM and the
next J1 arrives, which is written at region offset 0. The members of a group
start writing in the same column as the lead's J1. A trigger seen by the
receive side starts the discarding at once. A trigger seen by the transmit
side sets a request, on which the receive side discards and returns its write
pointer to offset 0. The transmit side waits with its read pointer at
offset 0.

Reads start at the first payload position of the slot whose preceding issue
of that slot found at least 20 bytes written, so the first read finds 20 or
21 bytes. The first byte read is the J1, and its position becomes the
transmit pointer. For a group it is the lead's position and the three slots
share one read offset. The bytes read up to the next H1 are still sent as path
AIS. That H1/H2 carry the pointer with NDF 1001, SLOT_TX.reacquire clears at
that H1, and from the payload position after its H3 on the slot carries the
SPE. Commands that reach a slot in re-acquire are dropped without setting
SLOT_TX.held, and a pending command is cleared.

When a J1 marker is read at a position other than the transmit pointer outside
re-acquire, for example after a received NDF, that position becomes the
pointer and is sent with NDF set in the next frame. At the slot's own
decrement from pointer 0 the byte read in H3 carries the J1, which starts the
count to that SPE's B3 byte, and the pointer 782 stands.

Pointer generation and justification
------------------------------------

The generator sends H1 = {NDF, ss = 00, pointer[9:8]} and H2 = pointer[7:0]
with NDF 0110, or 1001 in a frame that carries a new pointer. H3 is 0x00
unless it carries data. A positive justification inverts the I bits of the
old pointer, puts the stuff byte 0x00 after H3, and the pointer is one higher
from the next frame. A negative one inverts the D bits, carries a payload
byte in H3, and the pointer is one lower from the next frame. Pointers wrap
modulo 783. Members of a group carry H1 = 0x93 and H2 = 0xFF, and their H3
and stuff bytes follow the lead.

Justification by fill
~~~~~~~~~~~~~~~~~~~~~

The generator acts on the measured fill of the slot, never on a count of
commands. At the sampled fill:

==================================  ========================================
condition                           own correction
==================================  ========================================
fill at most 4                      positive justification
fill at least 36                    negative justification
no sequence running, fill below 18  positive justification
no sequence running, fill above 22  negative justification
==================================  ========================================

A sequence is running on a slot while its SLOT_CFG.seq_en is 1, its engine
number is below N_ENGINES, the engine is active and CTRL.inject_en is 1.
Otherwise the fill is brought back towards 20.

Justification by command
~~~~~~~~~~~~~~~~~~~~~~~~

In each transmit frame every slot that takes a running engine receives that
engine's command (none, increment, decrement or NDF with a delta) at its H1.
A command is carried out only when the fill sampled at that H1, changed by the
command, stays within 4 to 36, counting both ends. A command outside that
window is not carried out and sets SLOT_TX.held.

After every adjustment, its own or commanded, at least three frames pass
without one, so adjustments are at least four frames apart. The NDF that ends
re-acquire and the NDF that follows a J1 read at an unexpected position are
sent whatever the spacing, and they start the spacing too. At each H1 outside
re-acquire the generator takes the first case that applies:

====  =================================================  =============================================
case  condition                                          result
====  =================================================  =============================================
1     NDF due after an unexpected J1                     the NDF is sent
2     inside the spacing                                 nothing is sent
3     own correction due (table above)                   the correction is sent
4     a command pending or new                           the pending one, or else the new one, is carried out or refused
====  =================================================  =============================================

In cases 1 to 3 a new command becomes the slot's one pending command
(SLOT_TX.pending), or is refused and sets SLOT_TX.held when one is already
pending. In case 4 a new command that arrives while one is pending becomes
the pending command once the old one has been carried out or refused. A
transmit reset clears a pending command.

An NDF command with delta d sets the pointer to P + d with NDF 1001. The read
offset moves by the same amount, so the fill changes by +d. For d > 0 the d
payload positions from P on carry 0x00 and are not read from the store. For
d < 0 the last -d bytes of the old SPE are skipped. The command is refused,
setting SLOT_TX.held, when P + d leaves 0 to 782 or the fill would leave 4 to
36, so the magnitude of d is at most 16 from a fill of 20. For a group d is
in three-byte pointer units and each slot moves d bytes.

Sequence engines
~~~~~~~~~~~~~~~~

N_ENGINES engines (8; 8 to 24 allowed) run programs from the 256-word sequence
table. The engines are shared: each slot selects any engine by number in
SLOT_CFG.engine, several slots may take one engine, and net movement, spacing
and the pending command are kept per slot. All 48 slots can therefore run
sequences at once. The word format and the engine's behaviour are given in the
interface document (sequence table). Engines sit in the south band and pass
their commands to the lanes over a pipelined bus ahead of transmit row 3.

Transmit overhead
-----------------

Each transmitted TOH byte comes from the first source that applies:

==========================  ==============================================================
source                      bytes
==========================  ==============================================================
generated                   A1 (0xF6) and A2 (0x28) in every slot, B1 of slot 0, B2, H1, H2 and H3 in every slot
replacement store           any byte whose replace bit is set
pass-through                J0, E1, F1, D1 to D12, K1, K2, S1, E2 of slot 0 and M1 of slot 2
fixed                       0x00
==========================  ==============================================================

tx_toh keeps the pass-through bytes in three banks of 20, so that the bank
being sent is never written. The bytes of the frame being received go into
one bank. At the end of that frame it becomes the last complete bank, and
writing moves on to the bank that is neither complete nor being sent. When the
first word of a transmit frame (row 0, column 0, k 0) is issued, the last
complete bank becomes the bank sent for the whole frame. A transmit frame
therefore takes all its pass-through bytes from the last received frame that
was completed before, or in the same cycle as, the issue of its first word.

A bank is sent only if its J0 was written after the last transmit reset or
restart of the transmit clock, because writes are lost while that clock is
stopped. Otherwise the 20 bytes are sent as 0x00, as they are after rst_n or
a transmit reset. The last complete bank is kept while nothing is received.
When transmit and receive frames slip against each other one set is sent
twice or skipped, which a J0 trace sees once in each slip.

B1 is the BIP-8 of the previous transmitted frame after scrambling, XORed with
B1_MASK. B2 of slot b is the BIP-8 of the slot's bytes of the previous frame
before scrambling except TOH rows 0 to 2, XORed with B2_MASK where the slot is
selected in B2_SLOTS. Both are computed over the frame as sent, so a mask
shows as that many errors in every frame. The first frame after the transmit
path starts carries B1 and B2 of 0x00, XORed with the masks.

B3 passes through in the payload and is not recomputed. The B3 byte is the
byte 87 bytes after each J1 read from the store (in the lead's bytes for a
group). Because the next SPE's B3 covers the B3 byte just sent, XORing every
B3 with the same mask would show errors in the first SPE only. Each slot (or
group) therefore keeps an 8-bit B3 offset. The offset is 0 in re-acquire, and
the first B3 byte after the H1 that ends re-acquire is the first to take
B3_MASK. At every B3
byte the offset is first XORed with B3_MASK if SLOT_CFG.b3_corrupt is set, and
the B3 byte is then sent XORed with the offset. A downstream B3 check sees the
mask's bits in error in every SPE while b3_corrupt is set, and none once it is
cleared.

Scrambling, start and squelch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The transmit frame is scrambled with the receive side's sequence, row 0's TOH
left clear. When the transmit path leaves reset or its clock restarts after
LOS, tx_toh first reads the replace bits of row 0, and the first word of the
frame, A1, is issued 8 core cycles later. After rst_n the read waits for the
clear of the replace-bit words (interface document, replacement store). From
then on the transmit timing issues a word in every cycle in which the
transmit FIFO's fill plus the words still in the pipeline is below 16.

tx_data is forced to zero by the output registers while LOS or CTRL.squelch
is set. The condition passes through a core_clk register and a two-flop
synchronizer, so tx_data follows it from the third or fourth rising edge of
tx_ref_clk after that register changes. Under squelch the transmit path runs
on and the FIFO is still read, so the frame keeps its phase and is sent again
from where it stands when squelch clears. At LOS the transmit datapath clocks
stop as well, and the frame restarts at A1 when they run again. tx_clk keeps
running in both cases, and tx_data[31:8] is 0 in STS-12.

Counters
--------

Events are counted in the counter store, whose layout is given in the
interface document. Nine sources send events: rx_toh, the transmit timing,
and the receive and the transmit part of each lane. Each source sends at most
one event a cycle, with a counter index and an amount. An event is counted
only while CTRL.counter_enable is 1 and no clear runs.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - counter
     - source
     - event
   * - 5s + 0
     - lane receive
     - B3 error bits of a checked SPE, sent only when not 0 (1 to 8)
   * - 5s + 1 to 5s + 3
     - lane receive
     - increment, decrement or NDF accepted by the interpreter
   * - 5s + 4
     - lane transmit
     - every increment, decrement and NDF sent, including the NDF that ends
       re-acquire and the NDF after an unexpected J1
   * - 240, 241
     - rx_toh
     - B1 and B2 error bits of a frame, sent only when not 0 (B1 1 to 8, B2 summed
       over the slots, 1 to 384)
   * - 242
     - rx_toh
     - every frame start that reaches rx_toh
   * - 243
     - rx_toh
     - every change from in frame to OOF, also when LOS forces it, but not the OOF
       after reset
   * - 244, 245
     - rx_toh
     - LOF declared, LOS declared
   * - 246
     - tx_timing
     - one cycle after the last word of a frame is issued, so a frame cut short by
       LOS or a reset is not counted
   * - 247
     - lane
     - every overflow (receive part) and underflow (transmit part)

Member slots of an STS-3c group send no events, and the group counts at its
lead. rx_toh sends its events in the order LOS, LOF, OOF, B1, B2, frame when
several are due. A lane's overflow events wait for a cycle without another
receive event and are then merged into one event whose amount is their
number.

Every counter has one pending entry between its source and the store, and a
B3 entry keeps its amount. An updater on port A makes one read-modify-write
every 4 core cycles, line counters first and then lanes 0 to 3 in order, so a
burst of events on all 248 counters is written within about 1,000 core
cycles. An event that finds its own counter still pending is lost and sets
STICKY.count_lost. Each counter takes at most one event per frame in normal
traffic, so nothing is lost then. Counts saturate at 0xFFFFFFFF.

Reference model
---------------

model/pji_model is a frame-level Python model of this specification: frame
build and parse for STS-48 and STS-12, the scrambler, B1, B2 and B3, the
pointer interpreter, the elastic store and pointer generator with
justification by fill and by command, the sequence engines, the transmit
overhead and capture. Its tests run with
``python3 -m unittest discover -s tests/model``. It writes test frames as hex
words, one per line, with ``python3 -m pji_model generate`` run in model/
(options for mode, frame count, bit offset, STS-3c groups and pointer actions).
The model interleaves receive and transmit byte by byte at one frame phase,
so it checks rules and frame contents, not fill values or timing in cycles.

Clocks and crossings
--------------------

============  ===========================  =========  ==================  ===============
clock         source                       period     setup uncertainty   hold
============  ===========================  =========  ==================  ===============
core_clk      pad, north                   8.695 ns   0.26 ns             0.05 ns
rx_clk        pad, west, with rx_data      12.860 ns  0.39 ns             0.05 ns
tx_ref_clk    pad, east, card reference    12.860 ns  0.39 ns             0.05 ns
tx_clk        generated on port tx_clk     12.860 ns  0.39 ns             0.05 ns
============  ===========================  =========  ==================  ===============

The three input clocks are asynchronous. The receive FIFO (rx_clk to core_clk)
and the transmit FIFO (core_clk to tx_ref_clk) are 16 words deep with Gray
pointers and two-flop synchronizers. SPI inputs, rst_n and the soft reset and
status signals that cross domains pass through two-flop synchronizers. Every
crossing and asynchronous input settles within 8 ns. Every synchronizer,
clock gate and SRAM is behind a wrapper module.

The elastic stores absorb the frequency offset between rx_clk and tx_ref_clk.
The fill moves by one byte in roughly 1 / (783 x offset) frames, and the
generator corrects one byte every four frames, so offsets up to about 300 ppm
are followed without a slip.

Resets
~~~~~~

rst_n is asynchronous. Each clock domain has its own synchronizer, asserted
asynchronously and released after two edges of its clock. The soft resets in
CTRL reset one path alone, and a change of CTRL.sts12 applies both. Minimum
lengths are in the reset table of the interface document. No port accepts a
transfer while the logic behind it is in reset.

A receive reset empties the receive FIFO, drops words on rx_data, returns the
LOS detector (no LOS), the framer (OOF, with LOF and its integrating count
cleared) and the interpreters (LOP) to their
reset state, cancels a single-shot capture and puts every slot into
re-acquire. The transmit side keeps its frame and sends path AIS on every
slot.

A transmit reset empties the transmit FIFO, holds tx_data at zero with tx_clk
running, clears the transmit timing, the pass-through buffer and the slots'
pending commands, and puts every slot into re-acquire. The receive side keeps
framing. The engines keep their state and wait, since they count transmit
frames. After release the transmit frame starts at A1.

Restarts of a lane
^^^^^^^^^^^^^^^^^^

A lane has two restart pulses, one at the first edge after its receive gate
opens and one at the first edge after its transmit gate opens. They reach its
units as follows.

==========================  ===================================  ====================
unit                        receive restart                      transmit restart
==========================  ===================================  ====================
interpreter                 drops the word of the restart edge   not reached
B3 check                    starts again, as after NORM          not reached
write side of the stores    every slot discards                  every slot discards
read side and generator     every slot re-acquires               every slot re-acquires
==========================  ===================================  ====================

A transmit restart alone therefore leaves the interpreter and the B3 check
running, so received pointer movements, J1 positions and B3 errors are
followed without a gap, while every slot of the lane re-acquires. The issue
that stood at the generator's first stage when the transmit clock stopped is
not acted on at the restart edge: it decides no adjustment, finds no
underflow, loads no SLOT_TX field and starts no read.

At OOF, LOF and LOS the receive gate closes before the write side sees the
re-acquire request, so the write side keeps its pointers while the gate is
closed and discards from the receive restart.

From a reset to re-acquire
^^^^^^^^^^^^^^^^^^^^^^^^^^

A receive reset returns the write pointers to offset 0 and sets the write
side's discard state of every slot at once, while the generator's re-acquire
request follows one core cycle later. A slot issued in a cycle in which its
write side discards takes its phase as waiting for data (for a group member,
the lead's). Such an issue finds no underflow, decides no adjustment or
command and starts no read.

An adjustment is decided in the cycle after its H1 issue and counted in
counter 5s + 4 only if the slot is still running at the next edge. A slot that
leaves RUN at that edge (a re-acquire request, an underflow or a discard)
sends the H1 as path AIS, so the adjustment is neither taken nor counted. A
re-acquire that starts between a counted H1 and its H3 sends the rest of the
adjustment as path AIS.

SLOT_TX.fill is loaded at the H1 issues of a slot in START or RUN only. From
the entry into re-acquire, by any trigger, until the first read it keeps the
fill of the last such issue, so it stays within 0 to 40. SLOT_TX.pointer keeps
its last value until the first read of re-acquire sets the new pointer.

Pass-through at a restart
^^^^^^^^^^^^^^^^^^^^^^^^^

A transmit restart (its gate reopening after LOS, also when a receive reset
alone ends LOS) and a transmit reset leave no complete bank. The first
transmit frames after it send the pass-through bytes as 0x00 until a bank
whose J0 was written after the restart is complete.

Counters, STICKY and events in flight
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

No soft reset changes the counters, STICKY or the register bank. An event
that has reached a counter's pending entry is counted. What a path's reset
clears is given below, and an event that a source holds in the cycle in which
the reset asserts is lost with it.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - reset
     - cleared
     - events lost when they meet the reset
   * - receive
     - the overflow part of SLOT_TX.slip, the interpreters' state (counters
       5s + 1 to 5s + 3 start again from LOP), the framer (STATUS.oof rises,
       which sets STICKY.oof_seen; counter 243 does not count it)
     - rx_toh's pending events (a frame start for counter 242, B1, B2, OOF,
       LOF, LOS), a lane's waiting overflow events (counter 247), an overflow
       in the cycle before the reset, which then sets neither SLOT_TX.slip nor
       STICKY.slip_seen, and a pass-through frame end, after which the transmit
       side sends the last complete bank once more
   * - transmit
     - the underflow part of SLOT_TX.slip, SLOT_TX.held, pending commands,
       the pass-through banks' validity
     - a lane's transmit event (counter 5s + 4 or 247) and the frame count
       of counter 246 for a frame cut short

rst_n resets everything, including the register bank and the SPI slave, and
starts a counter clear and a clear of the 45 replace-bit words of the
replacement store. The other SRAM contents, the image words of the
replacement store included, are not reset.

Modes and test
--------------

The modes are func and shift. In shift, test_mode and scan_en are 1 and every
clock pad is driven at 20 MHz (50 ns). Eight chains enter on rx_data[4k] and
leave on tx_data[4k] (k = 0 to 7). Chains do not cross clock domains: chain 0
holds the rx_clk registers, chain 7 the tx_ref_clk registers, and chains 1
to 6 the core_clk registers, balanced. test_mode forces every clock gate on,
bypasses the reset synchronizers and selects the chain outputs. Each scan
port is constrained against the clock of its own chain at that clock's pin.
The core tree's insertion (about 3.5 to 3.9 ns) exceeds the 1.0 ns minimum
input delay, and delay cells on the scan inputs would break the 8 ns bound
that the same path from rx_clk carries in function. Each core chain therefore
enters through a register on the falling edge of core_clk (u_scan_in_1 to
u_scan_in_6), which moves the hold check half a period away and is held at 0
outside test mode. A core chain is one stage longer than its count of scan
flops, and a scan input is taken on the falling edge of core_clk that
follows the rising edge at which the tester changed it.

Memory BIST
~~~~~~~~~~~

Each macro's wrapper carries its BIST port. Four March C- controllers,
written as RTL, drive the BIST ports of the macros selected in BIST_SEL when
CMD.bist_start is written: one for the four elastic stores, one for the
replacement and capture stores, one for the sequence table and one for the
counter store. BIST runs only while the datapath that owns a macro is stopped
(owner table in the interface document). A start otherwise is refused with a
status bit.

The selected groups start together. A controller opens its owners' clock
gates and holds off SPI, waits 4 cycles, raises BIST_EN and waits one more
cycle with every enable low. It then makes one access a cycle through the six
March C- elements (10 accesses per word, with a solid background of all zeros
or all ones). The elastic stores are written on port A and read on port B.
The counter store runs the test twice, first writing on port A and reading
on port B, then the other way round. After the last read the controller
waits 4 cycles with every enable low, drops BIST_EN and waits one more cycle,
so MEN and BIST_MEN are low on each side of every change of BIST_EN, as the
macros' datasheet requires. A group thus takes 10 accesses per word and pass
plus about 10 cycles, which is about 5,130 core cycles (45 us) for the
512-word groups and for the counter store, and 2,570 for the sequence table.
STATUS.bist_busy stays 1 until every selected group is done.

While a macro is under BIST its owner's gates are open: u_cg_rx, u_cg_tx and
the lane's u_cg_rx_lane[L] and u_cg_tx_lane[L] for an elastic store, u_cg_eng
for the sequence table and u_cg_cnt for the counter store. The replacement
and capture stores sit on the always-on clock. A run leaves the contents
unspecified, so software reloads the replacement store, the sequence table and
the engine programs, clears the counters and restarts capture afterwards.

Clock gating and power
----------------------

Clock gating has four levels, all through the clock_gate wrapper. The root
gates on core_clk and the line clock gates for bits 31:8 form the first level.
The upper, lane and engine gates under the roots form the second. The enables
of these two levels are registered at the gate in the gate's own clock domain,
one cycle after the condition. The third level gates register groups inside
tx_toh and the counters (pass-through banks, replace bits and event buffers).
The fourth gates register banks that are written rarely: one gate per slot in
the pointer generator of every lane, the B2 banks of rx_toh and tx_toh, and
the receive FIFO storage in groups of four entries. The enables of the third
and fourth levels are decoded combinationally in the cycle of the write, from
the signals that make the registers' own load conditions.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - gate
     - clocks
     - enabled when
   * - (none, always on)
     - receive FIFO read side and framer hunt (bits 7:0), LOS detector, SPI
       input synchronizers and select detect, sticky bits, clock and reset
       control, rx_toh events and capture control, the replacement and capture
       stores with their SPI ports, BIST start and results
     - always
   * - u_cg_aon_upper
     - receive FIFO read side and framer hunt, bits 31:8
     - STS-48
   * - u_cg_rx
     - receive datapath from the framer output on
     - in frame, no receive reset and no LOS, or BIST on an elastic store
   * - u_cg_rx_upper
     - under u_cg_rx, bits 31:8 of the framer output and rx_toh
     - STS-48
   * - u_cg_rx_lane[L]
     - under u_cg_rx, receive part of lane L and port A of its store
     - lane active, or BIST on its elastic store
   * - u_cg_b2_last, u_cg_b2_last_upper
     - under u_cg_rx and u_cg_rx_upper, the B2 of the last frame in rx_toh
       (b2_last_lower and b2_last_upper of the 12 slots)
     - the first word of a frame
   * - u_cg_tx
     - transmit timing, tx_toh, scrambler, transmit FIFO write side
     - no LOS and no transmit reset, or BIST on an elastic store. At LOS the
       gate passes one more edge, on which the slots take the re-acquire
       request
   * - u_cg_tx_upper
     - under u_cg_tx, bits 31:8 of tx_toh, scrambler and FIFO write side
     - STS-48
   * - u_cg_tx_lane[L]
     - under u_cg_tx, transmit part of lane L and port B of its store
     - lane active, or BIST on its elastic store
   * - u_cg_pt_bank[b]
     - under u_cg_tx, pass-through bank b of tx_toh
     - a pass-through byte written into bank b
   * - u_cg_replace_bits
     - under u_cg_tx, replace bits of the current row in tx_toh
     - a replace-bit word loaded from the replacement store
   * - u_cg_b2_hold, u_cg_b2_hold_upper
     - under u_cg_tx and u_cg_tx_upper, the B2 held for insertion in tx_toh
       (b2_hold_lo and b2_hold_hi of the 12 slots)
     - the B2 load word (row 0, column 3) leaving TOH insertion
   * - g_slot[k].u_cg_slot of ptr_gen
     - under u_cg_tx_lane[L], the generator state of slot k (phase, read flag,
       pointer, adjustment, pending command, fill, held and slip flags, B3
       count and B3 offset)
     - the cycle in which slot k is issued (read flag, H1 decision,
       justification, start and fill), the next cycle, in which the slot's
       decision is written, the cycle after that, in which its read data give
       a J1 or B3 count step, an underflow of slot k, a held or slip clear
       over SPI, a re-acquire request of slot k (re-acquire on either side,
       restart, a group or mode change) that finds the phase other than REQ,
       a discard without such a request that finds it other than WAIT, a
       drop of its lead that finds the read flag or pending command set, the
       phase other than RUN with a B3 offset other than zero, or reset
   * - u_cg_eng
     - engine scheduler and the sequence table
     - inject_en, an engine pass or SPI access in progress, or BIST on the table
   * - u_cg_engine[e]
     - under u_cg_eng, the state of engine e
     - engine e being updated
   * - u_cg_cnt
     - counter updater, event buffers and both ports of the counter store
     - events pending, a clear or SPI read in progress, BIST on the store, or
       counter_enable while u_cg_rx or u_cg_tx is enabled
   * - g_lane[L].u_cg_events
     - under u_cg_cnt, event buffer of lane L
     - STS-48, or an event, a pending entry, a candidate or an offer of lane
       L, or a candidate index other than 0
   * - u_cg_cap
     - capture write path, edges a subset of u_cg_rx
     - u_cg_rx enabled and a capture writing
   * - u_cg_bist
     - BIST controllers
     - bist_busy
   * - u_cg_spi
     - SPI shifter and the register bank's access sequencer
     - SPI selected or an access in progress
   * - u_cg_reg
     - writable registers of the register bank
     - SPI write to one of them
   * - u_cg_rxclk_upper
     - rx_clk capture and FIFO storage, bits 31:8
     - STS-48, synchronized into rx_clk
   * - g_group[g].u_cg_store, g_group[g].u_cg_store_upper
     - under rx_clk and u_cg_rxclk_upper, receive FIFO entries 4g to 4g+3,
       bits 7:0 and 31:8
     - a FIFO write whose address is in group g
   * - u_cg_txclk_upper
     - tx_ref_clk FIFO read side and output registers, bits 31:8
     - STS-48, synchronized into tx_ref_clk

The gates of the third and fourth levels open only in cycles in which a
register behind them can change, and every register keeps its own load
condition, so they change no behaviour. A gate's enable is the OR of the load
conditions of the registers behind it, except that a condition which can hold
for many cycles while it rewrites the value already held is taken only while
the value differs. The slot gates open in reset like u_cg_replace_bits and
the event buffer gates, because their registers have an asynchronous reset.
The B2, pass-through and receive FIFO storage banks are not reset, and their
gates stay closed in reset. In STS-12 the third level stops the event buffers of lanes 1 to 3, and
that of lane 0 between its events.

=====================  =====  ==============  ===========================
fourth-level gate      gates  flip-flops      cells (estimate), gates and
                              per gate        enable logic
=====================  =====  ==============  ===========================
slot, ptr_gen          48     59              48 + about 600
u_cg_b2_last           2      96 and 288      2 + 2
u_cg_b2_hold           2      96 and 288      2 + 2
g_group[g].u_cg_store  8      32 and 96       8 + 8
=====================  =====  ==============  ===========================

The fourth level thus gates 4,112 flip-flops with 60 gates and about 680
cells in all. Its enables are decoded in the write cycle and must reach the
gate, which sees the clock earlier than the registers behind it, so each gate
is placed next to its registers. A generator slot gate opens about once per
issue of its slot, the B2 gates once a frame, and a receive FIFO group gate
in one rx_clk cycle of four.

The pointer interpreter, the B3 check, the elastic-store addresses, the B2
accumulators and the transmit FIFO storage stay on their lane and unit gates.
The ratios of idle and STS-12 power to full load bound the saving (workload
table below). STS-12 runs lane 0 alone and so saves a quarter of what a lane
gate saves at full load, and idle saves nothing behind a lane gate. The
receive FIFO gates run at idle too, since rx_clk keeps running at LOS.

test_mode and scan_en force every fourth-level gate on through test_en, so
scan shift clocks every register behind them. None of these banks is on a
BIST path. Where a re-acquire request, a restart or a group or mode change
clears the slot registers, it is one of their load conditions and so part of
the enable, taken in the cycle in which the request is raised. At LOS that is
the cycle before the one more edge that u_cg_tx passes, so the slot gates
pass that edge too. A narrowed condition either has the highest priority in
every register that it loads or is taken only where no condition above it
holds. A group member's registers are loaded only at the member's own issues
and by its own request or its lead's drop, since the members read the lead's
registers at their issues and nothing is copied into them. SLOT_TX.slip is
the generator's underflow flag, behind the slot gate, or the elastic store's
overflow flag, on the lane's receive clock, which the fourth level does not
gate. A restart clears tx_toh's B2 valid flag, so the first frame after it
carries B2 of zero XORed with the mask whatever the held bank contains. The
slot gates sit under the lane gates and stop with them at LOS
and, for lanes 1 to 3, in STS-12. In STS-12 the B2 upper gates stop with
u_cg_rx_upper and u_cg_tx_upper, and the FIFO gates of bits 31:8 with
u_cg_rxclk_upper.

Lanes 1 to 3 are inactive in STS-12, and the framer then searches its 8 lane 0
offsets only. Pipeline valid bits are cleared whenever a root or lane gate
opens, by a restart pulse at the first edge of the reopened clock. Signals
that leave a gated clock towards other logic are made from toggles, so that
they cannot stick while that clock is stopped. Synthesis is set to turn
register enables of four bits or more into further gates, but it finds none
here, because it takes every candidate enable for late or untimed. At least
90% of flip-flops must be behind a gate.

The root gates see the earliest clock, so each one is placed on a core_clk
trunk with the registers that make its enable beside it, and its lane, upper
or engine gates beside it too (Clock distribution). Every gated tree then
starts on the trunk, and a stopped gate keeps its whole tree still.

SRAM enables are asserted only for valid bytes of active lanes. At idle no
SRAM is enabled except port B of the counter store for SPI reads, and in
STS-12 the elastic stores of lanes 1 to 3 are never enabled.

.. list-table::
   :header-rows: 1
   :widths: 12 14 54 20

   * - workload
     - testbench run
     - definition
     - standard-cell power
   * - full load
     - test=workload
     - STS-48, all 48 slots under pointer sequences, every mask on, continuous capture
     - at most 91.0 mW
   * - idle
     - test=idle
     - LOS from all-zero words at the nominal rx_clk, injection off, SPI
       polling the counters
     - at most 15% of full load
   * - partial
     - test=sts12
     - STS-12 byte-wide on lane 0, all 12 slots under sequences
     - at most 40% of full load

The ratios are measured from these runs' activity on the final netlist. Idle
and STS-12 must also stay at or below release 1.1's 12.19 and 38.59 mW, and
full load at or below 91.0 mW, 15% under release 1.1's 107.06 mW. The fourth
gating level serves that limit. With idle unchanged at 12.19 mW, idle at 15%
allows full load to fall by at most 25.8 mW, and because STS-12 saves about a
quarter of what a lane gate saves at full load, STS-12 at 40% allows at most
about 28 mW. The banks of the fourth level were chosen to save about 19 mW at
full load, 4 mW in STS-12 and 1.2 mW at idle.

Floorplan and clocking
----------------------

Pad ring and die
~~~~~~~~~~~~~~~~

Pads are 80 um wide and 180 um deep, with 140 um of bond pad and seal ring
outside them, so the ring takes 320 um on each side. Corner cells are
180 um square. Order runs south to north on the west and east rows and west
to east on the north and south rows.

======  =====  ==========================================================================================
side    pads   order
======  =====  ==========================================================================================
west    39     rx_data[0:6], VDD, VSS, rx_data[7:13], IOVDD, rx_data[14:15], rx_clk, rx_data[16:17],
               IOVSS, VDD, VSS, rx_data[18:31]
east    42     tx_data[0:5], IOVDD, VDD, VSS, IOVSS, tx_data[6:14], tx_ref_clk, tx_clk, tx_data[15:18],
               IOVDD, VDD, VSS, IOVSS, tx_data[19:31]
north   8      spi_sclk, spi_cs_n, spi_mosi, VDD, core_clk, VSS, spi_miso, rst_n
south   2      test_mode, scan_en
======  =====  ==========================================================================================

The east row of 42 pads sets the height. With the gaps that the supply pads
need, the row is 3,410 um long, so the die is 3,410 + 2 x 320 = 4,050 um
tall. A 35 um margin on each side holds the core ring, so the core is
4,050 - 2 x 355 = 3,340 um tall, 3,337.74 um in whole rows of 3.78 um.

Core width is (cell area + macro area) / 0.52 / core height, fixed at RTL
freeze from the synthesized cell area. The macros from the kit's LEF views
are:

========================================  =====  ====================  =============
macro                                     count  size (um)             area (um2)
========================================  =====  ====================  =============
RM_IHPSG13_2P_512x16_c2_bm_bist (ES)      4      402.61 x 219.77       353,926
RM_IHPSG13_1P_512x32_c2_bm_bist           2      416.64 x 191.34       159,440
RM_IHPSG13_1P_256x32_c2_bm_bist           1      416.64 x 118.78       49,488
RM_IHPSG13_2P_256x32_c2_bm_bist           1      702.83 x 136.97       96,267
total                                     8                            659,121
========================================  =====  ====================  =============

The planned size is the measured one. At RTL freeze the netlist held 80,570
cells and about 1,346,000 um2 of standard cells, so the core width was fixed
at (1,346,000 + 659,121) / 0.52 / 3,337.74 = 1,155.36 um on the 0.48 um site
grid. The die is 1,155.36 + 2 x 355 = 1,865.36 um wide and
1,865.36 x 4,050 um = 7.55 mm2, an outline that the limits hold as a goal.
With eight sequence engines the netlist of release 1.0 has 1,309,534 um2 of
cells, so the same core starts at 51.1% utilization. The north row's 8 pads use 640 of its
1,225 um between corners.

The requirements describe a die about four times as tall as it is wide. The
pad rows fix the height at 4,050 um, so that aspect needs a die 1,012 um wide
and a core of 302 um. The counter store alone is 702.83 um wide and needs
742.83 um with its halos, so no core that holds these macros is narrower and
the die can be at most 4,050 / (742.83 + 710) = 2.79 times as tall as wide.
At the first estimate of 32,000 cells (672,000 um2 at about 21 um2 a cell)
the core would have been 776 um wide and the die 2.7 times as tall. At the
measured size the core is 2.89 times as tall as wide and the die 2.17 times.

Macro bands and channels
~~~~~~~~~~~~~~~~~~~~~~~~

Macros are horizontal strips, centred, with pins on one edge on Metal2 facing
their logic. They block Metal1 to Metal4, and Metal2 and Metal4 are the only
vertical signal layers, so channels of at least 45 um on both sides of every
macro run the full core height and carry every vertical net (the bus nets
along the edges, the clock trunks, the register bus and the engine commands).
West-to-east nets cross the macros on Metal5. An ES or 1P macro with its two
channels needs at most 416.64 + 90 = 506.64 um. The counter store, 702.83 um
wide, would need 792.83 um with channels, more than the 776 um core, so it
stands against the south core edge where no vertical net passes it. It needs
only a 20 um halo on each side, 742.83 um, and the floorplan check fails
wherever a macro and its channels, or the counter store and its halo, are
wider than the core.

Bands, south to north:

=============  ==================================================================================
band           contents
=============  ==================================================================================
south          counter store against the south core edge (pins north), counter updater, sequence
               engines, sequence table, engine arbiter
lower middle   replacement store, ES0 (MX) and ES1 (R0) facing a shared strip with lanes 0 and 1
centre         receive capture and FIFO, framer, descrambler and rx_toh on the west; tx_toh,
               scrambler, transmit FIFO and output registers on the east, at the clock pads
upper middle   ES2 (MX) and ES3 (R0) around the lanes 2 and 3 strip, capture store
north          SPI slave, register bank, BIST controller
=============  ==================================================================================

The macros take 4 x 219.77 + 2 x 191.34 + 118.78 + 136.97 = 1,517.5 um of the
3,300 um height and leave 1,782.5 um for the logic bands. Band heights come
from each unit's cell area at the first synthesis at about 55% local density.

SRAM read data is registered at the macro's edge with no logic between,
because clock to DOUT at the slow corner is 6.4 ns (512 words) or 5.3 ns
(256 words), which leaves 8.695 - 0.26 - 6.4 = 2.0 ns of the core cycle
before setup and skew. SRAM address and data inputs have negative setup and
up to 0.85 ns of hold at the slow corner, so they need hold buffers rather
than time.

Power grid
~~~~~~~~~~

========================  ===========  ============  ===================================================
layer                     direction    width         use
========================  ===========  ============  ===================================================
TopMetal1                 vertical     10 um         VDD and VSS straps at 100 um pitch, 50 um apart; core ring sides 20 um
TopMetal2                 horizontal   10 um         VDD and VSS straps at 100 um pitch, 50 um apart; core ring ends 20 um
Metal5                    horizontal   2 um          straps over each macro joining its Metal4 VDD!, VDDARRAY! and VSS! pins
Metal1                    horizontal   cell rail     standard-cell rails, joined to TopMetal1 by via stacks
========================  ===========  ============  ===================================================

TopMetal2 lines wider than 5 um keep 5 um from their neighbours where they run
side by side for over 50 um (the kit's TM2.bR). The straps are 40 um apart and
the ring lines 10 um apart, and the grid script places them by that rule. Over
a macro, each group of three Metal5 straps every 20 um blocks about 17 of the
48 tracks of that pitch, so more than half of the Metal5 tracks stay free for
west-to-east nets.

The supply pads feed the ring at about 20% and 60% of the west and east rows
and at the top of the north row. No supply pad is on the south edge, so the
south end of the core is fed through the vertical straps.

IR drop
~~~~~~~

Static IR drop must be at most 2% per rail at 1.25 times full-load power.
Drop scales with current, so the limit at full-load power is 2% / 1.25 = 1.6%,
19.2 mV at 1.2 V, and that is the sign-off limit. The grid was sized for an
assumed full-load power of 150 mW (125 mA), a conservative estimate until the
workload run gives the real figure. With 120 um of TopMetal1 per net across
the core (0.021 ohm/sq), the south 660 um fed from one end and the two upper
spans fed from both ends each drop about 1.4 mV. The TopMetal2 straps
(0.0145 ohm/sq, 388 um to the middle of the core) add about 0.5 mV, and the
rails and via stacks less than 0.1 mV, about 2 mV in all. These are
hand estimates. The sign-off figure comes from the IR analysis of the final
layout with the workload's power.

Clock distribution
~~~~~~~~~~~~~~~~~~

core_clk enters at the north pad and runs down two trunks, one in the middle
of each channel beside the macro column, to every band. Each root gate stands
on the trunk nearer the registers below it, at the height of their centre,
with the registers that make its enable beside it, and with its lane, upper
or engine gates beside it too, so that every gated tree is built below its
gate and starts on the trunk. The gates inside units (pass-through banks,
replace bits, counter event buffers, B2 banks, slot gates and receive FIFO
groups) stand next to their registers. rx_clk and tx_ref_clk have
small local trees at mid-height beside their pads. The receive capture
registers sit together beside rx_clk. Built from sg13g2_buf_4 and larger,
with the FIFO group gates one level below the upper gate, the rx_clk tree
reaches the capture registers about 1.7 ns after the pad at the slow corner,
more than the 1.0 ns minimum input delay, so the inputs carry delay cells for
hold. The FIFO storage is clocked a gate delay after the write pointer, but
the pointer reaches the read side through two synchronizer stages, a core_clk
cycle or more, so the storage has settled before it is read. tx_clk is
taken from a leaf of the tx_ref_clk tree next to the output registers and
leaves through the same pad type as tx_data, so the pad delays of data and
forwarded clock (about 4.3 ns into 10 pF at the slow corner) cancel.

The 16 mA output pads have Liberty limits of 2.1 pF and 1.2 ns, below any
board load, while their tables reach 15 pF. Their outside pins are therefore
held to the constraints' limits, and the 10 pF load is applied to every output.

Skew budget
~~~~~~~~~~~

Setup has room at the slow corner, so the limit on skew comes from hold at
the fast corner. Two registers joined without logic, as in shift registers
and scan hops, hold without a delay cell while the capture clock is late by
less than the launch register's clock-to-output, plus the capture register's
negative hold time, less the hold uncertainty. At the fast corner the scan
flop (sg13g2_sdfrbpq) has a clock-to-output of 0.131 ns on the shortest such
path of the layout and a hold time down to -0.095 ns at small slews, and the
constraints take 0.05 ns of hold uncertainty, so these paths allow
0.131 + 0.095 - 0.05 = 0.176 ns of skew at the fast corner. The SRAM address
and data inputs need 0.37 to 0.64 ns of hold at the fast corner, more than
any register's clock-to-output, so they get delay cells whatever the skew,
and the repair sizes those with 0.1 ns in hand. The tree's delays at the fast
corner are 0.45 of those at the slow corner (core_clk insertion 1.14 against
2.54 ns on the layout with root gates on the trunks), so the skew between
core_clk registers at the slow corner must stay within 0.176 / 0.45 =
0.39 ns. The clock report of the final layout holds it to that, with extracted
wires, and gives the insertion and skew of every gated subtree. The six
falling-edge scan retiming registers are reported apart.
