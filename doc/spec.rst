HORNET-LPM specification
========================

HORNET-LPM is one IPv4 longest-prefix-match slice of the switch. It answers
one lookup in every core cycle, 9 cycles after the request, and applies route
inserts and deletes from the table manager while lookups go on. Routes of
length 0 to 24 are kept in a 16/8 expanded table of 16,384 first-level entries
and 64 second-level blocks of 256 entries.

The block is one flat level, ``hornet_lpm``, in ASAP7. It contains 16
single-port banks of ``fakeram7_2048x39`` for the two table levels, two
``fakeram7_64x21`` macros for the free-block list and the block owners, and the
thermal and droop sensor ``hornet_sensor`` as instance ``u_sensor``. The core
clock ``clk_core`` runs at 1.4 GHz, and the same layout is also signed off at
1.2 GHz as a second speed grade. The register ring runs on ``clk_ring`` at
200 MHz, asynchronous to the core clock. The ports, the command and completion
words, the ring frames and the registers are specified in the HORNET-LPM
interface.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 22 12 46

   * - Unit
     - Module
     - Count
     - Function
   * - Lookup pipeline
     - ``lpm_lookup``
     - 1
     - Request fan-out, first-level select, second-level request,
       second-level select and result.
   * - Bank port and arbiter
     - ``lpm_bank_port``
     - 16
     - Gives its bank to the lookup, else to the writer lane, corrects every
       word read and keeps copies of the last words read by lookups.
   * - Update sequencer
     - ``lpm_update_sequencer``
     - 1
     - Checks commands, holds overlapping ones, expands each into per-bank
       work, runs the clear and returns completions.
   * - Writer lane
     - ``lpm_writer_lane``
     - ``WRITER_LANES``
     - Reads, checks and writes the entries of its banks.
   * - Block allocator
     - ``lpm_block_allocator``
     - 1
     - Keeps the free-block list and the block owners, and quarantines freed
       blocks.
   * - Ring node
     - ``lpm_ring_node``
     - 1
     - Ring protocol, registers and counters, sensor control and the crossing
       to the core domain.

Sizes and types are kept in the package ``lpm_pkg``. ``WRITER_LANES`` is 16 in
the plan, and 8 is the other accepted value. SRAMs, clock gates and
synchronizers sit behind the wrappers ``lpm_sram_2048x39``, ``lpm_sram_64x21``,
``lpm_clock_gate`` and ``lpm_sync``.

The kit's simulation models of both RAMs OR a write into the old word and give
an unknown word on a cycle without a read, so the project has a model of each,
under the macro's name. Both write the whole word and give read data in
the cycle after a read, and the read data is unknown in every other cycle.
Every user of a RAM samples its read data only in the cycle after the read.

The sign-off limits use these names:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Name
   * - Top module
     - ``hornet_lpm``
   * - Clocks
     - ``clk_core`` (1.4 GHz, and 1.2 GHz in the second grade) and ``clk_ring`` (200 MHz)
   * - Resets, active low
     - ``rst_core_n`` and ``rst_ring_n``
   * - Modes
     - ``func`` and ``shift``
   * - Bench figures
     - ``update_interval_cycles``, ``writer_lanes`` and
       ``lookup_latency_cycles``

Tables
------

Entry word
~~~~~~~~~~

Every entry of both levels is one 39-bit codeword. Bits 31 to 0 hold the data
and bits 38 to 32 the check bits.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - 38:32
     - check
     - SEC-DED check bits
   * - 31:30
     - kind
     - 00 empty, 01 route, 10 pointer, 11 unused (read as a miss)
   * - 29:25
     - length
     - Stored prefix length of a route, 0 to 24
   * - 24:16
     - epoch
     - Version of the entry, incremented by each write modulo 512
   * - 15:0
     - value
     - Next hop of a route, or block number of a pointer (bits 5:0)

The code is a Hamming code over the 32 data bits with six check bits, and a
seventh check bit for the parity of the whole word. Every check bit is an even
parity, so the all-zero word is a valid codeword and reads as an empty entry
with epoch 0. A single-bit error is corrected and a double-bit error is
detected.

Bank mapping
~~~~~~~~~~~~

The key is address bits 29 to 8 (22 bits). Both levels interleave their entries
over eight banks on the low index bits, so that a range spreads evenly over the
banks.

.. list-table::
   :header-rows: 1
   :widths: 22 26 22 30

   * - Level
     - Index
     - Bank
     - Bank address
   * - First, 16,384 entries
     - ``key[21:8]``
     - ``key[10:8]`` (banks 0 to 7)
     - ``key[21:11]``
   * - Second, 64 blocks of 256
     - ``{block, key[7:0]}``
     - ``8 + key[2:0]`` (banks 8 to 15)
     - ``{block[5:0], key[7:3]}``

A first-level route of length p (p at most 16) covers 2^(16-p) consecutive
indices, so a /13 has one index in each first-level bank and a prefix of length
2 or less covers all 16,384. A second-level route of length p (17 to 24) covers
2^(24-p) entries of its block. A /17 is 128 entries, 16 in each second-level
bank, a /21 is one entry in each bank and a /24 is one entry.

Lookup pipeline
---------------

A lookup uses one first-level bank and, when that entry is a pointer, one
second-level bank. Its bank port always gives it the bank, so a lookup never
waits and the latency is fixed. The request registered at edge t gives its
result from the output register at edge t+8, which the consumer samples at edge
t+9.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Edge
     - Place
     - Work
   * - t
     - west edge
     - Input register
   * - t+1
     - north channels
     - First-level request registered at the bank port of bank ``key[10:8]``
   * - t+2
     - first-level bank
     - Read, unless a copy matched
   * - t+3
     - north channels
     - Corrected first-level word registered at the bank port
   * - t+4
     - south channels
     - 8:1 select of the first-level word, second-level request registered at
       the bank port of bank ``8 + key[2:0]``
   * - t+5
     - second-level bank
     - Read, unless a copy matched or the first-level word is not a pointer
   * - t+6
     - south channels
     - Corrected second-level word registered at the bank port
   * - t+7
     - band
     - Second-level select and the choice between the levels (spare stage)
   * - t+8
     - west edge
     - Output register

The second-level address is ``{block, key[7:3]}`` with the block from the
first-level pointer. The result follows from the word that the lookup ends on.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Word
     - Result
   * - Route
     - hit 1, next hop = value, length = stored length
   * - Empty, unused (kind 11), or double-bit error
     - hit 0, next hop 0, length 0
   * - Pointer at the first level
     - The second-level entry decides
   * - Pointer at the second level
     - hit 0, next hop 0, length 0

Stage t+7 is the one spare. It may be moved to whichever boundary placed timing
shows to be the worst, and the latency stays 9. The edges of the copy rule below
then count from the bank read.

Bank port and arbiter
---------------------

Each of the 16 banks has a bank port. The bank is a single-port RAM with one
access per cycle. In each cycle the lookup gets the bank when it needs it, and
otherwise the lane's request is granted. A lookup needs the bank when its
registered request is for this bank, missed both copies and the clear is done.
A second-level request exists only when the first-level word is a pointer.

Every word read, by a lookup or by a lane, is corrected in the bank port before
its register. A corrected word gives a one-cycle pulse on ``bank_sbe`` and a
word with a double-bit error a pulse on ``bank_dbe``. A lookup treats a
double-bit error as a miss. Lanes receive the flag with the word.

Last-read copies
~~~~~~~~~~~~~~~~

Each bank port keeps two copies of the last words read by lookups, each with a
valid bit, the bank address (11 bits) and the corrected data (32 bits). A word
is inserted when the lookup's corrected word is registered. It goes into the
copy that already holds its address, or else replaces the copy that was
inserted earlier. A word with a double-bit error is not inserted, and lane reads
are not inserted. All copies are invalid after a core reset.

The request registered at t+1 is compared, in the cycle that follows, with the
copies as they stand after edge t+1. On a match the lookup takes no bank cycle
and the lane may have the bank at t+2. A flow that repeats one key therefore
leaves both of its banks to their lanes.

Copies and lane writes keep to one rule, given here for the first-level edges.
The second-level edges are three later.

- A lane write updates every copy that holds its address, at the same edge.
- A lookup answered from a copy takes the copy's data at edge t+2, with a lane
  write of that edge to the same address applied. A lane write of edge t+3 to
  the same address replaces that data in its t+3 word.
- A lookup that reads the bank at t+2 takes a lane write of edge t+3 to the
  same address in place of the bank's word, both in its t+3 word and in the
  copy that it inserts.

A lane write at edge t+2 cannot meet a lookup's read of that edge, because the
lookup holds the bank. With this rule every lookup returns, for each entry it
reads, a value that the entry held at some edge between its request and its
result. The third point keeps a copy from taking the bank's old word when a lane
writes the address right after the lookup's read.

Error injection
~~~~~~~~~~~~~~~

When the ``INJECT`` register is armed for a bank, the next write to that bank
inverts codeword bit 0 (one error) or bits 0 and 1 (two errors) as it is
stored. The port then pulses ``inject_taken`` and the arm clears. Every write to
a bank is a lane write, including the clear, fill, flip, write-back and repair.
A lane writes the entries of one command to its bank in ascending address
order, so the injection lands on the lowest entry of the command in that bank.

Lane interface
~~~~~~~~~~~~~~

Each bank port has this interface to the lane that serves it. Directions are
seen from the lane.

.. list-table::
   :header-rows: 1
   :widths: 32 10 58

   * - Signal
     - Dir
     - Meaning
   * - ``lane_req_valid``
     - out
     - The lane wants the bank in this cycle.
   * - ``lane_req_write``
     - out
     - 1 for a write, 0 for a read.
   * - ``lane_req_address[10:0]``
     - out
     - Bank address.
   * - ``lane_req_data[31:0]``
     - out
     - Entry data to write. The port adds the check bits.
   * - ``lane_req_grant``
     - in
     - The access happens at the coming edge. It is
       ``lane_req_valid`` and not a lookup that needs the bank.
   * - ``lane_rsp_valid``
     - in
     - Read data valid. For a read at edge e the corrected word is registered
       at e+1 and this signal is high in the cycle from e+1 to e+2.
   * - ``lane_rsp_data[31:0]``
     - in
     - Corrected data.
   * - ``lane_rsp_uncorrectable``
     - in
     - The read word had a double-bit error.

The lane drives its requests from registers. Grant is combinational, and no
other combinational path leads from grant back into the request of the same
cycle than the lane's own advance.

Updates
-------

A command of length 16 or less is a first-level command, and a command of
length 17 to 24 a second-level command. The command word is given in the
HORNET-LPM interface, Commands.

Write rule
~~~~~~~~~~

An insert of prefix P of length p with next hop h makes route ``{p, h}`` of
every entry in its range that is empty, unused or a route of stored length p
or less. A delete of length p with replacement R (a route ``{r, h}`` with r
less than p, or empty when no replacement is present) makes R of every route
entry in its range whose stored length is p. Other entries are left as they
are.

At the first level a pointer is not changed by these rules. The rule is
applied instead to all 256 entries of the block that it points to.

Every write stores one more than the epoch of the word it replaces, modulo 512.
Writes that follow no read of the entry (clear, fill and repair) store epoch 0.
The flip and the write-back store one more than the epoch that the command
read from F at classification.
Order is kept by structure, not by comparing epochs, because a 9-bit epoch
cannot order writes that are hundreds of commands apart. The epoch only shows
whether an entry changed between a read and the write that follows it.

First-level commands
~~~~~~~~~~~~~~~~~~~~

The range of a first-level command is the indices ``P << (16-p)`` to
``(P << (16-p)) + 2^(16-p) - 1``, with P the top p bits of the prefix. Each
first-level lane reads, checks and writes the range's entries in its banks.
When it meets a pointer, the 256 entries of that block go to the second-level
lanes under the same rule.

Second-level commands
~~~~~~~~~~~~~~~~~~~~~

A second-level command first reads the first-level entry
F = ``prefix[21:8]`` through the lane of its bank. What follows depends on F.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - F
     - Action
   * - Pointer to block B
     - The range ``{B, entries of P}`` (2^(24-p) entries) is written by the
       second-level lanes under the write rule.
   * - Not a pointer, insert
     - A new block B is taken. The second-level lanes write all 256 entries of
       B with F's route (F's length and next hop, or empty when F is empty or
       unused) and the new route in its range. Once every fill write is done,
       the flip reads F and writes pointer(B) over it.
   * - Not a pointer, delete or delete-last
     - The command ends with NOT_FOUND and changes nothing.
   * - Double-bit error
     - The command ends with UNCORRECTABLE and changes nothing.

