DIRECTIONS trial synthesis
==========================

The complete RTL at commit ``6ee6805`` was synthesized flat at the slow corner
against the functional constraints, once for each accepted value of
``DIRECTIONS``, with ``make directions``. The value was passed as a top-level
parameter, and the RTL default of 8 was left as it is.

Results
-------

==========  ===========  =========  =========  ====================  ======================
DIRECTIONS  Logic cells  All cells  Registers  Standard-cell area    Estimated setup slack
==========  ===========  =========  =========  ====================  ======================
4           31,676       32,844     11,004     0.746 mm2             +0.001 ns
8           35,924       37,146     11,808     0.821 mm2             +0.04 ns
12          42,707       44,757     12,644     0.932 mm2             +0.06 ns
==========  ===========  =========  =========  ====================  ======================

Logic cells exclude buffers, tie cells and the 15 SRAM macros, which all cells
include. The standard-cell area excludes the macros (1.166 mm2). The slack is
synthesis's own estimate of the layout at 7.936 ns, with wires, clock tree and
port buffers. The plain timing of the netlist without that estimate reads
-1.5 to -1.1 ns, because it leaves the high-fanout nets unbuffered.

Lines of the synthesis log at ``DIRECTIONS`` = 8::

  Note: [FLOW-040] 37146 cells, 11808 of them registers, area 1986201.0; the clock of
  7.94 ns is met with 0.04 ns to spare, by an estimate of the layout

Outcome
-------

``DIRECTIONS`` = 12 comes nearest the planned 105,000 cells, yet reaches only
43% of it. The count grows by about 12% from 4 to 8 and by 20% from 8 to 12,
where the plan expected a third off at 4. Most of the block is the fixed
pipeline, whose 11,000 to 12,600 registers make up a third of the cells, and
the standard-cell area at any value is under half the planned 1.9 mm2. The
floorplan, sized from the placed cell area, follows the value that is chosen.

The Makefile passes ``DIRECTIONS`` only when it is given, so the build follows
the RTL default, which sign-off and the testbench elaborate too. The default
was then set to 12 in the RTL (commit ``19817e1``). Synthesis of the RTL at
commit ``fe31cdc`` with that default gives 44,745 cells, 12 fewer than above
after small RTL changes, with +0.07 ns of estimated slack.

Direction scoring revision
--------------------------

The first table describes the RTL before the direction-scoring revision, in
which every direction's score was a blend of four basic gradients. With every
direction scored on its own nine terms and given its own green candidate
(RTL of commit ``d91bfbf``), ``make directions`` gives:

==========  ===========  =========  =========  ====================  ======================
DIRECTIONS  Logic cells  All cells  Registers  Standard-cell area    Estimated setup slack
==========  ===========  =========  =========  ====================  ======================
4           36,830       38,125     11,816     0.828 mm2             +0.03 ns
8           59,287       61,006     13,852     1.139 mm2             +0.19 ns
12          79,060       81,948     15,920     1.428 mm2             +0.21 ns
==========  ===========  =========  =========  ====================  ======================

The count now falls by 53% from 12 to 4 and by 37% from 8 to 4, close to
the third that the plan expected for 8 to 4. About 5,300 cells go with each
direction, against the 2,500 to 4,000 that the plan estimated. ``DIRECTIONS``
= 12 stays the value nearest the planned 105,000 cells and reaches 78% of it,
so the design is still below the plan. The planned size is corrected to about
82,000 cells and 1.43 mm2 of standard cells before scan (1.63 mm2 after). The
locked ceiling of 210,000 cells is not the planned size and is unchanged. The
latest path that synthesis estimates is the green candidate stage, with
0.21 ns to spare.

Not checked
-----------

The equivalence check was run at 8 before the change and at 12 after it, and
proved both netlists equal to the RTL. No layout was made at 4. After the
revision, layout and the equivalence check are run at 12 only.
