Power of the two grades
=======================

Sign-off's power check gives 110.3 mW for the 126 MHz grade and 131.8 mW for
the 151.2 MHz grade, both at the typical corner with the activity of the
testbench's workload run at each grade's own period. The clock ratio of 1.200
takes the 126 MHz figure to 132.4 mW, so the faster grade draws what its clock
explains, 0.6 mW less. The figures come from sign-off 1.6d runs of
``--only bench,power`` on the release 1.3 layouts with the testbench of commit
``6be11ff``, and the release 1.4 sign-off runs give the same. The tables below
were made by ``make power-compare`` from the two runs' folders.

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
flip-flops                   16,032         16,033           55.07       65.93         66.08                   -0.14
clock tree and gates         3,602          3,645            21.02       24.04         25.22                   -1.19
SRAM macros                  15             15               17.29       20.64         20.74                   -0.10
logic                        58,172         60,821           8.10        10.43         9.71                    +0.72
other buffers and inverters  28,025         27,967           8.46        10.39         10.15                   +0.23
hold buffers                 2,999          2,073            0.38        0.36          0.46                    -0.10
fill, ties and diodes        80,613         73,883           0.00        0.00          0.00                    -0.00
total                                                        110.32      131.79        132.37                  -0.58
===========================  =============  ===============  ==========  ============  ======================  =========

Every class scales with the clock to within 1.2 mW.

Toggles a cycle
---------------

================================  =================  =======================  =========================  =====
Pins                              Count              Toggles a cycle 126 MHz  Toggles a cycle 151.2 MHz  Ratio
================================  =================  =======================  =========================  =====
``raw_data`` port                 24                 6.93                     6.95                       1.002
``mv_data`` port                  32                 15.96                    15.96                      1.000
``map_in_data`` port              64                 31.99                    31.99                      1.000
``map_out_data`` port             64                 0.07                     0.07                       0.997
``rgb_data`` port                 72                 9.43                     9.40                       0.997
``u_gradient`` registers          5,007              566.7                    565.2                      0.997
``u_output`` registers            2,472              18.9                     18.8                       0.997
``u_green`` registers             2,076              284.1                    283.3                      0.997
``u_color_difference`` registers  1,546              173.5                    173.1                      0.997
``u_line_buffer`` registers       734                52.2                     52.0                       0.997
``u_stabilizer`` registers        679                67.9                     67.7                       0.997
``u_map_buffer`` registers        413                37.4                     37.4                       1.000
``u_window`` registers            354                43.8                     43.7                       0.997
``u_map_writer`` registers        352                3.3                      3.3                        0.997
``u_green_buffer`` registers      265                20.6                     20.6                       0.997
``u_vector_store`` registers      240                18.6                     18.6                       1.000
``u_registers`` registers         157                0.0                      0.0                        0.997
``u_input`` registers             78                 3.0                      3.0                        0.997
every cell output                 111,456 / 113,171  13611                    13778                      1.012
================================  =================  =======================  =========================  =====

Every port and unit toggles alike a cycle in both runs, within 0.3%. The
release 1.3 records had 112.6 and 160.0 mW, 24.9 mW above the clock's ratio,
because the two workload runs sent different images: the pixel pipeline's
registers toggled 1.5 to 1.8 times as often a cycle in the faster grade's run.
The simulator keeps one random sequence for all processes, and the testbench
drew idle port values and random ready from it in every ``pix_clk`` cycle, so
the point at which the test drew its image depended on how many cycles the
power-up and the register accesses took, which the period sets. Those values
now come from the testbench's own generator, and the workload prints a
checksum of the pixels it sends, ``83d49220`` at both periods
(``runs/workload_image.rst``).
