HORNET-LPM design review
========================

The plan was reviewed against the requirements before design work, by working
concrete cases through it and recomputing its budgets. The revised plan was
reviewed again in the same way. Each row gives a failing case that was found,
its severity, the change made to the plan and the test or run that covers it.
The rules themselves are in the HORNET-LPM specification and the HORNET-LPM
interface.

.. list-table::
   :header-rows: 1
   :widths: 5 32 10 31 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A /24 changes next hop some 300 commands after it was written. The
       9-bit epoch has wrapped, the new write looks older and is refused, and
       lookups keep the old next hop.
     - Serious
     - Order comes from the holds and from lanes working in the order in
       which commands start.
       The epoch only shows that an entry is unchanged between a read and its
       write.
     - Bench run ``epoch``, ``make model``
   * - 2
     - A delete-last is followed at once by an insert under the same /16, or
       by a change of the covering route. Both go into the block, and the
       write-back then loses them.
     - Serious
     - The write-back waits until no lane holds work for the block, and later
       commands under or over the /16 are held until it is done.
     - Bench run ``blocks``, ``make model``
   * - 3
     - Two /24 inserts under one /16 that holds a route arrive one cycle apart.
       Both take a block, so one block and one route are lost.
     - Serious
     - The hold on the first-level index starts at the edge that accepts the
       command.
     - Bench run ``blocks``, ``make model``
   * - 4
     - One flow sends the same key in every cycle. Its banks never serve their
       lanes, and updates under them wait for ever.
     - Serious
     - Each bank port answers repeated addresses from two copies of its last
       words read. Distinct entries of one bank in more than half its cycles
       remain a stated limitation, counted by ``LANE_WAIT``.
     - Bench run ``single_flow``
   * - 5
     - A /24 delete under a first-level route allocates, fills and flips a
       block that is never freed. 64 such deletes fill the table.
     - Serious
     - The delete ends with NOT_FOUND and changes nothing. A delete whose
       replacement is not shorter ends with BAD_REPLACEMENT.
     - Bench run ``errors``
   * - 6
     - The reset reaches the logic two edges late, so commands are accepted
       into logic that is about to reset. Lookups in the first cycles after
       release get no stated answer.
     - Serious
     - Transfer outputs are forced low from the synchronizer, and the shortest
       reset, the loss of work in flight and each port's first transfer after
       release are specified. Clock gates are open during reset.
     - Bench runs ``core_reset`` and ``ring_reset``
   * - 7
     - The kit's RAM models OR each write into the old word and give an
       unknown word on a cycle without a read. The clear and every route change
       read back wrong.
     - Serious
     - Own simulation models with a plain write and read data in the cycle
       after a read, which is the only cycle sampled.
     - Every bench run on RTL, gate-level bench
   * - 8
     - A ring read overlaps a core reset and returns a cleared word with OK, or
       a write lands after the reset.
     - Moderate
     - The ring side fails the access when it sees the synchronized core reset
       or a low ``ready``, which stays low after a core reset until the ring
       side has returned it. The core takes a request only after that, and
       read data is held in ring flops. Rows H1 to H5 below.
     - Bench run ``core_reset``, ``make port-cases``
   * - 9
     - A double-bit error on the first-level entry of a /24 insert. A pointer
       cannot be told from a route, and a guess loses a block.
     - Moderate
     - The command ends with UNCORRECTABLE, changes nothing and records the
       entry in ``DBE_INDEX``.
     - Bench run ``ecc``
   * - 10
     - At a height over width above 1.65 the sensor keep-out reaches above the
       second-level row into the band.
     - Moderate
     - A south strip of about 10 um under the row keeps the keep-out inside it
       at every ratio from 1.6 to 1.8.
     - Floorplan check in CI
   * - 11
     - A hot key takes bank cycles during the clear after reset and stops it.
     - Minor
     - Lookups read no bank until the clear is done, and are answered as
       misses.
     - Bench run ``core_reset``, which times the clear
   * - 12
     - An insert is refused with TABLE_FULL although a block leaves quarantine
       a few cycles later.
     - Minor
     - The insert waits for a quarantined block and is refused only when none
       is free or in quarantine.
     - Bench run ``blocks``
   * - S1
     - A lane writes an address in the cycle after a lookup read it from the
       bank. The lookup's copy is inserted with the old word and stays stale.
     - Serious
     - A lane write is compared with the reads that are not yet in a copy, and
       its data replaces the bank's word.
     - Bench run ``copies``, ``make model``
   * - S2
     - The ready and valid outputs are gated by the first synchronizer stage,
       which may be metastable, so a port can open or close on an unresolved
       level.
     - Serious
     - Outputs are forced low from stage 2, and the logic is reset from
       stage 3.
     - Bench runs ``core_reset`` and ``ring_reset``
   * - S3
     - A double-bit error midway through a range is met after writes were
       made, so the command cannot end with the table unchanged.
     - Moderate
     - The entry is skipped and the command ends with PARTIAL, with the entry
       recorded. UNCORRECTABLE is given only before the first write.
     - Bench run ``ecc``
   * - S4
     - An entry with a double-bit error is skipped by every command and can
       only be rewritten by a core reset.
     - Moderate
     - A repair command writes the entry without reading it.
     - Bench run ``ecc``
   * - S5
     - With every block in use, an insert after a delete-last succeeds or
       fails depending on whether the write-back came first.
     - Minor
     - Block availability is decided in command order and counts the blocks
       due back from earlier delete-last commands.
     - Bench run ``blocks``
   * - M1
     - Found by the message model. An insert's flip reads a damaged F, ends
       with UNCORRECTABLE and returns its block, after a later insert was
       refused with TABLE_FULL for want of that block.
     - Moderate
     - The flip writes the pointer over the damaged F and completes with OK,
       with the error recorded. The holds keep F as it was classified.
     - ``make model`` (the switch ``FLIP_OVER_DAMAGED_ENTRY``)
   * - M2
     - Found by the message model. Counting a delete-last as due back from its
       acceptance lets an insert wait for the block of a later delete-last
       that its own hold keeps waiting.
     - Serious
     - A delete-last counts as due back from its classification.
     - ``make model`` (the switch ``DUE_ONCE_CLASSIFIED``)

