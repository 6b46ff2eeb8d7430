Registers and register ring
===========================

You configure and monitor tsmon through a 16-bit register ring that runs on
``ring_clk``. The ring node (``reg_ring``) takes the frames addressed to it off
the ring and hands each access to the register file (``reg_file``), which runs
on ``core_clk``. The two halves exchange one request at a time through a toggle
handshake, so only one access can be open in a node. Every register is 32 bits
wide and has a 12-bit word address.

Register map
------------

Reserved bits read 0 and ignore writes. The reset value is the value after a
core reset.

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 44 12

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ID
     - RO
     - [31:0] block identifier
     - 0x54534D01
   * - 0x001
     - CONTROL
     - RW
     - [0] intake_enable, [1] capture_enable
     - 0x3
   * - 0x002
     - CAPTURE_MASK
     - RW
     - [15:0] bit n enables capture for event code n
     - 0xFFFF
   * - 0x003
     - STATUS
     - RO
     - [0] ready, [1] bonded, [2] sync_locked, [7:4] lane_locked
     - live
   * - 0x004
     - JITTER_LIMIT
     - RW
     - [31:0] ticks
     - 14
   * - 0x005
     - INTERVAL_LIMIT
     - RW
     - [31:0] ticks
     - 2,700,000 (100 ms)
   * - 0x006
     - RESIDENCE_LIMIT
     - RW
     - [31:0] ticks
     - 27,000,000 (1 s)
   * - 0x007
     - SWEEP_LAG
     - RW
     - [15:0] ticks
     - 32
   * - 0x008
     - LOCAL_TIME
     - RO
     - [31:0] local time in 27 MHz ticks
     - live
   * - 0x010 + n
     - LANE_STAMP n (n = 0 to 3)
     - RO
     - [15:0] corrected stamp, [31:16] raw stamp, of the last alignment
     - live
   * - 0x020
     - COUNT_PACKETS
     - RW
     - [31:0] packets passed to the context engine, without drops and unmatched packets
     - 0
   * - 0x021
     - COUNT_ERRORED_DROPS
     - RW
     - [31:0] packets dropped for an errored block
     - 0
   * - 0x022
     - COUNT_UNMATCHED
     - RW
     - [31:0] packets that matched no PID rule
     - 0
   * - 0x023
     - COUNT_GAPS
     - RW
     - [31:0] link gaps
     - 0
   * - 0x024
     - COUNT_EVENTS
     - RW
     - [31:0] event records pushed into the event queue
     - 0
   * - 0x025
     - COUNT_EVENT_DROPS
     - RW
     - [31:0] events dropped for lack of queue space
     - 0
   * - 0x026
     - COUNT_CAPTURES
     - RW
     - [31:0] packets captured
     - 0
   * - 0x027
     - COUNT_CAPTURE_DROPS
     - RW
     - [31:0] captures dropped or cut short
     - 0
   * - 0x040 + 2n
     - RULE_MATCH n (n = 0 to 31)
     - RW
     - [31] enable, [28:16] mask, [12:0] pid
     - 0
   * - 0x041 + 2n
     - RULE_TARGET n
     - RW
     - [9:0] context_base, [20:16] program, [27:24] profile
     - 0
   * - 0x080 + 4p
     - PROFILE_RATES p (p = 0 to 15)
     - RW
     - [15:0] tb_rate, [31:16] mb_rate, bytes per tick in Q0.16
     - 0
   * - 0x081 + 4p
     - PROFILE_MB_SIZE p
     - RW
     - [19:0] bytes
     - 0
   * - 0x082 + 4p
     - PROFILE_EB_SIZE p
     - RW
     - [23:0] bytes
     - 0
   * - 0x083 + 4p
     - PROFILE_KIND p
     - RW
     - [0] section stream
     - 0

Every other address is unmapped. A read of an unmapped address returns 0 and a
write to one is ignored, and both are answered with the error bit set. A write
to a read-only register is ignored and answered without an error.

Rule n matches a packet when it is enabled and ``(pid & mask) == (rule.pid &
mask)``. The lowest-numbered matching rule wins, and the packet's context is
``(context_base + (pid & ~mask)) mod 1024``. A packet that matches no rule is
counted in COUNT_UNMATCHED and dropped.

