Aloe-DMS specification
======================

Aloe-DMS is the temporally stabilized demosaic engine of the dashcam and
action-camera image signal processor. It takes Bayer raw from the sensor front
end at two pixels per cycle and returns full RGB at the same rate, which is
1080p100 on the sensor's 2,240 x 1,125 raster with a 126 MHz pixel clock. It is
one flat block, ``aloe_dms``, on IHP SG13G2, with 15 single-port SRAM macros
from the current memory release and no instance of the withdrawn 512x64 macro.
A second speed grade of the same RTL and outline runs at 151.2 MHz for
1080p120 on the same raster. Everything in this specification holds for both
grades, and the cycle counts are the same.

Ports, protocols, registers and resets are specified in the Aloe-DMS interface
specification, and the outline, pins and power grid in the Aloe-DMS floorplan.
This document gives the arithmetic, the frame structure, the timing seen at the
ports, the memories and the clocking. The testbench's reference model
implements the arithmetic and frame rules of this document and nothing else.

Terms
-----

``W`` and ``H`` are the frame width and height in pixels (registers ``WIDTH``
and ``HEIGHT``). A beat is two horizontally adjacent pixels. ``NB = W / 2`` is
the number of beats in a row. Beat ``c`` of row ``y`` holds pixels ``2c``
(even, low half of the data) and ``2c + 1``. ``D`` is the build parameter
``DIRECTIONS``. Integer division rounds toward minus infinity (``div``), and
``>>>`` is an arithmetic right shift. ``clamp(v, a, b)`` is ``min(max(v, a), b)``.

Bayer phase
-----------

``p(x, y)`` is the 12-bit raw value at column ``x`` and row ``y``. The setting
``BAYER`` (2 bits) selects the colour filter order of the top-left 2 x 2 cell:
0 is RGGB, 1 is GRBG, 2 is GBRG and 3 is BGGR. With ``u = x xor BAYER[0]`` and
``v = y xor BAYER[1]`` (least significant bits only), the site is red where
``u`` and ``v`` are even, blue where both are odd, and green otherwise.

Edge mirroring
--------------

Every access outside the frame is mirrored about the edge pixel, which keeps
the Bayer phase: column ``-1`` reads column 1, ``-2`` reads 2, ``W`` reads
``W - 2`` and ``W + 1`` reads ``W - 3``; rows alike with ``H``. The same rule
applies to raw values, green values and direction codes.

Window
------

For a centre pixel ``(x, y)`` the window is ``w[j][i] = p(x - 2 + i, y - 2 + j)``
for ``i, j`` in 0 to 4 (row ``j``, column ``i``), with mirroring.

Gradients and directions
------------------------

Direction ``k`` (0 to ``D - 1``) lies at ``theta(k) = 180 k / D`` degrees, with
``c = cos theta(k)`` and ``s = sin theta(k)``. Positions are offsets
``(dx, dy)`` from the centre pixel inside its 5 x 5 window, ``dx`` to the
right and ``dy`` down, so 45 degrees runs from top left to bottom right; ``w(dx, dy)``
is ``w[2 + dy][2 + dx]``. A direction *crosses columns* if ``|c| >= |s|`` and
*crosses rows* otherwise; its slope is ``t = s / c`` or ``t = c / s``
accordingly (``|t| <= 1``).

Sites of one colour stand two apart along every column and every row. A term
of direction ``k`` pairs a window site ``p`` with a point two columns (or two
rows) away along a line parallel to the direction: for ``p = (x, y)`` and a
sense ``e`` of +1 or -1, the point is ``(x + 2e, y + 2et)`` for a direction that
crosses columns, and ``(x + 2et, y + 2e)`` for one that crosses rows. The
point's value is interpolated between the two sites of ``p``'s colour that
bracket it on its column (or row), ``a`` at ``y + 2m`` and ``b`` two further
(``m`` the largest integer with ``y + 2m`` at most the point), with the
crossing fraction in eighths, ``f = floor(8 u + 1/2)`` where ``u`` is the point's
distance from ``a`` over 2. At ``f = 8`` the point is taken as ``b`` alone with
``f = 0``, and at ``f = 0`` the site ``b`` is not used. The term is::

    term = wt * | 8 p - ((8 - f) a + f b) |

with the noise weight ``wt = floor(32 / sqrt((64 + (8 - f)^2 + f^2) / 128) + 1/2)``
in 32nds (32 for ``f = 0``, up to 37), which gives every term the same mean
on a flat field with independent noise. Every site that a term uses lies in
the window. A pair of two sites (``f = 0``) counts once, whichever of its
sites is ``p``.

