Metal fill and density
======================

The fill stage makes the sign-off GDS from the unfilled one that the finish
stage streams. It runs the kit's own fill macros for Metal1 to Metal5
(``sg13g2_filler_Metal``) and TopMetal1 (``sg13g2_filler_TopMetal``) in place,
in KLayout, and flattens their fill into the design's top cell. The macros
fill only inside the hole of an EdgeSeal ring and honour the nofill layers,
so the stage draws these temporary shapes first and removes every one of them
before the GDS is written:

================  =========================================================
Temporary shape   Purpose
================  =========================================================
EdgeSeal (39/0)   ring whose hole, 3 um inside the outline, is the fill region
Metal1-4 nofill   each SRAM with its halo (10 um in x, 4 um in y)
TopMetal2 nofill  the whole die, since TopMetal2 belongs to the chip's grid
================  =========================================================

Metal5 and TopMetal1 are filled over the SRAMs. The SRAMs' own metal ends at
Metal4, and their views leave both layers free for routing, where the power
grid already draws its Metal5 straps. Activ and GatPoly are not filled: the
cells and macros alone meet the kit's minima, and the only room outside the
cells is the die margin. The kit's spacing from fill to drawn metal (0.42 um on
Metal1 to Metal5, 3.0 um on TopMetal1) is the macros' own.