The owner of a new block is recorded when the block is given out, and the
block is in use from its flip.

A delete-last is a delete that the table manager sends for the last route of
length 17 to 24 under its /16. Its range is written with the delete rule. Once
no lane holds work for B, F is written without a read with the replacement
(route ``{r, h}`` or empty). This is the write-back. The whole block is then
discarded, so the table manager sends a delete-last only when no other route
of length 17 to 24 remains under the /16. B stays in quarantine for
``QUARANTINE_CYCLES`` = 16 core cycles and then returns to the free list.

A repair rewrites an entry without reading it, so that an entry with a
double-bit error can be mended without a core reset. Its route is
``{replacement length, next hop}``, or empty when no replacement is present.

- Length 16 writes first-level entry ``prefix[21:8]``. If a block in use is
  owned by that index, the pointer to that block is written, otherwise the
  route.
- Length 24 writes second-level entry ``{B, prefix[7:0]}`` with the route. F
  is read first. F must be a pointer to B, else the command ends with
  NOT_FOUND, and a double-bit error on F gives UNCORRECTABLE.

A repaired word has epoch 0.

Holds
~~~~~

Every command covers a set of first-level indices. For a first-level command
this is its range, and for a second-level command or a repair it is the single
index F. A command is held, and not started, from the edge that accepts it for
as long as an earlier accepted command that is not yet completed covers one of
the same indices. The hold therefore covers the fill and the flip of an insert
and the write-back of a delete-last. A command that is refused for its fields
(BAD_COMMAND or BAD_REPLACEMENT) covers no index.

Lanes work on their entries in the order in which commands start. A held command
starts when its hold ends, so its lane work comes after that of later commands
that started in the meantime, and it can complete thousands of cycles after the
command that held it. A lane keeps more than one entry in flight, with a read
ahead of the write before it, and stalls when its next entry is one that it has
still to write. Each bank is written only by the lane that serves it, so an
entry still has the epoch that the lane read when the lane writes it. With the
holds in place no other command writes F between an insert's classification and
its flip, so the flip writes the pointer without comparing F with the word read
at classification. The protocol models assert that F is unchanged at every flip.
A command completes when all of its writes, and its flip or write-back, are
done.

Block availability
~~~~~~~~~~~~~~~~~~

The sequencer classifies second-level commands one at a time in the order they
were accepted. An insert that needs a block counts the blocks on the free list,
the blocks in quarantine and the blocks due back, which are the blocks of
delete-last commands already classified with a pointer and not yet written
back. A delete-last counts from its classification, not from its acceptance:
counted from acceptance, an insert could wait for the block of a later
delete-last that its own hold keeps waiting, and neither would complete. If that sum, less the blocks already promised to earlier inserts, is above
zero, the insert is promised a block and waits until one reaches the free list.
A new insert takes a free block only when no earlier insert is waiting for one.
Otherwise it ends with TABLE_FULL and changes nothing. A held second-level
command therefore also delays the classification of later second-level
commands. The outcome depends only on the order of the commands, not on their
timing.

Errors met by commands
~~~~~~~~~~~~~~~~~~~~~~

A double-bit error on a word that a command must read before its first write
ends the command with UNCORRECTABLE and changes nothing. This is the entry F of
a second-level command or of a repair of length 24, read at classification.

A double-bit error on F at the flip does not end the command. The holds have
kept every other command away from F since classification, so the fill is
right and the flip writes the pointer over the damaged word, which mends it.
The error is counted and offered to ``DBE_INDEX``, and the command completes
with OK. Ending it instead would return its block after a later insert had
been refused for want of one, which breaks block availability in command order.

A double-bit error on an entry of a range makes the lane skip that entry and
apply every other entry. The command ends with PARTIAL. A skipped first-level
entry may be a pointer, so its block is not visited. The entry's level and
index are sent to the ring node on ``dbe_index`` for the register
``DBE_INDEX``. The register keeps the first entry offered after the core reset
or after the write that cleared it, and drops later ones (the HORNET-LPM
interface, Core registers). Release 1.0 kept the last one.
Such an entry reads as a miss until a repair, or the clear after a core reset,
rewrites it.

Update sequencer
~~~~~~~~~~~~~~~~

The sequencer keeps a table of the commands in flight. It checks each command's
fields, compares its index range with those of the commands in flight to set
the hold, classifies second-level commands, asks the allocator for blocks,
sends per-bank work to the lanes and collects their reports. It issues the
completion when the command's last write is done, and it runs the clear after a
core reset.

Writer lanes
~~~~~~~~~~~~

With 16 lanes, lane i serves bank i. With 8 lanes each lane serves two banks of
the same level. Lanes 0 to 3 serve first-level banks 2j and 2j+1, and lanes 4
to 7 serve second-level banks 8+2j and 8+2j+1, with j the lane number within its
level. A lane makes at most one bank access per cycle. Its work is
read-check-write for ranges, plain writes for the clear, fill, write-back and
repair, and the read and write of the flip. A cycle in which any lane
was refused its bank is reported on ``lane_wait``. A lane reads one entry ahead
of the write before it, so a range that runs alone, with no lookup on its banks,
takes at most two cycles more for each further entry in one of the lane's banks
than a range with a single entry in each bank.

Block allocator
~~~~~~~~~~~~~~~

One ``fakeram7_64x21`` holds the free list, a queue of block numbers. The other
holds the owner table, with each block's state (free, filling, in use or
quarantined) and the first-level index that owns it. The allocator hands out
promised blocks in command order, marks a block in use at its flip, starts the
quarantine at the write-back and pushes the block onto the free list 16 cycles
later. It reports the length of the free list on ``free_blocks`` and answers
whether a block in use belongs to a first-level index, for the repair.

Clear after reset
~~~~~~~~~~~~~~~~~

After a core reset every lane writes the all-zero word to each address of its
banks, one write per cycle, while the allocator writes blocks 0 to 63 into the
free list and clears the owner table. The lane writes take
``CLEAR_CYCLES`` = 2,048 x 16 / ``WRITER_LANES`` cycles, and ``clear_done``
rises a few cycles after the last of them. The bound seen at the ports is
given in the HORNET-LPM interface, Reset timing. Until then lookups take no bank
cycle.

Ring node
---------

The ring node forwards the frames that are not addressed to it and answers
those that are, as the HORNET-LPM interface, Register ring, specifies. It holds
the ring-side registers, the control of the sensor and the core-side registers
and counters. The sensor control sits in the ring domain next to the sensor, so
the sensor pins need no crossing.

A core register is reached by a four-phase request and acknowledge between the
two domains, with an ``lpm_sync`` in each direction. Address, write data and the
write bit are held stable while the request is high, and the read data is
captured in ring-domain flops. The held copy is loaded only at the start of an
access, which is the ring edge after the one that samples word 2 of the write to
``CORE_CTRL``, and has no reset. The core side's read data register has no reset
either, so a core reset does not change it under an acknowledge that the ring
side has not yet seen. The core side takes no request while stage 2 of its reset
is low, and after a core reset it takes a new request only after it has seen the
request low. The ring side waits for the acknowledge to be low before it raises
a new request, also after a ring reset.

A core reset reaches the ring side through the core side's ``ready``, a flop
that stage 3 resets. It stays low until the ring side has seen it low. For this
the mailbox keeps a flop, the echo, that it loads with the synchronized
``ready`` at the edge at which it acts on that value, and the echo crosses back
through an ``lpm_sync``. After a core reset the core side waits 20 core cycles,
then sets a gate flop once it sees the echo low, and only then raises ``ready``
and lets the request through. The mailbox raises no request while it sees
``ready`` low and drops its request at the edge at which the echo falls, so a
request raised on a view of the core from before the reset is gone when the gate
opens. The 20 cycles matter when a second core reset follows the first closely.
The echo can then still be low from the first reset while the ring side has
already seen the ``ready`` that rose between the two. Two ring cycles and the
echo's synchronizer take at most 15 core cycles at 1.4 GHz, so after 20 cycles
the echo shows every ring-side view of ``ready`` from before the reset. The ring
side ends an access with error when it sees ``ready`` low at any time after the
start, and the core never makes such an access after its reset. The gate closes
only at a core reset.

Each reset also enters the other domain through an ``lpm_sync``. While the
synchronized ``rst_core_n`` shows the core in reset, a started access ends at
once with error. The core side sets its gate only while the synchronized
``rst_ring_n`` is high, because the ring domain's flops can hold any value, a
raised request among them, until its synchronous reset has acted. That reset
acts before ``rst_ring_n`` rises, since the reset is held across at least 4 ring
edges. A ring reset drops the request, and the core side completes its handshake
when it sees the request low. A request taken before that is made once with the
held copy, which the ring reset leaves unchanged.

The core-side part of the node receives these signals from the other units, all
on ``clk_core``:

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Signal
     - From, to
     - Meaning
   * - ``clear_done``
     - sequencer to ring node and lookup
     - The clear is finished.
   * - ``free_blocks[6:0]``
     - allocator to ring node
     - Length of the free list.
   * - ``bank_sbe[15:0]``, ``bank_dbe[15:0]``
     - bank ports to ring node
     - One-cycle pulse for each corrected or uncorrectable word.
   * - ``lane_wait``
     - lanes (OR at the top) to ring node
     - Some lane was refused its bank in this cycle.
   * - ``cmd_done``
     - sequencer to ring node
     - A completion is issued.
   * - ``dbe_index_valid``, ``dbe_index[14:0]``
     - sequencer to ring node
     - ``{level, index}`` of an uncorrectable entry met by a command.
   * - ``inject_arm``, ``inject_two``, ``inject_bank[3:0]``
     - ring node to bank ports
     - The pending injection.
   * - ``inject_taken[15:0]``
     - bank ports to ring node
     - The injection was applied.

Sensor
------

The sensor ``hornet_sensor`` is the chip's thermal and droop monitor, one in
each slice. It is 14 x 12 um, with its signal pins on M6, its supply pins
``VDD_SNS`` and ``VSS`` on M7 and an obstruction on M1 to M5 over the body.
It draws 0.2 mW from ``VDD_SNS``, a separate net at core voltage that shares
the core ground. Its pins, timing and behaviour are given in the HORNET-LPM
interface, Sensor.

The views are written from the figures of the HORNET-LPM requirements: a LEF, a
Liberty file for each corner (SS 0.63 V 100 C, TT 0.7 V 25 C and FF 0.77 V 0 C,
with the 0.2 mW stated on ``VDD_SNS``), an LVS netlist with the ports only, and
a behavioural model. The sensor has no GDS and is a black box at sign-off. The
supply pins appear in the LEF and the LVS netlist only, not in the RTL.

Reset
-----

The two domains are reset alone and alike. Each reset input enters its domain
through an ``lpm_sync`` of two plain flops without reset, whose second stage is
the resolved reset. One more plain register gives stage 3. The port outputs that
start a transfer (``upd_cmd_ready``, ``upd_cpl_valid`` and ``lkp_rsp_valid`` in
the core domain, ``ring_out_frame`` in the ring domain) are ANDed with stage 2,
and the data outputs are forced to zero with them. All other control logic takes
a synchronous reset from stage 3, so the ports close one cycle before the logic
resets and open only after the logic runs. Data registers that a valid bit or a
handshake qualifies can have no reset. No output is gated by stage 1, which may
be metastable. The registers' clock gates are held open while stage 3 is low, so
that gated registers see their reset. The memories hold no reset state, so their
clock gates follow the access alone (Power, Memory clock gates).

With E1 the first rising edge of the domain's clock after release, and E2, E3
and E4 the edges that follow, stage 1 is high after E1, stage 2 after E2 and
stage 3 after E3, and the logic first runs at E4. The edges at which each port
closes and opens are given in the HORNET-LPM interface, Reset timing.

The shortest reset holds ``rst_core_n`` or ``rst_ring_n`` low across at least 4
rising edges of its clock, with the clock running, which takes a little over 3
clock periods. A core reset that short (just over 2.14 ns at 1.4 GHz and 2.50 ns
at 1.2 GHz) can fall between two ring edges, so the ring side's synchronizer of
``rst_core_n`` may miss it. The core side's ``ready`` then carries it, since it
stays low until the ring side has seen it low (Ring node). Work in flight when
the reset reaches stage 2 is lost. Commands get no completion, lookups get no
response and frames are not forwarded. A core reset clears the table, the
copies, the allocator and the core registers, and the clear then runs. The ring
domain goes on forwarding frames during a core reset, and the core domain goes
on with lookups and commands during a ring reset. The sensor has no reset.

Sizes and margins
-----------------

Clear time
~~~~~~~~~~

