HORNET-LPM integration
======================

``hornet_lpm`` is a hard block with one flat level. The chip places one
instance for each of its 64 slices, four to each 800G pipeline. Every instance
contains the 16 table banks (``fakeram7_2048x39``), the two allocator tables
(``fakeram7_64x21``) and the thermal and droop sensor ``u_sensor``, which is
fed from its own supply ``VDD_SNS``. The block is clocked by ``clk_core`` and
by the register ring's ``clk_ring`` at 200 MHz, which is asynchronous to it.
One layout serves two speed grades of ``clk_core``, 1.4 GHz and 1.2 GHz, and
only the constraints and the timing models differ between them (see Speed
grades).

The figures in this manual describe release 1.2, the layout that run 013
built at commit 06523c1 (final DEF SHA-256 cabc99d6...). They are read from
its routed database, from the whole sign-off runs on that database at 1.4 GHz
and at 1.2 GHz, from the project's own checks after each of them and from its
hand-off. Where a figure depends on the grade, both are given. The clock
trees, hold slacks, ring, scan and sensor timing, scan chains and supply mesh
are the same at both grades. Run 014 rebuilt the layout from a clean checkout
of commit 820103f, with the same final DEF and sign-off figures, and built the
hand-off views again.

Release 1.2 is a new layout. Its cells were placed again, with super-low
threshold (SLVT) cells beside the regular and low threshold ones, its clock
trees were built again, and every supply shape now ends inside the outline.
The outline, the macro placement, the ports, the pins and their order are
those of release 1.1. The sign-off run at 1.4 GHz holds the ports, pins, pin
order and outline to release 1.1, and each of these figures below, the macro
placement included, was also checked in the final DEF of release 1.2.

Releases 1.0 and 1.0.1 (runs 009 and 010) were an earlier layout, signed off
at the 1.2 GHz grade only. Release 1.1 (run 011) was an ECO on that layout,
which added two cells beside the ``DBE_INDEX`` clock gate, routed four nets
again and trimmed the M9 supply straps to the outline. Their figures are
those of their own runs and do not describe release 1.2.

Release 1.4 changes neither the ports, the pins and their order, nor either
outline. Each memory's clock passes through a clock gate of its own, and a
stage after routing gives back SLVT cells, and another makes a few clock tree
cells faster to balance the tree, so the cells, the clock trees, the timing
models and the power differ from release 1.3, while the figures of this manual
that rest on the outline, the pins, the macros and the supply mesh still hold.
The workload at TT takes 111.4 mW at 1.4 GHz and 95.4 mW at 1.2 GHz in the
wide layout, and 110.8 mW and 94.8 mW in the tall one, against 164.3 mW and
163.1 mW at 1.4 GHz in release 1.3. The static drop is at most 1.87% on either
rail. ``clk_core`` arrives at the registers with a mean latency of 352.9 ps
(tall) and 333.6 ps (wide) at SS, which the sign-off timing takes for the port
budgets. Run 020 built the hand-off views of both layouts again in the same
clean checkout. Where this manual gives a timing, power or drop figure of
release 1.2 or 1.3, the run that made it is named, and the figures of release
1.4 are those of run 020 (runs/020-clock-balance.rst).

The corners are SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C).
The behaviour at the ports is specified in the HORNET-LPM interface and the
design behind it in the HORNET-LPM specification.

Views
-----

``make handoff`` writes the views from the final database into
``build/handoff/`` and reads each one back into the tool that will use it. The
pin list is also kept in the repository as ``doc/pins.csv`` (``make
pin-list``).

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``hornet_lpm.gds``
     - Layout. The 18 RAMs and the sensor are references to cells that the
       file does not contain, and the chip's merge supplies them.
   * - ``hornet_lpm.lef``
     - Abstract: outline, signal pins, the M9 straps of ``VDD``, ``VSS`` and
       ``VDD_SNS`` as supply pins, and obstructions on M1 to M8 over the
       whole outline.
   * - ``hornet_lpm_1p4_<mode>_<corner>.lib``,
       ``hornet_lpm_1p2_<mode>_<corner>.lib``
     - Timing models of each grade in the functional (``func``) and the scan
       shift (``shift``) mode at the slow, typical and fast corners (``ss``,
       ``tt``, ``ff``), 12 files in all (see Timing models).
   * - ``hornet_lpm.v``, ``hornet_lpm_pg.v``
     - Routed netlist, without and with supply pins.
   * - ``hornet_lpm_ss.spef``, ``hornet_lpm_tt.spef``, ``hornet_lpm_ff.spef``
     - Parasitics of the routed layout at each corner.
   * - ``hornet_lpm_1p4_func.sdc``, ``hornet_lpm_1p4_shift.sdc``,
       ``hornet_lpm_1p2_func.sdc``, ``hornet_lpm_1p2_shift.sdc``
     - Constraints of each grade in the functional and the scan shift mode.
   * - ``hornet_sensor.lef``, ``hornet_sensor_ss.lib``,
       ``hornet_sensor_tt.lib``, ``hornet_sensor_ff.lib``,
       ``hornet_sensor.cdl``
     - Sensor views, for the chip's own timing, merge and LVS.
   * - ``pins.csv``
     - Every signal pin with its direction, edge, order, layer, coordinates
       and neighbour.
   * - ``spares.csv``
     - Every spare cell with its master, place, cluster and clock (see Spare
       cells).

Speed grades
------------

The chip runs each instance at one of two grades of ``clk_core``. The GDS,
the abstract, the netlists, the parasitics, the sensor views and the pin list
are the same for both. The constraints and the timing models are written for
each grade, and ``1p4`` or ``1p2`` in a file name gives the grade.

.. list-table::
   :header-rows: 1
   :widths: 12 14 34 40

   * - Grade
     - Period
     - Constraints
     - Timing models
   * - 1.4 GHz
     - 714.29 ps
     - ``hornet_lpm_1p4_func.sdc``, ``hornet_lpm_1p4_shift.sdc``
     - ``hornet_lpm_1p4_func_<corner>.lib``,
       ``hornet_lpm_1p4_shift_<corner>.lib``
   * - 1.2 GHz
     - 833.33 ps
     - ``hornet_lpm_1p2_func.sdc``, ``hornet_lpm_1p2_shift.sdc``
     - ``hornet_lpm_1p2_func_<corner>.lib``,
       ``hornet_lpm_1p2_shift_<corner>.lib``

The lookup and update budgets are shares of the grade's period (see Port
timing), and the crossings between the two clocks and the reset inputs are
bounded by one period of the grade. The ring budgets, the driving cell, the
load, the uncertainties and the derates are the same in both grades. The
shift mode runs both clocks at 200 MHz in either grade, but its crossing and
reset bounds still follow the grade, so the shift constraints differ between
the grades as well. Each grade's models are written and compared with the
routed block under that grade's constraints. The hand-off's read-back holds
each constraints file to its grade, by the period of ``clk_core`` in the func
mode and by every crossing and reset bound in both modes.

Outline
-------

The block is a rectangle of 268.326 x 453.6 um (121,712.7 um2, height over
width 1.69) with its origin at the lower-left corner. The core is the whole
die, with 1,680 rows of 0.27 um and 4,969 sites of 0.054 um, so that the banks
can sit flush with the west edge (run 013, checked in the final DEF and
unchanged from release 1.1).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Cell name
     - ``hornet_lpm``
   * - Size
     - 268.326 x 453.6 um
   * - Origin
     - Lower-left corner, (0, 0)
   * - Orientation
     - R0
   * - Placement grid
     - Origin on a multiple of 0.432 um in x and 2.16 um in y
   * - Signal layers
     - M1 to M7 (pins on M4 and M5)
   * - Supply layers
     - Rails on M1 and M2, straps on M5 to M9 (bump points on M9)
   * - Obstructed in the abstract
     - M1 to M8 over the whole outline

Instances are placed R0. The chip's thermal plan fixes the sensor at
40% of the width from the west edge and 35% of the height from the south, so
a mirrored instance moves it (to 60% of the width under MY, to 65% of the
height under MX) and needs that plan's agreement first. A rotation by 90
degrees is never allowed, because the pins and the supply straps would then
leave the preferred directions of their layers.

The placement grid is where the kit's site (0.054 um), a pair of rows
(0.54 um) and the M4 and M5 tracks (0.048 um from an offset of 0.012 um) meet.
An origin on it puts the block's rows on the chip's rows and every pin on a
chip track. The west pins lie on M4 tracks and the north and south pins on M5
tracks of the block's own grid.

