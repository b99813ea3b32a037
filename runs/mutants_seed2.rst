Second mutant draw
==================

Sign-off's mutation check draws 30 mutants over all modules and 20 more in
control logic. ``--seed 2`` draws another set. On the release 1.3 RTL and
testbench (run from commit ``67ef90e``) that draw failed the bar over all
modules::

  signoff run signoff/aloe_dms.toml --only coverage,mutants --seed 2 -j 4 --out build/tbwork/mutants_seed2_before

  PASS  coverage     3 of 3 items passed, 155 s
  FAIL  mutants      1 of 2 items passed, 474 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
        note: survivor 26 (all): rtl/aloe_map_buffer.sv:398: u_map_buffer.retire_row[5] stuck at 0 (Yosys's $aldff, pin Q, bit 5 of 9)
        note: survivor 96 (control): rtl/aloe_vector_store.sv:301: bit 0 of a constant inverted in '{1'b0, queue_count_next} + {2'd0, mv_ready} <= 3'(QUEUE_DEPTH - 1)', in the logic of u_vector_store.mv_ready

Control logic passed at 17 of 20 (85%, bar 70%). Eight mutants survived:
numbers 5, 11, 16, 25 and 26 over all modules, and 93, 96 and 97 in control
logic.

Which survivors reach the ports
-------------------------------

A copy of the testbench that prints every output port in every cycle was
built against the check's own mutated netlist (``mutants/mutated.v``, in which
``+signoff_mutant=N`` turns on one mutant). Each of the twelve runs was made
with and without each survivor, and the traces were compared. Only mutant 96
changed a port: ``mv_ready`` differed in every run, while every word still
arrived and the testbench, which takes presence from the cycles in which words
move, passed. Mutant 26 changes nothing while a frame has at most 32 map rows,
and the tallest frame of the testbench had 20. The reset runs were repeated
from three random starts (``+verilator+rand+reset+2``) for the other six, and
their traces were again identical. The reasons why no port test can see those
six are given in the Aloe-DMS testbench description, section Mutants.

Checks added
------------

``association`` now sends a 64 x 2,048 frame, the tallest that ``HEIGHT``
takes, with its 512 map rows offered ahead. With mutant 26 each map row past
the 32nd is retired as soon as it is written, so the ring takes later rows into
slots that the frame still reads::

  ERROR 965227.9 ns: frame 18 (64x2048 bayer 0 map_en 1 left_en 1 map_out_en 1 t_map 1500 t_left 40, 1 readings): 10967 of 65536 rgb beats differ, first at row 156 beat 22: got 3130e411762887b6df expected 3130e41fa62887b751
  ERROR 971982.0 ns: map_out frame from cycle 39701 (512 words, first 6666465656650666) is a prefix of no frame's map

``vectors_odd`` now ends with a 256 x 16 frame whose map and vector words are
offered in every cycle after the traffic has drained. The map port takes a
word in every cycle and the vector port two words in three cycles, and the
check holds each to that rate. Mutant 96 leaves ``mv_ready`` high in one cycle
of three::

  vector words: 16 taken back to back, at most 6 cycles for two
  ERROR 153125.1 ns: vector port took 6 cycles for two words into free slots

The map port's check was seen to fail on a copy of the mutated netlist whose
``map_in_ready`` was held low after every cycle in which it was high::

  map words: 16 taken back to back, at most 4 cycles for two
  ERROR 153148.9 ns: map port took 4 cycles for two words into free slots

The specification's section Previous map and vectors says that ``mv_ready``
is high whenever the bank of the next word is free, as ``map_in_ready`` is for
the ring. The vector port's ready does not look ahead to the next queue read
as the map port's does, so it is low in one cycle of three even into free
banks. The check holds the port to the two words in three cycles that the RTL
gives, and the RTL was not changed.

Results
-------

The testbench of commit ``6be11ff`` (the mutation runs were made on it before
a guard for streams of fewer than three words, which no run reaches)::

  signoff run signoff/aloe_dms.toml --only coverage,mutants --seed 2 -j 4 --out build/tbwork/mutants_seed2_after
  signoff run signoff/aloe_dms.toml --only coverage,mutants -j 4 --out build/tbwork/mutants_default_after
  signoff run signoff/aloe_dms.toml --only lock,design,bench --out build/tbwork/bench_aloe_dms
  signoff run signoff/aloe_dms_151mhz.toml --only lock,design,bench --out build/tbwork/bench_aloe_dms_151mhz
  signoff run signoff/aloe_dms.toml --only gatesim -j 4 --out build/tbwork/gatesim_aloe_dms

======================================  =====================  =====================
Check                                   Before                 After
======================================  =====================  =====================
Mutants, second draw, all modules       25 of 30 (83.3%)       26 of 30 (86.7%)
Mutants, second draw, control logic     17 of 20 (85.0%)       18 of 20 (90.0%)
Mutants, default draw, all modules      not run                28 of 30 (93.3%)
Mutants, default draw, control logic    not run                19 of 20 (95.0%)
Lines and branches covered              99.84% and 99.79%      99.84% and 99.79%
Mutation check time                     474 s                  486 s
Twelve runs in the mutation build       9.0 s                  11.3 s
======================================  =====================  =====================

The default draw's survivors are the three that the testbench description
already lists. Sign-off's bench check passed for both grades, 16 of 16 items,
with the twelve runs at 9.1 s (126 MHz) and 12.8 s (151.2 MHz) of
``rtl_simulation_s`` on a loaded machine, under the 40 s limit. ``make bench``
and ``make register-checks`` passed in the simulator. The run times in the
mutation build were taken one run after another on the check's own netlist,
before and after the new frames.

Sign-off's gate-level check ran every run on the 126 MHz grade's synthesized
netlist and on the netlist of release 1.3's final DEF, from three random
starts and from all ones, and passed (``--only gatesim``, 24 of 24 items,
313 s). The 151.2 MHz grade's gate-level runs were not made.

Not run here: the power check. The testbench's stimulus changed with its own
generator for the idle port values (record Workload image at both periods), so
the power figures of both grades are to be renewed.