The clear writes 2,048 x 16 = 32,768 words with one write per lane per cycle.
With 16 lanes this is 2,048 cycles (1.46 us at 1.4 GHz, 1.71 us at 1.2 GHz), and
with 8 lanes 4,096 cycles (2.93 us and 3.41 us). Lookups take no bank cycle during the clear, so no traffic can
lengthen it.

Update interval
~~~~~~~~~~~~~~~

The target is one /17-to-/24 update per 64 cycles at 16 lanes, written as the
interval times the lane count at most 1,024.

A /17 on an existing block costs each second-level lane 16 reads and at most 16
writes, 32 bank cycles in all. A /17 into a new block costs each second-level
lane 32 fill writes, and the first-level lane of F one read at classification
and one read and one write at the flip. Uniformly spread lookups take one cycle
in eight of each bank, 8 of every 64, which leaves 56 for the lane. The 32
cycles needed fit with 24 to spare.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Lanes
     - Banks per lane
     - Lane cycles per /17
     - Interval (cycles)
   * - 16
     - 1
     - 32
     - 64 (64 x 16 = 1,024)
   * - 8
     - 2
     - 64
     - 128 (128 x 8 = 1,024)

With 8 lanes each bank still has 112 of every 128 cycles free for its lane and
needs 32 of them, so the lane's single access per cycle sets the interval.

Hot-bank limitation
~~~~~~~~~~~~~~~~~~~

A lane needs 32 of each 64 cycles of its bank. The interval therefore holds
unless lookups read distinct entries of one bank in more than half of its
cycles. A single flow that repeats one key at line rate is answered from the
copies and takes no bank cycle. Three distinct entries of one bank read in
turn at one lookup per cycle take the bank in about one cycle in four, because
a lookup already sees the copies inserted two and three edges before it, and
four or more overflow the two copies. The register ``LANE_WAIT`` counts the
cycles in which some lane waited.

Quarantine
~~~~~~~~~~

A lookup reads the first level at t+2 and the second level at t+5, 3 cycles
later. By the copy rule, a lookup still sees a pointer only if the write-back
of F comes at t+4 or later, so its second-level read through the old pointer
comes at most 1 cycle after the write-back, and never more than 3. A new owner
can write the block only after its 16 cycles of quarantine, which leaves a
margin of 13 cycles over the 3-cycle distance. The cycle-level protocol model
finds a wrong lookup result with a quarantine of 1 cycle and none with 2, so
the first write into a freed block must come at least three edges after its
write-back. Copies of the block's words are
updated by the new owner's fill writes, which all come before its flip.

Outline
~~~~~~~

The macros take 16 x 20.33 x 166.6 = 54,192 um2 for the banks and
2 x 5.51 x 11.2 = 123 um2 for the small macros, about 54,300 um2 in all. With
about 8,000 um2 of standard cells (taps included) at 52% utilization the core
area is (54,300 + 8,000) / 0.52 = 119,800 um2, near 265 x 450 um at a height
over width of 1.7.

The outline was fixed from the first placed design at RTL freeze. That design
holds 8,800.4 um2 of cells with their taps and 54,483.1 um2 of macros
(63,283.5 um2), so 52% asks for 121,699 um2. In whole rows of 0.27 um and sites
of 0.054 um, at a height over width of 1.69, this is 4,969 sites by 1,680 rows,
268.326 x 453.6 um (121,712.7 um2). The core is the whole die, because the
banks sit flush with the west, east and south edges.

Across the width, eight banks of 20.33 um take 162.64 um. Each bank is placed
on a site of 0.054 um with 0.072 um of space from its back-to-back neighbour,
so a pair of banks between two channels takes 40.73 um. The four channels
share the remaining 105.4 um.

Along the height, the two bank rows take 2 x 166.6 = 333.2 um and leave
120.4 um for three strips:

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - Region
     - From south (um)
     - Height (um)
     - Sized by
   * - South strip
     - 0
     - 10.3
     - the sensor keep-out inside the second-level row at every ratio
   * - Second-level row
     - 10.3
     - 166.6
     - the bank height
   * - Band
     - 176.9
     - 91.2
     - what the strips and rows leave
   * - First-level row
     - 268.1
     - 166.6
     - the bank height
   * - North strip
     - 434.7
     - 18.9
     - the two small macros (11.2 um) with 3.7 um below and 3.9 um above

The rows sit on whole rows of cells, and the banks are lifted by at most one
M4 track so that their pins meet the tracks, so the figures are rounded to
0.1 um.

Sensor keep-out
~~~~~~~~~~~~~~~

The sensor is centered 40% of the width from the west edge and 35% of the
height from the south. Its keep-out is 24 x 22 um (the 14 x 12 um body with
5 um on each side). The second-level row spans 10 to 176.6 um from the south
edge. At 120,000 um2 the keep-out stays inside it over the whole range of
ratios.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Height / width
     - Width (um)
     - Height (um)
     - Keep-out from south (um)
     - Keep-out from west (um)
   * - 1.6
     - 273.9
     - 438.2
     - 142.4 to 164.4
     - 97.5 to 121.5
   * - 1.7
     - 265.7
     - 451.7
     - 147.1 to 169.1
     - 94.3 to 118.3
   * - 1.8
     - 258.2
     - 464.8
     - 151.7 to 173.7
     - 91.3 to 115.3

At 1.8 the keep-out ends 2.9 um below the top of the row. Without the south
strip the row would end at 166.6 um and the keep-out would cross into the band
above a ratio of 1.65.

At the fixed outline the sensor's corner is placed at (100.33, 152.82) um, so
its keep-out spans 147.8 to 169.8 um from the south edge, inside the
second-level row (10.3 to 176.9 um), and 95.3 to 119.3 um from the west edge,
inside the second channel (89.1 to 125.1 um) with 6.3 um and 5.7 um left for pin
access on its two sides.

``VDD_SNS``
~~~~~~~~~~~

The sensor draws 0.2 mW. At the slow corner's 0.63 V this is 0.317 mA, and a
drop of 1% is 6.3 mV, so the resistance from the ``VDD_SNS`` bump to the sensor
pins may be at most 19.8 ohm. The sensor drop check takes 0.63 V for this
reason. The sign-off command's static analysis runs at the nominal 0.7 V, where
the same limit allows 24.5 ohm.

Scan shift
~~~~~~~~~~

A chain of L flops shifts in L x 5 ns at 200 MHz. The 15 core chains are
balanced to within one flop, so the core's flops divided by 15 set the shift
time.

Floorplan
---------

From north to south the block has these regions:

- A north strip holds the allocator's two small macros under the update pins.
- The row of first-level banks 0 to 7 follows.
- A horizontal band holds the lookup pipeline, the sequencer, the allocator's
  logic and the part of the lanes and bank ports that the channels don't take,
  with the lookup ports on the west edge at its height.
- The row of second-level banks 8 to 15 follows.
- A south strip of about 10 um holds the ring output, the scan ports and
  taps.

The sequencer and the allocator are not held in the north strip. The sequencer
sends work to all 16 lanes and takes their completions, and the lanes sit at
their banks' read-data ends, in the band and the channels. In the first placed
design, with a north strip of 66 um, the placer left that strip nearly empty
(0.3% of the cell area) and put the sequencer in the band among its lanes,
where the update port paths still had 65 ps of slack or more. Holding it in the
strip would put every sequencer-to-lane path across a bank row (166.6 um), and
the paths to the second-level lanes across the band as well, to shorten only
the port paths, which have slack to spare. The north strip is therefore sized
to its two macros, and the height goes to the band, where the cells and the
buses between the rows are. At the fixed outline the band holds 75% of the
cell area at 26% density.

Each row is four face-to-face pairs of banks, with banks in index order from
west to east (0 and 1, 2 and 3, and so on). The banks have their pins on one
long edge on M4, with the read data at one end, the write data in the middle
and the address and controls at the other end. The banks are placed R0, MY, MX
or R180 and not rotated by 90 degrees. Both rows turn their read-data pins
toward the band, so that the 39 read bits of each bank stay short and only the
13 address and control bits run the length of the bank.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Row
     - West bank of a pair
     - East bank of a pair
   * - First level
     - MY (pins east)
     - R0 (pins west)
   * - Second level
     - R180 (pins east)
     - MX (pins west)

The channel between the two banks of a pair holds their two bank ports and
their lanes. The banks obstruct M1 to M4, and signals may cross them on M5 to
M7.

The sensor falls in the second channel of the second-level row (banks 10 and
11). That channel is widened to 36 um to hold the sensor, its keep-out with
room for pin access on both sides, and the ring node with the sensor control.
The first channel is 28 um, which centres the keep-out in the second one at
40% of the width, and the third and fourth share the rest, 21.0 and 20.4 um.
The first-level row uses the same columns. The ring enters on the north edge
above the sensor's channel and leaves on the south edge below it.

The keep-out is a placement blockage and routing blockages on M1 to M5. The
grid's rails and straps stop at it, and buses cross it on M6 and M7.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Pins in order
   * - West
     - At the band's height, from north to south: ``lkp_rsp_length[4:0]``
       (bit 4 first), ``lkp_rsp_next_hop[15:0]`` (bit 15 first),
       ``lkp_rsp_hit``, ``lkp_rsp_valid``, ``rst_core_n``, ``clk_core``,
       ``lkp_req_key[21:0]`` (bit 21 first), ``lkp_req_valid``.
   * - North
     - Above the sensor channel, from west to east: ``clk_ring``,
       ``rst_ring_n``, ``ring_in_frame``, ``ring_in_data[15:0]`` (bit 0
       first). East of them, from west to east: ``upd_cmd_valid``,
       ``upd_cmd_data[63:0]`` (bit 0 first), ``upd_cmd_ready``,
       ``upd_cpl_valid``, ``upd_cpl_data[15:0]`` (bit 0 first).
   * - South
     - Below the sensor channel, from west to east: ``ring_out_frame``,
       ``ring_out_data[15:0]`` (bit 0 first). East of them: ``scan_en``,
       then ``scan_in[i]`` and ``scan_out[i]`` side by side for i from 0 to 15.
   * - East
     - None.

Clocking and test
-----------------

``clk_core`` has one tree over every core register and the clock pins of the
18 SRAMs, so the banks are not on a separate macro tree. ``clk_ring`` has a
small tree over the ring-domain registers of the ring node and the sensor's
clock pin. The two clocks are asynchronous. Register groups of 16 bits or more
with a common enable are clock gated through ``lpm_clock_gate``, the library's
integrated gate ``ICGx1_ASAP7_75t_R``. Each RAM's clock also passes through
an ``lpm_clock_gate`` of its own, which the layout sizes up (Power, Gate
placement).

The clock trees follow the floorplan. ``clk_core`` enters on the west edge at
the height of the lookup band, where most registers sit, and its tree reaches
up and down the channels to the bank clock pins at the channels' far ends and
to the two tables in the north strip. Its buffers are low-threshold, with a
``BUFx24`` root at the port and no other buffer between the port and the root.
``clk_ring`` enters on the north edge above the sensor's channel and serves the
ring node and the sensor. Both trees are routed on M4 to M7.

The port registers of ``lkp_`` and ``upd_`` must lie within 5% of the period
(35.7 ps at 1.4 GHz, 41.7 ps at 1.2 GHz) of the mean arrival, so the tree is built with a skew bound of 30 ps,
which leaves a reserve for routing. The bound applies to the nominal arrival
at the register sinks, that is the flops and the clock pins of the 18 RAMs.
The RAM views carry no insertion delay of their own, so their clock pins are
balanced with the flops. A clock gate sits above its registers and is not a
sink of the tree.

The crossings are the synchronizer of ``rst_core_n`` into the ring domain, the
request and acknowledge synchronizers of the core access, and the held address,
write data and read data of that access. Each is bounded in both directions
with a maximum delay of one period of the faster clock (714.29 ps at 1.4 GHz,
833.33 ps at 1.2 GHz), and each has its hold check cut. A held bus is used only two receiving periods after its request
or acknowledge changes, so a bound of one receiving period (one core period into
the core, 5 ns into the ring) would be enough. The one shorter figure is used for
both directions and both modes, because these nets are short and it leaves the
margin to the synchronizers at no cost.

Every flop of the function is scanned, including the synchronizer flops, and
the RAMs are not. The spare flops, an ECO reserve, are scan flops outside the
chains (Spare cells).
The library's scan flops have no reset pin, so every reset in the logic is
synchronous. There are 16 chains, each kept within one clock domain. Chains 0
to 14 are on ``clk_core`` and chain 15 on ``clk_ring``, from ``scan_in[i]`` to
``scan_out[i]``. The chains are stitched in layout by location after a first
global placement, and the RTL ties ``scan_out`` low. In the ``shift`` mode both
clocks run at 200 MHz. The test enable of every clock gate is ``scan_en``, so
the gates are open while the chains shift.

