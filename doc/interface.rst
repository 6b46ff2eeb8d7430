=================
tsmon interface
=================

tsmon meets the chip at four lane inputs, two AXI4-Stream outputs to the
capture DMA, a register ring and a scan port. It takes the transport stream in
on the lanes, sends an event record for each error it finds and a capture frame
for each packet it selects, and is configured through the ring. This document
specifies what you see at those ports and in the registers, fully enough to
write a testbench from. Where two requests can meet on one address or
resource, it gives the outcome or states that the order is free. The design
itself is described in the specification, which is cited here by section.

Block ports
===========

The lane and ring ports are on the lane and ring clocks, and the stream ports
are on ``core_clk``. The budget is the external delay that the block's
constraints assume. The lane input window counts from the clock edge at the
pin. The stream and ring budgets count from the mean arrival of the clock at
the port registers. Each input is driven by a BUFx4_ASAP7_75t_R and each output
drives 10 fF. N is the lane number, 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 13 17 38

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Budget
   * - ``rx_clkN``
     - 1
     - in
     - clock
     - West, middle of lane N
     - 156.25 MHz ±100 ppm
   * - ``rx_rst_nN``
     - 1
     - in
     - asynchronous
     - West, lane N
     - Asynchronous assertion
   * - ``rx_dataN``
     - 66
     - in
     - ``rx_clkN``
     - West, lane N
     - Valid from 2.9 ns after the clock edge at the pin until 0.4 ns after
       the next edge
   * - ``core_clk``
     - 1
     - in
     - clock
     - Notch face, south end
     - 1.125 GHz
   * - ``core_rst_n``
     - 1
     - in
     - asynchronous
     - Notch face, south end
     - Asynchronous assertion
   * - ``evt_tdata``
     - 64
     - out
     - ``core_clk``
     - South
     - Output delay 490 ps
   * - ``evt_tvalid``
     - 1
     - out
     - ``core_clk``
     - South
     - Output delay 490 ps
   * - ``evt_tlast``
     - 1
     - out
     - ``core_clk``
     - South
     - Output delay 490 ps
   * - ``evt_tready``
     - 1
     - in
     - ``core_clk``
     - South
     - Input delay 445 ps
   * - ``cap_tdata``
     - 64
     - out
     - ``core_clk``
     - South
     - Output delay 490 ps
   * - ``cap_tvalid``
     - 1
     - out
     - ``core_clk``
     - South
     - Output delay 490 ps
   * - ``cap_tlast``
     - 1
     - out
     - ``core_clk``
     - South
     - Output delay 490 ps
   * - ``cap_tready``
     - 1
     - in
     - ``core_clk``
     - South
     - Input delay 445 ps
   * - ``ring_clk``
     - 1
     - in
     - clock
     - North of the west arm
     - 100 MHz
   * - ``ring_rst_n``
     - 1
     - in
     - asynchronous
     - North of the west arm
     - Asynchronous assertion
   * - ``ring_in_data``
     - 16
     - in
     - ``ring_clk``
     - North of the west arm
     - Input delay 4.5 ns
   * - ``ring_in_valid``
     - 1
     - in
     - ``ring_clk``
     - North of the west arm
     - Input delay 4.5 ns
   * - ``ring_out_data``
     - 16
     - out
     - ``ring_clk``
     - North of the west arm
     - Output delay 4.5 ns
   * - ``ring_out_valid``
     - 1
     - out
     - ``ring_clk``
     - North of the west arm
     - Output delay 4.5 ns
   * - ``scan_clk``
     - 1
     - in
     - clock
     - Notch face
     - 100 MHz, in ``shift`` only
   * - ``scan_en``
     - 1
     - in
     - static
     - Notch face
     - Low in ``func``, high in ``shift``
   * - ``test_mode``
     - 1
     - in
     - static
     - Notch face
     - Low in ``func``, high in ``shift``
   * - ``scan_in``
     - 8
     - in
     - ``scan_clk``
     - East of the south arm
     - Input delay 3.0 ns in ``shift``
   * - ``scan_out``
     - 8
     - out
     - ``scan_clk``
     - East of the south arm
     - Output delay 3.0 ns in ``shift``

Lane inputs
-----------

Each lane delivers 66 consecutive bits of its serial stream on every
``rx_clkN`` edge, ``rx_dataN[0]`` first. The words are not aligned to the
64b/66b blocks, and block lock finds the boundaries. In a block the first two
bits are the sync header, 0 then 1 for a data block and 1 then 0 for a control
block, and any other header marks the block errored. The 64 payload bits
follow, payload bit 0 first, and byte k of the block is payload bits 8k to
8k+7.

