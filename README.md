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
and cycle behaviour, so that chip integration can take either. Both are
revision 2 of the register map, with a STATUS register and ID[7:0] at 2
(`doc/interface.rst`):

| Level | Sign-off configuration | Pixel clock | Video on the 2,240 x 1,125 raster | Build folder |
|---|---|---|---|---|
| 126 MHz | `aloe_dms` (`signoff/aloe_dms.toml`) | 7.936 ns | 1080p100, 252 Mpixel/s | `build/` |
| 151.2 MHz | `aloe_dms_151mhz` (`signoff/aloe_dms_151mhz.toml`) | 6.613 ns | 1080p120, 302.4 Mpixel/s | `build/aloe_dms_151mhz/` |

<img src="doc/images/layout.png" alt="126 MHz grade, routed and filled" width="300">
<img src="doc/images/layout_151mhz.png" alt="151.2 MHz grade, routed and filled" width="300">

The pictures show the final layouts of the 126 MHz grade (left) and the
151.2 MHz grade (right) of release 1.5.

**Both grades: release 1.5, sign-off open on TM2.c and the power goal.**
`make signoff` on a fresh clone of commit `9815f23` (sign-off 1.6d, 1 h 35 min)
built both grades from the RTL and gave `SIGNOFF OPEN` for each with 28
checks passed, the record check among them. drc failed only on TM2.c, the
global TopMetal2 minimum, which `signoff/pending` lists because TopMetal2 is
the chip's layer, and goals failed only on `power_mw`, the locked goals of
99.3 and 118.6 mW that a later release is to meet, which `signoff/pending`
lists with the figures of 110.2 and 135.1 mW. Every own check of both grades
passed beside them (floorplan, macros, TopMetal2, fill cases, views, scan and
X checks). The final DEFs are byte for byte those of the candidate runs that
recorded the figures (`runs/release_1_5.rst`). Release 1.0 (commit `7715531`, without fill or density rules)
gave `SIGNOFF PASS` and stays the last release signed off in full.

Release 1.5 lays both grades out anew from the RTL of revision 2, in which
each domain of the register file registers its view of the other domain's
reset once in its own clock (`runs/reset_views.rst`). Release 1.4 had made
revision 2 in metal alone on the release 1.3 layouts. Its patches, make rules
and two sign-off levels (`aloe_dms_eco1`, `aloe_dms_151mhz_eco1`) stay under
`eco/`, outside the build and CI, and run at commit `d0a439f`.

## Targets and results

Figures are from the candidate sign-off runs of release 1.5 (sign-off 1.6d,
on the layouts of commit `ab0fdc5`, which the release run of `9815f23`
rebuilt byte for byte and whose figures its record check held within 2%,
`runs/release_1_5.rst`) and from the testbench runs they made, and the timing
and clock records are made from those runs. Timing is with extracted
parasitics, 5% derates and the locked uncertainties, at the slow corner
(1.08 V, 125 C) for setup and the fast corner (1.32 V, -40 C) for hold. The
SRAM read's lead is the clock tree stage's own figure, and the density
windows come from `make density-report` on the same layouts, whose global
densities equal those of the sign-off density deck to 0.1%.

