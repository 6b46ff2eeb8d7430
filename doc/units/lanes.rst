Each lane has its own receiver (``lane_rx``) on its recovered clock and its own
elastic buffer (``elastic_buffer``), whose write side runs on the lane clock and
whose read side runs on ``core_clk``. Deskew (``deskew``) reads the four
buffers in the core, aligns them on the markers and delivers one word stream
with an arrival time on each word. The timebase (``timebase``) gives the core
its local time and sends a Gray-coded tick count to every lane.

Timebase
--------

A 7-bit accumulator adds 3 on every core cycle and wraps at 125, which gives
one 27 MHz tick every 125/3 core cycles. ``local_time`` counts the ticks mod
2^32 and restarts from 0 after a core reset. ``tick_gray`` is the Gray code of
``local_time[15:0]``, registered one cycle after ``local_time``, so exactly one
bit of it changes at each tick.

.. list-table:: Timebase ports
   :header-rows: 1
   :widths: 25 12 63

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - ``core_clk`` and the synchronized core reset
   * - ``local_time[31:0]``
     - out
     - Tick count
   * - ``tick_gray[15:0]``
     - out
     - Gray code of the low 16 bits of the tick count, to every lane

Block lock
----------

The receiver registers ``rx_data`` and keeps the previous word beside it, so
it sees a window of 132 bits. A 66-way shifter takes the block at the current
offset (0 to 65) from that window. The lock state machine looks at the sync
header of every block.

.. list-table:: Block lock
   :header-rows: 1
   :widths: 20 80

   * - State
     - Behaviour
   * - Hunting
     - Every valid header (01 or 10) counts. 64 valid headers in a row set
       ``locked``. An invalid header moves the offset on by one bit and
       restarts the count.
   * - Locked
     - Headers are counted in windows of 64. The 16th invalid header within
       one window moves the offset on by one bit and returns to hunting.
       Otherwise the count of invalid headers clears at the end of each window.

Blocks are written to the elastic buffer only while ``locked`` is set. A lane
reset returns the state machine to hunting at offset 0.

Descrambling and block kinds
----------------------------

The descrambler takes every payload bit at the current offset, whether the lane
is locked or not, and keeps the last 58 scrambled bits (d = s ^ s[-39] ^
s[-58]). Because the scrambler is self-synchronizing, the output is correct
from the second block after a slip. Each block written to the buffer gets a
2-bit kind.

.. list-table:: Block kinds
   :header-rows: 1
   :widths: 18 12 70

   * - Kind
     - Code
     - Block
   * - DATA
     - 0
     - Data header (sync bits 0 then 1). The word is the descrambled payload.
   * - ERRORED
     - 1
     - Invalid header, or a control block that is neither an idle nor a marker
       for this lane. The word is the descrambled payload.
   * - MARKER
     - 2
     - Control block with byte 0 equal to 0x4B, byte 1 equal to the lane
       number and bytes 2 to 7 zero.
   * - IDLE
     - 3
     - Control block with byte 0 equal to 0x1E and bytes 1 to 7 zero.

A marker that carries another lane's number is written as ERRORED. Deskew then
finds no marker where it expects one, which drops the bond. If you swap two
lanes at the pins, the block never bonds.

Marker stamps
-------------

Each lane passes ``tick_gray`` through a 16-bit two-stage synchronizer on its
own clock and converts the result to binary. When a marker is written, bytes 2
and 3 of the word are replaced by this count, the marker's raw stamp. The word
in the buffer is then 0x4B in bits [7:0], the lane number in bits [15:8], the
stamp in bits [31:16] and zero above.

.. list-table:: Lane receiver ports (parameter ``LANE``, 0 to 3)
   :header-rows: 1
   :widths: 25 12 63

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - ``rx_clkN``
   * - ``rst_n``
     - in
     - Lane reset, synchronized to the lane clock
   * - ``if_rst_n``
     - in
     - Interface reset (lane or core reset), synchronized to the lane clock.
       It clears the tick synchronizer.
   * - ``rx_data[65:0]``
     - in
     - 66 bits of the lane, bit 0 first
   * - ``tick_gray[15:0]``
     - in
     - Gray tick count from the timebase
   * - ``locked``
     - out
     - Block lock
   * - ``buffer_write``
     - out
     - Write the current block (equal to ``locked``)
   * - ``buffer_data[63:0]``, ``buffer_kind[1:0]``
     - out
     - Word and kind to write. These are not registered, because the lane logic
       has most of its 6.4 ns period to spare.

Elastic buffer
--------------

The buffer holds 64 words in a 64x64 two-clock register file, and the kinds in
a 64x2 register array beside it. Both pointers are 7 bits wide, one bit more
than the address, so a full buffer and an empty one can be told apart. Each
pointer is kept in binary and in Gray code, and the registered Gray code
crosses to the other side through a two-stage synchronizer. The write side
compares its Gray pointer with the synchronized read pointer and drops a write
to a full buffer. The read side converts the synchronized write pointer to
binary, registers it, and reports the occupancy as the difference from its
read pointer. The synchronizers hide up to three words, so the occupancy that
deskew sees can be up to three words low.

