Runs
=====

Each row is one run of the flow on the full design. Placement rows are at the
slow corner (1.08 V, 125 C) in the functional mode unless the row names shift,
with ideal clocks, 5% derates and the specification's uncertainties, as the
placement step reports them (``build/flow/place/place.log``). Layout rows give
each stage's own figures: setup at the slow corner and hold at the fast one,
with the flow's sign-off aim, on estimated wires up to the clock tree, on
global routes in the routing stage and on extracted wires from the ECO stage
on. The final stage reports plain slow-corner timing. Area is that of the
standard cells.

====================  ============  ======  ======  ========  ========  ====  =============
Run                   Stage         WNS ns  TNS ns  Hold ns   Overflow  DRC   Area um2
====================  ============  ======  ======  ========  ========  ====  =============
channel blockages     placement     -12.55  -4,216  not read  0.099     none  1,590,432
no channel blockages  placement     +0.61   0       -0.58     0.099     none  1,593,258
before the reset mux  placement     +0.67   0       -0.57     0.099     none  1,628,585
bed75db, func         placement     +0.70   0       -0.58     0.099     none  1,625,015
bed75db, shift        placement     -3.65   -3,724  -0.58     0.099     none  1,625,015
trees only            clock tree    -10.98  n/a     +0.10     n/a       n/a   n/a
resets on Metal4-5    clock tree    -0.09   -0.30   +0.10     n/a       n/a   n/a
cb33b39               final         -0.03   -0.04   -0.09     0         0     n/a
3ad4afb               placement     +0.85   0       -0.57     n/a       none  1,631,391
3ad4afb               clock tree    -0.07   -0.84   +0.10     n/a       n/a   2,419,470 (1)
3ad4afb               shift repair  +0.52   0       +0.10     n/a       n/a   n/a
3ad4afb               global route  -0.14   -5.25   +0.10     0 (2)     n/a   n/a
3ad4afb               ECO           -0.10   -1.40   +0.09     0         0     n/a
3ad4afb               final         +0.01   0       -0.14     0         0     2,462,464 (1)
n8 (6626445)          placement     +0.78   0       -0.58     0.100     none  2,240,587 (1)
n8                    clock tree    -0.24   -5.11   +0.10     n/a       n/a   2,375,515 (1)
n8                    global route  -0.59   -30.73  +0.07     0         n/a   n/a
n8                    final         +0.15   0       -0.09     0         0     2,417,616 (1)
sk (83c59b4)          clock tree    -0.29   -11.94  +0.09     n/a       n/a   2,391,837 (1)
sk                    global route  -0.38   -14.69  +0.10     0         n/a   n/a
sk                    final         +0.00   0       +0.13     0         0     2,451,910 (1)
rel1 (e664153)        placement     +0.86   0       -0.58     n/a       none  2,240,877 (1)
rel1                  clock tree    -0.19   -3.27   +0.02     n/a       n/a   2,379,989 (1)
rel1                  shift repair  +0.94   0       +0.10     n/a       n/a   n/a
rel1                  global route  -0.17   -3.34   +0.08     0         n/a   n/a
rel1                  ECO           -0.22   -4.73   +0.08     0         0     n/a
rel1                  final         -0.09   -0.71   -0.46     0         0     2,426,158 (1)
rel3 (68d542f)        placement     +0.89   0       -0.58     0.099     none  2,243,350 (1)
rel3                  clock tree    -0.28   -15.72  +0.10     n/a       n/a   2,393,492 (1)
rel3                  shift repair  +0.94   0       +0.10     n/a       n/a   n/a
rel3                  global route  -0.28   -15.08  +0.09     0 (2)     n/a   n/a
rel3                  ECO           -0.38   -22.27  +0.09     0         0     n/a
rel3                  final         -0.10   -0.40   -0.03     0         0     2,430,362 (1)
rel4 (b036980)        clock ECO     -0.28   n/a     +0.26     n/a       0     n/a (3)
p1 (0b5a8f5) (4)      clock tree    -0.03   -0.03   +0.10     n/a       n/a   n/a
p1                    ECO           -0.32   -1.70   +0.10     0         0     n/a
p1                    final         -0.09   -0.17   +0.30     0         0     n/a
rec4 (010668d) (5)    placement     +0.67   0       -0.57     n/a       none  2,254,218 (1)
rec4                  clock tree    +0.00   0       +0.10     n/a       n/a   2,437,340 (1)
rec4                  shift repair  +1.08   0       +0.10     n/a       n/a   n/a
rec4                  global route  -0.42   -4.56   +0.01     0 (2)     n/a   n/a
rec4                  ECO           -0.23   -2.02   +0.03     0         0     n/a
rec4                  final         -0.04   -0.04   +0.22     0         0     2,499,030 (1)
eco2 trial (6)        ECO final     +0.63   0       +0.09     n/a       0     n/a
eco2 no repair (7)    ECO timing    -2.02   -15.39  +0.09     n/a       0     n/a
rec5 (9636fb2) (7)    ECO timing    +0.63   0       +0.09     n/a       0     n/a
rec5                  ECO final     -2.22   -115.7  +0.23     n/a       0     n/a
eco2 p2 (8)           ECO final     -1.68   n/a     +0.23     n/a       0     n/a
r14 t2 (9)            final         -1.39   n/a     n/a       n/a       0     n/a
rec6 (6dd5e11) (10)   placement     +0.81   0       -0.57     0.099     none  2,272,669 (1)
rec6                  clock tree    -0.48   -3.30   +0.10     n/a       n/a   2,461,604 (1)
rec6                  shift repair  +0.89   0       +0.10     n/a       n/a   n/a
rec6                  global route  -0.60   -11.93  +0.08     13 (11)   n/a   n/a
rec6                  ECO           -0.43   -9.45   +0.08     0         0     n/a
rec6                  final         -0.18   -0.54   +0.31     0         0     2,522,013 (1)
rec7 (5a65639) (12)   placement     +0.67   0       -0.58     0.098     none  2,265,136 (1)
rec7                  clock tree    -0.60   -0.80   +0.10     n/a       n/a   2,482,780 (1)
rec7                  shift repair  +1.03   0       +0.11     n/a       n/a   n/a
rec7                  global route  -0.37   -2.67   +0.08     0 (2)     n/a   n/a
rec7                  ECO           -0.17   -0.33   +0.09     0         0     n/a
rec7                  final         +0.27   0       +0.29     0         0     2,561,890 (1)
====================  ============  ======  ======  ========  ========  ====  =============