The payload is scrambled with x^58 + x^39 + 1, self-synchronizing, over all
payload bits of all blocks in order (s = d ^ s[-39] ^ s[-58]). After
descrambling, an idle block has byte 0 equal to 0x1E and the other bytes 0,
and an alignment marker has byte 0 equal to 0x4B, byte 1 equal to the lane
number and the other bytes 0. Any other control block is errored.

The transmitter deals the blocks of the stream to lanes 0, 1, 2, 3, 0 and so
on. Data blocks carry the transport stream bytes in order and idle blocks carry
nothing. Every 2,048 blocks of each lane, counting the marker, it inserts an
alignment marker on all four lanes at the same position. Block lock needs 64
consecutive good headers, and 16 bad headers within 64 slip the lock by one
bit. The lanes may be skewed by up to 32 blocks.

Stream ports
------------

``evt_*`` and ``cap_*`` are AXI4-Stream ports with 64-bit data, byte 0 in
``tdata[7:0]``. The outputs are registered, and ``tready`` goes into registers
only, with no path to an output in the same cycle. ``tdata`` and ``tlast`` hold
while ``tvalid`` is high and ``tready`` is low. ``tvalid`` may go low between
the beats of a record or a frame, and your receiver must accept that.

.. include:: units/registers.rst

Reset and ready
===============

The resets and their minimum lengths are given under Resets in the
specification. While a domain is in reset no port of that domain accepts a
transfer. The stream ports hold ``tvalid`` low during a core reset, and
``ring_out_valid`` is low during a ring reset.

The core leaves reset on the second or third ``core_clk`` edge after
``core_rst_n`` rises. The engine then clears its state, and STATUS.ready rises
256 core cycles later, which is at most 259 cycles (230 ns) after
``core_rst_n`` rises. The lanes may deliver blocks from the first cycle after
their resets, but nothing is taken into the core until ready is set. Deskew
holds the bond down and discards what the buffers hold until then, and the bond
forms at the first marker alignment after ready. A core reset sends no link
gap, and block lock in the lanes survives it. A lane reset alone drops the
bond, which the block reports as a link gap, and the bond returns at the first
marker alignment after the lane has locked again. A lane whose recovered clock
stops without a reset drops the bond in the same way, within the time that the
bond limits of the deskew specification give, and the bond returns at the
first marker alignment after the clock runs again. A stop of 2 words or fewer
is seen only at the next marker group, and the bond then returns one marker
period later. The event sequence number restarts at 0 after a
core reset.

The register path during and after each reset is given under Reset behaviour
of the register section above.

Event records
=============

An event record is four beats of 64 bits, beat 0 first, with ``evt_tlast`` on
beat 3. Beat k carries bits [64k+63:64k] of the record.

.. list-table::
   :header-rows: 1
   :widths: 8 12 20 60

   * - Beat
     - Bits
     - Field
     - Meaning
   * - 0
     - [31:0]
     - time_ticks
     - Operation time, the packet's arrival or the sweep time
   * - 0
     - [32]
     - reserved
     - 0
   * - 0
     - [37:33]
     - program_number
     - Program of the packet, 0 in a sweep or LINK_GAP record
   * - 0
     - [47:38]
     - context_id
     - Context
   * - 0
     - [55:48]
     - flags
     - [0] events lost before this record, [1] capture requested for the
       packet (the frame can still be dropped), [2] found by a sweep
   * - 0
     - [63:56]
     - code
     - Event code (table below)
   * - 1
     - [31:0]
     - sequence_number
     - Number of this record since core reset, from 0, wrapping at 2^32
   * - 1
     - [63:32]
     - packet_count
     - Packet operations since core reset, this one included
   * - 2
     - [31:0]
     - value_a
     - Depends on the code
   * - 2
     - [63:32]
     - value_b
     - Depends on the code
   * - 3
     - [3:0]
     - profile
     - Profile of the context
   * - 3
     - [7:4]
     - cc_expected
     - Stored continuity counter plus one
   * - 3
     - [11:8]
     - cc_received
     - Continuity counter of the packet
   * - 3
     - [15:12]
     - gap_epoch
     - Gap epoch of the operation
   * - 3
     - [31:16]
     - error_bits
     - Bit n set for each event code n found
   * - 3
     - [63:32]
     - value_c
     - Depends on the code

.. list-table:: Event codes
   :header-rows: 1
   :widths: 12 30 58

   * - Code
     - Name
     - Condition
   * - 0x01
     - TB_OVERFLOW
     - Transport buffer overflow
   * - 0x02
     - MB_OVERFLOW
     - Multiplex buffer overflow
   * - 0x03
     - EB_OVERFLOW
     - Elementary stream buffer overflow
   * - 0x04
     - EB_UNDERFLOW
     - An access unit is due for removal before all its bytes are in EB
   * - 0x05
     - DELAY
     - Data stays in EB longer than RESIDENCE_LIMIT
   * - 0x06
     - CONTINUITY
     - Continuity counter out of order
   * - 0x07
     - PCR_JITTER
     - A PCR differs from its prediction by more than JITTER_LIMIT
   * - 0x08
     - PCR_INTERVAL
     - PCRs of a program further apart than INTERVAL_LIMIT
   * - 0x09
     - LINK_GAP
     - The lanes left the bond
   * - 0x0A
     - EB_MODEL_LIMIT
     - More access units pending in EB, or packets with elementary stream
       bytes in TB, than the context holds exactly
   * - 0x0B
     - TRANSPORT_ERROR
     - Transport error indicator set

