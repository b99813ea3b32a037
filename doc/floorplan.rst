Aloe-DMS floorplan
==================

``aloe_dms`` is a single rectangle with its 15 SRAM macros in two columns, one
along the west edge of the core and one along the east edge, and the logic in
the strip between them. Every stream enters and leaves on the north edge, with
``pix_clk`` at the middle. The register port and the scan pins use the west edge
above the raw column. The sizes below are derived from the synthesized netlist
and are held by ``flow/settings.tcl``.

.. image:: images/placement.png
   :width: 300px
   :alt: placed design, cell density in 20 um bins

Outline
-------

Starting utilization is the standard-cell area after scan insertion over the
core area less the macros, and it is 62%. The core area follows from the cell
area as placed at the floorplan stage, after synthesis buffers are removed and
every flop is swapped for its scan twin.

=====================================  ==================
Quantity                               Value
=====================================  ==================
Synthesized cells (DIRECTIONS = 12)    81,948
Flops, all scan                        15,920
Cell area after scan                   1,632,769 um2
Macro area                             1,165,567 um2
Core area                              3,799,876 um2
Core height                            2,048.76 um
Core width                             1,854.72 um
Core margins (x, y)                    20.16 um, 22.68 um
Die                                    1,895.04 x 2,094.12 um
Aspect (limit 1.6)                     1.105
Starting utilization                   61.98%
=====================================  ==================

The macro area is 14 x 416.64 x 191.34 um2 for the 512x32 macros plus
416.64 x 118.78 um2 for the 256x32 one. The core height comes from the raw
column, which is 1,856.72 um tall (four pairs of 462.68 um and three gaps of
2 um). Above it the 97 west pins take 161 um at 1.68 um, and the input stage
and the register file sit beside them, so the core is 542 rows of 3.78 um,
which leaves 192 um above the column. The width is the core area over that
height, rounded up to whole sites of 0.48 um.

The core lies 20 um inside the die, rounded up to whole sites (42) in x and
whole rows (6) in y, because the rows are laid from the die's origin. When the
netlist changes, the width is derived again by the same rule. The outline is
fixed at RTL freeze.

Macros
------

Each pair of macros faces an 80 um channel: the lower macro is mirrored (``MX``,
pins up) and the upper one is upright (``R0``, pins down). Pairs stand back to
back, 2 um apart, because the macros' metal2 obstructions reach within 0.03 um
of their top edge. No macro is rotated. Both columns are flush with the core
edge, so each channel is closed on the outside and opens toward the core.

=======  ===================================  ==============  =================
Column   Macros, from the south               x (um)          Channels (y, um)
=======  ===================================  ==============  =================
west     RAW pairs 0 to 3                     20.16           214.02, 678.70,
                                                              1,143.38, 1,608.06
east     VEC, MAP pair, GREEN pairs 1 and 0   1,458.24         599.40, 870.74,
                                                              1,335.42, 1,800.10
=======  ===================================  ==============  =================

The vector store is mirrored and faces up into its own channel below the map
pair. The floorplan finds macros by master and by the unit in their instance
path (``u_line_buffer``, ``u_green_buffer``, ``u_map_buffer``,
``u_vector_store``), orders each group by name and takes the first of each pair
as its lower macro. The floorplan stage stops if a group has the wrong count,
if a macro belongs to no group, or if the withdrawn 512x64 macro appears.

Channels
--------

A channel holds its pair's address fan-out and clock buffer and, where the
placer puts them there, capture flops. The 64 capture flops of a pair would
take 2.6 of the channel's 18 rows of 416.64 um. A soft blockage covers each
whole channel, so that general logic stays out of it and the channel's routes
have the mouth to themselves, and in the routed layout 210 of the 480 SRAM
read loads sit just outside their channel. The height is set by the mouth, through which a pair's data,
mask, address and read data pass, about 200 signals. The 80 um gives 190 tracks
on each of metal3 and metal5, and routes can also cross the macros on metal5 and
top metal 1.

============================  ======  ==========================================
Keep-out                      um      Reason
============================  ======  ==========================================
Macro edge facing the core    10      room at the macro corner for routes into
                                      the channel
