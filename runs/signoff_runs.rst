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
