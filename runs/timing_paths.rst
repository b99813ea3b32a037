Timing paths of the release 1.5 layout
======================================

These are the paths that chip integration reads for the 126 MHz grade
(``aloe_dms``, pixel clock 7.936 ns): the worst setup paths of the functional
mode at the slow corner, the worst hold paths at the fast corner, the worst
path of each port group against its budget, and the worst paths of scan shift.
They are taken on the release 1.5 layout (final DEF sha256 033391c3eff2, built
by the flow of commit ``ab0fdc5``).

That layout is revision 2 of the RTL, in which each domain of the register
file registers its view of the other's reset, laid out anew by the flow of
release 1.3 with two changes: the rows at the vector macro's south-west corner
are cut, and no scan chain begins or ends behind a memory unit's capture gate
("Aloe-DMS release notes", section "Version 1.5"). None of the paths below is
that of an earlier release.

Sources of the figures
----------------------

Every slack and path comes from the grade's sign-off run of release 1.5
(``build/signoff/aloe_dms``, verdict OPEN), whose report lists the same final
DEF, or from its parasitics. The worst paths are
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
func    slow    +0.891851           +0.891851           +0.320223           +0.320223
func    typ     +2.262334           +2.262334           +0.193364           +0.193364
func    fast    +2.780030           +2.780030           +0.089222           +0.089222
shift   slow    +6.438349           +6.438350           +0.320269           +0.320269
shift   typ     +7.028432           not timed           +0.193321           not timed
shift   fast    +7.370269           +7.370269           +0.089221           +0.089221
======  ======  ==================  ==================  ==================  ==================

The two agree to the last digit but for the setup slack of shift mode at the
slow corner, which differs in the sixth decimal.

Against release 1.3, whose figures come from this record's release 1.3 version
(commit ``29c6785``):

=================================  ===========  ===========
Figure                             Release 1.3  Release 1.5
=================================  ===========  ===========
Setup, func, slow, ns              +0.596       +0.892
Hold, fast, ns                     +0.106       +0.089
Setup, shift, slow, ns             +6.480       +6.438
Worst port group setup, slow, ns   +1.363       +1.282
``pix_clk`` skew at slow, ns       0.584        0.766
Hold buffers                       2,999        2,938
=================================  ===========  ===========

The skew counts the SRAM read's lead, which delays the memory units' capture
registers on purpose ("Clock trees of the release 1.5 layout", section
"Insertion delay and the SRAM lead").

Spare cells in the sessions
---------------------------

The layout holds 2,486 spare cells in 113 clusters: 1,921 logic cells and
flops, and 565 tie cells (``spare_*_tie_*``) that hold their inputs low. The
counts are those of the placement stage's spare summary
(``build/layout/spares_summary.txt``). The spare outputs are left on no net,
and ``report_parasitic_annotation`` counts each of them as an unannotated
driver, 2,034 in all: the outputs of the 1,921 spares and the ``Q_N`` pins of
the 113 spare flops. Each session lists the unannotated drivers and stops if
one of them drives a net, so the 565 tie nets are annotated. Every timing and
clock session of this record logged::

  unannotated drivers: 2034, all of them on no net

The spare flops have their clock pins on a tie net, so they are not clock
sinks.

Running
-------

The records were made in the checkout that holds the layout and its sign-off
run, from the project's root::

  make records GRADE=aloe_dms LAYOUT_COMMIT=ab0fdc5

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

Layout ``build/layout/aloe_dms_final.def`` (sha256 033391c3eff2) of commit ``ab0fdc5``.
The worst paths come from sign-off's reports in ``build/signoff/aloe_dms`` (verdict OPEN). The port groups come from the own sessions, whose worst slacks equal sign-off's at every corner shown.

Setup, func, slow
~~~~~~~~~~~~~~~~~

