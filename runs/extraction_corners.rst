Extraction corners
==================

The flow extracts the block's parasitics with OpenRCX
(``extract_parasitics -ext_model_file``) with one rule file, the platform
variable ``rcx_rules`` of ``flow/settings.tcl``. The platform step copies that
file from the stock OpenROAD flow platform for SG13G2 into
``build/platform/rcx_patterns.rules``. It is byte for byte the pattern rule
file that the kit ships for LibreLane,
``$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``
(sha256 ffda02d57a6e), and sign-off's own extraction reads that kit copy. The
routing, ECO and views stages and the records' extraction all use it.

Sign-off's corners
------------------

Sign-off times the slow corner with maximum RC and the fast corner with
minimum RC. Its timing help (corners, parasitics) says that for this kit both
come from the flow's own rules, about 11% from nominal.

The sign-off configuration of the block sets no corner of its own, so these
are sign-off's defaults for the kit. The run in ``build/signoff/aloe_dms``
(the release 1.1 layout, DEF sha256 b8c4eee3f65a) states the factors in its
corners check::

  IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
  wire capacitance is 1084 pF at slow and 851.6 pF at fast

Its parasitics step runs one extraction, with the cut resistances set per
layer (Cont 22.0, Via1 to Via4 20.0, TopVia1 4.0 and TopVia2 2.2 ohm a cut), and
writes three SPEF files whose bodies are identical. Only the capacitance unit
in the header differs, so every ground and coupling capacitance is scaled
alike and the resistance is nominal at every corner:

===============  =================  ==============  ==============
SPEF view        ``*C_UNIT``        ``*R_UNIT``     Scale (C, R)
===============  =================  ==============  ==============
slow_1p08V_125C  1.12 PF            1 OHM           1.12, 1.00
typ_1p20V_25C    1 PF               1 OHM           1.00, 1.00
fast_1p32V_m40C  0.88 PF            1 OHM           0.88, 1.00
===============  =================  ==============  ==============

The help's "about 11%" is the rounded description, and the applied factor is
12%. The records' extraction (``scripts/extract_corners.tcl``) writes the same
three headers.

The kit's rule files
--------------------

The kit's LibreLane set-up holds four OpenRCX model files in
``$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx``:

==========================  ====================================================
File                        Contents
==========================  ====================================================
IHP_rcx_patterns.rules      pattern rules, the flow's and sign-off's file
ihp-sg13g2.nom.magic.rules  nominal interconnect
ihp-sg13g2.min.magic.rules  minimum interconnect
ihp-sg13g2.max.magic.rules  maximum interconnect
==========================  ====================================================

The kit's LibreLane configuration
(``$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/config.tcl``) sets the pattern
rules for its nominal corners only. The lines that would set the min, nom and
max files are commented out.

All four files share one format. After a header (``LayerCount 7``,
``DIAGMODEL ON``) each metal level from 1 (Metal1) to 7 (TopMetal2) has
tables for a wire over a lower layer or the substrate (``OVER n``), under an
upper layer (``UNDER m``), between the two (``OVER n UNDER m``), diagonal to an
upper layer (``DIAGUNDER m``) and for resistance (``RESOVER``). Each table
holds one width, the layer's minimum (0.16 um on Metal1, 0.20 um on Metal2 to
Metal5, 1.64 um on TopMetal1 and 2.0 um on TopMetal2). Its rows give the
spacing to the neighbour, the coupling capacitance, the ground (fringe)
capacitance and the resistance, each per unit length, and the last row is the
wire without a neighbour. In the ``DIAGUNDER`` tables the third column is
the diagonal capacitance. The ``RESOVER`` rows give the resistance by the
spacings to the two neighbours. The three magic files have the same tables at
the same spacings. The pattern rules have the same capacitance tables, but the
``RESOVER`` tables of Metal2 and Metal4 step their spacings differently.

The two sets split the capacitance differently. The pattern rules give
Metal1 no coupling at all and Metal2 to Metal5 coupling at the minimum
spacing only, with the rest in the ground figure, and they have no diagonal
coupling below TopMetal1. Their nominal totals are a fraction of the magic
files', so the magic files are not corners of the flow's extraction and only
their ratios to their own nominal are compared here.

Comparison
----------

``make rcx-ratios`` ran on commit ``2dff34e`` in under a second. It calls::

  python3 scripts/rcx_ratios.py --kit $PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx \
    --flow build/platform/rcx_patterns.rules