| Target | Required | 126 MHz grade | 151.2 MHz grade |
|---|---|---|---|
| Pixel clock, setup at slow | 7.936 ns or 6.613 ns, 250 ps uncertainty | +0.892 ns worst slack | +0.181 ns worst slack |
| Hold at fast | met, 50 ps uncertainty | +0.089 ns | +0.113 ns |
| Register clock | 50 MHz, asynchronous | met (sign-off's slack check) | met (sign-off's slack check) |
| Scan shift | 20 MHz | setup +6.438 ns, hold +0.089 ns | setup +5.185 ns, hold +0.113 ns |
| Throughput | two pixels a cycle | 2.000 pixels a cycle over the workload's 1,920-pixel rows | the same |
| Latency | three line periods plus exactly 19 cycles | exactly 19, on every RGB beat of every run | the same |
| Output | bit-exact to the reference model | 12 of 12 runs, RTL and both netlists | the same |
| Port budgets | 3.2, 4.0, 3.6 and 9 ns, scan 40% | met, port skew 0.068 ns (limit 0.5) | met, port skew 0.102 ns |
| Outline | the 126 MHz grade's, 1,895.04 x 2,094.12 um | as frozen | the same, with the same pins and macros (abstract compared) |
| Starting utilization | 62% | 62.42% (81.3% after clock tree, repair and spares) | 63.72% (82.7%) |
| Routing layers | Metal1 to TopMetal1, TopMetal2 left to the chip | Metal2 to TopMetal1, no TopMetal2 | the same |
| Static IR drop | at most 3% a rail at the workload's activity | 0.052% | 0.072% |
| SRAM macros | 15 or fewer, none of the withdrawn 512x64 | 15 (14 of 512x32, one of 256x32), no 512x64 in netlist, DEF or GDS | the same |
| SRAM read lead at slow | at least 0.95 ns, macros to capture registers | 1.28 to 1.36 ns at the clock tree stage | 1.28 to 1.31 ns |
| DRC, LVS | clean, no waiver | 0 markers but TM2.c, LVS passes | the same |
| Density, Metal1 to Metal5 | 35 to 60% over the die, 25 to 75% in any 800 um window | 36.8, 37.0, 39.1, 43.5 and 40.2% on Metal1 to Metal5, worst windows 35.2, 29.7, 33.1, 33.7 and 27.3% | 37.0, 35.7, 37.9, 42.3 and 40.1%, worst windows 35.9, 27.5, 30.9, 32.7 and 29.4% |
| Density, TopMetal1 | 25 to 70% over the die | 40.5% | 37.6% |
| Density, TopMetal2 | 25 to 70% over the die | 0%, the chip's layer, pending | 0%, pending |
| Spare cells | about 1 to 2% of the cell area, every cell within about 150 um of a full cluster | 113 clusters, 1.72%, farthest cell 137.0 um | 113 clusters, 1.69%, farthest cell 138.7 um |
| Equivalence | final netlist equal to the RTL | proved in two steps, RTL to synthesized and synthesized to final, and final equal to synthesized by sign-off | the same |
| Mutants, coverage | 85% and 70%; 90% of lines and branches | 96.7% and 100%; 99.8% of lines and branches | the same RTL and testbench |
| Size | about 105,000 cells | 83,097 cells synthesized at DIRECTIONS = 12 | 85,376 cells |
| Power | (no target in the requirements; the locked goal of a later release is 99.3 and 118.6 mW) | 110.2 mW at the typical corner, workload activity, pending against the goal | 135.1 mW, pending |

## Open items

- TM2.c (TopMetal2 at 0% of 25% over the die) stands in `signoff/pending` for
  both grades, so sign-off ends open. The block draws no TopMetal2, which the
  requirements give to the chip's grid, and the chip's fill must meet it.
- The locked limits carry power goals of 99.3 mW (126 MHz) and 118.6 mW
  (151.2 MHz), each 10% below release 1.4's figure, for a later release. They
  stand in `signoff/pending` with release 1.5's 110.2 and 135.1 mW, and no
  power work is in this release. The 151.2 MHz grade's power rose from
  131.8 mW in release 1.4 with its new layout; the comparison of the two
  grades in `runs/power_grades.rst` is release 1.4's and was not made again.
- The design is below the planned 105,000 cells. With every direction scored
  on its own terms, trial synthesis gave 38,125, 61,006 and 81,948 cells at
  DIRECTIONS 4, 8 and 12 (`runs/directions.rst`), so DIRECTIONS is 12, the
  accepted value nearest the plan. Release 1.5 synthesizes 83,097 cells at
  126 MHz and 85,376 at 151.2 MHz. Function was neither padded nor cut.
- The locked limit `cells = 210000` is a ceiling at twice the estimate, not
  the planned size.
- Releases 1.4 and 1.5 both read ID[7:0] as 2. The reset fix changes no
  register, so firmware cannot tell the two apart.
- The two flip-flops that register each domain's view of the other's reset
  take an asynchronously asserted net and have a full cycle to resolve
  (6.6 ns or more). No MTBF figure was computed (`runs/reset_views.rst`).
- The register file's reset checks are assertions bound in
  `make register-checks`, which CI runs; sign-off's bench and mutation runs
  cannot bind them. The stimulus places resets inside the capture cycles by
  the testbench's own knowledge of the transfer latency, and only the printed
  hit lines would show a change of that latency. Of the watched signals,
  `settings_write`, `settings_done` and `status_arrived` come from
  flip-flops alone and were never seen to move off an edge, and no port test
  shows which settings word a register reset discards. The testbench does not
  check the interface rule that a frame accepted at least 1 us after
  `reg_rst_n` rises runs on the reset values.