The chip routes no signal over the block. M1 to M8 are obstructed in the
abstract over the whole outline, and every M9 shape of the block is a supply
pin of its net (see Supply mesh), so the chip's own M9 over the block is
limited to straps and bump connections on those pins.

Floorplan
~~~~~~~~~

The block is built in five horizontal regions, with the sensor in the second
channel of the second-level row (run 013, placed macros of the final DEF).
Every macro has the position and orientation that it had in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Region
     - y (um)
     - Contents
   * - North strip
     - 434.728 to 453.6
     - The two ``fakeram7_64x21`` tables, update and ring input pins
   * - First-level row
     - 268.128 to 434.728
     - Banks 0 to 7 and their bank ports and lanes in the channels
   * - Band
     - 176.904 to 268.128
     - Lookup pipeline, sequencer, allocator logic, the lookup pins
   * - Second-level row
     - 10.304 to 176.904
     - Banks 8 to 15, the sensor and the ring node
   * - South strip
     - 0 to 10.304
     - Ring output and scan pins, taps

Both rows use the same columns. Each pair of banks faces a channel that holds
their two bank ports and lanes.

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 36

   * - Pair
     - West bank x (um)
     - East bank x (um)
     - Channel x (um)
   * - 0
     - 0 to 20.33
     - 48.33 to 68.66
     - 20.33 to 48.33 (28.0)
   * - 1
     - 68.742 to 89.072
     - 125.064 to 145.394
     - 89.072 to 125.064 (35.992), sensor
   * - 2
     - 145.476 to 165.806
     - 186.786 to 207.116
     - 165.806 to 186.786 (20.98)
   * - 3
     - 207.198 to 227.528
     - 247.968 to 268.298
     - 227.528 to 247.968 (20.44)

The first-level banks are ``g_bank[0]`` to ``g_bank[7]`` from west to east,
placed MY (west of a pair) and R0 (east), and the second-level banks
``g_bank[8]`` to ``g_bank[15]``, placed R180 and MX, so that every bank turns
its read-data pins toward the band. The tables are placed R0 at x 176.31 and
185.814 um, y 438.48 um. The banks and tables obstruct M1 to M4, and the
block's own wiring crosses them on M5 to M7.

Pins
----

Every signal pin is a shape 0.084 um deep and 0.024 um wide on the die edge,
on M4 on the west edge and on M5 on the north and south edges (run 013,
checked in the final DEF, where every signal pin is as in release 1.1). The
east edge has no pins. ``doc/pins.csv`` gives the coordinates of each pin, in
the same order as this table.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 22 52

   * - Edge
     - Layer
     - Pins
     - Span (um)
     - Order
   * - West
     - M4
     - 48
     - y 266.268 down to 178.716
     - From the north end: ``lkp_rsp_length[4:0]``,
       ``lkp_rsp_next_hop[15:0]``, ``lkp_rsp_hit``, ``lkp_rsp_valid``,
       ``rst_core_n``, ``clk_core``, ``lkp_req_key[21:0]``,
       ``lkp_req_valid``. High bits first.
   * - North
     - M5
     - 102
     - x 90.876 to 260.748
     - From the west end: ``clk_ring``, ``rst_ring_n``, ``ring_in_frame``,
       ``ring_in_data[0:15]`` (x 90.876 to 123.276, over the sensor
       channel), then ``upd_cmd_valid``, ``upd_cmd_data[0:63]``,
       ``upd_cmd_ready``, ``upd_cpl_valid``, ``upd_cpl_data[0:15]`` (x
       132.636 to 260.748). Low bits first.
   * - South
     - M5
     - 50
     - x 89.772 to 124.38
     - From the west end: ``ring_out_frame``, ``ring_out_data[0:15]``,
       ``scan_en``, then ``scan_in[i]`` and ``scan_out[i]`` side by side for
       i from 0 to 15. Low bits first.
   * - East
     -
     - 0
     -
     -

The pins of one interface keep to their neighbour's side: the lookup
pipeline on the west at the band's height, the table manager and the upstream
ring node on the north, and the downstream ring node and the tester's scan
ports on the south. The pitch is 1.824 to 1.872 um on the west edge, 1.776
to 1.824 um in the ring group and 1.536 to 1.584 um in the update group on the
north edge, and 0.672 to 0.72 um on the south edge.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 20 50

   * - Clock
     - Period
     - Entry
     - Sinks
   * - ``clk_core``
     - 714.29 ps (1.4 GHz) or 833.33 ps (1.2 GHz) in func, 5 ns in shift
     - West edge, y 221.532 um
     - Every core register and the clock pins of the 18 RAMs
   * - ``clk_ring``
     - 5 ns
     - North edge, x 90.876 um
     - The ring-domain registers of the ring node and the sensor's clock pin

Each clock has one tree of low-threshold buffers with a ``BUFx24`` at the
port. The RAMs are sinks of the core tree, so no separate macro tree is
needed at the chip. The two clocks are asynchronous and every crossing
between them is inside the block.

The insertion delay below runs from the clock pin to the clock pins of the
registers and RAMs, with parasitics extracted from the routed layout
(run 013, own clock tree check, the same at both grades). The skew is over
all sinks of the clock, the RAM clock pins included, and the tree cells are
the buffers, inverters and clock gates of the tree. The skew pairs the
earliest early arrival with the latest late arrival, both derated, so it is
not the tree's balance. Without derates the sinks of ``clk_core`` arrive
within 22.2 ps at SS and those of ``clk_ring`` within 6.6 ps (run 014 on the same
layout, ``make clock-spread``). The ring tree's insertion delay at SS starts
at 213.3 ps, about 43 ps below the earlier layout's 256.4 ps (run 009), so the
clock tree check's bounds were restated for this layout. The specification
gives these figures and how the check bounds them (HORNET-LPM specification,
Clocking and test).

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 20 14 28

   * - Clock
     - Corner
     - Sinks
     - Insertion delay (ps)
     - Skew (ps)
     - Tree cells
   * - ``clk_core``
     - SS
     - 11,124
     - 270.6 to 342.1
     - 71.5
     - 1,233
   * - ``clk_core``
     - TT
     - 11,124
     - 203.4 to 260.0
     - 56.6
     - 1,233
   * - ``clk_core``
     - FF
     - 11,124
     - 163.3 to 214.8
     - 51.4
     - 1,233
   * - ``clk_ring``
     - SS
     - 145
     - 213.3 to 253.1
     - 39.8
     - 35
   * - ``clk_ring``
     - TT
     - 145
     - 157.7 to 188.4
     - 30.7
     - 35
   * - ``clk_ring``
     - FF
     - 145
     - 126.7 to 152.1
     - 25.4
     - 35

The port budgets count from the mean clock arrival at the block's registers,
which the sign-off timing takes as the latency of the register nearest to the
mean (run 013, the same in the sign-off runs of both grades). A neighbour's
registers meet the budgets when the chip's tree clocks them at the same time,
so the chip balances each clock pin of the block as a sink with this
insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk_core``
     - 304.7
     - 229.3
     - 187.1
   * - ``clk_ring``
     - 233.5
     - 173.7
     - 140.1

Resets
------

Each clock domain has its own active-low reset, ``rst_core_n`` on the west edge
and ``rst_ring_n`` on the north edge. Both may fall and rise at any time
relative to the clocks. Each enters its domain through a two-flop synchronizer,
so the domain's clock must run while its reset is low, and the reset must be
held low across at least 4 rising edges of that clock. The core may run while
``clk_ring`` is still stopped, provided that ``rst_ring_n`` is held low until
``clk_ring`` has run that long. Core register accesses are held off until then,
and lookups and commands are not affected. After a core reset the register
handshake waits 20 core cycles before it trusts the ring side's view of the core
(HORNET-LPM specification, Ring node). That covers ring periods up to 6.8 ns at
1.4 GHz and 7.9 ns at 1.2 GHz, so ``clk_ring`` must not run below 147 MHz at 1.4
GHz or 127 MHz at 1.2 GHz. The timing of every port around a reset, counted in
edges of the domain's clock, is given in the HORNET-LPM interface, Reset timing.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset alone
     - Resets
     - Goes on
   * - ``rst_core_n``
     - The table, the last-read copies, the allocator and the core registers.
       The core outputs close from the cycle after the second edge of the
       reset, and commands and lookups in flight are lost. After release the
       table is
       cleared, which takes 2,048 core cycles with 16 writer lanes (1.46 us
       at 1.4 GHz, 1.71 us at 1.2 GHz).
       ``upd_cmd_ready`` stays low and every lookup result is a miss until the
       clear is done.
     - The ring forwards frames. A core register access that overlaps the
       reset ends with the error bit of ``CORE_STATUS`` set, unless the core
       acknowledged it before the reset reached the ring side, and one that
       starts up to 35 ns after the release can end so too (HORNET-LPM
       interface, Concurrent requests).
   * - ``rst_ring_n``
     - The ring-side registers. ``ring_out_frame`` is low from the cycle
       after the second edge of the reset, and a frame being received or sent
       is lost.
     - Lookups and commands. A core register access in progress is made once
       or not at all. A sensor conversion in progress goes on.

