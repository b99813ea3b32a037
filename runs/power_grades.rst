Power of the two grades
=======================

Sign-off's power check gives 112.6 mW for the 126 MHz grade and 160.0 mW for
the 151.2 MHz grade, both at the typical corner with the activity of the
testbench's workload run at each grade's own period. They come from the
release 1.3 run (commit ``9503d3d``). The clock ratio of 1.200 alone would
take the 126 MHz figure to 135.1 mW, so the faster grade draws 24.9 mW more
than its clock explains. The tables below were made by ``make power-compare``
from that run's two sign-off folders (``build/signoff/aloe_dms`` and
``build/signoff/aloe_dms_151mhz``).

``scripts/power_compare.py`` sums sign-off's power per instance
(``power/instances.tsv``) by cell class, and reads the toggle rates that
sign-off applied (``activity/activity.tcl``), divided by each run's own
``pix_clk`` frequency to give toggles a cycle. It stops on a line of the
activity table that it cannot parse, which was seen once on a broken copy.

By cell class
-------------

===========================  =============  ===============  ==========  ============  ======================  =========
Class                        Cells 126 MHz  Cells 151.2 MHz  126 MHz mW  151.2 MHz mW  Scaled by frequency mW  Excess mW
===========================  =============  ===============  ==========  ============  ======================  =========
flip-flops                   16,032         16,033           56.01       77.65         67.20                   +10.45
clock tree and gates         3,602          3,645            21.02       24.04         25.22                   -1.19
SRAM macros                  15             15               17.32       21.02         20.78                   +0.24
logic                        58,172         60,821           8.79        18.99         10.55                   +8.45
other buffers and inverters  28,025         27,967           9.07        17.72         10.88                   +6.84
hold buffers                 2,999          2,073            0.41        0.60          0.49                    +0.10
fill, ties and diodes        80,613         73,883           0.00        0.00          0.00                    -0.00
total                                                        112.62      160.03        135.13                  +24.89
===========================  =============  ===============  ==========  ============  ======================  =========

The clock tree, the clock gates and the SRAMs scale with the clock to within
1.2 mW. The excess lies in the flip-flops, the logic and its buffers, whose
power follows the data.

Toggles a cycle
---------------

================================  =================  =======================  =========================  =====
Pins                              Count              Toggles a cycle 126 MHz  Toggles a cycle 151.2 MHz  Ratio
================================  =================  =======================  =========================  =====
``raw_data`` port                 24                 7.17                     9.31                       1.297
``mv_data`` port                  32                 15.98                    15.95                      0.998
``map_in_data`` port              64                 32.00                    32.01                      1.000
``map_out_data`` port             64                 0.07                     0.12                       1.572
``rgb_data`` port                 72                 10.15                    16.41                      1.617
``u_gradient`` registers          5,007              608.9                    1011.0                     1.660
``u_output`` registers            2,472              20.3                     32.8                       1.616
``u_green`` registers             2,076              308.2                    504.7                      1.637
``u_color_difference`` registers  1,546              190.8                    335.4                      1.758
``u_line_buffer`` registers       734                55.3                     82.2                       1.487
``u_stabilizer`` registers        679                74.1                     127.4                      1.720
``u_map_buffer`` registers        413                37.5                     37.5                       1.000
``u_window`` registers            354                47.8                     81.6                       1.709
``u_map_writer`` registers        352                3.3                      3.4                        1.021
``u_green_buffer`` registers      265                22.4                     37.0                       1.646
``u_vector_store`` registers      240                18.7                     18.6                       0.997
``u_registers`` registers         157                0.0                      0.0                        0.997
``u_input`` registers             78                 3.2                      5.3                        1.659
every cell output                 111,456 / 113,171  14413                    21670                      1.504
================================  =================  =======================  =========================  =====

A register toggles as the RTL and its stimulus make it, whatever the netlist,
and both netlists are proved equal to the same RTL. Yet the registers of the
pixel pipeline toggle 1.5 to 1.8 times as often a cycle in the 151.2 MHz run,
while those of the map and vector units, whose data comes from the DMA ports,
toggle as often in both. The ``raw_data`` inputs toggle 30% more a cycle and
the ``rgb_data`` outputs 62% more. The two workload runs therefore do not send
the same image. The workload test draws its first image from the simulator's
random generator (a random base and slopes with noise), and a different order
of draws at the other period would explain it, but that was not traced.

So 160.0 mW is the faster grade's power on a busier image than the one behind
the 126 MHz grade's 112.6 mW, and the two figures are not a comparison of the
grades. The faster grade's power on the 126 MHz grade's image was not
measured. Sign-off makes the activity itself and the testbench is locked, so
neither was changed, and the 160.0 mW figure stands for the chip's budget.
