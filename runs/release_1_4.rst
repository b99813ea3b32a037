Release 1.4 sign-off
====================

Release 1.4 is commit ``efd41b4``. Its ``make signoff`` ran in a checkout of
that commit (``/work/rel14``, with ``build/`` linked to a scratch folder), in
these steps:

- The checkout was cloned fresh at commit ``9c2a2a6`` and
  ``make signoff-layouts`` built all four levels there from nothing: both
  grades' synthesis, layout, fill, views and equivalence, then each grade's
  revision 2, its fill, views and equivalence. It took 33 min 14 s on 15
  cores. The release final DEFs came out as release 1.3's (sha256
  ``484e48f60860`` and ``3c496e2c5c07``), and the revision 2 DEFs equal those
  of the working build (``edd1a595cd14`` and ``8035f1e911bc``).
- The checkout was then moved to ``efd41b4``, which adds the testbench patch of
  revision 2, the interface text and the records of ``runs/signoff.csv``, and
  changes no RTL, constraint or layout script. ``make signoff`` there found the
  layouts up to date by their content stamps, made the patched copy anew and
  ran the whole sign-off of each level in turn, then every level's own checks.

The first pass of ``make signoff`` took 2 h 50 min. Three of the four
sign-off runs and every own check of every level ended as they should::

  == signoff-all aloe_dms 23:06:25
  make[3]: *** [Makefile:262: signoff-all] Killed
  == signoff-all aloe_dms_151mhz 23:21:51
  OPEN  drc          3 of 4 items passed, 3075 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: ...]
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF OPEN aloe_dms_151mhz (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, levels, faults
  == eco-signoff-all aloe_dms 00:13:23
  PASS  frozen       11 of 11 items passed, 519 s
  OPEN  drc          3 of 4 items passed, 2713 s
  PASS  goals        13 of 13 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF OPEN aloe_dms_eco1 (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, faults
  == eco-signoff-all aloe_dms_151mhz 00:58:51
  PASS  frozen       12 of 12 items passed, 554 s
  OPEN  drc          3 of 4 items passed, 2907 s
  PASS  goals        13 of 13 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF OPEN aloe_dms_151mhz_eco1 (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, faults
  == check-floorplan-grades 01:47:32
  PASSED: lef build/aloe_dms_151mhz/layout/views/aloe_dms.lef equals build/layout/views/aloe_dms.lef: size 1895.04 BY 2094.12, 374 pins, obstructions on 6 layers
  == eco-checks-grades 01:48:50
  PASSED: 0 checks failed            (each level's floorplan check, 11 spares used)
  SCAN PASS, XCHECK PASS, PASS TM2.bR, no TopMetal2   (each level)
  == eco-cases-grades 01:49:44
  eco-equivalence-case: the list without the ID change was caught     (each grade)
  tests/cases/eco_fill_moved_piece.py: FAIL 67/22: 2 differences, first at (4.510, 4.760) um
  tests/cases/floorplan_eco_unlisted_spare.tcl: FAIL spares: ... {spare_channel_east_0_1_nand2_1_0/A is not tied}
  eco-timing-case: tie_nets caught, no path through the eco nets
  eco-spares-case: caught, ... no instance spare_grid_r10_c00_inv_1_0_missing
  failed: signoff-grades

The 126 MHz grade's sign-off run was killed by the kernel's out-of-memory
killer at 23:21, after 24 of its checks had passed, because a local CI run of
the same commit had been started beside it. The CI run was stopped, and the
126 MHz grade's whole sign-off was run again alone in the same checkout
(``make GRADE=aloe_dms signoff-all``)::

  == signoff-all aloe_dms 01:50:08 (42 min 28 s)
  OPEN  drc          3 of 4 items passed, 2534 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: ...]
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF OPEN aloe_dms (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, levels, faults

So each of the four levels ends ``SIGNOFF OPEN`` with TM2.c as its only
failing item, every record check passes against ``runs/signoff.csv``, and
every own check of every level passed. What was not done is a single
uninterrupted ``make signoff`` from a fresh clone of ``efd41b4``: the layouts
were built from ``9c2a2a6``, and the 126 MHz grade's run was repeated.

Figures of the four levels
--------------------------

==========================  ==============  ==============  ==============  ==============
Figure                      126 MHz         151.2 MHz       rev. 2, 126     rev. 2, 151.2
==========================  ==============  ==============  ==============  ==============
Setup at slow               +0.596 ns       +0.397 ns       +0.596 ns       +0.397 ns
Hold at fast                +0.106 ns       +0.105 ns       +0.106 ns       +0.105 ns
Power, typical, workload    110.3 mW        131.8 mW        110.3 mW        131.8 mW
Static IR drop              0.048%          0.058%          0.048%          0.058%
Port skew                   0.487 ns        0.403 ns        0.487 ns        0.403 ns
Synthesized cells           83,212          85,477          82,724          85,416
Mutants, all and control    93.3%, 95%      93.3%, 95%      96.7%, 95%      96.7%, 95%
Cells added, moved          -               -               0, 0            0, 0
Nets rerouted               -               -               28              27
==========================  ==============  ==============  ==============  ==============

Revision 2's mutation runs draw from the patched RTL and run the patched
testbench, whose STATUS checks kill the settings_pending survivor of the
release's draw; two survivors remain there, both killed by the register
file's bound assertions as before.