Each direction has 9 terms, the 9 candidate terms nearest its line through
the centre: candidates are ordered by the square of the perpendicular distance
of the term's midpoint (halfway between ``p`` and the interpolated point) from
that line, then by the square of its distance along the line from the centre,
then by ``x``, ``y`` and ``e`` (``e = -1`` first). The score is::

    score[k] = (sum of the 9 terms) >> 6

in units of a quarter of a raw step, at most 9 x 37 x 8 x 4,095 / 64, which
fits in 18 bits. A low score means little change along the direction. The best
direction ``best`` is the lowest ``k`` with the smallest score. The tables of
terms for D = 4, 8 and 12 are in the Aloe-DMS direction term tables, which a
script generates from these rules; the RTL reads the same tables, and the
testbench's reference model applies the rules itself.

Every direction has the same number of terms with the same spacing, two
columns or two rows. The properties that the model check holds for D = 4, 8
and 12, in every Bayer phase, are:

- Unique best on an edge. For a centre at least two pixels inside the frame and
  a straight edge through the centre at ``theta(k)``, with the value of each
  site ``A + (B - A) clamp(1/2 + d / 2, 0, 1)`` rounded to an integer, where
  ``d = c dy - s dx`` is the site's signed distance from the edge and ``A`` and
  ``B`` are the two sides' values of the site's colour, direction ``k`` has the
  strictly smallest score. The edge rises over 2 pixels, as the optics and the
  sensor's low-pass filter deliver. A sharper edge is not held: with a rise
  over 1 pixel, black to white in phase RGGB, the 22.5 degree edge at D = 8
  scores 40,104 for 0 degrees against 42,588 for 22.5, and the 15 degree edge at
  D = 12 scores 26,552 for 0 degrees against 47,027 for 15. At D = 4 a rise over
  1 pixel is held too. At D = 12 an edge that red or blue carries alone is not
  held at 30, 60, 120 and 150 degrees through a centre of the other of these
  two colours, where the edge reaches only the four diagonal sites of its
  colour: with red from 0 to 1,024 and green and blue at 0, in phase BGGR, the
  30 degree edge through a blue centre scores 676 for 15 degrees against 1,034
  for 30. Nor is such an edge held while green and the centre's colour step
  little beside it: with red from 637 to 3,087, green from 3,808 to 3,852 and
  blue from 552 to 622, the 120 degree edge through a blue centre scores 2,264
  for 105 degrees against 2,602 for 120. With red from 0 to 1,024 at 30 or
  120 degrees through a blue centre, a step of green alone or of blue alone of
  77 or less can fail, and one from 78 to 1,024 holds. A sweep by these rules
  over the levels 0, 1,024, 2,048, 3,072 and 4,095 of each colour, which the
  model check does not make, holds every edge at D = 4 and 8, and at D = 12
  every edge in which more than one colour steps.
- Equal noise floor. On a flat field with independent noise, every
  direction's mean score is within 1/16 of every other's.
- At the frame edges mirroring makes the window symmetric, so the terms of an
  angle and of 180 degrees less that angle can give equal scores there; the
  lowest ``k`` then wins, as everywhere.

The nearest basic direction is ``n(k) = ((8k + D) div (2D)) mod 4``, used by
`Red and blue`_: 0 across, 1 at 45, 2 down and 3 at 135 degrees.

Stabilization
-------------

Each pixel gets a stabilized direction code ``code(x, y)`` from its scores, a
code ``m`` from the previous frame's map (see `Previous map and vectors`_) and
the code of its left neighbour. ``T_MAP`` and ``T_LEFT`` (16 bits each) and the
enables ``MAP_EN`` and ``LEFT_EN`` are settings.

First the map step, which does not depend on the left neighbour::

    s0 = m        if MAP_EN and m is present and m < D and score[m] <= score[best] + T_MAP
    s0 = best     otherwise

Then the left step. For every ``l`` in 0 to ``D - 1``::

    next[l] = l   if LEFT_EN and score[l] <= score[s0] + T_LEFT
    next[l] = s0  otherwise

The pixel's code is ``s0`` at column 0 and ``next[code(x - 1, y)]`` elsewhere.
The recursion runs along the whole row, so both pixels of a beat resolve in
series within one clock: the even pixel from the code held from the previous
beat, and the odd pixel from the even pixel's result.

Green
-----

