=====================
tsmon specification
=====================

tsmon monitors one 40 Gb/s MPEG-2 transport stream for compliance with the
buffer model of the transport stream system target decoder (T-STD). It receives
the stream on four bonded 64b/66b lanes from the SerDes PHYs, rebuilds the
188-byte packets, follows the transport, multiplex and elementary stream
buffers (TB, MB and EB) of up to 1,024 elementary streams, and checks the
program clock references. Each error is reported as an event record, and the
packet that caused it can be sent whole to the capture DMA. The chip contains
two copies of the block, one for each probe port.

The block is hardened flat in ASAP7 at a core clock of 1.125 GHz. It holds
about 50,000 placed instances and 14 SRAM macros and is routed on M1 to M7.
The ports, registers and stream formats are specified in the interface
document (*tsmon interface*), and the notes for the chip integrator are in
*tsmon integration notes*.

Data flow
=========

Each lane receiver runs on the recovered clock of its lane. It finds the block
boundaries, descrambles the payload, recognizes the alignment markers, stamps
each marker with the 27 MHz tick count and writes the blocks into its elastic
buffer. On the core side, deskew reads the four buffers, aligns the lanes on
their markers, removes idle blocks and markers, and passes on one stream of
64-bit words in lane order, each with an arrival time.

The parser finds the sync bytes and rotates the words so that each packet
starts at byte 0 or byte 4 of a word. It decodes the packet headers, looks the
PID up in the filter, writes the rotated words into staging and issues one
descriptor for each packet that matches a filter rule. The context engine
updates and checks the buffer state of the packet's context, gives a verdict
for each packet and pushes at most one event record for each operation. Capture
reads the packets that the verdicts select out of staging and sends them as
capture frames. Records and frames leave on two AXI4-Stream ports to the
capture DMA. You configure the block and read its statistics through the
register ring.

The data moves west to east across the floorplan, from the lane pins to the
deskew and parser in the south arm, then back into the engine at the centre
and down to the stream ports on the south edge.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 18 60

   * - Unit
     - Clock
     - Function
   * - ``lane_rx`` (four)
     - ``rx_clkN``
     - Block lock, descrambler, alignment markers, arrival stamps, write side
       of the elastic buffer
   * - ``elastic_buffer`` (four)
     - ``rx_clkN`` and ``core_clk``
     - 64x64 two-clock macro with Gray pointers each way and a 64x2 register
       array for the block kind and marker tag
   * - ``deskew``
     - ``core_clk``
     - Read side of the elastic buffers, marker alignment, lane stamp
       correction, bond state
   * - ``timebase``
     - ``core_clk``
     - 27 MHz tick, local time, Gray tick count to the lanes
   * - ``ts_parser``
     - ``core_clk``
     - Sync search and byte rotation, TS header and continuity counter,
       adaptation field and PCR, PES PTS and DTS, section headers, PID filter,
       descriptors
   * - ``staging``
     - ``core_clk``
     - 128x64 two-port macro that holds packet words until capture
   * - ``context_engine``
     - ``core_clk``
     - Read-modify-write of 1,024 contexts, buffer model checks, sweep, bank
       clear after reset
   * - ``program_table``
     - ``core_clk``
     - 32x46 macro with each program's offset from local time, and a 32-entry
       register array with drift and last PCR arrival
   * - ``event_queue``
     - ``core_clk``
     - EVENT_DEPTH records and their credits
   * - ``capture`` and two ``axis_out``
     - ``core_clk``
     - Capture frames, output registers and skid buffers
   * - ``reg_ring`` and ``reg_file``
     - ``ring_clk`` and ``core_clk``
     - Ring node, request crossing into the core, configuration and statistics

.. list-table:: Memories
   :header-rows: 1
   :widths: 34 28 10 28

   * - Use
     - Macro
     - Count
     - Clocks
   * - Lane elastic buffers
     - ``fakeregfile_64x64``
     - 4
     - write ``rx_clkN``, read ``core_clk``
   * - Payload staging
     - ``fakeregfile_128x64``
     - 1
     - ``core_clk`` on both ports
   * - Context fill state
     - ``fakeram_256x128``
     - 4
     - ``core_clk``, single port
   * - Context timing state
     - ``fakeram_256x64``
     - 4
     - ``core_clk``, single port
   * - Program table
     - ``fakeram_32x46``
     - 1
     - ``core_clk``, single port

The macros come with typical-only timing views (218 ps clock to output, 50 ps
setup and hold), which sign-off derates by 10%. The project writes its own
simulation model of each macro kind. Figures that rest on these views are
estimates. A read of an unwritten row gives X in four-state simulation, and no
control output may depend on one.

Time
----

All times inside the block are counts of 27 MHz ticks modulo 2^32, called local
time, which the timebase derives from the core clock (1,125 MHz / 27 MHz =
125/3). A PCR is taken as base × 300 + extension,
and a PTS or DTS as value × 300, both modulo 2^32. Since 2^33 × 300 is a
multiple of 2^32, the wrap of the 33-bit base vanishes in this form. A time a
is later than a time b when (a - b) mod 2^32 lies in [1, 2^31).