(1) Design area with the macros, as ``report_design_area`` gives it (58% to
64% of the core). (2) 599 gcell edges in 3ad4afb, 495 in rel3 and 1,019 in rec7 go
over the adjusted capacity, by 858, 603 and 1,543 tracks, all of which have
free tracks, so no edge overflows.

(3) The clock ECO of release 1.1 on rel3's final database
(``clock_eco.rst``), at the slow corner on its own extraction read back from
its SPEF. The router's timer reads the replace SRAM's clock-to-output 1.03 ns
longer than sign-off's, which sets that stage's setup figure.

(4) The first layout of release 1.2, built at 0b5a8f5, whose clock stage
had the skew bound of 0.1 ns without a slew aim. (5) The layout of release 1.2, which the recording run rec4 read and
which the release run rel5 rebuilt byte for byte; the trials between p1 and it are in
``power_recovery.rst``. In 1.2 the global route's 1,371 gcell edges over the
adjusted capacity (by 1,466 tracks) all have free tracks.

(6) The first trial of release 1.3's ECO on rec4's database, with the first
version of the RTL patch and a hand-written edit of 153 cells: plain timing
on its own extraction, setup at the slow corner and hold at the fast one in
function, one corner at a time (``eco2.rst``).

(7) The ECO of the final patch on rec4's database (``eco2.rst``): the edit
placed without repair, and the edit of 9636fb2 with the repair of its own
timing, which the recording run rec5 signed off. The ECO timing rows are
plain timing on the stage's own extraction, one corner at a time; the final
stage reads slow-corner setup and hold under the flow's sign-off aim, whose
margins give the negative figures there, while sign-off's slack passes.
(8) The same edit repaired with a setup margin of 0.1 ns, built for power
only (``eco2.rst``, power against release 1.2).

