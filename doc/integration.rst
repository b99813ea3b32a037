Aloe-DMS integration notes
==========================

``aloe_dms`` is placed once on the chip, next to the image signal processor's
fabric, as a hardened block with its own GDS, LEF and Liberty views. This
document gives what the chip needs to place, power, clock and time it. The
ports, protocols and registers are in the interface specification, and the
outline, pins and grid in the floorplan description.

Views
-----

=================  ====================================================
View               Use
=================  ====================================================
GDS                the block's layout, Metal1 to TopMetal1
LEF                abstract with pins, obstructions and supply pins
Liberty            timing model at the slow, typical and fast corners
Netlist            the final netlist, scan stitched
SPEF               parasitics at each corner
SDC                the block's constraints in both modes
=================  ====================================================

``make views`` builds them from the routed database. The Liberty models are
written one corner at a time, from constraints without the driving cells, so
that the fast model has the fast clock-to-output.

Placement and pins
------------------

The block is a rectangle, to be placed unrotated. Every stream pin is on the
north edge, in the fabric's lane order from west to east: raw, motion
vectors, previous map, then ``pix_clk`` and ``pix_rst_n`` at the middle,
current map and RGB. The register port and the scan pins are on the west edge.
The order is held in the pin-order file of the flow and does not change after
RTL freeze.

Clocks and resets
-----------------

=========  ==============  ==============================================
Clock      Frequency       Notes
=========  ==============  ==============================================
pix_clk    126 MHz         from the fabric's clock, balanced to the fabric's
                           registers that drive and take the streams
reg_clk    50 MHz          asynchronous to ``pix_clk``
shift      20 MHz          on both clock pins in scan shift
=========  ==============  ==============================================

The block's clock trees start at its pins. Its Liberty model gives each
port's timing from the clock pin, so the chip's tree can balance the block
against the fabric. Both resets are asynchronous inputs, synchronized inside.
Each must be held low for at least 100 ns.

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
``VSS``). TopMetal2 belongs to the chip's grid, and the block draws none. The
chip is expected to run horizontal TopMetal2 straps at a pitch of 200 um for
each net, joined to the block's straps by vias where they cross, and the
block's static IR drop is judged with its feed points at those crossings. The
IR-drop budget of 3% a rail is the block's own share. The drops of the block and
of the chip's grid add, so the chip must hold its own drop to the feed points
within what is left of the chip-level budget.

The SRAM macros have their own ``VDDARRAY!`` supply pin, which the block's grid
ties to ``VDD``.

Scan
----

Nine chains: eight on ``pix_clk`` and one on ``reg_clk``, never crossing a
clock, with no lockup latch. In scan shift, ``test_mode`` and ``scan_en`` are
held high and both clock pins carry the shift clock. In test mode the reset
pins drive the flip-flops' resets directly.
