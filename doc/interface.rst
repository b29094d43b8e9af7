HORNET-LPM interface
====================

``hornet_lpm`` has four interfaces. The lookup port on the west edge takes one
22-bit key in every core cycle and returns its result 9 cycles later. The update
port on the north edge takes 64-bit commands from the table manager and returns
a 16-bit completion for each. The register ring passes through the block from
the north edge to the south edge on its own clock and reaches the registers and
the sensor. The scan ports are on the south edge. The design behind these ports
is given in the HORNET-LPM specification.

Ports
-----

Every input is sampled at the rising edge of its clock and every output changes
after the rising edge. An output that carries data is zero whenever its valid is
low: ``lkp_rsp_hit``, ``lkp_rsp_next_hop`` and ``lkp_rsp_length`` with
``lkp_rsp_valid``, ``upd_cpl_data`` with ``upd_cpl_valid``, and
``ring_out_data`` with ``ring_out_frame``.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 13 8 43

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - west
     - Core clock, 1.2 GHz
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - west
     - Core reset, active low
   * - ``lkp_req_valid``
     - in
     - 1
     - ``clk_core``
     - west
     - A lookup request in this cycle
   * - ``lkp_req_key``
     - in
     - 22
     - ``clk_core``
     - west
     - Address bits 29 to 8, ignored while ``lkp_req_valid`` is low
   * - ``lkp_rsp_valid``
     - out
     - 1
     - ``clk_core``
     - west
     - A lookup result in this cycle
   * - ``lkp_rsp_hit``
     - out
     - 1
     - ``clk_core``
     - west
     - A route was found
   * - ``lkp_rsp_next_hop``
     - out
     - 16
     - ``clk_core``
     - west
     - Next-hop index of the route
   * - ``lkp_rsp_length``
     - out
     - 5
     - ``clk_core``
     - west
     - Prefix length of the route, 0 to 24
   * - ``upd_cmd_valid``
     - in
     - 1
     - ``clk_core``
     - north
     - A command is offered
   * - ``upd_cmd_data``
     - in
     - 64
     - ``clk_core``
     - north
     - The command word
   * - ``upd_cmd_ready``
     - out
     - 1
     - ``clk_core``
     - north
     - A command can be taken
   * - ``upd_cpl_valid``
     - out
     - 1
     - ``clk_core``
     - north
     - A completion in this cycle
   * - ``upd_cpl_data``
     - out
     - 16
     - ``clk_core``
     - north
     - The completion word
   * - ``clk_ring``
     - in
     - 1
     -
     - north
     - Ring clock, 200 MHz, asynchronous to ``clk_core``
   * - ``rst_ring_n``
     - in
     - 1
     - asynchronous
     - north
     - Ring reset, active low
   * - ``ring_in_data``
     - in
     - 16
     - ``clk_ring``
     - north
     - Ring word from the upstream node
   * - ``ring_in_frame``
     - in
     - 1
     - ``clk_ring``
     - north
     - The input word belongs to a frame
   * - ``ring_out_data``
     - out
     - 16
     - ``clk_ring``
     - south
     - Ring word to the downstream node
   * - ``ring_out_frame``
     - out
     - 1
     - ``clk_ring``
     - south
     - The output word belongs to a frame
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - Scan shift enable, low in the ``func`` mode
   * - ``scan_in``
     - in
     - 16
     - both
     - south
     - Chain inputs. Chains 0 to 14 on ``clk_core``, chain 15 on ``clk_ring``.
   * - ``scan_out``
     - out
     - 16
     - both
     - south
     - Chain outputs, low in the RTL until the chains are stitched

The order of the pins on each edge is given in the HORNET-LPM specification,
Floorplan.

Lookups
-------

A request sampled at edge n (``lkp_req_valid`` high) gives ``lkp_rsp_valid``
high in the cycle after edge n+8, so the consumer samples the result at edge
n+9. The latency is always 9 cycles, whatever the updates do, and there is no
back-pressure. Every request taken gives exactly one result, unless a core reset
arrives first (see Reset timing).