(9) A trial of release 1.4's layout with every core-level clock gate held
where the placer put it: core_clk skew 0.355 ns at the clock stage, about
0.5 ns more insertion and seven hold cells on a path from the receive FIFO
(``r14.rst``, the clock stage). (10) The layout of release 1.4 (``make r14``)
on a clean checkout of 6dd5e11, which the recording run rec6 read; the
working build's final DEF was the same byte for byte. (11) 313 gcell edges
over the adjusted capacity, 13 of them with more wires than free tracks, and
446 such edges after the stage's timing repair; detailed routing ended with
0 violations (``r14.rst``, stages).
(12) The layout of release 1.4 from the RTL with the B3 byte in H3 and the
engines' restart with run cleared mended (``make r14``) on a clean checkout of
5a65639, which the recording run rec7 read; the working build's final DEF
was the same byte for byte, and the release run rel8 rebuilt it again on a
clean checkout of 57e21f2 (``r14.rst``, stages).

Up to rel4, the final stage's figures were read at the slow corner alone on
plain tables and, as its log shows (STA-9772 after the extraction), before
its extraction reached the timer, so they are timing without wire
parasitics, and the ECO stage's first report had the same fault. From p1 on
both read slack after the extraction is loaded, under the flow's timing aim
at sign-off. Sign-off, which reads every corner on its own extraction, is the
judge (``first_signoff.rst`` and the README's table).

Records:

- ``first_synthesis.rst``: cell count, unit areas, core width and band heights.
- ``channel_blockages.rst``: why the channels beside the macros carry no blockage.
- ``placement.rst``: the placed design, its checks and worst paths.
- ``shift_reset_bypass.rst``: the reset bypass mux and the shift-mode reset paths it exposed.
- ``reset_trees.rst``: reset trees, the test pins in the layout stages and the shift-mode repair.
- ``first_signoff.rst``: the first whole sign-off and the faults it found.
- ``gds_fill.rst``: the density fill in the core centre.
- ``signoff_runs.rst``: the whole sign-off after the fixes, which passed, and
  the recording and release runs of release 1.0.
- ``clock_gating_closure.rst``: STS-12 power and core_clk skew, with the power
  by clock net before and after.
- ``clock_eco.rst``: the late image_q branch of u_cg_tx in 1.0's layout, its
  diagnosis and the clock ECO of release 1.1, whose script and sign-off level
  stay at the 1.1 release commit b036980.
- ``power_recovery.rst``: the power diagnosis of 1.1's layout by register
  bank, the gates of release 1.2, the layouts built for it and their power.
- ``eco2.rst``: the reset faults of release 1.2, their failing runs, the
  ECO's RTL patch and netlist edit, its first trial, the ECO's layout, its
  power against release 1.2 and its sign-off.
- ``eco2_plan.rst``: the netlist edit and its placement and repair, with the
  counts that bound the ECO level's goals.
- ``r14.rst``: the faults of release 1.3's RTL and their failing runs, why
  release 1.4 is laid out afresh, the clock stage's trials, the ECO stage's
  limit repair, the layout's stages and its sign-off.

``signoff.csv`` is written by ``signoff run signoff/pji_chip.toml --record``.
Its rows come from the recording run rec4 on the layout of release 1.2
(``signoff_runs.rst``), which renewed the figures of the eight checks that
give them (bench, size, placement, constrained, exceptions, slack, power and
routing) and replaced rec2's. The pji_chip_eco2 rows come from the whole
recording run rec5 of that level on the ECO's layout of 9636fb2, and the
pji_chip_r14 rows from the recording run rec6 on release 1.4's layout
(``signoff run signoff/pji_chip_r14.toml --record --only
bench,size,placement,constrained,exceptions,slack,power,routing`` on a clean
checkout of 6dd5e11, committed as 0799eb0). The
``record`` check holds later runs to these figures within 2%. The
pji_chip_eco1 rows of rec3 stay at b036980 with that level.

``pji_chip_placed.png`` and ``pji_chip_placed_paths.rpt`` are written by
``make image`` from the current placement, and ``pji_chip_routed.png`` by
``make image-final`` from the final layout, both from the build of 010668d
that rec4 read.
``pji_chip_r14_routed.png`` is written by ``make image-r14`` from release
1.4's final layout, from rec6's build of 6dd5e11.