The script parses all four files in full and compares them entry by entry.
It stops with exit code 1 on an unparsed line, a missing file, table or layer,
or a table whose entries differ from the kit nominal's. The flow's ``RESOVER``
tables are the only exception, where the shared spacings are compared and
counted. A wire's capacitance is a sum of such entries, so where they lie in
the span compared, the wire's own ratio lies within their range. On a malformed rule file
(``tests/cases/rcx_bad.rules``, a table cut short in its second row) it
failed as it must::

  $ python3 scripts/rcx_ratios.py --flow tests/cases/rcx_bad.rules; echo "exit $?"
  rcx_ratios: tests/cases/rcx_bad.rules:16: unparsed row '0.36 0.00005' in table 'Metal 1 OVER 0'
  exit 1

.. generated by scripts/rcx_ratios.py (make rcx-ratios): rerun the script, do not edit the lines up to the closing mark

Made by scripts/rcx_ratios.py from these rule files (sha256, first 12 digits):

- nom: ``$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/ihp-sg13g2.nom.magic.rules`` (479a65fb529a)
- max: ``$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/ihp-sg13g2.max.magic.rules`` (a0fe0c768b5c)
- min: ``$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/ihp-sg13g2.min.magic.rules`` (c4abe1065114)
- flow: ``build/platform/rcx_patterns.rules`` (ffda02d57a6e)

Entries: every OVER, UNDER and OVER-UNDER table of the layer at its one width,
from the minimum spacing up to 3 minimum pitches (width plus minimum spacing).
Diagonal: the DIAGUNDER tables over the same span from 0. Resistance: every
entry of the RESOVER tables. Total is coupling plus ground of the same entry. A
range that passes sign-off's factor (1.12 and 0.88 on capacitance, 1.00 on
resistance) is marked with an asterisk.

=========  ==========  =======  =======  ================  =======  ================
Layer      Figure      Entries  Max/nom  Max/nom range     Min/nom  Min/nom range
=========  ==========  =======  =======  ================  =======  ================
Metal1     total       56       1.113    1.111 to 1.126 *  0.889    0.877 to 0.891 *
Metal1     ground      56       1.127    1.102 to 1.158 *  0.875    0.851 to 0.897 *
Metal1     coupling    56       1.111    1.111 to 1.111    0.891    0.891 to 0.891
Metal1     diagonal    36       1.200    1.071 to 1.216 *  0.816    0.807 to 0.918 *
Metal1     resistance  55       1.227    1.227 to 1.227 *  0.773    0.773 to 0.773 *
Metal2     total       96       1.115    1.106 to 1.130 *  0.887    0.873 to 0.894 *
Metal2     ground      96       1.160    1.121 to 1.172 *  0.848    0.839 to 0.881 *
Metal2     coupling    96       1.106    1.106 to 1.106    0.894    0.894 to 0.894
Metal2     diagonal    36       1.192    1.056 to 1.212 *  0.821    0.807 to 0.933 *
Metal2     resistance  55       1.170    1.170 to 1.170 *  0.830    0.830 to 0.830 *
Metal3     total       120      1.118    1.108 to 1.132 *  0.863    0.859 to 0.868 *
Metal3     ground      120      1.168    1.126 to 1.180 *  0.843    0.834 to 0.877 *
Metal3     coupling    120      1.108    1.108 to 1.108    0.868    0.868 to 0.868 *
Metal3     diagonal    36       1.182    1.055 to 1.209 *  0.826    0.812 to 0.934 *
Metal3     resistance  55       1.170    1.170 to 1.170 *  0.830    0.830 to 0.830 *
Metal4     total       128      1.113    1.105 to 1.129 *  0.889    0.875 to 0.896 *
Metal4     ground      128      1.169    1.130 to 1.180 *  0.842    0.833 to 0.877 *
Metal4     coupling    128      1.105    1.105 to 1.105    0.896    0.896 to 0.896
Metal4     diagonal    27       1.164    1.056 to 1.197 *  0.840    0.820 to 0.936 *
Metal4     resistance  55       1.170    1.170 to 1.170 *  0.830    0.830 to 0.830 *
Metal5     total       120      1.110    1.104 to 1.125 *  0.902    0.882 to 0.936
Metal5     ground      120      1.166    1.130 to 1.181 *  0.845    0.834 to 0.877 *
Metal5     coupling    120      1.104    1.104 to 1.104    0.908    0.904 to 0.936
Metal5     diagonal    18       1.158    1.073 to 1.196 *  0.849    0.821 to 0.917 *
Metal5     resistance  55       1.170    1.170 to 1.170 *  0.830    0.830 to 0.830 *
TopMetal1  total       108      1.120    1.088 to 1.127 *  0.882    0.877 to 0.911 *
TopMetal1  ground      108      1.138    1.088 to 1.156 *  0.865    0.851 to 0.911 *
TopMetal1  coupling    108      1.101    1.087 to 1.103    0.901    0.898 to 0.901
TopMetal1  diagonal    10       1.037    1.007 to 1.111    0.954    0.884 to 0.987
TopMetal1  resistance  55       1.167    1.167 to 1.167 *  0.833    0.833 to 0.833 *
TopMetal2  total       63       1.073    1.031 to 1.204 *  0.929    0.913 to 0.955
TopMetal2  ground      63       1.119    1.055 to 1.137 *  0.882    0.868 to 0.944 *
TopMetal2  coupling    63       1.048    1.009 to 1.209 *  0.962    0.929 to 0.973
TopMetal2  resistance  55       1.364    1.364 to 1.364 *  0.636    0.636 to 0.636 *
=========  ==========  =======  =======  ================  =======  ================

