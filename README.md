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

**Status: release 1.1, sign-off open on eight of the kit's density rules.**
The RTL is frozen at `d91bfbf` (second freeze, after the direction-scoring
revision; the specification's section RTL freeze), with the outline, pins and
macro places of release 1.0. Release 1.1 adds spare cells for metal-only
fixes and metal fill, and runs the kit's density rules in sign-off.
`make signoff` on a clean checkout of commit `4abf03d` rebuilt the block from
RTL to the filled GDS and gave `SIGNOFF OPEN`: 29 checks passed, and drc failed
only on the density rules in `signoff/pending`, which the filled block cannot
meet (below). Every other rule of the kit's deck passed on the filled GDS, and
every own check passed beside it (`runs/release_1_1.rst`). Release 1.0 (commit `7715531`,
without fill or density rules) gave `SIGNOFF PASS` and stays the last release
signed off in full.

## Targets and results

Figures are from the sign-off run of the release 1.1 layout (sign-off 1.6d,
`signoff run --record` on the layout of commit `4abf03d`, the same layout that
the clean-checkout run rebuilt) and the testbench runs it made. Timing is with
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
| DRC, LVS | clean, no waiver | 0 markers of the main and extra rules on the filled GDS, LVS passes; 8 density rules open (below) |
| Density | the kit's density rules | Metal1 36.5%, Metal5 41.6%, Activ 35.3%, GatPoly 19.1% met; Metal2 26.3%, Metal3 29.0%, Metal4 34.3%, TopMetal1 20.4%, TopMetal2 0% open (`runs/density_fill.rst`) |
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
- Eight of the kit's density rules are not met and stand in
  `signoff/pending`, so sign-off ends open: the global minima of Metal2,
  Metal3 and Metal4 (26.3, 29.0 and 34.3% of 35%) and their 800 um windows
  over the logic strip (10, 10 and 2 windows under 25%), because the routes on
  a 0.48 um pitch leave few 1.84 um gaps for a 1 um fill square; TopMetal1
  (20.4% of 25%), whose 2.2 um supply straps the fill must keep 3 um from,
  since 4 um straps overflowed the routing beside the west column; and
  TopMetal2 (0%), the chip's layer (`runs/density_fill.rst`).
- The fill lives in the GDS alone and is not in the SPEF views. Measured once
  as grounded metal it costs 46 ps of setup at the slow corner.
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
- The kit's extraction rules are nominal only; sign-off takes the slow and
  fast corners as 1.12 and 0.88 times their capacitance, and the three SPEF
  views hold the same RC values.
- The hand-off views are built by `make views` and are not committed.

## Release

Release 1.1 is commit `4abf03d` and release 1.0 is commit `7715531`
(`doc/release_notes.rst`). Release 1.0 stays buildable from its own commit
(`git checkout 7715531`, then `make signoff`), with no fill and no density
rules. Its copy of the locked limits predates the outline goal that the lock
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
| `make test` | the CI test: the generated tables, sign-off's lock, design, bench, coverage and mutant checks, the register file's assertions, synthesis, the flow to the views (on the unfilled GDS) with their check, equivalence, the early sign-off check, the floorplan, macro, TopMetal2, scan and X checks, and sign-off's layout checks |
| `make synth` | `build/synth/aloe_dms.v` |
| `make views` | GDS, LEF, Liberty per corner and mode, netlist, SPEF per corner and SDC per mode in `build/layout/views/`, then their check (`doc/integration.rst`) |
| `make density-report`, `make fill-timing` | density of every filled layer before and after fill, and the fill's effect on timing (`runs/density_fill.rst`) |
| `make records` | the limiting paths, clock insertion delays and hold buffers of the final layout from its sign-off run (`runs/timing_paths.rst`, `runs/clock_trees.rst`) |
| `make layout-picture`, `make spare-picture` | the pictures above |
| `make directions` | trial synthesis at DIRECTIONS 4, 8 and 12 |
| `make memory-map` | the macro table of `doc/memory_map.rst` from the final DEF |
| `make bench` | every testbench run in the simulator |
| `make signoff` | a full rebuild, the whole sign-off run and the project's own checks |

CI runs `make test` (`.ci/run`, which installs the packages that the scripts
use). On a fresh clone of commit `4abf03d` with an empty `HOME` it passed in
27 min 49 s. Of sign-off it runs the lock, design, bench, coverage,
mutant and layout checks (placement, macros, grid, routing, slack), and it
leaves to `make signoff` the metal fill and sign-off's other checks: the kit's
DRC, LVS and density decks, gate-level simulation, the logic and crossing
checks, electrical, constraints, power, IR drop and the record comparison.

`build/` is expected to be a link to a scratch folder outside the checkout.
