Revision 2 change
=================

These files made revision 2 of Aloe-DMS for release 1.4, in metal alone on the
release 1.3 layouts. They run at commit ``d0a439f``, whose Makefile includes
``eco.mk`` and whose ``signoff/`` holds the two revision 2 levels, kept here
under ``eco/signoff/``. From release 1.5, revision 2 is in ``rtl/`` and
``tb/`` and both grades are laid out from it, so the patches no longer apply,
and neither the build nor CI runs these files. The register map of both
revisions is given in the Aloe-DMS interface specification, section Registers.

=====================  ==========================================================================
File                   Contents
=====================  ==========================================================================
``rtl.patch``          the register file of revision 2 (ID[7:0] reads 2, STATUS at 0x07)
``*.patch``            further patches, such as the testbench's, applied in name order
``tb.patch``           the testbench of revision 2 (``eco/tb_checks.rst`` lists its checks)
``bench_runs.txt``     extra testbench runs, one line of plusargs each (absent, since sign-off
                       allows twelve runs and the design has twelve)
``connections_*.txt``  each grade's gate-level change, by instance and pin, as
                       ``scripts/eco_connections.py`` finds it on the release netlist
``eco.mk``             the build folders and the layout, proof, views, checks and records of
                       the change, included by the Makefile
``source.mk``          the patched copy's targets below, included by ``eco.mk``
``fill.mk``            the change's fill and its comparison with the release's GDS, and the
                       floorplan check of the change
``signoff/``           the sign-off configurations and limits of ``aloe_dms_eco1`` and
                       ``aloe_dms_151mhz_eco1``
=====================  ==========================================================================

A patch is a unified diff made from the repository root against release 1.3
(``a/rtl/...``, ``b/rtl/...``), as ``patch -p1`` takes it.

Targets
-------

Each target takes the grade as the Makefile does (``GRADE=aloe_dms`` or
``GRADE=aloe_dms_151mhz``) and writes under the grade's build folder, in
``eco1/`` (``build/eco1`` and ``build/aloe_dms_151mhz/eco1``).

=============================  ===============================================================
Target                         Does
=============================  ===============================================================
``make eco-source``            copies ``rtl/`` and ``tb/`` to ``eco1/source``, applies every
                               patch and writes ``eco1/design.json``
``make eco-synth``             synthesizes the copy into ``eco1/synth`` with the grade's own
                               synthesis, then runs ``eco-synth-check``
``make eco-synth-check``       holds that netlist's counts and registers to the release's
``make eco-bench``             the testbench on the copy, logs in ``eco1/bench``
``make eco-register-checks``   the register file's assertions on the copy, logs in
                               ``eco1/register_checks``
=============================  ===============================================================

The copy is made afresh from the repository each time, and the patches are
applied with ``--forward --batch --fuzz=0``. A patch that does not apply
exactly, or that looks already applied, stops make, and its rejects are left in
the copy. ``eco1/design.json`` is the grade's design description with every
``rtl/`` and ``tb/`` path moved into the copy, the model included, and with the
lines of ``bench_runs.txt`` added to the bench's plusargs. Blank lines are
skipped. A run already listed, or a listed file missing from the copy, is an
error. Both the copy and the description are redone only when the content of
their inputs changes.

Synthesis check
---------------

The registers and macros must be exactly those of the release's synthesis
(``synth/counts.txt`` of the same grade), and the cells, logic cells and area
must lie within 1% of it. The names of the registers of the register file
(``u_registers.``) must be the release's, because the metal change is proved
equal to the RTL with registers paired by name. The buffers and the estimated
slack are listed but not checked, since the buffer trees are left to layout.

A small change of the RTL moves synthesis's result as a whole. These are the
counts that ``make eco-synth`` gave for each grade with ``rtl.patch`` of commit
bbe23ad:

=============  ===========  ===========  ===============  ===============
Count          126 MHz,     126 MHz,     151.2 MHz,       151.2 MHz,
               release 1.3  revision 2   release 1.3      revision 2
=============  ===========  ===========  ===============  ===============
cells          83,227       82,739       85,492           85,431
logic_cells    80,348       80,115       83,452           83,284
buffers        2,862        2,607        2,023            2,130
registers      15,920       15,920       15,920           15,920
area_um2       2,605,648    2,597,990    2,633,934        2,634,345
=============  ===========  ===========  ===============  ===============

Layout targets
--------------

==================================  ==========================================================
Target                              Does
==================================  ==========================================================
``make eco-base``                   stops unless the grade's final DEF is release 1.3's
``make eco-connections``            finds the connection list anew and holds it to the
                                    committed one
``make eco-layout``                 connects the spares, routes the change's own nets, joins
                                    them into the release DEF and checks the result
``make eco-fill``                   fills the change's GDS by the release's rules and holds
                                    every other layer to the release's GDS
``make eco-views``                  the hand-off views of the change, abstract held to the
                                    release's
``make eco-equivalence``            the change's netlist against the patched RTL
``make eco-frozen``                 sign-off's frozen check of the change
``make eco-checks``                 the project's own checks of the change
``make eco-cases``                  the bad cases of the change's own checks
``make eco-timing``                 the new paths' timing for the change's run record
``make eco-spares``                 the spares and nets of the change for its run record
``make eco-signoff-all``            the change's whole sign-off run
==================================  ==========================================================

The method, its figures and what failed on the way are in
``runs/eco_revision2.rst``.
