Event queue
===========

The event queue (``event_queue``) holds the event records of the context
engine until the event stream port can send them. It runs on ``core_clk`` and
stores ``EVENT_DEPTH`` records of 256 bits in flip-flops. Each entry is loaded
through its own clock gate, which opens only in the cycle in which that entry is
written. The oldest record is presented to the port's skid buffer (``axis_out``)
as four 64-bit beats, and records leave in the order in which they were
accepted.

Record layout
-------------

A record is one ``event_record_t``. Beat 0 carries bits [63:0] of the record
and goes first, and ``evt_tlast`` is set on beat 3. Byte 0 of a beat is in
``evt_tdata[7:0]``.

.. list-table::
   :header-rows: 1
   :widths: 8 14 20 58

   * - Beat
     - Beat bits
     - Field
     - Content
   * - 0
     - [31:0]
     - time_ticks
     - local time of the operation, 27 MHz ticks
   * - 0
     - [32]
     - reserved
     - 0
   * - 0
     - [37:33]
     - program_number
     - program of the packet, 0 in a sweep or LINK_GAP record
   * - 0
     - [47:38]
     - context_id
     - context of the operation
   * - 0
     - [55:48]
     - flags
     - [0] events lost, [1] packet captured, [2] from a sweep
   * - 0
     - [63:56]
     - code
     - lowest-numbered error bit that is set
   * - 1
     - [31:0]
     - sequence_number
     - record number, written by the queue (see below)
   * - 1
     - [63:32]
     - packet_count
     - packet operations since core reset, this one included
   * - 2
     - [31:0]
     - value_a
     - first value of the event
   * - 2
     - [63:32]
     - value_b
     - second value of the event
   * - 3
     - [3:0]
     - profile
     - buffer model profile of the context
   * - 3
     - [7:4]
     - cc_expected
     - expected continuity counter
   * - 3
     - [11:8]
     - cc_received
     - received continuity counter
   * - 3
     - [15:12]
     - gap_epoch
     - gap epoch of the operation
   * - 3
     - [31:16]
     - error_bits
     - every error bit of the operation, bit n for event code n
   * - 3
     - [63:32]
     - value_c
     - third value of the event

Sequence
--------

The queue overwrites the sequence field of every record it accepts with its own
count of records accepted since the last core reset, starting from 0 and
wrapping at 2^32. The value that the engine puts in the field is ignored. The
records leave in order, so the sequence numbers at the port increase by one
from record to record. A gap in them can only come from a core reset, which
clears the queue and restarts the count.

Space and reservation
---------------------

The engine sees ``event_space``, which is high when the queue holds a free
entry that is not reserved, that is when the records held plus the
reservations held are fewer than ``EVENT_DEPTH``. It is a register and
reflects every push, reservation, release and sent record up to the previous
cycle.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Input in a cycle
     - Effect
   * - ``event_push``
     - the record is stored if an entry is free at the start of the cycle. An
       entry that empties in the same cycle is free only from the next cycle.
   * - ``event_push`` with ``event_push_reserved``
     - as above, and one reservation is returned
   * - ``event_reserve``
     - one reservation is taken if ``event_space`` is high in that cycle,
       and ignored otherwise
   * - ``event_release``
     - one reservation is returned without a record
   * - reserved push and release together
     - two reservations are returned

A return without a reservation held is ignored. An unreserved push needs
``event_space`` high, and a reserved push needs its reservation. A push made
under these rules is always stored. Note that ``event_space`` covers a single
claim, and that a claim shows in it only from the cycle after the claim. Two
claims that are both decided on the same value of ``event_space`` can take
the same entry. In a cycle with one unreserved entry left, a reservation and
an unreserved push together are both accepted, and the queue is then
committed to one more record than it can hold. An unreserved push decided in
the cycle of another unreserved push finds the queue full. Either way a record
is lost as described below. The engine decides every claim on an
``event_space`` that already shows the claims before it: it makes no
reservation while an operation without a reserved entry is in C8 to C10, and
it never issues two operations without a reserved entry in consecutive
cycles (*context engine*, Sweep issue).

Drop and flag rule
------------------

A packet event that finds ``event_space`` low is dropped by the engine, which
counts it in COUNT_EVENT_DROPS, sets flag 0 (events lost) in its next record and
suppresses the packet's capture. A sweep operation waits up to 4,096 cycles
for ``event_space`` before it takes its reservation, so a sweep event is
dropped this way only when the port stalls longer. After that wait the sweep
issues without a reservation, and its event is dropped or pushed as a
packet's.

The queue has its own rule for a push that finds every entry full, which only
happens outside the rules above. Such a record is lost without a sequence
number, and the queue sets flag 0 in the next record that it accepts. Flag 0
in a sent record therefore means that at least one event before it was lost.

Reset
-----

A core reset empties the queue, clears the reservations and restarts the
sequence count at 0. The port's ``in_valid`` is low from the first
``core_clk`` edge of the reset. ``event_space`` is low during the reset and in
the first cycle after it, and a push in that first cycle is still stored
because the queue is empty.

The queue registers the core reset once and resets its pointers, the
sequence count, the lost flag and the reservations from that copy, which
keeps the reset net small. The copy releases one cycle after the core reset,
and in that first cycle the write pointer and the push count still take a
push as if they were already running. The occupancy and ``event_space`` take
the core reset directly. This behaviour needs a reset of at least two
cycles, which the minimum core reset length always gives.

EVENT_DEPTH
-----------

The parameter ``DEPTH`` of ``event_queue`` (``EVENT_DEPTH`` at the top level)
sets the number of entries. The top level sets 8, the depth of the delivered
block, and any value from 8 to 24 is accepted. An entry costs 256 flip-flops,
one clock gate, four bits of the one-hot read select and its share of the read
multiplexer. A trial synthesis
of the queue alone to ASAP7 cells gave 3,614 cells at a depth of 8, 7,343 at
16 and 10,917 at 24, so each entry adds about 455 cells.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Port
     - Dir
     - Description
   * - ``clk``, ``rst_n``
     - in
     - ``core_clk`` and the core reset
   * - ``scan_en``
     - in
     - test enable of the entry clock gates
   * - ``event_push``, ``event_record``
     - in
     - one record, ``event_record_t``
   * - ``event_push_reserved``
     - in
     - the push uses a reservation
   * - ``event_reserve``
     - in
     - take a reservation
   * - ``event_release``
     - in
     - return a reservation without a record
   * - ``event_space``
     - out
     - a free entry that is not reserved, registered
   * - ``in_valid``, ``in_data[63:0]``, ``in_last``
     - out
     - beats to ``axis_out``, ``in_last`` on beat 3
   * - ``in_ready``
     - in
     - ``axis_out`` takes the beat
