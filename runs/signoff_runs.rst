Whole sign-off after the fixes
==============================

Two whole runs followed the first (``first_signoff.rst``), both on clean
checkouts against the layout that ``make final`` built from commit 13b9b66:
the counter updater fix, the scan-in retiming registers, the free-running
``tx_clk`` tap and the signal ports on Metal5.

The run on commit 2095d83 (full3, 65 minutes) passed every check but ``drc``
and ``record``. Its GDS came from the first version of the density fill,
which left 800 um windows in the core centre under 25% (seven on Metal2, two
on Metal3, one on Metal4; ``gds_fill.rst``). It had no row in
``runs/signoff.csv`` yet, which ``record`` asks for. ``lvs`` passed its 26
items in 63 minutes, most of it in Magic's extraction of the flat die.

The run on commit 90fd2a9 (full4) took the GDS of the new fill and wrote the
record with ``--record``.

It ended SIGNOFF PASS: 28 checks passed, and lock (no locked copy beside
the checkout), frozen, rebuilt, levels and faults had nothing to judge.

===========================  =========  ===========================================
Check                        Verdict    Figure
===========================  =========  ===========================================
design, size, structure      pass       80,570 cells synthesized
bench, coverage, goals       pass       8 runs, line_mbps 2488.4
mutants                      pass       27 of 30 over all modules, 15 of 20 in
                                        control logic
gatesim                      pass       16 of 16 runs on the final netlist
equiv, rtl                   pass
crossings, constrained       pass
slack, corners               pass       setup +1.010 ns, hold +0.098 ns
clocks, electrical, sdc      pass
exceptions                   pass       24 exceptions over 22,274 endpoints
placement, macros, grid      pass
routing, antenna             pass       6.39 m of signal wire
parasitics, power, ir        pass       188.9 mW at full load; drop 0.35% on
                                        VDD, 0.27% on VSS
drc                          pass       main rules and density; 1,030 Pad.fR
                                        markers inside the kit's black boxes
                                        noted, not counted
lvs                          pass       26 of 26 items, 62 minutes
record                       written    ``runs/signoff.csv``
===========================  =========  ===========================================


Worst slacks of full4 by mode and corner, from sign-off's timing reports:

========  ==============  ===========  ==========
Mode      Corner          Setup ns     Hold ns
========  ==============  ===========  ==========
func      slow            +1.010       +0.327
func      typical         +2.653       +0.197
func      fast            +3.020       +0.098
shift     slow            +2.079       +0.327
shift     typical         +4.163       +0.197
shift     fast            +5.348       +0.098
========  ==============  ===========  ==========

Not run: the deck's extra rules (``[decks] extra_rules = false``, as a
release of this size does too).

Release 1.0
-----------