The reset inputs have no timing relation to either clock. The constraints
bound each one from its pin to the first synchronizer stage within one core
period of the grade (714.29 ps at 1.4 GHz, 833.33 ps at 1.2 GHz) and check no
hold on it. The routed slack of that bound is given under Port timing.

Port timing
-----------

The constraints give every port a budget against the mean clock arrival at
the block's registers, which is the clock edge that a neighbour's registers
must see for the budget to hold. The inputs are driven by a ``BUFx4`` of the
kit and the outputs carry 10 fF. The setup uncertainty is 25 ps and the hold
uncertainty 8 ps, with a derate of 5% on cells and nets (10% on the RAM and
sensor cells). The port registers of ``lkp_`` and ``upd_`` must lie within 5%
of the grade's period (35.7 ps at 1.4 GHz, 41.7 ps at 1.2 GHz) of the mean
arrival. The sign-off runs' clocks check found the 156 port registers of
``clk_core`` within 13.8 ps of it at SS, 8.6 ps at TT and 9.1 ps at FF, and
the 45 of ``clk_ring`` within 2.7 ps, at both grades (run 013).

The lookup budgets are 45% of the grade's period for the inputs and 49.8% for
the outputs, and the update budgets are 36% each way, rounded up to 0.1 ps.
The budgets below are those of the hand-off constraints of each grade.

.. list-table::
   :header-rows: 1
   :widths: 22 14 12 10 10 10 10 12

   * - Ports
     - Clock
     - Mode
     - Input 1.4 GHz (ps)
     - Output 1.4 GHz (ps)
     - Input 1.2 GHz (ps)
     - Output 1.2 GHz (ps)
     - Share of the period
   * - ``lkp_req_*``, ``lkp_rsp_*``
     - ``clk_core``
     - func
     - 321.5
     - 355.8
     - 375.0
     - 415.0
     - 45% in, 49.8% out
   * - ``upd_cmd_valid``, ``upd_cmd_data``, ``upd_cmd_ready``, ``upd_cpl_*``
     - ``clk_core``
     - func
     - 257.2
     - 257.2
     - 300.0
     - 300.0
     - 36%
   * - ``ring_in_*``, ``ring_out_*``
     - ``clk_ring``
     - func and shift
     - 2,500
     - 2,500
     - 2,500
     - 2,500
     -
   * - ``lkp_*``, ``upd_*``, ``scan_in``, ``scan_out``
     - ``clk_core``, a scan port on its chain's clock
     - shift
     - 2,500
     - 2,500
     - 2,500
     - 2,500
     - half the 5 ns period

Every minimum input and output delay is 0. ``scan_en`` is held at 0 in the
func mode and at 1 in the shift mode, so its own paths are not timed at
sign-off. The shift-mode timing models carry its checks (see Timing models). The chip must let it settle before the first shift or capture edge.
The constraints of the layout flow give its paths six core periods.

The routed slacks below, in ps, are the worst at each corner over the endpoints
whose worst path starts or ends at a port of the group (run 013, sign-off
timing of each grade with extracted parasitics, func mode, shift mode for the
scan ports). The setup slacks of the lookup, update and reset ports depend on
the grade, and each grade's constraints bound the resets at one core period.
The other setup slacks and every hold slack are the same at both grades.

.. list-table::
   :header-rows: 1
   :widths: 19 9 9 9 9 9 9 9 9 9

   * - Ports
     - Setup SS 1.4 GHz
     - Setup TT 1.4 GHz
     - Setup FF 1.4 GHz
     - Setup SS 1.2 GHz
     - Setup TT 1.2 GHz
     - Setup FF 1.2 GHz
     - Hold SS
     - Hold TT
     - Hold FF
   * - Lookup inputs
     - 76.1
     - 162.5
     - 208.1
     - 141.7
     - 228.0
     - 273.6
     - 31.5
     - 18.6
     - 14.4
   * - Lookup outputs
     - 99.2
     - 160.5
     - 194.3
     - 159.0
     - 220.3
     - 254.2
     - 142.2
     - 95.7
     - 68.7
   * - Update inputs
     - 47.5
     - 160.1
     - 225.8
     - 123.8
     - 236.3
     - 302.1
     - 40.1
     - 28.1
     - 18.5
   * - Update outputs
     - 117.9
     - 203.0
     - 246.5
     - 194.1
     - 279.2
     - 322.8
     - 106.8
     - 74.1
     - 55.3
   * - Ring inputs
     - 1,899.0
     - 2,088.0
     - 2,193.8
     - 1,899.0
     - 2,088.0
     - 2,193.8
     - 86.6
     - 57.9
     - 40.2
   * - Ring outputs
     - 1,908.2
     - 2,090.1
     - 2,192.0
     - 1,908.2
     - 2,090.1
     - 2,192.0
     - 240.6
     - 164.1
     - 117.4
   * - Scan inputs (shift)
     - 2,202.9
     - 2,287.2
     - 2,334.9
     - 2,202.9
     - 2,287.2
     - 2,334.9
     - 40.3
     - 29.2
     - 19.0
   * - Scan outputs (shift)
     - 2,192.9
     - 2,276.2
     - 2,325.9
     - 2,192.9
     - 2,276.2
     - 2,325.9
     - 141.6
     - 98.1
     - 73.0
   * - Resets (one core period)
     - 293.1
     - 404.6
     - 466.1
     - 412.1
     - 523.7
     - 585.2
     -
     -
     -

A neighbour sees each output change no earlier than the hold uncertainty plus
the hold slack, and no later than the period less the setup uncertainty, the
output delay and the setup slack, both counted from the mean clock arrival.
An input may arrive as late as its budget plus the setup slack, and change as
early as the hold slack before the mean arrival. The output times below
depend on the layout only, so they are the same at both grades (run 013).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Outputs, from the mean arrival
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - Lookup outputs
     - 150.2 to 234.3
     - 103.7 to 173.0
     - 76.7 to 139.1
   * - Update outputs
     - 114.8 to 314.2
     - 82.1 to 229.1
     - 63.3 to 185.5
   * - Ring outputs
     - 248.6 to 566.8
     - 172.1 to 384.9
     - 125.4 to 283.0

Timing models
-------------

Each grade has a timing model of each mode at each corner,
``hornet_lpm_<grade>_<mode>_<corner>.lib`` with the library of the same name
and the cell ``hornet_lpm``. The chip reads the models of the grade that it
runs. The timer writes each one from the routed database with that corner's
extracted parasitics, one corner to a session, under the grade's and the
mode's constraints without their driving cells. The func models hold
``scan_en`` at 0 and have no arc on it. The shift models leave ``scan_en``
free, so that they carry its setup and hold against both clocks at the 5 ns
shift period, beside every other port.

A model's checks and clock-to-output delays count from the block's clock pins
and contain the block's clock insertion delay. The chip times an instance with
its own clock arriving at those pins, so the port budgets above, which count
from the mean register arrival, do not apply to a model. The capacitance of a
pin includes the block's wire from the pin to its first cell. The
clock-to-output delays are written without derate, and the chip derates them
as the block's constraints do (5% on cell delays). The checks at the inputs
already contain the derate.

