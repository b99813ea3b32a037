Aloe-DMS interface specification
================================

This is what is seen at the ports and registers of ``aloe_dms``. The arithmetic
and the frame timing are in the Aloe-DMS specification.

Ports
-----

===================  =====  =====  ===========  ========================================================
Port                 Dir    Bits   Clock        Use
===================  =====  =====  ===========  ========================================================
``pix_clk``          in     1                   pixel clock, 126 MHz or 151.2 MHz by speed grade
``pix_rst_n``        in     1      async        pixel-domain reset, active low
``raw_valid``        in     1      pix_clk      raw beat offered
``raw_ready``        out    1      pix_clk      raw beat taken
``raw_data``         in     24     pix_clk      two 12-bit pixels, even pixel in 11:0
``raw_sof``          in     1      pix_clk      first beat of a frame
``raw_eol``          in     1      pix_clk      last beat of a row
``mv_valid``         in     1      pix_clk      vector offered
``mv_ready``         out    1      pix_clk      vector taken
``mv_data``          in     32     pix_clk      ``{vertical[15:0], horizontal[15:0]}``, signed pixels
``mv_sof``           in     1      pix_clk      first vector of a frame
``map_in_valid``     in     1      pix_clk      previous map word offered
``map_in_ready``     out    1      pix_clk      previous map word taken
``map_in_data``      in     64     pix_clk      16 codes, leftmost block in 3:0
``map_in_sof``       in     1      pix_clk      first word of a map frame
``map_out_valid``    out    1      pix_clk      current map word offered
``map_out_ready``    in     1      pix_clk      current map word taken
``map_out_data``     out    64     pix_clk      16 codes, leftmost block in 3:0
``map_out_sof``      out    1      pix_clk      first word of a map frame
``rgb_valid``        out    1      pix_clk      RGB beat offered
``rgb_ready``        in     1      pix_clk      RGB beat taken
``rgb_data``         out    72     pix_clk      two ``{R, G, B}`` pixels, even pixel in 35:0
``rgb_sof``          out    1      pix_clk      first beat of a frame
``rgb_eol``          out    1      pix_clk      last beat of a row
``reg_clk``          in     1                   register clock, 50 MHz, asynchronous to ``pix_clk``
``reg_rst_n``        in     1      async        register-domain reset, active low
``reg_req``          in     1      reg_clk      request
``reg_write``        in     1      reg_clk      1 for a write
``reg_addr``         in     8      reg_clk      register address
``reg_wdata``        in     32     reg_clk      write data
``reg_ack``          out    1      reg_clk      request done, one cycle
``reg_rdata``        out    32     reg_clk      read data, valid with ``reg_ack``
``test_mode``        in     1      static       1 in scan test
``scan_en``          in     1      static       1 while shifting
``scan_in``          in     9      scan clock   chain inputs, 0 to 7 on ``pix_clk``, 8 on ``reg_clk``
``scan_out``         out    9      scan clock   chain outputs
===================  =====  =====  ===========  ========================================================

Every input is captured in a flip-flop at the port and every output comes from
one, with two exceptions: ``rgb_ready`` and ``map_out_ready`` control the
output registers' load directly, so that a beat can move in every cycle.

Streams
-------

All five streams are valid/ready on ``pix_clk``. A beat moves in a cycle where
valid and ready are both high. A source must hold its beat, flags included,
until it moves, and may raise valid without waiting for ready. ``raw_ready``,
``mv_ready`` and ``map_in_ready`` may be low in any cycle, and may fall without
a beat having moved. ``rgb_valid`` and ``map_out_valid`` stay high with their
beat unchanged until it moves.

The order of RGB beats and map words is raster order. A frame on ``rgb`` is
always whole: ``H`` rows of ``W / 2`` beats, the first with ``rgb_sof`` and
the last of each row with ``rgb_eol``.

A map frame of more than 16 rows, or a vector frame of more than two block
rows, is taken whole only as its raw frame runs. The DMA must not wait for it
before the frame's ``raw_sof`` beat is sent.

Register port
-------------

A request is ``reg_req`` high with ``reg_write``, ``reg_addr`` and
``reg_wdata``, all held until ``reg_ack``. ``reg_ack`` is high for one cycle,
with ``reg_rdata`` valid for a read. It rises at the second rising edge of
``reg_clk`` after the first one that samples ``reg_req`` high. The requester then drops ``reg_req`` for at least one cycle before the
next request; a request that stays high after its ``reg_ack`` is not taken
again. A write to a read-only or unused address is acknowledged and ignored,
and a read of an unused address returns 0.

Registers
---------