Throughput
----------

A packet is 188 bytes, which is 23.5 words of 64 bits. Consecutive packets
therefore start four bytes apart within a word. A packet that starts at byte 5,
6 or 7 would touch 25 words, and two such packets in a row would need 49 word
slots. The parser therefore rotates the stream by the sync byte offset. After
the rotation each packet starts at byte 0 or byte 4 and touches 24 words, and
the word shared by two packets is handled in both.

The block is specified for one packet every 24 core cycles, which is 1,125 MHz
/ 24 = 46.9 M packets/s. A full link carries four lanes of 156.25 MHz × 64 bits
less one marker block in 2,048, which is 26.6 M packets/s or one packet every
42.3 core cycles. The core therefore has 76% of headroom over the link.

Because nominal lanes cannot show the core rate, the workload run of the
testbench ends with a capacity phase in which the testbench raises the four
lane clocks to about 280 MHz. It then sends at least 256 packets on one context
with a continuity error in each, and prints ``FIGURE core_cycles_per_packet
N``, where N is the number of core cycles from the first to the last of their
events divided by the number of events less one. N must not exceed 24.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 16 26 28 30

   * - Clock
     - Frequency
     - Source
     - Relation
   * - ``core_clk``
     - 1.125 GHz (888.8 ps)
     - Chip PLL in the notch
     - Asynchronous to all others
   * - ``rx_clk0`` to ``rx_clk3``
     - 156.25 MHz ±100 ppm (6.399 ns at the fast end)
     - Recovered clock of each lane's PHY
     - Asynchronous to each other and to the core
   * - ``ring_clk``
     - 100 MHz
     - Register ring of the chip
     - Asynchronous
   * - ``scan_clk``
     - 100 MHz
     - Tester
     - Shift mode only

The block has two modes. In ``func`` the functional clocks run, and
``test_mode`` and ``scan_en`` are low. In ``shift`` both are held high by case
analysis, the clock mux of each domain selects ``scan_clk``, and only
``scan_clk`` runs. Timing is closed at the slow corner (SS, 0.63 V, 100 C) with
5% on-chip variation, and hold also at the fast corner. The setup uncertainty
is 3% of each period (26.7 ps for the core, 192 ps for the lanes, 300 ps for
the ring and scan clocks) and the hold uncertainty is 8 ps.

Lane receivers and deskew
=========================

The lanes carry the transport stream as 64b/66b blocks, distributed round-robin
from lane 0, with an alignment marker on all four lanes every 2,048 blocks of
each lane. Deskew tolerates up to 32 blocks of skew between lanes. The
corrected stamps of the four lanes agree within one 27 MHz tick at up to 32
blocks of skew and ±100 ppm. When any lane leaves the bond, deskew stops
reading and sends a gap mark to the parser, which drops the packet in flight.

.. include:: units/lanes.rst

Elastic buffer depth
--------------------

Each elastic buffer holds 64 words. Deskew can align the lanes only once the
marker of the latest lane has arrived, and at that point the earliest lane
holds up to 32 blocks in its buffer. The write side can count up to seven words
more than the read side shows: one word that the read side has not seen yet
and six reads that the write side has not seen yet (see Elastic buffer). That
leaves 64 - 32 - 7 = 25 words of slack above the skew, from which deskew's
pauses at alignment and at each marker group are taken. The nearly full limit
under Bond limits drops the bond at 56 words seen, 24 words above the skew,
against a peak of 12 words beyond the skew in the testbench.

All four lanes carry the transmitter's block rate, so the ±100 ppm tolerance
is common to them and does not change the leads. At nominal rates the lanes
deliver 4 × 156.25 MHz = 625 M words/s in all, while deskew reads up to one
word per core cycle (1,125 M words/s), so the occupancy beyond the skew drains
within a few groups. In the capacity phase of the workload run the lanes offer
4 × 280 MHz = 1,120 M words/s, close to the deskew limit, and the occupancy
must then stay within the slack.

Parser and staging
==================

The parser works on the rotated word stream described under `Throughput`_. It
writes at most one rotated word per cycle into staging and issues a packet's
descriptor two to six cycles after the packet's last word is written. The descriptor
carries the staging address of the packet's first word and whether the packet
starts at byte 4.

.. include:: units/parser.rst

Context engine
==============

The context engine keeps the state of 1,024 contexts and handles one operation
per cycle. An operation is a packet descriptor, a link-gap mark or a sweep of
one context. The engine is specified, stage by stage, with cycle-accurate
contracts of precondition, action and postcondition in the manner of
*Specification-Driven Testbench Development for Synchronous Parallel-Pipeline
Designs*, Section III.

