Power recovery of release 1.2
=============================

Release 1.1's layout draws 107.06 mW of standard-cell power at full load,
12.19 mW at idle (11.4%) and 38.59 mW in STS-12 (36.0%), at the typical
corner over 250 us of each bench run. These figures come from the release run
rel4 on commit b036980 (``make check-power`` and ``make power-report`` on the
ECO's netlist and SPEF, ``build/eco1``). This record finds where the full-load
power goes, register bank by register bank, and how often each bank is
written, before any change to the RTL.

Where the power goes
--------------------

By unit and kind, from the power report of the three runs (mW):

=======================  =====  =========  =======  ===========
unit and kind            cells  full load  idle     STS-12
=======================  =====  =========  =======  ===========
clock tree               3137   32.445     5.781    12.979
lanes 0 to 3, flops      8416   42.200     0.005    10.796
lanes 0 to 3, logic      32480  3.132      0.004    0.989
u_rx_toh, flops          1077   4.781      0.373    2.215
u_tx_toh, flops          1647   4.672      0.238    2.067
u_cnt, flops             771    3.867      0.186    0.829
u_tx_fifo, flops         593    2.478      0.191    0.872
u_rx_fifo, flops         633    2.108      2.282    0.898
u_framer, flops          335    1.954      1.206    1.171
top-level logic          24335  6.056      0.196    3.382
every other unit, kind   26316  3.369      1.725    2.391
total                    99740  107.062    12.187   38.589
=======================  =====  =========  =======  ===========

The lane and upper gates of core_clk carry most of it. Every flop costs about
5 uW at 115 MHz whether its data change or not, and the tree below each lane
gate another 2.1 to 2.4 mW.

By clock net, full load (flops and tree, mW):

==================  =======  =========  =========  =========
clock net           parent   flops      flops mW   tree mW
==================  =======  =========  =========  =========
u_cg_rx_lane[0..3]  u_cg_rx  1036 each  5.07-5.17  2.09-2.29
u_cg_tx_lane[0..3]  u_cg_tx  1068 each  5.37-5.49  2.15-2.38
u_cg_rx_upper       u_cg_rx  648        2.982      1.407
u_cg_tx_upper       u_cg_tx  1032       4.493      2.187
u_cg_rx             root     385        1.844      1.544
u_cg_tx             root     563        2.688      2.226
u_cg_rxclk_upper    rx_clk   409        1.202      0.775
core_clk, free      pad      503        2.603      3.038
==================  =======  =========  =========  =========

Flop power by bank
------------------

A bank is a register of the netlist with its bit and array indices removed,
and the lanes fold into one row because they carry the same traffic at full
load (``scripts/bank_report.py`` on the three runs' per-instance figures). The
largest banks of lane 0 and of the common units are:

===========================  =====  =======  =====  ======  ================
bank                         flops  full mW  idle   STS-12  clock net
===========================  =====  =======  =====  ======  ================
u_lane0.u_interp.cand_ptr_q  120    0.613    0      0.614   u_cg_rx_lane[0]
u_lane0.u_interp.ptr_q       120    0.611    0      0.609   u_cg_rx_lane[0]
u_lane0.u_gen.ptr_q          120    0.611    0      0.604   u_cg_tx_lane[0]
u_lane0.u_gen.pend_delta_q   96     0.484    0      0.482   u_cg_tx_lane[0]
u_lane0.u_gen.b3_offset_q    96     0.468    0      0.471   u_cg_tx_lane[0]
u_lane0.u_read.rd_addr       108    0.464    0      0.463   u_cg_tx_lane[0]
u_lane0.u_write.wr_addr      108    0.463    0      0.462   u_cg_rx_lane[0]
u_lane0.u_b3.previous_q      96     0.411    0      0.432   u_cg_rx_lane[0]
u_tx_fifo.mem_hi             384    1.532    0      0.077   u_cg_tx_upper
u_tx_toh.b2_hold_hi          288    1.263    0      0.004   u_cg_tx_upper
u_rx_toh.b2_last_upper       288    1.258    0      0.003   u_cg_rx_upper
u_tx_toh.b2_acc_hi           288    1.166    0      0.158   u_cg_tx_upper
u_rx_toh.b2_sum_upper        288    1.165    0      0.039   u_cg_rx_upper
u_rx_fifo.store_upper        384    1.059    1.305  0.079   u_cg_rxclk_upper
===========================  =====  =======  =====  ======  ================

Lanes 1 to 3 give three times the lane 0 figure at full load and nothing at
idle or in STS-12. All 15,269 flops draw 63.83 mW at full load.

Write rates
-----------

The netlist's activity has no enable nets, so the write rates come from an
RTL run of test=workload of the power bench over the same window (1,505,731
to 1,755,731 ns, 28,749 core cycles). ``make power-banks`` builds that run
with a waveform of lane 0, u_rx_toh, u_tx_toh, u_rx_fifo and u_tx_fifo, and
``scripts/bank_report.py`` counts the core cycles in which each bank, and
each slot's slice or each array entry of it, changes. The figures here come
from that target on the RTL of 888d7df, which is release 1.1's. Those loads
that change the bank are a lower bound of the writes, since a write of the
same value is not seen. The script also evaluates each
candidate's load condition from the RTL on the values before every core_clk
edge:

::

    b3_check, load condition                     54.5 per 1,000 cycles, each slot
    ptr_gen, slot at s1, t2 or d                 112.7
    ptr_interp, load condition                   0.1
    ptr_interp, slot at the H1 or update point   56.4
    rx_toh b2_last / tx_toh b2_hold, load        0.1
    rx_toh b2_sum / tx_toh b2_acc, load          55.8 / 55.7
    tx_fifo mem, load condition                  42.3 per entry

A word reaches the core in 676 of 1,000 cycles, so one slot in 12 is 56.3.
No pointer adjustment reached lane 0's pointers in the two frames of the
window, so most of the slot state of ptr_interp and ptr_gen held its value.
The B3 parity, the store addresses, the B2 accumulators and the FIFO entries
change on nearly every load.

Diagnosis
---------

The expected saving of a gate is the bank's flop internal power at full load
times one less the share of core cycles in which the gate is open. Internal
power is taken as the clock power, since the banks' own data rarely switch.
The rx_fifo entries run on rx_clk, so their share is one rx_clk cycle in 16.
Lane rows hold all four lanes.

=====================  ======  ========  =========  ======  =========  ============
bank                   flops   full mW   changes,   gate    saving mW  1.2
                               internal  per 1,000  open
=====================  ======  ========  =========  ======  =========  ============
ptr_gen, per slot      2832    14.037    0 to 6.1   169.0   11.664     gated
ptr_interp, per slot   1824    9.265     0          112.7   8.221      not gated
b3_check, per slot     1200    5.424     0 to 54.3  56.3    5.118      not gated
rx_toh b2_last         384     1.689     0.1        0.3     1.688      gated
tx_toh b2_hold         384     1.693     0.1        0.3     1.692      gated
es_write wr_addr       432     1.844     54.5       56.3    1.740      not gated
es_read rd_addr        432     1.843     54.4       56.3    1.739      not gated
rx_toh b2_sum          384     1.536     55.5-55.7  56.3    1.449      not gated
tx_toh b2_acc          384     1.538     54.5-54.7  56.3    1.451      not gated
rx_fifo store          512     1.402     42.1-42.3  62.5    1.315      groups of 4
tx_fifo mem            512     2.030     42.1-42.3  42.3    1.944      not gated
=====================  ======  ========  =========  ======  =========  ============

The gate-open figures per 1,000 core cycles are assumptions, one per row:

- ptr_gen opens for a slot at three pipeline points, 3 words in 12. The
  measured figure is 2 in 12 (112.7), since the decision stage is valid only
  at the H bytes, which would add 0.8 mW.
- ptr_interp opens at the slot's H1 word and its H2 update, taken as 2 in
  12. Its load condition holds in 0.1 cycles in 1,000, so an enable decoded
  from the H1 and H2 words would save nearly all of its 9.27 mW.
- b3_check opens on each SPE byte of the slot, 1 word in 12 (54.5 measured).
- The B2 holding banks open 4 cycles a frame of 14,375.
- The store addresses and B2 accumulators open 1 word in 12, the transmit
  FIFO one entry in 16 words and the receive FIFO one rx_clk cycle in 16.

The targets bound the saving from both sides. Full load must fall by at
least 16.06 mW to reach 91.0 mW. Idle stays at 12.19 mW unless a gate that
runs at idle is added, so idle at 15% allows full load to fall by at most
25.8 mW (to 81.3 mW). In STS-12 only lane 0 and the lower bytes run, so a
lane gate saves a quarter of its full-load figure there, and STS-12 at 40%
then allows full load to fall by at most 28.2 mW. Every gate of the table
saves STS-12 power at about that quarter rate, so a saving above about 26 mW
breaks one ratio or the other.

The flop savings alone of per-slot gates on ptr_interp, ptr_gen and b3_check
with the two B2 holding banks come to 28.38 mW at full load and about 7.1 mW
in STS-12, which would put idle at 15.5% of full load and STS-12 at 40.0%,
before the tree cells that fall away below the gates are counted. Release 1.2
therefore gates:

- ptr_gen per slot, the largest bank (11.66 mW, 12.5 mW with the measured
  open rate), with 48 gates;
- the B2 holding banks rx_toh b2_last and tx_toh b2_hold, written once a
  frame (3.38 mW), with two gates each, one for the lower byte and one for
  bits 31:8;
- the receive FIFO storage in four groups of four entries on rx_clk, with a
  gate for each group and byte lane (eight gates), which saves about three
  quarters of its 1.40 mW at full load and about 1.2 mW at idle, where
  rx_clk keeps running.

Their flop savings come to about 16.1 mW at full load, 4.1 mW in STS-12 and
1.2 mW at idle. The leaf buffers below the ptr_gen slot gates stop with them,
which is estimated at a further 3 to 4 mW at full load. The expected result
is about 87.6 mW at full load, idle at 12.5% of it and STS-12 at 38.4%.
ptr_interp and b3_check stay on their lane gates in 1.2, since with them the
STS-12 ratio would come within 0.5% of its limit or above it.

Gates added
-----------

Written after the rebuilt layout.

Results
-------

Written after the rebuilt layout.

Unchecked
---------

Written after the rebuilt layout.