At a green site the green value is ``g = 16 p(x, y)``. At a red or blue site
each direction ``k`` has a candidate in units of 1/16 from the green samples
where the line through the centre at ``theta(k)`` meets the green lattice,
with a second-difference correction from the centre colour along the same
line.

Green sites lie on the diagonals ``dx + dy = 1`` and ``dx - dy = 1`` (and their
point reflections), one site apart along each. If ``|c + s| >= |c - s|`` the
line meets ``dx + dy = 1`` at ``(c, s) / (c + s)``, between the green sites
``ga = (1 - m, m)`` and ``gb = (-m, m + 1)`` with ``m = floor(s / (c + s))``;
otherwise it meets ``dx - dy = 1`` at ``(c, s) / (c - s)``, between
``ga = (1 - m, -m)`` and ``gb = (-m, -m - 1)`` with ``m = floor(-s / (c - s))``.
The fraction toward ``gb`` is taken in eighths as in `Gradients and
directions`_ (``fg``). At red and blue centres no green site lies on either
diagonal direction, so the 45 and 135 degree candidates use the same four
green sites and differ in their correction.

The centre colour's sites stand two apart. The line meets ``dx = 2`` (a
direction that crosses columns) at ``dy = 2t``, between ``ca = (2, 2m)`` and
``cb = (2, 2m + 2)``, or ``dy = 2`` (one that crosses rows) at ``dx = 2t``,
between ``ca = (2m, 2)`` and ``cb = (2m + 2, 2)``, with the fraction ``fc`` in
eighths. The negative side uses the point reflection of every site,
``-ga = (-ga.dx, -ga.dy)`` and so on. Then, with ``v`` the window value::

    G  = (8 - fg) (v(ga) + v(-ga)) + fg (v(gb) + v(-gb))
    C  = (8 - fc) (v(ca) + v(-ca)) + fc (v(cb) + v(-cb))
    candidate[k] = clamp(G + ((16 v(0, 0) - C) >>> 1), 0, 65520)

``G`` is 16 times the mean of the two green samples, and the correction is a
quarter of the centre colour's second difference along the line, in 1/16, as
in the Hamilton-Adams estimate, which this is at 0 and 90 degrees. The one
rounding is the arithmetic shift of the correction (toward minus infinity), at
most 1/32 of a raw step; at 0 and 90 degrees there is none. The green value is
the candidate of the pixel's own stabilized code. Green values are 16 bits, 12
integer and 4 fraction bits. The candidates' sites are tabulated with the
gradient terms.

The properties that the model check holds for D = 4, 8 and 12, over every
Bayer phase and every red and blue centre of a frame, on a grating
``2,048 + 1,000 cos(2 pi (c dy - s dx + phase) / 8)`` along each direction's
angle (period 8 pixels):

- The direction's own candidate has a smaller mean absolute error against the
  grating's value at the centre than the candidate of the perpendicular
  direction ``(k + D/2) mod D``.
- The 0 degree candidate reproduces any image that is constant along rows,
  and the 90 degree candidate any image constant along columns, exactly
  (``candidate = 16 v(0, 0)``).

Red and blue
------------

For every pixel the colour difference of a neighbour is
``d(x', y') = 16 p(x', y') - g(x', y')`` (signed 18 bits), with green and raw
values mirrored at the edges. The outputs of pixel ``(x, y)`` are, with
``round(v) = clamp((v + 8) >>> 4, 0, 4095)``:

- ``G = round(g(x, y))``.
- At a red site, ``R = p(x, y)``. Blue comes from the diagonal neighbours,
  chosen by ``n(code(x, y))``: for 1 the pair ``(x - 1, y - 1)`` and
  ``(x + 1, y + 1)``, for 3 the pair ``(x + 1, y - 1)`` and ``(x - 1, y + 1)``,
  with ``B = round(g(x, y) + ((d1 + d2) >>> 1))``; for 0 or 2 all four,
  with ``B = round(g(x, y) + ((d1 + d2 + d3 + d4) >>> 2))``.
- At a blue site, the same with red and blue exchanged.
- At a green site in a row with red sites, ``R`` from the left and right
  neighbours and ``B`` from those above and below, each
  ``round(g(x, y) + ((d1 + d2) >>> 1))``. In a row with blue sites the two
  are exchanged.

Each RGB pixel is ``{R, G, B}`` with ``R`` in bits 35:24.

Previous map and vectors
------------------------