Setup, func, slow 1::

  u_window.window[168]$_DFF_P_ -> u_gradient.g_direction[2].term[254]$_DFF_P_
  group pix_clk, max, 35 cells
  fanout  cap fF  slew ns delay ns  time ns  pin (cell)
                   0.0783   0.0087   2.3528  ^ u_window.window[168]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       1    5.91   0.0601   0.3574   2.7102  v u_window.window[168]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                            1.4139           (9 cells left out)
       6   58.47   0.1784   0.3637   4.4877  v _116953_/X (sg13g2_a21o_2)
                            2.3918           (16 cells left out)
       2   16.46   0.2965   0.3115   7.1910  ^ _132212_/Y (sg13g2_o21ai_1)
       2   10.66   0.2092   0.2820   7.4730  ^ _132213_/Y (sg13g2_xnor2_1)
                            1.1435           (6 cells left out)
                   0.1208   0.0003   8.6168  ^ u_gradient.g_direction[2].term[254]$_DFF_P_/D (sg13g2_sdfrbpq_1)
  arrival 8.6168, required 9.5086, capture clock pin 10.0063, library check -0.3413
  slack +0.8919 (met)

Setup, func, slow 2::

  u_window.window[254]$_DFF_P_ -> u_gradient.g_direction[2].term[64]$_DFF_P_
  group pix_clk, max, 32 cells
  fanout  cap fF  slew ns delay ns  time ns  pin (cell)
                   0.0857   0.0049   2.3010  ^ u_window.window[254]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
       2   26.08   0.1093   0.4523   2.7533  v u_window.window[254]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
                            0.3399           (2 cells left out)
       3   26.07   0.1740   0.2808   3.3740  ^ fanout39006/X (sg13g2_buf_1)
       2   10.35   0.1787   0.2803   3.6543  ^ _093329_/X (sg13g2_xor2_1)
                            1.9059           (12 cells left out)
       2   17.04   0.2647   0.3026   5.8628  ^ _128632_/Y (sg13g2_xnor2_1)
                            2.6854           (14 cells left out)
                   0.1752   0.0008   8.5490  ^ u_gradient.g_direction[2].term[64]$_DFF_P_/D (sg13g2_sdfrbpq_1)
  arrival 8.5490, required 9.4574, capture clock pin 9.9773, library check -0.3635
  slack +0.9084 (met)

Setup, func, slow 3::

  u_window.window[254]$_DFF_P_ -> u_gradient.g_direction[2].term[169]$_DFF_P_
  group pix_clk, max, 32 cells
  fanout  cap fF  slew ns delay ns  time ns  pin (cell)
                   0.0857   0.0049   2.3010  ^ u_window.window[254]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
       2   26.08   0.1093   0.4523   2.7533  v u_window.window[254]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
                            0.3399           (2 cells left out)
       3   26.07   0.1740   0.2808   3.3740  ^ fanout39006/X (sg13g2_buf_1)
       2   10.35   0.1787   0.2803   3.6543  ^ _093329_/X (sg13g2_xor2_1)
                            1.9059           (12 cells left out)
       2   17.04   0.2647   0.3026   5.8628  ^ _128632_/Y (sg13g2_xnor2_1)
                            2.6854           (14 cells left out)
                   0.1752   0.0007   8.5488  ^ u_gradient.g_direction[2].term[169]$_DFF_P_/D (sg13g2_sdfrbpq_1)
  arrival 8.5488, required 9.4574, capture clock pin 9.9773, library check -0.3635
  slack +0.9086 (met)

Hold, func, fast
~~~~~~~~~~~~~~~~

Hold, func, fast 1::

  u_window.window_codes[7]$_DFF_P_ -> u_line_buffer.u_code_queue.g_entry[0].value[14]$_DFF_P_
  group pix_clk, min, 1 cells
  fanout  cap fF  slew ns delay ns  time ns  pin (cell)
                   0.0370   0.0013   0.8578  ^ u_window.window_codes[7]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       2   12.94   0.0392   0.1455   1.0033  v u_window.window_codes[7]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                   0.0392   0.0008   1.0041  v u_line_buffer.u_code_queue.g_entry[0].value[14]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
  arrival 1.0041, required 0.9149, capture clock pin 0.9832, library check -0.0944
  slack +0.0892 (met)

Hold, func, fast 2::

  u_window.window_codes[9]$_DFF_P_ -> u_line_buffer.u_code_queue.g_entry[2].value[14]$_DFF_P_
  group pix_clk, min, 1 cells
  fanout  cap fF  slew ns delay ns  time ns  pin (cell)
                   0.0370   0.0018   0.8583  ^ u_window.window_codes[9]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       2   12.06   0.0373   0.1442   1.0025  v u_window.window_codes[9]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                   0.0374   0.0004   1.0028  v u_line_buffer.u_code_queue.g_entry[2].value[14]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
  arrival 1.0028, required 0.9129, capture clock pin 0.9807, library check -0.0939
  slack +0.0899 (met)