No fault was found in the area and outline, the pin counts per edge, the lookup
stages at 833 ps, the port budgets, the lane access counts for uniform keys at
16 and 8 lanes, or the ``VDD_SNS`` budget.

Findings after the first full pass
----------------------------------

The design, its constraints and its documents were read again against the
results of the first whole sign-off run. Each row gives the finding, the change
and the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 36 22

   * - Case
     - Finding
     - Change
     - Covered by
   * - V1
     - Dead logic. The flip compared F with the word read at classification
       and, on a difference, filled the block again or gave it back and wrote
       the range into the block that F then named. F is written only by a
       first-level range that covers it, the flip of an insert under it, the
       write-back of a delete-last under it, a repair of length 16 at it and
       the clear after a core reset. Each such command covers the index of F,
       so the holds place it wholly before the insert's classification or
       wholly after its completion. The clear follows a core reset, which ends
       the insert, and lookups never write. A single-bit error is corrected
       alike at both reads, a double-bit error at the flip takes the path of a
       damaged F, and an injected error changes only the word of the write
       that takes it. The two reads therefore always agree, and the redo could
       not be reached from the ports. Three mutants in it survived every bench
       run.
     - The compare and the redo are removed. The flip writes the pointer after
       its read of F, as the holds allow.
     - ``make model`` (the flip assertion), every bench run
   * - V2
     - The specification bounded the crossings into the ring domain at one
       ring period (5 ns), and the constraints bound both directions at
       833 ps.
     - The specification gives the constraints' single bound of 833 ps and the
       reason (Clocking and test).
     - Sign-off crossings and timing
   * - V3
     - The north strip held 0.3% of the placed cell area in 14% of the die.
     - The north strip is sized to the small macros and the band takes the
       height (Floorplan).
     - Placement at the fixed outline
   * - V4
     - The lane job codes are defined twice, in the sequencer and in the lane,
       with the same values.
     - None. Both copies are checked by every bench run, since a job that one
       side coded differently would write the wrong entries. They are listed
       as a weakness of the source.
     - Every bench run

