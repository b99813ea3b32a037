Metal fill and density
======================

The fill stage makes the sign-off GDS from the unfilled one that the finish
stage streams. Since release 1.2 it has two parts:

* the flow's own fill of Metal2, Metal3, Metal4 and TopMetal1
  (``flow/fill_shapes.py``), one KLayout run for each layer, side by side,
  on the unfilled GDS;
* the kit's own fill macro for Metal1 and Metal5 (``sg13g2_filler_Metal``),
  run in place in KLayout on the unfilled GDS. It then merges the own fill
  and writes the final GDS (``flow/fill.py``).

The kit's macro fills only inside the hole of an EdgeSeal ring and honours
the nofill layers, so the stage draws these temporary shapes first and
removes every one of them before the GDS is written:

================  =========================================================
Temporary shape   Purpose
================  =========================================================
EdgeSeal (39/0)   ring whose hole, 3 um inside the outline, is the fill region
Metal1 nofill     each SRAM with its halo (10 um in x, 4 um in y)
Metal2-4 nofill   the whole die, whose fill is the flow's own
TopMetal2 nofill  the whole die, since TopMetal2 belongs to the chip's grid
================  =========================================================

The kit's TopMetal macro is no longer run. Metal5 and TopMetal1 are filled
over the SRAMs, whose own metal ends at Metal4. Metal1 to Metal4 fill stays
out of the SRAMs and their halos. Activ and GatPoly are not filled, because
the cells and macros alone meet the kit's minima.

Fill rules
----------

Every fill figure comes from the kit's deck that sign-off runs, its main
rules (``beol/5_18_metalnfiller.drc``, ``beol/5_23_topmetal1filler.drc``
and the density deck) and its extra rules (``sg13g2_maximal.drc``). The
kit's rule table (``sg13g2_tech_default.json``) gives other figures for some
of them (0.6 um for MFil_b, 2.0 um for MFil_a1) that no deck reads. The
figures are named by rule in the fill section of ``flow/settings.tcl``.

==========  ==========================================  ===========  ============
Rule        Check                                       Metal2-4     TopMetal1
==========  ==========================================  ===========  ============
MnFil.a1    smallest fill width (TM1Fil.a)              1.0 um       5.0 um
MnFil.a2    longest fill side, merged (TM1Fil.a1)       5.0 um       10.0 um
MnFil.b     fill to fill (TM1Fil.b)                     0.42 um      3.0 um
MnFil.c     fill to drawn metal (TM1Fil.c)              0.42 um      3.0 um, kept at 3.05
MnFil.d     fill to TRANS (TM1Fil.d)                    1.0 um       4.9 um
MnFil.h     least density in any 800 um window          25%          -
MnFil.k     most density in any 800 um window           75%          -
Mn.j, .k    least and most density over the die (TM1)   35%, 60%     25%, 70%
OffGrid     every vertex on the manufacturing grid      0.005 um     0.005 um
==========  ==========================================  ===========  ============

The kit's own TopMetal macro keeps 3.05 um from TopMetal1, because the deck
flags a fill exactly 3.0 um away, and the own fill does the same.

Why the kit's fill left the free space empty
--------------------------------------------

Release 1.1 filled every metal with the kit's macro, which draws 1 um squares
at 0.42 um spacing on one grid of fixed phase over the whole die. Sign-off
then failed M2.j, M3.j and M4.j (26.3, 29.0 and 34.3% of 35%) and 10, 10 and
2 windows of MnFil.h over the logic strip.

``scripts/free_space.py`` measures the free space as the deck sees it: the
area left after keeping 0.42 um from drawn metal (3.05 um on TopMetal1), less
the SRAM keep-outs below Metal5 and a 3 um ring at the die edge. It sorts that
space into bands by the largest square that fits (a part narrower than 1 um
can take no fill at all), and gives how much of each band a fill covers. The
figures below are from the release 1.1 GDS (layout of ``4abf03d``), with the
kit's fill and, beside it, the own fill of commit ``c6a39ec`` drawn on the
same layout. Each layer's window is its worst 800 um window in release 1.1.

=========  ========================  =====  =======  ======  ======  ======
Layer      Window                    Drawn  Under 1  1 to 2  2 to 5  Over 5
=========  ========================  =====  =======  ======  ======  ======
Metal2     x 400-1200, y 400-1200    13.6   9.3      10.8    15.6    1.3
Metal3     x 400-1200, y 1200-2000   14.6   6.1      12.3    16.4    3.4
Metal4     x 400-1200, y 800-1600    17.3   6.5      7.5     13.4    6.0
Metal2     whole die                 17.7   5.4      6.9     13.1    9.3
Metal3     whole die                 21.5   4.0      7.0     8.5     8.8
Metal4     whole die                 23.2   3.4      4.3     8.8     15.1
=========  ========================  =====  =======  ======  ======  ======

