Release 1.5 sign-off
====================

Release 1.5 lays both grades out anew from the RTL of revision 2 with the
register file's reset views registered (``runs/reset_views.rst``). Its
sign-off ran in the working checkout, with ``build/`` linked to a scratch
folder, in these steps:

- Synthesis of both grades ran from the RTL of commit ``6279580``, which later
  commits leave unchanged. ``make signoff-layouts`` at commit ``ab0fdc5``, with
  every layout folder removed first, built both grades side by side from the
  synthesized netlists: floorplan to fill, views and equivalence. It took
  17 min on 15 cores. The final DEFs have sha256 ``033391c3eff2`` (126 MHz) and
  ``fbbae1f31a93`` (151.2 MHz).
- ``make GRADE=aloe_dms signoff-all SIGNOFF_RUN_OPTIONS=--record`` ran at
  commit ``ba04c41`` (38 min), and the same for ``aloe_dms_151mhz`` at commit
  ``4bc6d93`` (about 40 min), one after the other with nothing heavy beside them.
  The commits after ``ab0fdc5`` change documents, records, the testbench's
  README and the run list path of ``make register-checks``, and no RTL,
  testbench run, constraint or layout script.
- The project's own checks then ran on both layouts: ``check-floorplan-grades``,
  ``check-macros-grades``, ``check-tm2-grades``, ``check-fill-cases``,
  ``scan-sim-grades`` and ``xcheck-grades``, the steps of ``make signoff``
  after the sign-off runs. All passed.

This is not a single ``make signoff`` from a clean clone. CI, run on a fresh
clone of commit ``9484980`` with an empty ``HOME`` (``.ci/run``, 22 min 2 s),
rebuilt both grades from the RTL and gave final DEFs byte for byte those
above, so the release layouts come from committed files alone. CI stops at
the unfilled GDS and runs sign-off's lock, design, bench, coverage, mutant and
layout checks, which passed.

Results
-------

Both runs ended ``SIGNOFF OPEN`` with 27 checks passed::

  == signoff-all aloe_dms
  OPEN  drc          3 of 4 items passed, 2214 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: ...]
  OPEN  goals        8 of 9 items passed, 0 s
          fail power_mw: 110.17 (at most 99.3) [open: ...]
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN aloe_dms (not signed off): 27 passed; open: drc, goals; not applicable: frozen, rebuilt, levels, faults, record
  == signoff-all aloe_dms_151mhz
  OPEN  drc          3 of 4 items passed, 2385 s
  OPEN  goals        8 of 9 items passed, 0 s
          fail power_mw: 135.05 (at most 118.6) [open: ...]
  SIGNOFF OPEN aloe_dms_151mhz (not signed off): 27 passed; open: drc, goals; not applicable: frozen, rebuilt, levels, faults, record

The drc check failed only on TM2.c, the global TopMetal2 minimum, since the
block draws no TopMetal2, which belongs to the chip's grid and fill. Every
other rule of the main, extra and density decks was clean, and LVS passed.
The goals failed only on the locked power goals of a later release, each
10% below release 1.4's figure. Both stand in ``signoff/pending``. With
``--record`` the runs wrote their figures into ``runs/signoff.csv`` and
compared none, so the record check stands for the next run.

================================  ==============  ==============
Figure                            126 MHz         151.2 MHz
================================  ==============  ==============
Setup at slow, func               +0.892 ns       +0.181 ns
Hold at fast, func                +0.089 ns       +0.113 ns
Setup at slow, shift              +6.438 ns       +5.185 ns
Port skew at slow (limit 0.5)     0.068 ns        0.102 ns
Power, typical, workload          110.2 mW        135.1 mW
Static IR drop                    0.052%          0.072%
Utilization after the flow        81.3%           82.7%
Synthesized cells                 83,097          85,376
Mutants, all / control            96.7% / 100%    96.7% / 100%
Lines, branches covered           99.8%, 99.8%    99.8%, 99.8%
================================  ==============  ==============

Against release 1.4, whose two base levels had release 1.3's layouts, setup at
slow moved from +0.596 to +0.892 ns at 126 MHz and from +0.397 to +0.181 ns at
151.2 MHz, hold from +0.106 to +0.089 ns and from +0.105 to +0.113 ns, and
power from 110.3 to 110.2 mW and from 131.8 to 135.1 mW.

Not checked
-----------

The release layouts were not rebuilt in a second checkout for sign-off, and
the sign-off runs were not repeated without ``--record``. The fill's effect
on timing, the resistance corners and the power comparison of the two grades
were not measured on these layouts.