=========  ==========  =======  ========  ===============  ==================
Layer      Figure      Entries  Flow/nom  Flow/nom range   At minimum spacing
=========  ==========  =======  ========  ===============  ==================
Metal1     total       56       0.514     0.285 to 0.626   0.293
Metal1     ground      56       3.938     1.285 to 20.763  16.523
Metal1     coupling    56       0.000     0.000 to 0.000   0.000
Metal1     diagonal    36       0.000     0.000 to 0.000   -
Metal1     resistance  55       0.990     0.990 to 0.990   -
Metal2     total       96       0.430     0.278 to 0.571   0.281
Metal2     ground      96       2.158     0.579 to 15.110  0.813
Metal2     coupling    96       0.000     0.000 to 0.257   0.253
Metal2     diagonal    36       0.000     0.000 to 0.000   -
Metal2     resistance  3        0.990     0.990 to 0.990   -
Metal3     total       120      0.455     0.285 to 0.622   0.294
Metal3     ground      120      2.402     0.588 to 23.631  1.249
Metal3     coupling    120      0.000     0.000 to 0.268   0.265
Metal3     diagonal    36       0.000     0.000 to 0.000   -
Metal3     resistance  55       0.990     0.990 to 0.990   -
Metal4     total       128      0.387     0.269 to 0.509   0.276
Metal4     ground      128      2.656     0.488 to 32.208  0.963
Metal4     coupling    128      0.000     0.000 to 0.265   0.252
Metal4     diagonal    27       0.000     0.000 to 0.000   -
Metal4     resistance  3        0.990     0.990 to 0.990   -
Metal5     total       120      0.379     0.271 to 0.496   0.284
Metal5     ground      120      3.378     0.442 to 40.782  1.468
Metal5     coupling    120      0.000     0.000 to 0.267   0.259
Metal5     diagonal    18       0.000     0.000 to 0.000   -
Metal5     resistance  55       0.990     0.990 to 0.990   -
TopMetal1  total       108      0.518     0.399 to 1.070   0.467
TopMetal1  ground      108      0.599     0.394 to 1.365   0.580
TopMetal1  coupling    108      0.350     0.000 to 0.543   0.419
TopMetal1  diagonal    10       1.994     0.000 to 7.316   -
TopMetal1  resistance  55       0.990     0.990 to 0.990   -
TopMetal2  total       63       0.628     0.482 to 1.090   0.680
TopMetal2  ground      63       0.680     0.354 to 1.392   1.120
TopMetal2  coupling    63       0.482     0.318 to 0.691   0.631
TopMetal2  resistance  55       0.990     0.990 to 0.990   -
=========  ==========  =======  ========  ===============  ==================

- TopMetal1 coupling: 24 of 108 entries are 0 in the kit nominal and are left
  out of every ratio; of these, 0 are not 0 in max, 0 in min and 15 in the
  flow's rules.