The fill state of a context takes 128 bits in one of four ``fakeram_256x128``
banks, and its timing state takes 64 bits in one of four ``fakeram_256x64``
banks, 192 bits in all. Context bits [1:0] select the bank pair and bits [9:2]
the row. The allocation of each bit is given under Stored state below.

.. include:: units/context_engine.rst

Verdict deadline
----------------

Packets take priority over sweeps, and a younger operation on the same context
takes the older one's write data by forwarding. A packet therefore issues in
C0 in the cycle its descriptor arrives, two cycles after its last word is
written to staging, and its verdict is formed in C9, 2 + 9 = 11 cycles after
that write. It leaves the engine in the following cycle. A packet whose last
words arrive after a pause gets its descriptor up to four cycles later, so
that ``desc_soon`` still leads it by ten cycles, and its verdict leaves at
most 16 cycles after the write. A packet whose descriptor comes in the cycle
after a gap descriptor, which only a packet that did not wait can do, is held
one cycle in C0 (*context engine*, Sweep issue), and its verdict leaves 13
cycles after the write. The verdict is due
within 20 cycles of the staging write of the packet's last word. The worst
case, a descriptor that waits behind a sweep of its context, is derived under
Pipeline above and meets that bound. The staging slack under `Capture`_ is
derived from the 20 cycles.

Sweep lag
---------

The sweep applies late EB removals and the residence limit. It must visit
each context at least once in 100 us, which allows 100 us × 1,125 MHz / 1,024
= 110 cycles per context, and the engine issues one sweep every 64 cycles. A
due sweep waits at most 4,096 cycles for a free event queue entry, so while
``evt_tready`` stays low the visit stretches to 3.9 ms but stays within the
2^18 ticks that a context's stored update time can tell. A
sweep operation runs at the sweep time, which is local time less SWEEP_LAG,
and not at local time. A packet is timed by the arrival of its last word.

SWEEP_LAG must be longer than the longest delay from a packet's arrival stamp
to its operation in the engine. A word waits at most 64 words of its lane in
the elastic buffer, 64 × 0.1728 = 11.1 ticks, and the stamps add up to one tick
of disagreement and the synchronizer's sampling. The pipeline from the buffer
to C0 takes well under one tick (41.7 core cycles). The delay therefore stays
below 13 ticks, and the reset value of 32 ticks leaves more than twice that. A
larger SWEEP_LAG delays the sweep's findings by the same amount.

A context's time does not run backwards. An operation whose time is earlier
than the context's last update leaks nothing (the elapsed time is 0), and the
context keeps its later time. The lag and this rule answer finding S1 of
*tsmon design review*.


.. include:: units/events.rst

Queue depth and port stalls
---------------------------

EVENT_DEPTH is chosen at the first synthesis, within the accepted range, to
bring the placed instance count closest to 50,000, and the first placement
confirms it. The depth sets how long ``evt_tready`` may stay low before a
packet event is lost. If each packet at full link rate raised an event, 8
entries would last 8 × 42.3 = 338 cycles (300 ns), 16 entries 677 cycles
(600 ns) and 24 entries 1,015 cycles (900 ns). A running port sends a record
every four cycles, about ten times the packet rate of the link.

Capture
=======

Capture sends the packets that the verdicts select on the capture port. It
reads staging by verdict rather than at a fixed distance behind the writer,
which answers finding S2 of *tsmon design review*.

.. include:: units/capture.rst

Staging depth and capture slack
-------------------------------

Staging holds 128 words, and a packet occupies 24 of them. The writer advances
at most one word per cycle, and the verdict is due at most 20 cycles after the
packet's last word. When capture may first read a packet, its first word is
therefore at most 24 + 20 = 44 words behind the writer, and 128 - 44 = 84
words remain as slack for frames queued ahead and for stalls of
``cap_tready``. With a verdict that leaves the engine 12 cycles after the last
word, the slack is 128 - 36 = 92 words. At full link rate the writer advances
23.5 words in 42.3 cycles, and the slack lasts about 150 cycles of stall. In
the capacity phase the writer advances about one word per cycle, and the slack
lasts about 84 cycles.

A frame is 24 beats because the packet slot is 24 cycles. At one capture per
packet, capture then keeps pace with the parser.

.. include:: units/registers.rst

Resets
======

Each reset input is active low, asserts asynchronously and is released through
a two-stage synchronizer into each clock it reaches. In ``test_mode`` the
synchronizers pass the reset input straight through. A reset of one domain
clears that domain alone. Each two-clock interface (elastic buffer N, the tick
synchronizer of lane N and the ring to core handshake) is reset on each side by
the AND of both raw resets, synchronized into that side's clock. The ring node
is the exception. It takes ``core_rst_n`` as a level through a two-flop
synchronizer on ``ring_clk``, because its access decisions depend on the core
reset, and that level clears its side of the handshake. A reset of
either domain therefore clears both sides of the interface, and neither side
sees a pointer or tick count step by more than one Gray code.