Hold, func, fast 3::

  u_green_buffer.read_last$_DFF_PP0_ -> u_green_buffer.u_capture_gate.u_cell
  group pix_clk, min, 1 cells
  fanout  cap fF  slew ns delay ns  time ns  pin (cell)
                   0.0245   0.0018   0.8496  ^ u_green_buffer.read_last$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       2   28.49   0.0825   0.1695   1.0190  ^ u_green_buffer.read_last$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                   0.0828   0.0036   1.0226  ^ u_green_buffer.u_capture_gate.u_cell/GATE (sg13g2_slgcp_1)
  arrival 1.0226, required 0.9321, capture clock pin 0.9696, library check -0.0399
  slack +0.0905 (met)

Setup, shift, slow
~~~~~~~~~~~~~~~~~~

Setup, shift, slow 1::

  u_registers.settings_hold[20]$_DFF_P_ -> u_registers.pix_settings[20]$_DFFE_PP1P_
  group path delay, max, 4 cells
  fanout  cap fF  slew ns delay ns  time ns  pin (cell)
                   0.0341   0.0000   0.0000  ^ u_registers.settings_hold[20]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       2   46.80   0.3072   0.5260   0.5260  ^ u_registers.settings_hold[20]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       1   30.02   0.1991   0.3359   0.8618  ^ rebuffer9480/X (sg13g2_buf_1)
       1    6.30   0.0667   0.2404   1.1022  ^ _100836_/X (sg13g2_mux2_1)
       1    5.10   0.0425   0.0658   1.1680  v _100837_/Y (sg13g2_inv_1)
                   0.0425   0.0002   1.1682  v u_registers.pix_settings[20]$_DFFE_PP1P_/D (sg13g2_sdfrbpq_1)
  arrival 1.1682, required 7.6066, library check -0.3294
  slack +6.4383 (met)

Hold, shift, fast
~~~~~~~~~~~~~~~~~

Hold, shift, fast 1::

  u_window.window_codes[7]$_DFF_P_ -> u_line_buffer.u_code_queue.g_entry[0].value[14]$_DFF_P_
  group pix_clk, min, 1 cells
  fanout  cap fF  slew ns delay ns  time ns  pin (cell)
                   0.0370   0.0013   0.8578  ^ u_window.window_codes[7]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       2   12.94   0.0392   0.1455   1.0033  v u_window.window_codes[7]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                   0.0392   0.0008   1.0041  v u_line_buffer.u_code_queue.g_entry[0].value[14]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
  arrival 1.0041, required 0.9149, capture clock pin 0.9832, library check -0.0944
  slack +0.0892 (met)

Port groups, func
~~~~~~~~~~~~~~~~~

=============  =========  ===========  ==============  =============  ===================
Ports          Direction  Outside, ns  Setup slow, ns  Hold fast, ns  Worst setup port
=============  =========  ===========  ==============  =============  ===================
``raw_*``      input      3.200        +3.057          +0.179         ``raw_data[2]``
``raw_*``      output     3.200        +3.367          +0.290         ``raw_ready``
``mv_*``       input      3.600        +2.672          +0.231         ``mv_data[23]``
``mv_*``       output     3.600        +3.342          +0.191         ``mv_ready``
``map_in_*``   input      4.000        +2.386          +0.123         ``map_in_data[55]``
``map_in_*``   output     4.000        +2.831          +0.229         ``map_in_ready``
``map_out_*``  input      4.000        +1.388          +0.234         ``map_out_ready``
``map_out_*``  output     4.000        +1.509          +0.260         ``map_out_valid``
``rgb_*``      input      3.200        +1.282          +0.169         ``rgb_ready``
``rgb_*``      output     3.200        +2.730          +0.194         ``rgb_valid``
``reg_*``      input      9.000        +9.892          +0.128         ``reg_wdata[6]``
``reg_*``      output     9.000        +9.971          +0.136         ``reg_rdata[11]``
=============  =========  ===========  ==============  =============  ===================