The counters wrap at 2^32. Writing a counter sets its value, so you clear a
counter by writing 0.

Ring frame
----------

A frame is four 16-bit words on consecutive ``ring_clk`` cycles with
``ring_in_valid`` high. Frames can follow each other without a gap.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Word
     - Bits
     - Content
   * - w0
     - [15:14]
     - op: 01 read, 10 write, 00 and 11 are bad ops
   * -
     - [13]
     - done, set by the node that performed (or refused) the access
   * -
     - [12]
     - error
   * -
     - [11:8]
     - 0
   * -
     - [7:0]
     - hop, the number of nodes still to pass
   * - w1
     - [11:0]
     - word address
   * - w2
     - [15:0]
     - data [15:0]
   * - w3
     - [15:0]
     - data [31:16]

Nodes are addressed by position. You send a frame with hop set to the number of
nodes that lie between you and the target node, and each node that passes the
frame on decrements hop.

Node rules
----------

A node treats every frame by its header alone:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Header
     - Action
   * - done = 1
     - forwarded unchanged
   * - done = 0, hop != 0
     - forwarded with hop - 1, other words unchanged
   * - done = 0, hop = 0, read or write, no access open, core out of reset
     - taken off the ring and performed; the answer follows later
   * - done = 0, hop = 0, bad op
     - forwarded at once with done = 1 and error = 1, no access
   * - done = 0, hop = 0, an access already open
     - forwarded at once with done = 1 and error = 1, no access (busy)
   * - done = 0, hop = 0, core in reset as the node sees it (see Reset
       behaviour)
     - forwarded at once with done = 1 and error = 1, no access

The answer to a performed access has done = 1, hop = 0, the op and w1 of the
request, and error set for an unmapped address. For a read, w2 and w3 carry the
read data (0 for an unmapped address). For a write, they carry the data of the
request. An access stays open from its header until the last word of its answer
has left the node. A frame of the node's own that ends before w3 is dropped
without an access or an answer.

Timing of an access
-------------------

Every forwarded word, changed or not, leaves the node exactly four ``ring_clk``
cycles after the edge that sampled it on ``ring_in_data``. Answers given at
once (bad op, busy, core in reset) therefore keep their place in the stream.

An access that the node takes runs as follows, counted in ``ring_clk`` edges
from the edge that samples w0:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Step
   * - 0 to 3
     - w0 to w3 are sampled and the request registers are loaded
   * - 5
     - ``req_toggle`` changes, one cycle after the request data
   * - 5 + 9 core cycles at most
     - the core has synchronized the toggle (two ``core_clk`` edges), captured
       and decoded the request, written the register or selected the read
       data, and changed ``ack_toggle`` one cycle after ``ack_rdata``
   * - 7
     - the node has synchronized ``ack_toggle``
   * - 8
     - the node holds the answer
   * - 9 or later
     - the answer goes out as four consecutive words as soon as the node
       input and its forwarding line are empty

At the nominal clocks an access to an idle ring is answered after nine
``ring_clk`` cycles, so the first answer word leaves the node nine cycles after
w0 was sampled. Traffic passing through the node delays the answer until four
free output slots line up, and never delays forwarded words.

In the core, the register is written at the fifth ``core_clk`` edge after the
edge that first samples the new ``req_toggle`` value, and ``ack_toggle``
changes two edges after the write.

Concurrent updates
------------------

A ring write can meet an update by the core in the same cycle. The outcome is
fixed for the following cases:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - counter write and count pulse at the same edge
     - the write wins and that increment is lost; pulses at later edges count
       from the written value
   * - write to RULE_MATCH or RULE_TARGET while packets match the rule
     - the new value applies from the next packet header decode after the
       write edge; a packet already past header decode keeps the old rule
   * - write to any other configuration register
     - the new value is seen by the core from the edge after the write

Beyond these, the order of a register write relative to packet traffic is free.
Note that a rule is written one register at a time, so a packet can be decoded
with the new RULE_MATCH and the old RULE_TARGET. Disable the rule first if you
need both halves to change together.

