Nets above the transition limit of the release 1.3 layout
=========================================================

Every repair of the flow holds data transitions to 0.6 ns (``max_data_slew``
in the flow settings). On the release 1.3 layout of the 126 MHz grade (commit
``9503d3d``, final DEF sha256 484e48f60860), the timing-path record counted 67
nets with 549 pins above that limit on sign-off's parasitics at the slow
corner, 9 of them above 1.0 ns, while sign-off's own slew check passed. This
record traces those nets. The layout was only read and stays as released.

Cause
-----

All 67 nets belong to one tree of buffers and inverters that holds reset pins
high. The kit has no flop without a clear or a set, and registers that have no
reset in the RTL are mapped to its reset flops (scan flops in the layout) with
``RESET_B`` tied high. The synthesized netlist contains two tie
cells, and every pin tied high hangs on one of them, ``_134655_``
(``sg13g2_tiehi``). The placement stage split that net with buffers and
inverters named ``rebuffer*`` into nets of at most 8 loads, the library's
default fanout limit. The leaves gather registers from far apart, and the pins
of one net span up to 771 um.

Below ``_134655_`` the layout now contains 2,821 buffers and inverters
(19,895 um2, 1.0% of the 1,928,693 um2 of cells), 2,822 nets and 274 mm of
routed wire, up to 28 stages deep, which hold 15,054 ``RESET_B`` pins and 6
``D`` pins. Of the 67 nets, 65 end at ``RESET_B`` pins, and the other two
(``net150`` and ``net2269``) feed further stages of the tree. Their drivers are
48 ``buf_1``, 18 ``inv_1`` and one ``buf_2``, none of them dont_touch. The nets
hold 4 to 8 loads on 257 to 851 um of wire (456 um median), of which 44% is on
Metal3, 28% on Metal5, 15% on Metal4, 12% on Metal2 and under 1% on TopMetal1.
Each of the 67 drivers stands in the placement stage's DEF with the same cell,
and no later stage made or resized them.

The repairs left the tree because the flow's timer and OpenROAD read the
transition of a constant net differently. Both find the tree held at a
constant and disable its arcs for timing. OpenROAD, which sign-off and the
records' sessions use, still computes each driver's output transition from the
cell's tables, and the far end of ``net2352`` gets 1.398 ns. The flow's timer
gives a driver held at a constant no transition, so its loads see only the
wire's own ramp, at most 0.168 ns anywhere in the tree. Run in both timers on
the same layout, views, parasitics and constraints, the same session finds 549
pins above 0.6 ns in OpenROAD and none in the flow's timer. The repairs at
placement, clock tree, routing and ECO therefore had nothing to repair on these
nets. Two checks by hand in the flow's timer, with each stage's own settings,
agree: on the placement stage's database with estimated wires and on the
routing stage's database with its own extraction (the ECO stage's input), the
transition at ``rebuffer2352/X`` reads 0.000 ns, and the latter has no pin
above 0.6 ns. Neither a dont_touch, nor the extraction, nor the ECO stage plays
a part. The placement stage's tie repair did give each of the 1,472 tied SRAM
macro pins a tie cell of its own (303 high and 1,169 low), but it left the
registers' tree in place.

The tree never switches after power-up. Its transitions enter no timing path,
and sign-off's slew check, which holds each pin to its library's limit
(2.507 ns on the cells), passes. Two costs remain. A ``buf_1`` or ``inv_1``
holds up to 851 um of wire at asynchronous clear pins, where a coupling glitch
on the held net would clear registers, and sign-off runs no noise analysis.
The tree also spends 2,821 cells and 274 mm of routing on a constant. The
tie-low cell ``_134654_`` heads a smaller tree of 78 cells, 47 stages deep, to
106 ``D`` pins, and none of its nets exceeds 0.291 ns.

On switching nets the flow's limit holds. Outside the tie trees the worst
transition at slow is 0.567 ns, on a scan net, and no clock net exceeds 0.3 ns.

Fix
---

The next rebuild should tie the reset-less registers locally instead of
through a tree. After global placement, the placement stage should remove the
buffers and inverters under each tie cell and give each group of at most 8
neighbouring pins a tie cell of the pins' value, placed among them, as the
spare clusters' inputs are tied (``spare_tie_fanout``). The new tie nets should
be dont_touch, so that later repairs leave them alone. At 7.26 um2 a tie cell,
the 1,882 cells for 15,054 pins take about 13,700 um2, less than the tree's
19,895 um2. The stage should then stop when a tie cell's net still reaches a
buffer or inverter, which is the ``buffers`` column of ``tie_trees.tsv``
(2,821 today). The records' slew census should count nets held at a constant
apart from switching nets, as this script does, because the flow's limit binds
switching nets alone. Putting these registers on the functional reset would
also remove the tree, but it changes the RTL and adds 15,054 pins to the timed
reset network, so it is not proposed.

Nets by class
-------------

Each net above 0.3 ns at slow takes the first class that fits it, in the order
of the table. The worst transition is over the class's pins above 0.3 ns.