Pin edge and back             4       via access to the metal2 pins
Whole channel                 80      a soft blockage, so that general logic
                                      does not settle where the channel's
                                      routes leave
Vector macro's corner         60      rows cut west of its south-west corner,
                                      14.4 um above and below it, so that the
                                      corner holds no cells and its rails no
                                      via stacks up to the TopMetal1 straps,
                                      whose tracks the wires out of the pocket
                                      below the east column need
============================  ======  ==========================================

Pins
----

=========================  ==========================================  ========  ========
Edge                       Ports                                       Layer     Pitch
=========================  ==========================================  ========  ========
north, west of middle      raw, motion vectors, previous map           Metal4    3.84 um
north, middle              ``pix_clk`` at x = 947.52 um, then          Metal4    3.36 um
                           ``pix_rst_n``
north, east of middle      current map, RGB                            Metal4    3.36 um
west, above raw column     register port, ``test_mode``, ``scan_en``,  Metal3    1.68 um
                           ``scan_in``, ``scan_out``
=========================  ==========================================  ========  ========

The north order is ``flow/pin_order``, west to east, each bus from bit 0. The
east column reaches the north edge at x = 1,458.24 um, so the 144 pins east of
the clock close up to 3.36 um to end before it, while the 130 pins west of it
keep 3.84 um. No pin lies on the south or east edge.

Power grid
----------

=============  ===========  =========  =================  =====================
Layer          Use          Width um   Pitch um, a net    Place
=============  ===========  =========  =================  =====================
Metal1         rails        0.44       3.78 (rows)        along the rows
Metal5         core straps  1.3        75.6               midway between rails
Metal5         over macros  2.0        22.68              from 3 um above the
                                                          macro's lower edge
TopMetal1      straps and   2.2        37.8               power at 9.45 um,
               block pins                                 ground 18.9 um later
TopMetal2      none                                       the chip's grid
=============  ===========  =========  =================  =====================

Rails reach the top metal 1 straps through via stacks at every crossing, and
the metal5 straps join top metal 1 where they cross. Over each macro the metal5
straps cross the vertical metal4 pins ``VDD!``, ``VDDARRAY!`` and ``VSS!``.
``VDD!`` covers only the 38.8 um next to the macro's pin edge, so the macro
strap pitch must put a power strap inside that band: at 22.68 um with 2 um
straps, any 24.68 um band holds a whole strap of each net.

The core metal5 straps run midway between two rails and are 1.3 um wide.
Narrower straps leave no room for the top via, whose top metal 1 enclosure needs
1.26 um. Wider ones come within a micron of the rails beside them, and the grid
then leaves those rails without vias.

A rail carries its row's current to the nearest via stack, so its drop grows
with the square of the distance between stacks, and the top metal 1 pitch sets
that distance. At 37.8 um a net, no point of a rail lies more than 18.9 um from
a stack. The static drop is judged with sources where the chip's top metal 2
straps will cross the block's top metal 1 straps, at the chip grid pitch that
the integration notes give. With sources every 200 um along each strap (980
feed points), the workload's activity and the typical corner, sign-off's
record run on commit ``b07f1b4`` read 113.1 mW and a worst static drop of
0.56 mV (0.047%). That leaves nearly all of the 3% limit to the chip's own
grid, since the drops of the two levels add.

No top metal 2 is drawn, and no routing track is made on it, so the rule for
top metal 2 lines wider than 5 um has nothing to apply to.

Scan chains
-----------

Flops are swapped for scan flops after the floorplan (``sg13g2_dfrbp`` and
``sg13g2_dfrbpq`` for their ``sg13g2_sdfrbp`` and ``sg13g2_sdfrbpq`` twins) with
``SCE`` on ``scan_en``, and are stitched after a first global placement. Each
chain holds the flops of one clock, found by tracing its clock pin back through
buffers and clock gates to ``pix_clk`` or ``reg_clk``.

=======  =========  =====================
Chain    Clock      Flops
=======  =========  =====================
0 to 2   pix_clk    1,951 each
3        pix_clk    1,952
4 to 6   pix_clk    1,951 each
7        pix_clk    1,952
8        reg_clk    312
=======  =========  =====================