``raw_*`` input, setup at slow::

  raw_data[2] -> u_input.port_data[2]$_DFF_P_
  group pix_clk, max, 2 cells
  fanout  cap fF  slew ns delay ns  time ns  pin (cell)
                   0.0669   0.0018   2.2575  ^ u_gradient.g_direction[0].term[178]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       1    4.81   0.0328   0.0112   5.4687  v raw_data[2] (in)
       1   33.12   0.2039   0.7770   6.2458  v input28609/X (sg13g2_dlygate4sd3_1)
                   0.2040   0.0046   6.2504  v u_input.port_data[2]$_DFF_P_/D (sg13g2_sdfrbpq_1)
  arrival 6.2504, required 9.3069, capture clock pin 9.9448, library check -0.3878, input delay +3.2000
  slack +3.0566 (met)

``raw_*`` output, setup at slow::

  u_input.raw_ready$_DFF_PP0_ -> raw_ready
  group pix_clk, max, 3 cells
  fanout  cap fF  slew ns delay ns  time ns  pin (cell)
                   0.0757   0.0018   2.1974  ^ u_input.raw_ready$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       3   44.87   0.2954   0.5417   2.7391  ^ u_input.raw_ready$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
       5   74.96   0.2464   0.3931   3.1322  ^ rebuffer4730/X (sg13g2_buf_2)
       1   12.31   0.0951   0.2438   3.3760  ^ output28740/X (sg13g2_buf_1)
                   0.0951   0.0008   3.3768  ^ raw_ready (out)
  arrival 3.3768, required 6.7435, capture clock pin 10.1935, output delay -3.2000
  slack +3.3667 (met)

``mv_*`` input, setup at slow::

  mv_data[23] -> u_vector_store.port_data[23]$_DFF_P_
  group pix_clk, max, 2 cells
  fanout  cap fF  slew ns delay ns  time ns  pin (cell)
                   0.0669   0.0018   2.2575  ^ u_gradient.g_direction[0].term[178]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       1    3.95   0.0309   0.0092   5.8667  v mv_data[23] (in)
       1   33.55   0.2066   0.7781   6.6448  v input28574/X (sg13g2_dlygate4sd3_1)
                   0.2067   0.0040   6.6487  v u_vector_store.port_data[23]$_DFF_P_/D (sg13g2_sdfrbpq_1)
  arrival 6.6487, required 9.3211, capture clock pin 9.9610, library check -0.3899, input delay +3.6000
  slack +2.6724 (met)

``mv_*`` output, setup at slow::

  u_vector_store.mv_ready$_DFF_PP0_ -> mv_ready
  group pix_clk, max, 3 cells
  fanout  cap fF  slew ns delay ns  time ns  pin (cell)
                   0.0774   0.0015   2.2111  ^ u_vector_store.mv_ready$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       1    3.74   0.0578   0.3353   2.5464  ^ u_vector_store.mv_ready$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
       5   35.21   0.1247   0.1960   2.7423  ^ rebuffer4729/X (sg13g2_buf_2)
       1   26.46   0.1760   0.2561   2.9984  ^ output28739/X (sg13g2_buf_1)
                   0.1762   0.0030   3.0015  ^ mv_ready (out)
  arrival 3.0015, required 6.3435, capture clock pin 10.1935, output delay -3.6000
  slack +3.3420 (met)

``map_in_*`` input, setup at slow::

  map_in_data[55] -> u_map_buffer.port_data[55]$_DFF_P_
  group pix_clk, max, 2 cells
  fanout  cap fF  slew ns delay ns  time ns  pin (cell)
                   0.0669   0.0018   2.2575  ^ u_gradient.g_direction[0].term[178]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       1    6.71   0.0387   0.0170   6.2745  ^ map_in_data[55] (in)
       1   65.09   0.4162   0.5803   6.8547  ^ input28542/X (sg13g2_dlygate4sd2_1)
                   0.4165   0.0067   6.8614  ^ u_map_buffer.port_data[55]$_DFF_P_/D (sg13g2_sdfrbpq_1)
  arrival 6.8614, required 9.2474, capture clock pin 9.9437, library check -0.4462, input delay +4.0000
  slack +2.3860 (met)

