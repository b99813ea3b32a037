Release 1.1 sign-off
====================

A clean checkout of commit ``4abf03d`` ran ``make signoff``: synthesis, the
layout from floorplan to GDS with the spare cells and the ECO stage, the fill,
the views and their check, the equivalence of the final netlist with the RTL,
the whole sign-off run with the kit's density rules and the project's own
checks. It took 70 minutes, and every step ended as it should::

  == views
  check-views: PASSED
  == eqcheck
  (the proof ended equivalent, exit 0)
  == signoff-all
  PASS  gatesim      24 of 24 items passed, 464 s
  PASS  lvs          11 of 11 items passed, 970 s
  OPEN  drc          3 of 11 items passed, 2441 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF OPEN aloe_dms (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, levels, faults
  == check-floorplan
  PASS spares: 112 clusters, 112 spare flops;
  PASSED: 0 checks failed
  == check-macros
  build/layout/aloe_dms.gds: 0 instances of RM_IHPSG13_1P_512x64_c2_bm_bist
  == check-tm2
  PASS TM2.bR, no TopMetal2
  == scan-sim
  SCAN PASS
  == xcheck
  XCHECK PASS
  all steps passed

Sign-off is open, not passed. The drc check ran the kit's 862 rules with the
density rules on the filled GDS, and held the GDS to the database (no shape
missing, no cell differing). Every rule passed but the eight density rules
that ``signoff/pending`` lists, which failed as listed: the global minima of
Metal2, Metal3 and Metal4, their 800 um windows (10, 10 and 2 windows), and
the global minima of TopMetal1 and TopMetal2. Their figures and causes are in
the fill record.

The record check compared the run's figures with the record run on the same
layout (``signoff run --record`` on ``4abf03d``, ``runs/signoff.csv``) and
found all 18 within their bounds: setup +0.388 ns, hold +0.102 ns, 113.1 mW,
81,933 synthesized cells, 1.865 mm2 of placed cells with the spares. Against
release 1.0 the record moved because the spare cells changed the placement
and every stage after it:

=====================  ============  ============
Figure                 Release 1.0   Release 1.1
=====================  ============  ============
Setup, slow            +0.653 ns     +0.388 ns
Hold, fast             +0.107 ns     +0.102 ns
Cell area              1.849 mm2     1.865 mm2
Wire length            6.152 m       6.005 m
Power, typical         113.1 mW      113.1 mW
Static IR drop         0.047%        0.057%
=====================  ============  ============

A fresh clone of the same commit ran the CI test (``bash .ci/run`` with an
empty ``HOME``) beside this run, in 27 min 49 s, and every step passed. CI
builds the views from the unfilled GDS and leaves the fill and the kit's decks
to ``make signoff``.

Not checked: the insides of the SRAM macros (black boxes to DRC and LVS),
gate-level simulation with delays, the fill in the extracted parasitics (its
effect was measured once in the fill record), and the views' use at a chip.