A result is a route (``lkp_rsp_hit`` high, with the next hop and length of the
stored route) or a miss (hit, next hop and length zero). The rules by which the
result follows from the entries are given in the HORNET-LPM specification,
Lookup pipeline. When every delete carries, as its replacement, the next
shorter route that covers it, the result is the route of the longest prefix of
length 24 or less that matches the key. An entry with an uncorrectable error
gives a miss. Until the clear after a core reset is done, every result is a
miss.

Updates
-------

Valid and ready
~~~~~~~~~~~~~~~

A command is transferred at an edge where ``upd_cmd_valid`` and
``upd_cmd_ready`` are both high. Once it raises ``upd_cmd_valid``, the table
manager keeps it high and ``upd_cmd_data`` unchanged until the transfer.
``upd_cmd_ready`` comes from a register and does not depend on
``upd_cmd_valid``.

A command is in flight from the edge that transfers it to the edge after which
its completion is driven on ``upd_cpl_valid``. Up to 8 commands can be in
flight. In the cycle after an edge, ``upd_cmd_ready`` is high exactly when the
core is out of reset, the clear is done and fewer than 8 commands are in flight
after that edge.

Completions have no ready. ``upd_cpl_valid`` is high for one cycle for each
transferred command, and the table manager takes a completion in every cycle.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 63:61
     - Opcode: 0 insert, 1 delete, 2 delete-last, 3 repair. 4 to 7 are invalid.
   * - 60:53
     - Tag, returned in the completion and not otherwise used
   * - 52:31
     - Prefix, aligned with the key (bit 52 is address bit 29). Bits below the
       length are ignored.
   * - 30:26
     - Length, 0 to 24
   * - 25:10
     - Next hop. For an insert the route's, for a delete, delete-last or repair
       the replacement's.
   * - 9:5
     - Replacement length (delete, delete-last and repair). A repair's
       replacement length must not be above the repair's own length (16 or
       24). A larger one is not allowed, and the design does not refuse it.
   * - 4
     - Replacement present. When 0 the replacement is empty, and the next hop
       and replacement length are ignored.
   * - 3:0
     - Reserved, ignored

An insert adds a route. A delete removes the route of its prefix and length
and puts the replacement in its place. A delete-last is a delete of length 17
to 24 for the last such route under its /16, which also gives the /16's block
back. A repair rewrites one entry without reading it, at the first level with
length 16 or at the second level with length 24. The replacement fields of an
insert are ignored. The effect of each command on the table is specified in the
HORNET-LPM specification, Updates.

Completions
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 15:8
     - Tag of the command
   * - 7:4
     - Status
   * - 3:0
     - Zero

A lookup sampled at or after the edge at which a completion is sampled sees
every write of that command.

.. list-table::
   :header-rows: 1
   :widths: 6 22 72

   * - Status
     - Name
     - Meaning
   * - 0
     - OK
     - The command was applied.
   * - 1
     - BAD_COMMAND
     - Opcode 4 to 7, length above 24, a repair of a length other than 16 or
       24, a delete-last of length 16 or less, or a delete-last whose present
       replacement has a length above 16. Nothing changed.
   * - 2
     - BAD_REPLACEMENT
     - A delete or delete-last whose present replacement has a length equal
       to or above the deleted length. Nothing changed.
   * - 3
     - NOT_FOUND
     - A delete or delete-last of length 17 to 24, or a repair of length 24,
       whose first-level entry is not a pointer. Nothing changed and no block
       was used.
   * - 4
     - TABLE_FULL
     - An insert that needs a block when, counted in command order, no block
       is left (the HORNET-LPM specification, Block availability). Nothing
       changed.
   * - 5
     - UNCORRECTABLE
     - A double-bit error on the first-level entry that a second-level command
       or a repair of length 24 reads at classification. Nothing changed,
       and the entry is offered to ``DBE_INDEX``.
   * - 6
     - PARTIAL
     - A double-bit error on an entry of the range. That entry was skipped and
       every other entry was applied. The entry is offered to ``DBE_INDEX``.

BAD_COMMAND and BAD_REPLACEMENT are decided from the fields before anything is
read, and BAD_COMMAND comes first when both apply. A second-level command then
(or a repair of length 24) reads its first-level entry. A double-bit error there
gives UNCORRECTABLE, and
otherwise NOT_FOUND or TABLE_FULL may follow. PARTIAL comes only from the
entries of the range.