A clock's flops are cut into bands of equal count from north to south, one band
a chain. A chain runs east along the upper half of its band and back west along
the lower half, in 40 um columns taken up and down in turn, so both its ends lie
at the west edge near the scan pins. A chain never ends on the first stage of a
synchronizer (a flop whose data comes from the other clock's flops or from a
constant): such a flop is moved back from the end. Nor does a chain begin or
end on a register behind a memory unit's capture clock gate, whose clock the
SRAM read's lead delays, because a chain's first and last flops are port
registers in function, and sign-off holds port registers near the mean clock
arrival. Each scan output gets a
buffer of its own, and the constants that drove the outputs before are removed.

Spare cells
-----------

Logic fixes found once the base layers are made are done in metal alone, with
spare cells placed with the design. The spares stand in clusters, and every
cluster holds the same set.

=====================  =====  ==============================================
Cell                   Count  Use
=====================  =====  ==============================================
``sg13g2_nand2_1``     2      local logic changes
``sg13g2_nand2_2``     1      the same, on a longer wire
``sg13g2_nor2_1``      2      local logic changes
``sg13g2_nor2_2``      1      the same, on a longer wire
``sg13g2_inv_1``       2      polarity fixes
``sg13g2_inv_4``       1      driving a long wire
``sg13g2_buf_2``       1      delay or a short rebuffer
``sg13g2_buf_8``       1      rebuffering a loaded net
``sg13g2_mux2_1``      1      selects and bypasses
``sg13g2_xor2_1``      1      parity and compare fixes
``sg13g2_xnor2_1``     1      parity and compare fixes
``sg13g2_a21oi_1``     1      and-or fixes
``sg13g2_o21ai_1``     1      or-and fixes
``sg13g2_sdfrbp_1``    1      a register, of the block's own scan flop type
``sg13g2_tielo``       5      input ties, at most 8 loads each
=====================  =====  ==============================================

The stronger NAND, NOR, inverter and buffer are there because the block's
slowest paths are wire-loaded, with single-strength gates driving 70 to 90 fF.
A spare flop has the asynchronous reset and scan pins of the function's flops,
so a register added by a fix can reset with its neighbours and join a chain.

Every input of a spare, the clock pins too, is tied low through the cluster's
own tie cells, and every output is left open. A spare flop is therefore held in
reset with a known output. Gates and tie cells are ``dont_touch``, so that
repair leaves them alone. The flops are not, because the clock tree builder
stops on a ``dont_touch`` flop. Their clock pins are tied, so they are on no
tree. The names are ``spare_<cluster>_<kind>_<n>`` (for example
``spare_grid_r04_c05_mux2_1_0``), the tie cells ``spare_<cluster>_tie_<n>``
and their nets ``spare_<cluster>_low_<n>``, so a fix finds its cells by query.

=========  ========  =========================================================
Sites      Clusters  Place
=========  ========  =========================================================
grid       74        a 10 x 11 grid over the core at 185.5 x 186.3 um, less
                     the points inside macro keep-outs; a point within 60 um
                     of a keep-out is moved 60 um clear of it, because routes
                     crowd along the macro edges
north      8         15 um below the core's north edge, under the port pins,
                     in every grid column that is not over a macro
mouth      8         15 um into the core from each channel's mouth
channel    16        inside each channel at one and two thirds of its depth,
                     near the address fan-out and capture flops
loop       1         the centroid of the stabilizer loop registers
registers  1         the centroid of the register file
gap        4         a cell still more than 140 um from any cluster
=========  ========  =========================================================

The clusters are placed after the first global placement and the scan
stitching, and held in place through the timing- and routability-driven
placement, so that the placer makes room for them. They are then legalized with
the other cells, and gap clusters are added for cells that the second placement
took out of reach. The placement stage fails if a cell lies more than 150 um
from the centroid of its nearest cluster. ``check-floorplan`` holds every
cluster to the full set and every spare flop to tied inputs outside the chains.

Placement of commit ``4abf03d`` gave 112 clusters with 1,904 spare cells and
560 tie cells, 30,888 um2 or 1.76% of the function's 1,752,638 um2 of cells,
and no cell more than 142.4 um from a cluster. Spares are counted apart from
the function in every size figure, and the synthesized cell count does not
contain them.