Clock tree figures
~~~~~~~~~~~~~~~~~~

The figures below are from the routed layout of release 1.2 with extracted
parasitics, in the ``func`` mode (run 014, ``make check-clock-tree`` and
``make clock-spread``). Insertion delay and skew are those of the timer's clock
latency report, which the clock tree check bounds. They pair the earliest
early arrival with the latest late arrival over all register sinks. Both
include the 5% derates, and the late arrival also takes the high end of each
cell's input capacitance range where the early one takes the low end. The
report takes no credit for the part of the two clock paths that is common,
which the timing checks do take. The nominal arrival is timed without derates
on the early side, and its spread is the tree's own balance. The tree does not
depend on the grade, so these figures serve both.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 22 12 20 12

   * - Clock
     - Corner
     - Sinks
     - Insertion delay (ps)
     - Skew (ps)
     - Nominal arrival (ps)
     - Nominal spread (ps)
   * - ``clk_core``
     - SS
     - 11,124
     - 270.6 to 342.1
     - 71.5
     - 284.9 to 307.1
     - 22.2
   * - ``clk_core``
     - TT
     - 11,124
     - 203.4 to 260.0
     - 56.6
     - 214.1 to 233.5
     - 19.4
   * - ``clk_core``
     - FF
     - 11,124
     - 163.3 to 214.8
     - 51.4
     - 171.9 to 193.7
     - 21.8
   * - ``clk_ring``
     - SS
     - 145
     - 213.3 to 253.1
     - 39.8
     - 224.6 to 231.1
     - 6.6
   * - ``clk_ring``
     - TT
     - 145
     - 157.7 to 188.4
     - 30.7
     - 166.0 to 173.1
     - 7.1
   * - ``clk_ring``
     - FF
     - 145
     - 126.7 to 152.1
     - 25.4
     - 133.4 to 140.4
     - 7.0

The skew of the latency report splits into three parts. The first is the
difference between the nominal arrivals of the two sinks that set it. The
second is the capacitance range at the late sink, and the third is the
derates on both.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 16 16 14

   * - Clock
     - Corner
     - Skew (ps)
     - Sinks (ps)
     - Capacitance ranges (ps)
     - Derates (ps)
   * - ``clk_core``
     - SS
     - 71.5
     - 17.6
     - 23.4
     - 30.5
   * - ``clk_core``
     - TT
     - 56.6
     - 19.4
     - 14.1
     - 23.1
   * - ``clk_core``
     - FF
     - 51.4
     - 21.8
     - 10.8
     - 18.8
   * - ``clk_ring``
     - SS
     - 39.8
     - 2.8
     - 13.7
     - 23.3
   * - ``clk_ring``
     - TT
     - 30.7
     - 7.1
     - 6.3
     - 17.3
   * - ``clk_ring``
     - FF
     - 25.4
     - 7.0
     - 4.5
     - 13.9

The nominal arrival of ``clk_core`` by class of sink is given below. The
south strip holds no flops of either clock. Of the channels, only the two
middle ones of the first-level row and the last three of the second-level row
hold flops of ``clk_core``.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Sinks
     - Count
     - SS (ps)
     - FF (ps)
   * - Flops in the band
     - 8,872
     - 287.7 to 307.1
     - 171.9 to 190.4
   * - Flops in the first-level channels
     - 1,392
     - 290.5 to 305.7
     - 176.9 to 193.7
   * - Flops in the second-level channels
     - 838
     - 288.9 to 297.7
     - 173.6 to 184.7
   * - Flops in the north strip
     - 4
     - 284.9 to 285.1
     - 184.2 to 184.3
   * - First-level bank clock pins
     - 8
     - 290.8 to 297.6
     - 186.4 to 192.2
   * - Second-level bank clock pins
     - 8
     - 287.5 to 291.6
     - 182.3 to 188.1
   * - Table RAM clock pins
     - 2
     - 290.3 to 290.7
     - 187.5 to 187.8
   * - Clock gate clock pins (not sinks)
     - 152
     - 159.8 to 238.4
     - 103.1 to 154.3

The earliest sinks at SS are the four registers of ``upd_cpl_data[3:0]``,
which are placed in the north strip, by the north edge that holds their pins.
They arrive 9.9 ps before the mean. At FF the earliest are registers of lane
9's queue in the band, 10.2 ps before the mean, and the four completion
registers arrive 2.1 ps after it. The latest at SS are gated registers of the
sequencer's second bus in the band, and at FF ungated request registers of
lane 4 and of bank 5's port in a first-level channel. Distance from the root
adds little, because the flops of every channel lie within the band's range.
The bank and table clock pins lie inside the flops' range, so the RAMs add no
spread of their own. Of the 11,106 flops, 6,453 are behind one of the 152
clock gates of ``clk_core``. In each region their range overlaps that of the
ungated flops, and the ends of the two ranges differ by at most 6.0 ps at any
corner, so the gated branches are balanced with the rest. The gates' own clock
pins arrive before every register sink and are outside the latency report. All
144 flops of ``clk_ring`` are in the band, with the sensor's clock pin at 228.4
ps at SS, inside their range.

The routed tree keeps the 30 ps bound on its nominal arrivals at every corner.
Over all sinks of ``clk_core`` the spread is 22.2 ps at SS, and within one
class of flops it is at most 19.4 ps. Timed with the high end of the
capacitance ranges, the spread at SS is 29.6 ps. The four completion
registers in the north strip set its low end, and without them it is 23.9 ps.
At the clock tree stage, before routing, the tree builder gave the tree's own
skew as 13.0 ps on estimated parasitics (run 014, log of the stage).

The clock tree check fails when a clock's skew or insertion delay leaves the
bounds below. These bounds served releases 1.2 and 1.3. Release 1.4 restated
them for both layouts before its first routed run, and its bounds are given in
Power, Clock tree bounds. Each bound is the measured figure with a margin of 10%,
rounded outward to 5 ps. The bounds hold the tree to its measured figures and
catch a tree whose delay or balance has grown by more than a tenth. They are
not timing limits, which the setup, hold and port-register checks set. The
check also runs at the clock tree stage (``make check-clock-tree-cts``), on
parasitics estimated from placement, which give the tree far more delay
(``clk_core`` 355.6 to 513.2 ps at SS, skew 157.6 ps, run 014). There it
holds the tree to the same margin over that stage's own figures. The routed bounds were restated for release 1.2, whose
``clk_ring`` tree is about 40 ps shorter than release 1.1's and fell below
that release's lower bound of 230 ps at SS. The bounds of the clock tree stage
were restated as well, because the stage's check failed against release 1.1's
(``clk_core`` insertion 355.6 ps under 360 ps at SS).

.. list-table::
   :header-rows: 1
   :widths: 20 14 22 22 22

   * - Clock
     - Corner
     - Skew at most (ps)
     - Insertion at least (ps)
     - Insertion at most (ps)
   * - ``clk_core``
     - SS
     - 80
     - 240
     - 380
   * - ``clk_core``
     - TT
     - 65
     - 180
     - 290
   * - ``clk_core``
     - FF
     - 60
     - 145
     - 240
   * - ``clk_ring``
     - SS
     - 45
     - 190
     - 280
   * - ``clk_ring``
     - TT
     - 35
     - 140
     - 210
   * - ``clk_ring``
     - FF
     - 30
     - 110
     - 170

Speed grades
------------

One layout is signed off at two core clock grades. The 1.4 GHz grade (714.29 ps)
is the faster bin of the chip, and the 1.2 GHz grade (833.33 ps) is the first
one. Both grades share the corner (SS, 0.63 V, 100 C, 5% OCV, hold also at FF),
the uncertainty (25 ps setup, 8 ps hold), the ring clock and the scan shift
mode. The outline, ports, pins and pin order are those of release 1.1, so the
block drops into the same slot. The lookup latency stays 9 core cycles, since
the consuming stage's slot is counted in cycles. The core port delays are the
same shares of the period in both grades: lookup 45% in and 49.8% out, updates
36%. The constraints take the grade as ``core_grade``, and the layout is built
and repaired at 1.4 GHz.

Timing budget at 1.4 GHz
~~~~~~~~~~~~~~~~~~~~~~~~

A register-to-register path has 714.3 - 25 = 689.3 ps for the clock to output,
logic, wire and setup, under a 5% late derate on cells and nets. The RAM's
clock to output of 218 ps and its setup of 50 ps take the 10% derate of a
typical-only view, so they cost 239.8 ps and 55.0 ps. A port path has the
period less uncertainty and the port's delay. The table gives each path group
of the layout its budget, the slack that release 1.1 had at 833 ps (final
report of the flow), that slack less the 119 ps by which the period shrinks,
and the levers that the group takes. A port path loses 119 ps less the part of
the port's delay that shrinks with the period.

.. list-table::
   :header-rows: 1
   :widths: 24 22 12 12 30

   * - Path group
     - Budget at 714.3 ps
     - Release 1.1 at 833 ps
     - Same logic at 714 ps
     - Levers
   * - Sequencer, register to register
     - 689.3 ps
     - +40.2 ps
     - -78.8 ps
     - LVT and SLVT on the slot choice, sizing
   * - ``upd_cmd_*`` to the sequencer
     - 689.3 - 257.2 = 432.1 ps
     - +156.4 ps
     - +80.2 ps
     - none needed
   * - Registers to ``upd_cmd_ready``, ``upd_cpl_*``
     - 432.1 ps
     - +131.9 ps
     - +55.7 ps
     - none needed
   * - Bank read to the lookup copies
     - 689.3 - 239.8 = 449.5 ps
     - +50.8 ps
     - -68.2 ps
     - SLVT in the correction, an early enable of the copies' clock gates
   * - Registers to ``lkp_rsp_*``
     - 689.3 - 355.8 = 333.5 ps
     - +87.5 ps
     - +27.7 ps
     - output buffers near the west edge
   * - Lane to bank
     - 689.3 - 55.0 = 634.3 ps
     - +63.1 ps
     - -55.9 ps
     - SLVT in the check-bit encoder, repeaters on the bank wires, no full-adder cells
   * - Bank port to lane
     - 689.3 ps
     - +42.0 ps
     - -77.0 ps
     - SLVT, placement of the lane against the port in the bank pair's channel
   * - Second-level return through the band
     - 689.3 ps
     - +91.9 ps
     - -27.1 ps
     - repeaters across the band, placement of the band's registers against the banks' data pins

LVT cells have no limit. SLVT cells may make up at most 28% of the logic
cells, and are given to synthesis and repair with the others. Useful skew is
used only within the bounds of the clock tree check, and the tree keeps its
30 ps skew bound, so that the port registers stay within 5% of the period
(35.7 ps) of the mean arrival. The spare stage t+7 of the lookup is not a
reserve for this grade, because the return through the band needs it where it
stands, and no RTL retiming is planned.

The copies of a bank port are loaded through clock gates whose clock arrives
about 110 ps before their registers' (the gate sits above them in the tree).
Their enable followed the word's check bits, so that path had 110 ps less than
the copies' own data. The gate now opens on any lookup read and on a lane write
to the copy's address. The registers take the lookup's word when it enters and
the lane's data on a lane write, and hold otherwise, so the copies' contents
are unchanged.

Threshold choice
~~~~~~~~~~~~~~~~

Synthesis and every repair step of the layout are given the RVT, LVT and SLVT
cells of the kit at SS, and no step keeps a cell to one threshold or limits the
share of SLVT. Synthesis chooses among the thresholds by timing and area. It has
no leakage or power goal, and its only regard for leakage is the tool's default
premium of 4% on the area of a cell's leakiest twin. The cells barred from
synthesis are barred at every threshold. In the layout, timing-driven global
placement and every repair step (after placement, after legalization, after the
clock tree, at global route and in the ECO stage) may resize a cell to another
threshold, swap its threshold and add buffers of any threshold. None of them is
given a leakage limit or price, or told to keep a cell's threshold. The clock
trees are built of LVT buffers only, and the ECO stage's sizing of the scan
enable's drivers keeps each cell's threshold. No step assigns thresholds to the
path groups of the table above, so SLVT cells stand wherever synthesis or
repair found that they gain time. The 28% limit is a check and steers no step.
The synthesized netlist, the placed layout and the final layout are each held
to it, and a synthesized netlist over it stops the build.