Register ring
-------------

Frames
~~~~~~

The ring carries 16-bit words with a frame bit. A frame is exactly 3 words with
the frame bit high on all three, and frames are separated by at least one idle
word with the frame bit low. The header is a word with the frame bit high that
follows an idle word. Input data in an idle word is ignored, and idle words are
sent as zero. A frame cut short by a reset of the node upstream is passed on
with the words that came, changed as in a whole frame (the hop count lowered,
or the header of a request to this node turned into its response), and a
write whose word 2 never came is not made.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Word
     - Contents
   * - 0
     - Header. Bits 15:14 type, 13:8 hop count, 7:4 tag, 3:0 status (0 in a
       request).
   * - 1
     - Register address
   * - 2
     - Write data in a write request, ignored in a read request, read data in
       a read response, the write data again in a write response

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Type
     - Meaning
   * - 00
     - Read request
   * - 01
     - Write request
   * - 10
     - Read response
   * - 11
     - Write response

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Status
     - Name
     - Meaning
   * - 0
     - OK
     - The access was made.
   * - 1
     - NO_REGISTER
     - The address is not mapped, or a write was sent to a read-only register.
       Nothing was written, and a read returns 0.

Addressing and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~

The target of a request is the node that receives it with hop count 0. A node
that receives a request with a hop count above 0 forwards it with the hop count
lowered by one and every other field unchanged. A request sent with hop count h
is therefore answered by the node that it reaches after passing h others, and
the 6-bit hop count reaches up to 64 nodes.

The target turns the request into its response in place. It sets the high bit
of the type (bit 15 of the header), keeps hop count 0 and the tag, sets the
status, leaves word 1 unchanged and puts the read data, or the write data
again, into word 2. Responses are
forwarded unchanged, also with hop count 0, and travel on around the ring to the
requester.

Every word passes through two registers, because the status in the header
depends on the address in the word after it. A word sampled at edge e of
``clk_ring`` is driven on ``ring_out_data`` and ``ring_out_frame`` after edge
e+1 and sampled by the next node at e+2, so frames keep their spacing. A write takes
effect, and a read takes its value, as word 2 of the request passes the node.

Ring-side registers
~~~~~~~~~~~~~~~~~~~

These registers are in the ring domain. Bits not listed read 0 and ignore
writes. A ring reset sets every register to its reset value.

.. list-table::
   :header-rows: 1
   :widths: 8 17 7 16 10 42

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - ro
     - 15:0
     - 0x4C50
     - Identity of the block
   * - 0x01
     - ``SCRATCH``
     - rw
     - 15:0
     - 0x0000
     - Holds what was written
   * - 0x02
     - ``SENSOR_CTRL``
     - rw
     - 2:1 select, 0 start
     - 0x0000
     - Writing 1 to bit 0 starts a sensor conversion with a start pulse of one
       ring cycle. Bit 0 reads 0. Bits 2:1 drive the sensor's select.
   * - 0x03
     - ``SENSOR_STATUS``
     - ro
     - 15 done, 9:0 code
     - 0x0000
     - The sensor's done and code, registered one ring cycle after its pins
   * - 0x08
     - ``CORE_ADDR``
     - rw
     - 7:0
     - 0x0000
     - Address of the core register to access
   * - 0x09
     - ``CORE_WDATA``
     - rw
     - 15:0
     - 0x0000
     - Data for a core write
   * - 0x0A
     - ``CORE_CTRL``
     - rw
     - 1 write, 0 start
     - 0x0000
     - Writing 1 to bit 0 starts a core access, a write when bit 1 is 1 and a
       read when it is 0. Bit 0 reads 0.
   * - 0x0B
     - ``CORE_STATUS``
     - ro
     - 2 error, 1 done, 0 busy
     - 0x0000
     - Busy while an access is outstanding. Done when an access has finished
       since the last start. Error when that access failed against a core
       reset (Concurrent requests, A ring access against a core reset).
   * - 0x0C
     - ``CORE_RDATA``
     - ro
     - 15:0
     - 0x0000
     - Data of the last finished core read, 0 after an access that ended with
       an error

