# Aloe-DMS

Aloe-DMS is a temporally stabilized demosaic engine for a dashcam and
action-camera image signal processor. It takes Bayer raw from the sensor front
end at two 12-bit pixels per cycle and returns full RGB at two 36-bit pixels
per cycle. A gradient unit scores each of 12 interpolation directions on its
own nine interpolated terms over a 5 x 5 window, a stabilizer applies
hysteresis against the previous frame's direction map at the
motion-compensated position and against the pixel to the left, the green
interpolator takes each direction's own candidate along the stabilized
direction, and the colour-difference unit fills red and blue. The block is
`aloe_dms`, one flat level on IHP SG13G2 with 15 single-port SRAM macros and
no instance of the withdrawn 512x64 shape.

It comes in two speed grades, built from the same RTL, floorplan and flow,
with the same ports, pin places, outline, macro places, supply pins, latency
and cycle behaviour, so that chip integration can take either. Each grade has
a revision 2, made in metal alone on its release 1.3 layout, which adds a
STATUS register and reads 2 in the ID register (`doc/interface.rst`):

| Level | Sign-off configuration | Pixel clock | Video on the 2,240 x 1,125 raster | Build folder |
|---|---|---|---|---|
| 126 MHz, revision 1 | `aloe_dms` (`signoff/aloe_dms.toml`) | 7.936 ns | 1080p100, 252 Mpixel/s | `build/` |
| 151.2 MHz, revision 1 | `aloe_dms_151mhz` (`signoff/aloe_dms_151mhz.toml`) | 6.613 ns | 1080p120, 302.4 Mpixel/s | `build/aloe_dms_151mhz/` |
| 126 MHz, revision 2 | `aloe_dms_eco1` (`signoff/aloe_dms_eco1.toml`) | 7.936 ns | the same | `build/eco1/` |
| 151.2 MHz, revision 2 | `aloe_dms_151mhz_eco1` (`signoff/aloe_dms_151mhz_eco1.toml`) | 6.613 ns | the same | `build/aloe_dms_151mhz/eco1/` |

<img src="doc/images/layout.png" alt="126 MHz grade, routed and filled" width="300">
<img src="doc/images/layout_151mhz.png" alt="151.2 MHz grade, routed and filled" width="300">

The pictures show the final layouts of the 126 MHz grade (left) and the
151.2 MHz grade (right) of release 1.3. Revision 2 differs from them by 11
spare gates wired in and 28 or 27 nets in the register file's corner.

**126 MHz grade (`aloe_dms`): release 1.4, sign-off open on TM2.c alone.**
The 126 MHz grade's whole sign-off, run alone in the same checkout of
commit `efd41b4` (`make GRADE=aloe_dms signoff-all`, 42 min), gave
`SIGNOFF OPEN`: 29 checks passed, and drc failed only on TM2.c, the global
TopMetal2 minimum, which `signoff/pending` lists because TopMetal2 is the
chip's layer. Its first run in `make signoff` was killed for memory by a CI
run started beside it (`runs/release_1_4.rst`).

**151.2 MHz grade (`aloe_dms_151mhz`): release 1.4, sign-off open on TM2.c
alone.** `make signoff` in a checkout of commit `efd41b4` gave `SIGNOFF OPEN`:
29 checks passed, and drc failed only on TM2.c, the global TopMetal2 minimum,
which `signoff/pending` lists because TopMetal2 is the chip's layer
(`runs/release_1_4.rst`).

**126 MHz revision 2 (`aloe_dms_eco1`): release 1.4, sign-off open on TM2.c
alone.** The same run gave `SIGNOFF OPEN`: 30 checks passed, the frozen check
with no cell added, removed, moved or resized and 28 nets rerouted among
them, and drc failed only on TM2.c.

**151.2 MHz revision 2 (`aloe_dms_151mhz_eco1`): release 1.4, sign-off open
on TM2.c alone.** The same run gave `SIGNOFF OPEN`: 30 checks passed, the
frozen check with no cell changed and 27 nets rerouted among them, and drc
failed only on TM2.c. Every own check of all four levels passed beside them.

