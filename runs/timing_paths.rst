Timing paths of the release 1.3 layout
======================================

These are the paths that chip integration reads for the 126 MHz grade
(``aloe_dms``, pixel clock 7.936 ns): the worst setup paths of the functional
mode at the slow corner, the worst hold paths at the fast corner, the worst
path of each port group against its budget, and the worst paths of scan shift.
They are taken on the release 1.3 layout (commit ``9503d3d``, final DEF sha256
484e48f60860).

That layout is the release 1.2 design with the changes of release 1.3, as the
release notes give them ("Aloe-DMS release notes", section "Version 1.3"). The
RTL is that of the 151.2 MHz grade, in which ``rgb_ready`` and
``map_out_ready`` each drive one select per register and no clock gate enable.
Synthesis reads the grade's own constraints beside the mode's, with the clock
tree's lead at the macros and 0.35 ns more setup uncertainty. The clock tree
stage builds the SRAM read's lead on the capture side, with buffers ahead of
each memory unit's capture clock gate. Every repair keeps data transitions
under 0.6 ns, and the fill keeps clear of the nets on paths within 0.3 ns of
the worst setup slack as well as those under 0.45 ns. The grade was rebuilt
from the RTL on and signed off again ("Release 1.3 sign-off"), so none of the
paths below is that of release 1.1.

Sources of the figures
----------------------

Every slack and path comes from the sign-off run of the ``9503d3d`` layout
(``build/signoff/aloe_dms`` in a checkout of that commit, verdict OPEN), whose
report lists the same final DEF, or from its parasitics. The worst paths are
taken from sign-off's own reports. The port groups, the placement of the worst
path and the slew figures come from OpenROAD sessions of the project's own
(``scripts/timing_paths.tcl``), one corner a session, on sign-off's SPEF files,
views and constraints. The excerpt script (``scripts/timing_excerpts.py``)
refuses a run of another layout, and it stops unless the sessions give
sign-off's worst setup slack at slow and worst hold slack at fast in each mode
to within 0.0005 ns. Sign-off's figures are those of its ``report.json``, the
sessions' those of their own summaries (``build/records/timing``):

======  ======  ==================  ==================  ==================  ==================
Mode    Corner  Setup, sign-off ns  Setup, sessions ns  Hold, sign-off ns   Hold, sessions ns
======  ======  ==================  ==================  ==================  ==================
func    slow    +0.595584           +0.595584           +0.356314           +0.356314
func    typ     +2.273339           +2.273339           +0.210557           +0.210557
func    fast    +2.789712           +2.789712           +0.105512           +0.105512
shift   slow    +6.479580           +6.479580           +0.356347           +0.356347
shift   typ     +7.060755           not timed           +0.210557           not timed
shift   fast    +7.389669           +7.389670           +0.105501           +0.105501
======  ======  ==================  ==================  ==================  ==================

The two agree to the last digit but for the setup slack of shift mode at the
fast corner, which differs in the sixth decimal.

Against release 1.1, whose figures come from this record's release 1.1 version
(commit ``9cf50b6``):

=================================  ===========  ===========
Figure                             Release 1.1  Release 1.3
=================================  ===========  ===========
Setup, func, slow, ns              +0.388       +0.596
Hold, fast, ns                     +0.102       +0.106
Setup, shift, slow, ns             +6.366       +6.480
Worst port group setup, slow, ns   +0.563       +1.363
``pix_clk`` skew at slow, ns       0.189        0.584
Hold buffers                       3,452        2,999
=================================  ===========  ===========

The skew of release 1.3 counts the SRAM read's lead, which delays the memory
units' capture registers on purpose ("Clock trees of the release 1.3 layout",
section "Insertion delay and the SRAM lead").

Spare cells in the sessions
---------------------------

The layout holds 2,464 spare cells in 112 clusters: 1,904 logic cells and
flops, and 560 tie cells (``spare_*_tie_*``) that hold their inputs low. The
counts are those of the final DEF's components and of the placement stage's
spare summary (``build/layout/spares_summary.txt``). The spare outputs are left
on no net, and ``report_parasitic_annotation`` counts each of them as an
unannotated driver, 2,016 in all: the outputs of the 1,904 spares and the
``Q_N`` pins of the 112 spare flops. Each session lists the unannotated drivers
and stops if one of them drives a net, so the 560 tie nets are annotated. Every
timing and clock session of this record logged::

  unannotated drivers: 2016, all of them on no net

The spare flops have their clock pins on a tie net (``spare_gap_00_sdfrbp_1_0``
on ``spare_gap_00_low_4``, for example), so they are not clock sinks.

Running
-------

The records were made in a checkout of commit ``9503d3d`` that holds the layout
and its sign-off run, from the project's root::

  make records GRADE=aloe_dms LAYOUT_COMMIT=9503d3d

With the defaults of ``flow/records.mk`` the layout is
``build/layout/aloe_dms_final.def``, the sign-off run is
``build/signoff/aloe_dms`` with ``TIMING_SOURCE=signoff``, and the session
results go to ``build/records``. The run took a few minutes at 4 threads. Every
result carries the digest of its layout, and the record scripts refuse results
of another layout, so a new layout needs an empty results folder or
``make -B``.