The hand-off times every port of each model and of the routed block (the
netlist with the corner's SPEF) under the same constraints. These are the
grade's and mode's hand-off SDC with the port budgets counted from the clock
pins, since a model has no register to refer to, and in shift mode with
``scan_en`` free.
Where the model as written showed a larger slack than the block, the
difference is added to the model's check or clock-to-output delay at that pin,
so the released models are not optimistic against the block under these
constraints, and the comparison fails on any model that is more than 1 ps
optimistic at a port. Each grade's models are compared under that grade's
constraints. The largest margins have these causes (run 013), and each is
the same at both grades to within 0.01 ps.

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - Cause
     - Ports
     - Margin at SS, TT, FF (ps)
   * - The reset bound of one core period ignores clock latency, while the
       model counts its setup from the clock pin
     - ``rst_core_n``, ``rst_ring_n``
     - 202.6, 153.6, 125.6
   * - The crossing bound from ``clk_core`` to ``clk_ring`` ignores clock
       latency, in shift mode only
     - ``scan_en``
     - 204.7, 154.1, 122.6
   * - The driving ``BUFx4`` sees the pin's whole capacitance (up to 12 fF)
       in the model, but the shielded wire in the block, so the model's
       input arrives late
     - ``upd_cmd_data``, ``scan_in`` (hold)
     - 4.0, 3.6, 2.9
   * - The same on the clock pin of ``clk_ring`` (9.0 fF at SS), so the model's
       ring clock arrives late
     - ``ring_out_*``, ``scan_out[15]`` (hold), ``ring_in_*`` (setup)
     - 1.2, 1.1, 1.1

The margins hold for the constraints' ``BUFx4`` driver. ``make
handoff-drivers`` compares the func models at SS of both grades with the
block again under constraints whose driver is changed (run 014). With a
``BUFx16f`` the models are at most 0.2 ps optimistic, and with a ``BUFx2``
they are 5.0 ps optimistic at the setup of ``rst_core_n``, 4.7 ps at that of
``rst_ring_n`` and 0.6 ps at the hold of ``upd_cmd_data``. With the
constraints' own ``BUFx4`` the comparison gives the hand-off's figures again.
A chip that
drives these pins with cells weaker than ``BUFx4`` must find and add that
margin itself. A margin is added to every check of its kind at the pin, so
``scan_en`` also carries its 204.7 ps against ``clk_core`` at SS, where it is
pessimism. The same causes leave the model's setup at the inputs up to 4.8 ps
tighter than the block's (``upd_cmd_data`` at SS, run 013), which is left as
it is.

Register ring and sensor codes
------------------------------

The ring passes through the block from ``ring_in_data`` and ``ring_in_frame``
on the north edge to ``ring_out_data`` and ``ring_out_frame`` on the south
edge, above and below the sensor's channel. The chip connects ``ring_out`` of
each node to ``ring_in`` of the next. A word sampled at edge e of ``clk_ring``
is driven out after edge e+1 and sampled by the next node at e+2. A frame is
three words with the frame bit high, which are a header (type, hop count, tag
and status), the register address and the data. A request is answered by
the node that receives it with hop count 0, and every other node forwards it
with the hop count lowered by one. The frame format and the register map are
given in the HORNET-LPM interface, Register ring.

A sensor code is read in three ring accesses, or more while the status is
polled:

#. Write ``SENSOR_CTRL`` (0x02) with the select in bits 2:1 and 1 in bit 0.
   This starts a conversion with a start pulse of one ring cycle.
#. Wait for the conversion, which takes 20 ring cycles (100 ns), or read
   ``SENSOR_STATUS`` (0x03) until bit 15 (done) is set.
#. Read ``SENSOR_STATUS``. Bits 9:0 hold the code, registered one ring cycle
   after the sensor's pins.

``SENSOR_STATUS`` is undefined after power-up until the first conversion
started through ``SENSOR_CTRL`` has finished, and a ring reset does not stop a
conversion. The meaning of the select values and the scale of the code are the
sensor's own. Its behavioural model returns 0x05A + 0x100 x select, which the
testbench checks.

Scan
----

Every flop of the function is on one of 16 chains, each within one clock
domain, and the RAMs are not scanned. The spare flops (Spare cells) are on no
chain. In the shift mode both clocks run at 200 MHz and
``scan_en`` is high, which also holds every clock gate open. ``scan_en`` must
be low in the func mode. The chain lengths below are those traced through the
routed netlist (run 013, own scan check at both grades).

.. list-table::
   :header-rows: 1
   :widths: 18 16 20 14 32

   * - Chains
     - Clock
     - Ports
     - Flops
     - Note
   * - 0, 1, 4, 6, 7, 9, 10, 12, 13
     - ``clk_core``
     - ``scan_in[i]``, ``scan_out[i]``
     - 740 each
     -
   * - 2, 3, 5, 8, 11, 14
     - ``clk_core``
     - ``scan_in[i]``, ``scan_out[i]``
     - 741 each
     - Inverting: ``scan_out[i]`` gives the complement of each bit shifted
       in, 741 cycles later.
   * - 15
     - ``clk_ring``
     - ``scan_in[15]``, ``scan_out[15]``
     - 144
     -

The chains hold 11,250 flops in all. The longest chain sets the shift time,
741 x 5 ns = 3.705 us for one load at 200 MHz. The own scan check shifted a
pattern through all 16 chains at once for 869 cycles and saw it come out of
every chain in order, with the polarity above (run 013).

Spare cells
-----------

The block holds clusters of unused cells for metal-only fixes. Each cluster
contains a scan flop on ``clk_core``, inverters, buffers, simple gates, a
tie-high cell and the tie-low cells that hold the spare inputs, and the
clusters nearest the ring node also contain a scan flop on ``clk_ring``. The
contents of a cluster, the number of clusters and the distance from any logic
cell to the nearest spare flop are given in the specification's section Spare
cells. Every spare instance is named ``spare_c<NN>_<kind><index>``, where
``NN`` is the number of its cluster.

Every spare input is on a tie net of its own cluster (``spare_c<NN>_tie<i>``),
driven by one of the cluster's tie-low cells, and every spare output is open.
The clock pin of a spare flop is on a leaf net of its clock's tree, and the
spare flops are on no scan chain. The spares are fixed in place and marked
dont_touch, so no step of the flow after their insertion moves, resizes or
removes them. The project's spare check holds the final layout to all of this
and checks that the router can reach every spare signal pin.

``make handoff`` lists the spares of the final layout in ``spares.csv``, one
row for each cell, and reads the list back against the final DEF.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Contents
   * - ``instance``
     - Instance name.
   * - ``master``
     - Cell master.
   * - ``threshold``
     - ``R``, ``L`` or ``SL``, from the master's suffix.
   * - ``x``, ``y``
     - Lower-left corner of the placed cell, in um.
   * - ``orientation``
     - Orientation of the placed cell, as in DEF.
   * - ``cluster``
     - Cluster number.
   * - ``clock_net``
     - Net on the clock pin of a flop, a leaf of the clock tree. Empty for
       other cells.
   * - ``clock``
     - Clock at the root of that net, ``clk_core`` or ``clk_ring``. Empty for
       other cells.

A metal-only fix takes its cells from the clusters nearest the logic that it
changes. For each spare input that it uses, the fix cuts the tie net at that
pin and connects the pin to its new signal, and it connects the spare's output
to its new loads. Only the layers that the specification's section Spare cells
names may change. A constant high is taken from the cluster's tie-high cell.
The timing models and parasitics of this hand-off do not include a fix, so the
block's views are built again from the changed layout.

Sensor
------

The sensor ``u_sensor`` (cell ``hornet_sensor``, 14 x 12 um) is placed R0 with
its lower-left corner at (100.332, 152.82) um, so its centre lies at
(107.332, 158.82) um (run 013, checked in the final DEF, as in release 1.1).
That is 40.0% of the width from the west edge and 35.01% of the height from
the south. The height is 0.06 um above the exact 35% because the corner sits
on a row of 0.27 um.

The keep-out spans x 95.332 to 119.332 um and y 147.82 to 169.82 um, the body
with 5 um on every side. It is a placement blockage and a routing blockage on
M1 to M5, and the block's rails and straps stop at its edge. It lies inside
the second-level row (y 10.304 to 176.904 um) and inside the second channel
(x 89.072 to 125.064 um), with 6.26 um to the west bank and 5.732 um to the
east bank for pin access. The sensor's signal pins are on M6 and its supply
pins on M7. The block's own buses cross the keep-out on M6 and M7. The chip
has no wiring inside the outline, so it needs no keep-out of its own over the
sensor.

The sensor's pins are timed on ``clk_ring`` against its own figures (setup
300 ps and hold 100 ps on ``start`` and ``sel``, 1.5 ns from the clock to
``code`` and ``done``), with parasitics extracted from the routed layout
(run 013, own sensor timing check). Both modes and both grades give the same
figures, because the ring clock runs at 200 MHz in each.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Worst setup slack (ps)
     - Worst hold slack (ps)
     - Modes
   * - SS
     - 3,240.0 (``code`` into the ring node)
     - 178.9 (``sel[1]``)
     - func, shift
   * - TT
     - 3,264.0 (``code`` into the ring node)
     - 83.6 (``sel[1]``)
     - func, shift
   * - FF
     - 3,275.0 (``code`` into the ring node)
     - 28.4 (``sel[1]``)
     - func, shift