The figures are percent of the window's area, with the free space sorted by
width in um. The share of each band that the fill covers was:

=========  ==============  ==========  ==========  ==========  ==========  ==========  ==========
Layer      Window          Kit 1 to 2  Kit 2 to 5  Kit over 5  Own 1 to 2  Own 2 to 5  Own over 5
=========  ==============  ==========  ==========  ==========  ==========  ==========  ==========
Metal2     worst window    3.1         21.0        50.9        65.7        64.9        71.8
Metal3     worst window    4.0         25.1        47.3        74.9        70.6        76.5
Metal4     worst window    6.0         26.2        49.8        79.1        76.9        77.5
Metal3     whole die       3.7         25.2        58.2        72.0        69.6        76.0
Metal4     whole die       6.6         26.9        56.4        73.4        73.9        72.1
=========  ==============  ==========  ==========  ==========  ==========  ==========  ==========

"Kit" is the kit's fill of release 1.1 and "own" the own fill of release 1.2.

The grid-phase explanation holds, and it was not the only cause. The kit's
squares covered 3 to 6% of the gaps 1 to 2 um wide, where a square lands only
if the grid lines up with the gap, and a quarter of the gaps 2 to 5 um wide.
Even in open space they covered at most about half (a 1 um square every
1.42 um covers 49.6%), so the square size also capped the figure. In the worst
Metal2 window, 27.7% of the area was space that a 1 um square fits in, and the
kit's fill covered 4.3% of the window. Filling 70% of that space was expected
to give 13.6 + 19.4 = 33% in that window and about 37% over the die, enough
for MnFil.h and M2.j, so the method was built.

.. image:: ../doc/images/fill_metal2_release11.png
   :width: 45%
.. image:: ../doc/images/fill_metal2_release12.png
   :width: 45%

Metal2 wires (grey) and fill (blue) in 20 x 20 um of the worst Metal2 window
(x 700 to 720 um, y 700 to 720 um), with the kit's fill of release 1.1 (left)
and the own fill (right). Most gaps between the vertical wires are under
1.84 um and take no fill with either method.

Own fill of Metal2 to Metal4 and TopMetal1
------------------------------------------

The own fill places pieces per free region, sized to it, not on one grid.
For each layer it cuts the free space into bands across the layer's routes,
one band length at a time, from the longest allowed (5.0, 3.5, 2.5, 1.5 and
1.0 um; 10, 7.5 and 5 um on TopMetal1). Each length is tried at four band
phases (two on TopMetal1). In each band it takes every stretch that is free
over the band's whole length and at least the smallest fill width across,
and puts one piece across it, or several of equal size if the stretch is
longer than the longest side, 0.42 um apart (3.0 um on TopMetal1). Each
piece's space, grown by the fill spacing, is taken out of the free space
before the next pass, so no two pieces come closer than MnFil.b. The passes
run first along the routes and then across them, so gaps between crossing
wires are filled too.

The fill also keeps clear of the timing-critical wires. Before the own fill,
``flow/critical_nets.tcl`` extracts the finished database and lists the nets
on setup paths under 0.45 ns of slack at the slow corner, their data nets and
launch clock nets (501 nets on 65 endpoints, 4,094 wire segments). Capture
clock nets are not listed, because fill that delays them adds to the setup
slack. The own fill keeps 1.68 um from those wires on their own layer
(8.2 um on TopMetal1) and stays 0.5 um clear of the area right over and under
them on the layers above and below (1.5 um on TopMetal1). In the flow's
extraction rules a Metal2 to Metal4 wire sees at most 11% of the coupling at
1.68 um that it sees at 0.42 um, TopMetal1 couples to nothing beyond 8.2 um,
and there is no diagonal coupling between layers.

To respect MnFil.k and Mn.k, no 50 um tile takes fill beyond 55% of its area
with its drawn metal. The largest pieces are kept first. Before writing, the
step checks its own pieces against MnFil.a1, MnFil.a2 (touching pieces
merged), MnFil.b, MnFil.c, MnFil.d and the grid, and stops on any failure.
``make check-fill-cases`` shows it stopping on three bad inputs (fill squares
2 um apart on TopMetal1, a fill square 5 um from a critical TopMetal1 wire,
and a layout with no TopMetal1).

On the release 1.1 layout the step drew these pieces, on two threads each,
side by side, with the kit's macro for Metal1 and Metal5 after them. The
release 1.2 run drew the same counts:

==========  ==========  ============  ==========
Layer       Pieces      Area (um2)    Time (s)
==========  ==========  ============  ==========
Metal2      116,665     786,796       471
Metal3      88,685      694,922       224
Metal4      64,881      811,824       122
TopMetal1   10,550      969,090       5
==========  ==========  ============  ==========