In release 1.2, 12,187 of the 59,004 logic cells (20.7%) are SLVT (run 013).
Run 015 counted the cells of every stage of the same layout, rebuilt to the
released final DEF (SHA-256 cabc99d6...), with ``tclsh
checks/threshold_share.tcl`` on the synthesized netlist and on each stage's
DEF. Synthesis gave 14.6%, and the repairs after placement, after the clock
tree and at global route raised the share. The last count is the released one.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Step
     - Logic cells
     - SLVT cells
     - SLVT share
   * - Synthesis
     - 47,524
     - 6,951
     - 14.6%
   * - Timing-driven global placement
     - 51,865
     - 7,440
     - 14.3%
   * - Repair after placement, legalization
     - 52,256
     - 9,464
     - 18.1%
   * - Clock tree and its repair
     - 55,788
     - 10,434
     - 18.7%
   * - Global route and its repair, detailed route
     - 57,652
     - 12,157
     - 21.1%
   * - ECO stage, final layout
     - 59,004
     - 12,187
     - 20.7%

The leakage below is that of the final netlist at TT (0.7 V, 25 C) as the
Liberty views state it. It was taken in run 015 by ``make leakage``, which runs
``checks/leakage_by_threshold.tcl`` in the timer on ``build/flow/6_final.v``
with the TT libraries. A kit cell's figure is its leakage averaged over its
input states, as its library gives it, so it does not depend on activity. The
RAM and sensor views are typical only, so their figures are estimates. Both RAM
views state 128.9 uW whatever their size, and the sensor's 0.2 mW is its whole
``VDD_SNS`` supply. Fill, decap and tap cells have no Liberty view in the kit
and are not counted. SLVT cells are a fifth of the logic cells and 87.6% of
their leakage, since each leaks on average about 84 times as much as an RVT
cell. The timer's own leakage without an activity file weighs the states of a
cell by probabilities that need not sum to one (about half for an inverter),
and it gives 136.1 uW for the logic cells, so the report shows it only beside
these figures.

.. list-table::
   :header-rows: 1
   :widths: 28 16 18 18 20

   * - Cells
     - Count
     - Share of logic cells
     - Leakage at TT (uW)
     - Per cell (nW)
   * - RVT
     - 36,652
     - 62.1%
     - 6.2
     - 0.17
   * - LVT
     - 10,165
     - 17.2%
     - 18.4
     - 1.81
   * - SLVT
     - 12,187
     - 20.7%
     - 173.2
     - 14.2
   * - All logic cells
     - 59,004
     - 100%
     - 197.7
     - 3.35
   * - ``fakeram7_2048x39`` (estimate)
     - 16
     -
     - 2,062.4
     - 128,900
   * - ``fakeram7_64x21`` (estimate)
     - 2
     -
     - 257.8
     - 128,900
   * - ``hornet_sensor`` (estimate)
     - 1
     -
     - 200.0
     - 200,000
   * - Total
     - 59,023
     -
     - 2,717.9
     -

Hold, power and the sensor at 1.4 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold is met at FF with 8 ps of uncertainty. SLVT cells shorten the early paths
as well, so hold is repaired at both corners after the tree and at global
route, with the RAMs' 50 ps of hold at their pins among the checks. Power grows
with the clock, and the banks' 4.7 mW and the tables' 0.35 mW at 1.4 GHz are the
macro powers of the IR analysis. Scaled from release 1.1 (VDD 1.90%, VSS 2.32%
at 139 mW), the drop at 1.4 GHz is about 2.2% and 2.7%, without the extra
leakage of SLVT cells, under the 3% limit with little margin. The grid is
therefore kept as it is, and a miss would be met by more M8 and M9 straps
between the bumps. The sensor, its keep-out and its ring-clock pins do not
depend on the core grade.

Wide derivative
---------------

The wide derivative is the release 1.2 netlist laid out again for a slot that
is wide and short, where four slices of a pipeline stand side by side beneath
the pipeline's lookup stage. The function, the netlist, both speed grades, the
corners and margins, the port budgets and the sensor's rule are those of the
tall layout. Lookups and updates enter on the north edge, the ring comes in on
the west edge and leaves on the east edge, and the sensor stays centered 40% of
the width from the west edge and 35% of the height from the south. The layout
is built with ``LAYOUT=wide`` and signed off by its own configurations at
1.4 GHz and 1.2 GHz.

Outline
~~~~~~~

The die area stays that of the tall layout (121,700 to 121,725 um2), at a
height over width of 0.556 to 0.625. The outline is 8,407 sites by 993 rows,
453.978 x 268.11 um (121,716.0 um2, height over width 0.591), and the core is
the whole die. The cells and macros of the tall layout then fill 52% of it.

The banks are 166.6 um tall and are never turned by 90 degrees, so only one row
of 16 fits under 268 um. That row stands on the south edge and leaves 101.5 um
above it for the band, whose top row stays empty like the tall layout's edge
rows. No south strip is needed: the sensor's keep-out spans 82.75 to 104.75 um
from the south edge at this outline, and 80 to 108 um over the whole range of
ratios, always inside the bank row.

Bank row
~~~~~~~~

The 16 banks form eight face-to-face pairs with a channel in each pair and
0.072 um between pairs standing back to back. All banks turn their read data
toward the band, so the west bank of a pair is placed R180 (pins east) and the
east bank MX (pins west), as in the tall layout's second-level row. From west
to east the pairs are (0, 1), (2, 3), (8, 9), (10, 11), (12, 13), (14, 15),
(4, 5) and (6, 7).

The second-level banks take the middle of the row. The lookup returns from a
second-level bank port through the band to the output register under the
lookup pins, and that group had the least slack of the lookup's own paths in
release 1.2 after the copies. The first-level banks take the two ends. Their
request comes from the input register in one cycle, and their word reaches the
second-level request registers in one cycle, and both paths had slack to
spare. With this order the first- to second-level path is at most about
300 um, against about 360 um in the tall layout.

The eight pairs take 325.8 um of the width. The sensor needs a gap of its own,
because its center at 40% of the width (181.59 um) falls where no channel can
be centered on it without squeezing the channels to its west below 8 um. The
gap of 25.0 um stands between the third pair (8, 9) and the fourth (10, 11),
with 0.5 um beside the 24 um keep-out on each side. No bank pin faces it, and
its rows above and below the keep-out take cells. The remaining 103.2 um are
shared by the channels: 15.634 um for the three pairs west of the gap, and
11.26 um for the five pairs east of it, which the gap's position fixes. Every
row of every channel and of the gap gets a tap cell at each end, as the tap
cells are placed at the ends of each row segment as well as every 25 um.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Pair
     - Banks
     - West bank from west (um)
     - Channel (um)
   * - 0
     - 0, 1
     - 0.000
     - 15.634
   * - 1
     - 2, 3
     - 56.376
     - 15.634
   * - 2
     - 8, 9
     - 112.752
     - 15.634
   * - Sensor gap
     - 
     - 169.046
     - 24.976
   * - 3
     - 10, 11
     - 194.022
     - 11.260
   * - 4
     - 12, 13
     - 246.024
     - 11.260
   * - 5
     - 14, 15
     - 298.026
     - 11.260
   * - 6
     - 4, 5
     - 350.028
     - 11.260
   * - 7
     - 6, 7
     - 402.030
     - 11.260

The positions are whole sites of 0.054 um. Pairs standing back to back are
0.082 um apart, and the east bank of the last pair ends 0.028 um from the east
edge.

Each bank has 92 signal pins on M4 along its long edge (39 read data, 39 write
data, 11 address, chip enable, write enable and clock), so a channel faces 184
pins. An 11.26 um channel holds 234 M5 tracks at the 0.048 um pitch, one for
each pin with 50 to spare, before M5 and M7 over the banks are counted. The
channels hold little logic. Each pair's bank ports and lanes sit at the pair's
read-data end, in the top of the channel and the band above it: during global
placement their registers are held in a region 55 um deep into the channel and
40 um up into the band, and the region is released before legalization, since
the logic between the registers has no name to hold and would be pushed out.

Band, tables and sensor
~~~~~~~~~~~~~~~~~~~~~~~

The band holds the lookup pipeline, the sequencer, the allocator and the ring
node, with the pairs' logic along its south edge. The sequencer sends work to
all 16 lanes and is left to the placer in the middle of the band, as in the
tall layout. The allocator's two tables are placed at the top of the band under
the update pins, 236.0 and 245.5 um from the west edge and 256.51 um from the
south edge, since the allocator serves the sequencer. The sensor's corner is placed at (174.58, 87.75) um, so
its center is 0.09 um from the rule's point. Its keep-out is a placement
blockage and routing blockages on M1 to M5, and the rows of the sensor gap
above and below it are free for the ring node's sensor control.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Pins in order
   * - North
     - From west to east, between 101 and 113 um: ``clk_ring``,
       ``rst_ring_n``. Between 113 and 223 um: ``lkp_req_valid``,
       ``lkp_req_key[21:0]`` (bit 0 first), ``lkp_rsp_valid``,
       ``lkp_rsp_hit``, ``lkp_rsp_next_hop[15:0]`` (bit 0 first),
       ``lkp_rsp_length[4:0]`` (bit 0 first). Between 223 and 231 um:
       ``clk_core``, ``rst_core_n``. Between 231 and 403 um:
       ``upd_cmd_valid``, ``upd_cmd_data[63:0]`` (bit 0 first),
       ``upd_cmd_ready``, ``upd_cpl_valid``, ``upd_cpl_data[15:0]`` (bit 0
       first).
   * - West
     - From south to north, between 176 and 259 um: ``ring_in_frame``,
       ``ring_in_data[15:0]`` (bit 0 first).
   * - East
     - From south to north, between 176 and 259 um: ``ring_out_frame``,
       ``ring_out_data[15:0]`` (bit 0 first), each at the height of the
       ``ring_in`` pin of the same bit.
   * - South
     - ``scan_in[i]`` and ``scan_out[i]`` side by side, for i from 0 to 14 at
       the mouth of the channel or gap nearest the middle of the i-th
       fifteenth of the width, two pairs to a channel where two strips share
       one. ``scan_in[15]``, ``scan_out[15]`` and ``scan_en`` at the mouth of
       the sensor gap.

Pins on the north and south edges are on M5, those on the west and east edges on
M4. The lookup pins lie west of the middle and the update pins east of it. The
update pins take 172 um at about 2 um a pin and sit over the sequencer, which
serves all 16 lanes from the middle of the band. The lookup pins take the rest
of the middle, west of the core clock. This leaves the lookup request with the
longest new wire, to the first-level pairs at the far ends (about 400 um), which
its full cycle can carry. ``clk_core`` enters in the middle of the north edge,
so that its tree reaches both ends of the row equally, and ``rst_core_n``
enters beside it.

The ring is chained through the slices that stand side by side, so the west and
east edges carry only the ring's data and frame, at the same heights bit for
bit, and a slice's ``ring_out`` meets its east neighbour's ``ring_in`` by a
straight wire whether the slices abut or not. The ring clock and reset come
from the chip and enter on the north edge west of the lookup pins, over the
ring node, which the placer puts in the band west of the middle, beside the
sensor gap. The chains are stitched in strips of the width from west to east,
each running up the strip and back, so each core chain's ports sit at the
nearest mouth of a channel or of the sensor gap, whose M5 tracks lead up to
the strip without crossing a bank. The ring chain and ``scan_en``, whose tree
reaches the whole block, sit at the sensor gap. The south edge carries no
functional pin.

Power grid
~~~~~~~~~~

The grid is that of the tall layout, laid out again from the sensor's center.
Rails on M1 and M2 follow the rows, straps on M5 and M6 cross the core and the
banks, and the M8 and M9 mesh carries both nets. The M9 straps of each net
stand every 8 um, those of VSS 4 um from those of VDD, so that each net's
40 um bump grid falls on its own straps. The bump map is that of the tall
layout. Each net has its bumps on a 40 um grid, and the VSS grid lies half a
pitch from the VDD grid in both directions. The VDD columns stand 10 um west of
the sensor's center and every 40 um from there (11.582 um from the west edge,
modulo 40), the VSS columns 20 um east of each, and the VDD rows at 20 um from
the south edge and every 40 um. The chip places the slices so that these sites
meet its bumps, which for four slices side by side is a slice pitch that is a
multiple of 40 um. ``VDD_SNS`` has its own bump on M9 over
the sensor's center, as in the tall layout, and its own straps down to the
sensor's pins. It displaces the VDD site at (171.582, 100), whose M9 strap is
cut around the sensor's straps. ``make power-sources LAYOUT=wide`` writes the bump points of
the derivative's configurations from its final DEF. The block draws the same
power as the tall one over the same area, and its bumps have the same pitch, so
the drop is expected near the tall layout's (2.21% and 2.70% at 1.4 GHz).