A read with ``read`` high and a non-zero occupancy advances the read pointer.
The macro registers the word and the kind register takes the kind at the same
edge, so both are valid one cycle after the read. Deskew registers them again.
The kind array is read on the core clock, but only at rows that the
synchronized write pointer has already passed.

.. list-table:: Elastic buffer ports
   :header-rows: 1
   :widths: 25 12 63

   * - Port
     - Direction
     - Description
   * - ``write_clk``, ``write_rst_n``
     - in
     - Lane clock and interface reset in the lane clock
   * - ``write``, ``write_data[63:0]``, ``write_kind[1:0]``
     - in
     - Block from the lane receiver
   * - ``read_clk``, ``read_rst_n``
     - in
     - ``core_clk`` and interface reset in the core clock
   * - ``read``
     - in
     - Take the word at the head
   * - ``read_data[63:0]``, ``read_kind[1:0]``
     - out
     - Word and kind, one cycle after the read
   * - ``read_occupancy[6:0]``
     - out
     - Words in the buffer as seen from the read side
   * - ``read_ready``
     - out
     - Read side out of reset

Deskew
------

Deskew reads one buffer per cycle at most, so it delivers at most one word per
core cycle. A read is issued in one cycle, the macro and kind register hold the
result in the next, and the output registers take it in the cycle after that.
The bond state machine decides which lane is read.

.. list-table:: Deskew states
   :header-rows: 1
   :widths: 14 86

   * - State
     - Behaviour
   * - ALIGN
     - The lanes are visited in turn, one per cycle. A lane whose marker has
       not been found is read and its words are discarded until a MARKER comes
       out. That lane is then held with its read pointer just past the marker,
       and its raw stamp is kept. When all four are held, deskew moves to
       SAMPLE. Nothing is found while ``ready`` is low or any lane is unlocked
       or in reset. If a held lane reaches 48 words, because another lane's
       marker is too far behind, every lane is released and the search starts
       again.
   * - SAMPLE
     - No reads for 32 cycles. The occupancy of every lane is summed over these
       cycles.
   * - SETUP
     - The lane with the smallest sum is the latest lane. Each lane's lead is
       its sum less the smallest, in 1/32 block. The group time is set and the
       corrected stamps are computed (see below). This takes 9 cycles. Deskew
       then moves to RUN with ``bonded`` set.
   * - RUN
     - Words are read in lane order 0, 1, 2, 3 (a word group), waiting at a
       lane whose buffer is empty. Every 2,048th group is the marker group.
       After its lane 3 read is issued, deskew goes to MARK.
   * - MARK
     - No reads until the marker group has been checked. The new raw stamps
       are kept, the group time and corrected stamps are set again from the
       leads measured at alignment, and deskew returns to RUN about 6 cycles
       after the last marker read.

In RUN and MARK every word is checked against its group position. A MARKER in
a data group, or any other kind in the marker group, is a marker out of place.
DATA words go out with ``word_errored`` low and ERRORED words with
``word_errored`` high. IDLE and MARKER words are dropped.

The bond is lost, from SAMPLE, SETUP, RUN or MARK, when any of these occurs:

* ``ready`` is low.
* A lane is unlocked (``lane_locked`` low).
* The read side of a buffer is in reset (``read_ready`` low), which covers a
  lane reset.
* A marker is out of place. This also covers a marker with the wrong lane
  number, which the lane writes as ERRORED.

Deskew then returns to ALIGN at once, discards the words in flight and, if
``bonded`` was set, clears it and pulses ``gap`` for one cycle. ``gap`` is never
high together with ``word_valid``. The last words before ``gap`` can be a
partial group, and the parser drops the packet they belong to. The bond comes
back at the next marker on all four lanes after ``ready`` is high and every
lane is locked. The first word after it is the first data word after that
marker group.

With 32 blocks of skew the earliest lane holds about 32 words when the latest
marker is found. It gains about 5 more during SAMPLE and about one at each later marker. At
nominal rates the core reads far faster than the lanes write, so the surplus
is drained within a few groups. The testbench reached a peak of 40 words at
nominal rates and 44 words with the lane clocks at 280 MHz, both with 32
blocks of skew.

Stamp correction
----------------

A block lasts 6.4 ns and a tick 37.04 ns, so a block is 0.1728 tick (11,325 in
Q0.16). Deskew moves every stamp to the time of the latest lane's marker. The
corrected stamp of lane n is::

   lane_stamp[n] = raw[n] + floor(lead[n] × 11,325 / 2^21 + 1/2)

where ``lead[n]`` is in 1/32 block. A serial multiplier takes 13 cycles per
lane, so all four corrected stamps are ready 52 cycles after SETUP. The latest
lane has a lead of 0 and keeps its raw stamp. You can read both stamps of
lane n in LANE_STAMP n.

