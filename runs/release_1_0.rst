Release 1.0 sign-off
====================

A clean checkout of commit ``7715531`` ran ``make signoff``: synthesis, the
layout from floorplan to GDS with the ECO stage, the views and their check,
the equivalence of the final netlist with the RTL, the whole sign-off run and
the project's own checks. It took 59 minutes and every step passed::

  == views
  check-views: PASSED
  == eqcheck
  (the proof ended equivalent, exit 0)
  == signoff-all
  PASS  gatesim      24 of 24 items passed, 488 s
  PASS  mutants      2 of 2 items passed, 595 s
  PASS  ir           2 of 2 items passed, 850 s
  PASS  lvs          11 of 11 items passed, 909 s
  PASS  drc          3 of 3 items passed, 2328 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS aloe_dms: 30 passed; not applicable: frozen, rebuilt, levels, faults
  == check-floorplan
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

The record check compared the run's figures with those of the record run on
``b07f1b4`` (``runs/signoff.csv``) and found them equal: setup +0.653 ns,
hold +0.107 ns, 113.1 mW, 81,933 cells, 1.849 mm2 of placed cells. The scan
shift passed through all nine chains (1,951 flops in each of chains 0 to 6,
1,952 in chain 7 and 311 in chain 8).

A fresh clone of the same commit ran the CI test (``bash .ci/run`` with an
empty ``HOME`` and a bare ``PATH``) beside this run, in 36 minutes, and every
step passed.

Not checked: density rules, the insides of the SRAM macros (black boxes to
DRC and LVS), gate-level simulation with delays, and the views' use at a
chip.