In batch mode the Metal macro keeps its fill squares 1.5 um (Metal1, Metal2)
or 2.0 um (Metal3 to Metal5) apart, the defaults of the dialog that it shows in
an interactive session. The stage sets that spacing to 0.42 um, the smallest
that the macro accepts and the kit's MnFil.b, in the macro's text as it is
read from the kit (``fill_metal_spacing`` in the flow's settings).

Release 1.1
-----------

The figures below are from the release 1.1 layout (flow of commit
``0b94c4a``, the DIRECTIONS = 12 netlist of the RTL of ``d91bfbf`` with the
spare cells in). The fill stage took 8 min 10 s on one thread with a peak of
3.2 GB, of which the Metal1 to Metal5 macro took 6 min 40 s and flattening the
fill into the top cell 1 min 25 s. It drew these shapes:

==========  ==========
Layer       Fill shapes
==========  ==========
Metal1      92,495
Metal2      169,508
Metal3      136,628
Metal4      184,961
Metal5      385,105
TopMetal1   3,174
TopMetal2   0
==========  ==========

Density
-------

``make density-report`` steps 800 x 800 um windows by 400 um as the kit's
density deck does, with the extra row and column that end on the top and
right edges. Figures outside the kit's limits are marked with an asterisk.

=========  ==============  ========  ==========  ========  ==========  ==========  ==============
Layer      Global min/max  Unfilled  Window min  Filled    Window min  Window max  Window min/max
=========  ==============  ========  ==========  ========  ==========  ==========  ==============
Activ      35.0 / 55.0     35.3      34.2        35.3      34.2        39.0        25.0 / 65.0
GatPoly    15.0 / -        19.1      17.9        19.1      17.9        20.2        - / -
Metal1     35.0 / 60.0     32.9 *    29.8        36.5      35.5        38.6        25.0 / 75.0
Metal2     35.0 / 60.0     17.7 *    10.4 *      26.3 *    17.9 *      29.3        25.0 / 75.0
Metal3     35.0 / 60.0     21.5 *    14.3 *      29.0 *    20.8 *      32.0        25.0 / 75.0
Metal4     35.0 / 60.0     23.2 *    11.8 *      34.3 *    24.3 *      38.1        25.0 / 75.0
Metal5     35.0 / 60.0     13.8 *    10.6 *      41.6      30.2        48.6        25.0 / 75.0
TopMetal1  25.0 / 70.0     16.4 *    12.5        20.4 *    17.9        22.5        - / -
TopMetal2  25.0 / 70.0     0.0 *     0.0         0.0 *     0.0         0.0         - / -
=========  ==============  ========  ==========  ========  ==========  ==========  ==============

The kit's density deck gave the same global figures to 0.1 point::

  Metal1     Density % = 36.46%  [Min = 35.00%,  Max = 60.00%]
  Metal2     Density % = 26.28%  [Min = 35.00%,  Max = 60.00%]
  Metal3     Density % = 29.04%  [Min = 35.00%,  Max = 60.00%]
  Metal4     Density % = 34.35%  [Min = 35.00%,  Max = 60.00%]
  Metal5     Density % = 41.59%  [Min = 35.00%,  Max = 60.00%]
  TopMetal1  Density % = 20.36%  [Min = 25.00%,  Max = 70.00%]

With the batch defaults the same layout had reached only 33.9, 20.5, 23.3,
25.7 and 21.5% on Metal1 to Metal5, with 20, 15 and 12 failing windows on
Metal2 to Metal4 (sign-off's DRC on the layout of ``b281bea``). The smaller
spacing met Metal1 and Metal5 and cut the failing windows to 10, 10 and 2.

Rules that are not met
----------------------

==========  ========  =====================================================
Rule        Filled    Cause
==========  ========  =====================================================
M2.j        26.3%     routes on a 0.48 um pitch leave few 1.84 um gaps
M3.j        29.0%     the same
M4.j        34.3%     the same
M2Fil.h     17.9%     worst of 10 windows over the logic strip
M3Fil.h     20.8%     worst of 10 windows over the logic strip
M4Fil.h     24.3%     worst of 2 windows over the logic strip
TM1.c       20.4%     2.2 um supply straps every 18.9 um, fill 3 um clear
TM2.c       0.0%      the block draws no TopMetal2
==========  ========  =====================================================

The failing windows all lie over the logic strip between the macro columns
(x 400 to 1,600 um), not over the SRAMs. There the router fills Metal2 to
Metal4 on a 0.48 um track pitch, and a 1 um fill square needs a gap of
1.84 um (0.42 um to each neighbour), so fill lands only where three tracks
or more are free.

TopMetal1 is the supply straps (2.2 um every 18.9 um), a few signal routes
and the fill, whose 5 x 10 um shapes keep 3 um from every TopMetal1 wire, so
one column of fill fits between two straps. Straps of 4 um would have raised
the layer to about 29%. A layout with them overflowed the global route by
one track at three vertical gcell edges beside the west column (capacity 8
and 14 tracks), because the via stacks from the rails to wider straps take
more of Metal2 to Metal4, and it was dropped. TM2.c can only be met at the
chip. These rules stand in ``signoff/pending`` with their figures.

Timing with the fill
--------------------

The fill lives in the GDS alone, so the flow's extraction does not see it.
``make fill-timing`` adds every fill box of Metal1 to TopMetal1 (971,871
boxes) as special wires of VSS to a scratch copy of the final database,
which the extraction counts as coupling to ground, the worst case for a
floating fill, and extracts again with the flow's own rules. The slacks are
the flow's extraction without sign-off's 1.12 capacitance factor, so only the
change matters:

==================================  ========  ========  ========
Figure (ns, pF)                     Unfilled  Filled    Change
==================================  ========  ========  ========
Worst setup slack, slow             +0.262    +0.216    -0.046
Worst hold slack, fast              +0.078    +0.086    +0.008
Setup path wire capacitance, slow   0.8264    0.8708    +5.4%
Hold path wire capacitance, fast    0.0996    0.1201    +20.6%
==================================  ========  ========  ========

The worst setup path ends at ``u_gradient.g_direction[5].sum[17]`` and the
worst hold path at the scan input of ``u_line_buffer.capture[96]``. Hold
improves, because the fill slows the clock trees' upper nets as much as the
data (``clknet_0_pix_clk`` gains 12%). Sign-off's setup margin of this layout
(see the release record) covers the 46 ps many times over.

Not checked
-----------

The fill's own rules (MnFil.a to MnFil.c, TM1Fil) are checked by sign-off's
DRC on the filled GDS. The fill's effect on timing was measured once with the
fill grounded, not as floating metal, and is not in the SPEF views.
