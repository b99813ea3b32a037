# Aloe-DMS

Aloe-DMS is a temporally stabilized demosaic engine for a dashcam and
action-camera image signal processor. It takes Bayer raw from the sensor front
end at two 12-bit pixels per cycle and returns full RGB at two 36-bit pixels
per cycle, which is 1080p100 on a 2,240 x 1,125 raster at 126 MHz. A gradient
unit scores each of 12 interpolation directions on its own nine interpolated
terms over a 5 x 5 window, a stabilizer applies hysteresis against the
previous frame's direction map at the motion-compensated position and against
the pixel to the left, the green interpolator takes each direction's own
candidate along the stabilized direction, and the colour-difference unit
fills red and blue. The block is `aloe_dms`, one flat level on IHP SG13G2
with 15 single-port SRAM macros and no instance of the withdrawn 512x64
shape.

<img src="doc/images/layout.png" alt="routed and filled layout" width="300">
<img src="doc/images/layout_spares.png" alt="a spare-cell cluster among the cells" width="300">
<img src="doc/images/layout_fill.png" alt="metal3 and metal4 fill round it" width="300">

The pictures show the final layout, one of the 112 spare-cell clusters
(highlighted, at the stabilizer loop, 72 x 48 um) and the Metal3 and Metal4
wires and fill round it.