The direction map holds one code for each 4 x 4 block: the code of the block's
top-left pixel. A map row covers 4 pixel rows and has ``ceil(W / 64)`` words of
16 codes, the leftmost block in bits 3:0. Codes of blocks right of the frame are
0. A map frame has ``ceil(H / 4)`` rows, sent in raster order.

Motion vectors come one for each 16 x 16 block, ``ceil(W / 16)`` to a block row
and ``ceil(H / 16)`` block rows to a frame, in raster order. A vector
``{v, h}`` (signed 16 bits each) is the displacement from the previous frame to
the current one. For pixel ``(x, y)`` in block ``(x div 16, y div 16)``::

    v' = clamp(v, -24, 24)
    px = clamp(x - h, 0, W - 1)
    py = clamp(y - v', 0, H - 1)
    m  = map code of block (px div 4, py div 4)

A vector that is not present is taken as zero. A map code that is not present
makes ``m`` not present.

Availability is decided once for each pixel row. Pixel row ``y`` is stabilized
while input row ``y + 2`` enters (see `Timing at the ports`_), in the cycle
``a(y + 2, 0)`` defined there. A map row, or a vector block row, is present for
pixel row ``y`` if its last word was accepted in a cycle before ``a(y + 2, 0)``
and it belongs to the frame's associated map or vector frame. A map row that is
missing is missing for all pixels of that row that need it.

Each raw frame is associated with at most one map frame and one vector frame:
the most recent one whose first word (the word with ``map_in_sof`` or
``mv_sof``) was accepted after the previous frame's ``raw_sof`` beat (or since
the reset, for the first frame) and before the frame's own ``raw_sof`` beat, if
its width and height equal the frame's own. A first word accepted in the same
cycle as a ``raw_sof`` beat, or later, belongs with the next raw frame. A newer
first word replaces a map or vector frame that is still waiting for its raw
frame, whatever the sizes. The width and height of a map or vector frame are
the settings pending for the next raw frame when its first word is accepted.
Words after the end of a map or vector frame, and words before its first
flagged word, are accepted and discarded.

``map_in_ready`` is high whenever the ring slot of the next word is free or
the word is to be discarded. ``mv_ready`` is registered from the fill of a
short queue ahead of the vector banks and does not look ahead to that queue's
next read. Into free banks the vector port therefore takes two words in any
three cycles while no pixel row is stabilized. While rows are, each 16-pixel
block's vector read takes the single-port macro for a cycle ahead of the
queue, and the port takes at least one word in any three cycles. How many
words a longer window holds depends on where the reads fall against the
port's pattern and on what the queue holds when an offer resumes, so no
higher rate should be assumed.