The layouts of that checkout were built by make there from a fresh clone of
commit `9c2a2a6`, which differs from `efd41b4` only in the revision 2
testbench patch, documents and records; the release DEFs are release 1.3's
byte for byte. Release 1.0 (commit `7715531`, without fill or density rules)
gave `SIGNOFF PASS` and stays the last release signed off in full.

## Targets and results

Figures are from the sign-off runs of release 1.4 (sign-off 1.6d,
`make signoff` in a checkout of commit `efd41b4`, `runs/release_1_4.rst`) and
from the testbench runs they made. The release layouts are byte for byte those
of release 1.3, from whose runs the timing and clock records are made. The
power comparison comes from bench and power runs of the testbench of
`6be11ff`, whose figures the release 1.4 runs repeat. Timing is with extracted parasitics, 5% derates and the locked
uncertainties, at the slow corner (1.08 V, 125 C) for setup and the fast
corner (1.32 V, -40 C) for hold. The SRAM read's lead is the clock tree
stage's own figure, and the density windows come from `make density-report`
on builds of the same flow (`runs/density_fill.rst`), whose global densities
equal those of the release run's density deck.

| Target | Required | 126 MHz grade | 151.2 MHz grade |
|---|---|---|---|
| Pixel clock, setup at slow | 7.936 ns or 6.613 ns, 250 ps uncertainty | +0.596 ns worst slack | +0.397 ns worst slack |
| Hold at fast | met, 50 ps uncertainty | +0.106 ns | +0.105 ns |
| Register clock | 50 MHz, asynchronous | met (sign-off's slack check) | met (sign-off's slack check) |
| Scan shift | 20 MHz | setup +6.480 ns, hold +0.106 ns | setup +5.199 ns, hold +0.105 ns |
| Throughput | two pixels a cycle | 2.000 pixels a cycle over the workload's 1,920-pixel rows | the same |
| Latency | three line periods plus exactly 19 cycles | exactly 19, on every RGB beat of every run | the same |
| Output | bit-exact to the reference model | 12 of 12 runs, RTL and both netlists | the same |
| Port budgets | 3.2, 4.0, 3.6 and 9 ns, scan 40% | met, port skew 0.487 ns (limit 0.5) | met, port skew 0.403 ns |
| Outline | the 126 MHz grade's, 1,895.04 x 2,094.12 um | as frozen | the same, with the same pins and macros (abstract compared) |
| Starting utilization | 62% | 62.44% (81.4% after clock tree, repair, spares and ECO) | 63.82% (82.2%) |
| Routing layers | Metal1 to TopMetal1, TopMetal2 left to the chip | Metal2 to TopMetal1, no TopMetal2 | the same |
| Static IR drop | at most 3% a rail at the workload's activity | 0.048% | 0.058% |
| SRAM macros | 15 or fewer, none of the withdrawn 512x64 | 15 (14 of 512x32, one of 256x32), no 512x64 in netlist, DEF or GDS | the same |
| SRAM read lead at slow | at least 0.95 ns, macros to capture registers | 1.29 to 1.31 ns at the clock tree stage | 1.29 to 1.33 ns |
| DRC, LVS | clean, no waiver | 0 markers but TM2.c, LVS passes | the same |
| Density, Metal1 to Metal5 | 35 to 60% over the die, 25 to 75% in any 800 um window | 36.7, 36.3, 37.6, 42.4 and 40.3% on Metal1 to Metal5, worst windows 35.4, 30.1, 30.5, 33.9 and 27.3% | 36.9, 36.1, 38.0, 41.9 and 39.6%, worst windows 35.9, 29.6, 31.3, 31.9 and 27.3% |
| Density, TopMetal1 | 25 to 70% over the die | 40.1% | 39.2% |
| Density, TopMetal2 | 25 to 70% over the die | 0%, the chip's layer, pending | 0%, pending |
| Spare cells | about 1 to 2% of the cell area, every cell within about 150 um of a full cluster | 112 clusters, 1.70%, farthest cell 137.2 um | 113 clusters, 1.69%, farthest cell 139.9 um |
| Equivalence | final netlist equal to the RTL | proved in two steps, RTL to synthesized and synthesized to final, and final equal to synthesized by sign-off | the same |
| Mutants, coverage | 85% and 70%; 90% of lines and branches | 93.3% and 95%; 99.8% of lines and branches; a second draw (seed 2) 86.7% and 90% | the same RTL and testbench |
| Size | about 105,000 cells | 83,212 cells synthesized at DIRECTIONS = 12 | 85,477 cells |
| Power | (no target) | 110.3 mW at the typical corner, workload activity | 131.8 mW, the 126 MHz figure times the clock ratio less 0.6 mW |

