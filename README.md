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

<img src="doc/images/layout.png" alt="routed layout" width="300">

**Status: signed off, release 1.0.** The RTL is frozen at `d91bfbf` (second
freeze, after the direction-scoring revision; the specification's section RTL
freeze). `make signoff` on a clean checkout of commit `7715531` rebuilt the
block from RTL to GDS and gave `SIGNOFF PASS` (30 checks passed; frozen,
rebuilt, levels and faults not applicable), and every own check passed beside
it (views, equivalence with the RTL, floorplan, withdrawn macro, TopMetal2,
scan shift through all nine chains, X check): `runs/release_1_0.rst`.
`signoff/pending` is empty. Release 1.0 is commit `7715531`.

## Targets and results

Figures are from the release sign-off run (sign-off 1.6d, `make signoff` on a
clean checkout of commit `7715531`) and the testbench runs it made; the record
run on `b07f1b4` gave the same figures. Timing is with extracted parasitics, 5% derates and
the locked uncertainties.

| Target | Required | Measured |
|---|---|---|
| Pixel clock, setup at slow (1.08 V, 125 C) | 126 MHz (7.936 ns), 250 ps uncertainty | +0.653 ns worst slack, no negative slack |
| Hold at fast (1.32 V, -40 C) | met, 50 ps uncertainty | +0.107 ns worst slack |
| Register clock | 50 MHz, asynchronous | met in the functional mode |
| Scan shift | 20 MHz | setup +6.665 ns, hold +0.107 ns |
| Throughput | two pixels a cycle | 2.000 pixels a cycle over the 1,920-pixel rows of the workload run (1,120-cycle line) |
| Latency | three line periods plus at most 24 cycles, unchanged | three line periods plus exactly 19 cycles, on every RGB beat of every run, RTL and both netlists (`runs/latency_results.rst`) |
| Output | bit-exact to the reference model | 12 of 12 runs, on the RTL and on both netlists from four starts each |
| Port budgets | 3.2, 4.0, 3.6 and 9 ns, scan 40% | met (sign-off's sdc and slack checks), port skew 0.065 ns |
| Outline | rectangle, aspect at most 1.6 | 1,895.04 x 2,094.12 um, aspect 1.105 |
| Starting utilization | 62% | 61.98% (79.3% after the clock tree, repair and ECO) |
| Routing layers | Metal1 to TopMetal1, TopMetal2 left to the chip | Metal2 to TopMetal1, no TopMetal2 |
| Static IR drop | at most 3% a rail at the workload's activity | 0.047% (0.56 mV), fed at the chip grid's crossings every 200 um |
| SRAM macros | 15 or fewer, none of the withdrawn 512x64 | 15 (14 of 512x32, one of 256x32), no 512x64 in netlist, DEF or GDS |
| DRC, LVS | clean, no waiver | 0 markers, LVS passes |
| Equivalence | final netlist equal to the RTL | proved by the equivalence step, and final equal to synthesized by sign-off |
| Mutants, coverage | 85% and 70%; 90% of lines and branches | 93.3% and 95%; 99.8% of lines and 99.8% of branches |
| Size | about 105,000 cells, 1.9 mm2 of cells | 81,933 cells at DIRECTIONS = 12, 1.85 mm2 placed; see below |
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
- The SRAM clock branch leads the registers by 1.44 to 1.49 ns at the slow
  corner, not the planned 0.4 ns (`runs/cts_sram_branch.rst`). It covers the
  macros' input hold with no hold buffers.
- Density rules are not run in DRC, and the SRAM macros are black boxes to DRC
  and LVS, as the kit provides them. The GDS has no metal density fill.
- The static IR figure assumes the chip grid of the integration notes
  (TopMetal2 straps every 200 um); the chip's own drop adds to it.
- The kit's extraction rules are nominal only; sign-off takes the slow and
  fast corners as 1.12 and 0.88 times their capacitance, and the three SPEF
  views hold the same RC values.
- CI took 36 minutes on a fresh clone of `7715531`, over the 30 aimed at,
  mostly in the equivalence proof of the final netlist and sign-off's layout
  checks.
- The hand-off views are built by `make views` and are not committed.

## Release

Release 1.0 is commit `7715531` (`doc/release_notes.rst`), whose clean-checkout
`make signoff` gave `SIGNOFF PASS` with every own check passing. From it on,
the released design stays buildable: later work changes it only in its own
scripts and configurations.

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
| `make test` | the CI test: the generated tables, sign-off's lock, design, bench, coverage and mutant checks, the register file's assertions, synthesis, the flow to the views with their check, equivalence, the early sign-off check, the floorplan, macro, TopMetal2, scan and X checks, and sign-off's layout checks |
| `make synth` | `build/synth/aloe_dms.v` |
| `make views` | GDS, LEF, Liberty per corner and mode, netlist, SPEF per corner and SDC per mode in `build/layout/views/`, then their check (`doc/integration.rst`) |
| `make directions` | trial synthesis at DIRECTIONS 4, 8 and 12 |
| `make memory-map` | the macro table of `doc/memory_map.rst` from the final DEF |
| `make bench` | every testbench run in the simulator |
| `make signoff` | a full rebuild, the whole sign-off run and the project's own checks |

`build/` is expected to be a link to a scratch folder outside the checkout.
