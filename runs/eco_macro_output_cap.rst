Capacitance at a vector macro output
====================================

A partial sign-off run on the layout of commit ``7a6ddad`` (checks size,
structure, antenna, crossings, equiv, parasitics, electrical, corners, sdc,
power, ir, lvs, drc and the rest of the timing group) failed one check::

  FAIL  electrical   17 of 19 items passed, 216 s
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_vector_store.u_vectors.u_macro/A_DOUT[24] 65.54 fF (at most 64)
    fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_vector_store.u_vectors.u_macro/A_DOUT[24] 65.54 fF (at most 64)

Cause
-----

The capture flop of that output (``u_vector_store.capture[24]``) stands at
(1,834, 463) um, below the vector macro, while the pin is on the macro's upper
edge at (1,785, 599) um, so the net runs round the macro. The channel above the
macro carries a soft blockage, which keeps general logic out of it. The flow's
own extraction gives the net 57.2 fF at the slow corner, within the limit,
but sign-off reads the slow corner with the extraction's capacitance times
1.12, since the kit's extraction rules are nominal only, and gets 65.54 fF.
The flow's repairs before routing work on estimates and never saw it.

Fix
---

The ECO stage now runs on every routed database, between routing and fill.
It repairs capacitance limits on the routing stage's extraction with a
margin of 12%, the same factor, and repairs setup and hold as before where
they miss their margins. It routes incrementally only when an instance
changed. On this netlist it buffered that one net, and nothing else changed:

=====================================  ===================  ===================
Figure                                 Routing stage        After the ECO stage
=====================================  ===================  ===================
Capacitance misses within 12%          1 net                0
Setup, slow (flow extraction)          +0.436 ns            +0.436 ns
Hold, fast (flow extraction)           +0.075 ns            +0.075 ns
Router violations, antenna nets        0, 0                 0, 0
=====================================  ===================  ===================

Sign-off's electrical check on the ECO database is in the sign-off record of
the release run.