Revision 2 changes the register file's read data in metal on each grade's
release 1.3 database (`runs/eco_revision2.rst`). Its own figures:

| Target | Required | Revision 2, 126 MHz | Revision 2, 151.2 MHz |
|---|---|---|---|
| Cells added, removed, moved, resized | 0 | 0, 0, 0, 0 (sign-off's frozen check) | 0, 0, 0, 0 |
| Nets rerouted | the change's own | 28: 11 new, 7 cut, 10 tapped | 27: 11 new, 7 cut, 9 tapped |
| Base layers, pins, pin order, outline, clock tree | unchanged | unchanged | unchanged |
| Layers changed | Metal1 to Metal4, Via1 to Via3 | those alone, every other layer and its fill equal to release 1.3's GDS | those, and one Metal5 wire with two Via4 and 22 Metal5 fill pieces within 10 um of it, where the cut next value of `reg_rdata[0]` ran |
| Spares | from the register file's cluster and its nearest | 11 gates in `grid_r10_c00` and `north_00` | the same |
| New paths, `reg_clk` at 20 ns | met | setup +15.859 ns at slow, hold +0.388 ns at fast | setup +16.187 ns, hold +0.401 ns |
| Pixel clock, setup and hold | as the grade | +0.596 and +0.106 ns, the release's | +0.397 and +0.105 ns |
| Equivalence | ECO netlist equal to the patched RTL | proved in two steps; the list without the ID change is caught | the same |
| Testbench | ID 2 and every STATUS rule | 12 of 12 runs on the patched RTL and both netlists, STATUS checked in every read of 0x07 | the same |
| Abstract | release 1.3's | equal (`make eco-views`) | equal |
| Power | (no target) | 110.3 mW | 131.8 mW |

## Open items

- TM2.c (TopMetal2 at 0% of 25% over the die) stands in `signoff/pending` for
  all four levels, so sign-off ends open. The block draws no TopMetal2, which the
  requirements give to the chip's grid, and the chip's fill must meet it.
- The design is below the planned 105,000 cells. With every direction scored
  on its own terms, trial synthesis gave 38,125, 61,006 and 81,948 cells at
  DIRECTIONS 4, 8 and 12 (`runs/directions.rst`), so DIRECTIONS is 12, the
  accepted value nearest the plan. Release 1.3 synthesizes 83,212 cells at
  126 MHz and 85,477 at 151.2 MHz. Function was neither padded nor cut.
- The locked limit `cells = 210000` is a ceiling at twice the estimate, not
  the planned size.
- The SRAM read's lead is made by buffers ahead of each memory unit's capture
  clock gate (`runs/grade_151mhz_closure.rst`). Some of the line buffer's
  capture registers also take data from the raw port, and sign-off counts
  them as port registers: at 126 MHz one of them sits 0.487 ns behind the
  registers' mean at slow, against sign-off's limit of 0.5 ns.
- Keeping each gradient direction's term registers with its adders in the
  placement was tried in two forms and lost setup slack both times
  (`runs/grade_151mhz_closure.rst`). It is in the flow as an option, off.
- The unique best direction on an edge is specified and checked for edges
  that rise over 2 pixels. Sharper edges are not held at D = 8 and 12 (the
  failing cases are in the specification).
- With `test_mode` high, a settings transfer that starts as a pixel reset ends
  can be lost, because the resets bypass the synchronizers. The interface
  specification restricts resets in function to `test_mode` low; the RTL is
  unchanged.
- Three mutants survive sign-off's mutation run, which cannot bind the
  register file's assertions. Each is killed by those assertions in
  `make register-checks`, which CI runs; no port test can see them
  (`tb/README.rst`). A second draw of mutants (seed 2, outside sign-off's
  run) had left eight survivors, under the bar. New checks of the map and
  vector ports' rate and a 64 x 2,048 frame kill two of them, so the draw
  scores 86.7% of all and 90% of control. The other six change no port in
  any run, which traces of every port in every cycle showed, and
  `tb/README.rst` gives why (`runs/mutants_seed2.rst`).
- The specification had said that `mv_ready` is high whenever the next
  vector bank is free. The RTL takes two words in any three cycles into free
  banks, which the new rate check holds it to. The specification now says so,
  and the frozen RTL is unchanged.
- At 151.2 MHz even the first read that the register bus allows after a
  settings write can return `SETTINGS_BUSY` as 0, since three pixel clock
  periods are shorter than one register clock period (8 of 527 writes in the
  testbench over 17 seeds). The interface specification tells firmware not to
  wait for a 1. The testbench requires a 1 only where the transfer cannot yet
  have ended.
- Sign-off allows twelve bench runs and the design has twelve, so the STATUS
  tests of revision 2 run at the end of `+test=settings_race`, not as runs of
  their own (`eco/tb_checks.rst`).
- Revision 2's cut next value of `reg_rdata[0]` at 151.2 MHz ran on Metal5.
  That wire went with the flip-flop's pin, so Via4 and Metal5 with its fill
  change there, within 10 um, where the plan allowed Metal1 to Metal4 alone.
  Sign-off's frozen check of that level excepts that one net, and the GDS
  comparison that one place; both hold Metal5 and Via4 everywhere else.
- Revision 2's branches join each tapped net at an old pin, not at the
  nearest point of its wire, so some are long: up to 229 um at 126 MHz, on
  `settings_pending` and `settings_busy`. The new paths keep over 15.8 ns of
  setup slack.
- Revision 2's timing models were compared with release 1.3's arc by arc for
  the functional models at slow, typical and fast (126 MHz) and at slow
  (151.2 MHz): every port arc within 6 ps, and `reg_clk`'s minimum period up
  from 3.94 to 4.54 ns. The other models have other table indexes and were
  held to the level's own timing by the views check alone.
- The fill lives in the GDS alone and is not in the SPEF views, since
  sign-off extracts from the routed database, which holds no fill. Measured
  as grounded metal it costs 0.043 ns of setup at 126 MHz and gains 0.055 ns
  at 151.2 MHz, where it loads the capture registers' clock more than the
  reads (`runs/density_fill.rst`).
- Sign-off's corners scale capacitance only. The kit's own maximum and
  minimum rules spread wire resistance by about 17% (23% on Metal1). Setup at
  slow with the maximum resistance costs 2.6 ps (126 MHz) and 2.8 ps
  (151.2 MHz), and hold at fast with the minimum moves by -1.9 and +0.2 ps,
  with no endpoint failing (`runs/resistance_corners.rst`).
- The own timing sessions warn that `pix_clk` at 6.613 ns and `reg_clk` at
  20 ns have no common period. Every path between them is bounded by a
  maximum delay with no hold check, and sign-off's constrained and exceptions
  checks pass on the 151.2 MHz grade.
- The flow holds data transitions to 0.6 ns in every repair, a limit of its
  own that sign-off does not check. On sign-off's parasitics of the 126 MHz
  grade at slow, 67 nets are above it (9 above 1.0 ns, none above 1.5 ns),
  none on the worst setup path. All of them are in the buffer tree under the
  synthesized tie-high cell that holds 15,054 `RESET_B` pins, which the
  flow's timer takes as constant and never repairs. The next rebuild should
  tie those pins locally in groups of eight; the frozen layouts keep them
  (`runs/transition_nets.rst`).
- The SRAM macros are black boxes to DRC and LVS, as the kit provides them.
- The static IR figure assumes the chip grid of the integration notes
  (TopMetal2 straps every 200 um); the chip's own drop adds to it.
- Parasitics come from one extraction with the flow's pattern rules (the
  kit's OpenRCX patterns), which are nominal only. Sign-off scales every
  capacitance by 1.12 at the slow corner and 0.88 at the fast corner through
  the unit in each SPEF header and keeps the nominal resistance at both. The
  kit's minimum, nominal and maximum OpenRCX rules of its LibreLane set-up
  are used only as ratios (`make rcx-ratios`, `runs/extraction_corners.rst`).
- The hand-off views are built by `make views` and `make eco-views` and are
  not committed.

## Release

Release 1.4 is commit `efd41b4`, release 1.3 is commit `29c6785`, release 1.2 is
commit `9cb7a30`, release 1.1 is
commit `4abf03d` and release 1.0 is commit `7715531` (`doc/release_notes.rst`).
Each stays buildable from its own commit (`git checkout`, then
`make signoff`). Release 1.2 builds the 126 MHz grade alone, release 1.1 has
the kit's fill macros and eight density rows pending, and release 1.0 has no
fill and no density rules. The older copies of the locked limits lack what
the lock has gained since (the outline goal, the 151.2 MHz grade's limits and
the locked testbench files), so their lock checks report those differences
against the present lock.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | reference model and self-checking testbench (see `tb/README.rst`) |
| `eco/` | revision 2: the RTL and testbench patches, each grade's connection list, and the make rules of the change, its fill and its views (`eco/README.rst`) |
| `flow/` | technology set-up, constraints by mode, and the layout stages from floorplan to GDS and views |
| `signoff/` | sign-off configuration of each level, the locked limits, the IR feed points and the pending list of all four |
| `designs/` | the 151.2 MHz grade's design description, generated from `design.json` and its limits by `scripts/grade_design.py` |
| `scripts/`, `tests/` | the project's own checks and their bad-input cases |
| `doc/` | specification, direction term tables, interface, floorplan, memory map, integration notes, design review and release notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Building

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME` (for its IHP platform files), KLayout, Verilator, Python 3, and
the tools named in `tools/README.rst`. The `signoff` command is the project's
sign-off and must be installed; only its `SIGNOFF PASS` counts as signed off.

Every layout and record target works on one grade, chosen by `GRADE`
(`aloe_dms` by default, or `aloe_dms_151mhz`), in that grade's build folder.
`make test` and `make signoff` run both.

| Command | Result |
|---|---|
| `make test` | the CI test: the generated tables and design descriptions, sign-off's lock, design, bench, coverage and mutant checks, the register file's assertions, then for both grades side by side synthesis, the flow to the views (on the unfilled GDS) with their check, equivalence and its bad case (`make equivalence-case`), the early sign-off check, the macro, TopMetal2, scan and X checks and sign-off's layout checks, then each grade's revision 2 (the patched testbench and register checks, the change on the layout that the run routed, its views, its proof and bad case, sign-off's frozen check, its timing and spare records with their bad cases, and its floorplan check), then both grades' floorplan checks (the 151.2 MHz grade's abstract against the 126 MHz grade's) with their bad cases, and the fill's bad cases |
| `make synth` | `$(BUILD)/synth/aloe_dms.v` |
| `make views` | GDS, LEF, Liberty per corner and mode, netlist, SPEF per corner and SDC per mode in `$(BUILD)/layout/views/`, then their check (`doc/integration.rst`) |
| `make timing-classes CLASS_DB=cts.odb` | setup and hold by class of path on a stage's database: stage paths by unit, SRAM reads and inputs, the stabilizer loop, each port group and ready input, and the SRAM read's lead (`runs/grade_151mhz_trial.rst`) |
| `make gradient-picture` | each gradient direction's cells in a colour of its own on the placed design |
| `make density-report`, `make fill-timing` | density of every filled layer before and after fill, and the fill's effect on timing (`runs/density_fill.rst`) |
| `make check-fill-cases` | the fill's bad cases, each of which must stop it |
| `make rcx-ratios`, `make resistance-corners` | the kit's minimum and maximum extraction rules against their nominal (`runs/extraction_corners.rst`), and setup and hold with each layer's wire resistance scaled by their ratios (`runs/resistance_corners.rst`) |
| `make power-compare` | both grades' power by cell class and the workload's toggles a cycle, from their sign-off runs (`runs/power_grades.rst`) |
| `make records` | the limiting paths, clock insertion delays and hold buffers of the final layout from its sign-off run (`runs/timing_paths.rst`, `runs/clock_trees.rst`, and `_151mhz` for that grade) |
| `make layout-picture`, `make spare-picture`, `make fill-picture` | the pictures above (`LAYOUT_PICTURE=doc/images/layout_151mhz.png` for the faster grade), one spare cluster with the Metal3 and Metal4 fill round it (`doc/images/layout_spares.png`, `layout_fill.png`), and the fill detail in the fill record |
| `make directions` | trial synthesis at DIRECTIONS 4, 8 and 12 |
| `make memory-map` | the macro table of `doc/memory_map.rst` from the final DEF |
| `make bench` | every testbench run in the simulator |
| `make eco-layout` | revision 2 of the grade: the release database checked by its final DEF's checksum, the connection list found anew and held to `eco/connections_$(GRADE).txt`, the change routed and joined, and its DEF compared net by net with the release's (`runs/eco_revision2.rst`) |
| `make eco-fill`, `make eco-views` | revision 2's fill by the release's rules, compared layer by layer with the release's GDS, and its hand-off views in `$(BUILD)/eco1/layout/views/` with the abstract held to the release's |
| `make eco-equivalence`, `make eco-equivalence-case` | revision 2's netlist against the patched RTL in two steps, and the bad case without the ID change |
| `make eco-bench`, `make eco-checks`, `make eco-cases` | the patched testbench in the simulator; the floorplan, macro, TopMetal2, scan and X checks of revision 2; their bad cases |
| `make eco-timing`, `make eco-spares` | the new paths' setup and hold, and the spares and nets of the change, for its record |
| `make signoff` | both grades and both revision 2 levels rebuilt side by side, each level's whole sign-off run in turn, and the project's own checks of every level |

`make signoff` runs one whole sign-off at a time, because one run took up to
about 30 GB of the machine's 47 GB, and a second heavy job beside it gets
runs killed for memory. On 15 cores the release 1.4 commit took 2 h 50 min
for the three levels whose layouts were built, most of it in the kit's DRC
decks, each sign-off run taking 45 to 52 minutes; the layouts of all four
levels take 33 min from nothing.

CI runs `make test` (`.ci/run`, which installs the packages that the scripts
use, `patch` among them) with an empty `HOME`. It takes both grades in full,
side by side, and each grade's revision 2 on the layout that it routed. On a
fresh clone of commit `3bf9b0c` (release 1.4's content with its records) with
nothing else running it passed in 26 min 55 s, revision 2 included. An
earlier local run, started beside the release sign-off, was stopped because it
starved that run of memory. The equivalence proof runs in two steps (`tools/README.rst`) and
took 24 and 19 seconds for the two grades. Of sign-off it runs the lock,
design, bench, coverage, mutant and layout checks (placement, macros, grid,
routing, slack) and revision 2's frozen check, and it leaves to
`make signoff` the metal fill and sign-off's other checks: the kit's DRC, LVS
and density decks, gate-level simulation, the logic and crossing checks,
electrical, constraints, power, IR drop and the record comparison.

`build/` is expected to be a link to a scratch folder outside the checkout.