Reset behaviour
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect on the register path
   * - ``ring_rst_n`` (at least 100 ns)
     - clears the ring node and both sides of the handshake. An open access is
       dropped and gets no answer. A write that the core had already performed
       stays. ``ring_out_valid`` is low during the reset. The node samples frames
       again from the third ``ring_clk`` edge after ``ring_rst_n`` rises (the
       fourth if the release comes close to an edge). If ``ring_in_valid`` is
       high at the edge before, the node waits for an edge at which it is low
       and begins with the word after it. Earlier words are dropped, and so are
       a frame that runs across that point and the frames that follow it without
       a gap.
   * - ``core_rst_n`` (at least 100 ns)
     - sets every register to its reset value and clears both sides of the
       handshake. The node takes ``core_rst_n`` through a two-flop
       synchronizer on ``ring_clk`` and acts on it from the third
       ``ring_clk`` edge after ``core_rst_n`` falls (the fourth if the fall
       comes close to an edge) until the second edge after it rises. A
       header sampled at the first edge after the fall (also at the second
       if the fall comes close to an edge) is therefore still taken. No
       access is made, and its answer carries error = 1 and leaves the node
       five cycles after w0 was sampled on an idle ring. Later headers, up
       to the first edge after ``core_rst_n`` rises, are answered at once
       with error = 1. An access open when the core reset starts is
       answered with error = 1, or with error 0 or 1 if the core had
       already acknowledged it. One that waits for the core ends at the
       edge at which the node acts on the reset, and on an idle ring its
       answer leaves the node at the next edge. Forwarding carries on.

Ports
-----

``reg_ring`` runs on ``ring_clk``.

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - ``ring_clk``
   * - ``rst_n``
     - in
     - ring reset, synchronized to ``ring_clk``
   * - ``core_rst_n``
     - in
     - raw core reset, asynchronous, taken through a two-flop synchronizer
   * - ``ring_in_data[15:0]``, ``ring_in_valid``
     - in
     - ring input
   * - ``ring_out_data[15:0]``, ``ring_out_valid``
     - out
     - ring output, registered, data 0 while valid is low
   * - ``req_toggle``, ``req_write``, ``req_addr[11:0]``, ``req_wdata[31:0]``
     - out
     - request, held while it is open
   * - ``ack_toggle``, ``ack_rdata[31:0]``, ``ack_error``
     - in
     - answer from the core, held until the next request

``reg_file`` runs on ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - Port
     - Dir
     - Description
   * - ``clk``, ``rst_n``
     - in
     - ``core_clk`` and the core reset
   * - ``if_rst_n``
     - in
     - handshake reset, the AND of ``ring_rst_n`` and ``core_rst_n``
       synchronized to ``core_clk``
   * - ``scan_en``
     - in
     - test enable of the clock gates
   * - ``req_*``, ``ack_*``
     - in, out
     - the handshake with ``reg_ring``
   * - ``ready``, ``bonded``, ``sync_locked``, ``lane_locked[3:0]``
     - in
     - status bits for STATUS
   * - ``local_time[31:0]``
     - in
     - for LOCAL_TIME
   * - ``lane_stamp[3:0][15:0]``, ``lane_stamp_raw[3:0][15:0]``
     - in
     - corrected and raw lane stamps for LANE_STAMP n
   * - ``count_packet``, ``count_errored_drop``, ``count_unmatched``,
       ``count_gap``, ``count_event``, ``count_event_drop``,
       ``count_capture``, ``count_capture_drop``
     - in
     - one-cycle pulses, one increment each
   * - ``cfg``
     - out
     - ``core_config_t`` from CONTROL, CAPTURE_MASK and the limits
   * - ``rules``
     - out
     - ``pid_rule_t [31:0]``
   * - ``profiles``
     - out
     - ``profile_t [15:0]``

Each of the two toggles crosses its clock boundary through a two-flop
synchronizer. The request and answer data are not synchronized. They are held
stable from one cycle before their toggle changes until the other side has
answered, and are sampled only after the synchronized toggle has changed.
The handshake reset in the core clears ``ack_toggle`` and sets ``ack_error``.
A cleared toggle can reach the node before its own synchronizer shows the
core reset, and the node then takes it as an answer with error = 1.
The rule and profile registers are loaded through one clock gate per
register, because they are wide and rarely written.
