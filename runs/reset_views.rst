Register file: each domain's view of the other's reset
=======================================================

Release 1.5 registers each domain's view of the other domain's reset once in
its own clock, and lays both grades out anew from the RTL of revision 2 with
that change. Revision 2 itself (ID 2, STATUS at 0x07) was made in metal on the
release 1.3 layouts for release 1.4; its patches and make rules stay under
``eco/`` and run at commit ``d0a439f``.

Cause
-----

The register file shows each domain the other's reset through an
``aloe_reset_sync`` instance clocked by the receiving domain, whose output the
other domain's pin clears at once. Up to release 1.4 those outputs
(``pix_reset_seen_n`` on ``reg_clk``, ``reg_reset_seen_n`` on ``pix_clk``)
fed ordinary synchronous logic: the load enable of ``pix_settings`` and
``settings_ack`` (``settings_taken``), ``settings_arrived``, the enable of the
status clock gate (``status_asked``), and on the register side the clear and
load selects of ``status_copy``, ``settings_start``, ``status_start``,
``settings_pending``, ``settings_busy`` and ``status_busy``. A reset pin that
falls just before a clock edge reaches each flip-flop of a word through its
own wire, so some bits can load and others hold, and any can go metastable.
The pixel domain could then run frames on a settings word that was never
written, and a counter read could return a value that was never counted. The
one-period ``set_max_delay`` from the reset pins bounds when the edge arrives
but cannot keep it clear of a clock edge, and a zero-delay simulation gives
every flip-flop the same enable, so neither timing nor the port tests could
show it.

Fix
---

``pix_reset_sampled_n`` (on ``reg_clk``, reset by the register domain's reset)
and ``reg_reset_sampled_n`` (on ``pix_clk``) register the two views once, and
every enable, clear and select above takes the registered net. The two new
flip-flops are the only loads of the asynchronously asserted nets. Each domain
therefore sees the other's reset one cycle later than before, from its first
rising edge at which the other pin is low, and up to its third rising edge
after the pin rises. The settings word in transfer is held in registers that no
reset clears and that are not reloaded while a transfer is in flight, so a
word taken in the cycle in which the pin falls is still whole. The interface
specification's Resets section gives the rule with its cycle counts. No other
asynchronously asserted net in the RTL reaches anything but reset pins: the
own-domain synchronizers of ``aloe_dms.sv`` drive only ``rst_n`` inputs, which
every unit uses in its reset branch and in assertions alone.

Test
----

``tb/aloe_registers_checks.sv``, bound to the register file in
``make register-checks``, now holds every enable and select that the other
domain's reset reaches to its own clock's rising edge, and checks from the pin
alone which cycles see the other reset. ``+test=reset_sweep`` drops register
resets at 10, 50 and 90% of the period and 3 ps before the edge of the pixel
side's capture cycles, and pixel resets likewise in the register side's status
arrival cycles, with traffic running. On the register file of commit
``e9ae5ba`` (revision 2 before the fix) every run still passes at the ports,
and the checks fail at 126 MHz:

=======================================  =================  ====================  ===============
Assertion                                ``settings_race``  ``resets,test_mode``  ``reset_sweep``
=======================================  =================  ====================  ===============
``register_select_at_edge``              22                 15                    124
``pixel_select_at_edge``                 4                  16                    78
``transfers_held_in_pixel_reset``        17                 7                     97
``capture_kept_before_register_reset``   0                  0                     6
``handshake_ignored_in_register_reset``  0                  0                     0
=======================================  =================  ====================  ===============

The last row stays at 0 because that register file saw the register reset
from the pin's fall, a cycle earlier than the rule now given, and no handshake
reaches the pixel side in that cycle. On the fixed register file (commit
``6279580``) the three runs pass with no assertion error, and so do the
twelve runs of the testbench.

Not checked: the metastability of the two new flip-flops is left to a full
cycle of resolution time (7.9 ns at 126 MHz, 6.6 ns at 151.2 MHz, 20 ns on
``reg_clk``), and no MTBF figure was computed.

Layout
------

Both grades were laid out anew from the RTL. The netlist differs from release
1.3's by the register map of revision 2 and the two flip-flops, and every
stage's result moved with it. Two faults appeared that release 1.3 had passed
narrowly.

Global route overflowed by one track at the vector macro's south-west corner,
where every wire between the pocket below the east column and the rest of the
core turns (``runs/route_spare_cells.rst``). The flow stops on any gcell edge
over the adjusted capacity. The congestion reports put every edge in the row of
gcells at y 475 to 482 um between x 1,404 and 1,461 um, and the edges with the
least capacity (15 to 20 tracks) were those under the TopMetal1 straps at x
1,408, 1,427 and 1,446 um. At each strap every Metal1 rail has a via stack up to
TopMetal1, 2.2 um wide, which takes about five tracks on each of Metal2 and
Metal4. Capping the pocket's density harder only moved the overflow from one grade to
the other. Each entry gives the placement stage's estimate, then global route's
edges over capacity before and after repair. The keep-out was a placement
blockage 40 um wide beside the corner, and the one failure at 151.2 MHz with
the pocket at 35% lay at the mouth of the west column's second channel.

===============================================  =================  =========
Flow                                             126 MHz            151.2 MHz
===============================================  =================  =========
pocket at 60% (release 1.3's flow)               4, 3 / 3           0, 0 / 0
pocket at 55%                                    5, not routed      not run
pocket at 50%                                    0, 0 / 1           0, 0 / 0
pocket at 60%, placement keep-out at the corner  2, 3 / 2           not run
pocket at 50%, the same keep-out                 1, 1 / 0           0, 0 / 0
the same, with the scan chains' ends moved       4, not logged / 1  1, 0 / 0
pocket at 40%, the same keep-out                 1, 6 / 1           0, 0 / 0
pocket at 35%, the same keep-out                 0, 0 / 0           0, 1 / 2
pocket at 50%, rows cut at the corner            0, 0 / 0           0, 0 / 0
===============================================  =================  =========

The flow now cuts the rows in a box 60 um wide and 28.8 um tall at the corner
(``corner_keepout`` in ``flow/settings.tcl``), so the corner holds no cells and
its rails no via stacks, and the three strap columns keep their tracks there.
Both grades then route with no edge over capacity before or after repair.

Sign-off's port skew failed at 126 MHz, 0.532 ns against 0.5 ns, at
``u_line_buffer.capture[161]``, clocked 2.727 ns against the port registers'
mean of 2.195 ns. That flop was the last of scan chain 4, and the first and
last flops of a chain are port registers in the functional mode, where the
scan pins are timed. Registers behind a memory unit's capture clock gate are
delayed by the SRAM read's lead, and the stitching by place had put them at
the ends of five chains of nine. ``flow/scan.tcl`` now begins and ends no chain
on such a register. Release 1.3 had the same kind of chain end and was 13 ps
under the limit.
