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
cells alone meet the kit's minima, and the only room outside the cells is the
die margin. The kit's spacing from fill to drawn metal (0.42 um on Metal1 to
Metal5, 3.0 um on TopMetal1) is the macros' own.

All figures below come from the reference copy of the release 1.0 layout,
with the fill stage of commit ``c853a50``:

==================  =========================================================
File                sha256 (first 16 digits)
==================  =========================================================
unfilled GDS        ``6fcca82e952721fe`` (as release 1.0 streamed it)
filled GDS          ``5f70cd0304a10deb``
==================  =========================================================

Run time and memory
-------------------

The whole stage took 4 min 9 s on one thread with a peak of 3.3 GB. The
Metal1 to Metal5 macro took 3 min 42 s of that, the TopMetal1 macro 2 s, and
flattening the fill into the top cell 14 s. The kit's Activ and GatPoly macro was not run, so its
time on this die was not measured.

Density
-------

The density record (``make density-report``) steps 800 x 800 um windows by
400 um as the kit's density deck does, with the extra row and column that end
on the top and right edges (20 windows). Its global figures on the unfilled
GDS agree with the kit's deck to 0.1 point. Figures outside the kit's limits
are marked with an asterisk.

=========  ==============  ========  ==========  ==========  ========  ==========  ==========  ==============
Layer      Global min/max  Unfilled  Window min  Window max  Filled    Window min  Window max  Window min/max
=========  ==============  ========  ==========  ==========  ========  ==========  ==========  ==============
Activ      35.0 / 55.0     35.2      33.9        38.6        35.2      33.9        38.6        25.0 / 65.0
GatPoly    15.0 / -        19.1      18.3        20.0        19.1      18.3        20.0        - / -
Metal1     35.0 / 60.0     32.7 *    31.5        35.7        33.8 *    32.6        35.8        25.0 / 75.0
Metal2     35.0 / 60.0     17.8 *    10.2 *      22.8        20.5 *    11.5 *      25.0        25.0 / 75.0
Metal3     35.0 / 60.0     21.7 *    13.6 *      25.5        23.3 *    14.2 *      26.3        25.0 / 75.0
Metal4     35.0 / 60.0     23.8 *    11.8 *      31.7        26.1 *    13.3 *      32.9        25.0 / 75.0
Metal5     35.0 / 60.0     13.7 *    10.0 *      19.9        21.0 *    15.5 *      22.6        25.0 / 75.0
TopMetal1  25.0 / 70.0     16.9 *    12.3        22.7        20.7 *    17.6        23.9        - / -
TopMetal2  25.0 / 70.0     0.0 *     0.0         0.0         0.0 *     0.0         0.0         - / -
=========  ==============  ========  ==========  ==========  ========  ==========  ==========  ==============

The kit's density deck on the unfilled GDS (4 threads, 9 min 38 s, 2.0 GB)
reported M1.j to M5.j, TM1.c and TM2.c, and M2Fil.h to M5Fil.h in 20, 18, 15
and 20 windows. Every maximum, every Activ and GatPoly rule and the slit rule
passed. On the filled GDS (3 threads, 10 min 23 s, 1.9 GB) it reported the
same global rules and M2Fil.h to M5Fil.h in 20, 14, 10 and 20 windows, with
figures equal to the record's to 0.1 point::

  Metal1     Density % = 33.78%  [Min = 35.00%,  Max = 60.00%]
  Metal2     Density % = 20.54%  [Min = 35.00%,  Max = 60.00%]
  Metal5     Density % = 21.03%  [Min = 35.00%,  Max = 60.00%]
  TopMetal1  Density % = 20.68%  [Min = 25.00%,  Max = 70.00%]
  TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

Rules that are not met
----------------------

The kit's fill raised Metal1 to Metal5 by 1.1 to 7.3 points and TopMetal1 by
3.8, which leaves every global metal minimum and the window minima of Metal2
to Metal5 broken. The cause is the macros' fill pattern as they run in batch
mode. A fill square must stand 0.42 um from all drawn metal, and the squares
stand 1.5 um (Metal1, Metal2) or 2.0 um (Metal3 to Metal5) apart, so a gap
between routes takes a 1 um square only where it is 1.84 um wide, and then at
a pitch of 2.5 or 3.0 um. The routed channels between the SRAM columns leave
few such gaps on Metal2 to Metal4. The SRAMs (29% of the die) keep their own
Metal1 to Metal4, whose density the fill cannot change.

The macro takes a smaller distance between fill squares (down to the kit's
0.42 um for MnFil.b) only from its dialog, which it shows only in an
interactive session. An attempt to answer that dialog from a script in a
hidden session hung, and was dropped. Filling closer than the defaults would
need the kit's fill rules applied by a script of the project's own, which was
not done here.

==========  ========  ================================================
Rule        Filled    Reason
==========  ========  ================================================
M1.j        33.8%     pattern spacing, see above (limit 35%)
M2.j        20.5%     pattern spacing (limit 35%)
M3.j        23.3%     pattern spacing (limit 35%)
M4.j        26.1%     pattern spacing (limit 35%)
M5.j        21.0%     pattern spacing (limit 35%)
M2Fil.h     11.5%     worst window, pattern spacing (limit 25%)
M3Fil.h     14.2%     worst window (limit 25%)
M4Fil.h     13.3%     worst window (limit 25%)
M5Fil.h     15.5%     worst window (limit 25%)
TM1.c       20.7%     3.0 um keep-out around TopMetal1 wires (limit 25%)
TM2.c       0.0%      the block draws no TopMetal2, which the chip's grid and fill provide
==========  ========  ================================================

TM2.c can only be met at the chip level. The others are open for this block
and are not waived: with ``[decks] density = true`` sign-off will fail them.

Timing with the fill
--------------------

The fill lives in the GDS alone, so the flow's extraction does not see it.
``make fill-timing`` adds every fill box of Metal1 to TopMetal1 (169,512 boxes)
as special wires of VSS to a scratch copy of the final database, which the
extraction counts as coupling to ground, and extracts again with the flow's
own rules. Both runs read the functional constraints. The slacks are the
flow's extraction without sign-off's 1.12 capacitance factor, so they read
lower than sign-off's. Only the change matters:

==================================  ========  ========  ========
Figure (ns, pF)                     Unfilled  Filled    Change
==================================  ========  ========  ========
Worst setup slack, slow             +0.437    +0.434    -0.003
Worst hold slack, fast              +0.075    +0.074    -0.001
Setup path wire capacitance, slow   0.8266    0.8339    +0.9%
Hold path wire capacitance, fast    0.6967    0.7025    +0.8%
==================================  ========  ========  ========

The worst setup path ends at ``u_gradient.g_direction[8].term[244]`` and the
worst hold path at the scan input of ``u_map_buffer.g_window[2].stored[47]``.
Their data nets changed by under 0.1%, because the fill finds little room
beside them. Some clock nets gained up to 3.7%
(``clknet_0_pix_clk``, 90.2 to 93.6 fF). The release 1.0 margins of +0.653 ns
setup and +0.107 ns hold cover a loss of 3 ps and 1 ps many times over. Note
that a denser fill, as the open rules above need, would add more.

Not checked
-----------

Sign-off's DRC and LVS were not run on the filled GDS, so the fill's own rules
(MnFil.a to MnFil.c, TM1Fil) hold by the macros' construction only. The
sign-off run kept with the reference copy read another GDS (its recorded
hash differs, and it gives setup +0.558 ns and hold +0.033 ns), so the margins
above are those of the release notes. The layout with spare cells was not
filled.
