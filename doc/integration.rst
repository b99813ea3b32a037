Aloe-DMS integration notes
==========================

``aloe_dms`` is placed once on the chip, next to the image signal processor's
fabric, as a hardened block with its own GDS, LEF and Liberty views. This
document gives what the chip needs to place, power, clock, time and test it.
The ports, protocols and registers are in the Aloe-DMS interface
specification, the outline, pins and grid in the Aloe-DMS floorplan, and the
macros in the Aloe-DMS memory map.

Speed grades
------------

The block comes in two grades, built from the same RTL, floorplan and flow:
``aloe_dms`` with a 126 MHz pixel clock (7.936 ns) and ``aloe_dms_151mhz``
with 151.2 MHz (6.613 ns). The chip can take either one's views in place of
the other's. The top module is ``aloe_dms`` in both, and the ports, pin
places, layers and shapes, the outline, the macro places and orientations,
the supply straps and pins, the latency and the cycle behaviour at every port
are the same. The floorplan check holds the 151.2 MHz grade's abstract to the
126 MHz grade's, size and every pin's place, layer and shape, and fails on a
single moved pin (``tests/cases/lef_moved_pin.py``).

What differs is everything inside the outline that timing shaped: the cells,
their places, the clock trees and the routes. The chip must use each grade's
own Liberty, SPEF and netlist, and never mix views of the two grades.

========================================  ==================  ==================
Figure (release 1.5 sign-off runs)        126 MHz             151.2 MHz
========================================  ==================  ==================
``pix_clk`` period in the views           7.936 ns            6.613 ns
Synthesized cells                         83,097              85,376
Power, typical corner, workload           110.2 mW            135.1 mW
Static IR drop                            0.052%              0.072%
``pix_clk`` mean insertion, slow / fast   2.150 / 0.943 ns    2.377 / 1.010 ns
``reg_clk`` mean insertion, slow / fast   0.925 / 0.382 ns    0.926 / 0.397 ns
SRAM read lead, slow / fast               1.28-1.36 / 0.49    1.28-1.31 / 0.49
                                          to 0.55 ns          to 0.50 ns
========================================  ==================  ==================

The SRAM read's lead is the clock tree stage's figure, and the Aloe-DMS
specification (section Clocking) gives how it is made. Each grade's views are
written into its own build folder, ``build/layout/views`` and
``build/aloe_dms_151mhz/layout/views``.

Views
-----

``make views`` builds every view from the final routed database into
``$(BUILD)/layout/views``. None of them is kept in the repository.

==================================  ===================================================
File                                Contents
==================================  ===================================================
``aloe_dms.gds``                    the merged layout, filler cells, spare cells, metal
                                    fill and the 15 SRAM macros included, Metal1 to
                                    TopMetal1
``aloe_dms.lef``                    abstract: size, pins on their edges and layers,
                                    obstructions over Metal1 to TopMetal1, ``VDD`` and
                                    ``VSS`` as pins on their TopMetal1 straps, nothing
                                    on TopMetal2
``aloe_dms_slow.lib``,              timing models of the functional mode at the slow,
``aloe_dms_typ.lib``,               typical and fast corners, with the scan ports'
``aloe_dms_fast.lib``               arcs
``aloe_dms_shift_*.lib``            timing models of scan shift at the same corners
``aloe_dms.v``                      the final netlist, scan stitched, spare cells in,
                                    without filler
``aloe_dms_slow.spef`` and so on    parasitics at each corner
``aloe_dms_func.sdc``,              the block's constraints in each mode
``aloe_dms_shift.sdc``
==================================  ===================================================

Each corner's model is written in an OpenROAD session of its own, because a
session that holds several corners gives the fast model the slow corner's
clock-to-output and would hide hold misses at the chip. The models come from
the block's constraints without their ``set_driving_cell`` lines, so the
chip's own drivers are not counted twice.

``make views`` then runs ``check-views``, which holds each model to the
block's own static timing on the routed design at that corner and in that
mode. Setup and hold of every input group and the clock-to-output of every
output group must agree within 10 ps, and a group missing from a model fails
the check. The models have agreed within 3 ps, the rest being the model's
interpolation between its load points. The check also holds the abstract to
the routed die (size, pin layers, supply pins, obstructions and no
TopMetal2). ``make views-cases`` shows that the check fails on an altered
model and on a report that is cut short.

Using the timing models
-----------------------

- Clocks at the chip must be propagated. The block's clock tree lies inside
  the models, and with ideal clocks the chip's timer would take it away.
- Clock-to-output in the models carries no on-chip variation. The chip applies
  its 5% derates to the block's cells as to its own
  (``set_timing_derate -late 1.05`` and ``-early 0.95 -cell_delay``). Setup and
  hold in the models include the block's derates but no clock uncertainty,
  which the chip adds.
- The output tables count the port's wire through the pin capacitance, which
  the chip's timer adds to the load.