- TopMetal1 diagonal: 2 of 10 entries are 0 in the kit nominal and are left out
  of every ratio; of these, 0 are not 0 in max, 0 in min and 1 in the flow's
  rules.
- TopMetal2 coupling: 28 of 63 entries are 0 in the kit nominal and are left
  out of every ratio; of these, 0 are not 0 in max, 0 in min and 21 in the
  flow's rules.
- TopMetal2 has no diagonal table with entries in the kit nominal.

.. end of the generated part

Conclusion
----------

Sign-off's 1.12 and 0.88 match the kit's own spread of coupling capacitance.
The magic files scale it by one factor per layer at the maximum (1.104 to
1.111 on Metal1 to Metal5) and by 0.891 to 0.936 at the minimum, except on
Metal3 (0.868). The factors also cover the median total capacitance of every
layer, again except Metal3 at the minimum. They do not cover the ground
capacitance, which the kit spreads further, nor the resistance, which
sign-off does not scale.

=========  ================  ================  ===========================================  ============================
Layer      Total, max/nom    Total, min/nom    Past 1.12 / 0.88 at the median               Resistance, max/nom, min/nom
=========  ================  ================  ===========================================  ============================
Metal1     1.113 (to 1.126)  0.889 (to 0.877)  ground, diagonal                             1.227, 0.773
Metal2     1.115 (to 1.130)  0.887 (to 0.873)  ground, diagonal                             1.170, 0.830
Metal3     1.118 (to 1.132)  0.863 (to 0.859)  total and coupling at min, ground, diagonal  1.170, 0.830
Metal4     1.113 (to 1.129)  0.889 (to 0.875)  ground, diagonal                             1.170, 0.830
Metal5     1.110 (to 1.125)  0.902 (to 0.882)  ground, diagonal                             1.170, 0.830
TopMetal1  1.120 (to 1.127)  0.882 (to 0.877)  ground                                       1.167, 0.833
TopMetal2  1.073 (to 1.204)  0.929 (to 0.913)  none                                         1.364, 0.636
=========  ================  ================  ===========================================  ============================

On total capacitance the tops of the ranges pass 1.12 by at most 0.012 on
Metal1 to TopMetal1, at the wider spacings where the ground part dominates,
and the bottoms pass 0.88 by at most 0.007 on Metal1, Metal2, Metal4 and
TopMetal1. Metal3 is the exception at the minimum. The kit puts its coupling
at 0.868 of nominal and every total entry between 0.859 and 0.868, so the
fast corner keeps 1.2% to 2.1% of the nominal capacitance more on Metal3
than the kit's minimum. The ground capacitance alone spreads to 1.181 and 0.833,
and on Metal3 to Metal5 every ground entry lies beyond both factors. The
diagonal figures spread to 1.216 and 0.807, but the flow's rules hold no
diagonal coupling below TopMetal1, so that spread applies to nothing that the
flow extracts there. The block draws no TopMetal2, whose row is given for
completeness.

Resistance is not bracketed on any layer. The kit's maximum is 1.17 times its
nominal on Metal2 to Metal5 and TopMetal1, 1.23 times on Metal1 and 1.36
times on TopMetal2, and its minimum 0.83, 0.77 and 0.64 times, while sign-off
keeps the extracted resistance at every corner. The flow's wire resistance is 0.990 of the kit nominal's.

Against the kit's nominal, the flow's rules give 0.269 to 0.626 of its total
capacitance on Metal1 to Metal5 over the span compared, and 0.276 to 0.294 at
the minimum spacing. The kit's nominal is thus 1.6 to 3.7 times the flow's on
those layers, and its coupling at the minimum spacing of Metal2 to Metal5 is
3.8 to 4.0 times the flow's.

Not compared
------------

- Which of the two nominal sets is nearer to silicon. No measured or
  field-solver figures were at hand, and the ratios say nothing about the
  flow's own accuracy.
- The effect on timing. No extraction was run with the kit's max or min files,
  and no timing run scaled the resistance, so the slack that the resistance
  spread and the ground entries beyond 1.12 would cost is not known.
- The layout's own mix. The ratios are per table entry and are not weighted by
  the wire length of the layout at each spacing and context.
- Widths above the minimum, which no table holds, and spacings beyond three
  minimum pitches.
- The resistance column of the capacitance tables, and the cut resistances,
  which the rule files do not give and sign-off sets alike at every corner.