.. list-table::
   :header-rows: 1
   :widths: 14 40 10 36

   * - Reset
     - Clears
     - Minimum
     - Behaviour
   * - ``core_rst_n``
     - The core domain, both sides of each elastic buffer, the tick
       synchronizers of the lanes and both sides of the ring to core handshake
     - 100 ns
     - After release the engine clears the eight banks in 256 cycles and the
       program table, then raises ready, and only then is input taken in.
       Until ready, deskew holds the bond down and discards the words in the
       buffers. While the core is in reset the ring node answers each access
       with an error and performs none.
   * - ``rx_rst_nN``
     - Lane N and both sides of its elastic buffer
     - 64 ns
     - The bond drops, which gives a link gap, and returns at the first
       marker alignment after the lane has locked again. The other lanes and
       the core keep running.
   * - ``ring_rst_n``
     - The ring node and both sides of the ring to core handshake
     - 100 ns
     - An open access is dropped without a response.

Each minimum is ten periods of the slowest clock that the reset must clear
(``ring_clk`` for the core and ring resets, the lane clock for a lane reset).
That covers the two-stage release of the synchronizers it reaches, with room
for the handshakes behind them. No port accepts a transfer while the logic
behind it is in reset. The stream ports hold ``tvalid`` low during a core
reset, and ``ring_out_valid`` is low during a ring reset.

Floorplan
=========

The outline is an L. The chip PLL sits in a notch at the north-east corner,
which takes one third of the width and 40% of the height. The notch carries
hard placement and routing blockages on M1 to M7, and the hand-off LEF
describes the L with an OVERLAP shape. ``core_clk`` enters on the west face of
the notch, at its south end.

The first estimate of the bounding box is 230 by 200 um. The notch then
measures 76.7 by 80 um, and the L covers 46,000 - 6,133 = 39,867 um², which is
0.867 of the box. The box is fixed from the projected placed area, which is
the synthesized cell area times 1.25, plus hold buffers, taps and the macros,
divided by 0.53 (the utilization target) and by 0.867. The 14 macros take
9,712 um² (4 × 1,404.5 + 4 × 702.2 + 4 × 234.1 + 280.9 + 68.1 from the kit
LEF sizes).

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 30 46 12 12

   * - Edge
     - Pins
     - Count
     - Length at 230 by 200 um
   * - West
     - Lanes 0 to 3 in the PHY's order, lane 0 at the south, each clock in
       the middle of its data
     - 272
     - 200 um
   * - South
     - Event and capture streams
     - 134
     - 230 um
   * - North edge of the west arm
     - Register ring
     - 36
     - 153 um
   * - West face of the notch
     - ``core_clk`` and ``core_rst_n`` at its south end, with ``scan_clk``,
       ``scan_en`` and ``test_mode`` beside them
     - 5
     - 80 um
   * - East edge of the south arm
     - ``scan_in`` and ``scan_out``
     - 16
     - 120 um

.. list-table:: Placement by region
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - West band, about 45 um wide
     - Lane receivers in bands from lane 0 at the south, each elastic buffer
       macro in MY at the east side of the band at its lane's height
   * - South arm, east of the notch's west face
     - Timebase, read side of the elastic buffers, deskew and parser
   * - Centre
     - Four columns, each a fill bank above its timing bank, in two facing
       pairs (MY on the left, R0 on the right) around two channels of engine
       logic, with the program table beside them
   * - South strip along the stream pins
     - Staging macro, capture, event queue and both stream ports
   * - North of the west arm
     - Ring node and register file

A column of one fill bank over one timing bank is 16.7 um wide and 126 um
tall. The macros keep R0 or MY orientation, because their pins are on M4 at
one edge, and face the logic they serve. They sit on the manufacturing grid
with room at each pin edge for hold buffers, and their channels carry soft
blockages. Elastic buffer read data is registered at the macro and again in
deskew. The output registers of the stream ports sit within 30 um of their
pins.

Spare cells
-----------

The block carries spare cells, so that a logic fix after tape-out can be made
in the metal layers alone. They are added after global placement and its tie
repair, and the detailed placer legalizes them with the rest of the logic.
There are 80 gate clusters and 27 spare flip-flops, 987 spare cells in all,
or about 1% of the 103,119 standard cells of run r21. Each cluster and each
spare flip-flop has a tie-low cell of its own, 107 tie cells in all.

.. list-table:: Spare cells
   :header-rows: 1
   :widths: 16 34 16 16

   * - Kind
     - Cell
     - Per cluster
     - In all
   * - ``nand2``
     - NAND2x1_ASAP7_75t_R
     - 2
     - 160
   * - ``nor2``
     - NOR2x1_ASAP7_75t_R
     - 2
     - 160
   * - ``inv``
     - INVx2_ASAP7_75t_R
     - 3
     - 240
   * - ``aoi21``
     - AOI21x1_ASAP7_75t_R
     - 1
     - 80
   * - ``oai21``
     - OAI21x1_ASAP7_75t_R
     - 1
     - 80
   * - ``xor2``
     - XOR2x1_ASAP7_75t_R
     - 1
     - 80
   * - ``ao22``
     - AO22x1_ASAP7_75t_R
     - 1
     - 80
   * - ``buf``
     - BUFx4_ASAP7_75t_R
     - 1
     - 80
   * - ``sdf``
     - SDFHx1_ASAP7_75t_R
     - none
     - 27