Data flow
---------

The widest buses are the window (360 bits a beat, from the window former at
the middle of the west column) and the scores (2 x 12 x 18 = 432 bits a beat,
from the gradient unit into the stabilizer). The gradient unit computes its
terms straight from the window and the green unit takes from it only the sums
of the sample pairs that its candidates use, 90 bits a pixel, which it carries
down the nine stages while the codes come back. The candidates (2 x 12 x 16
bits) are formed only in the last stage and reduced at once to the 32 bits of
green that go east. The block is placed flat, so no unit has a region of its
own: the gradient, which is most of the cells, fills the middle strip and the
pocket below the east column, and the placer keeps each unit's cells near
the wires it drives.

Placement
---------

Placement loads the slow and fast corners and the functional constraints, with
the scan flops, clock gates, 5% derates and the 250 ps setup uncertainty in.
``test_mode`` and ``scan_en`` are left free, so that ``scan_en`` gets a buffer
tree and the shift paths are timed. Their paths into ``reg_clk`` flops are false
in placement, because the pins are still in function and both clocks are one
in shift. After the first placement and the stitching, placement is redone
timing- and routability-driven at a density of 0.70, then ports get buffers and cells are
repaired, legalized and improved. The global placer holds the pocket below the
east column to 50% cell density, because every wire out of the pocket passes
the vector macro's south-west corner, whose vertical tracks overflowed by one
once the spare cells were in. Legalization does not see the cap. One global
route judges congestion and is not kept.

Figures of the placed design, slow corner, ideal clocks:

===================================  =========
Item                                 Value
===================================  =========
Utilization, cells after repair      68.8%
Worst setup slack                    +0.129 ns
Total negative setup slack           0.000 ns
SRAM reads                           +0.129 ns
SRAM inputs (setup)                  +3.929 ns
Stabilizer loop                      +2.106 ns
Raw in, out                          +3.840, +3.394 ns
Motion vectors in, out               +3.442, +3.280 ns
Previous map in, out                 +2.765, +2.769 ns
Current map in, out                  +1.591, +1.510 ns
RGB in, out                          +1.139, +2.893 ns
Register port in, out                +5.761, +10.068 ns
Worst hold slack                     -0.472 ns
Gcell edges over adjusted capacity   0
===================================  =========

These figures are from the placement stage of the release 1.5 layout of the
126 MHz grade (flow of commit ``ab0fdc5``), spare cells in and left out of the
utilization. The clock tree stage ends with +0.832 ns, and the routing stage's
global route has no edge over capacity before or after repair. All hold misses
at placement are at SRAM data, mask and address inputs, which the early SRAM
clock of the clock tree stage covers. The figures after routing are in the run
records.

Make targets
------------

==========================  ===================================================
Target                      Result in ``build/layout``
==========================  ===================================================
``floorplan``               ``floorplan.odb``, ``floorplan.def``
``pdn``                     ``pdn.odb``
``place``                   ``place.odb``, ``placed.def``, ``placed.v``,
                            ``place_timing.rpt``, ``place_summary.txt``,
                            ``congestion.rpt``, ``scan_chains.txt``,
                            ``spares_summary.txt``, ``spare_clusters.txt``
``picture``                 ``doc/images/placement.png``
``check-floorplan``         the placed design against the targets below
``check-floorplan-cases``   each bad case in ``tests/cases`` must fail the check
==========================  ===================================================

A stage runs again only when the content of its inputs changes.
``check-floorplan`` holds the floorplan DEF and the placed DEF, with the
settings, to these targets: outline and margins, aspect at most 1.6, starting
utilization of 62 +- 2%, 15 macros of the two masters, none turned, the column
and channel arrangement above, no cell in a keep-out, a soft blockage at every
channel mouth, the pin edges and order with ``pix_clk`` at the middle, every
flop but the spares a scan flop in exactly one chain of its own clock,
balanced chains, no chain ending on a synchronizer's first stage, every spare
cluster whole and every spare flop tied, routing from Metal1 to TopMetal1
with nothing on TopMetal2, supply pins on TopMetal1, and metal5 straps on the
metal4 supply pins of every macro.