``map_in_*`` output, setup at slow::

  u_map_buffer.map_in_ready$_DFF_PP0_ -> map_in_ready
  group pix_clk, max, 3 cells
  fanout  cap fF  slew ns delay ns  time ns  pin (cell)
                   0.0709   0.0021   2.2020  ^ u_map_buffer.map_in_ready$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       3   12.22   0.1044   0.3786   2.5805  ^ u_map_buffer.map_in_ready$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
       4   99.90   0.1732   0.2867   2.8672  ^ rebuffer4706/X (sg13g2_buf_4)
       1   15.02   0.1094   0.2438   3.1110  ^ output28672/X (sg13g2_buf_1)
                   0.1094   0.0011   3.1121  ^ map_in_ready (out)
  arrival 3.1121, required 5.9435, capture clock pin 10.1935, output delay -4.0000
  slack +2.8314 (met)

``map_out_*`` input, setup at slow::

  map_out_ready -> u_map_writer.queue_count[2]$_DFF_PP0_
  group pix_clk, max, 10 cells
  fanout  cap fF  slew ns delay ns  time ns  pin (cell)
                   0.0669   0.0018   2.2575  ^ u_gradient.g_direction[0].term[178]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       1   16.14   0.0660   0.0411   6.2986  ^ map_out_ready (in)
       1   42.06   0.2733   0.2934   6.5920  ^ input28558/X (sg13g2_buf_1)
       6   98.73   0.1813   0.2612   6.8532  v rebuffer4381/Y (sg13g2_inv_4)
                            1.1047           (7 cells left out)
                   0.0473   0.0002   7.9581  v u_map_writer.queue_count[2]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
  arrival 7.9581, required 9.3460, capture clock pin 9.9284, library check -0.3324, input delay +4.0000
  slack +1.3879 (met)

``map_out_*`` output, setup at slow::

  u_map_writer.map_out_valid$_DFF_PP0_ -> map_out_valid
  group pix_clk, max, 8 cells
  fanout  cap fF  slew ns delay ns  time ns  pin (cell)
                   0.0758   0.0024   2.2028  ^ u_map_writer.map_out_valid$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       6   33.47   0.2259   0.4889   2.6917  ^ u_map_writer.map_out_valid$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                            1.1564           (5 cells left out)
       2   52.35   0.1762   0.3106   4.1588  ^ rebuffer4713/X (sg13g2_buf_2)
       1   24.50   0.1647   0.2734   4.4322  ^ output28738/X (sg13g2_buf_1)
                   0.1648   0.0027   4.4349  ^ map_out_valid (out)
  arrival 4.4349, required 5.9435, capture clock pin 10.1935, output delay -4.0000
  slack +1.5086 (met)

``rgb_*`` input, setup at slow::

  rgb_ready -> u_output.rgb_data[58]$_DFF_P_
  group pix_clk, max, 12 cells
  fanout  cap fF  slew ns delay ns  time ns  pin (cell)
                   0.0669   0.0018   2.2575  ^ u_gradient.g_direction[0].term[178]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       1    8.77   0.0444   0.0223   5.4798  ^ rgb_ready (in)
                            1.9490           (9 cells left out)
       8   33.88   0.2230   0.3260   7.7548  ^ rebuffer17068/X (sg13g2_buf_1)
       1    3.48   0.0615   0.3297   8.0845  v _109387_/X (sg13g2_mux2_1)
                   0.0615   0.0003   8.0847  v u_output.rgb_data[58]$_DFF_P_/D (sg13g2_sdfrbpq_1)
  arrival 8.0847, required 9.3667, capture clock pin 9.9576, library check -0.3409, input delay +3.2000
  slack +1.2820 (met)

``rgb_*`` output, setup at slow::

  u_output.rgb_valid$_DFF_PP0_ -> rgb_valid
  group pix_clk, max, 7 cells
  fanout  cap fF  slew ns delay ns  time ns  pin (cell)
                   0.0714   0.0011   2.2534  ^ u_output.rgb_valid$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       3   30.52   0.2086   0.4744   2.7278  ^ u_output.rgb_valid$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
       4   23.83   0.1607   0.2733   3.0012  ^ rebuffer4733/X (sg13g2_buf_1)
       5   24.73   0.1660   0.2604   3.2616  ^ fanout30532/X (sg13g2_buf_1)
                            0.7498           (4 cells left out)
                   0.1230   0.0020   4.0134  ^ rgb_valid (out)
  arrival 4.0134, required 6.7435, capture clock pin 10.1935, output delay -3.2000
  slack +2.7301 (met)

