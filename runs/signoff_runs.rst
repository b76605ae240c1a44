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
