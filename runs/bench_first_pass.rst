Testbench on the complete RTL
=============================

The self-checking testbench was first run on the complete RTL at commit
``6ee6805`` and on its successors, in Verilator as sign-off runs it
(``signoff run signoff/aloe_dms.toml --only design,bench``) and in the
simulator. Nine of its twelve runs passed at once. The three that failed
showed four faults in the RTL and one in the SRAM wrappers' assertion, all
fixed in the RTL without a change to the testbench.

Failing cases and fixes
-----------------------

``test=settings_race`` and ``test=association,late_streams`` failed on whole
frames (all 256 beats of 64 x 8 frames 13, 15 and 17, and 1,352 of 1,536
beats of 128 x 24 frame 6)::

  ERROR 106473.3 ns: frame 13 (64x8 bayer 0 ...): 256 of 256 rgb beats differ
  ERROR 121964.4 ns: frame 6 (128x24 ...): 1352 of 1536 rgb beats differ

``raw_ready`` is a registered output, so it was still high in the cycle after
a frame's last beat. A ``raw_sof`` beat taken there waited in the input queue
until the previous frame's flush had left, and only then loaded the settings
and took its map and vector frames, so later writes and later map frames were
applied to it. The input now raises ``raw_ready`` for at most one cycle at a
time while the next beat would end a frame (commit ``6283a7b``).

``test=stalls,ready_toggle`` found a raw beat taken with all 32 credits in
use::

  ERROR 4829.1 ns: frame 0: raw beat (4,9) taken in cycle 608 with 32 credits in use

The registered decision had not yet seen the beats taken in the two cycles
before it. ``raw_ready`` now counts every beat in the port register and the
input queue (commits ``f656f31`` and ``54d55f9``).

Registers with reset values that were clocked through clock gates never took
those values in Verilator when the reset was low from time zero, and the SRAM
wrappers' read-and-write assertion fired before reset from a random start.
The registers moved to the free clocks with load enables (``def8773``), and the
assertions are held off in reset and sampled on the falling edge
(``e361958``, ``22c8fd3``).

Sign-off's mutation check then found that the RTL as Yosys reads it gave
map words with only their first code, because an indexed part-select write
became a select with a negative base. The write is decoded per code, with the
same cells after synthesis (``dc0c111``).

Results
-------

===========================================  ============  ===========
Check                                        Before        After
===========================================  ============  ===========
Bench runs passing, Verilator                9 of 12       12 of 12
Bench runs passing, simulator                9 of 12       12 of 12
Sign-off bench items                         13 of 16      16 of 16
``pixels_per_cycle`` (workload)              2.000         2.000
``latency_extra_cycles``                     19            19
Mutants caught (bar 26 of 30)                not run       23 of 30
Coverage of lines and branches (bar 90%)     not run       met
===========================================  ============  ===========

Not checked here: gate-level simulation and equivalence, which the whole
sign-off run covers on the rebuilt layout, and the surviving mutants, which
are taken up by better tests.