- The vector macro's south-west corner is where global route overflows when
  the pocket below the east column fills. The rows there are now cut, and
  both grades route with no gcell edge over capacity before or after repair;
  five tries of the pocket's density had moved the overflow between the
  grades (`runs/reset_views.rst`).
- The 151.2 MHz grade keeps +0.181 ns of setup at slow, on a gradient adder
  (+0.397 ns in release 1.3, limited by SRAM reads, which keep +0.296 ns).
- The SRAM read's lead is made by buffers ahead of each memory unit's capture
  clock gate (`runs/grade_151mhz_closure.rst`). No scan chain now begins or
  ends behind those gates, so the capture registers are not port registers,
  and the port skew fell from 0.487 to 0.068 ns at 126 MHz.
- Keeping each gradient direction's term registers with its adders in the
  placement was tried in two forms and lost setup slack both times
  (`runs/grade_151mhz_closure.rst`). It is in the flow as an option, off.
- The unique best direction on an edge is specified and checked for edges
  that rise over 2 pixels. Sharper edges are not held at D = 8 and 12. At
  D = 12 neither is an edge that red or blue carries alone, or with green and
  the centre's colour stepping little beside it, at 30, 60, 120 and 150
  degrees through a centre of the other of these two colours. The failing
  cases are in the specification, section Gradients and directions; the
  sweep that bounds them is in `runs/model_direction_checks.rst`, and the
  model check's colour pairs hold no such edge.
- With `test_mode` high, a settings transfer that starts as a pixel reset ends
  can be lost, because the resets bypass the synchronizers. The interface
  specification restricts resets in function to `test_mode` low; the RTL is
  unchanged.
- One mutant survives sign-off's mutation run on the release 1.5 RTL (the
  register reset view stuck on its `test_mode` branch). Sign-off's run cannot
  bind the register file's assertions, and on a copy of the RTL with that
  mutant `make register-checks` fails (`tb/README.rst`). The second draw of
  mutants (seed 2) was made on the release 1.3 RTL, 86.7% of all and 90% of
  control, and its six survivors change no port in any run
  (`runs/mutants_seed2.rst`). It was not drawn again.
- Into free banks the vector port takes two words in any three cycles while
  no pixel row is stabilized, and at least one word in any three while rows
  are, since each block's vector read takes the macro for a cycle. No higher
  rate over a longer window holds in every case (specification, section
  Previous map and vectors).
- At 151.2 MHz even the first read that the register bus allows after a
  settings write can return `SETTINGS_BUSY` as 0, since three pixel clock
  periods are shorter than one register clock period (8 of 527 writes in the
  release 1.4 testbench over 17 seeds). The interface specification tells
  firmware not to wait for a 1.
- Sign-off allows twelve bench runs and the design has twelve, so the STATUS
  tests run at the end of `+test=settings_race`, and the reset points inside
  the capture cycles at the end of `+test=reset_sweep`.
- The fill lives in the GDS alone and is not in the SPEF views, since
  sign-off extracts from the routed database, which holds no fill. Measured
  as grounded metal on builds of the release 1.3 flow it cost 0.043 ns of
  setup at 126 MHz and gained 0.055 ns at 151.2 MHz (`runs/density_fill.rst`).
  It was not measured on the release 1.5 layouts.
- Sign-off's corners scale capacitance only. The kit's own maximum and
  minimum rules spread wire resistance by about 17% (23% on Metal1). On the
  release 1.3 layouts setup at slow with the maximum resistance cost 2.6 ps
  (126 MHz) and 2.8 ps (151.2 MHz) (`runs/resistance_corners.rst`). It was not
  measured again.
- The own timing sessions warn that `pix_clk` at 6.613 ns and `reg_clk` at
  20 ns have no common period. Every path between them is bounded by a
  maximum delay with no hold check, and sign-off's constrained and exceptions
  checks pass on the 151.2 MHz grade.
- The flow holds data transitions to 0.6 ns in every repair, a limit of its
  own that sign-off does not check. On sign-off's parasitics of the 126 MHz
  grade at slow, 64 nets are above it (4 above 1.0 ns, none above 1.5 ns),
  none on the worst setup path. On release 1.3 all such nets were traced to
  the buffer tree under the synthesized tie-high cell that holds the
  registers' `RESET_B` pins, which the flow's timer takes as constant
  (`runs/transition_nets.rst`). Tying those pins locally was left out of
  release 1.5, which carries the reset fix alone, and its 64 nets were not
  traced again.