An access starts at the ring edge after the one that samples word 2 of the write
to ``CORE_CTRL``. It copies ``CORE_ADDR``, ``CORE_WDATA`` and the write bit at
its start and holds the copy stable for the crossing. Writes to ``CORE_ADDR``
and ``CORE_WDATA`` while it is busy take effect for the next access. A write to
``CORE_CTRL`` while busy is ignored and answered with OK. A start clears done
and error and sets busy. When the access finishes, busy falls and done rises,
with error set if the access failed.

A core register is read by writing its address to ``CORE_ADDR``, writing 1 to
``CORE_CTRL``, reading ``CORE_STATUS`` until done is set and then reading
``CORE_RDATA``. A write also sets ``CORE_WDATA`` first and writes 3 to
``CORE_CTRL``.

Core registers
~~~~~~~~~~~~~~

These registers are in the core domain and are reached only through
``CORE_ADDR``, ``CORE_WDATA`` and ``CORE_CTRL``. A read of an address that is
not listed returns 0, and writes to it or to a read-only register are ignored.
Bits not listed read 0. Counters add the number of events in each core cycle,
and a write of any value clears a counter. A core reset sets every register to
its reset value.

.. list-table::
   :header-rows: 1
   :widths: 8 15 7 19 8 43

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x00
     - ``STATUS``
     - ro
     - 0 clear done
     - 0x0000
     - The clear after reset is done
   * - 0x01
     - ``FREE_BLOCKS``
     - ro
     - 6:0
     - 0x0000
     - Blocks on the free list, 64 after the clear. Blocks in quarantine are
       not counted.
   * - 0x02
     - ``SBE_COUNT``
     - rw
     - 15:0
     - 0x0000
     - Words corrected in bank reads by lookups and lanes, saturating at
       0xFFFF. Lookups answered from a copy read no word and are not counted.
   * - 0x03
     - ``DBE_COUNT``
     - rw
     - 15:0
     - 0x0000
     - Words with a double-bit error in bank reads by lookups and lanes,
       saturating at 0xFFFF
   * - 0x04
     - ``DBE_INDEX``
     - rw
     - 15 valid, 14 level, 13:0 index
     - 0x0000
     - The first uncorrectable entry met by a command since the core reset or
       the last write to ``DBE_INDEX``. Level 0 is the first level (index
       ``key[21:8]``), level 1 the second (index ``{block, key[7:0]}``). Any
       write clears it.
   * - 0x05
     - ``LANE_WAIT``
     - rw
     - 15:0
     - 0x0000
     - Cycles in which at least one lane was refused its bank, saturating at
       0xFFFF
   * - 0x06
     - ``CMD_COUNT``
     - rw
     - 15:0
     - 0x0000
     - Completions issued, wrapping at 16 bits
   * - 0x07
     - ``INJECT``
     - rw
     - 15 arm, 4 two bits, 3:0 bank
     - 0x0000
     - While armed, the next write to the bank inverts codeword bit 0, or bits
       0 and 1 when bit 4 is set. Arm clears when the injection is applied.
       Banks 0 to 7 are the first-level banks ``key[10:8]``, banks 8 to 15 the
       second-level banks ``8 + key[2:0]``.

A write to ``INJECT`` replaces any pending injection, and a write with bit 15
low disarms it.

``DBE_INDEX`` takes an entry that is offered to it only while its valid bit is
low, so the entry that it shows is the first one met after the core reset or
after the write that cleared it. Entries offered while the valid bit is high are
dropped, and ``DBE_COUNT`` counts their words as before. Software reads
``DBE_INDEX``, repairs that entry, writes ``DBE_INDEX`` to clear it and compares
``DBE_COUNT`` with the entries that it has repaired. Release 1.0 loaded the
register with every entry, so it showed the last entry met, and the first one
was lost in a burst.

A command's entry is offered no later than the edge at which its completion is
sampled, so a read of ``DBE_INDEX`` started after that completion sees either
that entry or one offered before it.

Entries met in one core cycle count as one entry, chosen as in release 1.0. A
first-level entry that the sequencer reads for a command itself, at
classification (which gives UNCORRECTABLE) or at the flip of an insert that
fills a block, is taken over any entry that a writer lane skipped in a range
(which gives PARTIAL). Only one command is classified in a cycle. Should a
classification and a flip meet such entries in one cycle, the entry of the
command in the higher-numbered of the sequencer's 8 command slots is taken. Of
several lane entries, the one of the highest-numbered writer lane is taken, so
a second-level entry is taken over a first-level one, and with 16 lanes the
entry of the highest-numbered bank (banks as numbered for ``INJECT``).