The error budget of the continuous (unrounded) corrected times is as follows.

.. list-table:: Stamp error budget at 32 blocks of skew
   :header-rows: 1
   :widths: 50 20 30

   * - Source
     - Size in ticks
     - Reason
   * - Lead from 32 occupancy samples over 4.4 blocks
     - about 0.03
     - Each sample is off by up to one block at the lane's phase, and the
       core cycles sample the phase at many points
   * - Synchronizer latency
     - below 0.01
     - The same in every lane, apart from the setup window of the sampling
       flip-flop
   * - ±100 ppm over 32 blocks
     - below 0.001
     - 32 × 0.1728 × 10^-4
   * - Q0.16 constant
     - below 0.001
     - 11,325 / 2^16 is 0.1728 within 6 × 10^-6

The continuous corrected times therefore agree within about 0.04 tick. The
stamps themselves are whole tick counts. Let A be the raw stamp of the latest
lane, f the fraction of a tick at which that lane sampled the count, f_n the
fraction for lane n and e_n the error of lane n's lead in ticks. The corrected
stamp of lane n is then A + round(f - f_n + e_n), which is A - 1, A or A + 1.
Two lanes can differ by two only if one sampled more than half a tick before
f and the other more than half a tick after it, which needs f_n and f_m almost
a full tick apart and lead errors that push them further apart. With errors
near 0.04 tick this is rare, and the testbench checks the one-tick bound at
every alignment of its skew runs.

Word arrival time
-----------------

Deskew keeps the time of the current word group as 32 integer bits and 16
fraction bits of a tick. At each alignment it is set to the raw stamp of the
latest lane, extended to 32 bits as ``local_time - ((local_time[15:0] - raw)
mod 2^16)``, and then advanced by one group. Each later group adds 11,325 in
Q0.16. ``word_time`` is the integer part of the time of the word's group,
which is the time at which the last lane delivered its block of the group. In
the testbench every word time is within one tick of that delivery. The next time is computed over
two cycles, which is possible because group ends are at least four cycles
apart. The time restarts from the new raw stamp at every marker, so drift
between the lanes and the core clock does not build up.

.. list-table:: Deskew ports
   :header-rows: 1
   :widths: 30 12 58

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - ``core_clk`` and the synchronized core reset
   * - ``ready``
     - in
     - Engine ready. The bond stays down while it is low.
   * - ``local_time[31:0]``
     - in
     - Tick count from the timebase
   * - ``rx_locked[3:0]``
     - in
     - Lane lock, in the lane clocks, synchronized inside deskew
   * - ``buffer_ready[3:0]``
     - in
     - ``read_ready`` of each buffer
   * - ``buffer_occupancy[3:0][6:0]``
     - in
     - ``read_occupancy`` of each buffer
   * - ``buffer_data[3:0][63:0]``, ``buffer_kind[3:0][1:0]``
     - in
     - ``read_data`` and ``read_kind`` of each buffer
   * - ``buffer_read[3:0]``
     - out
     - ``read`` of each buffer
   * - ``word_valid``
     - out
     - A word is delivered
   * - ``word_data[63:0]``
     - out
     - Word, byte 0 in bits [7:0]
   * - ``word_errored``
     - out
     - The word came from an errored block
   * - ``word_time[31:0]``
     - out
     - Arrival time of the word in ticks
   * - ``gap``
     - out
     - One-cycle pulse when the bond is lost
   * - ``bonded``
     - out
     - The lanes are bonded
   * - ``lane_locked[3:0]``
     - out
     - Lane lock, synchronized to ``core_clk``
   * - ``lane_stamp[3:0][15:0]``
     - out
     - Corrected stamps of the last alignment (LANE_STAMP n bits [15:0])
   * - ``lane_stamp_raw[3:0][15:0]``
     - out
     - Raw stamps of the last marker group (LANE_STAMP n bits [31:16])

Resets
------

Control flip-flops have a synchronous reset and the wide data registers have
none. A two-clock interface is reset on each side by the AND of both raw
resets, synchronized into that side's clock.

.. list-table:: Reset behaviour
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect on these units
   * - ``rx_rst_nN``
     - Clears lane N's lock state, both sides of its buffer and its tick
       synchronizer. You can reset one lane while the others run. Deskew sees ``read_ready`` fall, loses the bond with a
       gap pulse, and bonds again at the first marker alignment after the lane
       has locked, which is at most two marker periods (about 27 us) later.
       The other lanes are not reset, and their words are discarded until the
       new alignment.
   * - ``core_rst_n``
     - Clears the timebase, deskew, the read and write sides of all four
       buffers and the tick synchronizers of all lanes. Block lock is kept.
       ``local_time`` restarts at 0, no gap is sent, and the bond forms at the
       first marker alignment after ``ready`` rises.

Deskew leaves ``word_valid`` and ``gap`` low and ``bonded`` clear during a core
reset and until the first alignment after it.
