Layout of the direction-scoring netlist
=======================================

The RTL of commit ``d91bfbf`` scores every direction on its own terms. Its
DIRECTIONS = 12 netlist has 81,948 cells and 1,632,769 um2 of cells after
scan, against 45,124 cells and 1,100,581 um2 before, so the core was widened
from 1,433.28 to 1,854.72 um to keep 62% starting utilization (61.98%). The
core height, the macro columns and the pin order stay as they were.

Overflow at the open corner of the east column
----------------------------------------------

The first layout at the new width (flow of commit ``0704574`` with the new
width) placed with +0.075 ns and passed the clock tree stage with +0.608 ns,
then stopped in the routing stage::

  global route after repair: 2 gcell edges over capacity
  Error: route.tcl, 64 global route leaves 2 gcell edges over capacity

Both edges were vertical, at (1,447, 475) to (1,461, 482) um, under the
south-west corner of the vector macro, which ends the east column 458 um
above the core's south edge. The nets on them were the gradient's stage-one
terms and sums (``u_gradient.g_direction[10].term[...]``). The gradient takes
up most of the core and fills the pocket below the east column too, and every
wire between that pocket and the rest of the east side turns round that
corner.

A soft blockage of 30 um at the corner, tried first, left 4 edges over
capacity at the same place, since the demand came from wires and not from pins
there, so it was dropped. Placement was made routability-driven instead, with
the router's layer adjustments loaded before it, so that the placer spreads
the cells whose wires crowd a gcell.

=======================================  ==========================  ==========================
Figure                                   Timing-driven placement     Timing- and routability-driven
=======================================  ==========================  ==========================
Setup at placement, slow, ideal clocks   +0.075 ns                   -0.126 ns (TNS -1.748 ns)
Estimated overflow at placement          4 edges                     7 edges
Global route after repair (routing)      2 edges, stopped            0 edges
Detailed route                           not run                     0 violations, 0 antennas
Setup and hold after routing             not run                     +0.436 ns slow, +0.075 ns fast
=======================================  ==========================  ==========================

The setup miss at placement is 1.6% of the period and is repaired by the
clock tree stage (+0.558 ns there). The placement estimate of congestion is
taken before the tree and its repairs, and the routing stage's global route,
which decides, has none.

Sign-off's layout checks on this layout (``make signoff-layout``) passed:
placement, grid, macros, slack and routing, setup +0.653 ns and hold
+0.107 ns. The rest of sign-off found one capacitance miss, which the ECO
stage now repairs (the record of the ECO stage).
