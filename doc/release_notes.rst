Aloe-DMS release notes
======================

Version 1.5
-----------

Version 1.5 lays both grades out anew from the RTL of revision 2, with one
fix: each domain of the register file registers its view of the other
domain's reset once in its own clock, so that a reset asserted at any point of
a cycle can no longer load part of a settings word or of a counter copy
(``runs/reset_views.rst``). The register map, the ports, the outline, the pin
places and the latency are those of release 1.4. The metal change of release
1.4 and its two sign-off levels stay under ``eco/``, outside the build, and
run at commit ``d0a439f``.

Release 1.5 is commit ``9815f23``. ``make signoff`` on a fresh clone of it
built both grades and gave ``SIGNOFF OPEN`` for each with 28 checks passed,
the record check among them, drc failing only on TM2.c and goals only on the
locked power goal of a later release, both of which ``signoff/pending``
lists, and every own check of both grades passed (``runs/release_1_5.rst``).
CI passed on a fresh clone of ``9484980``, the same build, in 22 min 2 s.
Later commits change documents and records.

Changes from 1.4
~~~~~~~~~~~~~~~~

- RTL: revision 2 (ID 2, STATUS at 0x07) is in ``rtl/``, and
  ``pix_reset_sampled_n`` and ``reg_reset_sampled_n`` register each domain's
  view of the other's reset. Each domain sees the other's reset one cycle
  later than before.
- Testbench: the register file's assertions hold every enable and select that
  the other domain's reset reaches to its own clock's edge, and
  ``reset_sweep`` asserts resets at four points of the capture cycles. They
  fail on the unfixed register file.
- Floorplan: the rows at the vector macro's south-west corner are cut, which
  takes the via stacks of three TopMetal1 straps off the corner's gcells, and
  the pocket below the east column is held to 50% density by the global
  placer (was 60%).
- Scan: no chain begins or ends on a register behind a memory unit's capture
  clock gate, which the read's lead delays.
- Specifications: the vector port's rate while rows are stabilized, the order
  in which ring slots and vector banks are freed, the ``map_out`` queue's
  depth, ``raw_ready``'s credit rule in cycles, ``a(r, c)`` of a queued beat,
  ``reg_ack``'s edge, the first cycle after a reset, the settings after either
  reset, the cycle in which each counter changes, frames taller than the
  ring, and how the SRAM read's lead is made.
- The locked limits carry power goals of 99.3 and 118.6 mW for a later
  release, which stand pending with this release's figures.

Figures
~~~~~~~

=============================  ==============  ==============
Figure                         126 MHz         151.2 MHz
=============================  ==============  ==============
Setup at slow                  +0.892 ns       +0.181 ns
Hold at fast                   +0.089 ns       +0.113 ns
Port skew at slow              0.068 ns        0.102 ns
Power, typical, workload       110.2 mW        135.1 mW
Synthesized cells              83,097          85,376
=============================  ==============  ==============

Open items
~~~~~~~~~~

- TM2.c and the power goals stand in ``signoff/pending`` for both grades.
- Releases 1.4 and 1.5 both read ID[7:0] as 2.
- The README lists the others.

Version 1.4
-----------

Version 1.4 adds revision 2 of both grades, ``aloe_dms_eco1`` and
``aloe_dms_151mhz_eco1``, made in metal alone on the layouts of release 1.3,
which are taken as taped out. Revision 2 has a STATUS register at 0x07, whose
``SETTINGS_BUSY`` bit tells firmware when written settings have reached the
pixel domain, and ID[7:0] reads 2. The two release 1.3 levels stay as they
are, with a revised testbench, and are signed off beside the revision 2
levels.

Release 1.4 is commit ``efd41b4``. ``make signoff`` in a checkout of it gave
``SIGNOFF OPEN`` for ``aloe_dms_151mhz``, ``aloe_dms_eco1`` and
``aloe_dms_151mhz_eco1``, with TM2.c as the only failing rule, which
``signoff/pending`` lists under each level, and every own check of all four
levels passed. The 126 MHz grade's run was killed for memory by a CI run
started beside it, and its whole sign-off run alone in the same checkout
gave ``SIGNOFF OPEN`` the same way. The checkout's layouts were built by make there from a fresh
clone of ``9c2a2a6``, whose flow, RTL and constraints are those of
``efd41b4``, and the release DEFs are release 1.3's byte for byte
(``runs/release_1_4.rst``). Later commits change documents and records.

Changes from 1.3
~~~~~~~~~~~~~~~~