======  ==========  ====  ===========  ==========  ===========================================================================
Addr    Name        Acc   Bits         Reset       Meaning
======  ==========  ====  ===========  ==========  ===========================================================================
0x00    ID          RO    31:16        0xA10D      identifier
\                         15:8         12          ``DIRECTIONS``, the build's number of interpolation directions
\                         7:0          1 or 2      revision, 1 in revision 1 (release 1.3) and 2 in revision 2 (release 1.4 on)
0x01    CONTROL     RW    0            1           ``MAP_EN``, map hysteresis
\                         1            1           ``LEFT_EN``, left-neighbour hysteresis
\                         2            1           ``MAP_OUT_EN``, send the current map
\                         5:4          0           ``BAYER``, colour filter order
0x02    GEOMETRY    RW    11:0         1920        ``WIDTH`` in pixels
\                         27:16        1080        ``HEIGHT`` in pixels
0x03    THRESHOLD   RW    15:0         64          ``T_MAP``
\                         31:16        32          ``T_LEFT``
0x04    FRAMES      RO    15:0         0           frames completed on ``rgb``
\                         31:16        0           framing errors
0x05    MISSES      RO    15:0         0           pixel rows with a missing map row
\                         31:16        0           pixel rows with a missing vector row
0x06    DROPS       RO    15:0         0           map frames cut short on ``map_out``
\                         31:16        0           raw beats discarded while waiting for ``raw_sof``
0x07    STATUS      RO    0            1           ``SETTINGS_BUSY``, settings not yet held by the pixel domain (revision 2)
======  ==========  ====  ===========  ==========  ===========================================================================

Unlisted bits read 0. Revision 1 has no STATUS register, and its address 0x07
reads 0 like every unused address, so firmware tells the revisions apart by
ID[7:0]. ``WIDTH`` is stored rounded down to a multiple of 4 and
clamped to 64 to 2,048, and ``HEIGHT`` clamped to 8 to 2,048. The counters of
0x04 to 0x06 are kept in the pixel domain, saturate at 65,535 and are cleared by
a pixel-domain reset. Each counter changes in the pixel cycle that the table
below gives, where ``a(r, c)`` is the cycle in which raw beat ``(r, c)`` is
taken, as the specification's section Timing at the ports defines it.

==============  =================================================  ===============================================
Counter         Counts                                             Changes in cycle
==============  =================================================  ===============================================
FRAMES 15:0     frames whose last RGB beat has moved               the move + 2
FRAMES 31:16    framing errors, the first of each row              ``a`` of the beat that shows it + 3; a missing
                                                                   ``raw_eol`` at ``a`` of the row's last beat + 3
MISSES 15:0     pixel rows ``y`` with a missing map row            ``a(y + 2, 0) + 8`` when block 0's map row is
                                                                   missing, otherwise while row ``y + 2`` enters
MISSES 31:16    pixel rows ``y`` with a missing vector row         ``a(y + 2, 0) + 3``
DROPS 15:0      map frames cut short on ``map_out``                the cycle in which the word that finds the
                                                                   queue full is complete + 2
DROPS 31:16     raw beats discarded while waiting for ``raw_sof``  ``a`` of the beat + 3
==============  =================================================  ===============================================

The register copies are renewed continuously, each within 40 ``reg_clk``
cycles of its counter's change. The copies are cleared at the second
``reg_clk`` edge after ``pix_rst_n`` falls and at every edge while the register
domain sees the pixel domain's reset (see Resets), so a read whose data is
captured at the third edge or later returns 0 until they are renewed, and one
captured earlier returns whole values. MISSES counts pixel rows only while ``MAP_EN``
is 1: each pixel row in which some block's map row is missing (every row of a
frame that has no map) in 15:0, and each pixel row whose vector block row is
missing (every row of a frame that has no vectors) in 31:16.

Settings transfer
-----------------

A write to CONTROL, GEOMETRY or THRESHOLD reads back at once. The register
domain then sends the whole settings word to the pixel domain, which holds it
and makes it active at the ``raw_sof`` beat that starts the next frame. A
transfer is a toggle handshake: the sending side holds the word until the
receiving side acknowledges it, so the word never changes while it is taken.
Writes during a transfer are sent in a further transfer once it ends. Two
writes that both reach the pixel domain before a frame starts take effect
together at that frame. A write whose ``reg_ack`` comes at least 16 ``reg_clk``
cycles before a frame's ``raw_sof`` beat is accepted takes effect at that frame.
A write acknowledged after the ``raw_sof`` beat is accepted takes effect at the
next frame. One in between takes effect at that frame or the next, which is
free, and never in part. After a pixel reset, a write takes effect at a frame
whose ``raw_sof`` beat is accepted at least 1 us after ``pix_rst_n`` rises and
at least 16 ``reg_clk`` cycles after the write's ``reg_ack``.

In revision 2, ``SETTINGS_BUSY`` in STATUS shows whether the pixel domain holds
the settings. Every write to CONTROL, GEOMETRY or THRESHOLD sets it, also one
that leaves the value unchanged, and a write to any other address leaves it as
it is. It is cleared once the pixel domain has acknowledged a transfer and no
settings write has come since that transfer began. When a read returns
``SETTINGS_BUSY`` as 0, the pixel domain holds every settings word written
before it, so a frame whose ``raw_sof`` beat is accepted after that read's
``reg_ack`` runs on them.

