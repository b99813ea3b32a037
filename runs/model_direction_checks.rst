Direction properties in the model check
=======================================

The specification's sections Gradients and directions and Green state
properties that the model check must hold for D = 4, 8 and 12. The model
check ``aloe_dms_model_check`` now tests each of them and prints one line for
each property and D value, with the number of failed cases:

==============  ================================================================================
Check           Cases
==============  ================================================================================
``edge``        every k, every Bayer phase, centres (4, 4) and (5, 4) of a 10 x 9 frame, four
                colour pairs (black and white, two greys, two coloured pairs) each both ways
                round, rise over 2 pixels: k has the strictly smallest score
``noise``       two 64 x 64 frames of 2,048 plus near-Gaussian noise (sigma 200, xorshift from a
                fixed seed), 7,200 windows: every mean score within 1/16 of the lowest
``grating``     every k and Bayer phase, every red and blue centre of a 24 x 16 frame (edges
                included), grating phases 0, 1.5, 3 and 5.25: the mean absolute error of
                candidate k is below that of candidate ``(k + D/2) mod D``
``constant``    every Bayer phase, random rows (columns) constant along them: candidates 0 and
                D/2 equal ``16 v(0, 0)`` at every red and blue centre
==============  ================================================================================

The noise comes from the check's own generator, so that Verilator and the
simulator draw the same values and print the same lines.

Blended model
-------------

The checks were first run on the model as it stood, which blends the four
basic gradients into the scores and the two Hamilton-Adams estimates into the
green candidates. The model only gained a ``candidate`` function, split out
of its green value with the same arithmetic. In Verilator (and with the same
lines in the simulator)::

  CHECK edge D=4: PASS, 0 of 256 failed
  CHECK noise D=4: PASS, 0 of 4 failed
    grating D=4 k=1 bayer 0: mean error 1307.16 against 1307.16 for k=3, in 1/16
  CHECK grating D=4: FAIL, 8 of 16 failed
  CHECK constant D=4: PASS, 0 of 1536 failed
    edge D=8 k=1 bayer 0 centre (4,4) pair 0 swap 0: best 0 scores 52640, k scores 69296
  CHECK edge D=8: FAIL, 256 of 512 failed
  CHECK noise D=8: PASS, 0 of 8 failed
  CHECK grating D=8: FAIL, 8 of 32 failed
  CHECK constant D=8: PASS, 0 of 1536 failed
    edge D=12 k=1 bayer 0 centre (4,4) pair 0 swap 0: best 0 scores 35024, k scores 60230
  CHECK edge D=12: FAIL, 512 of 768 failed
  CHECK noise D=12: PASS, 0 of 12 failed
  CHECK grating D=12: FAIL, 8 of 48 failed
  CHECK constant D=12: PASS, 0 of 1536 failed
  0 model checks and 792 property cases failed
  BENCH FAIL

Every edge at an angle between two basic directions fails: the blended score
of such a direction is a mean of two basic gradients and never falls below
the smaller of them. The 45 and 135 degree candidates are the same blend of
the horizontal and vertical estimates, so neither is better on the other's
grating. The noise floor and the constant images hold, because every basic
gradient has five equal differences and the 0 and 90 degree candidates are
the Hamilton-Adams estimates.

Model to the revised sections
-----------------------------

The model now builds the terms of every direction and its green and
centre-colour sites from the rules of the two sections, in its own code with
``$cos`` and ``$sin``, and never reads the generated tables. Floors and exact
ties are taken with a slack of 1e-9, so that 45 and 135 degrees cross columns
and 90 degrees meets the first green diagonal, as they do exactly. The
scores are the sums of the 9 weighted terms shifted right by 6, and each
green candidate is the specification's ``clamp(G + ((16 v(0, 0) - C) >>> 1),
0, 65520)``.