=========  ====================================================  ===========  ===========  =========
Class      Nets                                                  Above 0.6    Above 0.3    Worst, ns
=========  ====================================================  ===========  ===========  =========
tie        held constant by a tie cell through buffers           67           972          1.398
scan       from ``scan_en`` or ``test_mode``, or to a scan pin   0            655          0.567
clock      clock networks                                        0            0            under 0.3
reset      from a reset port, or to ``RESET_B`` or ``SET_B``     0            11           0.340
sram       with an SRAM macro pin                                0            1            0.309
spare      with a spare cell                                     0            0            under 0.3
port       from or to a port                                     0            53           0.435
data       every other net                                       0            1,929        0.561
=========  ====================================================  ===========  ===========  =========

In each timer and corner:

==========================  ==============  =============  ==============  ===================
Figure                      OpenROAD, slow  OpenROAD, typ  OpenROAD, fast  Flow's timer, slow
==========================  ==============  =============  ==============  ===================
Pins above 0.6 ns           549             74             0               0
Nets above 0.6 ns           67              9              0               0
Nets above 1.0 ns           9               0              0               0
Worst in the tie-high tree  1.398 ns        0.847 ns       0.516 ns        0.168 ns
Worst outside the trees     0.567 ns        0.347 ns       under 0.3 ns    0.565 ns
==========================  ==============  =============  ==============  ===================

Report lines
------------

The three worst nets, from ``nets.tsv`` of the slow session in OpenROAD, with
slew, driver, loads, wire and stage below the tie::

  net2352  1.3979  rebuffer2352/X sg13g2_buf_1  RESET_B 8           834.7 um  Metal5 511.9, Metal4 48.7, Metal3 239.1, Metal2 34.9  stage 18
  net2519  1.3255  rebuffer2519/Y sg13g2_inv_1  RESET_B 7           729.8 um  Metal5 406.2, Metal4 54.2, Metal3 227.3, Metal2 42.1  stage 11
  net3008  1.1839  rebuffer3008/X sg13g2_buf_1  A 1, RESET_B 6      651.6 um  Metal5 241.9, Metal4 96.3, Metal3 286.9, Metal2 26.5  stage 18

The eight loads of ``net2352`` are ``term`` registers of gradient direction 7.
The trees under the two synthesized tie cells (``tie_trees.tsv``, slow, in
OpenROAD and in the flow's timer)::

  tie       cell          buffers  area um2  nets  wire um   over  worst ns  stages  fanout  ends
  _134655_  sg13g2_tiehi  2821     19894.9   2822  274171.0  67    1.3979    28      8       RESET_B 15054, D 6
  _134654_  sg13g2_tielo  78       631.4     79    6807.2    0     0.2909    47      8       D 106
  flow's timer:
  _134655_  sg13g2_tiehi  2821     19894.9   2822  274171.0  0     0.1676    28      8       RESET_B 15054, D 6

Sign-off's own slew check at slow (``timing/func/slow_1p08V_125C/max_slew.rpt``
of the release run), whose worst pin is an SRAM address::

  u_map_buffer.u_map_low.u_macro/A_ADDR[8]    0.595200    0.309334    0.285866 (MET)

Running
-------

The figures come from the release run's own layout and sign-off run, from the
project's root::

  make transition-nets SIGNOFF_RUN_DIR=/var/cache/aloe_dms/rel13_build/signoff/aloe_dms \
    RECORDS_DEF=/var/cache/aloe_dms/rel13_build/layout/aloe_dms_final.def \
    TRANSITION_PLACED_DEF=/var/cache/aloe_dms/rel13_build/layout/placed.def \
    RECORDS_DIR=build/nets_work/records

It runs ``scripts/transition_nets.tcl`` in functional mode in OpenROAD at the
slow, typical and fast corners and in the flow's timer at slow, all on the
kit's views as sign-off reads them, sign-off's SPEF of the corner and the
mode's constraints, and took 2 minutes at 4 threads. Each session writes
``census.tsv``, ``class_worst.tsv``, ``nets.tsv``, ``tie_trees.tsv`` and
``summary.tsv`` to ``transitions/<timer>_<corner>`` under the records folder.
The limit is read from the flow settings. Sign-off's SPEF files carry no digest,
and the script stops unless the sign-off run's ``report.json`` names the layout
that the session reads. Given the 151.2 MHz grade's report beside the 126 MHz
grade's SPEF files, it stopped with::

  the sign-off run in build/nets_work/bad_run is of layout 3c496e2c5c07, not of build/layout/aloe_dms_final.def

The same target on the 151.2 MHz grade's release layout and sign-off run gives
59 nets above 0.6 ns at slow, all in its own tie-high tree of 2,869 buffers and
inverters, and the same fix applies there.

Not checked
-----------

No noise analysis was run, so whether a neighbour can glitch a held
``RESET_B`` net is open. Shift mode was not timed. The fix was not tried, and
its area is arithmetic on the tie cell's size. The flow's timer was checked by
hand on the placement and routing stages' databases only, not on the clock
tree stage's. Which step of placement built the tree, the timing-driven global
placement or the repair after it, was not isolated.
