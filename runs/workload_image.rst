Workload image at both periods
==============================

The record Power of the two grades found that the two grades' workload runs
(``+test=workload`` at ``+period_ns=7.936`` and ``6.613``) did not send the
same image: the pixel pipeline's registers toggled 1.5 to 1.8 times as often a
cycle in the 151.2 MHz run, and ``raw_data`` 30% more.

Cause
-----

The workload's first frame is a ramp with noise that the test draws from
``$urandom``. Verilator draws ``$urandom`` for all processes from one
sequence, and the testbench's ``pix_clk`` process drew from it in every cycle:
the values of the raw, map and vector ports while they are idle, and ready at
random. The power-up waits in nanoseconds and the register accesses run on
``reg_clk``, so the number of ``pix_clk`` cycles before the image is drawn,
and with it the point in the sequence where the image starts, follows the
period. The simulator gives each process its own sequence and sent the same
image at both periods already.

Fix
---

The per-cycle values now come from a 32-bit xorshift generator of the
testbench's own (commit ``6be11ff``), and only the test draws from
``$urandom``. The workload run prints the pixels taken at the raw port and a
checksum over their beats. Sign-off's bench check and ``make bench`` at each
grade's period gave:

=========================  =============  ===================  ===================
Testbench                  Simulator      7.936 ns             6.613 ns
=========================  =============  ===================  ===================
release 1.3, checksum      Verilator      ``d26fb034``         ``32a9ee4c``
line added
release 1.3, checksum      simulator      ``da6f103e``         ``da6f103e``
line added
``6be11ff``                Verilator      ``83d49220``         ``83d49220``
``6be11ff``                simulator      ``da6f103e``         ``da6f103e``
=========================  =============  ===================  ===================

Each run took 61,440 pixels. The release rows come from a copy of the release
testbench with only the checksum added, built in Verilator with the options
of ``scripts/run_bench.sh`` and run in the simulator through the bench hook.
The map and vector words of the Verilator runs were summed the same way in a
copy built on the mutation check's netlist, and were equal at both periods
too (``0c594a99`` and ``9bdd03da``). The runs still differ in the
``pix_clk`` cycles at which the frames start (46,139 and 46,263 cycles in
all), and with it in the random values on idle ports at a given point of the
raster.

In Verilator the 126 MHz grade's image changed as well, so the power figures
of both grades are to be renewed on ``6be11ff`` or later. The power check was
not run here.