The check adds a ``tables`` line for each D, which looks up every term of the
model (sites, fraction and weight) and every green entry in
``rtl/aloe_direction_pkg.sv``. It also holds the figures that the
specification gives for edges that rise over one pixel (40,104 against 42,588
at D = 8, 26,552 against 47,027 at D = 12, reproduced exactly) and runs the
edge check at D = 4 with that rise. The hand-worked impulse codes and the
map-step threshold were worked again for the new scores: the scores at (9, 4)
are 16,380, 30,776, 16,380, 18,939, 32,760, 18,939, 16,380 and 30,776, so the
map code 1 is taken from ``T_MAP`` = 14,396 on::

  CHECK tables D=4: PASS, 0 of 40 failed
  CHECK tables D=8: PASS, 0 of 80 failed
  CHECK tables D=12: PASS, 0 of 120 failed
  CHECK edge D=4 rise 1: PASS, 0 of 256 failed
  CHECK edge D=4 rise 2: PASS, 0 of 256 failed
    noise D=4: means 8082.04 to 8130.19 over 7200 windows
  CHECK noise D=4: PASS, 0 of 4 failed
  CHECK grating D=4: PASS, 0 of 16 failed
  CHECK constant D=4: PASS, 0 of 1536 failed
  CHECK edge D=8 rise 2: PASS, 0 of 512 failed
    noise D=8: means 8082.04 to 8207.70 over 7200 windows
  CHECK noise D=8: PASS, 0 of 8 failed
  CHECK grating D=8: PASS, 0 of 32 failed
  CHECK constant D=8: PASS, 0 of 1536 failed
  CHECK edge D=12 rise 2: PASS, 0 of 768 failed
    noise D=12: means 8082.04 to 8220.89 over 7200 windows
  CHECK noise D=12: PASS, 0 of 12 failed
  CHECK grating D=12: PASS, 0 of 48 failed
  CHECK constant D=12: PASS, 0 of 1536 failed
  0 model checks and 0 property cases failed
  BENCH PASS

The simulator prints the same lines.

==============  ======================  ======================
Check           Blended model           Revised model
==============  ======================  ======================
edge            768 of 1,536 failed     0 of 1,792 failed
noise           pass                    pass
grating         24 of 96 failed         0 of 96 failed
constant        pass                    pass
tables          not available           0 of 240 failed
==============  ======================  ======================

Term order in the tables
------------------------

The sets of terms agree for every direction, but 4 directions at D = 8 and 8
at D = 12 list them in another order than the model. In each of them the two
terms with ``p`` at the centre tie on both distances and on ``x`` and ``y``,
and the specification orders ``e = +1`` first, where the package has the
``e = -1`` term first. The sum does not depend on the order, and the ninth
term is not decided by ``e`` at any D value, so the arithmetic is the same. The
check reports the order and does not fail on it. The order should be mended
in ``scripts/direction_terms.py`` or the rule in the specification, so that a
future D value cannot pick a different ninth term.

The midpoint that orders the candidates was taken halfway to the point that
the interpolation gives (the sites weighted by their eighths). Taken halfway
to the exact point on the line instead, every D value gives the same sets.

Bad inputs
----------

Each check was run once on a copy of the model with one fault, built from
the same check file (scratch copies, not kept):

=========================================  ============================================================
Fault                                      Failing lines
=========================================  ============================================================
every weight 32                            ``tables D=8`` (36 of 80), ``tables D=12`` (72 of 120),
                                           ``noise D=8`` (4 of 8), ``noise D=12`` (4 of 12), sharp
                                           edge scores, map step
slope sign inverted                        ``edge`` at every D (128 of 256 at D = 4, 384 of 512 at D = 8,
                                           640 of 768 at D = 12), every ``tables`` line, impulse codes
centre-colour site transposed              ``grating`` (8 of 16, 8 of 32, 16 of 48) and ``constant``
(``(dy, dx)``)                             (1,536 of 1,536 at every D)
fraction rounded down, not to nearest      ``tables D=8`` and ``D=12``, sharp edge scores
=========================================  ============================================================

The green fraction applied the wrong way round (``fg`` to ``ga`` and
``8 - fg`` to ``gb``) passed every property: the perpendicular candidate is
still far worse on the grating. Only the green tables and the testbench's
bit-exact comparison with the RTL hold that arithmetic. A weight error alone
does not move an edge's best direction either, and is caught by the noise
and tables lines.

Edges in red or blue alone
--------------------------