Clock trees
~~~~~~~~~~~

``clk_core`` has one tree over every core register and the 18 RAMs, with a
``BUFx24`` root at the port in the middle of the north edge. It reaches down
the channels to the banks' clock pins at the channels' south ends and along
the band to both ends. The registers' clock gates sit beside their registers,
which the placer puts at each pair's read-data end for the bank ports' copies,
and are not sinks of the tree. The memories' gates stand at the banks' far
ends (Power, Gate placement). ``clk_ring`` has its root at its port on the north
edge, about 105 um from the west edge, and serves the ring node in the band
and the sensor's clock pin.

The outline is the tall one turned by a quarter turn, and the ``clk_core``
root stands in the middle of a long edge in both layouts, so the reach from
the root to the farthest sink is the same, about 495 um. The clock tree check
therefore kept the tall layout's ``clk_core`` bounds for the derivative in
release 1.3, and release 1.4 restated both layouts' bounds (Power, Clock tree
bounds). The
``clk_ring`` tree reaches about 250 um from its root, to the sensor's clock
pin and the ring node's farthest registers, about 50 um less than the tall
one, so its lower insertion bounds are 15 ps lower. These bounds were set from
this plan before the derivative's first routed run, which had the ring root on
the west edge with a similar reach. They stand for the ring root on the north
edge that the review of the plan brought.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 28 28

   * - Clock
     - Corner
     - Skew (ps)
     - Routed insertion (ps)
     - Clock tree stage insertion (ps)
   * - ``clk_core``
     - SS
     - 80
     - 240 to 380
     - 320 to 565
   * - ``clk_core``
     - TT
     - 65
     - 180 to 290
     - 250 to 475
   * - ``clk_core``
     - FF
     - 60
     - 145 to 240
     - 210 to 425
   * - ``clk_ring``
     - SS
     - 45
     - 175 to 280
     - 250 to 385
   * - ``clk_ring``
     - TT
     - 35
     - 125 to 210
     - 195 to 310
   * - ``clk_ring``
     - FF
     - 30
     - 95 to 170
     - 165 to 265

The clock tree stage's skew bounds are 175, 165 and 165 ps for ``clk_core``
and 60, 50 and 45 ps for ``clk_ring`` at SS, TT and FF.

Path groups
~~~~~~~~~~~

The table gives each path group of the timing budget at 1.4 GHz its longest
wire in each floorplan, taken as the distance between the two ends' places in
the plan, and the levers of the derivative. The budgets are those of the tall
layout, since the period, the margins and the RAM views are the same.

.. list-table::
   :header-rows: 1
   :widths: 26 16 14 14 30

   * - Path group
     - Budget at 714.3 ps
     - Tall wire (um)
     - Wide wire (um)
     - Levers
   * - Sequencer, register to register
     - 689.3 ps
     - 100
     - 100
     - LVT and SLVT on the slot choice, sizing
   * - ``upd_cmd_*`` to the sequencer
     - 432.1 ps
     - 190
     - 200
     - pins over the sequencer, input buffers
   * - Registers to ``upd_cmd_ready``, ``upd_cpl_*``
     - 432.1 ps
     - 190
     - 200
     - output registers under the pins
   * - Bank read to the lookup copies
     - 449.5 ps
     - 40
     - 40
     - pair regions, SLVT in the correction
   * - Registers to ``lkp_rsp_*``
     - 333.5 ps
     - 140
     - 100
     - output buffers under the pins
   * - Lane to bank
     - 634.3 ps
     - 170
     - 170
     - repeaters down the channel, SLVT in the check-bit encoder
   * - Bank port to lane
     - 689.3 ps
     - 40
     - 40
     - pair regions
   * - Second-level return through the band
     - 689.3 ps
     - 180
     - 160
     - second-level pairs in the middle, repeaters in the band
   * - First-level word to the second-level request
     - 689.3 ps
     - 360
     - 300
     - repeaters, second-level pairs in the middle
   * - Lookup input register to the first-level request
     - 689.3 ps
     - 310
     - 400
     - repeaters along the band, sizing
   * - Sequencer to the lanes
     - 689.3 ps
     - 230
     - 270
     - repeaters along the band, LVT and SLVT

