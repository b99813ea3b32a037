Revision 2 testbench checks
===========================

Revision 2 reads 2 in ID[7:0] and adds STATUS at 0x07, whose bit 0
(``SETTINGS_BUSY``) stays 1 from a settings write or a reset until the pixel
domain holds the settings word. ``tb.patch`` checks both at the ports. It is
applied after ``rtl.patch`` by ``make eco-source`` and changes the testbench
of ``tb/`` as follows:

- power-up and every read of ID expect 2 in bits 7:0, the rest as before,
- the random reads of unused addresses start at 0x08,
- every read of 0x07, in any test, is held to the rules below,
- ``+test=settings_race`` runs the STATUS tests after its own, and
  ``+test=status`` runs them alone.

The STATUS tests share the run of ``settings_race`` because sign-off allows a
bench twelve runs and release 1.3 already has twelve. With the tests as a
thirteenth run in ``bench_runs.txt``, sign-off's design check failed on both
grades (``bench/runs: 13 runs (at most 12)``), so ``bench_runs.txt`` is not
used.

STATUS rules
------------

Each read is judged at the ``reg_clk`` edge that raised its ``reg_ack``. Bits
31:1 must always read 0.

=========  ====================================================================
Must read  Read acknowledged
=========  ====================================================================
1          before the third ``reg_clk`` edge after the fourth ``pix_clk`` edge
           that follows the write's transfer start (the ``reg_clk`` edge after
           the settings write's ``reg_ack``)
1          from the second ``reg_clk`` edge after ``pix_rst_n`` falls to 5
           cycles after it rises
1          within 6 cycles after ``reg_rst_n`` rises
0          with both resets released, 24 cycles after the last settings write,
           40 after ``reg_rst_n`` rises and 60 after ``pix_rst_n`` rises
0          after a read of 0 with no settings write or reset since
=========  ====================================================================

The bounds for 0 are the 16 cycles after a write and the 1 us after a pixel
reset that the Aloe-DMS interface specification gives in its section Settings
transfer, each with the acknowledge's way back. After a read of 0 the
testbench takes every settings word written so far as held by the pixel
domain, so a frame started next is checked against the new settings alone,
even within the 16 cycles in which it would otherwise also accept the earlier
ones.

The first rule follows the synchronizers, because a fixed count of
``reg_clk`` cycles does not hold at 151.2 MHz. There, three ``pix_clk``
periods (19.84 ns) are shorter than one ``reg_clk`` period, so the transfer can
end on the fourth ``reg_clk`` edge after the write's ``reg_ack``, and the
first read that the port allows (acknowledged on the fifth) returns 0. Over
seeds 1 to 17 of ``+test=status`` in Verilator, 8 of 527 first reads after a
write were such reads at 151.2 MHz and read 0, while at 126 MHz all 527 were
held to 1. Firmware can therefore miss the 1 after a write, but a 0 still
means that the word is held.

Checks
------

Results of the tests run alone (``+test=NAME``, seed 1) in Verilator. The
release 1.3 RTL is the patched testbench on the unpatched register file, where
every run also fails on ID (``ID read a10d0c01``). Its counts are the STATUS
reads that failed.

=====================  =======  =========  ==================  ==================================================
Test                   126 MHz  151.2 MHz  Release 1.3 RTL     Check
=====================  =======  =========  ==================  ==================================================
every run              pass     pass       fails in every run  ID[7:0] reads 2, read at power-up
``settings_race``      pass     pass       pass                unused addresses read 0, from 0x08
``status_writes``      pass     pass       fails, 6 reads      STATUS reads 1 after a write to CONTROL, GEOMETRY
                                                               and THRESHOLD, each changed and unchanged, then 0
``status_overlap``     pass     pass       fails, 12 reads     two to four writes in a row, each as the previous
                                                               transfer ends, read 1 with no 0 between and then a
                                                               frame on all of them
``status_elsewhere``   pass     pass       fails, 10 reads     writes to 0x00, 0x04 to 0x08, 0x80 and 0xFF leave
                                                               STATUS at 0, and at 1 in a pixel reset
``status_resets``      pass     pass       fails, 14 reads     a read held through a register reset's end reads
                                           before the error    1, four times, two of them right after a settings
                                           limit               write, and a read across each of 16 pixel resets,
                                                               started in 5 ns steps, reads 1 from the second
                                                               edge, then 0, with the frame after each reset on
                                                               the current settings
``status_polling``     pass     pass       fails, 12 reads     firmware's polling, with THRESHOLD, GEOMETRY and
                                           (10 at 151.2 MHz)   CONTROL (a new ``BAYER``) written, STATUS read
                                                               until 0 and ``raw_sof`` sent at once, so that each
                                                               of the 12 frames is bit-exact on the new settings
                                                               alone
=====================  =======  =========  ==================  ==================================================

``status_writes`` read 0 on the second read after every write at both
periods, 10 ``reg_clk`` cycles after the write's ``reg_ack``, since reads come
5 cycles apart. ``+test=status`` held 66 reads to 1 and 13 to 0 and left 57
free at both periods.

Bad inputs
----------

Each change below was made to the patched register file and run with the
tests alone at both periods, named here without their ``status_`` prefix.
``+test=settings_race`` failed on every one of them.

=================  ===================================  ==========================================
Change             Failing tests                        Meaning
=================  ===================================  ==========================================
busy alone         elsewhere, resets                    STATUS from ``settings_busy`` alone
pending alone      writes, overlap, resets, polling     STATUS from ``settings_pending`` alone
                   (and elsewhere at 151.2 MHz)
early clear        writes, overlap, polling             STATUS cleared as the acknowledge arrives,
                                                        one edge early
any write          elsewhere                            every write sets STATUS
stuck              all five                             STATUS stuck at 1
pixel reset        elsewhere, resets                    STATUS 0 while the register domain sees
                                                        the pixel reset
refill             resets                               STATUS 0 until the register domain's
                                                        synchronizers refill
late load          overlap, elsewhere, resets, polling  the pixel domain loads the word 120
                                                        ``pix_clk`` cycles after acknowledging it
=================  ===================================  ==========================================

The last change is caught only by the frames started when STATUS reads 0,
which then run on the earlier settings.

Runs
----

On a copy of the working tree with ``rtl.patch`` and ``tb.patch`` applied,
sign-off's design and bench checks (``--only design,bench``, each grade's
revision 2 configuration with its design description pointed at the copy)
passed on both grades with 12 runs, which took 11.1 s of simulation in
Verilator at 126 MHz and 11.2 s at 151.2 MHz, ``settings_race`` 0.9 s and
1.0 s of it. The simulator ran the 12 runs of each grade through the project's
bench hook, and all passed. With the unpatched register file all 12 runs
failed in the simulator at 126 MHz.

The register file's bound assertions passed on ``settings_race`` and
``+test=status`` in the simulator at both periods. Sign-off's gate-level,
coverage and mutation checks of the revision 2 levels were not run, nor were
the reset runs from random start states.
