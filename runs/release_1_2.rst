Release 1.2 sign-off
====================

A clean checkout of commit ``9cb7a30`` ran ``make signoff``: synthesis, the
layout from floorplan to GDS with the spare cells and the ECO stage, the list
of critical wires, the own fill and the kit's fill, the views and their check,
the equivalence of the final netlist with the RTL, the whole sign-off run with
the kit's density rules, and the project's own checks. It took 78 minutes, and
every step ended as it should::

  == views
  Metal2: wrote 116665 pieces, 786796 um2
  Metal3: wrote 88685 pieces, 694922 um2
  Metal4: wrote 64881 pieces, 811824 um2
  TopMetal1: wrote 10550 pieces, 969090 um2
  check-views: PASSED
  == eqcheck
  (the proof ended equivalent, exit 0)
  == signoff-all
  PASS  gatesim      24 of 24 items passed, 416 s
  PASS  lvs          11 of 11 items passed, 910 s
  OPEN  drc          3 of 4 items passed, 2523 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: 0% of 25%: ...]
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
  == check-fill-cases
  tests/cases/fill_shapes_near_critical.py: fill: TopMetal1: pieces closer than 8.2 um to critical wires
  == scan-sim
  SCAN PASS
  == xcheck
  XCHECK PASS
  all steps passed

Sign-off is open, not passed. The drc check ran the kit's main and extra rules
and its density deck on the filled GDS and held the GDS to the database. Every
rule passed but TM2.c, the global TopMetal2 minimum, the one row of
``signoff/pending``: the block draws no TopMetal2, which belongs to the chip's
grid and fill. The density deck gave these global figures::

  Metal1     Density % = 36.46%  [Min = 35.00%,  Max = 60.00%]
  Metal2     Density % = 37.50%  [Min = 35.00%,  Max = 60.00%]
  Metal3     Density % = 39.03%  [Min = 35.00%,  Max = 60.00%]
  Metal4     Density % = 43.64%  [Min = 35.00%,  Max = 60.00%]
  Metal5     Density % = 41.59%  [Min = 35.00%,  Max = 60.00%]
  TopMetal1  Density % = 40.78%  [Min = 25.00%,  Max = 70.00%]
  TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

``make density-report`` on the run's GDS gave the windows: the worst 800 um
window of Metal1 to Metal5 is at 35.5, 31.6, 32.1, 34.0 and 30.2%, and the
best at 48.8% (the fill record has the table).

The routed database is that of release 1.1 (the final DEF is byte for byte
the same, sha256 b8c4eee3f65a), because the RTL, the flow up to the GDS and
the settings that those stages read are unchanged. The record check therefore
compared the run's figures with ``runs/signoff.csv`` of release 1.1 and found
all 18 within their bounds, and the record was not renewed: setup +0.388 ns,
hold +0.102 ns, 113.1 mW, 81,933 synthesized cells, 1.865 mm2 of placed cells
with the spares.

A fresh clone of commit ``9877ec8`` (the same build as ``9cb7a30``, with the
fill records added) ran the CI test (``bash .ci/run`` with an empty ``HOME``)
beside this run, and every step passed in 34 min 28 s. With the release run
beside it the machine was loaded to about 13 threads of 15. CI builds the
views from the unfilled GDS and leaves the fill and the kit's decks to
``make signoff``. On commit ``aea9d13``, which adds the release records, a
fresh clone passed the CI test in 28 min 31 s with nothing else running.

Not checked: the insides of the SRAM macros (black boxes to DRC and LVS),
gate-level simulation with delays, the fill in the extracted parasitics (its
effect is measured in the fill record, with the fill grounded), and the
views' use at a chip.
