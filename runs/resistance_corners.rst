Resistance corners
==================

Sign-off times the block's slow corner with the extracted capacitance times
1.12 and its fast corner times 0.88, and keeps the wire resistance at its
nominal value (see ``runs/extraction_corners.rst``). The kit's maximum and
minimum OpenRCX rules spread the resistance of every routing layer further.
``make resistance-corners`` measures what that spread costs: setup in func
mode at the slow corner with each layer's resistance times the kit's max/nom
ratio, and hold in func mode at the fast corner with its min/nom ratio, each
against the same session at nominal resistance.

Method
------

``scripts/resistance_corners.py`` reads the kit's nominal, maximum and
minimum rules with the parser of ``scripts/rcx_ratios.py`` and takes one
factor per layer from its ``RESOVER`` tables. It stops if a layer's entries
spread by more than 1e-4 or if the flow's rules lack a table of the kit's.
It writes three rule files: ``nom.rules``, a copy of the flow's rules, and
``max.rules`` and ``min.rules``, where the fourth column of every row (the
resistance per unit length) of a layer's tables is multiplied by that layer's
factor. Every derived file is parsed again and compared with the source. Its
first three columns must be equal and its fourth must be exactly the source
times the factor.

Each file is extracted by ``scripts/extract_corners.tcl``, unchanged, on a
platform file that sources the flow's and sets only ``platform(rcx_rules)``.
The cut resistances and the ``*C_UNIT`` copies (1.12 PF slow, 0.88 PF fast)
are those of the records' extraction. The timing sessions
(``scripts/resistance_corners.tcl``) source ``scripts/records_session.tcl``,
one corner each, and write every constrained endpoint's slack. The scaled
session ranks the endpoints by their change from the baseline's and reports
the longest routed net on each one's worst path, with its length by layer.
The target fails on a missing layout, rule file or report, on an unparsed
rule line, on a failed extraction, and when a session leaves no summary.

Only the ``RESOVER`` tables matter to OpenRCX. Doubling the resistance column
of the capacitance tables alone gave a spef that was identical to the nominal
one, while doubling the ``RESOVER`` tables changed it. Both are scaled, so the
derived file does not depend on which column a later OpenRCX reads.

=========  =======  =======
Layer      Max/nom  Min/nom
=========  =======  =======
Metal1     1.2273   0.7727
Metal2     1.1705   0.8295
Metal3     1.1705   0.8295
Metal4     1.1705   0.8295
Metal5     1.1705   0.8295
TopMetal1  1.1667   0.8333
TopMetal2  1.3636   0.6364
=========  =======  =======

Spef check
----------

The scaled spef files are compared net by net with the baseline's. On all
102858 nets the total, ground and coupling capacitance agree to within
1e-5 of the net's total, which is the rounding of the printed node values.
Resistance summed over all nets rises by 2.4% at max and falls by 2.4% at min.
The via resistance (20 ohm a cut on Via1 to Via4) is not scaled and forms most
of the total::

  resistance summed over the nets: 18725929.1 ohm baseline, 19177051.3 ohm scaled (1.0241)
  nets whose resistance ratio lies outside 1.0000 to 1.3636: 0
  net8035   2370.36  2488.04  1.0496  0.282711  0.282711
  net11525  2361.84  2481.47  1.0507  0.289425  0.289425

OpenRCX merges series resistors up to a limit, and a scaled wire can move the
point at which it splits a net, so the node names and the number of resistors
of a net can differ between the two files. At min this made one net
(``_063876_``) rise from 189.87 to 192.59 ohm with 5 resistors instead of 6.
The check prints such nets and does not fail on them.

Results, 126 MHz grade
----------------------

``make resistance-corners`` ran on commit ``76715b9`` with the released
126 MHz layout ``build/layout/aloe_dms_final.def`` (sha256 b8c4eee3f65a) and
4 threads. Each extraction took about 45 s and each session under a minute.

=====  ======  ==========  ========  ==========  =======  =======  =========
Check  Corner  Resistance  WNS base  WNS scaled  Change   Failing  Endpoints
=====  ======  ==========  ========  ==========  =======  =======  =========
setup  slow    max/nom     0.3877    0.3845      -0.0032  0 and 0  33757
hold   fast    min/nom     0.1019    0.1023      +0.0004  0 and 0  33741
=====  ======  ==========  ========  ==========  =======  =======  =========

Slacks are in ns, and the failing columns give the baseline and the scaled
count. The endpoints that moved most:

=====  ====================================================  ================  ==================  ========  ================================================
Check  Endpoint                                              Base ns           Change              Net       Length by layer (um)
=====  ====================================================  ================  ==================  ========  ================================================
setup  ``u_map_buffer.place_y[6]$_DFF_P_/D``                 2.5537            -0.0172             net23776  892.9: Metal4 677.8, Metal5 153.1, Metal3 48.4
setup  ``u_map_buffer.place_y[7]$_DFF_P_/D``                 2.2022            -0.0172             net23776  same
setup  ``u_map_buffer.place_y[8]$_DFF_P_/D``                 2.1841            -0.0172             net23776  same
setup  ``u_map_buffer.place_y[3]`` to ``[12]``, 7 more       1.5354 to 3.3450  -0.0165 to -0.0172  net23776  same
hold   ``u_green_buffer.macro_data[45]$_DFF_P_/D``           0.4492            -0.0144             _034577_  1683.6: Metal4 1428.6, Metal5 146.9, Metal2 87.7
hold   ``u_green.green[13]$_DFF_P_/D``                       0.4538            -0.0139             _034577_  same
hold   ``u_green_buffer.macro_data[44]$_DFF_P_/D``           0.5977            -0.0119             _044425_  1520.4: Metal4 982.3, Metal2 434.1, Metal5 45.6
hold   ``u_green.green[12]$_DFF_P_/D``                       0.5936            -0.0115             _044425_  same
hold   ``u_green_buffer.macro_data[40]$_DFF_P_/D``           0.4859            -0.0109             _056714_  1428.3: Metal4 993.2, Metal2 248.0, Metal3 166.0
hold   ``u_green_buffer.g_pair[0].u_low.u_macro/A_DIN[31]``  0.4295            -0.0105             net21942  930.8: Metal4 465.7, Metal5 440.8
=====  ====================================================  ================  ==================  ========  ================================================

The full list of ten per check is in ``build/records/resistance/moved.tsv``
with the remaining hold endpoints. Every moved endpoint lies behind a net of about 0.9 to 1.7 mm, mostly
on Metal4, and none of them is near the worst slack. The worst setup slack
loses 3.2 ps and the worst hold slack gains 0.4 ps, whose path was not
examined. No endpoint fails at either corner.

Results, release 1.3
--------------------

The same target ran on both grades' layouts of the release 1.3 candidate
run (commit ``ca49318``, the 126 MHz layout sha256 484e48f60860 and the
151.2 MHz layout sha256 3c496e2c5c07), with the port-pin fix of commit
``1a2c779`` in the session script. The 151.2 MHz session first stopped on a
most-moved endpoint whose path began at a port, which that fix mends.

===========  =====  ======  ==========  ========  ==========  =======  =======
Grade        Check  Corner  Resistance  WNS base  WNS scaled  Change   Failing
===========  =====  ======  ==========  ========  ==========  =======  =======
126 MHz      setup  slow    max/nom     0.5956    0.5930      -0.0026  0 and 0
126 MHz      hold   fast    min/nom     0.1055    0.1036      -0.0019  0 and 0
151.2 MHz    setup  slow    max/nom     0.3966    0.3938      -0.0028  0 and 0
151.2 MHz    hold   fast    min/nom     0.1047    0.1049      +0.0002  0 and 0
===========  =====  ======  ==========  ========  ==========  =======  =======

At 151.2 MHz the setup endpoints that moved most are window registers
(``u_window.window[213]`` and others, 15 to 16 ps) behind nets of 650 to
730 um, and ``scan_out[7]`` (14 ps), all with more than 1.2 ns of slack.
The hold endpoints that moved most are SRAM data inputs of the vector store
and the green buffer (7 to 10 ps), which keep at least 0.34 ns. At 126 MHz
the setup endpoints that moved most are ``u_map_buffer.place_y`` registers
behind one net (22 to 24 ps, 1.3 ns of slack or more), and the hold
endpoints are ``u_gradient.score_held`` registers (8 to 11 ps, 0.41 ns or
more). No long wire lies on a path near the worst slack, so nothing was
changed. No endpoint fails at either corner in either grade.

Failing inputs
--------------

A rule file cut short in a row (``tests/cases/rcx_bad.rules``) stops the
target before any extraction::

  $ make resistance-corners RESISTANCE_RULES=tests/cases/rcx_bad.rules RECORDS_DIR=build/records/bad_case
  resistance_corners: tests/cases/rcx_bad.rules:16: unparsed row '0.36 0.00005' in table 'Metal 1 OVER 0'
  make: *** [flow/records.mk:127: build/records/bad_case/resistance/rules/ratios.tsv] Error 1

The flow's rules without the Metal3 tables stop it with
``no table 'Metal 3 RESOVER 0'``, and a missing layout with
``no layout at build/layout/missing.def``.

Not checked
-----------

- Resistance and capacitance spread together. The kit's maximum is taken on
  resistance alone, on top of sign-off's capacitance factor.
- The cut resistances, which the rule files do not give.
- Shift mode, the typical corner, and setup at fast or hold at slow.
- Wires wider than the minimum, which take the same per-layer factor.
- Whether the moved endpoints' change comes from the named net alone. The
  net is the longest on the path, not the one whose delay changed most.