- The SRAM macros are black boxes to DRC and LVS, as the kit provides them.
- The static IR figure assumes the chip grid of the integration notes
  (TopMetal2 straps every 200 um); the chip's own drop adds to it.
- Parasitics come from one extraction with the flow's pattern rules (the
  kit's OpenRCX patterns), which are nominal only. Sign-off scales every
  capacitance by 1.12 at the slow corner and 0.88 at the fast corner through
  the unit in each SPEF header and keeps the nominal resistance at both. The
  kit's minimum, nominal and maximum OpenRCX rules of its LibreLane set-up
  are used only as ratios (`make rcx-ratios`, `runs/extraction_corners.rst`).
- The hand-off views are built by `make views` and are not committed.

## Release

Release 1.5 is commit `9815f23`, release 1.4 is commit `efd41b4`, release
1.3 is commit `29c6785`, release 1.2 is commit `9cb7a30`, release 1.1 is
commit `4abf03d` and release 1.0 is commit `7715531` (`doc/release_notes.rst`).
Each stays buildable from its own commit (`git checkout`, then
`make signoff`). Release 1.4's revision 2 levels run at commit `d0a439f`,
whose Makefile still includes the metal change. Release 1.2 builds the
126 MHz grade alone, release 1.1 has the kit's fill macros and eight density
rows pending, and release 1.0 has no fill and no density rules. The older
copies of the locked limits lack what the lock has gained since (the outline
goal, the 151.2 MHz grade's limits, the locked testbench files and the power
goals), so their lock checks report those differences against the present
lock.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | reference model and self-checking testbench (see `tb/README.rst`) |
| `eco/` | release 1.4's metal change of revision 2 and its two sign-off levels, outside the build and CI (`eco/README.rst`) |
| `flow/` | technology set-up, constraints by mode, and the layout stages from floorplan to GDS and views |
| `signoff/` | sign-off configuration of each grade, the locked limits, the IR feed points and the pending list |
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
| `make test` | the CI test: the generated tables and design descriptions, sign-off's lock, design, bench, coverage and mutant checks, the register file's assertions, then for both grades side by side synthesis, the flow to the views (on the unfilled GDS) with their check, equivalence and its bad case (`make equivalence-case`), the early sign-off check, the macro, TopMetal2, scan and X checks and sign-off's layout checks, then both grades' floorplan checks (the 151.2 MHz grade's abstract against the 126 MHz grade's) with their bad cases, and the fill's bad cases |
| `make register-checks` | the register file's bound assertions on `settings_race`, `resets,test_mode` and `reset_sweep` (`tb/README.rst`) |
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
| `python3 scripts/edge_colours.py` | the scores of edges whose colours step by different amounts, by the specification's rules, at D = 4, 8 and 12 (`runs/model_direction_checks.rst`); it prints figures and does not pass or fail |
| `make memory-map` | the macro table of `doc/memory_map.rst` from the final DEF |
| `make bench` | every testbench run in the simulator |
| `make signoff` | both grades rebuilt side by side, each grade's whole sign-off run in turn, and the project's own checks of both |

`make signoff` runs one whole sign-off at a time, because one run took up to
about 30 GB of the machine's 47 GB, and a second heavy job beside it gets
runs killed for memory. On 15 cores both grades' layouts took 17 min from
the synthesized netlists, and each grade's whole sign-off run 38 to 42
minutes, over half of it in the kit's DRC decks, and `make signoff` on a fresh
clone 1 h 35 min in all (`runs/release_1_5.rst`).

CI runs `make test` (`.ci/run`, which installs the packages that the scripts
use) with an empty `HOME`. It takes both grades in full, side by side. On a
fresh clone of commit `9484980` with nothing else running it passed in
22 min 2 s and rebuilt both release DEFs byte for byte.
The equivalence proof runs in two steps (`tools/README.rst`). Of sign-off CI
runs the lock, design, bench, coverage, mutant and layout checks (placement,
macros, grid, routing, slack), and it leaves to `make signoff` the metal fill
and sign-off's other checks: the kit's DRC, LVS and density decks, gate-level
simulation, the logic and crossing checks, electrical, constraints, power, IR
drop and the record comparison.

`build/` is expected to be a link to a scratch folder outside the checkout.
