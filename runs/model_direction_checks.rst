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
