Clock trees and the SRAM branch
===============================

The first clock tree run (commit ``14f43f4``, ``make cts`` on the placement of
the DIRECTIONS = 12 netlist) built the ``pix_clk`` and ``reg_clk`` trees with
the SRAM clock pins disconnected, then hung each pair of macros on one buffer
in its channel and built the SRAM branch from the output of the root buffer.
The trees keep leaves of at most 8 sinks, and the root buffer distance is
300 um. At 151 um the ``pix_clk`` tree ran 13 to 19 buffers deep with 248 ps
of skew; at 300 um it took 129 ps.

The lead of the macros over the registers is not set by a delay of its own.
It follows from the depths of the two trees: the register tree passes the
128 clock gates and about ten levels, and the SRAM branch six. Static timing
before any hold repair showed what the lead must pay:

==============================================  ============  ============
SRAM input hold, ideal clocks (placement)        slow          fast
==============================================  ============  ============
Worst slack                                     -0.57 ns      -0.24 ns
Library hold time at ``A_DIN``                  0.81 ns       0.32 ns
==============================================  ============  ============

The lead that the tree gives pays the hold at both corners with more than the
hold margin of 0.1 ns, so no hold buffer goes onto an SRAM input, and adds the
same to the read paths, while the SRAM inputs, which had 4.9 ns of setup
slack, keep 2.9 ns.

Figures at the end of the stage, estimated wires, slow corner unless named.
The first column is the run above. The second is the same stage in the
committed flow, after the channel change that the record "Channel congestion
at global route" describes:

==========================================  ===================  ===================
Item                                        Blockage at mouth    Whole channel
==========================================  ===================  ===================
Register arrival, mean (slow, fast)         2.59, 1.16 ns        2.93, 1.28 ns
SRAM lead over the registers (slow, fast)   1.19, 0.46 ns        1.56, 0.59 ns
Setup worst slack                           +0.612 ns            +0.870 ns
Hold worst slack (slow, fast)               +0.306, +0.100 ns    +0.295, +0.099 ns
SRAM reads, setup                           +1.376 ns            +1.288 ns
SRAM inputs, setup                          +3.405 ns            +2.864 ns
SRAM inputs, hold (slow, fast)              +0.45, +0.14 ns      +0.88, +0.29 ns
Clock network cells                         2,505                3,340
Hold buffers                                1,196                966
==========================================  ===================  ===================

On the extracted wires of the final layout the lead is 1.46 ns at slow and
0.59 ns at fast, as the record "First routed GDS" gives.

The plan asks for a lead of about 0.4 ns. The lead came out larger, and is
kept, because it costs only SRAM input setup slack, of which there is plenty,
and every 0.1 ns of it is read margin. A smaller lead would need hold buffers
on the SRAM inputs in the channels, which are the most crowded part of the
die.

``scan_en`` keeps the buffer tree of placement, 2,314 nets deep 19 with no
fanout over 8, and no net of the design drives more than 8 pins.