``reg_*`` input, setup at slow::

  reg_wdata[6] -> u_registers.port_write_data[6]$_DFF_PP0_
  group reg_clk, max, 4 cells
  fanout  cap fF  slew ns delay ns  time ns  pin (cell)
                   0.0439   0.0034   0.9714  ^ u_registers.settings_hold[26]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       1    5.34   0.0349   0.0135   9.9849  ^ reg_wdata[6] (in)
       1   19.00   0.1315   0.1727  10.1576  ^ input28657/X (sg13g2_buf_1)
       1    3.28   0.0400   0.1473  10.3049  ^ hold37495/X (sg13g2_buf_1)
                            0.1085           (1 cells left out)
                   0.0457   0.0003  10.4137  ^ u_registers.port_write_data[6]$_DFF_PP0_/D (sg13g2_sdfrbpq_2)
  arrival 10.4137, required 20.3056, capture clock pin 20.8741, library check -0.3185, input delay +9.0000
  slack +9.8919 (met)

``reg_*`` output, setup at slow::

  u_registers.reg_rdata[11]$_DFF_PP0_ -> reg_rdata[11]
  group reg_clk, max, 2 cells
  fanout  cap fF  slew ns delay ns  time ns  pin (cell)
                   0.0682   0.0007   0.9760  ^ u_registers.reg_rdata[11]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       2   40.95   0.2705   0.5191   1.4951  ^ u_registers.reg_rdata[11]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
       1   15.10   0.1119   0.2545   1.7496  ^ output28744/X (sg13g2_buf_1)
                   0.1119   0.0009   1.7505  ^ reg_rdata[11] (out)
  arrival 1.7505, required 11.7214, capture clock pin 20.9714, output delay -9.0000
  slack +9.9709 (met)

Worst setup path as placed
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each net of the worst setup path at slow, with the spread of its pins (half the perimeter of their box) and where its driver stands:

==================================  ================  =====  ===============  ===============  =============
Driver                              Cell              Loads  Pins span x, um  Pins span y, um  Driver at, um
==================================  ================  =====  ===============  ===============  =============
``u_window.window[168]$_DFF_P_/Q``  sg13g2_sdfrbpq_1  1      1.9              3.2              1061.3, 846.7
``_075836_/Y``                      sg13g2_inv_2      5      24.5             7.9              1078.1, 842.9
``fanout31230/X``                   sg13g2_buf_1      7      33.9             3.8              1067.0, 835.4
``fanout38972/X``                   sg13g2_buf_1      2      24.0             41.9             1081.4, 835.4
``_090952_/Y``                      sg13g2_nor2_1     3      26.7             3.9              1081.4, 820.3
``_102701_/X``                      sg13g2_a21o_1     1      1.9              0.1              1053.6, 820.3
``_102702_/Y``                      sg13g2_o21ai_1    2      11.9             3.6              1051.2, 820.3
``_111822_/Y``                      sg13g2_a21oi_1    1      4.6              0.1              1040.6, 820.3
``_111824_/Y``                      sg13g2_nor2_1     2      2.6              3.6              1035.4, 820.3
``_116950_/Y``                      sg13g2_nor2_1     2      4.6              7.5              1034.9, 824.0
``_116953_/X``                      sg13g2_a21o_2     6      173.7            26.7             1031.0, 824.0
``_117032_/Y``                      sg13g2_xnor2_1    2      12.0             7.7              1021.0, 805.1
``_117033_/Y``                      sg13g2_a22oi_1    1      2.0              0.1              1020.5, 801.4
``_117034_/Y``                      sg13g2_inv_1      2      8.6              7.4              1019.0, 801.4
``_124765_/Y``                      sg13g2_o21ai_1    2      2.2              4.0              1020.5, 808.9
``_124766_/Y``                      sg13g2_nor2_1     2      2.2              3.6              1017.6, 812.7
``_124767_/X``                      sg13g2_a21o_1     2      5.8              3.9              1017.1, 816.5
``_124768_/X``                      sg13g2_a21o_1     2      4.4              7.8              1009.4, 820.3
``_124898_/Y``                      sg13g2_nand2b_1   1      7.9              0.3              1004.6, 827.8
``_124899_/Y``                      sg13g2_nand2b_1   2      2.6              3.8              996.0, 827.8
``_124901_/X``                      sg13g2_a21o_1     2      7.2              0.2              993.1, 831.6
``_124903_/Y``                      sg13g2_nand2_1    1      1.2              4.5              987.4, 831.6
``_128193_/Y``                      sg13g2_nand2_1    2      3.2              7.9              985.9, 835.4
``_132197_/Y``                      sg13g2_nand2b_1   1      1.6              0.1              984.0, 827.8
``_132198_/Y``                      sg13g2_nand2_2    2      36.6             22.2             981.1, 827.8
``_132209_/Y``                      sg13g2_a21oi_1    1      4.6              0.1              1010.9, 808.9
``_132210_/Y``                      sg13g2_nor2_1     3      10.3             11.2             1015.7, 808.9
``_132212_/Y``                      sg13g2_o21ai_1    2      53.0             4.0              1026.7, 797.6
``_132213_/Y``                      sg13g2_xnor2_1    2      3.0              4.1              1079.5, 793.8
``_133970_/X``                      sg13g2_a21o_2     3      7.2              8.2              1075.7, 793.8
``remap35248/Y``                    sg13g2_a21oi_1    1      1.7              0.1              1074.7, 790.0
``remap35249/Y``                    sg13g2_nor2_2     8      26.9             15.2             1071.8, 790.0
``_133973_/Y``                      sg13g2_nor2b_2    3      47.5             4.3              1066.6, 790.0
``_133974_/Y``                      sg13g2_o21ai_1    1      3.3              0.2              1074.7, 786.2
``_134004_/X``                      sg13g2_xor2_1     1      6.8              15.2             1077.1, 786.2
==================================  ================  =====  ===============  ===============  =============