**Status: release 1.2, sign-off open on TM2.c alone.**
The RTL is frozen at `d91bfbf` (second freeze, after the direction-scoring
revision; the specification's section RTL freeze), with the outline, pins,
macro places and spare cells of release 1.1 and the same routed database.
Release 1.2 replaces the metal fill of Metal2 to Metal4 and TopMetal1 with the
flow's own fill, shaped to the free space and kept clear of the critical
wires, so that the block meets the kit's density rules inside its outline.
`make signoff` on a clean checkout of commit `9cb7a30` rebuilt the block from
RTL to the filled GDS and gave `SIGNOFF OPEN`: 29 checks passed, and drc
failed only on TM2.c, the global TopMetal2 minimum, which `signoff/pending`
lists because TopMetal2 is the chip's layer. Every other rule of the kit's
deck passed on the filled GDS, the density rules of Metal1 to TopMetal1
included, and every own check passed beside it (`runs/release_1_2.rst`).
Release 1.0 (commit `7715531`, without fill or density rules) gave
`SIGNOFF PASS` and stays the last release signed off in full.

## Targets and results

Figures are from the sign-off run of the release 1.1 layout (sign-off 1.6d,
`signoff run --record` on the layout of commit `4abf03d`), whose routed
database the clean-checkout run of release 1.2 (commit `9cb7a30`) rebuilt byte
for byte, and from the testbench runs it made. Density and DRC are from the
release 1.2 run. Timing is with
extracted parasitics, 5% derates and the locked uncertainties.

| Target | Required | Measured |
|---|---|---|
| Pixel clock, setup at slow (1.08 V, 125 C) | 126 MHz (7.936 ns), 250 ps uncertainty | +0.388 ns worst slack, no negative slack (1.0: +0.653 ns) |
| Hold at fast (1.32 V, -40 C) | met, 50 ps uncertainty | +0.102 ns worst slack (1.0: +0.107 ns) |
| Register clock | 50 MHz, asynchronous | setup +9.935 ns (slow), hold +0.105 ns (fast), worst at the `reg_wdata` inputs (`runs/timing_paths.rst`) |
| Scan shift | 20 MHz | setup +6.366 ns, hold +0.102 ns |
| Throughput | two pixels a cycle | 2.000 pixels a cycle over the 1,920-pixel rows of the workload run (1,120-cycle line) |
| Latency | three line periods plus at most 24 cycles, unchanged | three line periods plus exactly 19 cycles, on every RGB beat of every run, RTL and both netlists (`runs/latency_results.rst`) |
| Output | bit-exact to the reference model | 12 of 12 runs, on the RTL and on both netlists from four starts each |
| Port budgets | 3.2, 4.0, 3.6 and 9 ns, scan 40% | met (sign-off's sdc and slack checks), port skew 0.064 ns |
| Outline | rectangle, aspect at most 1.6 | 1,895.04 x 2,094.12 um, aspect 1.105, as frozen |
| Starting utilization | 62% | 61.98% (79.8% after the clock tree, repair, spares and ECO) |
| Routing layers | Metal1 to TopMetal1, TopMetal2 left to the chip | Metal2 to TopMetal1, no TopMetal2 |
| Static IR drop | at most 3% a rail at the workload's activity | 0.057% (0.69 mV), fed at the chip grid's crossings every 200 um |
| SRAM macros | 15 or fewer, none of the withdrawn 512x64 | 15 (14 of 512x32, one of 256x32), no 512x64 in netlist, DEF or GDS |
| DRC, LVS | clean, no waiver | 0 markers of the main and extra rules on the filled GDS, LVS passes; TM2.c open (below) |
| Density, Activ and GatPoly | 35% and 15% over the die, 25% in any 800 um window (Activ) | 35.3% and 19.1%, Activ's worst window 34.2% |
| Density, Metal1 | 35 to 60% over the die, 25 to 75% in any 800 um window | 36.5%, windows 35.5 to 38.6% |
| Density, Metal2 | as Metal1 | 37.5%, windows 31.6 to 39.6% |
| Density, Metal3 | as Metal1 | 39.0%, windows 32.1 to 41.4% |
| Density, Metal4 | as Metal1 | 43.6%, windows 34.0 to 48.8% |
| Density, Metal5 | as Metal1 | 41.6%, windows 30.2 to 48.6% |
| Density, TopMetal1 | 25 to 70% over the die | 40.8% (windows 34.8 to 47.1%) |
| Density, TopMetal2 | 25 to 70% over the die | 0%, the chip's layer, pending (`runs/density_fill.rst`) |
| Spare cells | about 1 to 2% of the cell area, every cell within about 150 um of a full cluster | 112 clusters, 1,904 cells and 560 ties, 1.76%, farthest cell 142.4 um |
| Equivalence | final netlist equal to the RTL | proved by the equivalence step with the spares in, and final equal to synthesized by sign-off |
| Mutants, coverage | 85% and 70%; 90% of lines and branches | 93.3% and 95%; 99.8% of lines and 99.8% of branches |
| Size | about 105,000 cells, 1.9 mm2 of cells | 81,933 cells at DIRECTIONS = 12 without the spares, 1.86 mm2 placed with them; see below |
| Power | (no target) | 113.1 mW at the typical corner, workload activity |

## Open items

- The design is below the planned 105,000 cells. With every direction scored
  on its own terms, trial synthesis gave 38,125, 61,006 and 81,948 cells at
  DIRECTIONS 4, 8 and 12 (`runs/directions.rst`), so DIRECTIONS is 12, the
  accepted value nearest the plan, at 78% of it. Function was neither padded
  nor cut, and the planned size is corrected there to about 82,000 cells.
- The locked limit `cells = 210000` is a ceiling at twice the estimate, not
  the planned size.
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
  (`tb/README.rst`).
- The SRAM clock branch leads the registers' mean arrival by 1.24 ns at the
  slow corner in release 1.1 (1.084 against 2.322 ns, `runs/clock_trees.rst`),
  not the planned 0.4 ns (`runs/cts_sram_branch.rst`). It covers the macros'
  input hold with no hold buffers.
- TM2.c (TopMetal2 at 0% of 25% over the die) stands in `signoff/pending`,
  so sign-off ends open. The block draws no TopMetal2, which the
  requirements give to the chip's grid, and the chip's fill must meet it.
- The fill lives in the GDS alone and is not in the SPEF views, since
  sign-off extracts from the routed database, which holds no fill. Measured
  as grounded metal it costs 16 ps of setup at the slow corner, with the own
  fill kept clear of the critical wires (128 ps without that,
  `runs/density_fill.rst`).
- Setup fell from +0.653 to +0.388 ns, because the placement changed round
  the spare cells. The worst path now runs from a gradient term register,
  whose single-strength flop drives 136 fF over 509 um, through an adder carry
  chain to a direction sum. A data transition limit of 0.6 ns (1.8% more cell
  area) and a 0.3 ns setup margin in repair (which left one open and 204
  antenna nets in routing) were costed or tried and are not in 1.1
  (`runs/timing_paths.rst`).
- The SRAM macros are black boxes to DRC and LVS, as the kit provides them.
- The static IR figure assumes the chip grid of the integration notes
  (TopMetal2 straps every 200 um); the chip's own drop adds to it.
- Parasitics come from one extraction with the flow's pattern rules (the
  kit's OpenRCX patterns), which are nominal only. Sign-off scales every
  capacitance by 1.12 at the slow corner and 0.88 at the fast corner through
  the unit in each SPEF header and keeps the nominal resistance at both, so
  the three SPEF views hold the same numbers under different capacitance
  units. The kit also ships minimum, nominal and maximum OpenRCX rules in its
  LibreLane set-up. Their nominal is 1.6 to 3.7 times the flow's total
  capacitance on Metal1 to Metal5, so they are not used as corners. Only
  their own max/nom and min/nom ratios were compared with sign-off's factors
  (`make rcx-ratios`, `runs/extraction_corners.rst`). Coupling spreads by
  1.09 to 1.11 and 0.87 to 0.94 on Metal1 to TopMetal1, and the median total
  capacitance by 1.110 to 1.120 and 0.863 to 0.902, which sign-off's factors
  cover except Metal3 at the minimum (0.859 to 0.868). Ground capacitance
  spreads to 1.18 and 0.83, and wire resistance to 1.17 and 0.83 (1.23 and
  0.77 on Metal1), which sign-off does not cover.
- The hand-off views are built by `make views` and are not committed.

## Release

Release 1.2 is commit `9cb7a30`, release 1.1 is commit `4abf03d` and release
1.0 is commit `7715531` (`doc/release_notes.rst`). Each stays buildable from
its own commit (`git checkout`, then `make signoff`). Release 1.1 has the
kit's fill macros and eight density rows pending, and release 1.0 has no fill
and no density rules. Its copy of the locked limits predates the outline goal that the lock
now holds, so its lock check reports that one difference against the present
lock.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | reference model and self-checking testbench (see `tb/README.rst`) |
| `flow/` | technology set-up, constraints by mode, and the layout stages from floorplan to GDS and views |
| `signoff/` | sign-off configuration, the locked limits, the IR feed points and the pending list |
| `scripts/`, `tests/` | the project's own checks and their bad-input cases |
| `doc/` | specification, direction term tables, interface, floorplan, memory map, integration notes, design review and release notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Building

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME` (for its IHP platform files), KLayout, Verilator, Python 3, and
the tools named in `tools/README.rst`. The `signoff` command is the project's
sign-off and must be installed; only its `SIGNOFF PASS` counts as signed off.

| Command | Result |
|---|---|
| `make test` | the CI test: the generated tables, sign-off's lock, design, bench, coverage and mutant checks, the register file's assertions, synthesis, the flow to the views (on the unfilled GDS) with their check, equivalence, the early sign-off check, the floorplan, macro, TopMetal2, fill-case, scan and X checks, and sign-off's layout checks |
| `make synth` | `build/synth/aloe_dms.v` |
| `make views` | GDS, LEF, Liberty per corner and mode, netlist, SPEF per corner and SDC per mode in `build/layout/views/`, then their check (`doc/integration.rst`) |
| `make density-report`, `make fill-timing` | density of every filled layer before and after fill, and the fill's effect on timing (`runs/density_fill.rst`) |
| `make check-fill-cases` | the fill's bad cases, each of which must stop it |
| `make rcx-ratios` | the kit's minimum and maximum extraction rules against their nominal (`runs/extraction_corners.rst`) |
| `make records` | the limiting paths, clock insertion delays and hold buffers of the final layout from its sign-off run (`runs/timing_paths.rst`, `runs/clock_trees.rst`) |
| `make layout-picture`, `make spare-picture`, `make fill-picture` | the pictures above and the fill detail in the fill record |
| `make directions` | trial synthesis at DIRECTIONS 4, 8 and 12 |
| `make memory-map` | the macro table of `doc/memory_map.rst` from the final DEF |
| `make bench` | every testbench run in the simulator |
| `make signoff` | a full rebuild, the whole sign-off run and the project's own checks |

CI runs `make test` (`.ci/run`, which installs the packages that the scripts
use). On a fresh clone of commit `aea9d13` (the build of release 1.2 with its
records) with an empty `HOME` it passed in 28 min 31 s on an idle machine,
and in 34 min 28 s on commit `9877ec8` with the release run beside it. Of sign-off it runs the lock, design, bench, coverage,
mutant and layout checks (placement, macros, grid, routing, slack), and it
leaves to `make signoff` the metal fill and sign-off's other checks: the kit's
DRC, LVS and density decks, gate-level simulation, the logic and crossing
checks, electrical, constraints, power, IR drop and the record comparison.

`build/` is expected to be a link to a scratch folder outside the checkout.