The longest new wires are the lookup request to the first-level pairs at the
two ends and the sequencer's work to the outer lanes, both along the band. At
about 0.25 ps/um for a repeated M5 to M7 wire at SS, their 90 and 40 um of
extra length cost about 23 and 10 ps, which these groups can give. The groups
that bound release 1.2 (the copies, the lanes' requests to the banks and the
sequencer's own paths) keep their wire lengths. SLVT cells are given to
synthesis and repair with the others, within the 28% share, and the tree keeps
its 30 ps skew bound. The placement is judged before routing at SS with scan,
clock gates, OCV and uncertainty in, and routing starts only with no overflow
and the placed worst slack within 5% of the period (35.7 ps).

Power
-----

VDD and VSS follow the cell rows on M1 and M2. Straps on M5 and M6 run across
the core and over the banks, whose supply pins are M4 stripes, and a mesh on M8
and M9 carries both nets over the block. Signals use M1 to M7 only. Power
enters from the chip's bump array above the block, modelled as VDD and VSS
bumps alternating on a 40 um grid on M9. These bumps, not the straps, are the
sources of the IR analysis.

``VDD_SNS`` has a bump of its own on M9 above the sensor and separate straps
down to the sensor's M7 pins. The sensor's ``VSS`` joins the core ground. The
static drop is at most 3% on each rail, taking 4 mW for each
``fakeram7_2048x39`` and 0.3 mW for each ``fakeram7_64x21`` at 1.2 GHz (4.7 mW
and 0.35 mW at 1.4 GHz), and at most 1% on
``VDD_SNS`` at the sensor pins. The RAM models have a typical view only, so
every power and IR figure that rests on them is an estimate.

Memory activity
~~~~~~~~~~~~~~~

The RAM models charge 1.345 pJ at each rising and each falling edge of their
clock pin, with no condition on ``ce_in`` (Liberty of ``fakeram7_2048x39`` and
``fakeram7_64x21``, internal power of ``clk``). With free-running clocks the 18
memories take 3.77 mW each at 1.4 GHz, 67.8 mW in all, in every cycle. A lookup
reads one first-level bank and at most one second-level bank, a lane reads and
writes only the banks of its ranges, and the tables are used by the allocator
alone, so most memories are idle in most cycles.

``make memory-access`` runs the workload of the top-level testbench on the RTL
in the simulator, at the period of each grade, and counts for each memory the
core cycles in which its ``ce`` is high at the clock edge, by phase of the run
(``checks/memory_access.py``, with ``checks/memory_access_tb.sv`` bound into
the testbench). The phases are read from the ports: the clear after reset ends
when ``upd_cmd_ready`` rises, the first-level updates end with the first
command longer than /16, the stream of second-level updates ends with the last
completion, and the sweep is the run of back-to-back lookups that follows the
register accesses. The table gives the 1.4 GHz run (21,958 cycles, run 018).
First-level and second-level banks are each given as the mean over their
eight banks.

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 14 12 14 12

   * - Phase
     - Cycles
     - First-level bank
     - Second-level bank
     - Free list
     - Owner table
     - Share
   * - Reset and clear
     - 2,067
     - 2,048
     - 2,048
     - 73
     - 73
     - 9.4%
   * - First-level updates
     - 509
     - 420
     - 0
     - 0
     - 0
     - 2.3%
   * - Second-level stream
     - 6,295
     - 700
     - 5,154
     - 116
     - 116
     - 28.7%
   * - Registers and tail
     - 799
     - 16
     - 16
     - 0
     - 0
     - 3.6%
   * - Lookup sweep
     - 12,288
     - 11
     - 1,407
     - 0
     - 0
     - 56.0%
   * - Whole run
     - 21,958
     - 3,196
     - 8,625
     - 189
     - 189
     -

The share is that of the run's cycles. The table leaves out the four cycles
before the reset reaches the logic, in which ``ce`` is unknown, and the
prediction counts them as clocked. Each memory is then clocked in 14.4% to
14.8% of the cycles for a first-level bank, 39.0% to 39.5% for a second-level
bank and 0.9% for a table. The workload's lookup sweep steps through
consecutive keys, which the last-read copies mostly answer, so each
first-level bank is read only 11 times in its 12,288 lookups, where uniformly
spread keys would read it about 1,536 times. Such keys would add about 2 mW. If
every cycle of the run were like the second-level stream, the memories' clock
pins would take 28.2 mW at 1.4 GHz and the block about 125 mW, still under the
ceiling. The cycle counts differ slightly
between grades, because the ring phases run on the 200 MHz clock (21,846
cycles at 1.2 GHz), and between simulators, whose random sequences differ
(the sign-off's run gave 21,776 cycles at 1.4 GHz). A run of the same harness
in Verilator reproduced the sign-off's 21,776 cycles and predicted 16.34 mW
where the simulator's run gives 16.30 mW.

Memory clock gates
~~~~~~~~~~~~~~~~~~

Each memory's clock passes through a clock gate of its own
(``lpm_clock_gate`` in the memory's wrapper), enabled by exactly that
memory's access in the cycle, the ``ce`` that also drives ``ce_in``. The test
enable is ``scan_en``, so in shift every memory sees every edge of
``clk_core``, as it did before the gates. A memory therefore sees the same
edges in every cycle in which it is used, and none in the others. The gates are
not held open in reset, unlike the registers' gates, because the memories hold
no reset state and the clear after reset writes them through ``ce``.

The RAMs are not scanned, so the memory gates' enables, their latches and the
logic that forms ``ce`` are observed only through a RAM. Scan load clocks every
RAM on each shift edge with whatever the shifted controls give, so a test
pattern cannot rely on contents written before the load. A test of these
paths needs a memory-sequential pattern of at least three capture pulses
(write, read, and capture into the bank port), with ``ce`` high from the
functional state in the first two. The 18 gates are otherwise covered by the
functional benches only.

The RAM models give read data only in the cycle after a read, and an unknown
word in every other cycle in which their clock rises. With gated clocks a
memory sees no edge in an idle cycle, so its model keeps the last word, and a
user that sampled read data a cycle late would no longer read an unknown word.
The memory clock bench therefore runs with models that also make the word
unknown at each edge of ``clk_core`` without a read (``make memory-clock``).

From the counts above, the predicted clock-pin power of the 18 memories falls
from 67.8 mW to 16.3 mW at 1.4 GHz and from 58.1 mW to 14.0 mW at 1.2 GHz. The
18 gates add 0.12 mW at their clock pins at 1.4 GHz (``ICGx8DC`` at TT, as
the layout sizes them, at the highest energy of its table). Release 1.3 measured 164.3 mW at 1.4 GHz in the wide layout and 163.1 mW
in the tall one, and 140.7 mW and 139.6 mW at 1.2 GHz (run 017). With the
saving of 51.4 mW and 43.9 mW, the block is predicted at about 113 mW at
1.4 GHz and 96 mW at 1.2 GHz, under the ceilings of 135 mW and 117 mW that the
sign-off configurations carry as goals. The fixed power per memory that the
limits add (75.9 mW at 1.4 GHz and 64.6 mW at 1.2 GHz) is not changed by the
gates.

Gate placement
~~~~~~~~~~~~~~

The clock pin of each RAM is at the far end of its long pin edge from the read
data, 164.7 um from the read-data end of a bank, with ``ce_in`` 1.8 um from
it. In both layouts the placed stage puts each memory's gate beside the
memory's clock pin, in the channel at the far end of each bank, and beside
each table's clock pin in the north strip of the tall layout and at the top of
the band in the wide one, and legalizes it there. The gate then drives one short wire into the pin, and
the enable runs down the channel on the route that ``ce_in`` took before. A
gate left where the placer put it, near its enable's source, drove the pin over
the channel's length in 196 ps at SS (run 018).

The pin takes 25 fF, which the kit's one-drive gate charges in 182 ps at SS.
The layout sizes the memory gates to ``ICGx8DC_ASAP7_75t_L``, which charges it
in 35 ps, about the delay of a clock buffer, so that the tree can take the
gate as one of its own levels. The tree builder puts a buffer between each
memory gate and its single pin. Its estimate of that branch left the memory's
clock up to 60 ps after the registers' at SS, so the clock tree stage removes
those 18 buffers.

Enable and bank paths
~~~~~~~~~~~~~~~~~~~~~

The enable (``lookup_read | lane_req_valid`` in the bank port) comes from the
registers of the bank port, the copies and the lane at the read-data end of
the channel, and runs about 166 um to the gate. It must arrive a setup time of
the gate (95 ps at SS for ``ICGx8DC``) before the gate's clock, which arrives
about one gate delay ahead of the registers' clocks. Of the 714.3 ps period,
this leaves about 560 ps for the register, the logic and the wire. At the clock
tree stage
the worst enable has 58.4 ps of slack in the tall layout and 46.7 ps in the
wide one, both from a copy's address compare (run 018). Hold at the enables is
met by 122 ps or more at FF.

The memory's clock pin stays balanced with the registers, because the tree
times the pin through the gate. Read data therefore leaves at the same time as
before, and the read-to-copy path (+17.7 ps in the wide layout in run 017)
keeps its margin. At the clock tree stage of run 018 the worst setup slack is
+4.8 ps in the tall layout and +18.5 ps in the wide one, against +4.2 ps and
-0.4 ps at the same stage of release 1.3. The paths into the banks keep their
setup and hold at the pins, which see the same clock.

In the wide layout the pair regions of global placement now hold the logic
between each bank's read pins and the first registers as well as the pair's
registers (5,711 cells). That logic has no name of its own, and left out it was
drawn into the band, so that bank 12's read path to its copies ran 100 um up
the channel and back. Placed WNS went from -30.1 ps without the read logic in
the regions to +28.5 ps with it (run 018).

Clock tree bounds
~~~~~~~~~~~~~~~~~

The clock tree check's bounds of release 1.4 were set before its first routed
run, from the clock tree stage of each layout in run 018 against the same
stage of release 1.3. The stage's own figures, with a margin of 10%, bound the
stage. For the routed layout, each figure of release 1.3 was scaled by the
ratio of the stage's figures of the two releases and given a margin of 10%,
and no bound was made tighter than release 1.3's. At SS the stage gave
``clk_core`` 417.4 to 577.9 ps with 160.5 ps of skew in the tall layout (355.6
to 513.2 ps and 157.6 ps in release 1.3), and 423.9 to 567.0 ps with 143.2 ps in
the wide layout (367.4 to 542.1 ps and 174.7 ps). The whole tree comes later at
this stage, and the memory pins are the latest sinks of the tall layout. The
routed bounds are given below, and ``checks/clock_bounds.txt`` and
``checks/clock_bounds_wide.txt`` hold them with the stage's. The bounds of the
stage are its own figures in run 018 with a margin of 10%. These are
predictions and not measured figures, and the routed run shows how close they
came.

.. list-table:: ``clk_core`` at the clock tree stage, insertion and skew (ps)
   :header-rows: 1
   :widths: 10 10 20 20 20 20

   * - Layout
     - Corner
     - Release 1.3
     - Run 018
     - Release 1.3 routed
     - Prediction routed
   * - Tall
     - SS
     - 355.6 to 513.2, 157.6
     - 417.4 to 577.9, 160.5
     - 270.6 to 342.1, 71.5
     - 317.6 to 385.2, 72.8
   * - Tall
     - TT
     - 281.9 to 431.4, 149.4
     - 332.4 to 477.6, 145.2
     - 203.4 to 260.0, 56.6
     - 239.8 to 287.8, 55.0
   * - Tall
     - FF
     - 238.3 to 384.6, 146.3
     - 282.5 to 418.6, 136.2
     - 163.3 to 214.8, 51.4
     - 193.6 to 233.8, 47.9
   * - Wide
     - SS
     - 367.4 to 542.1, 174.7
     - 423.9 to 567.0, 143.2
     - 282.3 to 359.8, 77.5
     - 325.7 to 376.3, 63.5
   * - Wide
     - TT
     - 292.2 to 457.7, 165.5
     - 343.2 to 472.1, 128.9
     - 215.1 to 276.2, 61.1
     - 252.6 to 284.9, 47.6
   * - Wide
     - FF
     - 249.8 to 409.6, 159.8
     - 298.2 to 422.9, 124.7
     - 174.9 to 228.8, 53.9
     - 208.8 to 236.2, 42.1

.. list-table:: ``clk_ring`` at the clock tree stage, insertion and skew (ps)
   :header-rows: 1
   :widths: 10 10 20 20 20 20

   * - Layout
     - Corner
     - Release 1.3
     - Run 018
     - Release 1.3 routed
     - Prediction routed
   * - Tall
     - SS
     - 298.5 to 349.4, 50.8
     - 291.1 to 342.3, 51.2
     - 213.3 to 253.1, 39.8
     - 208.0 to 248.0, 40.1
   * - Tall
     - TT
     - 235.8 to 279.2, 43.5
     - 231.0 to 273.5, 42.6
     - 157.7 to 188.4, 30.7
     - 154.5 to 184.6, 30.1
   * - Tall
     - FF
     - 200.5 to 239.8, 39.3
     - 197.0 to 234.9, 37.8
     - 126.7 to 152.1, 25.4
     - 124.5 to 149.0, 24.4
   * - Wide
     - SS
     - 275.2 to 328.0, 52.8
     - 212.3 to 258.1, 45.7
     - 200.7 to 240.5, 39.8
     - 154.8 to 189.2, 34.4
   * - Wide
     - TT
     - 218.8 to 260.8, 42.0
     - 170.8 to 209.5, 38.7
     - 151.0 to 182.8, 31.8
     - 117.9 to 146.8, 29.3
   * - Wide
     - FF
     - 186.6 to 222.1, 35.5
     - 147.3 to 181.9, 34.7
     - 122.3 to 149.0, 26.7
     - 96.5 to 122.0, 26.1

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 16 18 18

   * - Layout
     - Clock
     - Corner
     - Skew at most (ps)
     - Insertion at least (ps)
     - Insertion at most (ps)
   * - Tall
     - ``clk_core``
     - SS
     - 85
     - 240
     - 425
   * - Tall
     - ``clk_core``
     - TT
     - 65
     - 180
     - 320
   * - Tall
     - ``clk_core``
     - FF
     - 60
     - 145
     - 260
   * - Tall
     - ``clk_ring``
     - SS
     - 45
     - 185
     - 280
   * - Tall
     - ``clk_ring``
     - TT
     - 35
     - 135
     - 210
   * - Tall
     - ``clk_ring``
     - FF
     - 30
     - 110
     - 170
   * - Wide
     - ``clk_core``
     - SS
     - 80
     - 240
     - 415
   * - Wide
     - ``clk_core``
     - TT
     - 65
     - 180
     - 315
   * - Wide
     - ``clk_core``
     - FF
     - 60
     - 145
     - 260
   * - Wide
     - ``clk_ring``
     - SS
     - 45
     - 135
     - 280
   * - Wide
     - ``clk_ring``
     - TT
     - 35
     - 105
     - 210
   * - Wide
     - ``clk_ring``
     - FF
     - 30
     - 85
     - 170

The wide layout's ``clk_ring`` tree came 63 ps earlier at the stage than in
release 1.3, with 32 buffers against 60, so its lower bounds fall furthest.

Threshold recovery
~~~~~~~~~~~~~~~~~~

Synthesis and repair choose thresholds by timing alone (Speed grades,
Threshold choice), and release 1.3's wide layout ended with 27.3% SLVT. A
stage on the routed database (``5_2_threshold``, after detailed routing and
before the ECO stage) gives the leakage back where slack allows. It swaps an
SLVT cell to LVT, then an LVT cell to RVT, of the same footprint and pins, so
no wire changes and the routed stage's extraction still holds.

A cell is swapped only where every path through it keeps a setup slack of at
least 50 ps in every scene. The ECO stage repairs setup to 40 ps, and the
other 10 ps cover what its rerouting and fresh extraction take from a path, so
the recovery leaves it no work. The swaps go in rounds, first of the cells with
the most slack, and each round is timed again. A swapped cell that fell under
the margin, or one near a path whose slack fell, is put back. Registers, clock
gates, clock tree cells, the hold buffers and the scan enable's tree keep their
masters. The last is held by case analysis in both modes, so the timer gives
its nets no slew. A slower data cell delays arrivals, but its smaller input
capacitance speeds its driver's other loads and its slower edge can lengthen a
register's hold time, so hold is timed in every scene after every round, and
an endpoint under the ECO's hold margin of 8 ps may lose no slack. A cell that
brings a new slew, capacitance or fanout fault is put back as well. The stage
fails, before it saves, when the worst setup or hold slack of any scene is
lower after it than before, or when the count of pins over the slew,
capacitance or fanout limits has risen.

The aim is at most 22% SLVT in each layout, and ``make check-threshold`` holds
each final layout to it as well as to the specification's 28%. The ECO stage
may still choose SLVT for the cells that it repairs, so the run records give
the share after the recovery and after the ECO stage. ``make leakage`` gives
the logic cells' leakage by threshold at TT and at SS (``LEAKAGE_CORNERS="TT
SS"``) for any netlist.

Clock balance
~~~~~~~~~~~~~

The tree builder balances ``clk_core`` on placement estimates. Routed and
extracted, the wide layout's tree of run 019 read 88.3 ps of skew at SS
against the bound of 80 ps above: the owner table's clock pin (293.4 ps, derated
early) and bank 9's snapshot registers came first, and the copies of pair
12-13, behind their delay buffers, came last (381.7 ps, derated late). The
flops of that pair's channel sat about 15 ps later than those of the other
channels. The bounds stand as they were set before the first routed run.

A stage on the routed database (``5_2_clock``, after the threshold recovery
and before the ECO stage) moves the extremes toward the middle. It changes
only the threshold of clock tree cells (buffers and clock gates), to a twin
of the same footprint and pins, so no wire changes and the routed stage's
extraction still holds. It reads the tree from ``clk_core``'s port and times
the derated arrival at every register and memory clock pin at SS. For the
sinks within 2 ps of the latest arrival it takes, on each sink's path to the
root, the tree cell nearest the root whose sinks all have room to come a third
of its delay earlier without becoming the earliest, and gives it the next
faster threshold (RVT to LVT, LVT to SLVT); for the earliest sinks it does the
same toward a slower threshold. The cells are tried together, then one at a
time. The skew is judged at all three corners, as the clock tree check judges
it, and a change is kept only if it lowers the worst distance to the bounds
by at least 0.2 ps. The constraints set the port budgets from the tree's mean
arrival when they are read, so they are read again after each change before
the slacks are judged. A change is undone when a scene's worst setup slack
falls under 50 ps or its worst hold slack under 8 ps, or when a pin goes over
a slew, capacitance or fanout limit. Where a scene's worst slack lies under its
floor when the stage starts, it may fall by no more than 1 ps. The ECO stage
repairs setup to 40 ps and hold to 8 ps on its own rerouted wires, so the setup
floor keeps 10 ps for the reroute, and a hold of 8 ps leaves the ECO no hold
work. Release 1.4 held hold to 15 ps and let no slack under its floor fall at
all. In run 021 that left the wide layout 1.6 ps over its bound at SS, because
the one early move, a slower twin for the owner table's memory gate, took
0.9 ps of setup at SS and 1.2 ps of hold at FF, both already under their
floors. The stage stops when
every corner's skew lies 7 ps under its bound (5 ps of margin and the 2 ps by
which the ECO and the final extraction moved the skew in run 019), or when no
cell is left to try. It fails before it saves when a scene's worst slack ends
under its floor or when electrical faults were added.

A faster threshold in a clock cell shifts its delay by a different share at
each corner, which is why all three corners are judged. In release 1.4 (run
020) only the late side moved, and the wide layout's earliest sink, the owner
table's clock pin, could not come later under the older floors. The figures of
each layout are in the run records.

Spare cells
-----------

Both layouts hold spare cells from release 1.5 on, so that a later function
fix can be made in the metal layers alone. Release 1.1's fix of ``DBE_INDEX``
needed an ``INVx2`` and a ``NAND2x1`` and put them into a decap's sites, which
changed the cells and their places. On a base that is committed, a fix can
only rewire cells that are already there. It cannot add, move, resize or
change the threshold of a cell. The spares are an ECO reserve and not logic of
the function. The netlist from synthesis does not contain them, and its cell
count is unchanged.

Mix
~~~

The fixes that are most likely touch the core registers behind the ring node,
the sequencer's classification and completions, the allocator, the counters
and the writer lanes. These are enables, compares, counter bits and a missing
term in a next-state equation, as in release 1.1. Each such fix needs an
inverter or a buffer, a two-input gate, an and-or term for an enable or a hold,
an exclusive-or for a compare or a count, and now and then a register. The
kit has no multiplexer, so an ``AO22`` with an inverter on one select serves
as one. Every cluster holds the same cells.

.. list-table:: Contents of one cluster
   :header-rows: 1
   :widths: 14 34 8 44

   * - Kind
     - Master
     - Count
     - Use
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``
     - 1
     - a register bit on ``clk_core``
   * - ``inv``
     - ``INVx2_ASAP7_75t_L``
     - 2
     - inversion, the select of a multiplexer
   * - ``buf2``, ``buf4``
     - ``BUFx2_ASAP7_75t_L``, ``BUFx4_ASAP7_75t_L``
     - 1 each
     - a delay or a longer wire
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_L``
     - 2
     - qualifying terms
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_L``
     - 1
     - qualifying terms
   * - ``ao21``
     - ``AO21x1_ASAP7_75t_L``
     - 1
     - an enable or a hold term
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_L``
     - 1
     - a multiplexer with an ``inv``
   * - ``oa21``
     - ``OA21x2_ASAP7_75t_L``
     - 1
     - a qualified clear
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_L``
     - 2
     - a compare or a counter bit, or with a ``nor2`` a two-bit compare
   * - ``tiehi``
     - ``TIEHIx1_ASAP7_75t_R``
     - 1
     - a constant one for a fix
   * - ``tielo``
     - ``TIELOx1_ASAP7_75t_R``
     - 2
     - holds the spares' inputs low
   * - ``ring_flop``
     - ``SDFHx1_ASAP7_75t_R``
     - 1
     - a register bit on ``clk_ring``, in the two clusters nearest the ring
       node only

The registers are the design's own most common flop (``SDFHx1`` RVT, 8,883 of
the 11,250 flops of the placed tall layout of release 1.4). The gates are LVT.
A fix cannot change a spare's threshold, and the paths that a fix joins run at
1.4 GHz, where the design's own gates are LVT or SLVT on a third of the cells.
LVT is about twice as fast as RVT at SS for a small leakage. SLVT is not used,
since a spare leaks for the life of the part whether or not a fix uses it. The
gates have the smallest drive that the flow allows (``x1``, and ``x2`` for the
inverter, as in release 1.1's fix, and for the ``OA21``, which the kit has in
no smaller size), because a
fix's wires are short (Placement) and a small gate loads the net that it is
inserted into least. ``BUFx4`` is there for the longest wires. Each ``tielo``
holds at most 14 inputs, so a cluster needs two, and three where it holds a
``ring_flop``.