Where the launch register's array and every array like the capture register's are placed:

===============================  =====  ===========  ==========
Registers                        Count  x, um        y, um
===============================  =====  ===========  ==========
u_gradient.g_direction[0].term   216    527 to 1212  23 to 1017
u_gradient.g_direction[1].term   270    495 to 1849  23 to 975
u_gradient.g_direction[2].term   270    473 to 1365  23 to 987
u_gradient.g_direction[3].term   216    709 to 1197  147 to 979
u_gradient.g_direction[4].term   270    684 to 1782  23 to 1036
u_gradient.g_direction[5].term   270    737 to 1856  23 to 1066
u_gradient.g_direction[6].term   216    496 to 1269  23 to 745
u_gradient.g_direction[7].term   270    567 to 1856  26 to 1055
u_gradient.g_direction[8].term   270    627 to 1725  23 to 1013
u_gradient.g_direction[9].term   216    563 to 1247  60 to 934
u_gradient.g_direction[10].term  270    484 to 1380  23 to 896
u_gradient.g_direction[11].term  270    484 to 1233  23 to 903
u_window.window                  360    510 to 1603  23 to 1024
===============================  =====  ===========  ==========

With each cell of this path whose output slew exceeds the limit proposed below taken one strength up on the same parasitics (none), the path's slack goes from +0.892 to +0.892 ns. A cell without a stronger variant in the kit stays as it is.

Data slews, func, slow
~~~~~~~~~~~~~~~~~~~~~~

=========  =========  =========  =========================================================================
Limit, ns  Pins over  Nets over  Most common drivers of those nets
=========  =========  =========  =========================================================================
0.30       17553      3355       sg13g2_buf_1 1062, sg13g2_inv_1 445, sg13g2_xnor2_1 305, sg13g2_buf_2 237
0.40       1736       234        sg13g2_buf_1 146, sg13g2_inv_1 61, sg13g2_xnor2_1 5, sg13g2_buf_2 4
0.50       789        98         sg13g2_buf_1 72, sg13g2_inv_1 24, sg13g2_buf_2 1, sg13g2_inv_2 1
0.60       521        64         sg13g2_buf_1 49, sg13g2_inv_1 14, sg13g2_buf_2 1
0.75       286        35         sg13g2_buf_1 27, sg13g2_inv_1 8
1.00       30         4          sg13g2_buf_1 2, sg13g2_inv_1 2
1.50       0          0
=========  =========  =========  =========================================================================

The placement stage's ``repair_design`` with ``set_max_transition 0.60``, run on this layout's placement with its estimated wires, added 0 cells and resized 0 of 109927, for 0 um2 over 1922353 um2 of cells.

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