The kit has no 2-input mux cell. An AO22 with one of its cluster's inverters
on the select serves as one, which is why a cluster has a third inverter.

The clusters and flip-flops are shared out among the units in proportion to
their cells, with at least one cluster and one flip-flop for each unit. A cell
whose name carries no unit counts for the unit with most named cells in its
10 um square, or in the nearest square that has any. Within a unit, the cells are cut into parts of equal count,
always across the longer side, and each cluster starts at the cell nearest
the centre of its part. A unit of fewer than 50 named cells, such as a clock
mux or a reset synchronizer, is counted by location in the same way.

Every input of a spare is tied low and every output is left open. The gates,
the tie cells and the tie nets are dont_touch, so that no repair removes,
resizes or buffers them. Their supplies are connected before that, because
``global_connect`` skips a dont_touch instance. The spare flip-flops are not
dont_touch, because a dont_touch register stops the clock tree builder
(ODB-0370). Each is clocked by the ungated clock of the nearest register, so
it adds one sink to that domain's tree. A flip-flop with its clock pin tied
low would be reported as an unclocked register by ``check_setup``, which the
flow's constraint check and the sign-off's ``constrained`` check both forbid.
The spare flip-flops are on no scan chain.

The distance from a register to the nearest spare of each kind is bounded. The
L leaves about 39,000 um² to the standard cells, so a gate cluster serves
490 um² and a spare flip-flop 1,440 um². The far corner of a square of that
area lies its side away from the centre, and twice that allows for the uneven
shape of the parts. This gives 45 um to each gate kind and 80 um to a spare
flip-flop. On the kit's signal wire (0.0323 kOhm and 0.173 fF per um) a 45 um
wire adds about 6 ps and an 80 um wire about 18 ps.

Clocking
========

Each domain clock passes a ``clock_mux`` at its root, which selects
``scan_clk`` when ``test_mode`` is high. The lane, ring and core trees are
built separately. At SS, TT and FF, each domain must meet 80 ps of skew and
350 ps of insertion delay, counted from the edge at the clock port to the
register and macro clock pins, so the port's driver, the port wire and the
root mux count. The lane trees must stay under 250 ps (see `Timing budgets`_).
Every pin of a clock tree, from the mux to the clock pins, must have a slew of
at most 60 ps, and the trees are built for that limit at SS. Clock gates are
``clock_gate`` instances, and they take ``scan_en`` on their test enable.

Every clock mux is fixed on the row site next to its clock pin and mapped to
the SLVT AO22x2, so that no port drives a long wire. The mux select
(``test_mode``) is buffered beside each mux by an SLVT BUFx4, and the select
inverter is moved there too. The select is static, but the timer gives the mux
output the slew of every input arc, and ``test_mode`` reaches the muxes
straight from its port with an edge of over a nanosecond. Each lane and ring
mux drives one SLVT BUFx16f fixed beside it. All trees are built from the
floorplan by ``flow/clock_tree.tcl``, which finds the muxes, clock gates and
sinks by query. OpenROAD's tree builder is not used.

Core tree
---------

``core_clk`` enters at the inner corner of the L, so every core sink lies to
the west or the south of the root. The root buffer, an SLVT BUFx24, sits
beside the mux. The sinks are split by weight, where a clock gate weighs as
many registers as it clocks and stands at the centre of its registers. Each
split cuts the longer side of a group at its weighted median. Three trunk
levels of BUFx24 follow, one at the weighted centre of each half, quarter and
eighth. A trunk segment longer than 100 um gets a BUFx24 repeater halfway.
The trunk nets carry a non-default rule of double spacing on every routing
layer and 2.5 times the width on M7 (``clock_trunk``), since the deck bars an
even multiple of the minimum width there.

Below each eighth, the sinks are split again into groups, and each group gets
a buffer at its centre. The levels are listed below. The span of a group is
the width plus the height of its sinks. The span limits keep each tap and
branch net short, because the wire's resistance slows the far end of a long
net more than any driver can make up.

Global routing assigns layers by resistance (``-resistance_aware``), which
takes the clock nets and the most critical tenth of the signal nets to M6 and
M7. The tree is therefore built with its wires estimated on M6 (11.9 ohm/um),
not on M5 (19.3 ohm/um).

.. list-table:: Levels below the trunk
   :header-rows: 1
   :widths: 20 24 56

   * - Level
     - Cell
     - Group
   * - Tap
     - BUFx24 SLVT
     - at most 1,100 registers within 100 um
   * - Branch
     - BUFx24 SLVT
     - at most 100 registers within 60 um
   * - Leaf
     - BUFx16f SLVT
     - at most 24 registers within 24 um

