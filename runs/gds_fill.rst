Density fill in the core centre
===============================

The GDS stage (``flow/gds.py``, ``flow/gds_fill.py``) merges the routed DEF
with the cells' layouts, adds the kit's seal ring and fills every layer that
the kit's density rules cover. Its first version passed every global density
but left 800 x 800 um windows in the core centre under the 25% minimum. The
whole sign-off run on commit 2095d83 reported them::

    fail rule/M2Fil.h: 7 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio
        for any 800.0 x 800.0 um2 chip area [%]: 25.00' at (800.00, 2000.00) ...
    fail rule/M3Fil.h: 2 of ...
    fail rule/M4Fil.h: 1 of ...

The fill placed each shape size in turn and handed what was left to the next,
smaller size, but the areas too small for even one copy of a shape came back
apart and were never handed on. In the centre window at (400, 1600) about 32%
of Metal2 was free for fill and 3.9% was filled. Metal1 to Metal5 are now
filled in tiles of 201.6 um: each tile keeps every part of its free area that
is at least the minimum fill width (1.0 um, from the kit's deck) and cuts it
into pieces of at most 5 x 5 um, 0.6 um apart, thinned evenly where the tile
would pass 50%. Pieces with slanted edges or under the minimum width are
dropped, which keeps every shape on the 5 nm grid.

Figures from the kit's density check on a copy of the routed DEF of commit
13b9b66, before and after the change (minimum window over the deck's 40
window positions):

==========  =============  ============  ================  ================
Layer       Global before  Global after  Min window bef.   Min window aft.
==========  =============  ============  ================  ================
Activ       36.94          37.01         31.59             31.59
GatPoly     16.54          16.44         13.43             13.43
Metal1      41.07          46.95         31.81             44.23
Metal2      39.08          43.16         20.73             33.57
Metal3      45.35          47.96         24.48             36.19
Metal4      45.67          48.31         24.05             35.25
Metal5      46.38          51.19         26.43             41.54
TopMetal1   46.89          46.93         32.17             32.17
TopMetal2   46.03          46.81         38.29             39.47
==========  =============  ============  ================  ================

GatPoly has no window rule. After the change the density check passed with
no marker, and the main deck's fill, off-grid, seal-ring and pad tables found
no fill or seal-ring marker. Its off-grid table reports 1,024
``metal1_pin_Offgrid`` markers inside the kit's own SRAM layouts, and the pad
table ``Pad.fR`` markers, which sign-off notes and does not count. The stage
takes 136 s on four threads, and the GDS grows from 205 to 233 MB.

Not checked on their own: the full deck's fill width and spacing rules, which
the fill meets by construction.