The layout with eight engines, the new clock gates and the root gates on the
trunks (``clock_gating_closure.rst``) needed a new record, and sign-off
refuses ``--record`` together with ``--release`` ("CI and releases compare
figures with the record; write it in a run of your own"). Two runs followed.

The recording run rec1, on a clean checkout of commit 7e07169, ran the checks
that give the recorded figures (``--record --only
bench,size,placement,routing,power,slack,constrained,exceptions,sdc``) and
wrote ``runs/signoff.csv``, committed as ccd163d.

The release run rel1 was ``make signoff SIGNOFF_ARGS=--release`` on a clean
checkout of commit e664153 with an empty build folder. Its flow built the
same DEF as rec1's, byte for byte, and its sign-off took 67 minutes, most of
it in lvs:

::

    PASS  drc          3 of 3 items passed, 1866 s
    PASS  lvs          26 of 26 items passed, 3998 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pji_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

===========================  =========  ===========================================
Check                        Verdict    Figure
===========================  =========  ===========================================
design, size, structure      pass       77,908 cells synthesized
bench, coverage              pass       8 runs, line_mbps 2488.4; 98.3% of lines,
                                        97.1% of branches
mutants                      pass       27 of 30 over all modules, 15 of 20 in
                                        control logic
gatesim                      pass       16 of 16 runs on the final netlist
equiv, rtl                   pass
crossings, constrained       pass       1,068 crossings
slack, corners               pass       setup +0.868 ns, hold +0.081 ns
clocks, electrical, sdc      pass
exceptions                   pass       24 exceptions over 21,426 endpoints
placement, macros, grid      pass       100,182 placed cells
routing, antenna             pass       6.43 m of signal wire
parasitics, power, ir        pass       187.8 mW at full load; drop 0.34% on
                                        VDD, 0.29% on VSS
drc                          pass       main rules and density; 1,030 Pad.fR
                                        markers inside the kit's black boxes
                                        noted, not counted
lvs                          pass       26 of 26 items, 67 minutes
goals                        pass       die 7,554,708 um2, at most 7,554,710
record                       pass       16 figures within 2% of rec1
===========================  =========  ===========================================

========  ==============  ===========  ==========
Mode      Corner          Setup ns     Hold ns
========  ==============  ===========  ==========
func      slow            +0.868       +0.321
func      typical         +2.408       +0.177
func      fast            +2.896       +0.081
shift     slow            +1.920       +0.321
shift     typical         +3.956       +0.177
shift     fast            +5.160       +0.081
========  ==============  ===========  ==========

Not run, as at full4: the deck's extra rules.

After sign-off, rel1's ``make final-checks`` found every own check passing
but ``check-clocks-cases``, whose no-tree case no longer failed: on the placed
layout the clock report counted the inverter before the falling-edge retiming
registers as a core_clk tree.

::

    FAIL: no_tree, exit 1, no line '^FAIL: core_clk has a clock tree (0 buffers' in build/laychk/clock_cases/no_tree.log
    PENDING FAIL: check-clocks-cases failed and no row of signoff/pending names it
    sign-off exit 0, own checks exit 2, hand-off exit 0

Commit f66ca0a requires a tree to have one cell for every eight sinks. Run
again in rel1's folder, ``check-clocks`` and ``check-clocks-cases`` passed
(the placed layout now fails with 1 cell against at least 1,837 for 14,696
sinks) and ``scripts/pending_rows.py`` passed on the updated results. The
hand-off stage of rel1 ran with the read-back fix of 354197e.

The release run rel2 repeated rel1 on a clean checkout of cfbc24b, which
holds both fixes, with an empty build folder. Its flow built rel1's DEF byte
for byte, its sign-off gave rel1's figures, and sign-off, the own checks and
the hand-off all passed in 117 minutes:

::

    PASS  lvs          26 of 26 items passed, 4017 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pji_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    HANDOFF PASS: build/handoff
    sign-off exit 0, own checks exit 0, hand-off exit 0

Re-acquire at LOS
-----------------

A check added to test=los after rel2 had started reads SLOT_TX of every slot
while LOS is held by line pauses, with a command pending on slot 5. The
transmit clocks of rel1's RTL stop on the edge after LOS, before the slots
see the re-acquire request, so every slot still read as running (the fault
case that restores the old gate enable gives the same message). With the
gate passing one more edge, the slots entered re-acquire, but the pending
command stayed, since only the slot's next decision clears it:

::

    check failed: los: SLOT_TX[0] 00005123 not in re-acquire during LOS
    check failed: los: SLOT_TX[5] 0009551b with a command pending during LOS

Commit 5341044 makes both changes: the transmit gate passes one more edge
after tx_reacquire rises, and any re-acquire request clears a pending
command at once.
The layout changed with it, so the recording run rec2 (``--record --only
bench,size,placement,routing,power,slack,constrained,exceptions,sdc`` on the
build of 4160d7f) wrote a new ``runs/signoff.csv``, committed as 68d542f with
the port timing table of the integration notes from the same layout.

==================  ==============  ==============
figure              rec1            rec2
==================  ==============  ==============
synthesized cells   77,908          78,146
setup slack         +0.868 ns       +0.833 ns
hold slack          +0.081 ns       +0.123 ns
full-load power     187.8 mW        190.6 mW
signal wire         6.43 m          6.47 m
==================  ==============  ==============

The release run rel3 was ``make signoff SIGNOFF_ARGS=--release`` on a clean
checkout of 68d542f with an empty build folder. Its flow built the same DEF
as the build that rec2 read, byte for byte, and its sign-off took 70
minutes:

::

    PASS  drc          3 of 3 items passed, 1769 s
    PASS  mutants      2 of 2 items passed, 1789 s
    PASS  lvs          26 of 26 items passed, 4183 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pji_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

===========================  =========  ===========================================
Check                        Verdict    Figure
===========================  =========  ===========================================
design, size, structure      pass       78,146 cells synthesized
bench, coverage              pass       8 runs, line_mbps 2488.4; 98.3% of lines,
                                        97.1% of branches
mutants                      pass       27 of 30 over all modules, 18 of 20 in
                                        control logic (two more equivalent)
gatesim                      pass       16 of 16 runs on the final netlist
equiv, rtl                   pass
crossings, constrained       pass       1,068 crossings
slack, corners               pass       setup +0.833 ns, hold +0.123 ns
clocks, electrical, sdc      pass
exceptions                   pass       24 exceptions over 21,426 endpoints
placement, macros, grid      pass       99,742 placed cells
routing, antenna             pass       6.47 m of signal wire
parasitics, power, ir        pass       190.6 mW at full load; drop 0.35% on
                                        VDD, 0.29% on VSS
drc                          pass       main rules and density; 1,030 Pad.fR
                                        markers inside the kit's black boxes
                                        noted, not counted
lvs                          pass       26 of 26 items, 70 minutes
goals                        pass       die 7,554,708 um2, at most 7,554,710
record                       pass       16 figures within 2% of rec2
===========================  =========  ===========================================

========  ==============  ===========  ==========
Mode      Corner          Setup ns     Hold ns
========  ==============  ===========  ==========
func      slow            +0.833       +0.393
func      typical         +2.574       +0.230
func      fast            +2.954       +0.123
shift     slow            +2.191       +0.393
shift     typical         +4.275       +0.230
shift     fast            +5.413       +0.123
========  ==============  ===========  ==========

The shift setup figures are sign-off's figures for the mode, which include
the output path to spi_miso. An earlier version of this table gave the
register-path item of rec2's report instead (+2.230 ns and +5.457 ns).

The mutant survivors are those that the design review analyses: 18, 20 and
28 over all modules, 96 and 107 in control logic. Not run, as before: the
deck's extra rules.

rel3's ``make final-checks`` found every own check passing but
``check-clocks``, each with its bad inputs failing as they must. The core_clk
register skew rose from rel2's 0.376 ns to 0.405 ns, above the 0.39 ns that
the specification derives from fast-corner hold:

::

    core_clk: insertion at register clock pins 2.672 to 3.077, mean 2.773 (earliest u_core.u_mbist.es_q[61]$_DFF_P_, latest u_core.u_tx_toh.image_q[2]$_DFF_P_)
    FAIL: core_clk register skew 0.405 ns, at most 0.390
    core_clk    u_core.u_cg_tx.u_cell   free-running   0.720  rise   563  2.724  3.077  2.762  0.353

The late end is a few of the 563 registers right under u_cg_tx, in tx_toh;
every other gated subtree of core_clk lies within 2.672 to 2.981 ns.
Sign-off's hold is +0.123 ns at the fast corner. The miss stands in
``signoff/pending`` under ``check-clocks``, written after rel3, so rel3's
own pending step failed on it (exit 2). ``scripts/pending_rows.py`` on rel3's
results with the row passes, and a second sign-off run with the release bars
in rel3's folder, with the row in place (``--out
build/signoff/pending_release``), ended SIGNOFF PASS with 30 checks, as
rel3's own did:

