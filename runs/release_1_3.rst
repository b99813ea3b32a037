Release 1.3 sign-off
====================

A clean checkout of commit ``9503d3d`` ran ``make signoff``. It built both
grades side by side, each with its own log: synthesis, the layout from
floorplan to GDS with the spare cells and the ECO stage, the list of critical
wires, the own fill and the kit's fill, the views and their check, and the
equivalence of the final netlist with the RTL. It then ran the whole sign-off
of each grade in turn, with the kit's density rules, and the project's own
checks of both grades. It took 2 h 11 min (131 min 29 s on 15 cores), and every step ended as it should::

  ==== aloe_dms
  == views 10:03:16
  Metal2: wrote 111364 pieces, 735955 um2
  TopMetal1: wrote 11071 pieces, 993091 um2
  check-views: PASSED
  == eqcheck 10:23:08
  Verdict: EQUIVALENT (exit 0)
  ==== aloe_dms_151mhz
  == views 10:03:25
  Metal2: wrote 111060 pieces, 727168 um2
  TopMetal1: wrote 10608 pieces, 934770 um2
  check-views: PASSED
  == eqcheck 10:23:29
  Verdict: EQUIVALENT (exit 0)
  == signoff-all aloe_dms 10:42:50
  OPEN  drc          3 of 4 items passed, 2718 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: ...]
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF OPEN aloe_dms (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, levels, faults
  == signoff-all aloe_dms_151mhz 11:28:26
  OPEN  drc          3 of 4 items passed, 2656 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: ...]
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF OPEN aloe_dms_151mhz (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, levels, faults
  == check-floorplan-grades 12:12:56
  PASSED: 0 checks failed
  PASSED: 0 checks failed
  PASSED: lef build/aloe_dms_151mhz/layout/views/aloe_dms.lef equals build/layout/views/aloe_dms.lef: size 1895.04 BY 2094.12, 374 pins, obstructions on 6 layers
  == check-macros-grades
  (0 instances of RM_IHPSG13_1P_512x64_c2_bm_bist in every netlist, DEF and GDS of both grades)
  == check-tm2-grades
  PASS TM2.bR, no TopMetal2
  PASS TM2.bR, no TopMetal2
  == check-fill-cases
  tests/cases/fill_shapes_near_critical.py: fill: TopMetal1: pieces closer than 8.2 um to critical wires
  == scan-sim-grades
  SCAN PASS
  SCAN PASS
  == xcheck-grades
  XCHECK PASS
  XCHECK PASS
  all steps passed
  signoff steps passed

Sign-off is open, not passed, for both grades. In each, the drc check ran the
kit's main and extra rules and its density deck on the filled GDS and held the
GDS to the database. Every rule passed but TM2.c, the global TopMetal2
minimum, which ``signoff/pending`` lists under each level: the block draws no
TopMetal2, which belongs to the chip's grid and fill. The density deck gave
these global figures:

=========  =======  =========
Layer      126 MHz  151.2 MHz
=========  =======  =========
Activ      35.51    35.70
Metal1     36.72    36.92
Metal2     36.29    36.14
Metal3     37.60    38.03
Metal4     42.42    41.88
Metal5     40.34    39.55
TopMetal1  40.15    39.16
TopMetal2  0.00     0.00
=========  =======  =========

Before it, the candidate run of commit ``ca49318`` (``make signoff`` with
``SIGNOFF_RUN_OPTIONS=--record``) built the same layouts. Its 126 MHz grade
ended ``SIGNOFF OPEN`` on TM2.c alone and recorded its figures. Its
151.2 MHz grade passed every check but drc, goals and record before it was
stopped 48 minutes in, with the drc still running, because the release run's
first sign-off had started beside it and the machine had 7 GB of memory left.
That grade's figures were recorded by a run of its bench, size, placement,
routing, power, corners, parasitics, slack, constrained and exceptions checks
with ``--record`` on the same layout. Between the two runs the fill's
keep-away was made to follow the worst slack (``runs/density_fill.rst``),
which changed the fill and nothing before it.

The run's final DEF files are byte for byte those of the candidate run of
commit ``ca49318`` (sha256 484e48f60860 at 126 MHz and 3c496e2c5c07 at
151.2 MHz), whose figures ``runs/signoff.csv`` records, and the record check
found every figure within its bounds in both grades.

=============================  ==============  ==============
Figure                         126 MHz         151.2 MHz
=============================  ==============  ==============
Setup at slow, func            +0.596 ns       +0.397 ns
Hold at fast, func             +0.106 ns       +0.105 ns
Setup at slow, shift           +6.480 ns       +5.199 ns
Power, typical, workload       112.6 mW        160.0 mW
Static IR drop                 0.048%          0.066%
Port skew at slow (limit 0.5)  0.487 ns        0.403 ns
Synthesized cells              83,212          85,477
Placed cell area               1.929 mm2       1.960 mm2
=============================  ==============  ==============

A fresh clone of commit ``d3f148e`` (the same build, with the 151.2 MHz
grade's records) ran the CI test (``bash .ci/run`` with an empty ``HOME``)
with both grades in full, starting ten minutes before this run ended, and
every step passed in 37 min 55 s: the grade-free checks in 7 minutes, then
both grades side by side, in which the two equivalence proofs took 18
minutes. CI therefore takes the 126 MHz grade only to its abstract now, and
``make signoff`` covers it in full.
With that split a fresh clone of commit ``414a812`` passed the CI test in
32 min 29 s with nothing else running, the 151.2 MHz grade's equivalence
proof taking 14 minutes of it.

A later CI run on commit ``5c6a897`` failed: the 151.2 MHz grade's
equivalence proof, one job from the RTL to the routed netlist, ran out of its
30-minute budget and ended with no answer (exit 2)::

  Verdict: INCONCLUSIVE (exit 2): budget-exhausted 79 compare points are not decided

The proof now runs in two steps, the RTL against the synthesized netlist and
that against the last netlist with registers paired by name, which together
took 21 to 28 seconds a grade (``tools/README.rst``). CI takes both grades in
full again, and a fresh clone of commit ``950c12b`` passed it in 19 min 46 s
with nothing else running, as did one of ``3ffec48``, after the release, in
20 min 14 s.

Second run, on commit ``29c6785``
---------------------------------

Because the equivalence step of ``make signoff`` changed, a clean checkout of
commit ``29c6785`` ran ``make signoff`` again. It passed every step in
1 h 33 min (5,595 s), 38 minutes less than the first run. The proofs took
under a minute in place of about 18, and the drc checks took 2,295 and
2,174 s in place of 2,718 and 2,656. Both grades ended as before::

  == eqcheck 15:06:34
  Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...
  Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ...
  == signoff-all aloe_dms 15:07:06
  OPEN  drc          3 of 4 items passed, 2295 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF OPEN aloe_dms (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, levels, faults
  == signoff-all aloe_dms_151mhz 15:45:32
  OPEN  drc          3 of 4 items passed, 2174 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF OPEN aloe_dms_151mhz (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, levels, faults
  signoff steps passed

In each grade drc failed on TM2.c alone, and every own check passed, as in
the first run. The final DEF files are byte for byte those of the first run
(sha256 484e48f60860 and 3c496e2c5c07), so the figures above stand for this
commit too. Release 1.3 is declared on commit ``29c6785``.

Not checked: the insides of the SRAM macros (black boxes to DRC and LVS),
gate-level simulation with delays, the fill in the extracted parasitics (its
effect is measured in the fill record, with the fill grounded), and the
views' use at a chip.