The three worst setup paths (+0.892 to +0.909 ns) run from the window
registers into the ``term`` registers of gradient direction 2, the window to
term step of ``rtl/aloe_gradient.sv``, in 32 to 35 cells. They are long by
depth: no cell of the worst one has an output slew over the flow's 0.6 ns
limit, and the what-if finds no cell to upsize. The largest single load is an ``a21o_2`` on 58 fF (six loads), and
paths 2 and 3 share a ``buf_1`` fan-out buffer on 26 fF after the launch flop.
The stabilizer's map step, which limited release 1.3 (+0.596 ns), keeps
+0.968 ns here.

The worst setup endpoint of each unit at slow, from sign-off's endpoint
slacks (``timing/func/slow_1p08V_125C/sta.tsv``):

========================  ==========  ===================================================
Unit                      Setup, ns   Worst endpoint, from
========================  ==========  ===================================================
``u_gradient``            +0.892      ``term[254]`` of direction 2, from ``u_window``
``u_green``               +0.912      ``candidate[41]``, from a pair's stage 8
``u_stabilizer``          +0.968      ``stage2_keep_map[1]``, from ``u_map_buffer.map_code``
``u_color_difference``    +1.264      ``average_blue[34]``
``u_output``              +1.282      ``rgb_data[58]``, from ``rgb_ready``
``u_line_buffer``         +1.288      the command clock gate's enable, from ``u_input``
SRAM reads                +1.479      ``u_green_buffer.capture[85]`` (map buffer +1.580,
                                      line buffer +1.587)
========================  ==========  ===================================================

The three worst holds (+0.089 to +0.091 ns) are two scan hops from the
window's code registers into the line buffer's code queue and the enable of
the green buffer's capture clock gate from ``read_last``. The capture clocks
of all three arrive 0.12 to 0.13 ns after the launch clocks, and the paths
hold with the launch flop alone. They end below the 0.1 ns hold margin of the
clock tree and routing stages' repair, which works on estimated wires. They
are met, and the ECO stage, which repairs only what misses its margins on the
routing stage's extraction, changed nothing.

The worst shift-mode setup path is a settings crossing from ``reg_clk`` into
``pix_clk`` (``settings_hold[20]`` to ``pix_settings[20]``), bounded by a
maximum delay of the pixel period with clock latency ignored, and it keeps
6.44 ns. The launch flop on 47 fF and a ``buf_1`` on 30 fF take 0.86 ns of its
1.17 ns.

The port groups keep 1.28 ns or more of setup slack and 0.123 ns or more of
hold slack (the generated table). The tightest are the two late ready inputs,
``rgb_ready`` (+1.282 ns) and ``map_out_ready`` (+1.388 ns), each of which
drives one select in front of its registers. The register port keeps 9.89 ns
on its inputs and 9.97 ns on its outputs, with 9 ns outside the block.

Data transitions
----------------

The flow holds data transitions to 0.6 ns in every repair (``max_data_slew`` in
the flow settings, which each layout stage sets with ``set_max_transition``).
The limit is set in the flow, not in the modes' constraints, and sign-off does
not check it. Sign-off's slew check passed. The placement stage's repair at
0.60 ns, run on this layout's placement with its estimated wires, adds and
resizes nothing (the generated part).

On sign-off's parasitics at slow, 64 nets (521 pins) are above 0.6 ns, 4 nets
are above 1.0 ns and none is above 1.5 ns, and their drivers are mostly
``buf_1`` (49) and ``inv_1`` (14). Release 1.3 traced its 67 such nets to the
buffer tree under the synthesized tie-high cell of the registers without a
reset (``runs/transition_nets.rst``). Release 1.5 keeps that tree, since it
carries the reset change alone, and its 64 nets were not traced again. The
kit's tables (the last table of the generated part) show why the limit sits at
0.6 ns.

The analysis that led to the limit, and a trial of a 0.3 ns setup margin in the
repair, are in this record's release 1.1 version ("Timing paths of the release
1.1 layout", commit ``9cf50b6``).

Not checked
-----------

The worst paths are sign-off's own, and the sessions were compared with
sign-off by the worst setup and hold slack of each mode and corner they time,
not path by path. The typical corner of shift mode was not timed in the
sessions. The 64 nets above 0.6 ns were not traced on this layout. The changes
suggested for the worst paths were not tried.