Paths
-----

.. generated by scripts/timing_excerpts.py: edit the script, not the lines up to the closing mark

Layout ``build/layout/aloe_dms_final.def`` (sha256 484e48f60860) of commit ``9503d3d``.
The worst paths come from sign-off's reports in ``build/signoff/aloe_dms`` (verdict OPEN). The port groups come from the own sessions, whose worst slacks equal sign-off's at every corner shown.

Setup, func, slow
~~~~~~~~~~~~~~~~~

Setup, func, slow 1::

  u_map_buffer.map_code[2]$_DFF_P_ -> u_stabilizer.stage2_keep_map[9]$_DFF_P_
  group pix_clk, max, 40 cells
  fanout  cap fF  slew ns delay ns  time ns  pin (cell)
                   0.0625   0.0006   2.4326  ^ u_map_buffer.map_code[2]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       1    3.90   0.0586   0.3275   2.7601  ^ u_map_buffer.map_code[2]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       4   90.99   0.1669   0.2460   3.0061  ^ rebuffer26909/X (sg13g2_buf_4)
                            1.3005           (9 cells left out)
       4   16.71   0.0825   0.2730   4.5795  v _109813_/X (sg13g2_or2_2)
                            0.8919           (5 cells left out)
       1    6.43   0.2238   0.3019   5.7734  ^ _116903_/Y (sg13g2_a221oi_1)
                            3.2055           (22 cells left out)
                   0.0665   0.0010   8.9800  v u_stabilizer.stage2_keep_map[9]$_DFF_P_/D (sg13g2_sdfrbpq_1)
  arrival 8.9800, required 9.5755, capture clock pin 10.0940, library check -0.3431
  slack +0.5956 (met)

Setup, func, slow 2::

  u_gradient.g_direction[1].term[49]$_DFF_P_ -> u_gradient.g_direction[1].sum[17]$_DFF_P_
  group pix_clk, max, 28 cells
  fanout  cap fF  slew ns delay ns  time ns  pin (cell)
                   0.0712   0.0016   2.4384  ^ u_gradient.g_direction[1].term[49]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       4   28.84   0.1981   0.4652   2.9036  ^ u_gradient.g_direction[1].term[49]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                            0.3013           (2 cells left out)
       1   27.71   0.3928   0.3995   3.6044  ^ _083651_/Y (sg13g2_xnor2_1)
       1   40.88   0.2785   0.4050   4.0094  v rebuffer23019/Y (sg13g2_inv_1)
       2   37.99   0.2781   0.3577   4.3670  ^ rebuffer23020/Y (sg13g2_inv_1)
                            4.5618           (22 cells left out)
                   0.2416   0.0019   8.9306  v u_gradient.g_direction[1].sum[17]$_DFF_P_/D (sg13g2_sdfrbpq_1)
  arrival 8.9306, required 9.5922, capture clock pin 10.1400, library check -0.3939
  slack +0.6616 (met)

Setup, func, slow 3::

  u_gradient.g_direction[1].term[49]$_DFF_P_ -> u_gradient.g_direction[1].sum[18]$_DFF_P_
  group pix_clk, max, 28 cells
  fanout  cap fF  slew ns delay ns  time ns  pin (cell)
                   0.0712   0.0016   2.4384  ^ u_gradient.g_direction[1].term[49]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       4   28.84   0.1981   0.4652   2.9036  ^ u_gradient.g_direction[1].term[49]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                            0.3013           (2 cells left out)
       1   27.71   0.3928   0.3995   3.6044  ^ _083651_/Y (sg13g2_xnor2_1)
       1   40.88   0.2785   0.4050   4.0094  v rebuffer23019/Y (sg13g2_inv_1)
       2   37.99   0.2781   0.3577   4.3670  ^ rebuffer23020/Y (sg13g2_inv_1)
                            4.6064           (22 cells left out)
                   0.1463   0.0021   8.9754  ^ u_gradient.g_direction[1].sum[18]$_DFF_P_/D (sg13g2_sdfrbpq_1)
  arrival 8.9754, required 9.6373, capture clock pin 10.1400, library check -0.3487
  slack +0.6618 (met)

Hold, func, fast
~~~~~~~~~~~~~~~~

Hold, func, fast 1::

  u_line_buffer.macro_address[15]$_DFF_P_ -> u_line_buffer.capture[28]$_DFF_P_
  group pix_clk, min, 2 cells
  fanout  cap fF  slew ns delay ns  time ns  pin (cell)
                   0.0329   0.0010   0.9441  ^ u_line_buffer.macro_address[15]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
       2   55.83   0.0747   0.1921   1.1362  v u_line_buffer.macro_address[15]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
       1   41.83   0.0552   0.1009   1.2371  v load_slew29066/X (sg13g2_buf_2)
                   0.0568   0.0071   1.2442  v u_line_buffer.capture[28]$_DFF_P_/SCD (sg13g2_sdfrbpq_2)
  arrival 1.2442, required 1.1387, capture clock pin 1.2465, library check -0.0982
  slack +0.1055 (met)

