First routed GDS
================

The whole layout flow ran from the placement of the DIRECTIONS = 12 netlist
to the GDS and the hand-off views (``make views``, layout of commit
``66f2458``), and sign-off 1.6d then ran on the final DEF and GDS. Every
stage is quick on 4 threads, and routing on 8:

=========================  ==========
Stage                      Wall time
=========================  ==========
Floorplan to placement     14 s
Clock trees and repair     24 s
Global and detailed route  15 s
Fill, DEF and GDS          9 s
Views, three corners       21 s
Sign-off, all checks       31 min
=========================  ==========

Results
-------

=======================================  ================  =====================
Item                                     Flow              Sign-off
=======================================  ================  =====================
Setup worst slack, func, slow            +0.847 ns         +0.945 ns
Setup total negative slack               0                 0
Hold worst slack, func (slow, fast)      +0.268, +0.082    +0.302, +0.102 ns
Setup worst slack, shift, slow                             +5.696 ns
Hold worst slack, shift, fast                              +0.102 ns
Global route, gcell edges over capacity  0
Router violations                        0                 0
Nets over the antenna ratio              0                 0 (antenna passes)
DRC markers, kit deck with extra rules                     0
LVS                                                        passes
Clock skew, clock slew                                     0.222 ns, 61 ps
Port register skew                                         0.063 ns
Standard-cell area, fill left out        1,242,472 um2     1,242,472 um2
Utilization as the plan defines it       70.2%
=======================================  ================  =====================

The flow's figures use its own extraction with the kit's nominal rules and the
functional constraints with the test pins free. Sign-off extracts with max
and min RC at 1.12 and 0.88 times the nominal capacitance, holds the test pins
in each mode, and times all three corners. The worst setup path runs from
``rgb_ready`` to the clock gates of the output FIFO entries, whose clock comes
1.3 ns ahead of the registers'.

Clock arrivals on the final layout (``make report-clocks``), each the mean of
the early and late arrival:

=========  ======  =========  ==========  ==========  ========
Clock      Corner  Sinks      Mean        Skew        SRAM lead
=========  ======  =========  ==========  ==========  ========
pix_clk    slow    registers  2.695 ns    0.213 ns    1.464 ns
pix_clk    slow    macros     1.232 ns    0.040 ns
pix_clk    fast    registers  1.139 ns    0.086 ns    0.594 ns
pix_clk    fast    macros     0.545 ns    0.009 ns
reg_clk    slow    registers  1.392 ns    0.047 ns
reg_clk    fast    registers  0.597 ns    0.014 ns
=========  ======  =========  ==========  ==========  ========

The GDS holds no TopMetal2 (``make check-tm2``), so TM2.bR has nothing to
apply to. The check was seen to fail on its bad case, one 6 um line 4 um from
a narrow one over 60 um.

Power and IR drop
-----------------

A second whole sign-off run on the same layout (the final DEF unchanged,
commit ``e0dfe61``), after the testbench and the IR feed points had been
committed, measured power and the static drop with the workload's activity:

=====================================  ==========
Item                                   Sign-off
=====================================  ==========
Power, typical corner                  75.9 mW
Of it, clock network                   15.6 mW
Of it, the 15 macros                   14.0 mW
Static IR drop, worst rail             0.61 mV (0.05%)
=====================================  ==========

Not checked
-----------

The first run could not measure power and IR drop, because the workload run
of the testbench then failed on the RTL and both netlists alike. In the
second run, three of the twelve testbench runs still fail on the RTL and on
both netlists in the same way, so the gate-level simulation is open for
reasons outside the layout. Density was not checked, and the SRAM macros are
black boxes to DRC and LVS. The ECO stage (``make eco``) was run only on a
copy of the finished layout with raised margins, to show that it places,
routes (no violation) and fills in 20 s, since the layout leaves nothing for
it to repair.