Power
-----

VDD and VSS enter from the chip's bump array above the block, on M9. The
block's analysis feeds each rail at the bump points below, and each point
lies on an M9 strap of its net. VDD
and VSS alternate on a 40 um grid, offset from each other by 20 um in x and
in y (run 013, feed points of the sign-off configuration, which the own check
found on the layout's bumps).

.. list-table::
   :header-rows: 1
   :widths: 12 64 12

   * - Net
     - Bump points (um)
     - Count
   * - VDD
     - x = 17.332 + 40i (i = 0 to 6), y = 20 + 40j (j = 0 to 10)
     - 77
   * - VSS
     - x = 37.332 + 40i (i = 0 to 5), y = 40 + 40j (j = 0 to 9), except
       (117.332, 160)
     - 59
   * - VDD_SNS
     - (107.332, 157.22)
     - 1

The M9 straps of both nets between x 97.332 and 117.332 um are cut between
y 151.82 and 165.82 um to leave room for the sensor's own strap, so the VSS
site at (117.332, 160) has no bump. The chip's bumps must land on these
points, because the drop figures below hold for these feed points only.

M7, M6 and M5 carry finer straps under the M8 and M9 mesh, down to the rails
on M1 and M2 and to the RAMs' M4 supply stripes (run 013, final DEF).

The sign-off analysis is static, at the nominal 0.7 V, with the power of the
``workload`` bench run at the typical corner and ideal sources at the bump
points (run 013). Each RAM carries its model's power in that run and, on top
of it, the specification's load for the grade: 4.7 mW for each
``fakeram7_2048x39`` and 0.35 mW for each ``fakeram7_64x21`` at 1.4 GHz, and
4 mW and 0.3 mW at 1.2 GHz. VSS carries the return current of both supplies.

.. list-table::
   :header-rows: 1
   :widths: 11 9 11 11 15 10 33

   * - Rail
     - Grade
     - Load (mW)
     - Current (mA)
     - Worst drop
     - Limit
     - Worst point
   * - VDD
     - 1.4 GHz
     - 162.9
     - 232.7
     - 15.5 mV (2.21%)
     - 3%
     - ``u_allocator.u_owner_table.u_ram`` (188.569, 443.904) um
   * - VDD
     - 1.2 GHz
     - 139.4
     - 199.2
     - 13.3 mV (1.90%)
     - 3%
     - ``u_allocator.u_owner_table.u_ram`` (188.569, 443.904) um
   * - VSS
     - 1.4 GHz
     - 163.1
     - 232.9
     - 18.9 mV (2.70%)
     - 3%
     - ``u_allocator.u_owner_table.u_ram`` (188.569, 443.904) um
   * - VSS
     - 1.2 GHz
     - 139.6
     - 199.4
     - 16.2 mV (2.32%)
     - 3%
     - ``u_allocator.u_owner_table.u_ram`` (188.569, 443.904) um
   * - VDD_SNS
     - both
     - 0.2
     - 0.29
     - 0.474 mV (0.068%)
     - 1% at the sensor
     - ``u_sensor`` (106.108, 158.82) um

The own check on the sensor's supply, fed at the same bump with the sensor's
0.2 mW at the slow corner's 0.63 V, reads 1.007 mV (0.160%) at the sensor's
``VDD_SNS`` pin (run 013, both grades). It uses other sheet and via
resistances than the sign-off analysis and is the higher of the two.

These drops are measured from ideal sources at the bump points. The chip's own
drop from its supply to the bumps adds to them, so the limit is shared between
the two levels. Where the chip holds the same limit from its supply to the
block's cells, its own share at the bumps is what the block leaves. At
1.4 GHz that is 0.79% on VDD (3% less 2.21%) and 0.30% on VSS (3% less
2.70%), and at 1.2 GHz 1.10% on VDD and 0.68% on VSS. On ``VDD_SNS`` it is
0.84% at both grades (1% less the own check's 0.160%).

Supply mesh
~~~~~~~~~~~

The block's mesh on M8 and M9 is its own, and the chip connects to it on M9
only. In the abstract every M9 shape of ``VDD``, ``VSS`` and ``VDD_SNS`` is a
pin of its net (75 shapes, 37 for ``VDD``, 37 for ``VSS`` and 1 for
``VDD_SNS``, run 013), so a bump or a chip strap can land anywhere on them,
and a wire of another net over them is a short that the chip's router and DRC
see.

M8 is an obstruction over the whole outline. The block feeds its M8 from its
own M9 straps through the via arrays at their crossings, so the chip has no use
for M8 over the block. The M8 straps also run to the east and west edges, and
a connection there from the chip's M8 would feed the block from the side,
which the drop figures do not cover. The obstruction keeps every chip wire and
via off M8 inside the outline.

The straps below are 1.6 um wide. Positions are the centre lines of the
straps, measured from the block origin, so that for an instance placed R0 at
(X, Y) the chip's coordinate is X or Y plus the figure (run 013, final DEF of
release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 12 8 12 10 22 36

   * - Net
     - Layer
     - Direction
     - Pitch (um)
     - First strap (um)
     - Extent
   * - ``VDD``
     - M9
     - Vertical
     - 8
     - x = 1.332
     - 34 straps (x = 1.332 + 8k), y 0 to 453.6 um
   * - ``VSS``
     - M9
     - Vertical
     - 8
     - x = 5.332
     - 33 straps (x = 5.332 + 8k), y 0 to 453.6 um
   * - ``VDD``
     - M8
     - Horizontal
     - 8
     - y = 4
     - 57 straps (y = 4 + 8k), x 0 to 268.326 um
   * - ``VSS``
     - M8
     - Horizontal
     - 8
     - y = 8
     - 56 straps (y = 8 + 8k), x 0 to 268.326 um
   * - ``VDD_SNS``
     - M9
     - Vertical
     - One strap
     - x = 107.332
     - y 153.62 to 160.82 um, under the sensor's bump
   * - ``VDD_SNS``
     - M8
     - Horizontal
     - 5.6
     - y = 154.42
     - 2 straps, x 102.764 to 109.452 um, down to the sensor's M7 pins
   * - ``VSS``
     - M8
     - Horizontal
     - 5.6
     - y = 157.22
     - 2 straps of the sensor's ground, x 101.316 to 112.012 um

Over the sensor the core straps are cut to make room for its own. On M9 the
``VDD`` straps at x = 97.332, 105.332 and 113.332 um and the ``VSS`` straps at
x = 101.332, 109.332 and 117.332 um stop between y = 151.82 and 165.82 um. On
M8 the ``VDD`` straps at y = 156 and 164 um are open between x = 90.132 and
120.532 um, and the ``VSS`` straps at y = 152 and 160 um between x = 94.132
and 122.06 um. A short ``VSS`` strap on M9 (x 101.316 to 102.916 um, y 156.42
to 163.62 um) joins the two ground straps of the sensor and is a ``VSS`` pin
as well. Every supply shape of release 1.2 ends inside the outline, on every
layer. The first and last rows hold no cell, so no rail lies on the north or
south edge. The supply outline check found all 1,118,080 supply shapes of the
final DEF and every shape of the GDS inside the outline (run 013), so chip DRC
at the block's edge meets no shape of the block outside it. In releases 1.0.1
and 1.1 some supply shapes reached up to 0.023 um past the north and south
edges.

The chip's grid must match these straps wherever it meets them:

- Every ``VDD`` and ``VSS`` bump lands on an M9 strap of its own net. The drop
  figures hold for the feed points in the table above only, which lie where an
  M9 and an M8 strap of the net cross, so the chip's bump array must put its
  ``VDD`` sites at (X + 17.332 + 40i, Y + 20 + 40j) and its ``VSS`` sites
  20 um further in x and in y. The ``VDD_SNS`` bump lands on its strap, at
  (X + 107.332, Y + 157.22) for the figures given.
- A chip strap on M9 over the block lies on a block strap of the same net, no
  wider than it (x = X + 1.332 + 8k for ``VDD``, x = X + 5.332 + 8k for
  ``VSS``) and stops at the cuts over the sensor. Run through a cut, it would
  pass 0.4 um from the ``VDD_SNS`` strap, where M9 needs 1.0 um between wide
  straps. Straps on the pad layer above are free and connect only onto pins of
  their own net.
- The origin is placed on the placement grid (0.432 um in x, 2.16 um in y).
  On that grid the origin meets a given 40 um bump array exactly at most once
  in every 1,080 um in x and in y, and a given 8 um M9 strap grid at most once
  in every 216 um in x. Instances placed closer than this need bump sites of their own, or a drop
  analysis at the bump positions they get.

The sensor's ground joins the core ``VSS``. The chip brings ``VDD_SNS`` at core
voltage from its own supply to its one bump.

The hand-off read-back checks the abstract against the final DEF. All 10,758
M8 and M9 shapes of the DEF (straps, and the M8 and M9 layers of the vias)
lie on a pin of their net or under the M8 obstruction, every pin shape is
metal of its net, every feed point lies on a pin of its net, and the DEF has
no regular wiring on M8 or M9 (run 013).

Estimates
---------

These figures rest on views that give the typical corner only, or that were
written from the requirements rather than characterized, and they are
estimates:

- The slow and fast timing of every path that starts or ends at a RAM, and the
  clock tree's delay to the RAM clock pins. The kit's ``fakeram7_2048x39`` and
  ``fakeram7_64x21`` views give the typical corner only, and the constraints
  take them with a derate of 10% in place of 5%.
- The sensor's pin timing at every corner. Its Liberty files state the
  requirement's setup, hold and clock-to-output figures at each corner, and
  take the same 10% derate.
- The power and every static drop. Of the 162.9 mW on VDD at 1.4 GHz,
  137.7 mW is in the 16 banks and 8.5 mW in the two tables, and of the
  139.4 mW at 1.2 GHz, 117.8 mW and 7.3 mW (run 013). Each is the RAM
  model's typical power with the specification's load per RAM added. The
  sensor's 0.2 mW on ``VDD_SNS`` is the figure stated in its Liberty.

Sign-off status
---------------

Release 1.2 is signed off at both grades on one GDS. The whole sign-off runs
of run 013, at 1.4 GHz and then at 1.2 GHz, ended with these verdicts and
left no check unrun:

.. code-block:: text

   SIGNOFF PASS hornet_lpm_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hornet_lpm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 1.4 GHz configuration freezes the ports, pins, pin order and outline
against those of release 1.1, and its frozen check found no change in any of
them. The 1.2 GHz configuration takes the locked limits as they are and
freezes nothing. The earlier layout was signed off at 1.2 GHz only, in runs
009 and 010, and the ECO of release 1.1 in its own configuration in run 011.

The drc check ran 258 rules on 249 of the die's 1,242 windows, which the
sign-off command draws, so the windows that it did not draw are unchecked. The
168,901 markers in the 15 rules that stock blocks also break were not judged
(run 013, both grades). The earlier run 008 had failed drc on seven V6 cut
spacings at the sensor's ``code`` pins, and the router has kept V6 cuts 45 nm
apart since. The GDS holds every wire, via, pin and cell of the routed
database. Antenna, rebuilt, levels and faults had nothing to judge, because
the kit has no antenna rules and the block lists no rebuilt view, no hardened
macro and no fault, and at 1.2 GHz frozen had nothing to judge either. Record
wrote each run's 18 figures to the run table without comparing them.

The 28 checks that passed at both grades are lock, design, bench, coverage,
mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros,
grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions and goals, and at 1.4 GHz frozen
passed as well. Among them are the timing in both modes at the three
corners, the port registers' skew, the static drop on every rail and the LVS
of the routed layout, in which the RAMs and the sensor are black boxes taken
as their LEF pins. Both comparisons of the routed netlist, with the
synthesized netlist (equiv) and with the RTL (rtl), hold ``scan_en`` at 0 and
leave the scan outputs out. In the one with the RTL, 2,035 of the 34,752
compare points rest on 64 random runs of 20,000 cycles rather than on a
proof (run 013).

The project's own checks, which ``make signoff`` runs after each sign-off run,
passed on the same final DEF at both grades (run 013): the four-state run
after reset on the RTL and on the synthesized netlist, scan shift through all
16 chains, sensor pin timing in both modes at the three corners, the
``VDD_SNS`` drop at the sensor, the clock trees at the three corners, the
utilization (52.47% in the final layout), the share of super-low-threshold
cells (12,187 of 59,004 logic cells, 20.7%), the match of the configuration's
feed points with the layout's bumps and the supply shapes inside the outline.
The clock tree check first failed at 1.4 GHz against the bounds of the earlier
layout, on the insertion delay of ``clk_ring`` (213.3 ps at SS against at
least 230 ps), so ``make signoff`` exited 1. The bounds were restated for this
layout, and the check then passed at both grades. Only ``SIGNOFF PASS`` of the
whole sign-off run counts as sign-off.

Wide derivative
---------------

The wide derivative is the netlist of release 1.2 laid out again in a slot
that is wide and short, where four slices of a pipeline stand side by side
under the pipeline's lookup stage. Its function, ports, resets, register ring,
scan ports, speed grades and constraints are those described above, so this
section gives only what the layout changes. Its figures are those of run 016,
which built the derivative's final layout (final DEF SHA-256 ba9c908e...) and
its hand-off. They are read from that final DEF, from the hand-off views and
from the sign-off command's timing of both grades on the same DEF. The
derivative's sign-off verdicts, power and static drop are recorded with its
sign-off runs and are not repeated here.

Views of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

``make handoff LAYOUT=wide`` writes the derivative's views into
``build/handoff-wide/`` and reads each one back, as ``make handoff`` does for
the tall layout. The views, their file names, the cell name ``hornet_lpm`` and
the library names of the timing models are those of the tall layout (see
Views and Speed grades), so a chip that places both layouts must rename one
of them. The pin list is kept in the repository as ``doc/pins_wide.csv``
(``make pin-list LAYOUT=wide``). The abstract's read-back checks the
derivative's own bump points, and ``make handoff-drivers LAYOUT=wide`` writes
the driver comparison into ``build/handoff-wide/drivers/``. Run 016 built the
29 views and passed all 17 read-backs:

.. code-block:: text

   PASS handoff compare: 12 views, no port check where the model is optimistic by more than 1.0 ps
   handoff: 29 views in build/handoff-wide, 17 read back
   PASS abstract outline: 321 pin shapes and 8 obstruction shapes of hornet_lpm lie inside (0, 0) to (453.978, 268.11)

Outline and floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block is a rectangle of 453.978 x 268.11 um (121,716.0 um2, height over
width 0.591) with its origin at the lower-left corner. The core is the whole
die, with 993 rows of 0.27 um and 8,407 sites of 0.054 um (run 016, final
DEF). The orientation rules, the placement grid, the signal and supply layers
and the obstructions of the abstract are those of the tall layout (see
Outline). The sensor keeps its place at 40% of the width and 35% of the
height, so a mirrored instance moves it as in the tall layout.

The block is built in two horizontal regions (run 016, placed macros of the
final DEF).

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Region
     - y (um)
     - Contents
   * - Bank row
     - 0.032 to 166.632
     - The 16 banks in eight pairs with their bank ports and lanes in the
       channels, and the sensor in a gap of its own
   * - Band
     - 166.632 to 268.11
     - Lookup pipeline, sequencer, allocator and its two tables, ring node,
       the north pins

.. list-table::
   :header-rows: 1
   :widths: 12 12 22 22 32

   * - Pair
     - Banks
     - West bank x (um)
     - East bank x (um)
     - Channel x (um)
   * - 0
     - 0, 1
     - 0 to 20.33
     - 35.964 to 56.294
     - 20.33 to 35.964 (15.634)
   * - 1
     - 2, 3
     - 56.376 to 76.706
     - 92.34 to 112.67
     - 76.706 to 92.34 (15.634)
   * - 2
     - 8, 9
     - 112.752 to 133.082
     - 148.716 to 169.046
     - 133.082 to 148.716 (15.634)
   * - Sensor gap
     -
     -
     -
     - 169.046 to 194.022 (24.976)
   * - 3
     - 10, 11
     - 194.022 to 214.352
     - 225.612 to 245.942
     - 214.352 to 225.612 (11.26)
   * - 4
     - 12, 13
     - 246.024 to 266.354
     - 277.614 to 297.944
     - 266.354 to 277.614 (11.26)
   * - 5
     - 14, 15
     - 298.026 to 318.356
     - 329.616 to 349.946
     - 318.356 to 329.616 (11.26)
   * - 6
     - 4, 5
     - 350.028 to 370.358
     - 381.618 to 401.948
     - 370.358 to 381.618 (11.26)
   * - 7
     - 6, 7
     - 402.03 to 422.36
     - 433.62 to 453.95
     - 422.36 to 433.62 (11.26)

The banks are ``g_bank[0]`` to ``g_bank[15]`` as listed. The west bank of each
pair is placed R180 and the east bank MX, so that every bank turns its
read-data pins up to the band. The tables are placed R0 at x 235.98 and
245.484 um, y 256.512 um, under the update pins. The banks and tables
obstruct M1 to M4, and the block's own wiring crosses them on M5 to M7.

The sensor is placed R0 with its lower-left corner at (174.582, 87.75) um, so
its centre lies at (181.582, 93.75) um, 40.0% of the width from the west edge
and 34.97% of the height from the south (run 016, final DEF). The centre is
0.09 um below the exact 35% because the corner sits on a row of 0.27 um. The
keep-out spans x 169.582 to 193.582 um and y 82.75 to 104.75 um. It is a
placement blockage and a routing blockage on M1 to M5, as in the tall layout,
and lies inside the bank row and inside the sensor gap, 0.536 um from the bank
to its west and 0.44 um from the bank to its east.

Pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~

Every signal pin is a shape 0.084 um deep and 0.024 um wide on the die edge,
on M5 on the north and south edges and on M4 on the west and east edges
(run 016, final DEF). ``doc/pins_wide.csv`` gives the coordinates of each pin
in the same order as this table.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 22 52

   * - Edge
     - Layer
     - Pins
     - Span (um)
     - Order
   * - North
     - M5
     - 133
     - x 104.988 to 400.956
     - From the west end: ``clk_ring``, ``rst_ring_n`` (x 104.988 and
       109.02), ``lkp_req_valid``, ``lkp_req_key[0:21]``,
       ``lkp_rsp_valid``, ``lkp_rsp_hit``, ``lkp_rsp_next_hop[0:15]``,
       ``lkp_rsp_length[0:4]`` (x 115.356 to 220.668), ``clk_core``,
       ``rst_core_n`` (x 225.66 and 228.348), then ``upd_cmd_valid``,
       ``upd_cmd_data[0:63]``, ``upd_cmd_ready``, ``upd_cpl_valid``,
       ``upd_cpl_data[0:15]`` (x 233.052 to 400.956). Low bits first.
   * - West
     - M4
     - 17
     - y 254.412 down to 180.588
     - From the north end: ``ring_in_data[15:0]``, ``ring_in_frame``. High
       bits first.
   * - East
     - M4
     - 17
     - y 254.412 down to 180.588
     - From the north end: ``ring_out_data[15:0]``, ``ring_out_frame``, each
       at the height of the ``ring_in`` pin of the same bit. High bits first.
   * - South
     - M5
     - 33
     - x 26.364 to 429.804
     - From the west end, ``scan_in[i]`` with ``scan_out[i]`` 1.2 um east of
       it, at the mouth of a channel or of the sensor gap: chains 0 and 1
       from x 26.364, 2 and 3 from x 82.716, 4 at x 140.316, then 5, 6 and
       15 and ``scan_en`` in the sensor gap (x 177.324 to 185.148), 7 at
       x 219.372, 8 and 9 from x 270.204, 10 and 11 from x 322.188, 12 at
       x 375.372, 13 and 14 from x 426.204.

The pins of one interface keep to their neighbour's side. The lookup
pipeline and the table manager are north of the block, with the lookup pins
west of the middle and the update pins east of it. The ring's upstream slice
stands to the west and its downstream slice to the east, and since
``ring_out`` and ``ring_in`` of one bit stand at the same height, a slice's
outputs meet its east neighbour's inputs by straight M4 wires. The ring clock
and reset come from the chip on the north edge, and the tester's scan ports
are on the south edge, which carries no functional pin. The pitch is 2.304 to
2.352 um in the lookup group and 2.016 to 2.064 um in the update group on the
north edge, and 4.608 to 4.656 um on the west and east edges.

Clocks of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 16 20 50

   * - Clock
     - Period
     - Entry
     - Sinks
   * - ``clk_core``
     - 714.29 ps (1.4 GHz) or 833.33 ps (1.2 GHz) in func, 5 ns in shift
     - North edge, x 225.66 um
     - Every core register and the clock pins of the 18 RAMs
   * - ``clk_ring``
     - 5 ns
     - North edge, x 104.988 um
     - The ring-domain registers of the ring node and the sensor's clock pin

The port budgets count from the mean clock arrival at the block's registers,
as in the tall layout. The sign-off timing takes it as the latency of the
register nearest to the mean (run 016, the same at both grades), and the chip
balances each clock pin of the block as a sink with this insertion delay. The
own clock tree check was not run on this layout in run 016, so the trees'
insertion delay and skew by corner are not given here.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk_core``
     - 316.3
     - 242.8
     - 201.2
   * - ``clk_ring``
     - 222.7
     - 168.6
     - 137.4

Port timing of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets, the driving cell, the load, the uncertainties and the derates
are those of the tall layout (see Port timing), since both layouts take the
same constraints. The routed slacks below, in ps, are the worst at each corner
over the endpoints whose worst path starts or ends at a port of the group
(run 016, the sign-off command's slack check of each grade on the final DEF
with extracted parasitics, func mode, shift mode for the scan ports). As in
the tall layout, only the setup slacks of the lookup, update and reset ports
depend on the grade.

.. list-table::
   :header-rows: 1
   :widths: 19 9 9 9 9 9 9 9 9 9

   * - Ports
     - Setup SS 1.4 GHz
     - Setup TT 1.4 GHz
     - Setup FF 1.4 GHz
     - Setup SS 1.2 GHz
     - Setup TT 1.2 GHz
     - Setup FF 1.2 GHz
     - Hold SS
     - Hold TT
     - Hold FF
   * - Lookup inputs
     - 90.2
     - 185.2
     - 232.2
     - 155.7
     - 250.7
     - 297.7
     - 85.3
     - 49.8
     - 29.2
   * - Lookup outputs
     - 106.8
     - 173.3
     - 203.4
     - 166.7
     - 233.1
     - 263.2
     - 129.5
     - 90.0
     - 66.9
   * - Update inputs
     - 91.8
     - 194.7
     - 255.0
     - 168.0
     - 271.0
     - 331.2
     - 70.4
     - 41.3
     - 22.3
   * - Update outputs
     - 142.2
     - 229.2
     - 269.1
     - 218.5
     - 305.4
     - 345.3
     - 130.8
     - 86.4
     - 59.9
   * - Ring inputs
     - 1,879.6
     - 2,073.9
     - 2,182.6
     - 1,879.6
     - 2,073.9
     - 2,182.6
     - 52.2
     - 39.6
     - 30.5
   * - Ring outputs
     - 1,722.8
     - 1,953.5
     - 2,088.5
     - 1,722.8
     - 1,953.5
     - 2,088.5
     - 316.9
     - 220.9
     - 160.4
   * - Scan inputs (shift)
     - 2,182.7
     - 2,274.9
     - 2,327.6
     - 2,182.7
     - 2,274.9
     - 2,327.6
     - 73.1
     - 42.7
     - 26.3
   * - Scan outputs (shift)
     - 2,196.6
     - 2,287.3
     - 2,330.5
     - 2,196.6
     - 2,287.3
     - 2,330.5
     - 145.1
     - 101.2
     - 75.4
   * - Resets (one core period)
     - 257.3
     - 371.9
     - 434.6
     - 376.3
     - 490.9
     - 553.6
     -
     -
     -

The output times follow from these slacks as in the tall layout (see Port
timing) and are the same at both grades (run 016). The ring outputs on the
east edge leave up to 752.2 ps after the mean arrival at SS, against 566.8 ps
in the tall layout, and keep 1,722.8 ps of setup slack.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Outputs, from the mean arrival
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - Lookup outputs
     - 137.5 to 226.7
     - 98.0 to 160.2
     - 74.9 to 130.1
   * - Update outputs
     - 138.8 to 289.9
     - 94.4 to 202.9
     - 67.9 to 163.0
   * - Ring outputs
     - 324.9 to 752.2
     - 228.9 to 521.5
     - 168.4 to 386.5

Timing models of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's models are written from its routed database and compared
with its routed block as the tall layout's are (see Timing models). After
their margins, the released models of run 016 are at most 0.01 ps optimistic
at any port (the setup of ``lkp_req_key[5]`` in the 1.4 GHz func model at
TT). The largest margins have these causes (run 016), each the same at both
grades to within 0.01 ps.

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - Cause
     - Ports
     - Margin at SS, TT, FF (ps)
   * - The reset bound of one core period ignores clock latency, while the
       model counts its setup from the clock pin
     - ``rst_core_n``, ``rst_ring_n``
     - 201.3, 154.0, 126.0
   * - The crossing bound from ``clk_core`` to ``clk_ring`` ignores clock
       latency, in shift mode only
     - ``scan_en``
     - 201.9, 154.5, 126.3
   * - The driving ``BUFx4`` sees the pin's whole capacitance in the model
       (up to 18.7 fF, at ``ring_in_data[5]``), so the model's input arrives
       late
     - ``ring_in_data``, ``ring_in_frame``, ``scan_in`` (hold)
     - 7.7, 7.6, 5.9

In the derivative the largest of these margins are at the ring inputs on the
west edge, and in the tall layout they were at ``upd_cmd_data`` (4.0 ps at
SS). The ring clock's pin has 4.5 fF at SS against 9.0 fF in the tall layout,
and the margins at the ring outputs stay under 1 ps. The same causes leave the
model's setup at the inputs up to 9.4 ps tighter than the block's
(``ring_in_data[5]`` at SS), which is left as it is.

``make handoff-drivers LAYOUT=wide`` compared the func models at SS of both
grades with the block again under constraints with another input driver
(run 016). With the constraints' own ``BUFx4`` it gave the hand-off's port
slacks again, with a ``BUFx16f`` the models are at most 0.3 ps optimistic, and
with a ``BUFx2`` they are 2.6 ps optimistic at the setup of ``rst_core_n`` and
``rst_ring_n`` and 1.5 ps at the hold of ``ring_in_data[6]``. A chip that
drives these pins with cells weaker than ``BUFx4`` must add that margin
itself, as for the tall layout.

Supplies and bumps of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The supplies are those of the tall layout. VDD and VSS enter from the chip's
bumps on M9, ``VDD_SNS`` comes at core voltage from its own bump, and the
sensor's ground joins the core ``VSS``. The derivative's analysis feeds each
rail at the bump points below, which are those of its sign-off
configurations, and the hand-off read-back found every point on an M9 pin of
its net (run 016).

.. list-table::
   :header-rows: 1
   :widths: 12 64 12

   * - Net
     - Bump points (um)
     - Count
   * - VDD
     - x = 11.582 + 40i (i = 0 to 11), y = 20 + 40j (j = 0 to 5), except
       (171.582, 100)
     - 71
   * - VSS
     - x = 31.582 + 40i (i = 0 to 10), y = 40 + 40j (j = 0 to 5)
     - 66
   * - VDD_SNS
     - (181.582, 92.15)
     - 1

The VDD columns stand 10 um west of the sensor's centre and every 40 um from
there, and the VSS sites 20 um further in x and in y. The VDD strap at
x = 171.582 um is cut around the sensor's own straps, so the VDD site at
(171.582, 100) has no bump.

The mesh on M8 and M9 is built as in the tall layout, laid out again from the
sensor's centre. In the abstract every M9 shape of ``VDD``, ``VSS`` and
``VDD_SNS`` is a pin of its net (121 shapes, 60 for ``VDD``, 60 for ``VSS``
and 1 for ``VDD_SNS``, run 016), and M8 is an obstruction over the whole
outline. The straps below are 1.6 um wide, and positions are their centre
lines from the block origin (run 016, final DEF).

.. list-table::
   :header-rows: 1
   :widths: 12 8 12 10 22 36

   * - Net
     - Layer
     - Direction
     - Pitch (um)
     - First strap (um)
     - Extent
   * - ``VDD``
     - M9
     - Vertical
     - 8
     - x = 3.582
     - 57 straps (x = 3.582 + 8k), y 0 to 268.11 um
   * - ``VSS``
     - M9
     - Vertical
     - 8
     - x = 7.582
     - 56 straps (x = 7.582 + 8k), y 0 to 268.11 um
   * - ``VDD``
     - M8
     - Horizontal
     - 8
     - y = 4
     - 33 straps (y = 4 + 8k), x 0 to 453.978 um
   * - ``VSS``
     - M8
     - Horizontal
     - 8
     - y = 8
     - 33 straps (y = 8 + 8k), x 0 to 453.978 um
   * - ``VDD_SNS``
     - M9
     - Vertical
     - One strap
     - x = 181.582
     - y 88.55 to 95.75 um, under the sensor's bump
   * - ``VDD_SNS``
     - M8
     - Horizontal
     - 5.6
     - y = 89.35
     - 2 straps, x 177.014 to 183.702 um, down to the sensor's M7 pins
   * - ``VSS``
     - M8
     - Horizontal
     - 5.6
     - y = 92.15
     - 2 straps of the sensor's ground, x 175.556 to 186.262 um

Over the sensor the core straps are cut to make room for its own. On M9 the
``VDD`` straps at x = 171.582, 179.582 and 187.582 um and the ``VSS`` straps
at x = 175.582, 183.582 and 191.582 um stop between y = 86.75 and 100.75 um.
On M8 the ``VDD`` straps at y = 92 and 100 um are open between x = 164.382 and
194.782 um, and the ``VSS`` straps at y = 88 and 96 um between x = 168.382
and 196.31 um. A short ``VSS`` strap on M9 (x 175.556 to 177.156 um, y 91.35
to 98.55 um) joins the two ground straps of the sensor and is a ``VSS`` pin as
well. The hand-off read-back found all 10,652 M8 and M9 shapes of the final
DEF on a pin of their net or under the M8 obstruction, every pin shape on
metal of its net, and no regular wiring on M8 or M9 (run 016).

The chip's grid meets these straps under the rules of the tall layout (see
Supply mesh), with the derivative's positions. Its ``VDD`` bumps land at
(X + 11.582 + 40i, Y + 20 + 40j) for an instance placed R0 at (X, Y), its
``VSS`` bumps 20 um further in x and in y, and the ``VDD_SNS`` bump at
(X + 181.582, Y + 92.15). A chip strap on M9 over the block lies on a block
strap of its net (x = X + 3.582 + 8k for ``VDD``, x = X + 7.582 + 8k for
``VSS``) and stops at the cuts over the sensor. The origin on the placement
grid meets a given 40 um bump array exactly at most once in every 1,080 um in
x and in y, so slices that stand side by side at a smaller pitch need bump
sites of their own, or a drop analysis at the bump positions they get.

Differences from the tall hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Tall layout
     - Wide derivative
   * - Hand-off folder and pin list
     - ``build/handoff/``, ``doc/pins.csv``
     - ``build/handoff-wide/``, ``doc/pins_wide.csv``
   * - Outline
     - 268.326 x 453.6 um, height over width 1.69
     - 453.978 x 268.11 um, height over width 0.591
   * - Banks
     - Two rows of eight, the band between them
     - One row of 16 on the south edge, the band above it
   * - Lookup pins, ``clk_core``, ``rst_core_n``
     - West edge
     - North edge
   * - ``ring_in``, ``ring_out``
     - North edge, south edge
     - West edge, east edge, at equal heights
   * - ``clk_ring``, ``rst_ring_n``
     - North edge, with the ring inputs
     - North edge, west of the lookup pins
   * - Scan pins
     - South edge, beside the ring outputs under the sensor channel
     - South edge, at the channel mouths and the sensor gap
   * - M9 straps
     - ``VDD`` x = 1.332 + 8k, ``VSS`` x = 5.332 + 8k
     - ``VDD`` x = 3.582 + 8k, ``VSS`` x = 7.582 + 8k
   * - Bump points
     - 77 ``VDD``, 59 ``VSS``, ``VDD_SNS`` at (107.332, 157.22)
     - 71 ``VDD``, 66 ``VSS``, ``VDD_SNS`` at (181.582, 92.15)
   * - Mean arrival of ``clk_core`` at SS
     - 304.7 ps
     - 316.3 ps
   * - Largest model margin from pin capacitance
     - 4.0 ps at ``upd_cmd_data`` (hold, SS)
     - 7.7 ps at ``ring_in_data`` (hold, SS)
