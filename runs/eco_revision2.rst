Revision 2: the metal-only change of release 1.3
=================================================

Revision 2 gives the register file a STATUS register at 0x07, whose bit 0
(``SETTINGS_BUSY``) reads ``settings_pending | settings_busy``, and raises
ID[7:0] from 1 to 2. It is made on the final databases of both release 1.3
grades, with spare cells and metal alone. The RTL and testbench change is in
``eco/rtl.patch`` and ``eco/tb.patch``, and the gate-level change in
``eco/connections_aloe_dms.txt`` and ``eco/connections_aloe_dms_151mhz.txt``.

Logic change
------------

Only the next values of ``reg_rdata[0]`` and ``reg_rdata[1]`` change. With
``read`` the read strobe (``accepted && !port_write``) and ``old`` the
release's next value of each flip-flop::

  reg_rdata[0] next = old0 & !(address == 0x00) | read & (address == 0x07) & (settings_pending | settings_busy)
  reg_rdata[1] next = old1 | read & (address == 0x00)

At address 0x00 the release returns ID bit 0 as 1 and bit 1 as 0, and at 0x07
it returns 0, so these two terms give exactly the patched RTL. The connection
list is found by ``scripts/eco_connections.py`` (``make eco-connections``),
which simulates the read-data cone of the release netlist over all 256
addresses to find the nets that already decode address 0x00 and the read
strobe in both polarities, and the fewest existing nets whose AND is address
0x07 (fewest address flip-flop pins first, since those drive five to seven
pins against the fanout limit of 8). It takes each flip-flop's polarity from
its cell and its reset value: ``settings_pending`` is stored inverted in both
grades, ``settings_busy`` is not. The make target stops if the list that the
query finds differs from the committed one.

===========================  =====================================================  ===================================================
Term                         126 MHz grade                                          151.2 MHz grade
===========================  =====================================================  ===================================================
read strobe, not read        ``_012520_``, ``net4872``                              ``_001453_``, ``net5242``
address 0x00, not 0x00       ``_012527_``, ``_012525_``                             ``_001468_``, ``_001467_``
address 0x07 as an AND of    ``port_address[0]``, ``_012457_``, ``_012529_``,       ``port_address[0]``, ``_001470_``, ``_001479_``
                             ``_012547_``
old next values (cut)        ``_012552_``, ``_012556_``                             ``_001484_``, ``_001488_``
===========================  =====================================================  ===================================================

Both grades use 11 spare gates, nine in cluster ``grid_r10_c00`` (about 20 um
from the read-data flip-flops) and two in ``north_00`` (about 95 um): four
NAND2, two NOR2, two A21OI and three inverters. The tables of
``make eco-spares`` give each spare's place and its distance to the farthest
pin it joins, up to 229 um at 126 MHz and 207 um at 151.2 MHz, on
``settings_pending`` and ``settings_busy``, whose flip-flops sit away from
the read logic.

Layout
------

The change starts from each grade's final database (after the timing ECO
stage, spares and filler cells), rebuilt by make, and ``make eco-base``
stops unless the final DEF is release 1.3's (sha256 ``484e48f60860`` and
``3c496e2c5c07``). ``flow/metal_eco.tcl`` connects the spares and routes only
the change's own nets in a session of its own:

- new nets are routed on Metal2 to Metal4;
- a net that lost a pin (the two old next values and five spare tie nets) is
  routed anew, since its old wire still reaches that pin;
- a net that only gained pins keeps its wire. In the session that wire is an
  obstruction and the net is cut down to its new pins and one old pin, whose
  old via stays with it, so that only the branch is routed and lands on that
  via.

``scripts/join_eco_def.py`` joins the branches into the release DEF, and
``flow/metal_eco_finish.tcl`` reads the joined DEF as the change's final
database, checks it whole with the router's own rules and ``check_wiring``,
holds every old shape of a tapped net and allows new shapes on Metal1 to
Metal4 and Via1 to Via3 only. ``scripts/compare_eco_def.py`` then holds every
component, pin, special net and every net outside the change to the release
DEF line by line.

====================================  ==============  ================
Figure                                126 MHz         151.2 MHz
====================================  ==============  ================
spares used                           11              11
nets new / cut / tapped               11 / 7 / 10     11 / 7 / 9
nets changed in the DEF               28              27
other nets or cells changed           0               0
router violations, wiring faults      0, 0            0, 0
old shapes of tapped nets lost        0               0
routed wire added on these nets       1,535 um        1,368 um
branch routing rounds                 3               4
====================================  ==============  ================

Changed layers are Metal1 to Metal4 and Via1 to Via3, with one exception at
151.2 MHz: the old next value of ``reg_rdata[0]`` (``_001484_``) ran on
Metal5 from x = 87.8 to 191.5 um at y = 1,979.5 um, and that wire went with the
flip-flop's pin, taking one Metal5 wire and two Via4 with it. The new route
of that net stays on Metal2 to Metal4. The change lists such wire in
``upper_removed.txt``, and Via4 and Metal5 with its fill may differ within
10 um of it and nowhere else (22 Metal5 fill pieces changed there).
Sign-off's frozen check of that level excepts this one net by name.