Sensor
------

The sensor ``u_sensor`` is driven by the ring node in the ring domain. The
timing below holds at the sensor's pins in every mode.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 68

   * - Pin
     - Dir
     - Width
     - Meaning and timing
   * - ``clk``
     - in
     - 1
     - ``clk_ring``
   * - ``start``
     - in
     - 1
     - Starts a conversion when sampled high. Setup 300 ps, hold 100 ps.
   * - ``sel``
     - in
     - 2
     - Selects what is converted, sampled with ``start``. Setup 300 ps, hold
       100 ps.
   * - ``code``
     - out
     - 10
     - Result of the conversion. Changes 1.5 ns after the rising edge.
   * - ``done``
     - out
     - 1
     - The conversion has finished. Changes 1.5 ns after the rising edge.
   * - ``VDD_SNS``
     - supply
     - 1
     - Separate supply at core voltage, 0.2 mW
   * - ``VSS``
     - supply
     - 1
     - Ground, shared with the core

When ``start`` is sampled high at edge s, ``done`` goes low after s. After edge
s+20 ``done`` is high and ``code`` is 0x05A + 0x100 x ``sel``, with ``sel`` as
sampled at s, so a conversion takes 100 ns. ``done`` stays high until the next
start. A start during a conversion starts it again. The sensor has no reset,
so a ring reset does not stop a conversion. The ring node's start output is
reset only from stage 3 of the ring reset, so a conversion can begin at power-up
before that, and ``SENSOR_STATUS`` is undefined until the first conversion
started through ``SENSOR_CTRL`` has finished.

Reset timing
------------

The edges are counted on the clock of the domain that is reset. A1 is the
first rising edge after the reset input falls, and A2 and A3 follow it. E1 is
the first rising edge after the reset input rises, and E2, E3 and E4 follow it.
An input that changes within the setup and hold window of an edge can be taken
one edge later, which moves every edge of the table by one.
The shortest reset and the loss of work in flight are given in the HORNET-LPM
specification, Reset. The table shows what each port sees.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - When the reset arrives
     - After release
   * - ``lkp_req_*``
     - Requests whose result would be sampled at A3 or later get none.
     - Requests sampled at E1, E2 and E3 are dropped. The first request taken
       is the one sampled at E4.
   * - ``lkp_rsp_*``
     - Low from the cycle after A2. The last result is sampled at A2.
     - The first result is that of the request sampled at E4, sampled at E13.
       Results are misses until the clear is done.
   * - ``upd_cmd_ready``
     - Low from the cycle after A2. The last transfer is at A2.
     - Low until the clear is done. A command offered from E4 on is taken no
       later than edge E4 + ``CLEAR_CYCLES`` + 16, which is E4 + 2,064 with 16
       lanes and E4 + 4,112 with 8.
   * - ``upd_cpl_*``
     - Low from the cycle after A2. A command whose completion was not
       sampled by A2 gets none.
     - Completions only for commands transferred after release.
   * - ``ring_in_*``
     - Words sampled at A2 or later are not passed on, so a frame still
       arriving at A2 is lost.
     - Words sampled at E1, E2 and E3 are dropped, and so is a frame still
       arriving at E4. A header sampled at E4 after an idle word at E3 is
       taken.
   * - ``ring_out_*``
     - Low from the cycle after A2. A frame being sent then is cut short, and
       the downstream node receives fewer than 3 of its words.
     - The first word that can be sent is driven after E5 and sampled
       downstream at E6.

Concurrent requests
-------------------

These are the outcomes where requests meet on one address or resource.

Lookup and lane on one bank
   The lookup takes the bank and the lane waits, which ``LANE_WAIT`` counts. A
   lookup that finds its word in a copy uses no bank cycle. For each entry that
   it reads, a lookup returns a value that the entry held at some edge between
   its request and its result. A lookup whose result is sampled at or before
   the edge that transfers a command sees none of that command's writes.

