Release 1.5 sign-off
====================

Release 1.5 is commit ``9815f23``. It lays both grades out anew from the RTL
of revision 2 with the register file's reset views registered
(``runs/reset_views.rst``).

Release run
-----------

``make signoff`` ran on a fresh clone of ``9815f23`` (``/work/rel15``, with
``build/`` linked to an empty scratch folder) and took 1 h 34 min 35 s on 15
cores: both grades' synthesis, layout, fill, views and equivalence side by
side (16 min), each grade's whole sign-off run in turn (37 and 40 min), then
the own checks of both grades. It ended ``signoff steps passed``::

  == signoff-all aloe_dms 19:45:25
  OPEN  drc          3 of 4 items passed, 2220 s
  OPEN  goals        8 of 9 items passed, 0 s
          fail power_mw: 110.17 (at most 99.3) [open: ...]
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF OPEN aloe_dms (not signed off): 28 passed; open: drc, goals; not applicable: frozen, rebuilt, levels, faults
  == signoff-all aloe_dms_151mhz 20:22:34
  OPEN  drc          3 of 4 items passed, 2389 s
  OPEN  goals        8 of 9 items passed, 0 s
          fail power_mw: 135.05 (at most 118.6) [open: ...]
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF OPEN aloe_dms_151mhz (not signed off): 28 passed; open: drc, goals; not applicable: frozen, rebuilt, levels, faults

The own checks passed on both grades: the floorplan check with the 151.2 MHz
abstract against the 126 MHz one, the views check, the macro and TopMetal2
checks, the fill's bad cases, scan shift (9 of 9 chains) and the X check. The
final DEFs have sha256 ``033391c3eff2`` (126 MHz) and ``fbbae1f31a93``
(151.2 MHz), byte for byte those of the candidate runs below and of CI on a
fresh clone of ``9484980``, which passed ``.ci/run`` with an empty ``HOME`` in
22 min 2 s.

Candidate runs
--------------

The figures of ``runs/signoff.csv`` were recorded before, in the working
checkout:

- Synthesis of both grades ran from the RTL of commit ``6279580``, which later
  commits leave unchanged. ``make signoff-layouts`` at commit ``ab0fdc5``, with
  every layout folder removed first, built both grades side by side from the
  synthesized netlists in 17 min.
- ``make GRADE=aloe_dms signoff-all SIGNOFF_RUN_OPTIONS=--record`` ran at
  commit ``ba04c41`` (38 min), and the same for ``aloe_dms_151mhz`` at commit
  ``4bc6d93`` (about 40 min), one after the other with nothing heavy beside
  them. Both gave ``SIGNOFF OPEN`` with 27 checks passed and the record
  written, not compared. The commits after ``ab0fdc5`` change documents,
  records, the testbench's README and the run list path of
  ``make register-checks``, and no RTL, testbench run, constraint or layout
  script.
- The own checks then ran on both layouts and passed.

Results
-------

The drc check failed only on TM2.c, the global TopMetal2 minimum, since the
block draws no TopMetal2, which belongs to the chip's grid and fill. Every
other rule of the main, extra and density decks was clean, and LVS passed.
The goals failed only on the locked power goals of a later release, each
10% below release 1.4's figure. Both stand in ``signoff/pending``. The figures
of the candidate runs:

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

The fill's effect on timing, the resistance corners and the power comparison
of the two grades were not measured on these layouts.
