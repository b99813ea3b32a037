Aloe-DMS design review
======================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. Each
finding below gives the failing case, its severity, the fix now in the
specification or the reason for none, and the test or run that covers it.
Testbench runs are named by their plusargs (see the testbench description).
Later changes to the architecture were reviewed in the same way, and their
findings follow in the later tables.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The motion-vector and map streams had no frame marker. A pixel reset
       at input row 540 restarts the word counts while the DMA is 4,300 words
       into its frame, so every later map word lands 126 rows off.
     - high
     - ``mv_sof``, ``map_in_sof`` and ``map_out_sof``. A receiver
       resynchronizes at the next flagged word, and a ``map_out`` overflow
       drops the rest of the frame.
     - runs ``test=reset_mid_frame``, ``test=flush_stall,map_out_stall``,
       ``test=width_change,framing``
   * - R2
     - Toggle-qualified crossings made or lost events on a one-sided reset.
       With the pixel domain held in reset while four settings are written,
       its synchronizer reads 0 on release and the shadows keep defaults.
     - high
     - Each domain sees the other's reset and then takes the other side's
       present handshake state as its reference. The register domain sends
       the settings again after a pixel reset, and the reset values after its
       own reset.
     - runs ``test=resets``, ``test=reset_sweep``
   * - R3
     - End-of-frame flush rows had no line period, so the last three rows left
       159, 318 and 477 cycles early.
     - medium
     - The input measures the line period and paces the three flush rows by
       it.
     - the latency rule, checked on every beat of every run
   * - R4
     - The motion-compensated position could fall outside the frame (x = 1900
       with h = -40 reads map word 30, never written at a width of 1,920).
     - medium
     - The previous position is clamped to the frame after the vertical
       clamp, in the RTL and the model alike.
     - run ``test=vectors_edges,vectors_odd``
   * - R5
     - A credit for every raw beat closed ``raw_ready`` 32 beats into the first
       frame for good, and flush rows overflowed the output queue.
     - medium
     - A credit is spent for each beat that will produce an RGB beat and
       returned when it leaves. Flush beats wait for credit too.
     - runs ``test=stalls,ready_toggle``, ``test=flush_stall,map_out_stall``
   * - R6
     - With a one-cycle gap in ``raw_valid``, a direction-code word came back
       on an even beat, when its pair had to read.
     - medium
     - A code queue beside the RAW column writes in any cycle in which the
       pair is not reading. The smallest width leaves room to drain.
     - run ``test=gaps`` at widths 64 and 128, and the memory assertions
   * - R7
     - Vector h = +1 at x = 64 needs codes 15 and 16, in two map words, from a
       single-port pair.
     - medium
     - The two MAP macros take separate addresses, 8 codes each, so two
       adjacent halves come in one read.
     - run ``test=vectors_edges,vectors_odd``
   * - R8
     - The first outline gave 65.8% or 55.5% utilization by the two usual
       definitions, neither of them 62%.
     - medium
     - Starting utilization is the cell area after scan over the core less
       the macros.
     - the floorplan check on the placed design in every CI run
   * - R9
     - The static IR check could not fail when fed along the whole TopMetal1
       strap.
     - low
     - Feed points where the chip's TopMetal2 straps cross the block's
       TopMetal1 straps, at the pitch stated in the integration notes.
     - sign-off ``ir`` with ``power.sources``
   * - R10
     - A latency goal of at most 24 let L move from 18 to 19.
     - low
     - The goal bounds the largest L over all runs, the testbench asserts the
       exact L, and L is locked at RTL freeze.
     - sign-off goals and the testbench's timing rule
   * - R11
     - The planned cell count of 210,000 in the limits is twice the estimate.
     - medium
     - Not changed, since it is a ceiling. DIRECTIONS is set to come nearest
       105,000 cells, and the count of each value tried is recorded.
     - the DIRECTIONS table in the run records

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With ``rgb_ready`` captured in a flop at the port, an output register
       that advances every cycle loses or repeats beats, and one that waits
       gives one pixel a cycle.
     - high
     - ``rgb_ready`` and ``map_out_ready`` control their output registers'
       load directly, within the port budgets.
     - run ``test=stalls,ready_toggle``
   * - S2
     - A second settings write can change the bus while the pixel domain
       copies it at the start of a frame, giving a mixture of old and new
       bits.
     - high
     - The register side holds the settings word until the pixel side
       acknowledges it, and the pixel side loads its active copy from its own
       holding register.
     - run ``test=settings_race``
   * - S3
     - A map or vector frame that arrives in mid-frame cannot be told apart
       from a late one for the current frame.
     - medium
     - The specification associates each map and vector frame with the first
       raw frame that starts after its first word, and a newer frame replaces
       one still waiting. A DMA that starts late has its map used one frame
       later, which the port shows.
     - run ``test=association,late_streams``
   * - S4
     - A reset of the sending domain alone cleared an event toggle that the
       receiver then read as a new error, depending on the parity of earlier
       events.
     - high
     - Error events are counters kept in the pixel domain and carried by the
       status transfer, and each domain ignores the other's handshake while it
       sees the other's reset.
     - runs ``test=resets``, ``test=reset_sweep``
   * - S5
     - Abandoned raw lines could strand output credits until ``raw_ready``
       stayed low for good.
     - medium
     - The input frames by its counters, so every accepted beat of a frame
       produces its RGB beat and frames are always whole. Flags that disagree
       are counted and otherwise ignored.
     - run ``test=width_change,framing``
   * - S6
     - "Not arrived when needed" had no cut-off, so late map rows gave
       outputs that depended on an internal read cycle.
     - medium
     - Availability is decided once a pixel row, for whole map rows and
       vector block rows, by the cycle of the row's first input beat.
     - run ``test=association,late_streams``