A group whose buffer would drive more than 12 groups of the level below is
split in two, since on routed wires a tap that drove 16 branch inputs gave its
far inputs slow edges. A tap, a gate tap or a gate that hangs on a trunk net is
a head. A head that
lies more than 70 um from the buffer that drives it is fed through evenly
spaced BUFx24 repeaters, since a trunk net with several far heads gives them
slow edges. The lane and ring trees use the same limit.

A group is also split when its centre lies more than 10 um from every row,
over a macro pair or in the notch. Legalization would move its buffer to one
side, and the loads on the other side would be left behind the macros. In run
r18 two taps were moved 20 um off the gap between two fill banks, and the
branches across the banks saw up to 65.4 ps routed. Routing also added up to
17 ps to the worst branch input of a tap net that crosses macros. Once the core
taps are built, a tap whose slowest branch input is over 43 ps on the
estimates is therefore split at the widest gap between its loads, and the part
away from the tap gets a tap of its own. The estimate does not bound every
routed edge: on run r29's routed layout a tap at 31.4 ps on the estimates
reached 60.2 ps at a branch input. The ECO stage therefore splits, on the
extracted routed wires, every buffer's net with a clock pin over 52 ps. The
pins over that bound move to a copy of the buffer at their centre, fed from
the buffer's own input net, so that they keep their level in the tree, and
any other pin over 60 ps stops the stage.

The 120 clock gates are mapped to the SLVT ICGx8DC and moved to the centre of
the registers that they clock. A gate takes the place of the buffer whose
level its registers need, so that a gated register sees as many stages as an
ungated one:

* A gate of more than 100 registers, or spread over more than 60 um (the
  eight event queue entries, 241 registers each), takes the place of a tap.
  Its registers get branches and leaves.
* A gate of at most 24 registers within 24 um takes the place of a leaf and
  drives its registers directly.
* Every other gate drives leaf buffers. These gates are collected into gate
  taps (BUFx24, at most 200 registers each) on the eighth's trunk net. Where
  an eighth has more than two gate taps, they hang on a BUFx24 of their own
  that is fed from the quarter's trunk net, so that the trunk net of the
  eighth keeps a small load.

Each SRAM clock pin gets a BUFx16f leaf of its own beside the pin, on the
branch of its nearest register, so that each macro is clocked with the
registers that it talks to. The pin loads a leaf as much as 50 registers
(25 fF), so it never shares one. The lane and ring trees are built the same
way below their root buffer, with branches and leaves only. A lane or ring
root whose slowest branch input is over 43 ps on the estimates is split in
the same way as a tap, except that the root stays beside its mux and the
buffer of the far part hangs below the root, because the mux (an AO22x2)
cannot drive a second long net. The branches of the far part are therefore
one BUFx16f later than the others of their tree.

The branches are balanced last, with the parasitics estimated on M6. A branch
is the tree below a head. The latest branch sets the target. Each branch that
arrives 35 ps or more before it gets an SLVT BUFx4 ahead of its head, once per
pass for up to four passes. A smaller step lets a BUFx4 on a slow net carry
the padded branch past the target.

.. list-table:: Core tree budget at SS, along the latest path
   :header-rows: 1
   :widths: 34 22 14 14

   * - Level
     - Cell
     - Delay
     - Budget
   * - Port driver and root mux
     - AO22x2 SLVT
     - 27.7 ps
     - 28 ps
   * - Root buffer
     - BUFx24 SLVT
     - 27.8 ps
     - 28 ps
   * - Repeater on a trunk segment over 100 um
     - BUFx24 SLVT
     - 36.3 ps
     - 37 ps
   * - Trunk, halves
     - BUFx24 SLVT
     - 35.0 ps
     - 37 ps
   * - Trunk, quarters
     - BUFx24 SLVT
     - 39.5 ps
     - 37 ps
   * - Trunk, eighths
     - BUFx24 SLVT
     - 34.5 ps
     - 37 ps
   * - Repeater ahead of a head over 70 um
     - BUFx24 SLVT
     - 40.3 ps
     -
   * - Tap or gate tap
     - BUFx24 SLVT
     - 31.4 ps
     - 44 ps
   * - Branch or clock gate
     - BUFx24 SLVT, ICGx8DC SLVT
     - 30.0 ps
     - 42 ps
   * - Leaf
     - BUFx16f SLVT
     - 23.4 ps
     - 36 ps
   * - Wire to the clock pins
     -
     - 0.6 ps
     - 4 ps
   * - Insertion delay
     -
     - 326.6 ps
     - 330 ps