The keep-away from critical wires took 0.4 to 1.2% of each layer's fill
area, and the 55% cap left out 4,015 Metal2 pieces and 3,558 Metal3 pieces.
The kit's macro then drew 92,495 Metal1 and 385,105 Metal5 squares in 6 min,
as in release 1.1.

TopMetal1
---------

TopMetal1 holds the 2.2 um supply straps every 18.9 um and some signal
routes. Before the own fill was built, the clear gaps were measured with the
same script. After 3.05 um from every TopMetal1 wire, 33.5% of the die lies
in gaps where a 10 um square fits (the 10.6 um between two straps), 2.9% in
gaps of 5 to 10 um and 3.4% in gaps under 5 um that take no fill. Pieces of
10 x 10 um at 3 um spacing cover about 72% of a 10.6 um gap, so the estimate
was 16.4 + 0.72 x 33.5 = 40%, well over 25%. The strap plan was therefore
kept as it is. In the release 1.2 run the own fill gave 40.8% (the density
table below).

Density
-------

``make density-report`` steps 800 x 800 um windows by 400 um as the kit's
density deck does, with the extra row and column that end on the top and
right edges. These figures are from the GDS of the release 1.2 run (a clean
checkout of commit ``9cb7a30``, whose routed database is that of release
1.1), and the fill of commit ``5449f25`` on the release 1.1 layout gave the
same figures. Figures outside the kit's limits are marked with an
asterisk.

=========  ==============  ========  ==========  ========  ==========  ==========  ==============
Layer      Global min/max  Unfilled  Window min  Filled    Window min  Window max  Window min/max
=========  ==============  ========  ==========  ========  ==========  ==========  ==============
Activ      35.0 / 55.0     35.3      34.2        35.3      34.2        39.0        25.0 / 65.0
GatPoly    15.0 / -        19.1      17.9        19.1      17.9        20.2        - / -
Metal1     35.0 / 60.0     32.9 *    29.8        36.5      35.5        38.6        25.0 / 75.0
Metal2     35.0 / 60.0     17.7 *    10.4 *      37.5      31.6        39.6        25.0 / 75.0
Metal3     35.0 / 60.0     21.5 *    14.3 *      39.0      32.1        41.4        25.0 / 75.0
Metal4     35.0 / 60.0     23.2 *    11.8 *      43.6      34.0        48.8        25.0 / 75.0
Metal5     35.0 / 60.0     13.8 *    10.6 *      41.6      30.2        48.6        25.0 / 75.0
TopMetal1  25.0 / 70.0     16.4 *    12.5        40.8      34.8        47.1        - / -
TopMetal2  25.0 / 70.0     0.0 *     0.0         0.0 *     0.0         0.0         - / -
=========  ==============  ========  ==========  ========  ==========  ==========  ==============

Every window of Metal1 to Metal5 is now at 25% or more, and every global
minimum from Metal1 to TopMetal1 is met. The maxima hold with room: no window
is over 48.8% (MnFil.k allows 75%), no layer over 43.6% (Mn.k allows 60%),
and TopMetal1 is at 40.8% (TM1.d allows 70%). TM2.c (TopMetal2, 0%) is the
chip's, because the block draws no TopMetal2, and it is the one density rule
left in ``signoff/pending``.

Timing with the fill
--------------------

The fill lives in the GDS alone, so the flow's extraction does not see it.
``make fill-timing`` adds every fill box of Metal1 to TopMetal1 as special
wires of VSS to a scratch copy of the final database, which the extraction
counts as coupling to ground. This is the worst case for a floating fill. The
layout is then extracted again with the flow's own rules. The slacks are the
flow's extraction without sign-off's 1.12 capacitance factor, so only the
change matters:

=================================  ========  ================  ===============  ===============
Figure (ns)                        Unfilled  Kit's fill (1.1)  Own fill, plain  Own fill (1.2)
=================================  ========  ================  ===============  ===============
Worst setup slack, slow            +0.262    +0.216            +0.133           +0.246
Change of setup slack              -         -0.046            -0.128           -0.016
Worst hold slack, fast             +0.078    +0.086            +0.088           +0.083
=================================  ========  ================  ===============  ===============