Lanes of one range
   The sequencer gives a job to every lane of its range at the same edge j,
   and only when each of them has room for it. A lane with no access of an
   earlier job left to make reads its first entry of the range at edge j+2, or
   at the first later edge at which no lookup needs its bank, and with 8 lanes
   it reads its second bank one edge after its first. A lane that still has
   earlier accesses to make can read later, because it makes one access per
   edge and a write that is ready goes before a new read. The first entries of
   a range are therefore read in one cycle when no lane has earlier accesses
   left and no lookup needs any of their banks at j+2, and otherwise they can
   be read in different cycles.

Two commands on one entry or first-level index
   A command is held while an earlier command in flight covers one of its
   first-level indices. Two such commands take effect in command order, and
   the later one's completion comes after the earlier one's.

A flip against a first-level range
   Of an insert that fills a block under F and a first-level command whose
   range contains F, the later one is held until the earlier one completes.
   Lookups under F see F's route until the flip and the block after it.

A delete-last against later commands
   Later commands under the same /16, or with a range that covers it, are held
   until the write-back of F is done, which is the delete-last's completion. An
   insert under that /16 then finds a route in F and takes a new block.

Completions of concurrent commands
   Commands that cover no common first-level index run side by side, and their
   completions come in any order. The tag identifies each. Repairs of length
   16 are the exception, because the allocator's owner search serves one at a
   time. It reads the 64 owner entries at one every two core cycles and stops
   at the owner, so repairs of length 16 on indices that own no block
   complete one after the other, about 131 core cycles apart.

Block availability
   Whether an insert gets a block is decided in command order, counting the
   blocks due back from earlier delete-last commands. The same sequence of
   commands gives the same statuses whatever the timing of lookups and
   completions.

A ring access against a core reset
   An access that a core reset overlaps, or that starts while the core is in
   reset, ends with error set in ``CORE_STATUS`` and ``CORE_RDATA`` at 0. One
   that starts up to 35 ns (7 ring cycles) after ``rst_core_n`` rises can also
   end with error, and one that starts later ends without error unless another
   core reset overlaps it. The 35 ns hold at both grades for any reset length
   and for every way in which the synchronizers resolve. A write in an access
   that ends with error may have been made before the reset cleared the core
   registers, and is never made after the reset.

   The core takes no access after edge A2 of its reset, and one taken at A1 or
   A2 is acknowledged at A2 or A3. If that acknowledge reaches the ring side
   before the reset does, the access ends with done and no error. A read then
   returns the data of before the reset, and a write was made and then cleared
   by the reset. The ring frames themselves are answered with OK and
   forwarding goes on.

A ring reset against a core access in progress
   The access is made once or not at all, and its result is not reported.
   After release ``CORE_STATUS`` is 0, and the first new access waits until the
   core side has finished the old handshake.

Injection against writes
   The arm applies to the first write to the chosen bank after the core domain
   has taken the write to ``INJECT``. Writes to that bank while the ring access
   is in progress may or may not take the error. To aim an error at one
   command, the requester arms the bank while no command is in flight, waits
   for done in ``CORE_STATUS`` and then sends the command.

Counters against clearing writes
   An event in the same core cycle as a write that clears its counter may or
   may not be counted.

``DBE_INDEX`` against a clearing write
   An uncorrectable entry that reaches ``DBE_INDEX`` in the same core cycle as
   the write that clears it is lost. The write clears the register in that
   cycle, and the register takes the first entry of a later cycle. ``DBE_COUNT``
   counts the lost entry. Release 1.0 also lost it.

A read of ``DBE_INDEX`` against a new entry
   A read in the core cycle in which the register takes an entry returns the
   value from before it, with valid low, and the next read returns the entry.
   The read never returns a mix of the two.

Commands that meet uncorrectable entries together
   Of entries offered by commands in flight together, ``DBE_INDEX`` keeps the
   one offered first, and which command that is depends on lookups and lane
   waits, so the order is free at the ports. The entry of a command transferred
   after the completion of every earlier command is kept when the register is
   empty. An entry met by a command in flight while a clearing write is in
   progress (between the write to ``CORE_CTRL`` and done in ``CORE_STATUS``) may
   be lost or kept, and an entry met after done is kept.
