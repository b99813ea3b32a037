Whole sign-off run after the RTL fixes
======================================

The RTL fixes of the testbench's first pass (commits ``f656f31`` to
``dc0c111``) were taken through the whole flow again (``make synth views``),
and sign-off ran whole on the routed layout twice. The first run, at commit
``1a38ff2``'s configuration, failed only on pending rows that had gone stale
(coverage, gate-level simulation and the record) and held the mutation bar
open at 23 of 30. The testbench then caught five more mutants (``d94364f``),
the pending list was emptied, and sign-off's goals began to hold the frozen
latency and outline (``1af59cb``). The second run on the same layout passed::

  PASS  slack        36 of 36 items passed, 205 s
  PASS  gatesim      24 of 24 items passed, 543 s
  PASS  mutants      2 of 2 items passed, 790 s
  PASS  drc          3 of 3 items passed, 1572 s
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF PASS aloe_dms: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A fresh clone of ``1af59cb`` then ran the CI test (``bash .ci/run``, empty
home folder) in about 20 minutes, with every step passing, and its layout gave
the same slack to the picosecond, so the flow rebuilds exactly. Last,
``make signoff`` on a clean checkout of ``d05d2c6`` rebuilt the block from RTL
to GDS, ran sign-off whole and the project's own checks, and passed::

  SIGNOFF PASS aloe_dms: 30 passed; not applicable: frozen, rebuilt, levels, faults
  9 of 9 chains passed, 12644 flops in chains, 3212 cycles at 50 ns
  XCHECK PASS
  all steps passed

=============================================  ===============  ===============
Item                                           First GDS        This run
=============================================  ===============  ===============
Commit of the layout                           ``66f2458``      ``1af59cb``
Cells after synthesis                          44,757           45,124
Setup worst slack, func, slow                  +0.945 ns        +0.558 ns
Hold worst slack, fast                         +0.102 ns        +0.033 ns
Setup worst slack, shift, slow                 +5.696 ns        +5.068 ns
Clock skew, clock slew                         0.222 ns, 61 ps  0.195 ns, 57 ps
Power, typical corner                          75.9 mW          70.2 mW
Static IR drop, worst rail                     0.05%            0.05%
Testbench runs passing                         9 of 12          12 of 12
Mutants caught, all and control                not run          93.3%, 95%
Sign-off verdict                               FAIL             PASS
=============================================  ===============  ===============

The setup slack fell by 0.39 ns because the input unit's credit count for
``raw_ready`` grew by a few gates, and the worst path is now in the output
stage's ``rgb_ready`` load. Density was not checked, and the SRAM macros are
black boxes to DRC and LVS.