Note that even the first read that the bus allows after a settings write can
return 0, because the transfer can end before it: at 151.2 MHz three pixel
clock periods are shorter than one register clock period. The testbench saw
this on 8 of 527 writes at 151.2 MHz over 17 seeds and never at 126 MHz, on the register file of release 1.4.
Firmware must therefore not wait for a 1 after a write. A 0 still means that
the word is held.

``SETTINGS_BUSY`` reads 1 after a register reset, because the reset values are
then still to be sent. It also reads 1 in a read whose data is captured at the
third ``reg_clk`` edge after ``pix_rst_n`` falls or later, because the current
settings are then sent again (the register domain sees the pixel reset from
the first of these edges, see Resets). A read whose data is captured at the
second edge can still return 0, since the flag is set at that edge.

Firmware that must know the first frame to run on new settings proceeds as
follows in revision 2:

1. Write CONTROL, GEOMETRY and THRESHOLD as needed.
2. Read STATUS until bit 0 reads 0.
3. Let the source send the frame's ``raw_sof`` beat, after the ``reg_ack`` of
   that last read.

A pixel reset after step 2 sets ``SETTINGS_BUSY`` again, and the poll is then
repeated. In revision 1 firmware waits instead by the 16-cycle rule above.

Resets
------

``pix_rst_n`` and ``reg_rst_n`` are active low. Each is asserted asynchronously
and released through a two-stage synchronizer in its own domain. In
``test_mode`` the pins drive the flip-flops' resets directly. Each must be held
low for at least 100 ns, which is 5 ``reg_clk`` cycles and 13 ``pix_clk``
cycles at 126 MHz (16 at 151.2 MHz).
``test_mode`` is low in function and high only in scan test. With it high the
resets bypass the synchronizers, so the settings rule after a pixel reset does
not hold: a settings transfer that the register side starts as the pixel reset
ends can be lost, and the pixel side then keeps the reset settings. Resets in
function are taken with ``test_mode`` low.

While a domain is in reset it holds every valid, ready and ``reg_ack`` that it
drives low, so no port accepts or offers a transfer. With the pin rising in
cycle ``n`` of the domain's clock, the logic leaves reset after the edge that
starts cycle ``n + 2``. Its readys are first high and a transfer can first
move in cycle ``n + 3``, and ``reg_req`` is first sampled at the edge that
starts cycle ``n + 3``.

Each domain also sees the other's reset. The other domain's pin is taken
through a two-stage synchronizer in this domain's clock, which it asserts at
once, and the synchronizer's output is registered once more, so that the
domain's logic sees it only at its own rising edges. A domain sees the other's
reset in every cycle that begins at its first rising edge at which the other
pin is low, and up to its third rising edge after the pin rises. A pin that
changes within a flip-flop's setup and hold window of an edge counts from the
next edge. While a domain sees the other's reset, it starts no transfer to
the other domain, ignores the other's handshake signals, and afterwards takes
the other side's present handshake state as its reference. A reset of one
domain alone therefore neither makes nor loses a transfer. After its own reset
a domain likewise takes the other side's synchronized handshake state as its
reference once its synchronizers have refilled (three of its cycles), and
starts or takes no transfer before then. The settings word in transfer is held
in registers that no reset clears. The pixel domain loads it at the end of its
capture cycle, the cycle after the toggle arrives, and discards it if it sees
the register domain's reset in the arrival or the capture cycle. A word whose
capture cycle began before the first ``pix_clk`` edge at which ``reg_rst_n``
is low is loaded whole. A register request that is high when the register
logic leaves reset is taken once.

=====================  =========================================================================
Reset                  Outcome
=====================  =========================================================================
``pix_rst_n`` alone    The pipeline, queues, map and vector state, counters and active settings
                       are cleared. The input waits for ``raw_sof``. Map and vector streams
                       wait for their next flagged word. The register domain then sends the
                       current settings again, which take effect at the next frame; a frame
                       that starts before they arrive runs on the reset values.
``reg_rst_n`` alone    The registers return to their reset values and are sent to the pixel
                       domain. A frame whose ``raw_sof`` beat is accepted at least 1 us after
                       ``reg_rst_n`` rises runs on the reset values, or on later writes by the
                       16-cycle rule. The counter copies read 0 until renewed, within 40
                       ``reg_clk`` cycles of the reset's end. Traffic on the streams goes on
                       unchanged.
both                   Both of the above.
=====================  =========================================================================

Scan
----

In scan shift mode (``test_mode`` and ``scan_en`` high) both clock pins carry
the 20 MHz shift clock. Chains 0 to 7 hold the pixel domain's flip-flops and
chain 8 the register domain's, so no chain crosses a clock.