"Own fill, plain" is the own fill of commit ``c6a39ec`` without the keep-away
from critical wires, and "own fill (1.2)" the fill of commit ``5449f25``. The
worst setup path ends at ``u_gradient.g_direction[5].sum[17]`` in every
column. With the plain own fill its data arrival grew by 215 ps and its
capture clock by 86 ps. The clock tree's shared trunk (``clknet_0_pix_clk``
gained 27% of wire capacitance) delays launch and capture alike, and the two
branches differ by 5 ps, so the cost was in the data path (+135 ps). Two long,
weakly driven nets took 58 ps of it: ``_059022_`` (an ``a21oi_1`` driving
33 fF, with a 188 um TopMetal1 segment, +41 ps) and the flop output
``term[78]`` (134 fF, 0.93 ns slew, +17 ps). With one layer's plain fill at a
time, the cost was:

==========  ======  ======  ======  ======  ======  =========
Layer       Metal1  Metal2  Metal3  Metal4  Metal5  TopMetal1
==========  ======  ======  ======  ======  ======  =========
Setup (ns)  -0.001  -0.018  -0.025  -0.037  -0.026  -0.035
==========  ======  ======  ======  ======  ======  =========

Deleting the plain fill near the critical wires first estimated the two parts
of the keep-away: the same layer alone gave -0.060 ns, the layers above and
below alone -0.055 ns, both on data nets only -0.036 ns, and both with the
launch clocks -0.011 ns. The keep-away cut the cost to 16 ps, and hold at the
fast corner still gained. Most of the 16 ps that remain is ``_059022_``
(+25.7 ps on its own), from the kit's Metal5 fill under its TopMetal1
segment, which the own fill does not draw.

Sign-off's setup margin is +0.388 ns, so the fill's cost is 4% of it, under a
quarter. The fill is still not where the signing extraction sees it:
sign-off extracts afresh from the routed database, which holds no fill, and
its extractor has no model of floating metal, while drawing the fill into the
database as ground wires would make it part of the VSS net in the GDS and in
LVS. The grounded measurement overstates a floating fill.

Release 1.3
-----------

Release 1.3 builds two grades, both with a new layout. In the 126 MHz grade
every setup path routed with more than +0.45 ns in the flow's extraction
(+0.461 ns at worst), so the critical-wire list was empty, no wire was kept
clear, and the fill cost 0.175 ns (``make fill-timing`` on the candidate run
of commit ``ca49318``), 38% of the margin and over the quarter. The list now
takes the nets on paths under 0.45 ns or within 0.3 ns of the worst slack,
whichever limit is higher (commit ``8aaf1dd``). Both grades were filled again
with it in a working build of each grade on that commit's flow:

=================================  ==============  ==============
Figure                             126 MHz         151.2 MHz
=================================  ==============  ==============
Slack limit of the list, ns        0.761           0.568
Critical nets (endpoints)          5,153 (623)     5,084 (790)
Worst setup slack unfilled, ns     +0.461          +0.268
Worst setup slack filled, ns       +0.419          +0.323
Change                             -0.043          +0.055
Worst hold slack, fast, change     0.000           +0.004
=================================  ==============  ==============

At 126 MHz the fill costs 9% of the margin. At 151.2 MHz the worst setup
path is an SRAM read into ``u_line_buffer.capture[168]``, and the fill loads
the capture registers' clock nets (up to 28% more wire capacitance on a
subtree) more than the read's data net, so the path gains. With the limit of
0.45 ns alone (1,024 nets, in the candidate run) it gained +0.050 ns. The density of both grades
with the wider keep-away, by ``make density-report``:

=========  =============  =============
Layer      126 MHz        151.2 MHz
=========  =============  =============
Metal1     36.7 (35.4)    36.9 (35.9)
Metal2     36.3 (30.1)    36.1 (29.6)
Metal3     37.6 (30.5)    38.0 (31.3)
Metal4     42.4 (33.9)    41.9 (31.9)
Metal5     40.3 (27.3)    39.6 (27.3)
TopMetal1  40.1 (34.8)    39.2 (32.8)
=========  =============  =============

The figures are global percentages with the worst 800 um window in brackets.
Every global minimum of Metal1 to TopMetal1 and every window minimum holds,
with Metal2 closest at 1.1 to 1.3 points over 35%.

Earlier attempts
----------------

In release 1.1, TopMetal1 straps of 4.0 um in place of 2.2 um raised the
layer to about 29%, but their via stacks took more of Metal2 to Metal4 and
the global route overflowed by one track at three gcell edges beside the west
column, so they were dropped. The own fill makes wider straps unnecessary.

Not checked
-----------

The fill's own rules are checked by sign-off's DRC on the filled GDS, and the
own fill checks its pieces before writing. The fill's effect on timing was
measured with the fill grounded, not as floating metal, at the slow corner
for setup and the fast corner for hold only, and is not in the SPEF views.
The critical-wire list comes from the flow's own extraction of the finished
database, not from sign-off's. The free-space bands are measured by opening with squares, so a
fill piece at the edge of a band counts a sliver (0.1% or less) in the band
below it.