ECO 1: the first uncorrectable entry in DBE_INDEX
-------------------------------------------------

Before the patch of release 1.1 was applied, the requirements, the interface
specification and the patch alone were read to break the change, with each case
worked cycle by cycle through the patched register block. No fault was found in
the RTL change. The faults were in the text, and each row gives the case, the
change to the interface specification and the test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 36 22

   * - Case
     - Finding
     - Change
     - Covered by
   * - E1
     - A second UNCORRECTABLE command, with no write to ``DBE_INDEX`` after
       the first, completes with the status that says its entry "is recorded
       in ``DBE_INDEX``", but the register keeps the first entry.
     - The UNCORRECTABLE and PARTIAL rows say that the entry is offered to
       ``DBE_INDEX``, which keeps it only while its valid bit is low.
     - Bench run ``ecc``: three UNCORRECTABLE commands and a PARTIAL range
       keep the first entry
   * - E2
     - Of two commands in flight together, which entry is first depends on
       lookups and lane waits, and the text gave no bound on when a command's
       entry reaches the register.
     - The order among commands in flight together is free at the ports. A
       command's entry is offered no later than the edge at which its
       completion is sampled.
     - Bench run ``ecc``: the clear sweep, which needs the first entry once
       its command follows done
   * - E3
     - ``DBE_INDEX`` said that ``DBE_COUNT`` counts every entry, while
       ``DBE_COUNT`` counts words with a double-bit error in bank reads.
     - ``DBE_COUNT`` counts the words of dropped entries as before, and the
       sequencer's reads go through the lanes, whose reads it counts.
     - Bench run ``ecc``: ``DBE_COUNT`` counts the dropped entries' words
   * - E4
     - A core access taken at A1 or A2 of a core reset is acknowledged at A2
       or A3, and the ring side can see that acknowledge before the reset, so
       the access can end with done and no error. The text said every
       overlapped access ends with error. This is release 1.0's behavior.
     - The text gives both outcomes for an access taken at A1 or A2. The RTL
       is unchanged.
     - The unit bench puts a core reset at each edge of an access. The port
       cases bench (``make port-cases``) sweeps the reset over 0 to 160 core
       cycles from the access at two ring phases, reads and writes. In RTL
       simulation every access taken at A1 or A2 ended with error, so the
       done outcome is reached only through synchronizer timing
   * - E5
     - The same-cycle rules (an entry against the clearing write, a read
       against a new entry) are stated in core cycles that the ports cannot
       place, since the ring crosses through synchronizers.
     - The cycle rules stay and are tested at the register block's ports. At
       the chip's ports, an entry met while a clearing write is in progress
       may be lost or kept, and one met after done is kept.
     - Unit bench (``make unit-bench``), arrival offsets -3 to +2 around
       the clearing write; bench run ``ecc``, 32 offsets at the ports
   * - E6
     - After a scan shift that leaves the valid bit high, the register must
       reset, since in 1.1 no entry overwrites a stale valid bit.
     - None. The register group's clock gate opens during the core reset, so
       the reset clears it.
     - Gate-level bench runs from all ones and from random states;
       the scan shift and four-state runs on the ECO netlist of run 011

Release 1.2: the 1.4 GHz grade
------------------------------

