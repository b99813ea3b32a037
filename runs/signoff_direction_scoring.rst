Sign-off of the direction-scoring layout
========================================

After the second RTL freeze (RTL of ``d91bfbf``, die 1,895.04 x 2,094.12 um)
and the ECO stage (``b07f1b4``), a fresh clone of commit ``b07f1b4`` was
rebuilt from the RTL (``make synth views``) and sign-off ran whole on it with
``--record``, so that the record check of later runs compares with these
figures::

  PASS  electrical   19 of 19 items passed, 258 s
  PASS  slack        36 of 36 items passed, 267 s
  PASS  gatesim      24 of 24 items passed, 454 s
  PASS  mutants      2 of 2 items passed, 579 s
  PASS  ir           2 of 2 items passed, 790 s
  PASS  lvs          11 of 11 items passed, 872 s
  PASS  drc          3 of 3 items passed, 2269 s
  PASS  goals        7 of 7 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS aloe_dms: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

An earlier partial run on the layout before the ECO stage (commit ``7a6ddad``)
had failed electrical on one macro output (the record of the ECO stage) and
passed the rest that it ran, DRC and LVS included.

==================================  =====================  =====================
Figure                              Design of ``d05d2c6``  Design of ``b07f1b4``
==================================  =====================  =====================
Synthesized cells                   45,124                 81,933
Die                                 1,473.60 x 2,094.12    1,895.04 x 2,094.12
Setup, func slow                    +0.558 ns              +0.653 ns
Setup, shift slow                   +5.068 ns              +6.665 ns
Hold, fast                          +0.033 ns              +0.107 ns
Clock skew, slew                    0.195 ns, 57 ps        0.230 ns, 70 ps
Power, workload activity            70.2 mW                113.1 mW
Static IR drop                      0.05%                  0.047% (0.56 mV)
DRC, LVS                            0, pass                0, pass
Line and branch coverage            99.8%, 99.5%           99.8%, 99.8%
Mutants, all and control            93.3%, 95%             93.3%, 95%
==================================  =====================  =====================

The workload of the earlier design was a 128-pixel raster; the power figure
of this run comes from the 1,920-pixel line, so the two are not alike.
Density rules are not run by the DRC check, and the SRAM macros are black
boxes to DRC and LVS. The project's own checks (floorplan, withdrawn macro,
TopMetal2, scan shift, X check, equivalence with the RTL) were not part of
this run; they run in ``make signoff`` and in CI.