- ``pix_rst_n`` and ``reg_rst_n`` are bounded inside the block by a maximum
  delay of one pixel clock period from the pin, not by a setup arc, so the
  models' reset arcs are nominal. ``test_mode`` and ``scan_en`` are untimed in
  the functional models and held in the shift models.

Placement and pins
------------------

The block is a rectangle of 1,895.04 x 2,094.12 um, to be placed unrotated
and unmirrored. Every stream pin is on the north edge on Metal4, in the
fabric's lane order from west to east: raw, motion vectors and previous map
(3.84 um pitch), then ``pix_clk`` at x = 947.52 um and ``pix_rst_n``, then
current map and RGB (3.36 um pitch). The register port and the scan pins are on
the west edge on Metal3, above the west macro column. No pin is on the south
or east edge. The order is held in the pin-order file of the flow and does not
change after RTL freeze.

The chip must not route over the block on Metal1 to TopMetal1. TopMetal2 over
the block is the chip's.

Clocks and resets
-----------------

=========  ==============  ==================================================
Clock      Frequency       Notes
=========  ==============  ==================================================
pix_clk    126 MHz or      by grade, from the fabric's clock, balanced to the
           151.2 MHz       fabric's registers that drive and take the streams
reg_clk    50 MHz          asynchronous to ``pix_clk``
shift      20 MHz          on both clock pins in scan shift
=========  ==============  ==================================================

The block's clock trees start at its pins. The Liberty models give each port's
timing from the clock pin, so the chip's tree can balance the block against
the fabric. The mean insertion delays from each clock pin, from the sign-off
runs of release 1.5, are the same in both modes:

==================================  =================  =================
Sinks, slow / fast, ns              126 MHz            151.2 MHz
==================================  =================  =================
``pix_clk`` registers, mean         2.150 / 0.943      2.377 / 1.010
``pix_clk`` registers, skew, slow   0.766              0.534
``reg_clk`` registers, mean         0.925 / 0.382      0.926 / 0.397
==================================  =================  =================

The SRAMs are clocked ahead of the registers on purpose, which covers their
input hold, and the registers that capture their reads are clocked later than
the rest, which gives the read its lead. The skew above counts them. The chip balances its tree to the mean register arrival, to which
the port budgets below are counted. The spare flops are on no tree. Both resets are asynchronous inputs, synchronized inside. Each
must be held low for at least 100 ns. A reset of one domain alone does what
the interface specification says, and neither domain needs the other to be
out of reset.

Port budgets
------------

The block is built to these external delays, counted from the mean clock
arrival at its registers, and the chip must meet them.

======================  ==========================  ==========
Ports                   Delay outside the block     Clock
======================  ==========================  ==========
raw, RGB                3.2 ns                      pix_clk
previous and current    4.0 ns                      pix_clk
map
motion vectors          3.6 ns                      pix_clk
register port           9.0 ns                      reg_clk
scan                    40% of the period           shift
======================  ==========================  ==========

Ports are driven by a cell like ``sg13g2_buf_2`` and loaded with 10 fF.

Power
-----

The block's supply pins are its vertical TopMetal1 straps (``VDD`` and
``VSS``, 2.2 um wide, 37.8 um apart for each net). TopMetal2 belongs to the
chip's grid, and the block draws none. The chip is expected to run horizontal
TopMetal2 straps at a pitch of 200 um for each net, joined to the block's
straps by vias where they cross, and the block's static IR drop is judged with
its feed points at those crossings (``scripts/power_sources.py`` writes them
from the final DEF). The drops of the block and of the chip's grid add, so the
chip must hold its own drop to the feed points within what is left of the 3%
budget. The SRAM macros have their own ``VDDARRAY!`` supply pin, which the
block's grid ties to ``VDD``.

Figures of the release run are in the README, with the run that made them.

Spare cells
-----------

The layout holds 113 clusters of spare cells for metal-only fixes, placed on
a grid over the logic, under the north pins, at and inside every macro
channel, at the stabilizer loop and at the register file, so that no cell is
more than about 150 um from a full cluster. Each cluster has NAND, NOR,
inverters, buffers, a two-input multiplexer, exclusive OR and NOR, an and-or
and an or-and gate and one scan flop with asynchronous reset
(``sg13g2_sdfrbp_1``). Every input is tied low by the cluster's own tie cells
and every output is open, so a spare flop is held in reset. They are named
``spare_<cluster>_<kind>_<n>`` and are listed in the final netlist and DEF.
The 1,921 spare cells and 565 tie cells take 31,164 um2, 1.72% of the
function's cell area at 126 MHz and 1.69% at 151.2 MHz, and are not counted in
the block's cell figures. The set and the sites
are given in the Aloe-DMS floorplan, section Spare cells.

Fill and density
----------------