The ring holds 16 map rows and the vector banks two block rows. Slots and
banks are freed in the order in which they were filled, each once the pixel
rows that can read it have been stabilized and those filled before it are
free. A map or vector frame that is replaced, or that its raw frame cannot use
(decided at the start of that frame's row 1), gives its room back only then,
at the latest once the running frame's last pixel row has looked up its map
and vectors. No word is lost.

The current map is sent on ``map_out`` as it is computed, in the format above.
The output queue holds four words besides the one offered on ``map_out``. If
the queue is full when a word is complete, that word and the rest of
the frame's map are dropped and counted, and sending starts again with the next
frame's first word, which carries ``map_out_sof``. The words that are sent are
always an exact prefix of the frame's map. Which word is the first one dropped
depends on the internal timing and is not specified, and the frame is counted
once. ``MAP_OUT_EN`` at 0 sends nothing.

Frame structure
---------------

The input side counts columns and rows with the frame's ``WIDTH`` and
``HEIGHT``. After a reset, and after the end of each frame, it waits for a beat
with ``raw_sof``, which is pixel 0 of row 0. Beats accepted while waiting
without ``raw_sof`` are discarded and counted. Within a frame, ``raw_sof`` on
any beat but the first and ``raw_eol`` anywhere but the last beat of a row, or
missing there, each count one framing error (at most one per row) and are
otherwise ignored: the frame is always completed as ``WIDTH`` x ``HEIGHT``
pixels, and every accepted beat of it produces its RGB values. The RGB stream
always carries whole frames.

Because a ``raw_sof`` inside a frame is ignored, a lost raw beat makes the
engine take the next frame's first beat as the last beat of the current frame,
and the next frame is then discarded while the input waits for ``raw_sof``. A
frame with a wrong geometry costs frames alike. Frames are never cut short, so
the RGB consumer and the credit count always see whole frames, and the engine
is back in step after at most two source frames.

The settings take effect at the ``raw_sof`` beat that starts the next frame.
When that is depends on the crossing and is bounded in the interface
specification.

Timing at the ports
-------------------

For a beat of input row ``r`` at beat column ``c`` let ``a(r, c)`` be the cycle
in which it is accepted. Each row is followed by two border beats, taken as
accepted at ``a(r, NB) = a(r, NB - 1) + 1`` and ``a(r, NB + 1) = a(r, NB - 1) + 2``.
After the last row of a frame come three flush rows ``H``, ``H + 1`` and
``H + 2``, whose beats are not on the port. Let ``P = a(H - 1, 0) - a(H - 2, 0)``,
the measured line period. Flush row ``H + f`` starts at::

    a(H + f, 0) = max(a(H + f - 1, 0) + P, a(H + f - 1, NB + 1) + 1)

and its beats follow in consecutive cycles, border beats included.

Beats 0 to ``NB - 1`` of input rows 3 and up, flush rows included, each spend
one output credit, which is returned when their RGB beat leaves. Border beats
spend none. The output queue holds 32 beats, so 32 credits exist. A flush beat
waits while no credit is free. Once one has waited, the timing of the rest of
that frame's flush is not specified, but its order and values are, and the
rule below applies again from the next frame.

Output row ``y`` is produced while input row ``y + 3`` enters. RGB beat
``(y, c)`` becomes ready to leave in cycle ``a(y + 3, c + 2) + L - 2``, and it
is offered on ``rgb_valid`` in cycle::

    t(y, c) = max(a(y + 3, c + 2) + L - 2, t_move(previous beat) + 1)

where ``t_move`` is the cycle in which the previous RGB beat moved. ``L`` is
the latency in cycles beyond three line periods: at raster timing RGB beat
``(y, c)`` is offered exactly ``3 P + L`` cycles after raw beat ``(y, c)``.
This holds whenever no raw beat is accepted in the two cycles after the last
beat of a row, which every raster with horizontal blanking meets. ``L`` is
fixed by the RTL, at most 24, and given in `Latency`_.

``raw_ready`` comes from a flip-flop, so it decides a cycle ahead. It can be
high in cycle ``n + 1`` only if the credits held at the start of cycle ``n``,
less one for each beat in the port register and in the input queue and one
more if ``raw_ready`` is high in cycle ``n``, leave at least one free. It is
low in the second and third cycles after the one that accepted a row's last
beat, and from a frame's last beat until that frame's last RGB beat is ready
to leave, and high again from the next cycle. While the next beat would be a
frame's last, or only one credit is free, it is high in at most every other
cycle, so that no beat can follow the one it takes. Otherwise it is high while
the input is in a frame or waiting for one. A beat accepted in the cycle right
after a row's last beat is held in a short input queue, so nothing is lost.
For such a beat, ``a(r, c)`` is two cycles after its acceptance. Only that
beat waits, since ``raw_ready`` is low in the next two cycles. ``rgb_ready``
low never stops the pipeline.

``rgb_ready`` and ``map_out_ready`` arrive late in the cycle, so each drives
nothing but one select in front of every flip-flop that it affects. The select
chooses between two next values computed from registers, one for the ready high
and one for it low. No clock gate enable depends on a ready. The output credit
count is one of these registers, and ``raw_ready`` is derived from the count
held in it, never from ``rgb_ready`` directly.

Latency
-------

``L`` is 19 cycles. It is fixed and the testbench checks the ``t(y, c)`` rule
above on every RGB beat. The cycles are counted from the one in which a beat
sits in the raw port register (``a + 1``):

==============  ====================  ================================================
Cycle           Unit                  Work
==============  ====================  ================================================
a + 1           input                 port register, queue, counts, border and flush
a + 2           line buffer           beat staged, memory commands
a + 3           window                5 x 6 window, mirrored
a + 4 to 8      gradient              differences, sums, scores, best
a + 9 to 12     stabilizer            map step, tables, loop
a + 13          green                 green along the code, green line writes
a + 14 to 16    colour difference     differences, averages, rounding
a + 17          output                RGB register
==============  ====================  ================================================

The RGB beat ``(y, c)`` is thus offered 17 cycles after the beat ``(y + 3, c + 2)``
that completes its window, which is ``L - 2``.

Throughput
----------

At 126 MHz and two pixels a cycle the engine carries 252 Mpixel/s, the sensor's
full rate at 1080p100, and at 151.2 MHz it carries 302.4 Mpixel/s (1080p120). A 1,920-pixel row takes 960 beats of the raster's 1,120 cycles, and
the 45 blanking rows leave room for the three flush rows.

Memories
--------

========  ======================================  =====  =========================================  ==========================
Group     Macro                                   Count  Contents                                   Address
========  ======================================  =====  =========================================  ==========================
RAW       ``RM_IHPSG13_1P_512x32_c2_bm_bist``     8      four raw lines, 16 bits a pixel            column / 4
GREEN     ``RM_IHPSG13_1P_512x32_c2_bm_bist``     4      two green lines, 16 bits a pixel           column / 4
MAP       ``RM_IHPSG13_1P_512x32_c2_bm_bist``     2      previous map, 8 codes a macro word         slot x 32 + word
VEC       ``RM_IHPSG13_1P_256x32_c2_bm_bist``     1      motion vectors, two block rows             bank x 128 + block column
========  ======================================  =====  =========================================  ==========================

A line word holds four pixels and spans one pair of macros: pixels 0 and 1 in
the low macro and 2 and 3 in the high one. In a RAW word each pixel has its
12-bit value in bits 11:0 and its direction code in bits 15:12. In a GREEN word
each pixel is its 16-bit green value. Both macros of a RAW or GREEN
pair always get the same address, enable and clock edge. The MAP pair takes
separate addresses: the low macro holds codes 0 to 7 of each map word and the
high one codes 8 to 15, so that the five codes a 16-pixel block needs, which lie
in two adjacent halves, come in one read. The map buffer is a ring of 16 slots
of one map row each, continuing across frames, which covers 24 rows of vertical
motion either way with room for the DMA to run ahead. The vector store holds two
block rows of up to 128 vectors.

The withdrawn 512x64 macro is not in the technology set-up, the netlist or
the layout.

Frame limits
------------

``WIDTH`` is a multiple of 4 from 64 to 2,048, and ``HEIGHT`` any value from 8
to 2,048. Written values are stored as the interface specification gives. The smallest width leaves room for the direction-code queue beside the
RAW column to drain before the next row reads the words it writes.

Clocking
--------

=========  =====================  ==========================================================
Clock      Period                 Domain
=========  =====================  ==========================================================
pix_clk    7.936 ns (126 MHz)     everything but the register file, and all 15 macros
\          6.613 ns (151.2 MHz)
reg_clk    20 ns                  the register file and its port, asynchronous to pix_clk
shift      50 ns                  both clock pins in scan shift (``test_mode``, ``scan_en``)
=========  =====================  ==========================================================

Every pipeline stage's data registers are clocked through a clock gate
(``sg13g2_slgcp_1`` behind the ``aloe_clock_gate`` wrapper) that the stage's
incoming valid opens, with ``scan_en`` on its test enable. The gates of the two
output data registers (``rgb_data`` and ``map_out_data``) instead open while a
beat waits in the unit or arrives, and the port's ready then selects whether the
register holds or loads. Valid bits and every register with a reset value run on
the free clock.

The ``pix_clk`` tree starts at the north-middle pin, with at most 8 loads a
buffer. The two macros of a pair hang on one clock buffer in their channel, on
a branch taken from the root, so the macros see the edge before the registers.
That early edge pays the macros' input hold with no hold buffers. The read's
lead, from the latest macro clock pin of a memory unit to the earliest
register that its reads reach, is then made on the capture side: buffers ahead
of each unit's capture clock gate delay the registers behind it until the lead
is at least 1.25 ns at the slow corner with derates. The register tree and the
output port registers keep their arrival. Each grade's lead is given in the
integration notes.

Crossings between the clocks are the settings and status handshakes of the
register file and the resets. Each crossing path is bounded by a
``set_max_delay`` of one pixel clock period, with no hold check.

RTL freeze
----------

The RTL was first frozen as of commit ``dc0c111``, with a die of
1,473.60 x 2,094.12 um. It was reopened because every direction's score was a
blend of the four basic gradients, so only the basic directions could ever be
the best, and green was a blend of two estimates. With the sections Gradients
and directions, and Green, as they stand now, the RTL is frozen again as of
commit ``d91bfbf``. From then on the die is 1,895.04 x 2,094.12 um (aspect
1.105), derived from the placed cell area after scan at 62% starting
utilization as the Aloe-DMS floorplan describes, the north edge keeps the pin
order of the flow's pin-order file, and ``L`` stays at 19 cycles. The locked
limits hold the latency, and the project's sign-off goals hold the die
exactly. A later change to the RTL needs a reason from a report, a review or a
failing test, named in its commit.