::

    PASS  lvs          26 of 26 items passed, 4710 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pji_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.1
-----------

The recording run rec3 was ``signoff run signoff/pji_chip_eco1.toml
--record --only bench,size,placement,routing,power,slack,constrained,exceptions,sdc``
on a development build whose ECO DEF is the release run's, byte for byte. It
wrote the 14 pji_chip_eco1 rows of ``signoff.csv`` (setup +0.833 ns, hold
+0.091 ns, 190.6 mW, 6.47 m of wire), next to rec2's rows of pji_chip.

A first release run on a clean checkout of 8e1fd99 ran the two levels side
by side. Sixteen minutes into sign-off the machine ran out of memory and the
kernel stopped the ECO level's sign-off process (15 GB resident, beside the
other level's 13 GB and their tools), so the run could not pass and was
stopped. From b036980 on, ``make signoff`` runs the levels one after the
other, with the own checks on the ECO's layout beside the first.

The release run rel4 was ``make signoff SIGNOFF_ARGS=--release`` on a clean
checkout of b036980 with an empty build folder. Its flow rebuilt 1.0's final
DEF byte for byte equal to rel3's, and the ECO stage wrote the ECO DEF of
rec3, byte for byte. The two levels ran one after the other, the own checks
on the ECO's layout beside the first:

