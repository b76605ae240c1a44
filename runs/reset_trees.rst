Reset trees and the test pins in the layout stages
===================================================

The clock-tree stage (``flow/cts.tcl``) first rebuilds every net that reaches
48 or more reset pins, and the ``scan_en`` and ``test_mode`` nets, as trees of
clusters (``flow/trees.tcl``). Placement repair had strung each of them as one
chain of buffers across the die (``runs/shift_reset_bypass.rst``). The new
trees hold at most eight loads a driver, with each buffer at the middle of its
loads, and take in the inverter pairs that repair had left on the way.

::

    tree tree0: 15629 loads (0 inverted), 2234 cells in 4 levels, 2589 removed
    tree tree2: 4751 loads (0 inverted), 681 cells in 4 levels, 891 removed
    tree tree4: 4427 loads (0 inverted), 635 cells in 4 levels, 742 removed
    tree tree6: 4082 loads (0 inverted), 583 cells in 3 levels, 739 removed

Trees alone were not enough. The ``rst_n`` pad sits at the north edge, and
placement left the reset synchronizers and their bypass muxes mid-die, because
their nets pull them to the middle of their loads. In shift mode the way from
the pad runs about 3.2 mm to the muxes and up to 3.3 mm back out again. Its
repeaters on the stock wire estimate come every 145 um at about 0.15 ns, so
the farthest reset pin was reached after 8.84 ns against 7.76 ns required.

Moving the synchronizers, the muxes and the gates between them and the pad
next to the pad shortened that way, but it lengthened three functional paths
that start or end at the synchronizers (the soft-reset holds, and the
synchronizer that reports a released reset), so it was dropped. The nets that
stay are routed on Metal4 and Metal5 instead, whose resistance is a third of
Metal2's: the pad's way to the bypass muxes and the upper levels of the reset
trees, 343 nets. Repair then met the bound with the cells where placement left
them.

The stages from the clock tree on time the function with ``scan_en`` and
``test_mode`` free (``flow/test_pins.tcl``), so that scan and bypass paths
also get repair. Three kinds of path exist only in a setting that neither
sign-off mode has, and are left out of the flow's timing with a reason each:
the scan-out muxes against the function's ``tx_clk`` budget, the soft-reset
holds through the bypass, and scan inputs against ``rx_clk`` for setup. A
fourth exception, ``rst_n`` to data pins, was dropped again: sign-off's shift
mode times those pins, and the first sign-off run showed ten of them 0.57 ns
late.

Shift-mode hold is repaired in a stage of its own (``flow/shift_repair.tcl``)
under the shift constraints, where the three clocks share one 50 ns waveform
and trees whose insertion differs by 1.5 ns meet on scan inputs and
crossings. Its hold cells are marked do-not-touch: the first time, the
routing stage's setup repair took most of them out again, and sign-off's shift
hold fell back to -1.33 ns.

==========================================  ==========  ======  ========  ==========
Run                                         Stage       WNS ns  Hold ns   Worst path
==========================================  ==========  ======  ========  ==========
trees only                                  clock tree  -10.98  +0.10     scan-out mux to ``tx_data[16]``
reset controller moved to the pad           clock tree  -4.67   +0.09     ``rx_hold`` to ``rx_reacquire``
bypass and synchronizers moved              clock tree  -3.56   +0.10     synchronizer to ``u_released_sync``
resets on Metal4-Metal5, nothing moved      clock tree  -0.09   +0.09     ``u_lane0.u_es`` read to ``u_mbist``
==========================================  ==========  ======  ========  ==========

Slacks in this table are the clock-tree stage's own, at the slow corner for
setup and the fast corner for hold, with the flow's sign-off aim.
