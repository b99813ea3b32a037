Spare cells and the corner of the east column
=============================================

Release 1.1 adds 112 clusters of spare cells to the layout of release 1.0
(same netlist, outline, pins and macro places), 1.76% of the cell area. Each
try below is a working-tree variant of the flow that ended in commit
``b281bea``, with the DIRECTIONS = 12 netlist of the RTL of ``d91bfbf``.

Overflow at the vector macro's corner
-------------------------------------

Release 1.0 already came close at one place. Its routing stage found one gcell
edge over capacity before repair and none after. The edge lies under the
south-west corner of the vector macro, at (1,447, 475) to (1,454, 482) um,
where every wire between the pocket below the east column and the rest of the
core turns. The wires that cross it run from gradient logic in the pocket
(x 1,490 to 1,680 um, y 290 to 470 um) to term registers placed along the
column's west edge (x about 1,431 um, y 540 to 740 um).

With the spares in, the routing stage stopped there::

  global route after repair: 1 gcell edges over capacity
  Error: route.tcl, 64 global route leaves 1 gcell edges over capacity
  comment: capacity:19 usage:20 congestion:1
  bbox = (1447.2000, 475.2000) - (1454.4000, 482.4000)

==============================================  ===============  ================
Try                                             Edges at corner  Kept
==============================================  ===============  ================
spares put in after placement, legalized        2                no
spares held through the second placement        0                no, see below
the same, with the spare flops' clocks tied     1                no
metal2 reserve of 0.30 in the routing stage     2                no
pocket held to 60% density by the placer        0                yes
==============================================  ===============  ================

Putting the spares in after placement took room that legalization found by
pushing cells outward. Holding them through the second global placement let
the placer plan around them, and a grid point near the corner was moved 60 um
clear of the macro keep-outs. That routed once, but the next change of the
netlist (the spare flops' clock pins tied) brought the overflow back, so the
corner had no margin. A smaller metal2 reserve in the routing stage raised the
gcell's capacity from 19 to 20 tracks and its usage from 20 to 21, and a
second edge went over beside it, so it was dropped.

The demand comes from the amount of logic in the pocket, whose only way out is
round the corner. A placement blockage with a density limit of 60% over the
pocket, used by the global placer and removed before legalization, bounds that
logic. The placement estimate then had no edge over the adjusted capacity (3
to 7 before), and the routing stage had none before or after repair.

==================================  ==============  ==================
Figure (flow's own extraction)      Release 1.0     Commit ``b281bea``
==================================  ==============  ==================
Placement setup, ideal clocks       -0.126 ns       +0.236 ns
Placement overflow estimate         7 edges         0 edges
Routing, edges before/after repair  1 / 0           0 / 0
Detailed route violations           0               0
Setup, slow, after routing          +0.436 ns       +0.262 ns
Hold, fast, after routing           +0.075 ns       +0.078 ns
==================================  ==============  ==================

The first legalization moved the macros' tie cells up to 200 um, on purpose,
to the macro pins that they drive. The second legalization, after the gap clusters went in, moved nothing more than
23 um. Sign-off's figures for this layout are in the release records.
