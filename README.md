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
and cycle behaviour, so that chip integration can take either:

| Grade | Sign-off level | Pixel clock | Video on the 2,240 x 1,125 raster | Build folder |
|---|---|---|---|---|
| 126 MHz | `aloe_dms` (`signoff/aloe_dms.toml`) | 7.936 ns | 1080p100, 252 Mpixel/s | `build/` |
| 151.2 MHz | `aloe_dms_151mhz` (`signoff/aloe_dms_151mhz.toml`) | 6.613 ns | 1080p120, 302.4 Mpixel/s | `build/aloe_dms_151mhz/` |

<img src="doc/images/layout.png" alt="126 MHz grade, routed and filled" width="300">
<img src="doc/images/layout_151mhz.png" alt="151.2 MHz grade, routed and filled" width="300">

The pictures show the final layouts of the 126 MHz grade (left) and the
151.2 MHz grade (right) of release 1.3.

**126 MHz grade (`aloe_dms`): release 1.3, sign-off open on TM2.c alone.**
`make signoff` on a clean checkout of commit `29c6785` rebuilt both grades from
RTL to the filled GDS and gave `SIGNOFF OPEN` for this grade: 29 checks
passed, and drc failed only on TM2.c, the global TopMetal2 minimum, which
`signoff/pending` lists because TopMetal2 is the chip's layer
(`runs/release_1_3.rst`).

**151.2 MHz grade (`aloe_dms_151mhz`): release 1.3, sign-off open on TM2.c
alone.** The same run gave `SIGNOFF OPEN` for this grade: 29 checks
passed, and drc failed only on TM2.c. Every own check of both grades passed
beside them, the abstract of this grade included, which equals the 126 MHz
grade's.

The RTL changed in release 1.3 for the faster grade (the two ready inputs now
drive one select per register and no clock gate), so the 126 MHz grade was
rebuilt and signed off again. Release 1.0 (commit `7715531`, without fill or
density rules) gave `SIGNOFF PASS` and stays the last release signed off in
full.

## Targets and results

Figures are from the sign-off runs of release 1.3 (sign-off 1.6d,
`make signoff` on a clean checkout of commit `29c6785`, `runs/release_1_3.rst`)
and from the testbench runs they made. That run's layouts are byte for byte
those of the first release run, on commit `9503d3d`, from which the timing,
clock and power records are made. Timing is with extracted parasitics,
5% derates and the locked uncertainties, at the slow corner (1.08 V, 125 C)
for setup and the fast corner (1.32 V, -40 C) for hold. The SRAM read's lead
is the clock tree stage's own figure, and the density windows come from
`make density-report` on builds of the same flow (`runs/density_fill.rst`),
whose global densities equal those of the release run's density deck.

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
| Static IR drop | at most 3% a rail at the workload's activity | 0.048% | 0.066% |
| SRAM macros | 15 or fewer, none of the withdrawn 512x64 | 15 (14 of 512x32, one of 256x32), no 512x64 in netlist, DEF or GDS | the same |
| SRAM read lead at slow | at least 0.95 ns, macros to capture registers | 1.29 to 1.31 ns at the clock tree stage | 1.29 to 1.33 ns |
| DRC, LVS | clean, no waiver | 0 markers but TM2.c, LVS passes | the same |
| Density, Metal1 to Metal5 | 35 to 60% over the die, 25 to 75% in any 800 um window | 36.7, 36.3, 37.6, 42.4 and 40.3% on Metal1 to Metal5, worst windows 35.4, 30.1, 30.5, 33.9 and 27.3% | 36.9, 36.1, 38.0, 41.9 and 39.6%, worst windows 35.9, 29.6, 31.3, 31.9 and 27.3% |
| Density, TopMetal1 | 25 to 70% over the die | 40.1% | 39.2% |
| Density, TopMetal2 | 25 to 70% over the die | 0%, the chip's layer, pending | 0%, pending |
| Spare cells | about 1 to 2% of the cell area, every cell within about 150 um of a full cluster | 112 clusters, 1.70%, farthest cell 137.2 um | 113 clusters, 1.69%, farthest cell 139.9 um |
| Equivalence | final netlist equal to the RTL | proved in two steps, RTL to synthesized and synthesized to final, and final equal to synthesized by sign-off | the same |
| Mutants, coverage | 85% and 70%; 90% of lines and branches | 93.3% and 95%; 99.8% of lines and branches | the same RTL and testbench |
| Size | about 105,000 cells | 83,212 cells synthesized at DIRECTIONS = 12 | 85,477 cells |
| Power | (no target) | 112.6 mW at the typical corner, workload activity | 160.0 mW |

## Open items

- TM2.c (TopMetal2 at 0% of 25% over the die) stands in `signoff/pending` for
  both grades, so sign-off ends open. The block draws no TopMetal2, which the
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
- The 151.2 MHz grade draws 160.0 mW, where the plan expected about 136 mW
  (the 126 MHz grade's power times the clock ratio). The clock tree and the
  SRAMs scale with the clock, and the 24.9 mW of excess is in the flip-flops,
  logic and buffers. The two workload runs do not send the same image: the
  pixel pipeline's registers toggle 1.5 to 1.8 times as often a cycle at
  151.2 MHz, and `raw_data` 30% more, while the units fed from the DMA ports
  toggle equally (`runs/power_grades.rst`). The faster grade's power on the
  same image as the 126 MHz grade's was not measured.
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
  run) left eight survivors, 83.3% of all and 85.0% of control, under the
  85% bar, on the RTL of release 1.2 and of 1.3 alike. The testbench is
  locked and was not changed.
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
- The hand-off views are built by `make views` and are not committed.

## Release

Release 1.3 is commit `29c6785`, release 1.2 is commit `9cb7a30`, release 1.1 is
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
| `tb/` | reference model and self-checking testbench, locked (see `tb/README.rst`) |
| `flow/` | technology set-up, constraints by mode, and the layout stages from floorplan to GDS and views |
| `signoff/` | sign-off configuration of each grade, the locked limits, the IR feed points and the pending list of both |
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
| `make signoff` | both grades rebuilt side by side, each grade's whole sign-off run in turn, and the project's own checks |

`make signoff` runs one whole sign-off at a time, because one run of the
126 MHz grade took up to about 30 GB of the machine's 47 GB. On 15 cores it
took 1 h 33 min on the release 1.3 commit, most of it in the kit's DRC decks.

CI runs `make test` (`.ci/run`, which installs the packages that the scripts
use) with an empty `HOME`. It takes both grades in full, side by side. On a
fresh clone of commit `3ffec48` with nothing else running it passed in
20 min 14 s (19 min 46 s on `950c12b` before it). The equivalence proof runs
in two steps (`tools/README.rst`) and took 24 and 19 seconds for the two
grades there. A single proof from the RTL to
the routed netlist had taken 12 to 18 minutes a grade, and in one CI run it
ran out of its 30-minute budget. Of sign-off it runs the lock, design, bench,
coverage, mutant and layout checks (placement, macros, grid, routing, slack),
and it leaves to `make signoff` the metal fill and sign-off's other checks:
the kit's DRC, LVS and density decks, gate-level simulation, the logic and
crossing checks, electrical, constraints, power, IR drop and the record
comparison.

`build/` is expected to be a link to a scratch folder outside the checkout.
