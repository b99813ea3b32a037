Channel congestion at global route
==================================

The first global route after the clock tree (commit ``14f43f4``) ended with
300 gcell edges over their adjusted capacity by 364 tracks, all with free
tracks below the adjustment, with the kit's adjustments of 0.65 on metal2,
0.5 on metal3 and 0.15 above. The router named the tightest area as
(1,137.6, 1,022.4) to (1,166.4, 1,051.2) um, at 99% of what detailed routing
can fill.

Cause
-----

The congestion map put nearly all of it in the raw column: horizontal edges
at the mouth of each west channel (x = 325 to 440 um), vertical edges in the
20 um die margin west of the column beside the channels, and edges at the pin
rows of the macros. The nets on those edges were not the pairs' own. Global
placement had filled every channel to 57 to 64% with other logic: 63 gradient
and 52 window cells in the south-west channel alone, and the window's
pair-select gates with their drivers in one channel and their loads in the
next. A net between two channels can leave only through the mouth or run
round the macro in the die margin, and both filled up.

Changes tried at global route, same placement:

=========================================  ====================================
Metal2, metal3, upper adjustments          Gcell edges over capacity
=========================================  ====================================
0.65, 0.5, 0.15                            300
0.5, 0.35, 0.15                            88
0.4, 0.15, 0.05                            11
=========================================  ====================================

Smaller adjustments alone left edges over capacity at the macro corners, so
the placement was changed too.

Fix
---

The soft blockage at each channel mouth now spans the whole channel
(``mouth_depth`` = 416.64 um), so global placement leaves the channels empty,
and the buffers, clock cells and hold buffers of later stages still go in.
The routing reserve is 0.35 on metal2 and 0.2 on metal3, and none on metal4,
metal5 and top metal 1, which hold no cell pins. A run with 150 um of
blockage left 5 edges, and the whole channel with the kit's adjustments 12.

=========================================  ============  ============
Global route after the clock tree          Before        After
=========================================  ============  ============
Gcell edges over capacity                  300           0
Tracks over                                364           0
Setup worst slack at the tree, estimated    +0.612 ns     +0.870 ns
Hold buffers at the clock tree stage       1,196         966
Mean distance, SRAM output to its load     23 um         111 um
=========================================  ============  ============

With the channels empty, 210 of the 480 SRAM read-data loads sit outside the
channels, and the read paths still gain from the SRAM lead.

Routing
-------

The routing stage (commit ``1a6d875``) repairs timing on the global routes,
routes again and stops if any edge is over capacity, repairs antennas and
routes in detail. The second global route once reported a marker of the first
one, so the stage now counts each route's own markers. Detailed routing took
7 s on 8 threads and ended with no violation. Antenna repair found 60 nets
on the global routes, and none were left after the detailed route.