- Revision 2: ``eco/rtl.patch`` and ``eco/tb.patch`` on a copy of the release
  sources, and each grade's connection list of 11 spare gates, found on the
  release netlist by ``scripts/eco_connections.py``. The change is routed on
  each grade's final database with only its own nets taken up, joined into the
  release DEF, and checked by the router's rules, by a net-by-net comparison
  with the release DEF and by a layer-by-layer comparison of the filled GDS
  with the release's (``runs/eco_revision2.rst``).
- Sign-off configurations of the two revision 2 levels, with their own locked
  limits, a ``[frozen]`` table started on the rebuilt release 1.3 DEF and goals
  of no cell added, removed, moved or resized and no net rerouted beyond the
  change's own.
- The testbench draws idle port values and random ready from its own
  generator, so the workload's image is the same at both grades' periods, and
  the power of the two grades is now 110.3 and 131.8 mW on the same pixels
  (``runs/power_grades.rst``). New checks of the map and vector ports' rate and
  a 64 x 2,048 frame kill two survivors of a second draw of mutants
  (``runs/mutants_seed2.rst``).
- The specification gives the vector port's rate into free banks with no
  frame running, and the interface specification both register maps.
- The 67 nets above the flow's transition limit are traced to the tie-high
  buffer tree (``runs/transition_nets.rst``), with its fix for the next
  rebuild.
- ``make signoff`` signs off the four levels in turn and runs every level's own
  checks. CI adds each grade's revision 2: the patched testbench, the change,
  its views, its proof and bad case, sign-off's frozen check and its records.

Figures
~~~~~~~

=============================  ==============  ==============  ==============  ==============
Figure                         126 MHz         151.2 MHz       rev. 2, 126     rev. 2, 151.2
=============================  ==============  ==============  ==============  ==============
Setup at slow                  +0.596 ns       +0.397 ns       +0.596 ns       +0.397 ns
Hold at fast                   +0.106 ns       +0.105 ns       +0.106 ns       +0.105 ns
Power, typical, workload       110.3 mW        131.8 mW        110.3 mW        131.8 mW
Synthesized cells              83,212          85,477          82,724          85,416
Cells added, moved, resized    -               -               0               0
Nets rerouted                  -               -               28              27
=============================  ==============  ==============  ==============  ==============

Open items
~~~~~~~~~~

- TM2.c stands in ``signoff/pending`` for all four levels.
- At 151.2 MHz revision 2 changes one Metal5 wire, two Via4 and 22 Metal5 fill
  pieces where the cut next value of ``reg_rdata[0]`` ran, beside Metal1 to
  Metal4 and Via1 to Via3.
- The README lists the others.

Version 1.3
-----------

Version 1.3 adds a 151.2 MHz speed grade (``aloe_dms_151mhz``, 1080p120 on
the same raster) beside the 126 MHz grade. Both are built from one RTL,
floorplan and flow, and either can stand in for the other on the chip: the
same ports, pin places, outline, macro places, supply pins, latency and cycle
behaviour. The RTL changed for the faster grade, so the 126 MHz grade was
rebuilt and signed off again.

Release 1.3 is commit ``29c6785``. ``make signoff`` on a clean checkout of it
built both grades side by side and gave ``SIGNOFF OPEN`` for each, with TM2.c
as the only failing rule, which ``signoff/pending`` lists under each level,
and every own check passed beside them (``runs/release_1_3.rst``). Its layouts
are byte for byte those of an earlier run of the same flow on commit
``9503d3d``. CI runs both grades in full and passed on a fresh clone of
``950c12b``, the same build, in 19 min 46 s. Later commits change documents
and records, and rename CI's equivalence bad case (``make equivalence-case``),
which ``make signoff`` does not run. CI passed on ``3ffec48`` in 20 min 14 s.

Changes from 1.2
~~~~~~~~~~~~~~~~

- RTL: ``rgb_ready`` and ``map_out_ready`` each drive one select per register,
  between two values that do not depend on them, and no clock gate enable.
  Every arriving RGB beat is written into the output queue, the output data
  registers open while a beat or word waits, and the input stage takes the
  credit from ``rgb_valid`` and ``rgb_ready``. Port behaviour, latency and
  output are unchanged, and a second assertion checks that no live queue
  slot is written.
- The SRAM read's lead is a designed figure of the clock tree stage: at least
  1.25 ns at slow with derates, from the latest macro clock pin to the
  earliest capture register, made by buffers ahead of each memory unit's
  capture clock gate, with a 0.15 ns slew limit at the macros' clock pins.
- Every repair keeps data transitions under 0.6 ns.
- Synthesis reads its own constraints beside the mode's: the tree's lead at
  the macros and 0.35 ns more setup uncertainty for the layout.