Before the layout of release 1.2, the requirements, the specification with its
new section on speed grades, and the locked limits of the 1.4 GHz grade were read
to break the plan. Every budget was recomputed, and the clock, reset, hold,
power and copy rules were worked through at both grades. The budgets, the port
delays against the limits, the crossing bounds, the tree's skew bound against
35.7 ps, the scan shift time (3.71 us), the clear time and the update interval
held. Each row gives the case, its severity, the change and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - Case
     - Severity
     - Finding
     - Change
     - Covered by
   * - G1
     - serious
     - The text said that a copy's clock gate opens on a lookup read and that
       the copy holds unless the lookup's word enters. Read so, a lane write
       no longer updates a copy, and a flow that repeats one key keeps the
       old next hop after an insert.
     - The text was incomplete. The gate opens on a lookup read or on a lane
       write to the copy's address, and the lane write still updates the copy.
       The specification now says so. The RTL is unchanged.
     - Bench runs ``single_flow`` and ``copies`` on RTL and both netlists
       (gatesim), run 013
   * - G2
     - serious
     - The shortest core reset (4 core edges, just over 2.14 ns at 1.4 GHz) is shorter
       than a ring period, so the ring side's synchronizer of ``rst_core_n``
       can miss it, and a pending access would wait for an acknowledge that
       never comes.
     - The core side's ``ready`` falls with stage 3 of the reset and rises
       only after the ring side has returned it low, and the ring side ends an
       access with error when it sees ``ready`` low at any time after the
       start (row H1).
     - Unit bench, core reset at each edge of an access; port cases bench,
       core reset swept across accesses and across the start of a write
   * - G3
     - moderate
     - Moving the spare stage t+7 cannot serve as a reserve. The return
       through the band already needs it, and the bank read to the copies
       sits at two boundaries that one register cannot both relieve.
     - The reserve is withdrawn from the plan. The 1.4 GHz grade closed
       without RTL retiming.
     - Run 012 (three layouts), run 013 (sign-off at 1.4 GHz)
   * - G4
     - moderate
     - The requirements give the port delays in ps at 1.2 GHz (375, 415 and
       300 ps). The 1.4 GHz limits take them as shares of the period. If the
       neighbour's output stayed at 415 ps, the lookup result would miss.
     - None in the block. The shares are the 1.4 GHz grade's locked limits,
       and the integration notes give each grade's budgets in ps, so the
       neighbours are held to them.
     - Sign-off of each grade with its own constraints, run 013
   * - G5
     - moderate
     - The budget table left out the lookup input, the request to the banks,
       the first-level select across the band, the output stage, the two
       table macros and the ring node's core side.
     - Every register group is timed by the layout's own reports. The run
       record lists the groups with the least slack at each stage.
     - Run 012, run 013
   * - G6
     - minor
     - The RAMs' 50 ps of hold was budgeted without the 10% derate of a
       typical-only view, which would make it 55 ps.
     - The derate applies to the RAMs' delays, not to their checks. The hold
       repair leaves more than 8 ps over the check at FF, which covers the
       5 ps that a derated check would add.
     - Hold at FF in sign-off, run 013
   * - G7
     - minor
     - The IR estimate left out the SLVT leakage and the repair cells, and VSS
       had about 0.3 points of margin. The power section did not say which
       grade its macro powers belong to.
     - The power section names both grades' macro powers. The drop is taken
       from sign-off at 1.4 GHz, where it is largest.
     - IR in sign-off at 1.4 GHz, run 013

Release 1.3: the wide derivative
--------------------------------