A level's delay runs from the output of the level before it, so it holds the
wire into the level. The delays are those of the tap trial, a tree built by
``flow/clock_tree.tcl`` on run r18's placement, before timing repair, with the
wires estimated on M6, along the path to the latest sink (a timebase
register). The budgets add up to 330 ps, which leaves 20 ps of the 350 ps limit
for what routing adds. The latest path passes a repeater ahead of its tap,
which has no budget of its own. Its tap, branch and leaf drive few loads and
stay 37 ps under their budgets together, so the path ends 3.4 ps under the
330 ps. The quarter level exceeds its budget by 2.5 ps. The latest path carries
no balance delay, and the latest SRAM clock pin arrives at 325.7 ps. In shift
mode the core mux adds 5.1 ps, since ``scan_clk`` reaches it through its test
input.

.. list-table:: Clock trees on estimated wires, tap trial on run r18's placement
   :header-rows: 1
   :widths: 22 26 18 34

   * - Clock, corner
     - Insertion min / max (ps)
     - Skew (ps)
     - Worst pin slew (ps)
   * - ``core_clk``, SS
     - 281.7 / 326.6
     - 44.9
     - 50.9
   * - ``core_clk``, TT
     - 222.2 / 260.4
     - 38.2
     - 41.6
   * - ``core_clk``, FF
     - 190.9 / 226.2
     - 35.3
     - 40.5
   * - lanes, SS (all four)
     - 107.2 / 131.0
     - 22.1
     - 48.6
   * - ``ring_clk``, SS
     - 136.7 / 140.1
     - 3.4
     - 25.1
   * - ``scan_clk`` in shift, SS
     - 286.8 / 331.7
     - 44.9
     - 50.9

The worst pin slew at SS is at the input of a leaf below a clock gate. No
clock pin is over 60 ps at any corner. Every tap net's worst branch input is
at most 40.7 ps, against 48.8 ps in the tree that run r18 routed.

In shift mode the core mux takes ``scan_clk`` straight from its port, which
sits beside it, as ``core_clk`` does. ``flow/scan_clock.tcl`` removes the
buffers that placement put on the ``scan_clk`` net and routes the port's input
buffer (BUFx24) to the lane and ring muxes through BUFx24 buffers. The muxes
are split at the widest gap between them, each pair is joined at the point of
its bounding box nearest to the source, and a segment longer than 100 um gets
a repeater. The route nets are clock nets under the ``clock_trunk`` rule, so
that global routing takes them to M6 and M7 with the tree. A domain whose
sinks arrive more than 20 ps before those of the core tree then gets BUFx4
stages on its mux's test input, as many as centre it on the core tree. The
lane muxes lie about 280 um of wire from the port, which takes about 150 to
200 ps at SS. Each route ends within 100 um of its mux, which keeps the slew
at the test input low enough for the mux output in both modes.

``make clock_tree`` prints, for each corner, the delay of every level on the
paths to the latest and the earliest core sink, together with the worst slew
on each clock network. The pass criteria are the skew, the insertion and the
slew limits above.

Clock domain crossings
======================

The crossings are the elastic buffer pointers, the tick count to each lane,
lane status into the core, the ring request and acknowledge, and the core
reset into the ring node. Lane status, the ring toggles and the core reset pass
``sync_2ff``. The pointers and the tick count are
Gray buses through ``gray_sync``, and they cross the L, because the elastic
buffers sit by the west pins while their read side and the timebase lie in the
south arm.

The Gray buses carry 120 bits. Each lane has a 7-bit write pointer into the
core and a 7-bit read pointer back, and receives the 16-bit tick count. The
four lanes need 4 × (7 + 7 + 16) = 120 bits. Each bit is bounded by a maximum
delay of 800 ps without clock latency, and the bits of one bus may differ by at
most 250 ps. The first bound keeps each bit below one core period, and a bus
cannot have two code steps in flight. The second keeps the bits of a bus close
enough that a sampling edge sees either the old code or the new one.

Timing budgets
==============

The lane input window counts from the lane clock edge at the pin. The other
port budgets count from the mean arrival of the clock at the port registers,
and the tree insertion delay does not enter them. Each input is driven by a
BUFx4_ASAP7_75t_R and each output drives 10 fF, in both modes.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Path (slow corner)
     - Arithmetic
     - Result
   * - Core register to register
     - 888.8 ps less 26.7 ps uncertainty, 5% derate, clock to output and
       setup
     - About 650 ps of logic per stage
   * - Macro read
     - 218 ps plus 10% derate
     - 240 ps, then one register beside the macro
   * - Stream outputs (``tdata``, ``tvalid``, ``tlast``)
     - 888.8 - 26.7 - 490
     - 372 ps for clock to output and route
   * - Stream ``tready``
     - 888.8 - 26.7 - 445
     - 417 ps into one register
   * - Lane inputs, setup
     - 6.399 - 2.9 - 0.192
     - 3.3 ns from the pin to the first register
   * - Lane inputs, hold
     - The data holds 0.4 ns after the pin edge, less the tree insertion and
       8 ps of uncertainty
     - Lane tree under 250 ps leaves 142 ps for the register's hold
   * - Ring inputs and outputs
     - 10 - 0.3 - 4.5
     - 5.2 ns each way
   * - Scan inputs and outputs in ``shift``
     - 10 - 0.3 - 3.0
     - 6.7 ns each way