- The global router gets 100 rounds against overflow, and Metal2 keeps a pin
  access reserve of 0.3 (was 0.35).
- The fill keeps clear of the nets on paths within 0.3 ns of the worst setup
  slack as well as those under 0.45 ns.
- Spare clusters are sought once the last placement pass has run, from where
  legalization put them, and tie cells are left out of their reach.
- ``make test`` and ``make signoff`` run both grades. New targets:
  ``timing-classes``, ``gradient-picture``, ``resistance-corners``. The
  floorplan check holds the 151.2 MHz grade's abstract to the 126 MHz
  grade's.
- Equivalence runs in two steps: the RTL against the synthesized netlist,
  then that against the last netlist with registers paired by name
  (``tools/README.rst``). The single proof had taken up to 30 minutes a grade.
- New records: the grade's trial at 6.613 ns and its closure, the timing
  paths and clock trees of both grades, the resistance corners of both
  grades, and their power (``make power-compare``).

Figures
~~~~~~~

=============================  ==============  ==============
Figure                         126 MHz         151.2 MHz
=============================  ==============  ==============
Setup at slow                  +0.596 ns       +0.397 ns
Hold at fast                   +0.106 ns       +0.105 ns
Power, typical, workload       112.6 mW        160.0 mW
Static IR drop                 0.048%          0.066%
Synthesized cells              83,212          85,477
=============================  ==============  ==============

Open items
~~~~~~~~~~

- TM2.c (TopMetal2, 0% of 25%) stands in ``signoff/pending`` for both
  grades, so sign-off ends open, not passed.
- The open items of 1.2 stand. The README lists those that 1.3 adds: the
  port skew of the line buffer's capture registers, the power of the faster
  grade and a second draw of mutants under the bar.

Version 1.2
-----------

Version 1.2 is the same design and layout as 1.1, the RTL frozen at
``d91bfbf`` with the same outline, pins, macro places and spare cells, and the
same routed database. It changes the metal fill so that the block meets the
kit's density rules inside its own outline, with TopMetal2 left to the chip.

Release 1.2 is commit ``9cb7a30``. ``make signoff`` on a clean checkout of it
gave ``SIGNOFF OPEN`` with TM2.c as the only failing rule, which
``signoff/pending`` lists, and every own check passed beside it, as the
release record in the run records gives. CI passed on a fresh clone of the
same build in 28 min 31 s. Later commits change documents, pictures and the
tools' step table, and add the ``fill-picture`` target, which the build does
not run.

Changes from 1.1
~~~~~~~~~~~~~~~~

- Metal2, Metal3, Metal4 and TopMetal1 take the flow's own fill: rectangles
  from 1 x 1 to 5 x 5 um (5 x 5 to 10 x 10 um on TopMetal1), each sized to the
  free stretch it stands in, with every figure taken from the kit's sign-off
  deck and named by rule in the flow's settings, and a 55% cap in every 50 um
  tile. The kit's macro still fills Metal1 and Metal5. The kit's TopMetal
  macro is no longer run.
- The own fill keeps clear of the wires of the nets on the block's most
  critical setup paths, which a timing run of the finished database lists
  before the fill. Its cost in setup slack, measured with the fill grounded,
  fell from 128 to 16 ps.
- The density rules M2.j, M3.j, M4.j, M2Fil.h, M3Fil.h, M4Fil.h and TM1.c are
  met and left ``signoff/pending``.
- New records: the free space by width band and what each fill covers, the
  TopMetal1 estimate, the fill's timing cost by layer, and the kit's minimum
  and maximum extraction rules against sign-off's corner factors
  (``make rcx-ratios``).
- The fill's bad cases (``make check-fill-cases``) run in CI and in
  ``make signoff``.

Figures
~~~~~~~

Timing, power and IR are those of 1.1, because the routed database is the
same (the final DEF is byte for byte that of 1.1). Density over the die:
Metal2 37.5%, Metal3 39.0%, Metal4 43.6%, TopMetal1 40.8%, with the worst
800 um windows of Metal2 to Metal4 at 31.6, 32.1 and 34.0%.

Open items
~~~~~~~~~~

- TM2.c (TopMetal2, 0% of 25%) stands in ``signoff/pending``, because the
  block draws no TopMetal2, which belongs to the chip's grid and fill. Sign-off
  therefore ends open, not passed.
- The open items of 1.1 stand, but for the density rules.

Version 1.1
-----------

Version 1.1 is the same design as 1.0, the RTL frozen at ``d91bfbf`` with the
same outline, pins and macro places, made ready for a tape-out review of the
chip: the layout carries spare cells for metal-only fixes and metal fill, the
kit's density rules run in sign-off, and the run records give the limiting
paths and the clock insertion delays.