The fill is made by the release's fill rules on the change's unfilled GDS,
with the release's list of critical wires (``make eco-fill``, 13 to 14 min a
grade). Every layer outside the change's own then equals release 1.3's
filled GDS, shapes and cell placements alike (``scripts/compare_gds_layers.py``,
36 to 41 s), but for the exception above. On the changed layers the fill moved
locally: at 126 MHz 387 Metal4 fill pieces were removed and 370 added.

Timing
------

``make eco-timing`` times the paths through the new nets on each grade's
final database, at slow for setup and fast for hold in functional mode, one
corner a session with the flow's own extraction. ``reg_clk`` has a 20 ns
period.

=============  ===========================  ===========  ============  ===========  ============
Check          Endpoint                     126 MHz,     126 MHz,      151.2 MHz,   151.2 MHz,
                                            release      revision 2    release      revision 2
=============  ===========================  ===========  ============  ===========  ============
setup, slow    ``reg_rdata[0]`` D           +16.834 ns   +15.920 ns    +17.037 ns   +16.341 ns
setup, slow    ``reg_rdata[1]`` D           +16.895 ns   +15.859 ns    +16.822 ns   +16.187 ns
hold, fast     ``reg_rdata[0]`` D           +0.293 ns    +0.388 ns     +0.301 ns    +0.401 ns
hold, fast     ``reg_rdata[1]`` D           +0.297 ns    +0.445 ns     +0.331 ns    +0.408 ns
=============  ===========================  ===========  ============  ===========  ============

The worst new path in both grades starts at ``port_address[4]`` and passes
``spare_north_00_a21oi_1_0`` and ``spare_grid_r10_c00_inv_4_0`` into
``reg_rdata[1]``. The pixel clock's paths are untouched: sign-off's slack
check of each ECO level gives the release's worst setup and hold slack.

Equivalence
-----------

``make eco-equivalence`` proves each grade's ECO netlist equal to the patched
RTL in the two steps of release 1.3: the patched RTL against its own
synthesis, then that synthesis against the ECO netlist register by register
(mode strict). Both grades are proved, each step in seconds.
``make eco-equivalence-case`` applies the query's list without the ID change
to the release netlist, and the proof ends as not equivalent (exit code 1)
on both grades.

What failed on the way
----------------------

- Routing the change on the final database with an incremental global
  route and the detailed router, as the stock recipe does, changed only the
  change's nets, but the router routed a tapped net anew whenever it added a
  branch: at 151.2 MHz ``port_address[0]`` lost 16 of its 36 shapes, and a
  branch of the read strobe took Metal5 and Via4. Holding the tapped nets to
  Metal2 to Metal4 made the router rip up ``port_address[1]``, whose wire
  runs on Metal5, and move a neighbour's wire. Marking the nets dont_touch,
  routing them first, one router iteration, no global route, and FIXED wires
  read from a DEF each left some tapped net rerouted.
- Routing each branch alone to the nearest old pin, with the old wire as an
  obstruction, put a second via on that pin next to the old one (cut short,
  overlap). The branch now keeps the old via and lands on it. Where the router
  moves that via anyway, or the joined design breaks a rule at the join, the
  branch is joined at the next old pin in another round: at 126 MHz three
  rounds moved two and two joins, at 151.2 MHz four rounds moved four, two and
  one.
- A first proof target rebuilt the 126 MHz release layout from the patched
  synthesis, because the proof's make followed the change's netlist back to
  the release's stages. The release was rebuilt by make with the same final
  DEF (sha256 ``484e48f60860``), and the proof's make is now kept from the
  layout rules.
- The fill comparison first stopped at 151.2 MHz on the Metal5 wire of
  ``_001484_`` and its fill, which led to the exception above.

Sign-off
--------

Both levels were signed off whole in the release 1.4 run (commit ``efd41b4``,
``runs/release_1_4.rst``)::

  == eco-signoff-all aloe_dms 00:13:23
  PASS  frozen       11 of 11 items passed, 519 s
  PASS  goals        13 of 13 items passed, 0 s
  SIGNOFF OPEN aloe_dms_eco1 (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, faults
  == eco-signoff-all aloe_dms_151mhz 00:58:51
  PASS  frozen       12 of 12 items passed, 554 s
  PASS  goals        13 of 13 items passed, 0 s
  SIGNOFF OPEN aloe_dms_151mhz_eco1 (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, faults

The frozen figures were ``cells_added=0 cells_removed=0 cells_resized=0
cells_moved=0`` with ``nets_rerouted`` 28 and 27. drc failed only on TM2.c,
which stands pending under each level. The equivalence checks (``equiv`` and
``rtl``), the patched testbench on the RTL and on both netlists (``bench``,
``gatesim``), coverage (99.84% of lines and 99.79% of branches) and mutants
(96.7% of all, 95% of control, on the patched RTL) passed.
