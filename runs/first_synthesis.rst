First synthesis of the full RTL
===============================

The first synthesis of ``pji_core`` with all its units (``make synth``, slow
corner, 16 sequence engines) gave 78,682 cells, 14,986 of them registers,
and 1,300,839 um2 of standard cells. The plan expected about 32,000 placed
cells, so the netlist holds 2.46 times the estimate. A later synthesis of the
same units, after edits to the RTL, gave 79,081 cells and 15,158 registers,
and that netlist is the one placed in the runs below.

::

    Note: [FLOW-040] 79180 cells, 15158 of them registers, area 3282499.6; the clock of 8.69 ns is missed by 0.34 ns
    Note: [FLOW-046] the latest path runs from pad_rst_n/p2c to u_core.u_reset_ctrl/u_released_sync.meta_q[0]$_DFF_PP0_/D

Cells by unit
-------------

The figures below are those of the first synthesis, from
``flow/unit_area.py``. The lanes' largest part is the pointer generator.

===================  ======  ==========  =========
Unit                 Cells   Registers   Area um2
===================  ======  ==========  =========
``u_lane0`` to 3     10,500  1,950       171,000 each
``u_tx_toh``         7,451   1,637       131,862
``u_rx_toh``         4,807   1,077       86,822
``u_regs``           5,559   705         79,220
``u_cnt``            4,875   715         71,342
``u_seq``            2,126   729         49,052
``u_rx_fifo``        2,574   630         48,225
``u_tx_fifo``        2,466   593         45,546
``u_framer``         2,229   335         33,402
``u_mbist``          1,460   419         30,044
===================  ======  ==========  =========

In the later netlist, the pointer generator of each lane (``u_gen``) has
about 4,540 cells and 768 registers, the interpreter (``u_interp``) about
2,400 and 535, and the B3 check (``u_b3``) about 1,480 and 313.

The 16 sequence engines hold 656 registers, 41 each, and share one step unit,
so they take 656 of the 2,133 cells of ``u_seq`` in that netlist. Eight
engines would save some 330 cells and 24 would add as many, so
``N_ENGINES`` cannot bring the design near 32,000 cells. It stayed at 16
until the sizing rule of the specification was applied after RTL freeze: the
value within 8 to 24 that comes nearest the estimate is the smallest, so
``N_ENGINES`` is now 8. The planned size is the measured count, about 80,000
synthesized cells, and nothing was added or removed to move it.

Core width and bands
--------------------

The core is 3,337.74 um tall, set by the east pad row. At the 52% starting
utilization the netlist's 1,310,926 um2 of cells and 659,121 um2 of macros
give a core width of 1,135.2 um and a die of 1,845.2 x 4,050 um. The
channels beside the macros are 359 to 366 um wide, and 215.5 um beside the
counter store.

=========  ==================  ===========
Band       Cells um2           Height um
=========  ==================  ===========
south      120,759             173.88
replace    0 (prefetch only)   26.46
lanes01    347,311             453.60
centre     371,858             495.18
lanes23    348,641             453.60
north      122,358             177.66
=========  ==================  ===========

The bands share the height that the macros leave in proportion to their
cells, which puts them at 61 to 68% of the core width's area. Cells also
fill the rows beside the macros, so the placed density is lower.

Open
----

The cell count is the main open item. It was not checked which registers of
the lanes and of ``u_tx_toh`` could become memory.