Hold, func, fast 2::

  u_gradient.row[0]$_DFF_P_ -> u_gradient.valid[2]$_DFF_PP0_
  group pix_clk, min, 2 cells
  fanout  cap fF  slew ns delay ns  time ns  pin (cell)
                   0.0319   0.0027   0.8870  ^ u_gradient.row[0]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       1    6.04   0.0255   0.1311   1.0181  v u_gradient.row[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       2    8.70   0.0245   0.0495   1.0676  v hold33387/X (sg13g2_buf_1)
                   0.0246   0.0006   1.0682  v u_gradient.valid[2]$_DFF_PP0_/SCD (sg13g2_sdfrbpq_1)
  arrival 1.0682, required 0.9600, capture clock pin 1.0216, library check -0.0901
  slack +0.1082 (met)

Hold, func, fast 3::

  u_output.g_entry[21].value[64]$_DFF_P_ -> u_output.g_entry[20].value[64]$_DFF_P_
  group pix_clk, min, 1 cells
  fanout  cap fF  slew ns delay ns  time ns  pin (cell)
                   0.0337   0.0045   0.9193  ^ u_output.g_entry[21].value[64]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       2    8.06   0.0292   0.1355   1.0548  v u_output.g_entry[21].value[64]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                   0.0292   0.0004   1.0552  v u_output.g_entry[20].value[64]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
  arrival 1.0552, required 0.9423, capture clock pin 1.0547, library check -0.0935
  slack +0.1129 (met)

Setup, shift, slow
~~~~~~~~~~~~~~~~~~

Setup, shift, slow 1::

  u_registers.settings_hold[13]$_DFF_P_ -> u_registers.pix_settings[13]$_DFFE_PP1P_
  group path delay, max, 4 cells
  fanout  cap fF  slew ns delay ns  time ns  pin (cell)
                   0.0440   0.0000   0.0000  ^ u_registers.settings_hold[13]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       2   25.25   0.1768   0.4341   0.4341  ^ u_registers.settings_hold[13]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       1   48.94   0.3164   0.3759   0.8100  ^ rebuffer9284/X (sg13g2_buf_1)
       1    3.12   0.0519   0.2679   1.0779  ^ _105303_/X (sg13g2_mux2_1)
       1    3.18   0.0313   0.0509   1.1288  v _105304_/Y (sg13g2_inv_1)
                   0.0313   0.0001   1.1289  v u_registers.pix_settings[13]$_DFFE_PP1P_/D (sg13g2_sdfrbpq_1)
  arrival 1.1289, required 7.6085, library check -0.3275
  slack +6.4796 (met)

Hold, shift, fast
~~~~~~~~~~~~~~~~~

Hold, shift, fast 1::

  u_line_buffer.macro_address[15]$_DFF_P_ -> u_line_buffer.capture[28]$_DFF_P_
  group pix_clk, min, 2 cells
  fanout  cap fF  slew ns delay ns  time ns  pin (cell)
                   0.0329   0.0010   0.9441  ^ u_line_buffer.macro_address[15]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
       2   55.83   0.0747   0.1921   1.1362  v u_line_buffer.macro_address[15]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
       1   41.83   0.0552   0.1009   1.2371  v load_slew29066/X (sg13g2_buf_2)
                   0.0568   0.0071   1.2442  v u_line_buffer.capture[28]$_DFF_P_/SCD (sg13g2_sdfrbpq_2)
  arrival 1.2442, required 1.1387, capture clock pin 1.2465, library check -0.0982
  slack +0.1055 (met)

Port groups, func
~~~~~~~~~~~~~~~~~

=============  =========  ===========  ==============  =============  ===================
Ports          Direction  Outside, ns  Setup slow, ns  Hold fast, ns  Worst setup port
=============  =========  ===========  ==============  =============  ===================
``raw_*``      input      3.200        +3.062          +0.165         ``raw_data[15]``
``raw_*``      output     3.200        +3.582          +0.258         ``raw_ready``
``mv_*``       input      3.600        +2.640          +0.220         ``mv_data[17]``
``mv_*``       output     3.600        +3.097          +0.285         ``mv_ready``
``map_in_*``   input      4.000        +2.054          +0.164         ``map_in_data[53]``
``map_in_*``   output     4.000        +2.606          +0.298         ``map_in_ready``
``map_out_*``  input      4.000        +1.364          +0.266         ``map_out_ready``
``map_out_*``  output     4.000        +1.885          +0.226         ``map_out_valid``
``rgb_*``      input      3.200        +1.363          +0.212         ``rgb_ready``
``rgb_*``      output     3.200        +1.875          +0.214         ``rgb_valid``
``reg_*``      input      9.000        +9.900          +0.126         ``reg_wdata[30]``
``reg_*``      output     9.000        +10.081         +0.136         ``reg_rdata[28]``
=============  =========  ===========  ==============  =============  ===================

``raw_*`` input, setup at slow::

  raw_data[15] -> u_input.port_data[15]$_DFF_P_
  group pix_clk, max, 2 cells
  fanout  cap fF  slew ns delay ns  time ns  pin (cell)
                   0.0800   0.0006   2.4220  ^ u_map_writer.tag2[5]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       1    4.27   0.0316   0.0100   5.6319  v raw_data[15] (in)
       1   26.92   0.1742   0.7508   6.3827  v input27221/X (sg13g2_dlygate4sd3_1)
                   0.1743   0.0028   6.3855  v u_input.port_data[15]$_DFF_P_/D (sg13g2_sdfrbpq_1)
  arrival 6.3855, required 9.4472, capture clock pin 10.0700, library check -0.3728, input delay +3.2000
  slack +3.0617 (met)

``raw_*`` output, setup at slow::

  u_input.raw_ready$_DFF_PP0_ -> raw_ready
  group pix_clk, max, 3 cells
  fanout  cap fF  slew ns delay ns  time ns  pin (cell)
                   0.0746   0.0019   2.4015  ^ u_input.raw_ready$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       3   19.64   0.1490   0.4225   2.8240  ^ u_input.raw_ready$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
       5   50.53   0.1692   0.2806   3.1046  ^ rebuffer4531/X (sg13g2_buf_2)
       1   14.32   0.1050   0.2199   3.3245  ^ output27363/X (sg13g2_buf_1)
                   0.1050   0.0011   3.3256  ^ raw_ready (out)
  arrival 3.3256, required 6.9080, capture clock pin 10.3580, output delay -3.2000
  slack +3.5824 (met)

``mv_*`` input, setup at slow::

  mv_data[17] -> u_vector_store.port_data[17]$_DFF_P_
  group pix_clk, max, 2 cells
  fanout  cap fF  slew ns delay ns  time ns  pin (cell)
                   0.0800   0.0006   2.4220  ^ u_map_writer.tag2[5]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       1    4.09   0.0312   0.0095   6.0315  v mv_data[17] (in)
       1   27.90   0.1789   0.7547   6.7862  v input27189/X (sg13g2_dlygate4sd3_1)
                   0.1790   0.0028   6.7890  v u_vector_store.port_data[17]$_DFF_P_/D (sg13g2_sdfrbpq_1)
  arrival 6.7890, required 9.4294, capture clock pin 10.0563, library check -0.3769, input delay +3.6000
  slack +2.6403 (met)

``mv_*`` output, setup at slow::

  u_vector_store.mv_ready$_DFF_PP0_ -> mv_ready
  group pix_clk, max, 4 cells
  fanout  cap fF  slew ns delay ns  time ns  pin (cell)
                   0.0800   0.0031   2.4292  ^ u_vector_store.mv_ready$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       3   20.13   0.1522   0.4279   2.8571  ^ u_vector_store.mv_ready$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
       3   40.25   0.1415   0.2585   3.1156  ^ rebuffer23618/X (sg13g2_buf_2)
       1    2.45   0.0359   0.1503   3.2658  ^ rebuffer4530/X (sg13g2_buf_1)
                            0.1444           (1 cells left out)
                   0.0940   0.0008   3.4111  ^ mv_ready (out)
  arrival 3.4111, required 6.5080, capture clock pin 10.3580, output delay -3.6000
  slack +3.0969 (met)

``map_in_*`` input, setup at slow::

  map_in_data[53] -> u_map_buffer.port_data[53]$_DFF_P_
  group pix_clk, max, 2 cells
  fanout  cap fF  slew ns delay ns  time ns  pin (cell)
                   0.0800   0.0006   2.4220  ^ u_map_writer.tag2[5]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       1    9.98   0.0479   0.0252   6.4472  ^ map_in_data[53] (in)
       1   67.10   0.4350   0.9136   7.3608  ^ input27162/X (sg13g2_dlygate4sd3_1)
                   0.4352   0.0081   7.3688  ^ u_map_buffer.port_data[53]$_DFF_P_/D (sg13g2_sdfrbpq_1)
  arrival 7.3688, required 9.4224, capture clock pin 10.1192, library check -0.4468, input delay +4.0000
  slack +2.0536 (met)

``map_in_*`` output, setup at slow::

  u_map_buffer.map_in_ready$_DFF_PP0_ -> map_in_ready
  group pix_clk, max, 3 cells
  fanout  cap fF  slew ns delay ns  time ns  pin (cell)
                   0.0491   0.0011   2.4342  ^ u_map_buffer.map_in_ready$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       4   39.38   0.2616   0.5013   2.9356  ^ u_map_buffer.map_in_ready$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
       3   80.89   0.1538   0.3474   3.2829  ^ rebuffer4507/X (sg13g2_buf_4)
       1   13.91   0.1023   0.2181   3.5011  ^ output27295/X (sg13g2_buf_1)
                   0.1023   0.0010   3.5021  ^ map_in_ready (out)
  arrival 3.5021, required 6.1080, capture clock pin 10.3580, output delay -4.0000
  slack +2.6059 (met)

``map_out_*`` input, setup at slow::

  map_out_ready -> u_map_writer.map_out_data[59]$_DFF_P_
  group pix_clk, max, 8 cells
  fanout  cap fF  slew ns delay ns  time ns  pin (cell)
                   0.0800   0.0006   2.4220  ^ u_map_writer.tag2[5]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       1    8.00   0.0423   0.0202   6.4422  ^ map_out_ready (in)
       2   64.00   0.4101   0.3770   6.8192  ^ input27180/X (sg13g2_buf_1)
                            0.7489           (3 cells left out)
       8   34.74   0.2284   0.3272   7.8953  ^ rebuffer4130/X (sg13g2_buf_1)
                            0.2634           (2 cells left out)
                   0.0868   0.0008   8.1594  ^ u_map_writer.map_out_data[59]$_DFF_P_/D (sg13g2_sdfrbpq_2)
  arrival 8.1594, required 9.5234, capture clock pin 10.1067, library check -0.3333, input delay +4.0000
  slack +1.3640 (met)

``map_out_*`` output, setup at slow::

  u_map_writer.map_out_valid$_DFF_PP0_ -> map_out_valid
  group pix_clk, max, 7 cells
  fanout  cap fF  slew ns delay ns  time ns  pin (cell)
                   0.0860   0.0036   2.4287  ^ u_map_writer.map_out_valid$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       2   23.31   0.1659   0.4490   2.8776  ^ u_map_writer.map_out_valid$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
       2   20.44   0.1416   0.2438   3.1214  ^ rebuffer4510/X (sg13g2_buf_1)
                            0.8491           (4 cells left out)
       1   39.46   0.1399   0.2468   4.2174  ^ output27361/X (sg13g2_buf_2)
                   0.1403   0.0061   4.2235  ^ map_out_valid (out)
  arrival 4.2235, required 6.1080, capture clock pin 10.3580, output delay -4.0000
  slack +1.8845 (met)

``rgb_*`` input, setup at slow::

  rgb_ready -> u_input.credits[6]$_DFF_PP0_
  group pix_clk, max, 14 cells
  fanout  cap fF  slew ns delay ns  time ns  pin (cell)
                   0.0800   0.0006   2.4220  ^ u_map_writer.tag2[5]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       1    4.22   0.0315   0.0098   5.6318  v rgb_ready (in)
                            0.8924           (5 cells left out)
       4   73.70   0.2010   0.3041   6.8283  v rebuffer4150/X (sg13g2_buf_2)
                            0.4821           (3 cells left out)
       8   37.00   0.2420   0.3258   7.6362  ^ rebuffer25173/X (sg13g2_buf_1)
                            0.5241           (3 cells left out)
                   0.0474   0.0002   8.1605  v u_input.credits[6]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
  arrival 8.1605, required 9.5235, capture clock pin 10.1067, library check -0.3332, input delay +3.2000
  slack +1.3629 (met)

``rgb_*`` output, setup at slow::

  u_output.rgb_valid$_DFF_PP0_ -> rgb_valid
  group pix_clk, max, 9 cells
  fanout  cap fF  slew ns delay ns  time ns  pin (cell)
                   0.0964   0.0044   2.4514  ^ u_output.rgb_valid$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       6   33.47   0.2263   0.5027   2.9541  ^ u_output.rgb_valid$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                            0.4996           (2 cells left out)
       3   28.11   0.1870   0.2857   3.7394  ^ fanout35319/X (sg13g2_buf_1)
       8   34.95   0.2295   0.3175   4.0568  ^ rebuffer22943/X (sg13g2_buf_1)
                            0.9738           (4 cells left out)
                   0.1516   0.0024   5.0330  ^ rgb_valid (out)
  arrival 5.0330, required 6.9080, capture clock pin 10.3580, output delay -3.2000
  slack +1.8750 (met)

``reg_*`` input, setup at slow::

  reg_wdata[30] -> u_registers.port_write_data[30]$_DFF_PP0_
  group reg_clk, max, 2 cells
  fanout  cap fF  slew ns delay ns  time ns  pin (cell)
                   0.0435   0.0008   0.9777  ^ u_registers.settings_hold[44]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
       1   11.76   0.0482   0.0271  10.0048  v reg_wdata[30] (in)
       1   11.63   0.0800   0.3742  10.3790  v input27274/X (sg13g2_dlygate4sd2_1)
                   0.0800   0.0009  10.3799  v u_registers.port_write_data[30]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
  arrival 10.3799, required 20.2797, capture clock pin 20.8837, library check -0.3540, input delay +9.0000
  slack +9.8998 (met)

``reg_*`` output, setup at slow::

  u_registers.reg_rdata[28]$_DFF_PP0_ -> reg_rdata[28]
  group reg_clk, max, 2 cells
  fanout  cap fF  slew ns delay ns  time ns  pin (cell)
                   0.0460   0.0008   0.9771  ^ u_registers.reg_rdata[28]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       2   24.83   0.1744   0.4329   1.4099  ^ u_registers.reg_rdata[28]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
       1   17.94   0.1267   0.2355   1.6454  ^ output27385/X (sg13g2_buf_1)
                   0.1267   0.0012   1.6466  ^ reg_rdata[28] (out)
  arrival 1.6466, required 11.7277, capture clock pin 20.9777, output delay -9.0000
  slack +10.0811 (met)

Worst setup path as placed
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each net of the worst setup path at slow, with the spread of its pins (half the perimeter of their box) and where its driver stands:

======================================  ================  =====  ===============  ===============  ==============
Driver                                  Cell              Loads  Pins span x, um  Pins span y, um  Driver at, um
======================================  ================  =====  ===============  ===============  ==============
``u_map_buffer.map_code[2]$_DFF_P_/Q``  sg13g2_sdfrbpq_1  1      1.4              0.2              1247.0, 1066.0
``rebuffer26909/X``                     sg13g2_buf_4      4      578.1            22.4             1263.8, 1066.0
``_078149_/Y``                          sg13g2_inv_2      3      12.6             7.8              690.7, 1084.9
``_079311_/X``                          sg13g2_and2_2     4      3.4              12.6             685.9, 1084.9
``_092123_/X``                          sg13g2_and2_2     5      38.2             4.0              685.9, 1073.5
``rebuffer12801/X``                     sg13g2_buf_1      1      0.5              3.7              685.0, 1069.7
``fanout29747/X``                       sg13g2_buf_1      1      8.2              4.1              685.4, 1066.0
``fanout30497/X``                       sg13g2_buf_2      4      29.4             4.7              693.1, 1069.7
``fanout32728/X``                       sg13g2_buf_4      5      89.7             0.5              716.2, 1066.0
``_099190_/Y``                          sg13g2_a22oi_1    1      13.5             0.1              802.6, 1066.0
``_109792_/Y``                          sg13g2_nand3_1    1      0.2              10.8             790.1, 1066.0
``_109813_/X``                          sg13g2_or2_2      4      14.4             22.8             789.1, 1077.3
``_109816_/Y``                          sg13g2_nor2_1     3      5.8              4.3              780.0, 1092.4
``_109945_/Y``                          sg13g2_a21oi_1    1      0.2              3.5              776.6, 1088.6
``_110075_/Y``                          sg13g2_xnor2_1    3      2.4              11.6             775.7, 1084.9
``_110077_/Y``                          sg13g2_inv_1      6      7.7              19.3             779.0, 1077.3
``_110078_/Y``                          sg13g2_inv_1      5      10.1             11.6             782.4, 1058.4
``_116903_/Y``                          sg13g2_a221oi_1   1      19.7             0.1              792.0, 1058.4
``_116904_/Y``                          sg13g2_a21oi_1    1      19.5             4.0              773.8, 1058.4
``_117003_/Y``                          sg13g2_o21ai_1    1      12.7             0.1              753.6, 1062.2
``_117004_/Y``                          sg13g2_o21ai_1    1      6.3              3.1              740.6, 1062.2
``_117005_/Y``                          sg13g2_a22oi_1    1      8.2              0.1              733.9, 1066.0
``_117006_/X``                          sg13g2_a21o_1     1      6.7              3.7              725.3, 1066.0
``_117031_/Y``                          sg13g2_o21ai_1    1      11.6             8.2              717.6, 1062.2
``_117032_/Y``                          sg13g2_a22oi_1    1      16.4             0.1              706.6, 1069.7
``_117033_/X``                          sg13g2_a21o_1     1      11.1             3.7              689.8, 1069.7
``_117034_/Y``                          sg13g2_o21ai_1    1      6.5              0.2              678.2, 1073.5
``_121439_/Y``                          sg13g2_a21oi_1    1      8.5              0.1              671.0, 1073.5
``_121440_/X``                          sg13g2_a21o_1     1      18.7             0.1              661.4, 1073.5
``_121441_/Y``                          sg13g2_o21ai_1    1      4.0              0.2              642.2, 1073.5
``_126579_/Y``                          sg13g2_a22oi_1    1      12.5             4.0              637.0, 1073.5
``_126580_/X``                          sg13g2_a21o_1     1      13.5             0.1              624.0, 1077.3
``_126581_/Y``                          sg13g2_o21ai_1    1      4.0              4.0              610.1, 1077.3
``_126582_/Y``                          sg13g2_a22oi_1    1      8.7              0.1              604.8, 1081.1
``_126583_/X``                          sg13g2_a21o_1     1      15.9             0.1              595.7, 1081.1
``_126584_/Y``                          sg13g2_o21ai_1    1      7.4              3.6              579.4, 1081.1
``_126585_/Y``                          sg13g2_a22oi_1    1      16.4             0.1              570.7, 1084.9
``_126586_/X``                          sg13g2_a21o_1     1      22.1             3.6              553.9, 1084.9
``_126587_/Y``                          sg13g2_nand2b_1   1      4.0              11.3             530.9, 1088.6
``_126665_/X``                          sg13g2_a21o_2     1      8.1              49.3             524.6, 1100.0
======================================  ================  =====  ===============  ===============  ==============

Where the launch register's array and every array like the capture register's are placed:

============================  =====  ===========  ============
Registers                     Count  x, um        y, um
============================  =====  ===========  ============
u_map_buffer.map_code         8      881 to 1254  1062 to 1108
u_stabilizer.stage2_keep_map  24     517 to 987   1111 to 1210
============================  =====  ===========  ============

With each cell of this path whose output slew exceeds the limit proposed below taken one strength up on the same parasitics (none), the path's slack goes from +0.596 to +0.596 ns. A cell without a stronger variant in the kit stays as it is.

Data slews, func, slow
~~~~~~~~~~~~~~~~~~~~~~

=========  =========  =========  =============================================================================
Limit, ns  Pins over  Nets over  Most common drivers of those nets
=========  =========  =========  =============================================================================
0.30       19319      3621       sg13g2_buf_1 1098, sg13g2_inv_1 453, sg13g2_sdfrbpq_1 377, sg13g2_xnor2_1 285
0.40       2267       370        sg13g2_buf_1 166, sg13g2_inv_1 56, sg13g2_sdfrbpq_1 37, sg13g2_xnor2_1 21
0.50       939        118        sg13g2_buf_1 82, sg13g2_inv_1 29, sg13g2_buf_2 5, sg13g2_sdfrbpq_2 1
0.60       549        67         sg13g2_buf_1 48, sg13g2_inv_1 18, sg13g2_buf_2 1
0.75       286        35         sg13g2_buf_1 26, sg13g2_inv_1 9
1.00       74         9          sg13g2_buf_1 7, sg13g2_inv_1 2
1.50       0          0
=========  =========  =========  =============================================================================

The placement stage's ``repair_design`` with ``set_max_transition 0.60``, run on this layout's placement with its estimated wires, added 0 cells and resized 0 of 110875, for 0 um2 over 1928693 um2 of cells.

Cost of a slow input slew in the slow corner's tables (``sg13g2_stdcell_slow_1p08V_125C.lib``), median over 26 logic cells of strengths 1 and 2 at a 23 fF load, against an input slew of 0.097 ns:

==============  ===============  ========================
Input slew, ns  Added delay, ns  Output transition, times
==============  ===============  ========================
0.019           -0.038           1.00
0.097           +0.000           1.00
0.174           +0.033           1.01
0.329           +0.090           1.08
0.641           +0.186           1.28
1.263           +0.356           1.67
2.507           +0.566           2.32
==============  ===============  ========================

.. end of the generated part

What limits each path
---------------------

The worst setup path runs from bit 2 of the map buffer's ``map_code`` to bit 9
of the stabilizer's ``stage2_keep_map`` (+0.596 ns). It is the stabilizer's map
step (``rtl/aloe_stabilizer.sv``), in which the map code selects one
direction's score, ``t_left`` is added to it, and every direction's score is
compared with the sum. The path is long by depth, not by a weak cell. Its 40
cells take 6.55 ns from the launch clock pin, no output slew exceeds 0.23 ns,
the largest delay is the launch flop's 0.33 ns, and the what-if finds no cell
to upsize. The launch flop, the ``buf_4`` that carries the bit, an inverter,
two ``and2_2`` and four fan-out buffers of the selection take 1.57 ns, the next
nine cells 1.77 ns, and the last 22 cells 3.21 ns. Those 22 are one chain of
AND-OR and OR-AND cells (``a22oi``, ``a21o``, ``o21ai`` and the like), all of
strength 1 but the last, on 4 to 11 fF each. The launch register stands at the
east end of the ``map_code`` registers, at (1247.0, 1066.0) um, and
``rebuffer26909`` carries the bit 578 um west to the logic, which lies between
x of 525 and 803 um. That hop costs 0.25 ns. The clock costs 0.20 ns. The
launch register is clocked 2.433 ns after the pin through the map buffer's beat
gate and the capture register 2.158 ns after it through the stabilizer's
stage-2 gate, and 0.075 ns of the difference comes back as common-path
pessimism. More slack on this path would take less logic between the two
registers, not stronger cells.

Setup paths 2 and 3 run from bit 49 of the ``term`` register of gradient
direction 1 to bits 17 and 18 of the same direction's ``sum`` (+0.662 ns). Past
the launch flop their 27 cells are the adder that sums the nine term
magnitudes. Three single-strength cells early in the path cost most. An
``xnor2_1`` drives 28 fF at 0.39 ns of slew, and two ``inv_1`` that repair
added (``rebuffer23019`` and ``rebuffer23020``) drive 41 and 38 fF at 0.28 ns.
Together they take 1.16 ns. The launch flop drives 29 fF at 0.20 ns. In release
1.1 the term flop of the worst path drove 136 fF at 0.86 ns, and that path
(``term[91]`` to ``sum[17]`` of direction 2) now keeps +0.708 ns. The ``D`` pin
of ``sum[17]`` sees 0.24 ns of slew, which raises its setup time to 0.394 ns.
The capture clock arrives 0.234 ns before the launch clock, and 0.096 ns of
that comes back as common-path pessimism.

The 40 worst setup endpoints at slow keep +0.596 to +0.786 ns, and every one of
them is in ``u_stabilizer``, ``u_gradient`` or ``u_green``, as sign-off's
endpoint slacks (``timing/func/slow_1p08V_125C/sta.tsv``) give them. SRAM reads
are not among them here, whereas they limit the 151.2 MHz grade ("Timing paths
of the 151.2 MHz grade"). The worst read into a capture register keeps
+1.417 ns (``u_line_buffer.capture[65]``), and the worst reads into the other
units keep +1.591 ns (``u_map_buffer``), +1.648 ns (``u_green_buffer``) and
+2.489 ns (``u_vector_store``).

The three worst holds are scan hops into ``SCD`` pins. Hold 1, the worst of
both modes (+0.106 ns), runs from ``u_line_buffer.macro_address[15]`` into
``u_line_buffer.capture[28]``, a capture register that the read's lead clocks
0.30 ns after the launch register (1.247 against 0.944 ns at fast). The hop
holds with its own 0.30 ns, spent in the launch flop on 56 fF and a ``buf_2``
that repair added, without a hold buffer. Holds 2 and 3 are hops within
``u_gradient`` and ``u_output`` whose capture clocks arrive 0.135 ns after the
launch, held by one hold buffer and by the flop alone. All three end near the
hold margin of the clock tree and routing stages' repair (0.1 ns), so nothing
need be gained on them.

The worst shift-mode setup path is a settings crossing from ``reg_clk`` into
``pix_clk`` (``settings_hold[13]`` to ``pix_settings[13]``), bounded by a
maximum delay of the pixel period with clock latency ignored, and it keeps
6.48 ns. The launch flop and a ``buf_1`` on 49 fF take 0.81 ns of its 1.13 ns.

The port groups keep 1.36 ns or more of setup slack and 0.126 ns or more of
hold slack. ``rgb_ready`` and ``map_out_ready`` no longer drive a clock gate
enable, and their worst paths end at data pins with +1.363 and +1.364 ns
(+0.563 and +0.836 ns in release 1.1). In detail:

- ``rgb_ready`` reaches ``u_input.credits[6]`` through its port buffer, which
  hold repair made a ``dlygate4sd1_1``, and two hold buffers (0.52 ns
  together), then through eight inverters and buffers of its fan-out
  (1.75 ns).
- ``map_out_ready`` reaches ``u_map_writer.map_out_data[59]`` through a
  ``buf_1`` port buffer on 64 fF at 0.41 ns of slew and four cells of fan-out
  (1.08 ns).
- ``raw_*``, ``mv_*`` and ``map_in_*`` inputs spend 0.75 to 0.91 ns in the
  port buffers that hold repair made ``dlygate4sd3_1`` cells, and keep 2.05 ns
  or more.
- ``map_out_valid`` (+1.885 ns) and ``rgb_valid`` (+1.875 ns) reach their
  output buffers at the end of their flops' fan-out trees, through five and
  seven repair buffers and inverters (1.09 and 1.85 ns). An output buffer
  driven from the flop ahead of the tree would give most of that back.
- ``raw_ready``, ``mv_ready`` and ``map_in_ready`` keep 2.6 ns or more.
- The register port keeps 9.90 ns on its inputs and 10.08 ns on its outputs,
  with 9 ns outside the block.

Data transitions
----------------

The flow holds data transitions to 0.6 ns in every repair (``max_data_slew`` in
the flow settings, which each layout stage sets with ``set_max_transition``).
The limit is set in the flow, not in the modes' constraints, and sign-off does
not check it. Sign-off's slew check passed, with its worst slack at slow at
``u_map_buffer.u_map_low.u_macro/A_ADDR[8]`` (0.309 ns against a limit of
0.5952 ns). The placement stage's repair at 0.60 ns, run on this layout's
placement with its estimated wires, adds and resizes nothing (the generated
part).

On sign-off's parasitics at slow, 67 nets (549 pins) are above 0.6 ns, 9 nets
are above 1.0 ns and none is above 1.5 ns, and their drivers are mostly
``buf_1`` (48) and ``inv_1`` (18). None of them is on the worst setup path. The
kit's tables (the last table of the generated part) show why the limit sits at
0.6 ns. Up to 0.33 ns of input slew the median logic cell's output transition
stays within 8% of its value for a fast input, and each stage loses at most
0.09 ns. At 0.64 ns the output transition is 1.28 times larger, so the slowness
carries into the next stage, and each stage loses 0.19 ns.

The analysis that led to the limit, and a trial of a 0.3 ns setup margin in the
repair, are in this record's release 1.1 version ("Timing paths of the release
1.1 layout", commit ``9cf50b6``).

Not checked
-----------

The worst paths are sign-off's own, and the sessions were compared with
sign-off by the worst setup and hold slack of each mode and corner they time,
not path by path. The typical corner of shift mode was not timed in the
sessions. The 67 nets above 0.6 ns on sign-off's parasitics were traced later,
to the buffer tree under the tie-high cell of the registers without a reset,
in "Nets above the transition limit of the release 1.3 layout"
(``runs/transition_nets.rst``). That a session stops on a
driver of a net without parasitics was shown on the release 1.1 layout, with a
slow SPEF from which three nets were removed, and was not shown again on this
layout. The changes suggested for the worst paths and the ports were not tried.