The GDS is filled on Metal1 to Metal5 and TopMetal1. Metal2, Metal3, Metal4
and TopMetal1 take the block's own fill: rectangles from 1 x 1 to 5 x 5 um
(5 x 5 to 10 x 10 um on TopMetal1), each sized to its gap, 0.42 um from each
other and from drawn metal (3.0 and 3.05 um on TopMetal1). Metal1 and Metal5
take the kit's own fill squares, 0.42 um apart. Metal1 to Metal4 fill keeps
out of the SRAM macros and their keep-outs, and Metal5 and TopMetal1 fill
crosses them. No TopMetal2 is drawn or filled, and Activ and GatPoly are not
filled, because the cells and macros alone meet their minima. The chip's own
fill must keep out of the block's outline on every layer up to TopMetal1.
TopMetal2 fill over the block is the chip's.

The filled block meets every density rule of the kit on its own but TM2.c.
Every 800 um window of Metal1 to Metal5 is at 27.3% or more, and the block's
global figures (``make density-report`` on the release 1.5 layouts, equal to
the sign-off density deck's to 0.1%) are:

=========  ===================  ===================  =============
Layer      126 MHz, worst       151.2 MHz, worst     Kit's limits
           window               window
=========  ===================  ===================  =============
Metal1     36.8%, 35.2%         37.0%, 35.9%         35 to 60%
Metal2     37.0%, 29.7%         35.7%, 27.5%         35 to 60%
Metal3     39.1%, 33.1%         37.9%, 30.9%         35 to 60%
Metal4     43.5%, 33.7%         42.3%, 32.7%         35 to 60%
Metal5     40.2%, 27.3%         40.1%, 29.4%         35 to 60%
TopMetal1  40.5%, 34.5%         37.6%, 30.7%         25 to 70%
TopMetal2  0%                   0%                   25 to 70%
=========  ===================  ===================  =============

TopMetal2 belongs to the chip's grid and fill, so its global figure is the
chip's to meet, and the block's area counts toward it at 0%.

The own fill keeps 1.68 um from the wires of the nets on the block's most
critical setup paths (8.2 um on TopMetal1) and off the area over and under
them. The fill lives in the GDS alone and is not in the SPEF views. With every
fill shape extracted as grounded metal, the worst setup slack at the slow
corner fell by 0.043 ns at 126 MHz and rose by 0.055 ns at 151.2 MHz on
builds of the release 1.3 flow (``runs/density_fill.rst``). It was not
measured on the release 1.5 layouts.

Scan
----

Nine chains: eight on ``pix_clk`` and one on ``reg_clk``, never crossing a
clock, with no lockup latch. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``.

=======  =========  =====================
Chain    Clock      Flops
=======  =========  =====================
0 to 2   pix_clk    1,951 each
3        pix_clk    1,952
4 to 6   pix_clk    1,951 each
7        pix_clk    1,952
8        reg_clk    312
=======  =========  =====================

No chain begins or ends on a register behind a memory unit's capture clock
gate, whose clock the read's lead delays.

In scan shift, ``test_mode`` and ``scan_en`` are held high and both clock pins
carry the shift clock. In test mode the reset pins drive the flip-flops'
resets directly. ``make scan-sim`` shifts a pattern through every chain of the
final netlist. The spare flops are on no chain.

SRAM views
----------

The SRAM macros are the kit's black boxes to DRC and LVS: their insides are
not checked by the block's sign-off, and their timing comes from the kit's
Liberty views. Their BIST inputs are tied low and ``A_DLY`` is tied high in the
netlist, as the memory map lists. Nothing at the chip may connect to them.

Revision 2
----------

Both grades are revision 2. Its register map has STATUS at 0x07, whose bit 0
(``SETTINGS_BUSY``) is 1 while a written settings word has not yet reached the
pixel domain, and ID[7:0] reads 2. The interface specification gives the
firmware steps: write the settings, read STATUS until bit 0 is 0, then start
the frame. Firmware tells revision 1 (release 1.3) from revision 2 by ID[7:0],
and on revision 1 the read of 0x07 returns 0, so firmware that polls STATUS
must check the ID first.

Release 1.4 made revision 2 in metal alone on the release 1.3 layouts. Release
1.5 lays both grades out anew from the RTL of revision 2, in which each domain
also registers its view of the other domain's reset (the interface
specification's section Resets). The outline, the pin places and the supply
straps are fixed by the flow and are those of releases 1.3 and 1.4, the
latency is unchanged, and the floorplan check holds the 151.2 MHz grade's
abstract to the 126 MHz grade's. Everything inside the outline is new, so the
chip must take all of a release's views together.
Releases 1.4 and 1.5 both read ID[7:0] as 2, and firmware cannot tell them
apart.

What must not change
--------------------

The outline, the pin order and sides, the supply pins and the latency (three
line periods plus 19 cycles) are fixed from RTL freeze. The chip must not
insert logic on the stream ports beyond the budgets above, nor route on
Metal1 to TopMetal1 over the block.