The hold budget is why the lane trees stay well under the 350 ps that the
other domains may use.

Area and power
==============

Utilization must be 53% over the L, counting all placed instances and the
macros. At most 35% of the cells may be SLVT.

The requirements plan about 50,000 placed instances. The design as built
needs about twice that: run r12 placed 100,709 instances, taps and port
buffers included, from 98,301 cells at synthesis, and the tree and hold repair
add about 6,000 more. The table gives the share of each unit in a
hierarchical synthesis of the same RTL to generic gates (75,780 gates and
19,612 flip-flops in all), and its share of r12's placed count.

.. list-table:: Size by unit
   :header-rows: 1
   :widths: 30 18 18 18

   * - Unit
     - Generic gates
     - Flip-flops
     - Placed, by share
   * - Context engine with its three multipliers
     - 36,731
     - 8,539
     - about 48,800
   * - Register file
     - 12,206
     - 3,927
     - about 16,200
   * - Parser
     - 7,678
     - 1,789
     - about 10,200
   * - Four lane receivers and elastic buffers
     - 7,453
     - 1,756
     - about 9,900
   * - Event queue
     - 6,421
     - 2,137
     - about 8,500
   * - Deskew
     - 3,040
     - 555
     - about 4,000
   * - Capture, stream ports, ring node, timebase and staging
     - 2,251
     - 909
     - about 3,000

The engine carries every operation's fields through its eleven stages, and
the register file keeps 32 PID rules and 16 profiles in flip-flops with their
read-back multiplexers, so these two units hold most of the excess.

The supply is one VDD and one VSS, with M1 rails and straps up to M7. The chip
grid on M8 and M9 joins the block's M7 straps, and those crossings are the
sources of the IR-drop analysis. The static IR drop must stay within 3% on each
rail, which is 18.9 mV at 0.63 V. The drop in the chip grid adds to the
block's, so the block is planned to take at most 2.5% and leave 0.5% to the
chip grid (see the integration notes, Power).

.. list-table:: Macro power for IR drop
   :header-rows: 1
   :widths: 40 15 20 25

   * - Macro
     - Count
     - Each
     - Total
   * - ``fakeram_256x128``
     - 4
     - 3.0 mW
     - 12.0 mW
   * - ``fakeram_256x64``
     - 4
     - 2.0 mW
     - 8.0 mW
   * - ``fakeregfile_64x64`` and ``fakeregfile_128x64``
     - 5
     - 1.5 mW
     - 7.5 mW
   * - ``fakeram_32x46``
     - 1
     - 0.8 mW
     - 0.8 mW
   * - All macros
     - 14
     -
     - 28.3 mW

The power of the standard cells comes from the activity of the workload run,
over the window that its FIGURE lines bound.

Scan
====

Functional flip-flops use synchronous reset, so that each of them can become
a scan flop (no ASAP7 scan flop has an asynchronous reset). Only the
reset synchronizers keep an asynchronous reset. The block has eight chains,
each inside one domain, with ``scan_in[n]`` and ``scan_out[n]`` for chain n.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Chains
     - Domain
   * - 0 to 3
     - Lane 0 to lane 3
   * - 4
     - Ring
   * - 5 to 7
     - Core

No chain ends on the first stage of a synchronizer. Shift runs at 100 MHz on
``scan_clk`` with ``test_mode`` and ``scan_en`` high.

Limitations
===========

These limitations are known and kept, each for the reason given.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Limitation
     - Reason
   * - The EB leak is not split at a removal deadline.
     - An operation applies the leak since the context's last update in one
       step and judges completion of an access unit at the operation time, not
       at the unit's DTS. The sweep visits every context within 100 us while
       the event port takes its records, and within 3.9 ms while it stalls,
       which bounds how late a removal can be. An EB underflow inside that interval
       can be missed, but no EB error is ever reported falsely.
   * - TB places the elementary stream bytes of two packets only.
     - The fill and timing words are full, and the macros are fixed. When a
       packet arrives while elementary stream bytes of the packet two before
       it are still in TB, those bytes are dropped from the model, the
       pending units are marked merged and EB_MODEL_LIMIT is raised once
       (*tsmon context engine*, Buffer model). Errors of those units can be
       missed, but none is reported falsely.
   * - The PCR jitter check is covered only by the engine unit testbench.
     - A program's drift is learned from a PCR interval of at least 2^16 ticks
       (2.4 ms) and checked from its third PCR, so the check needs
       milliseconds of traffic. A top-level testbench run lasts well under a
       millisecond and never trains a program. The engine unit testbench
       drives the engine alone through PCRs 40 ms and 100 ms apart and with
       600 ns of jitter.