The specification had stated the unique best on an edge for every ``A`` and
``B`` of each colour, with an edge that rises over 2 pixels, at D = 4, 8 and
12. The model check's four colour pairs (black to white, two greys, red and
green falling as blue rises, green alone) never step red or blue alone. At
D = 12 such an edge is not held: at a blue centre the window's red sites are
only the four at ``(+-1, +-1)``, and at 30, 60, 120 and 150 degrees their
terms rank the neighbouring direction, 15 degrees away, below the edge's own.
The RTL computes the scores by the rules, so only the specification's
property changed; it now states these cases.

``python3 scripts/edge_colours.py`` scores edges by the specification's rules
with the terms that ``scripts/direction_terms.py`` tabulates (the tables in
``rtl/aloe_direction_pkg.sv``, which the model check's ``tables`` lines
compare with the model's own terms). It was run at the commit that adds it,
in 8 s, and printed:

::

  case D=12 k=2 centre B, R 0 to 1024, G 0 to 0, B 0 to 0: k=1 scores 676, k=2 scores 1034, lowest k=1
  case D=12 k=2 centre R, R 0 to 0, G 0 to 0, B 0 to 1024: k=1 scores 676, k=2 scores 1034, lowest k=1
  case D=12 k=8 centre B, R 0 to 4095, G 2048 to 2048, B 2048 to 2048: k=7 scores 2694, k=8 scores 4163, lowest k=7
  case D=12 k=8 centre B, R 637 to 3087, G 3808 to 3852, B 552 to 622: k=7 scores 2264, k=8 scores 2602, lowest k=7
  grid D=4: 15500 level sets at each of 4 directions and 4 centre colours; 0 one-colour and 0 other (set, direction, centre) cases not held
  grid D=8: 15500 level sets at each of 8 directions and 4 centre colours; 0 one-colour and 0 other (set, direction, centre) cases not held
  grid D=12: 15500 level sets at each of 12 directions and 4 centre colours; 4000 one-colour and 0 other (set, direction, centre) cases not held
    grid D=12 k=2 centre R: 500 one-colour (B 500) and 0 other level sets not held
    grid D=12 k=2 centre B: 500 one-colour (R 500) and 0 other level sets not held
    grid D=12 k=4 centre R: 500 one-colour (B 500) and 0 other level sets not held
    grid D=12 k=4 centre B: 500 one-colour (R 500) and 0 other level sets not held
    grid D=12 k=8 centre R: 500 one-colour (B 500) and 0 other level sets not held
    grid D=12 k=8 centre B: 500 one-colour (R 500) and 0 other level sets not held
    grid D=12 k=10 centre R: 500 one-colour (B 500) and 0 other level sets not held
    grid D=12 k=10 centre B: 500 one-colour (R 500) and 0 other level sets not held
  bound D=12 k=2 centre B, red 0 to 256: largest green step not held 20, largest blue step not held 19
  bound D=12 k=8 centre B, red 0 to 256: largest green step not held 22, largest blue step not held 18
  bound D=12 k=2 centre B, red 0 to 512: largest green step not held 41, largest blue step not held 41
  bound D=12 k=8 centre B, red 0 to 512: largest green step not held 41, largest blue step not held 41
  bound D=12 k=2 centre B, red 0 to 1024: largest green step not held 76, largest blue step not held 77
  bound D=12 k=8 centre B, red 0 to 1024: largest green step not held 76, largest blue step not held 76
  bound D=12 k=2 centre B, red 0 to 2048: largest green step not held 157, largest blue step not held 156
  bound D=12 k=8 centre B, red 0 to 2048: largest green step not held 157, largest blue step not held 156
  bound D=12 k=2 centre B, red 0 to 4095: largest green step not held 313, largest blue step not held 310
  bound D=12 k=8 centre B, red 0 to 4095: largest green step not held 313, largest blue step not held 310

Every red-alone level set fails at a blue centre at 30, 60, 120 and 150
degrees, and every blue-alone set at a red centre; no set in which two or
three colours step fails on these levels, and D = 4 and 8 hold every set.
The bound lines step green alone or blue alone with the red edge, from 0 up
to red's step, at 30 and 120 degrees through a blue centre: the largest
failing step is between 7.0% and 8.6% of red's. Neither the bound nor the
grid is a proof: steps of green and blue together beside red, levels off the
grid and the bound at other angles were not swept, and no check of the
project holds these figures. Only the testbench's bit-exact comparison with the
RTL and the model check hold the scores' arithmetic.