Count
~~~~~

A cluster holds 13 spares beside its three tie cells, and 14 spares and four
tie cells in the two clusters beside the ring node. The number of clusters is set by the radius
(Placement) and is at least as many as 1.2% of the logic cells at insertion
need, which leaves 1% of the final logic cells after the clock tree and the
repairs have added up to a sixth more. The spares other than the tie cells
are counted against the 1%. The figures of each layout are given in the run
records and in the README beside the design's cell count.

Placement
~~~~~~~~~

The radius R is the longest Manhattan distance from any logic cell to the
flop of the nearest cluster. A fix inserts a spare gate into a net, so its
driver takes a wire of up to R to the spare and the spare a wire of up to R
back to the load.

The radius is set by the slack of the paths that a fix joins. The setup slack
of every ``clk_core`` endpoint of release 1.4's final layouts was timed at SS
in ``func`` at 1.4 GHz with 5% OCV, on wires extracted from the final DEF, and
sorted by the region in which the endpoint's cell lies. The added delay of a
detour of 2R through each spare kind was timed at SS with the 5% late derate,
with an ``INVx1`` RVT driver and a load of one input (the median driver and load
of the design's nets), on wires of the extracted resistance and capacitance per
micron of the layouts' nets (21.7 ohm and 0.140 fF). The detour through an
``INVx2`` spare adds 32.8, 53.9, 75.8, 96.5 and 117.7 ps at 2R of 20, 40, 60, 80
and 100 um, through a ``BUFx2`` 40.4, 61.4, 81.7, 101.2 and 120.3 ps, and
through an ``XOR2x1``, the slowest kind, 59.0, 82.9, 106.4, 128.8 and 151.3 ps.
The radius of a region is the largest, in steps of 5 um, at which the
inverter's detour fits the median slack of the region's endpoints.

.. list-table:: Median setup slack and radius by region
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Region
     - Tall median (ps)
     - Wide median (ps)
     - Tall radius (um)
     - Wide radius (um)
   * - Band
     - 154.1
     - 147.9
     - 50 or more
     - 50 or more
   * - Channel ends, 40 um next to the band
     - 91.2
     - 78.1
     - 35
     - 30
   * - Channels' far ends
     - 277.6
     - 129.8
     - 50 or more
     - 50 or more
   * - Strips at the edges
     - 113.9 (north), 96.5 (south)
     - 127.4 (north), 94.6 (west, east)
     - 40
     - 35

The channel ends bind, and R is 30 um in both layouts. A fix at the full
radius through a ``BUFx2`` then adds 81.7 ps, 3.6 ps more than the median of
the wide layout's channel ends. Most cells lie well within R of a cluster, and
a fix on a path with less slack takes the nearest cluster or a spare flop,
which splits the path (its data side adds 29.1 ps at 2R = 60 um). In the tall
layout, the 55 endpoints beside the keep-out, at the band end of the sensor's
channel, have a median of 61.8 ps, and a fix there must use a spare within
20 um. A radius that fits the tenth percentile of every region would be 10 um
or less and would need many times as many clusters, each with a clocked flop.

A stage after global placement (``3_1_spare``) places the clusters. It divides
the core into squares of 2 um and covers every square where a cell can stand,
outside the macros' halos and the sensor's keep-out, by a greedy choice of
sites. Each site covers the squares within R less 6 um, and among sites that
cover equally many squares the one over more logic cells is taken. The 6 um
allow for the size of a square and for the flop's place in its legalized
cluster. Repair and the clock tree add buffers after the stage wherever wires
run, at the banks' pins and in the strips as well as among the logic, so the
cover takes every free square and not only those of the placed logic. More
sites are added, each farthest from the others, when the count asks for them.
The cells of a cluster are put in three rows of about 2.2 um at their site and
legalized with the rest of the design. They are then fixed in place and marked
``dont_touch``, so that no later stage moves, resizes, removes or
re-thresholds them.

Connections
~~~~~~~~~~~

Every spare is named ``spare_c<cluster>_<kind><index>`` (for example
``spare_c07_nand21``), and ``spare_*`` finds all of them. Each input of a spare
is held low by a ``tielo`` of its cluster on a net named
``spare_c<cluster>_tie<index>``. No output of a spare is connected.

The flops are scan flops with their data, scan input and scan enable tied low.
They are in no scan chain. Their clock pins are joined to ``clk_core`` (and to
``clk_ring`` for ``ring_flop``) before the clock tree is built, so the tree
builder takes them as sinks and balances them with the registers around them.
A fix then uses a spare flop with the clock it already has and changes nothing
in the tree. The price is the clock power of about 150 flops, 1.3% of the registers. A gated leaf was not chosen, because a gate whose enable is tied
low stops the clock, and the timer would then see the spare flops as
unclocked registers.

Metal-only fixes
~~~~~~~~~~~~~~~~

The router routes signals on M2 to M7, so a fix may change the signal wires
and vias from V1 and M2 to M7. M1 holds the cells' pins and rails, and M8, M9
and the power grid stay as they are. A fix cuts a spare's input from its tie
net at the spare's pin and wires the pin to its new source, and wires the
spare's output to its loads. The tie nets stay within their cluster, so
cutting one touches no other cluster. A spare flop that takes function is
threaded into a chain of its own clock (``ring_flop`` into the ``clk_ring``
chain, a ``flop`` into the nearest ``clk_core`` chain) by cutting the chain
between two neighbours, and its scan enable is joined to the nearest net of
the ``scan_en`` tree. The chain then inverts once more, which the scan shift
check traces. Until then the spare flops are the only flops outside the
chains, and the scan checks name them apart.

A fix is an ECO on the final database of this release. It rewires the spares
and the nets that they join, routes those nets again incrementally, extracts
and times the layout, and repairs nothing, because a repair adds or resizes
cells. A fix that misses setup or hold after that takes a nearer or faster
spare (a ``BUFx4`` for a long wire), or it is not a metal-only fix. The
sign-off's ``[frozen]`` item ``base_layers`` judges it against this release's
final layout.

Effect on the layout
~~~~~~~~~~~~~~~~~~~~

A cluster takes about 1.7 um2, so about 150 clusters add about 0.2 point to
the utilization. Their leakage, the clock power of the spare flops and their share
of the grid's current are small beside the design's own. The run records give
the measured figures for each layout. The clock tree check's bounds of release
1.4 stand for release 1.5. The routed trees of release 1.4 read 79.4, 61.6 and
53.7 ps of ``clk_core`` skew at SS, TT and FF in the tall layout (bounds 85, 65
and 60 ps) and 76.3, 58.6 and 49.9 ps in the wide layout (bounds 80, 65 and
60 ps) in run 020. The spare flops add about 1.3% to the sinks. Most lie among the
registers, and those in the strips and at the channels' far ends lie near the
port registers and the memory clock gates, which the tree already reaches, so
its earliest and latest branches are not expected to change. This did not hold
in run 022: in both layouts a spare flop in an empty part of the core is the
earliest sink, and the wide tree read 79.4 ps at SS against its bound of 80 ps
(the tall one 78.3 ps against 85 ps). The clock balance
stage (Power, Clock balance) is still needed. The tree builder and the routing
are those of release 1.4, whose wide tree read 87.4 ps at SS before the stage.
The stage changes only clock tree cells, and a spare flop is a sink and not a
tree cell, so the stage leaves the spares alone.

Verification
------------

The self-checking testbench drives the ports as the HORNET-LPM interface
specifies and compares every response and completion with a reference model of
the table. It prints ``FIGURE update_interval_cycles``, ``FIGURE writer_lanes``
and ``FIGURE lookup_latency_cycles``. It has these runs:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Contents
   * - ``workload``
     - One lookup per cycle on uniformly spread keys while /17 to /24 updates
       stream. Measures the update interval and the latency, and gives the
       activity for power.
   * - ``single_flow``
     - Every lookup on one /24 while /17 updates stream, measuring the
       interval.
   * - ``first_level``
     - Inserts and deletes of length 0 to 16, including ranges over pointers in
       every first-level bank, and the time of a range with 32 entries in each
       bank against a range with one, inserted and deleted.
   * - ``blocks``
     - Fill and flip, back-to-back inserts under one /16, a delete-last
       followed at once by an insert under the same /16 and by a change of the
       covering route, quarantine, a full table and blocks due back.
   * - ``errors``
     - Every refused command and its status, with the free-block count.
   * - ``ecc``
     - Injected single and double errors on lookups and commands,
       UNCORRECTABLE, PARTIAL, ``DBE_INDEX`` and repair. In every bank a
       double-error injection is followed by a command that writes more
       entries of that bank in the next cycles (a /11 range in each
       first-level bank, a new block in each second-level bank). Only the
       first entry written reads back as uncorrectable, and ``DBE_COUNT``
       rises by one. From release 1.1 it also holds the directed cases of
       ``DBE_INDEX``: a burst keeps the first entry, the next entry after a
       clearing write or a core reset is taken, the choice among entries of
       one cycle in both levels, and sweeps of entries around a clearing write
       and of reads across an entry's arrival.
   * - ``epoch``
     - More than 1,024 commands, with repeated next-hop changes of one prefix.
   * - ``core_reset``
     - A core reset alone in mid-traffic with a ring access in progress,
       accesses from the first cycle after release, and the clear's duration.
   * - ``ring_reset``
     - A ring reset alone in mid-traffic with a core access in progress, and a
       frame from the first cycle after release.
   * - ``ring``
     - Forwarding, hop counts, every register, NO_REGISTER and a sensor
       conversion.
   * - ``copies``
     - Lane writes to addresses that lookups have just read or hold in a copy,
       and commands whose second-level lane is kept from its bank by lookups,
       with their entries looked up after their completions.
   * - ``counters``
     - ``SBE_COUNT`` driven to saturation by corrected reads at two a cycle
       and ``DBE_COUNT`` by uncorrectable reads at one a cycle, each held there,
       cleared by a write and counted again from zero. ``LANE_WAIT`` saturated
       by a command waiting on a bank that lookups hold, and ``CMD_COUNT``
       wrapped.

``make model`` runs two Murphi models of the update protocol outside CI. The
message model treats the sequencer, the lanes, the allocator and the lookups
as agents exchanging messages, and a message that a state does not expect is
an error. The pipeline model follows the lanes, the bank ports with their
copies and the lookups cycle by cycle, with the stalls and bypasses stated
here. Both check ownership, data, order and deadlock. Each counterexample
becomes a bench case.
