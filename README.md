# Aloe-DMS

Aloe-DMS is a temporally stabilized demosaic engine for a dashcam and
action-camera image signal processor. It takes Bayer raw from the sensor front
end at two 12-bit pixels per cycle and returns full RGB at two 36-bit pixels
per cycle, which is 1080p100 on a 2,240 x 1,125 raster at 126 MHz. A gradient
unit scores every candidate interpolation direction over a 5 x 5 window, a
stabilizer applies hysteresis against the previous frame's direction map at the
motion-compensated position and against the pixel to the left, and the green
and colour-difference units interpolate along the stabilized direction. The
block is `aloe_dms`, one flat level on IHP SG13G2 with 15 single-port SRAM
macros and no instance of the withdrawn 512x64 shape.

<img src="doc/images/layout.png" alt="routed layout" width="260">

**Not signed off at present.** The gradient and green units are being
rewritten so that every direction has its own score and its own green
candidate (the specification's sections Gradients and directions, and Green),
which reopens the RTL frozen at `dc0c111`, the outline and the layout. The
sign-off figures below belong to the earlier, smaller design: `make signoff` on
a clean checkout of commit `d05d2c6` gave `SIGNOFF PASS` there (30 checks
passed; frozen, rebuilt, levels and faults not applicable), and the project's
own checks passed beside it. They do not describe the present RTL.

## Targets and results

Figures are from the earlier design's sign-off run (sign-off 1.6d, commit `d05d2c6`, the
same figures as recorded in `runs/signoff.csv` from commit `1af59cb`), and from
the testbench runs of the same commit. Timing is
with extracted parasitics, 5% derates and the locked uncertainties.

| Target | Required | Measured |
|---|---|---|
| Pixel clock, setup at slow (1.08 V, 125 C) | 126 MHz (7.936 ns), 250 ps uncertainty | +0.558 ns worst slack, no negative slack |
| Hold at fast (1.32 V, -40 C) | met, 50 ps uncertainty | +0.033 ns worst slack |
| Register clock | 50 MHz, asynchronous | met in the functional mode |
| Scan shift | 20 MHz | setup +5.068 ns, hold +0.033 ns |
| Throughput | two pixels a cycle | 2.000 pixels a cycle (workload run) |
| Latency | three line periods plus at most 24 cycles, unchanged | three line periods plus exactly 19 cycles, on every RGB beat |
| Output | bit-exact to the reference model | 12 of 12 runs, on the RTL and on both netlists from four starts each |
| Port budgets | 3.2, 4.0, 3.6 and 9 ns, scan 40% | met (sign-off's sdc and slack checks) |
| Outline | rectangle, aspect at most 1.6 | 1,473.60 x 2,094.12 um, aspect 1.42 |
| Starting utilization | 62% | 62.15% (70.2% after the clock tree and repair) |
| Routing layers | Metal1 to TopMetal1, TopMetal2 left to the chip | Metal2 to TopMetal1, no TopMetal2 |
| Static IR drop | at most 3% a rail at the workload's activity | 0.05% (0.59 mV), fed at the chip grid's crossings every 200 um |
| SRAM macros | 15 or fewer, none of the withdrawn 512x64 | 15 (14 of 512x32, one of 256x32), no 512x64 in netlist, DEF or GDS |
| DRC, LVS | clean, no waiver | 0 markers, LVS passes |
| Equivalence | final netlist equal to the RTL | proved |
| Mutants, coverage | 85% and 70%; 90% of lines and branches | 93.3% and 95%; 99.8% of lines and 99.5% of branches |
| Size | about 105,000 cells, 1.9 mm2 of cells | 45,124 cells at DIRECTIONS = 12, 1.25 mm2 placed; see below |
| Power | (no target) | 70.2 mW at the typical corner, workload activity |

## Open items

- The design is far smaller than the planned 105,000 cells. Trial synthesis gave
  32,844, 37,146 and 44,757 cells at DIRECTIONS 4, 8 and 12
  (`runs/directions.rst`), so DIRECTIONS is set to 12, the accepted value
  nearest the plan, and no value in range comes near it. Function was neither
  padded nor cut. The outline was derived from the real cell area at 62%.
- The SRAM clock branch leads the registers by 1.46 ns at the slow corner, not
  the planned 0.4 ns (`runs/cts_sram_branch.rst`). It covers the macros' input
  hold with no hold buffers and leaves their input setup more than 2.8 ns.
- Density rules were not run in DRC, and the SRAM macros are black boxes to DRC
  and LVS, as the kit provides them.
- The static IR figure assumes the chip grid of the integration notes
  (TopMetal2 straps every 200 um); the chip's own drop adds to it.
- Three mutants of the last draw survive, and no test was found for them. A
  stuck resend condition in the register file's settings transfer only delays
  a write by up to five `reg_clk` cycles, within the specified 16. A stuck
  reset pin on the test-mode branch of a reset synchronizer only matters with
  `test_mode` high, which the testbench never sets. A missing reset on
  `settings_taking` only matters for a reset shorter than a clock cycle, below
  the specified 100 ns.
- The hand-off views are built by `make views` and are not committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | reference model and self-checking testbench (see `tb/README.rst`) |
| `flow/` | technology set-up, constraints by mode, and the layout stages from floorplan to GDS and views |
| `signoff/` | sign-off configuration, the locked limits, the IR feed points and the pending list |
| `scripts/`, `tests/` | the project's own checks and their bad-input cases |
| `doc/` | specification, interface, floorplan, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Building

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME` (for its IHP platform files), KLayout, Verilator, Python 3, and
the tools named in `tools/README.rst`. The `signoff` command is the project's
sign-off and must be installed; only its `SIGNOFF PASS` counts as signed off.

| Command | Result |
|---|---|
| `make test` | the CI test: sign-off's lock, design, bench and mutant checks, synthesis, the flow to the views, equivalence, the early sign-off check, the floorplan, macro, scan and X checks |
| `make synth` | `build/synth/aloe_dms.v` |
| `make views` | routed GDS, LEF, Liberty per corner, netlist, SPEF and SDC in `build/layout/views/` |
| `make bench` | every testbench run in the simulator |
| `make signoff` | a full rebuild, the whole sign-off run and the project's own checks |

`build/` is expected to be a link to a scratch folder outside the checkout.