::

    PASS  lvs          26 of 26 items passed, 3792 s
    SIGNOFF PASS pji_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed, 495 s
            note: placement: frozen.except allows 2 changes
    PASS  lvs          26 of 26 items passed, 3604 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pji_chip_eco1: 31 passed; not applicable: rebuilt, levels, faults

pji_chip's figures equal rel3's (setup +0.833 ns, hold +0.123 ns, 190.6 mW).
pji_chip_eco1's differ only in hold at the typical and fast corners (+0.200
and +0.091 ns), in 99,740 placed cells and in 190.63 mW; the frozen figures
are cells added 0, removed 2, resized 0, moved 0 and nets rerouted 3. Every
own check on the ECO's layout passed with its bad inputs, core_clk skew
0.308 ns among them, and ``signoff/pending`` holds no row. ``make signoff`` ended with exit 0 after 133 minutes, with the hand-off views
built from the ECO's layout, read back, and its twelve bad inputs failing
the read-back.

Release 1.2
-----------

A first recording run on the layout of the clock stage's 0.2 ns bound with
the slew aim (p4 in ``power_recovery.rst``) was stopped once the own clock
check of that layout read 0.547 ns of core_clk skew. Its sign-off had shown
one fault of the new RTL: the crossings check found the receive FIFO's
storage under its new group names and no crossing entry for them, which the
settings now name (95be92f). The 20 other checks that had ended passed,
among them bench, coverage, equiv, gatesim, slack, clocks, electrical,
routing and antenna.

The recording run rec4 was ``signoff run signoff/pji_chip.toml --record
--only bench,size,placement,constrained,exceptions,slack,power,routing`` on
the build of 010668d, whose final DEF is the layout p7 of the run record. It
renewed the 14 rows of ``signoff.csv``:

::

    PASS  slack        39 of 39 items passed, 331 s
    PASS  power        5 of 5 items passed, 393 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_line_mbps=2488.4 synth_cells=78971 die_area_um2=7.5547e+06 core_area_um2=3.8503e+06 cell_area_um2=1.8399e+06 wire_length_um=6.823e+06 power_mw=173.49 period_ns=8.695 setup_slack_ns=0.55138 hold_slack_ns=0.08986 timed_endpoints=83705 exceptions=24 excepted_endpoints=21522 max_delays_ns=8

Sign-off's power check reads 173.49 mW for the whole full-load run, against
190.65 mW in rec2 and 190.63 mW in rel4.

The release run rel5 was ``make signoff SIGNOFF_ARGS=--release`` on a clean
checkout of 4442919 with an empty build folder. Its flow rebuilt the final
DEF that rec4 read, byte for byte, and the own checks ran beside sign-off:

::

    PASS  mutants      2 of 2 items passed, 2007 s
            note: survivor 6 (all): rtl/rx_toh.v:241: 'word && fr_sof' stuck at 1, in the logic of u_core.u_rx_toh.b2_last_upper
    PASS  lvs          26 of 26 items passed, 4215 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pji_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    sign-off exit 0, own checks exit 0, hand-off exit 0

The figures equal rec4's (setup +0.551 ns, hold +0.090 ns, 173.49 mW, 6.82 m
of wire), with 103,965 placed cells, IR drop 0.30% on VDD and 0.26% on VSS,
26 of 30 and 18 of 20 mutants caught, and every own check passing with its
bad inputs. ``make signoff`` ended with exit 0 after 80 minutes, with the
hand-off views built from the final layout, read back, and its twelve bad
inputs failing the read-back. The new survivor 6 is caught by the overhead
gating bench (``make test-toh-gating-cases``, added after 4442919).