Before the derivative was signed off, the requirements, the specification and
its plan for the wide slot were read to break the plan, without the scripts or
the layout. The outline, rows and sites, the bank columns and their sum, the
sensor's center and keep-out against the gap, the tracks against the bank pins,
the pin spans and pitches, the wire lengths and budgets at 1.4 GHz and the
clock tree bounds were recomputed and held. The first routed layout of the
derivative (run 016) came before this review, and the layout after it has the
changes below.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - Case
     - Severity
     - Finding
     - Change
     - Covered by
   * - W1
     - serious
     - The ring clock and reset were on the west edge, which faces the
       neighbour slice's east edge, where no ring clock leaves. The ring's
       data and frame were not at the same heights on the two edges, so
       ``ring_out_frame`` of one slice met the neighbour's ``clk_ring``.
     - ``clk_ring`` and ``rst_ring_n`` enter on the north edge over the ring
       node. ``ring_in`` and ``ring_out`` stand at the same heights bit for
       bit.
     - Floorplan check (pin sides and the wide pin table), run 016
   * - W2
     - serious
     - Each net's bumps on a 40 um grid, the VSS grid offset by half a pitch,
       give twice the bumps of one 40 um grid on which the two nets alternate,
       so the drop could read low.
     - None. The bump map is the one that releases 1.0 to 1.2 were signed off
       with, and the block takes it as the chip's. The drop is analysed with
       exactly these sites at both grades. The reading of the chip's bump
       array stays open for the chip to confirm.
     - Sign-off ir at both grades, ``make check-power-sources``, run 017
   * - W3
     - moderate
     - The bump sites are set from the sensor's center, so four slices side
       by side meet the chip's grid only at a slice pitch that is a multiple
       of 40 um, which the plan did not say.
     - The plan gives the sites' offset from the west edge (11.582 um modulo
       40) and the slice pitch that they need. The integration notes carry it.
     - ``make check-power-sources``, integration notes
   * - W4
     - moderate
     - The ``VDD_SNS`` bump over the sensor's center is off both nets' grids,
       and the plan did not say which site it takes.
     - None in the layout. As in the tall layout, ``VDD_SNS`` has its own bump
       over the sensor, and it displaces the VDD site at (171.582, 100), which
       the plan now names.
     - Sensor drop check, sign-off ir, run 017
   * - W5
     - moderate
     - Rows under 14 um beside a macro may get no well taps, and five channels
       are 11.26 um wide.
     - None needed. The tap step places a tap at each end of every row
       segment, so each channel has taps in all of its 617 rows (1,234 taps).
       The plan now says so.
     - Count of tap cells by channel in the final DEF, run 016
   * - W6
     - minor
     - M9 straps every 8 um cannot carry bump columns 20 um apart if the nets
       alternate.
     - The text was unclear. Each net's straps stand every 8 um, VSS 4 um from
       VDD, so each net's columns fall on its own straps.
     - ``make check-power-sources`` (every site on its own net's strap)
   * - W7
     - minor
     - Thirteen of the fifteen core chains' scan pins stood under a bank, so
       each chain crossed a bank twice, and the pin layer was not stated.
     - Each core chain's ports stand at the mouth of the nearest channel or of
       the sensor gap, and the pin layers are stated (M5 north and south, M4
       west and east).
     - Floorplan check (pin table), scan shift check
   * - W8
     - minor
     - The tables stood under the lookup pins and the core clock, not under
       the update pins as the plan said.
     - The tables are placed at 236.0 and 245.5 um, under the update pins.
     - Floorplan check (macro legality), run 017
   * - W9
     - minor
     - The bank row's figures, rounded to 0.01 um, did not add up to the
       spaces between pairs and the gap's ends.
     - The table gives the positions in whole sites to 0.001 um.
     - Floorplan check (channels and gap)
   * - W10
     - minor
     - The ``VDD_SNS`` budget was taken at 0.7 V, where the slow corner's
       0.63 V allows 19.8 ohm rather than 24.5 ohm.
     - The specification gives the budget at 0.63 V. The sensor drop check
       already took 0.63 V.
     - Sensor drop check
   * - W11
     - minor
     - The lookup pins are centered 63 um west of the middle of the
       second-level banks, which makes the lookup request the longest new
       wire.
     - None. The update pins need 172 um over the sequencer in the middle,
       and the lookup request has a whole cycle. Its slack is in the path
       group table of the run.
     - Path groups of run 017

Release 1.4: memory clock gates and threshold recovery
------------------------------------------------------

Before the first routed layout of release 1.4, the requirements and the
specification, with its Power section, were read to break the plan, without
the scripts or the layout. The power arithmetic (free-running and gated clock
pins, the gates' own energy, the predicted block power against release 1.3's
breakdown), the enable path's budget at 714.3 ps, hold at the gates' enables,
glitch freedom of the latch-based gate, shift, capture and the mode change,
reset entry and exit with the clear, and the read-data sampling in function
were recomputed or worked through and held.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - Case
     - Severity
     - Finding
     - Change
     - Covered by
   * - P1
     - moderate
     - The threshold recovery judged only setup slack. A ``BUFx2`` into 50 fF
       is inside the 320 ps slew limit at SS as SLVT (253 ps) and over it as
       RVT (359 ps). The scan enable's buffers, which have no timed path in
       either mode, would all pass the rule. A smaller input capacitance can
       also speed a driver's other loads, so hold is not safe by argument.
     - The stage leaves the scan enable's tree out, undoes a swapped cell at
       a new slew, capacitance or fanout fault, and fails when the count of
       such pins rises. Hold is timed after every batch in every scene, and
       the stage fails when any scene's worst hold falls.
     - Threshold recovery stage log, sign-off electrical and slack, run 019
   * - P2
     - moderate
     - The 22% SLVT aim had no check, and the ECO stage after the recovery
       may add SLVT again.
     - The threshold check holds the final layout of each layout to 22% as
       well as the limit of 28%, and the run records give the share after
       the recovery and after the ECO stage.
     - ``make check-threshold``, run 019
   * - P3
     - moderate
     - With gated clocks a RAM model sees no edge in an idle cycle and keeps
       its last word, so a user that sampled read data a cycle late would
       pass the benches, where the unknown word used to fail them.
     - The memory clock bench runs with models that make the word unknown at
       every core edge without a read, and a faulty copy that samples a
       bank's read data a cycle late is seen to fail it.
     - ``make memory-clock``, ``make memory-clock-faults``
   * - P4
     - moderate
     - The specification held three sets of clock tree bounds that disagree,
       and run 018's clock tree stage already exceeds the older stage bounds
       of both layouts. Release 1.4's bounds are predictions, where the
       older text defines a bound as a measured figure with 10% margin.
     - The older tables are marked as those of releases 1.2 and 1.3. Power,
       Clock tree bounds gives the current bounds, how they were derived and
       the stage figures behind them.
     - ``make check-clock-tree``, ``make check-clock-tree-cts``, run 019;
       the wide layout's bound at SS was missed there (88.3 ps against 80)
       and met in run 020 (76.3 ps) after the clock balance stage
       (specification, Power, Clock balance)
   * - P5
     - minor
     - Only the slow corner's tall bounds could be recomputed, since the
       other stage figures were not given.
     - The stage figures of both releases at every corner are given.
     - Specification, Power, Clock tree bounds
   * - P6
     - minor
     - The activity table's phases did not add up to its totals.
     - The second-level stream and tail rows are corrected, and the four
       cycles of unknown ``ce`` before reset are stated apart.
     - ``make memory-access``
   * - P7
     - minor
     - The workload's lookup sweep reads the first-level banks only 11 times
       in 12,288 lookups, far from uniformly spread keys.
     - None to the workload, which is the testbench's. The specification
       states it, and states that a run like the second-level stream
       throughout would give about 125 mW, still under the ceiling.
     - Sign-off power, run 019
   * - P8
     - minor
     - The memory gates' enables and the logic that forms ``ce`` are
       observed only through the RAMs, which are not scanned.
     - None to the design. The specification states the memory-sequential
       pattern that such a test needs and that the functional benches cover
       the gates otherwise.
     - ``make memory-clock``
   * - P9
     - minor
     - Sentences of earlier releases still placed the tables' gates in a
       north strip of the wide layout, gave the clock gate as ``ICGx1`` only,
       and said that clock gates sit beside their registers.
     - The sentences are corrected.
     - Specification

Release 1.5: spare cells
------------------------

Before the first routed layout of release 1.5, the requirements, the plan and
the specification with its section Spare cells were read to break the plan,
without the scripts or the layout. The tie fanout, the count and its share of
the final logic cells, the utilization, the layers, the ``base_layers``
comparison against fill and decap, the clocks of the spare flops, the sites
against the keep-out and the halos, the radius table against its own rule,
and the cells of a counter bit, a core register bit, a missing next-state term
and a completion override were recomputed or worked through and held.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - Case
     - Severity
     - Finding
     - Change
     - Covered by
   * - S1
     - high
     - The radius fits an inverter's detour to the median slack of the
       channel ends. A compare or a counter bit needs an ``XOR2``, whose
       detour at the full radius (106.4 ps at 2R = 60 um) exceeds the
       medians of the channel ends (91.2 and 78.1 ps) and of two strips.
     - None to the radius in this release. An ``XOR2`` at the channel ends'
       median needs 20 um (tall) and 15 um (wide) there, which the stage's
       single radius cannot give without covering the whole design at that
       spacing. The specification states which fixes fit at the full radius,
       and the run records give the distances that the layouts reached. A
       radius by region is left open.
     - ``make check-spares``, run 021
   * - S2
     - moderate
     - The 55 endpoints beside the tall layout's keep-out need a spare within
       20 um, and the cover only promises 30 um there.
     - None, as S1. The specification no longer says that the ring node's
       clusters provide it.
     - Specification, Spare cells
   * - S3
     - moderate
     - The cover puts clusters, each with a clocked flop, where no register
       lies (the far ends of the channels beside the memory gates, the south
       strip), and run 020 left only 3.4 and 3.7 ps under two clock tree
       bounds.
     - None to the mix, since every cluster must hold a flop. The bounds of
       release 1.4 stand, the clock balance stage runs as before, and the
       clock tree check judges the routed trees with the spares in.
     - ``make check-clock-tree``, run 021
   * - S4
     - moderate
     - The threshold recovery's exclusions did not name the spares, which
       have no timed path and so every path's slack.
     - None needed. The stage leaves every ``dont_touch`` cell alone, which
       the spares are. The spare check compares every spare's master and
       place on the final layout with the stage that inserted it.
     - ``make check-spares``, run 021
   * - S5
     - moderate
     - "The nearest chain" could put a ``ring_flop`` into a ``clk_core``
       chain, the scan enable of a used spare flop was left tied low, and
       "every flop is scanned" no longer held.
     - A used spare flop joins a chain of its own clock and the ``scan_en``
       tree. Clocking and test names the spare flops as the only flops
       outside the chains, and the floorplan and scan checks count them
       apart and fail if one is on a chain.
     - ``make check-floorplan``, ``make check-scan``
   * - S6
     - moderate
     - A cluster holds one ``XOR2``, so a two-bit compare needs a second
       cluster, one cover spacing further away.
     - Each cluster holds two ``XOR2``, so a two-bit compare (two ``XOR2``
       and a ``NOR2``) fits one cluster.
     - ``make check-spares`` (mix), run 021
   * - S7
     - low
     - The plan gave no steps for a fix's ECO, and the flow's own repair,
       which adds and resizes cells, would break ``base_layers``.
     - Spare cells, Metal-only fixes gives the steps: rewire, route the
       touched nets again, extract and time, and repair nothing.
     - Specification
   * - S8
     - low
     - Nothing measured the radius on the final layout, and buffers added
       after the spare stage could fall outside the covered squares.
     - The spare check measures the distance from every logic cell of the
       final layout to the nearest cluster flop and fails beyond R. A work
       tree layout then showed 40 cells beyond R, hold buffers at the banks'
       pins and clock buffers in the north strip, so the stage now covers
       every free square of the core.
     - ``make check-spares``, run 021

Register handshake across resets
--------------------------------

Two failing cases at the ports changed the handshake between the ring node's
mailbox and the core registers (rows H1 and H2). The changed plan, the
specification's sections Ring node and Reset and the interface's rules around
resets were then read to break it, without the RTL. Long core resets at every
ring phase, ring resets whose first stage takes the reset on time, both resets
at power-up in either release order, ``clk_ring`` starting late, overlapping
resets, back-to-back accesses after each reset and the read path held, and no
wait of the handshake can deadlock.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - Case
     - Severity
     - Finding
     - Change
     - Covered by
   * - H1
     - serious
     - A shortest core reset falls between the ring edge that samples word 2
       of a write to ``INJECT`` and the next one. The mailbox raises the
       request on its view of ``ready`` from before the reset, the core,
       back in IDLE, takes it and writes after the reset, and the ring side
       then reports error.
     - ``ready`` stays low after a core reset until the ring side returns it
       low (the echo), and the core lets the request through only after
       that. The ring side fails an access on a low ``ready`` at any time
       after the start.
     - ``make port-cases``, 24 reset placements from 0.2 to 4.8 ns, INJECT
       read after the clear
   * - H2
     - serious
     - At power-up the core leaves its reset while the ring domain's flops
       still hold a raised request and a held write of ``INJECT``. The core
       takes it, and the clear writes a double-bit error into bank 3.
     - The core side synchronizes ``rst_ring_n`` and lets no request
       through until it shows the ring domain out of reset.
     - ``make port-cases`` (power-up bench), the four-state check in three
       release orders on RTL and netlist
   * - H3
     - serious
     - A shortest core reset falls in the last ring cycle before an access
       starts, soon after the core side has raised ``ready`` at the end of an
       earlier reset, and no ring edge catches it. The echo is still low from
       the earlier reset, so the core would open at once, while the ring side
       has seen the ``ready`` between the two and raises a request on it.
     - The core side reads the echo only 20 core cycles after its reset.
       That covers two ring cycles and the echo's synchronizer at 1.4 GHz
       with 5 cycles to spare.
     - ``make port-cases``, two core resets swept around the rise of
       ``ready`` (294 placements at 1.2 GHz, 400 at 1.4 GHz)
   * - H4
     - moderate
     - The text left open whether the echo is the synchronizer's output,
       whether the gate follows it directly and what the core's handshake
       state resets to. Under one reading the core takes the old request
       after a single shortest reset.
     - Ring node states that the echo is a mailbox flop loaded at the edge
       at which the mailbox acts, that the gate is a flop, and that after a
       core reset the core waits to see the request low.
     - Specification
   * - H5
     - moderate
     - A shortest ring reset taken one edge late acts only after
       ``rst_ring_n`` rises. A gate that followed the synchronized pin could
       open while the request and a reset copy were changing.
     - None needed. The gate closes only at a core reset, and the held copy
       has no reset and changes only at a start, so a request taken before
       the ring reset drops it is made once with its own copy.
     - Specification, Ring node
   * - H6
     - moderate
     - The status table and the integration notes said that an overlapped
       access ends with error, while the concurrent-request rules allow done
       when the acknowledge reaches the ring side first, and the reset
       section read as if the core's read data were reset.
     - One rule in the interface, which the status table and the
       integration notes cite. The core's read data has no reset, so such a
       read returns the data of before the reset and a write is then
       cleared.
     - Interface, Concurrent requests
   * - H7
     - moderate
     - ``ready`` and the echo form a loop that could stay unknown in a
       four-state run if the echo had no reset.
     - The echo has a synchronous reset to 0 in the ring domain, and the
       four-state check runs ring-first, core-first and with ``clk_ring``
       starting late, on RTL and netlist.
     - ``make checks`` (four-state check)
   * - H8
     - minor
     - The shortest reset was given as 4 periods where 4 edges take a little
       over 3, the reset edges did not say that a late-resolving first stage
       moves them by one, and the time after release in which an access can
       still fail was to come from simulation, which resolves every
       synchronizer on time.
     - The reset section and Reset timing say so. The 35 ns is counted with
       every synchronizer resolving one edge late, and the port cases bench
       checks it (30.5 ns at most at 1.2 GHz).
     - ``make port-cases``
