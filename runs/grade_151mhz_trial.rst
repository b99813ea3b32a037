151.2 MHz grade: trial at 6.613 ns
==================================

The release 1.2 RTL, floorplan and flow settings were run at the 151.2 MHz
grade's pixel clock (6.613 ns) before any change, through synthesis,
placement and the clock tree stage, in the grade's own build folder
(``make GRADE=aloe_dms_151mhz cts``, commit ``caacc85``). Synthesis read the
grade's constraints, so it built for 6.613 ns. The figures by class come from
``make timing-classes`` (commit ``631b1c5``) on the placed database (ideal
clocks), on the database saved once the trees stand but before timing repair,
and on the clock tree stage's result. All are at the slow corner with the 5%
derates and 0.25 ns of setup uncertainty, on placement parasitics. Synthesis,
floorplan, placement and clock trees took 80 s together.

Synthesis
---------

Synthesis built 83,875 cells (81,948 at 126 MHz), 15,920 registers and
2,616,915 um2 (2,593,381 um2). Its estimate of the layout missed 6.61 ns by
0.02 ns, on an SRAM read into ``u_map_buffer.low_capture``, which ideal
clocks time with no lead. The rest met by its estimate. The starting
utilization was 63.04% (62.15% at 126 MHz) in the same outline.

By class
--------

Worst setup slack in ns, with the count of failing endpoints in brackets:

=============================  =================  =================  =================
Class                          Placed, ideal      Tree, no repair    After repair
=============================  =================  =================  =================
stage ``u_gradient``           -0.596 (435)       -0.861 (1,607)     +0.117
stage ``u_green``              -0.620 (241)       -0.858 (313)       +0.056
stage ``u_color_difference``   +0.118             -0.018 (2)         +0.333
stage ``u_stabilizer``         -0.347 (51)        -0.487 (54)        +0.285
stage ``u_output``             +0.367             +0.265             +0.434
stage ``u_window``             +0.043             -0.290 (6)         +0.444
stage ``u_line_buffer``        -0.263 (11)        -0.593 (36)        +0.432
stage ``u_map_buffer``         -0.369 (8)         -0.618 (13)        +0.357
stage ``u_vector_store``       +0.091             -0.805 (111)       +0.466
SRAM reads                     -1.133 (462)       -0.226 (22)        +0.008
SRAM inputs                    +2.954             +1.578             +1.674
stabilizer loop                +1.331             +1.301             +1.396
``rgb_ready``                  -0.171 (3)         -1.115 (44)        +0.344
``map_out_ready``              -0.237 (2)         -0.557 (5)         +0.401
raw inputs / output            +2.539 / +2.028    +2.065 / +1.658    +1.730 / +1.668
vector inputs / output         +2.161 / +1.974    +1.901 / +1.575    +1.348 / +1.574
map in inputs / output         +1.313 / +1.114    +1.061 / +0.699    +1.001 / +0.700
map out output                 +1.157             +0.802             +0.800
RGB outputs                    +2.093             +1.844             +1.849
register port in / out         +5.928 / +10.042   +5.939 / +9.954    +5.900 / +9.955
crossings                      +4.896             +4.890             +4.890
=============================  =================  =================  =================

Hold at the fast corner after the clock tree stage was +0.080 ns (its repair
aims at 0.1 ns), with 2,066 hold buffers. Shift met setup by 4.89 ns and hold
as function does.

The SRAM clock's lead
---------------------

The macros' clock branch leaves the root at 1.08 to 1.13 ns at slow and the
registers sit at 2.24 ns on average, a lead of 1.12 to 1.17 ns over their
mean. At fast the lead over the mean is 0.44 to 0.48 ns. The registers that
capture the reads are clocked through each memory unit's capture clock gate,
whose subtree is shallower than the average register's, so they see the edge
about 0.19 ns before the mean. Measured from the latest macro clock pin (late,
with the derate) to the earliest capture register (early), the read's lead is
0.83 to 0.89 ns at slow, under the 0.95 ns that the read needs. A read then
runs 6.76 ns from ``A_CLK`` through the macro, and the capture registers are
scan flip-flops with 0.33 ns of setup at slow, so the reads closed at
+0.008 ns only after repair.

Causes
------

* Gradient: the worst stage path runs from a term register through a repair
  buffer of the smallest size driving 115 fF at a 0.73 ns transition, then
  20 cells of the nine-term adder. Each direction's cells spread over up to
  1,131 um of width (``scripts/gradient_groups.tcl`` on the placed database),
  so term nets are long.
* Green and colour difference: long adder chains, which repair met with
  little to spare.
* SRAM reads: the lead to the capture registers (above).
* ``rgb_ready`` reaches the enables of the 32 output queue entries' clock
  gates and the output register's gate, whose enables must settle before the
  gate's clock, earlier than any flop's. ``map_out_ready`` runs through about
  nine cells of queue logic into the map writer's output gate.
* Output ports keep +0.70 ns or more. The register port, the crossings and
  shift keep several nanoseconds.

After routing, with the trial's clock tree database, the routing stage read
-0.030 ns and the ECO stage -0.033 ns, on the gradient's adders and the SRAM
reads, with no router violations.