Review of the specification
---------------------------

The specification that settled the rules above was reviewed in the same way,
by a reviewer who had only the requirements and the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - With a 40-cycle stall in the last raw row, the first flush row was
       scheduled one line period after that row's start, before its last beats
       had arrived.
     - high
     - A flush row starts one line period after the previous row's start, or
       right after that row's border beats, whichever is later.
     - run ``test=gaps``
   * - V2
     - A flush beat that waited for credit moved every later flush beat, yet
       the flush rows' start rule did not move.
     - high
     - Once a flush beat has waited, the rest of that frame's flush keeps its
       order and values and its timing is free. The timing rule applies again
       from the next frame.
     - run ``test=flush_stall,map_out_stall``
   * - V3
     - After a pixel reset with an odd number of earlier transfers, the pixel
       side saw the register side's toggle as new and captured a word that a
       write was changing.
     - high
     - After its own reset a domain takes the other side's synchronized state
       as its reference once its synchronizers have refilled, and takes no
       transfer before then.
     - run ``test=reset_sweep`` at both parities
   * - V4
     - A register reset falling during the pixel side's capture cycle could mix
       old bits with reset values.
     - medium
     - The word in transfer is held in registers that no reset clears. Each
       domain registers its view of the other's reset once in its own clock,
       so every load enable, clear and select that the reset reaches changes
       only at that clock's edge, and a word whose arrival or capture cycle
       sees the register reset is discarded.
     - run ``test=reset_sweep`` with resets at four points of each capture
       cycle; ``make register-checks``: ``pixel_select_at_edge`` and
       ``register_select_at_edge`` (every such enable and select changes only
       at its clock's rising edge) and
       ``capture_kept_before_register_reset``
   * - V5
     - L was not given.
     - medium
     - L is stated in the specification's latency section once the RTL is
       complete.
     - every run's timing check
   * - V6
     - Border beats of flush rows could be read as spending credits, leaking
       six credits a frame until ``raw_ready`` stayed low.
     - medium
     - Beats 0 to NB - 1 of rows 3 and up spend one credit each, and border
       beats spend none.
     - run ``test=workload`` over several frames
   * - V7
     - The map and vector frame association was open on which width counts,
       on a first word in the ``raw_sof`` cycle, on the first frame after
       reset, and on replacement by a frame of another size.
     - medium
     - The specification now settles each of these, and defines MISSES for
       frames without a map or vectors.
     - run ``test=association,late_streams``
   * - V8
     - A lost raw beat makes the engine take the next frame's first beat as
       the last beat of the current frame and discard the next frame.
     - medium
     - Not changed. Frames are never cut short, so the credits and the RGB
       consumer always see whole frames, and the engine is back in step within
       two source frames. The specification says so.
     - run ``test=width_change,framing``
   * - V9
     - Which frame a write lands in was bounded only as "about 12 cycles".
     - medium
     - Exact bounds: a write acknowledged 16 ``reg_clk`` cycles before
       ``raw_sof`` lands in that frame, and a frame starting 1 us after a pixel
       reset runs on the current settings.
     - run ``test=settings_race``
   * - V10
     - The ``map_out`` queue depth and the cycle a word completes were not
       stated, so the first dropped word could not be predicted.
     - medium
     - Left free. The testbench checks that the sent words are a prefix and
       that the frame is counted once.
     - run ``test=flush_stall,map_out_stall``
   * - V11
     - Counter copies kept stale values during a long pixel reset, and had no
       renewal bound after a register reset.
     - low
     - Copies read 0 while the pixel reset is seen and are renewed within 40
       cycles of either reset ending.
     - run ``test=resets``
   * - V12
     - The ready signals of the map and vector streams had no liveness rule.
     - low
     - Each is high whenever its slot or bank is free or the word is to be
       discarded.
     - runs ``test=association,late_streams``, ``test=association,late_streams``
   * - V13
     - A request held high through a register reset could hang the bus.
     - low
     - A request that is high when the register logic leaves reset is taken
       once.
     - run ``test=resets``
   * - V14
     - HEIGHT rounding and the GREEN word format were stated two ways.
     - low
     - Each is stated once.
     - none needed

Review of direction scoring
---------------------------

After the first full pass the scoring of directions and the green estimate
were changed, because blended scores could only ever name the four basic
directions. The revised plan was reviewed before the specification and the
RTL were changed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Neighbouring angles took the same samples at D = 12. A term from
       ``(x, y)`` reaches column ``x + 2`` at ``y + 0.54`` for 15 degrees and
       ``y + 1.15`` for 30 degrees, both between the same two sites, so a plain
       two-site mean gives one sample for both. A 15 degree edge then scores
       2.0, 2.5 and 2.5 at 0, 15 and 30 degrees, and 0 degrees wins.
     - high
     - Samples between two sites are interpolated with the crossing fraction
       in eighths. The unique best on an edge is a property of the
       specification, held for D = 4 and 8 with an edge that rises over
       2 pixels, and at D = 12 except for an edge that red or blue carries
       alone, or with green and the centre's colour stepping little beside
       it, at 30, 60, 120 and 150 degrees through a centre of the other of
       these two colours: there the edge reaches only four sites of its
       colour, and a neighbouring direction, 15 degrees away, wins. The
       failing cases of sharper edges and of those edges are stated there.
     - model check (a), an edge at every direction's angle in every Bayer
       phase for each D, with colour pairs none of which steps red or blue
       alone; edges in red or blue alone are swept by the specification's
       rules outside the model check (run record Direction properties in the
       model check), and no check holds them
   * - D2
     - Interpolated samples lower the noise floor. With noise of 8 LSB on a
       flat field at D = 8 and nine terms a direction, the interpolated
       directions score 70 against 81 and are chosen in 73% of windows.
     - medium
     - Every term is weighted by its noise gain, so that every direction's
       mean score on a flat field is within 1/16 of the others'.
     - model check (b), flat fields with independent noise
   * - D3
     - At red and blue centres no green site lies on a diagonal, so both
       diagonal candidates share their greens, and on a linear ramp every
       candidate is exact. A property that the perpendicular candidate must
       fail cannot hold.
     - medium
     - The property is stated on a period-8 grating along each direction's
       angle, where the direction's own candidate must have the smaller error,
       and the 0 and 90 degree candidates reproduce an image constant along
       their axis exactly.
     - model check (c), gratings at every direction's angle; every testbench
       run bit-exact against the model
   * - D4
     - At the frame edges mirroring makes the window symmetric, so the terms
       of an angle and of 180 degrees less it give equal scores there.
     - low
     - The unique best is stated for centres at least two pixels inside the
       frame. Ties keep the lowest ``k``, in the specification and the model.
     - model check (a) as stated; edge rows and columns bit-exact in every
       testbench run

Review of the density closure plan
----------------------------------

The plan to meet the kit's density rules inside the block (release 1.2) was
reviewed against the kit's fill macros, its DRC decks and its rule table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A fill strip 1 um wide and 20 um long along a track breaks MnFil.a2,
       which flags any fill shape whose longer side is over 5 um (10 um on
       TopMetal1, TM1Fil.a1) after touching shapes are merged.
     - high
     - Fill pieces from 1 x 1 to 5 x 5 um (5 x 5 to 10 x 10 um on
       TopMetal1), never touching. The fill step checks its own pieces and
       stops on any that break these bounds.
     - sign-off's DRC on the filled GDS of release 1.2; ``make
       check-fill-cases``
   * - F2
     - The kit's rule table gives 0.6 um between fill shapes and a smallest
       fill of 2.0 um, where the deck that sign-off runs checks 0.42 um
       (MnFil.b) and 1.0 um (MnFil.a1), besides MnFil.d, TM1Fil.a, .b, .d
       and the off-grid rules.
     - medium
     - Every fill figure is taken from the deck and named by its rule in the
       flow's settings.
     - the rule table of the fill record; sign-off's DRC
   * - F3
     - Squares of 5 um at 0.42 um spacing cover about 85% of open area, past
       MnFil.k (75% in a window), Mn.k (60% over the die) or TM1.d (70%).
     - high
     - No 50 um tile takes fill past 55% of its area.
     - the density record of release 1.2; sign-off's DRC
   * - F4
     - TopMetal1 carries signal routes as well as the straps, and a gap with
       a route in it can leave less than the 5 um smallest fill, so doubling
       each present fill shape would give only about 24.4%.
     - medium
     - The clear gaps were measured first, and the estimate met 25% with the
       straps as they are, so the strap plan is unchanged.
     - the free-space table of the fill record; TM1.c in sign-off's DRC
   * - F5
     - The kit's minimum and maximum OpenRCX rules are not corners of the
       flow's extraction. Their nominal gives several times the flow's
       coupling on some layers, so a fast view from the minimum file would be
       slower than the nominal one.
     - medium
     - Only their max/nom and min/nom ratios are used, as a check of
       sign-off's 1.12 and 0.88 capacitance factors, and the README says what
       was compared.
     - ``make rcx-ratios`` and the extraction-corner record

Review of the speed grade plan
------------------------------

The plan for the 151.2 MHz grade was reviewed against its budgets with the
requirements, the plan and the SRAM macro's datasheet and Liberty. The plan
review numbers its findings S1 to S4. They are G1 to G4 here.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A lead made by a longer register branch puts the registers 2.1 to
       2.2 ns behind the ``pix_clk`` pin at slow, which a DMA output with
       2.36 ns for clock arrival, clock-to-output and route cannot carry.
     - high
     - The lead is made on the capture side. Buffers ahead of each memory
       unit's capture clock gate delay only the registers that capture the
       reads, so the register tree and the output port registers keep their
       arrival. The port budgets count from the registers' mean clock
       arrival.
     - the clock tree stage's summary, the clock record of each grade, the
       port groups of sign-off's slack check
   * - G2
     - Registering ``rgb_ready`` at its pin lets a beat sit on the port a
       cycle after it moved, so it moves twice or ``rgb_valid`` falls every
       other cycle.
     - medium
     - Each ready drives one select per register, between two values that
       do not depend on it, and no clock gate enable (H1 to H6 below).
     - the stall and ready-toggle runs and the workload's 2.000 pixels a
       cycle in the testbench; the ready rows of ``make timing-classes``
   * - G3
     - Open items kept in ``tb/pending`` are not read by sign-off, so a
       landing with an open item of the grade fails.
     - medium
     - The open items of both grades stand in ``signoff/pending`` under keys
       that name the level. There is no ``tb/pending``.
     - ``signoff lock`` and the CI run
   * - G4
     - The derate grows with the lead and a slow edge at ``A_CLK`` raises
       the access time from 6.45 to 6.46 ns, so 0.91 ns of lead is short.
     - low
     - The lead is measured from the latest macro clock pin (late) to the
       earliest capture register (early) at slow, and raised to at least
       1.25 ns. The slew at the macros' clock pins is held under 0.15 ns,
       and the stage stops above it.
     - the clock tree stage's summary at slow and fast; SRAM reads in
       sign-off's slack check

Review of the ready inputs
--------------------------

The change to the two ready inputs was reviewed before it was coded, by a
reviewer with no part in it who had the specification, the proposal and the
RTL of the output, map writer and input units.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - As proposed, ``rgb_data`` selected on ``!rgb_valid || rgb_ready``
       and ``map_out_data`` on an OR and an AND of its ready, so each ready
       passed more than one gate before its select.
     - medium
     - Both data registers take ``ready ? next : (valid ? hold : next)``,
       and both arms are kept as nets so that synthesis cannot fold the
       select back into the adders.
     - the synthesized netlist (each ready reaches buffers and one select
       per register); ready rows of ``make timing-classes``
   * - H2
     - The 32 output queue entries now also take a beat that bypasses the
       queue, where they held before, so their next-value functions differ
       from the old RTL.
     - medium
     - A second assertion in the output unit checks that no live slot is
       written. The old and new RTL were compared unit by unit, and every
       register but the entries proved equal.
     - the testbench with both assertions; equivalence of each netlist with
       the RTL
   * - H3
     - The new ready paths were not timed before the change.
     - low
     - Timed at 6.613 ns on the clock tree stage: before repair
       ``rgb_ready`` went from -1.115 to +0.296 ns and ``map_out_ready``
       from -0.557 to -0.052 ns.
     - ready rows of ``make timing-classes``; sign-off's slack check of
       both grades
   * - H4
     - Every arriving beat now opens an entry's gate, and the output data
       registers clock while a beat waits, which costs power.
     - low
     - Accepted. The figure is in each grade's power check.
     - sign-off's power check of both grades
   * - H5
     - The change adds selects and two buffer trees, and the floorplan rule
       would widen the die by about 2.4 um.
     - low
     - Synthesis came out 270 cells smaller. The die is held, and the
       starting utilization is recorded.
     - the floorplan stage's utilization
   * - H6
     - The specification said every stage's data registers are gated by the
       stage's incoming valid, and gave only the 126 MHz clock.
     - low
     - The specification and the interface description give both grades and
       the output registers' gating.
     - the documents

Review of the revision 2 ECO plan
---------------------------------

The plan of revision 2, a STATUS register and a new revision ID made in metal
on the layouts of release 1.3, was reviewed with the requirements, the plan,
the register file's RTL, the interface description, the spare-cell plan, the
flow's timing ECO stage and fill, the release 1.3 layout and the sign-off
command's help. The checks that these rows name are release 1.4's and run at
commit ``d0a439f``, since release 1.5 builds revision 2 from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - 151 signal nets in the register file's corner have Metal5 wiring,
       ``port_address[1]`` among them. The router on a routed database
       moves neighbours, cannot lower its top layer there, and the usual
       recipe destroys each touched net's wire. The timing ECO stage's
       repair would also run again from the routing stage's database.
     - high
     - The change starts from the final database. Only its own nets are
       routed, in a session where every tapped net's old wire is an
       obstruction and the net is cut down to its new pins and one old pin.
       The branches are joined into the release DEF, so a tapped net keeps
       every old shape. Every net outside the change keeps its DEF entry
       exactly.
     - sign-off's frozen check of each ECO level with its goals;
       ``make eco-layout``'s wiring and DEF comparisons
       (``eco_wiring.txt``, ``def_compare.txt``)
   * - E2
     - Metal1 and Metal5 fill come from one run of the kit's fill, and the
       fill script stops on a GDS that already holds fill, so the release's
       fill of those layers cannot be copied in. The TopMetal1 keep-away
       would follow the new database's slacks.
     - medium
     - The release's fill rules run unchanged on the change's unfilled GDS
       with the release's list of critical wires. Every layer outside the
       change's own must then equal the release's filled GDS, or the fill
       target stops.
     - ``make eco-fill``'s comparison and its bad cases in
       ``make check-eco-fill-cases``; sign-off's density deck
   * - E3
     - The locked limits of each ECO level carry its own name, and a
       configuration must include the locked file of its name. The ECO
       levels also inherit TM2.c.
     - medium
     - Each ECO configuration includes its own locked file, and TM2.c
       stands under each ECO level in the pending list.
     - ``signoff lock`` and the lock check of each level
   * - E4
     - "1 after any write" is wrong. Only writes to CONTROL, GEOMETRY and
       THRESHOLD set the pending flag, and the bench reads STATUS only after
       six accesses, when the transfer has ended. The bench also expects
       ID[7:0] = 1 and 0 from 0x07.
     - medium
     - The rule names the three settings registers, even for an unchanged
       value, and other writes leave STATUS as it is. The bench patch
       changes the ID, address 0x07 and the random reads of unused
       addresses.
     - the patched bench's STATUS runs on the patched RTL and on both ECO
       netlists (sign-off's bench and gate-level runs of each ECO level)
   * - E5
     - ``settings_pending`` is stored inverted, so an OR of the flip-flop
       outputs reads 0 after a register reset. The address flip-flops
       already drive five or six pins against a fanout limit of 8. A read
       sampled at the first ``reg_clk`` edge after the register domain sees
       a pixel reset can still return 0.
     - low
     - The connection list takes each flip-flop's polarity from the
       netlist and reuses the nets that already decode the address and the
       read strobe. The rule holds from the second edge after a pixel reset
       is seen, and the interface description says so.
     - equivalence of each ECO netlist with the patched RTL
       (``make eco-equivalence``) and its bad case; sign-off's fanout
       check; the bench's pixel-reset STATUS case
