151.2 MHz grade: closing 6.613 ns
=================================

The trial at 6.613 ns (``runs/grade_151mhz_trial.rst``) left the SRAM reads
at +0.008 ns after repair at the clock tree stage and routed at -0.030 ns.
Each fix below was judged at the clock tree stage or at the routing stage's
global route, on the 151.2 MHz grade's own build folder, and the fixes that
held went into the next run. The runs from "SRAM lead" to "synthesis
constraints" ran on the working tree of the commit before the one named,
with that commit's change in place, and the RTL of release 1.2. From
"ready inputs" on they ran on the RTL with the ready change. The regions by
direction were never committed, and the two synthesis trials changed only
the synthesis script's options.

Runs
----

Worst setup slack at the slow corner in ns. The clock tree column is after
the stage's repair on placement parasitics, the route column is the routing
stage's own extraction after its repair.

======================  =======  ===========  =========  =======================================
Run                     Commit   Clock trees  Route      Change
======================  =======  ===========  =========  =======================================
trial                   caacc85  +0.008       -0.030     none (release 1.2 flow at 6.613 ns)
SRAM lead               581883e  +0.207       -0.034     capture-side lead of 1.25 ns
slew limit              10f014c  +0.172       +0.055     0.6 ns data transitions in every repair
regions by direction    none     +0.006       not run    overlapping region per direction
tiles by direction      d532747  -0.589       overflow   3 x 4 tiles over the gradient's area
spare clusters          10f014c  +0.022       +0.199     gaps sought after the last pass
synthesis effort high   none     not run      not run    same netlist: synthesis kept its medium build
synthesis goal speed    none     not run      not run    no gain by synthesis's estimate
synthesis constraints   60f10c1  +0.047       +0.263     lead and layout margin in synthesis
ready inputs            f75ca00  +0.258       overflow   one select per register for each ready
router rounds, Metal2   30fb588  +0.133       +0.268     100 rounds, Metal2 reserve 0.3
======================  =======  ===========  =========  =======================================

The 126 MHz grade routed at +0.461 ns on the last flow, against +0.262 ns
in release 1.1 at the same stage.

SRAM reads
----------

The reads failed because the registers that capture them sit behind each
memory unit's capture clock gate, which the tree reaches 0.19 ns before the
registers' mean, so the macros led them by only 0.83 to 0.89 ns at slow with
derates. The clock tree stage now measures that lead for each unit, from the
latest macro clock pin (late) to the earliest capture register (early), and
puts buffers ahead of the unit's capture clock gate until it reaches 1.25 ns.
Four to six buffers of the smallest size were needed in each unit. The
register tree and the output port registers keep their arrival, and the
macros' input setup keeps more than 1.5 ns at slow. The slew at the macros'
clock pins is 0.08 ns at slow and 0.04 ns at fast, and the stage stops above
0.15 ns. With the lead the reads met by +0.31 ns at the clock tree stage.

Gradient and green
------------------

The trial's worst gradient path began with a smallest-size repair buffer that
drove 115 fF at a 0.73 ns transition. With a 0.6 ns limit on data
transitions in every repair, and repair_design after the tree, routing went
from -0.034 to +0.055 ns.

Keeping each gradient direction's term registers with the adders that read
them was tried twice. The cells of a direction are its term registers, the
logic that they drive and the direction's own registers that this logic
reaches (``flow/gradient_groups.tcl``), 1,150 to 1,700 cells each. With one
region per direction, centred where the first placement put its cells and
sized for 35% density, the clock tree stage fell from +0.172 to +0.006 ns.
With the directions in 3 x 4 tiles between the macro columns, each direction
stayed within about 180 x 200 um, where it spread over up to 1,163 um
without, but the clock tree stage read -0.589 ns and the global route
overflowed on 631 gcell edges. The window feeds every direction and the
scoring reads every direction, so packing each direction lengthened both.
Repeated on the final RTL (``GRADIENT_TILE_ROWS=3``), the tiles read -0.370
against +0.133 ns, and one channel's macro clock pins reached 0.19 ns of
slew, which the stage's limit stopped. Both pictures come from
``make gradient-picture``.

.. image:: ../doc/images/gradient_151mhz.png
   :width: 45%

.. image:: ../doc/images/gradient_151mhz_tiles.png
   :width: 45%

Synthesis
---------

Synthesis reads the grade's constraints, so it builds for 6.613 ns. Its
estimate met the logic and missed only an SRAM read, which ideal clocks time
without the tree's lead. A higher effort gave the same netlist, and the speed
goal rated its build 0.4% better by the estimate. A constraint file for
synthesis alone (``flow/constraints/aloe_dms_synth.sdc``) gives the macros'
clock pins the 1.25 ns lead and adds 0.35 ns of setup uncertainty for wire
and repair that the estimate leaves out. Synthesis then aimed at the
window-to-term logic, came out 385 cells larger, and the route read +0.263 ns
against +0.199 ns.

Routing
-------

With the ready change the routing stage's repair left one gcell edge one track
over capacity at a mouth of the east column, first at the vector macro's
corner and, with a lower density cap in the pocket below the column, at the
green buffer's channel. A smaller pin-access reserve on Metal2 (0.3, was 0.35)
and 100 rounds for the global router routed both grades with no overflow and
no router violation.

What was not tried
------------------

Useful skew on the gradient's sum registers, register duplication of the
window bits (the RTL change that ``runs/timing_paths.rst`` proposed for
release 1.1), and a move of logic between the gradient's stages were not
needed and were not tried.