Release 1.1 is commit ``4abf03d``. ``make signoff`` on a clean checkout of it
gave ``SIGNOFF OPEN`` (29 checks passed, drc open on the eight density rules
that ``signoff/pending`` lists), and every own check passed beside it, as the
release record in the run records gives. CI passed on a fresh clone of the
same commit in 27 min 49 s. Later commits change documents and the record
scripts only, which neither the build nor sign-off reads.

Changes from 1.0
~~~~~~~~~~~~~~~~

- 112 clusters of spare cells (1,904 cells and 560 tie cells, 1.76% of the
  cell area), put in by the placement stage and held by the floorplan check.
  The set, sites and names are in the floorplan, section Spare cells.
- The global placer holds the pocket below the east column to 60% cell
  density, which keeps the vector macro's corner within its routing tracks
  with the spares in.
- A fill stage after the GDS, which runs the kit's own fill macros for Metal1
  to Metal5 and TopMetal1 with the fill squares at the kit's minimum spacing,
  and the kit's density rules in sign-off's DRC.
- Scan shift is simulated on the final netlist, with the clock trees, hold
  buffers and spare flops in.
- Timing and clock records (``make records``): the limiting paths at each
  corner and port group, the clock insertion delays and skew at registers and
  SRAM pins in both modes, and the hold buffers by unit and cause.
- The integration notes give the spare cells, the fill, the density figures
  and the clock insertion delays.

Figures
~~~~~~~

Setup +0.388 ns at the slow corner (1.0: +0.653 ns), hold +0.102 ns at the
fast corner (+0.107 ns), because the placement changed round the spares. The
README gives the full table with the run that made each figure.

Open items
~~~~~~~~~~

- The kit's density rules M2.j, M3.j, M4.j, M2Fil.h, M3Fil.h, M4Fil.h, TM1.c
  and TM2.c are not met and stand in ``signoff/pending``, so sign-off ends
  open, not passed. Their figures and causes are in the fill record.
- The open items of 1.0 below stand, but for the fill and the density rules.

Version 1.0
-----------

Version 1.0 is the first release of ``aloe_dms`` to chip integration: the
full-size demosaic engine with a score and a green candidate for every one of
its 12 directions, closed on IHP SG13G2 with 15 SRAM macros of the current
memory release and none of the withdrawn 512x64 shape.

Release 1.0 is commit ``7715531``. ``make signoff`` on a clean checkout of
it gave ``SIGNOFF PASS`` (30 checks passed; frozen, rebuilt, levels and faults
not applicable), and every own check passed beside it, as the release record
in the run records gives. CI passed on a fresh clone of the same commit.

Contents
~~~~~~~~

- RTL frozen at ``d91bfbf``, DIRECTIONS = 12, 81,933 synthesized cells.
- The outline of 1,895.04 x 2,094.12 um, the north-edge pin order of the
  flow's pin-order file, and a latency of three line periods plus 19 cycles.
- The flow from synthesis to GDS with its ECO stage, and ``make views`` for the
  hand-off views (GDS, LEF, Liberty per corner and mode, netlist, SPEF per
  corner, SDC per mode) with their check. The views are built, not kept in
  the repository.
- The Aloe-DMS specification, direction term tables, interface specification,
  floorplan, memory map, integration notes and design review.
- The reference model and self-checking testbench, the latency check results
  and the run records.

Figures
~~~~~~~

Setup +0.653 ns at the slow corner, hold +0.107 ns at the fast corner, scan
shift setup +6.665 ns, DRC 0 and LVS clean, static IR drop 0.047%, 113.1 mW at
the workload's activity, 2.000 pixels a cycle, and ``L`` = 19 on every beat of
every run on the RTL and both netlists. The README gives the full table with
the run that made each figure.

Open items
~~~~~~~~~~

- The design is 78% of the planned 105,000 cells at the largest accepted
  DIRECTIONS value; the planned size is corrected to about 82,000 cells.
- The unique best direction on an edge is held for edges that rise over 2
  pixels, not for sharper ones at D = 8 and 12.
- With ``test_mode`` high a settings transfer that starts as a pixel reset
  ends can be lost; resets in function are taken with ``test_mode`` low.
- Three mutants survive sign-off's mutation run and are killed only by the
  register file's bound assertions.
- Density rules are not run, the GDS has no metal density fill, and the SRAM
  macros are black boxes to DRC and LVS.
- The static IR figure assumes the chip grid of the integration notes.

From this release on, the released design stays buildable as it is: later
work changes it only in its own scripts and configurations.