The values of each code are listed under Record values in the context engine
section of the specification, with the rules that raise them. An operation
gives at most one record. The code is the lowest-numbered error that the
operation found, and error_bits holds all of them. Two events in one cycle
therefore cannot occur.

When a packet's event finds no free entry in the queue, the record is dropped,
COUNT_EVENT_DROPS counts it, the packet is not captured, and the next record
that is queued carries flag 0. A sweep operation waits up to 4,096 cycles
(3.6 us) for a free entry and then goes on without one, so a sweep record is
dropped and counted in the same way only while the port stalls longer. The
delivered block queues 8 records, so with an event for every packet at the
full link rate, ``evt_tready`` can stay low for about 300 ns
before a record is dropped.

Capture frames
==============

A capture frame is 24 beats with ``cap_tlast`` on beat 23. Packet byte k is in
beat k/8 at byte k mod 8, so the packet starts at byte 0 of beat 0 with its
sync byte 0x47. Bytes 188 to 191 of the frame are the trailer.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Frame bytes
     - Beat 23 bits
     - Contents
   * - 184 to 187
     - [31:0]
     - Packet bytes 184 to 187
   * - 188
     - [39:32]
     - Reason, the event code of the packet's record
   * - 189 to 190
     - [55:40]
     - Bits [15:0] of the sequence number of the packet's record
   * - 191
     - [63:56]
     - Flags: [0] overrun, [1] events lost

A packet is captured when CONTROL.capture_enable is set, the CAPTURE_MASK bit
of its event code is set and its record was queued. A frame that the staging
writer would overtake ends early. Its last beat has ``cap_tlast``,
``tdata[31:0]`` equal to 0 and ``tdata[63:32]`` equal to the trailer with the
overrun flag set, and COUNT_CAPTURE_DROPS counts it.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - A sweep and a packet on one context
     - Both take effect, in the order in which they issue in the engine. The
       context's time does not run backwards, and an operation whose time is
       earlier than the context's last update leaks nothing. The sweep does
       not issue on the context of a complete packet whose descriptor is
       due. A packet that waits for its last bytes does not delay the sweep
       of its own or any other context.
   * - A bank read against the write-back of an older operation
     - Each operation sees the result of all older operations on its context,
       as if the operations ran one at a time in issue order.
   * - Two PCRs of one program
     - The second is checked against the program table entry that the first
       wrote.
   * - A ring write to a counter in the cycle the core increments it
     - The write wins and the increment is lost.
   * - A ring write to a PID rule while packets flow
     - Packets that reach the filter after the write see the new rule. The
       one packet in the filter when the write lands may see a mix of the old
       and new fields of that rule.
   * - A ring write to another configuration register while packets flow
     - The core sees the new value from the edge after the write. Which packet
       is the first to be treated with it is free.
       Within one operation, the check of a limit and its value in the record
       can fall on either side of the write. Each check compares with the
       whole old or the whole new value of the limit.
   * - A ring read of a register that the core updates
     - The read returns the value before or after the update. Either is
       allowed.
   * - Two events in one cycle
     - Cannot happen. One record per operation, as described under Event
       records.
   * - Overlapping PID rules
     - The lowest-numbered matching rule wins.
   * - A second ring frame for this node while one is open
     - The second frame is sent on at once with done and error set, and no
       access is made.
   * - A verdict for a packet whose staging words are overwritten
     - If the first word is overwritten before capture reaches it, no frame
       is sent and COUNT_CAPTURE_DROPS counts the drop. If the writer would
       overtake a frame in progress, the frame ends early with the overrun
       flag.
   * - A verdict that asks for capture while four frames wait
     - No frame is sent for it and COUNT_CAPTURE_DROPS counts the drop,
       unless a waiting frame starts in the same cycle.
   * - A packet event when the queue is full
     - The record is dropped, the packet is not captured, and the next
       record carries the events-lost flag.
   * - A ring access during a core reset
     - The response has the error bit set, and no access is made. A header
       sampled in the first ``ring_clk`` edges after ``core_rst_n`` falls is
       taken and answered with error = 1 in the node's answer frame, not at
       once. Reset behaviour in the register section gives the edges.
   * - A ring reset during an open access
     - No response is sent. A write may or may not have taken effect.