Release 1.3
-----------

The recording run rec5 was ``signoff run signoff/pji_chip_eco2.toml --record
-j 10``, the whole sign-off of level pji_chip_eco2, on the ECO's layout that
the working build of 9636fb2 held (``eco2.rst``). It wrote the 14
pji_chip_eco2 rows of ``signoff.csv`` and left pji_chip's as rec4 wrote them:

::

    PASS  frozen       11 of 11 items passed, 734 s
            note: placement: frozen.except allows 878 changes
    PASS  mutants      2 of 2 items passed, 4068 s
            note: survivor 97 (control): ../../var/cache/pji_build/eco2/src/rtl/es_read.v:135: u_core.u_lane3.u_gen.read_hold[0] stuck at 0 as the condition of 'end else if (read_hold[slot]) begin', in the logic of u_core.u_lane3.u_read.rd_addr
            note: survivor 104 (control): ../../var/cache/pji_build/eco2/src/rtl/rx_toh.v:461: u_core.u_rx_toh.capture_load stuck at 1 as the condition of 'case (k[1:0])', in the logic of u_core.u_rx_toh.assembly
    PASS  lvs          26 of 26 items passed, 6458 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS pji_chip_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures: setup +0.454 ns, hold +0.094 ns, 174.04 mW for the whole chip,
7.12 m of wire, 106,165 placed cells, 79,767 synthesized cells of the patched
RTL. The run shared the machine with the ECO's power layouts and took 108
minutes.

The release run rel6 was ``make signoff SIGNOFF_ARGS=--release
SIGNOFF_JOBS=10`` on a clean checkout of b1deffe with an empty build folder
and an empty HOME. Its flow rebuilt release 1.2's final DEF byte for byte,
and its ECO rebuilt the final DEF that rec5 read (sha256 ce8325255e6f...),
byte for byte:

::

    1193640063f0d236abd9a438f73c0ddc85d592f71b6100e8e181ae3041b4a09c  build/flow/final/pji_chip.def
    PASS  lvs          26 of 26 items passed, 5160 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pji_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    eco2-timing: pass
    eco2-final: 0 wiring faults, 0 router markers, 0 antenna violations
    PASS  mutants      2 of 2 items passed, 2583 s
    PASS  lvs          26 of 26 items passed, 4505 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pji_chip_eco2: 31 passed; not applicable: rebuilt, levels, faults
    pending  check-power: idle 10.989 mW and STS-12 34.800 mW on the ECO's layout, ...

Every figure of pji_chip_eco2 equals rec5's, and every own check on the ECO's
layout passed with its bad inputs but ``check-power``, whose row of
``signoff/pending`` the own checks' verdict accepted (idle 10.989 mW, STS-12
34.800 mW, full load 89.476 mW). The hand-off views were built from the ECO's layout and read back
(HANDOFF PASS), and their bad inputs failed the read-back. ``make signoff``
ended with exit 0 after 197 minutes:

::

    pji_chip sign-off exit 0, gating seeds exit 0, ECO exit 0,
    pji_chip_eco2 sign-off exit 0, own checks exit 0, hand-off exit 0

Release 1.4
-----------

The recording run rec6 wrote level pji_chip_r14's rows (``r14.rst``,
sign-off). The first release run of 1.4, on 6dd5e11 with ``--release
--record``, stopped at once: sign-off answered "CI and releases compare
figures with the record; write it in a run of your own", as in release 1.0.

The release run rel7 was ``make signoff SIGNOFF_ARGS=--release`` on a clean
checkout of 0799eb0 with an empty build folder and an empty HOME. It rebuilt
release 1.2's final DEF and release 1.4's final DEF byte for byte, and ended
with exit 2 after 232 minutes:

::

    1193640063f0d236abd9a438f73c0ddc85d592f71b6100e8e181ae3041b4a09c  build/flow/final/pji_chip.def
    PASS  mutants      2 of 2 items passed, 2272 s
    PASS  lvs          26 of 26 items passed, 6464 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pji_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    3999ead71c6e2b6b9180bc401cc4f8126ffef9a0c0740fa901d7ef667c1c981e  build/r14/final/pji_chip.def
    FAIL  gatesim      22 of 24 items passed, 3104 s
            fail synth/test=reset_sts12: fails from seed2: BENCH FAIL test=reset_sts12: 1 checks failed, after: 14967491640 tx error: transmit frame restarted with 00000061, not at A1
            fail final/test=reset_sts12: fails from seed2: (the same line)
    FAIL  mutants      1 of 2 items passed, 4436 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivor 26 (all): .../rtl/seq_engine.v:20: u_core.u_seq.g_engine[5].u_engine.restart inverted in '~restart', in the logic of u_core.u_seq.g_engine[5].u_engine.shown_stopped
    PASS  lvs          26 of 26 items passed, 6268 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL pji_chip_r14 (not signed off): 28 passed; failed: mutants, gatesim; not applicable: frozen, rebuilt, levels, faults
    pji_chip sign-off exit 0, gating seeds exit 0, release 1.4 layout exit 0,
    pji_chip_r14 sign-off exit 1, own checks exit 0, hand-off exit 0

pji_chip's figures are those of rel6 and rec4. pji_chip_r14's are within 2%
of rec6's, and every own check on release 1.4's layout passed with its bad
inputs. Level pji_chip_r14 is not signed off; ``r14.rst`` gives the cause of
both failures, which lie in the testbench, and the test patch that followed.

The layout was built again after two more mends of the RTL (``r14.rst``), and
the recording run rec7 wrote level pji_chip_r14's rows on a clean checkout of
5a65639. The release run rel8 was ``make signoff SIGNOFF_ARGS=--release`` on
a clean checkout of 57e21f2 with an empty build folder and an empty HOME. Its
``make signoff`` ran the two levels' sign-off side by side. After 17 minutes
the processes held 14.2 GB (pji_chip) and 12.0 GB (pji_chip_r14) and 5.6 GB
of 47 GB stood free, so pji_chip's run was stopped, as in the first release
run of 1.1. It was started again in the same checkout and build folder
(``signoff run signoff/pji_chip.toml -j 8 --out build/signoff/full
--release``) beside pji_chip_r14's run. The kernel stopped the first of
these starts for memory, the second was stopped at once because pji_chip_r14's
process could have been the kernel's next choice, and a watch on free memory
stopped the third; the fourth ran to its end, beside the last 31 minutes of
pji_chip_r14's LVS. ``make signoff`` now runs the levels
one after the other. The
hand-off's check of the integration notes' port timing table failed on the
first layout's table; the table was written again from rel8's models, and
``make handoff-check-docs`` and ``handoff-cases`` passed on rel8's views:

::

    1193640063f0d236abd9a438f73c0ddc85d592f71b6100e8e181ae3041b4a09c  build/flow/final/pji_chip.def
    3f7c902328b5b6de87f86e43c4d1c5c0d99633103a9e2b48213108ed4dfdf020  build/r14/final/pji_chip.def
    PASS  gatesim      24 of 24 items passed, 3167 s
    PASS  mutants      2 of 2 items passed, 4700 s
    PASS  lvs          26 of 26 items passed, 8108 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pji_chip_r14: 30 passed; not applicable: frozen, rebuilt, levels, faults
    FAIL: the port timing table in doc/integration.rst differs from the one generated now; make port-timing writes it:
    pji_chip sign-off exit 143, gating seeds exit 0, release 1.4 layout exit 0,
    pji_chip_r14 sign-off exit 0, own checks exit 0, hand-off exit 2

The fourth start of pji_chip's run ended::

    PASS  mutants      2 of 2 items passed, 2620 s
    PASS  lvs          26 of 26 items passed, 6334 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pji_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both levels are signed off with the release bars: pji_chip's figures are within
2% of rec4's and pji_chip_r14's within 2% of rec7's, and every own check on
release 1.4's layout passed with its bad inputs.
