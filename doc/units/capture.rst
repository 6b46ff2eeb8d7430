Capture (``capture``) runs on ``core_clk`` between staging (``staging``) and
the capture stream port (``axis_out``). It takes the engine's verdicts in
packet order. For each verdict with ``capture`` set, it reads the packet's 24
words from staging and sends one frame of 24 beats. Staging holds the
``fakeregfile_128x64`` macro, through its wrapper, with both ports on
``core_clk`` and a register on the read data beside the macro.

.. list-table:: Capture ports
   :header-rows: 1
   :widths: 32 10 58

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - ``core_clk`` and the synchronized core reset
   * - ``verdict_valid``, ``verdict``
     - in
     - Verdict (``verdict_t``) from the engine, one per packet descriptor
   * - ``stage_write``, ``stage_write_addr[6:0]``
     - in
     - The parser's staging writes, watched for overwrites
   * - ``stage_read``, ``stage_read_addr[6:0]``
     - out
     - Staging read request
   * - ``stage_hold``
     - out
     - Keeps the staging read register while the frame is stalled
   * - ``stage_read_data[63:0]``
     - in
     - Staging read register
   * - ``out_valid``, ``out_ready``, ``out_data[63:0]``, ``out_last``
     - out, in, out, out
     - Beats to ``axis_out``
   * - ``count_capture``, ``count_capture_drop``
     - out
     - One-cycle count pulses

.. list-table:: Staging ports
   :header-rows: 1
   :widths: 32 10 58

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - ``core_clk``, for both macro ports
   * - ``write``, ``write_addr[6:0]``, ``write_data[63:0]``
     - in
     - Write port, from the parser
   * - ``read``, ``read_addr[6:0]``
     - in
     - Read port, from capture. The macro output keeps its value when
       ``read`` is low.
   * - ``hold``
     - in
     - Keeps ``read_data``
   * - ``read_data[63:0]``
     - out
     - Read data, registered one cycle after the macro

Frame format
------------

Packet byte k is in beat k / 8 at byte k mod 8, and byte 0 of a beat is in
``cap_tdata[7:0]``. The frame starts with the sync byte 0x47. Beat 23 holds
packet bytes 184 to 187 in bits [31:0] and the trailer (``trailer_t``) in bits
[63:32], with ``cap_tlast`` set.

.. list-table:: Trailer
   :header-rows: 1
   :widths: 18 18 64

   * - Frame byte
     - Beat 23 bits
     - Contents
   * - 188
     - [39:32]
     - ``verdict.reason``
   * - 189, 190
     - [55:40]
     - ``verdict.sequence_number``
   * - 191
     - [63:56]
     - Flags: [0] overrun, [1] ``verdict.events_lost``

Reading a packet
----------------

Capture reads words ``stage_addr`` to ``stage_addr`` + 23, one per cycle. A
packet that starts at byte 0 gives one beat per word, and word 23 gives its
lower half to the last beat. A packet that starts at byte 4 is moved down by
four bytes. Beat k then takes the upper half of word k and the lower half of
word k + 1, and the last beat takes the upper half of word 23.

A read takes three cycles to become a beat: the macro read, the register
beside the macro and the beat register. When ``out_ready`` is low, capture
holds all three together and issues no read, so no word in flight is lost.

The word shared by two adjacent packets is read once when their frames follow
each other. If a frame for a packet at byte 4 starts right after the frame
whose last read was its first word, and the writer has not written that
address since, capture takes the word from its own register. Every frame then
takes exactly 24 cycles, and frames of adjacent packets leave every 24 cycles,
the packet slot of the parser. Otherwise a frame for a packet at byte 4 takes
25 cycles, one of them a read that gives no beat.

Verdicts
--------

A verdict with ``capture`` clear is consumed in the cycle it arrives. A
verdict with ``capture`` set is checked and placed in a queue of four entries.
Capture takes the entries in order and starts the next frame in the cycle
after the last token of the previous one, so a queued frame follows without
a gap.

The verdict is due within 20 cycles of the packet's last word. When it arrives,
the distance (next write address - ``stage_addr``) mod 128 is then 24 to 47.
A verdict whose distance lies outside that range is queued as stale. A smaller
distance means that the writer has come round to the packet's first word, and
a larger one means that the verdict is late. The address has 7 bits, so a
verdict whose packet starts 152 to 175 words behind the writer looks in time.
The engine's deadline rules that out.

While an entry waits in the queue, a staging write to the address of its first
word marks it stale. A stale entry is dropped when capture takes it. This is
exact, because the writer overwrites the words in the order in which it wrote
them, and a packet whose first word is intact is intact.

Four entries are enough. A frame in progress and four queued packets span
about 24 + 4 × 23.5 = 118 words. With the writer at one word per cycle and
frames back to back, a fifth queued packet would be overwritten before its
turn. A verdict that arrives while the queue is full is dropped and counted,
unless capture takes an entry in that cycle.

Overwrites and overruns
-----------------------

The writer never waits. While a frame is being read, a staging write to the
address of the next word that the frame has to read ends the frame early. This
includes a write in the cycle of that read, which is then not made. The beats
of the words already read are sent, and then one last beat with ``tlast``,
``tdata[31:0]`` = 0 and ``tdata[63:32]`` = the trailer with the overrun flag
set. Such a frame has at most 24 beats. Since the writer overwrites words in
age order, it reaches the frame's next word before any later word of the
frame.

.. list-table:: Drops
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Result
   * - Verdict distance outside 24 to 47
     - Queued as stale
   * - Queue full on arrival
     - Dropped on arrival, counted
   * - Entry stale when capture takes it
     - Dropped, counted, the next entry is taken in the following cycle
   * - Writer reaches the frame's next word
     - Frame ends with the overrun beat, counted when that beat leaves
       capture

``count_capture`` pulses when the last beat of a complete frame leaves capture.
``count_capture_drop`` pulses once for each drop. When drops meet in one cycle,
for example a full queue and an overrun beat, the later pulses follow in the
next cycles, so no drop goes uncounted.

No empty entries
----------------

Capture reads by verdict and not at a fixed distance behind the writer. A
packet whose verdict is pending stays in staging until the writer comes round
to it, whether or not more words arrive. So no packet has to be pushed out of
staging, and the writer adds no empty entries. Staging holds packet words
alone, and its 128 words serve as slack for queued frames and port stalls.

Capture serves the verdicts strictly in order. A packet whose verdict is
pending is never passed over. It is sent, or dropped by one of the rules
above. When the input stops after a packet, the parser still completes that
packet and issues its descriptor, and capture sends it whole.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Case
     - Outcome
   * - Two verdicts in one cycle
     - Cannot happen. The engine sends one verdict per packet descriptor, and
       descriptors are at least 23 cycles apart.
   * - A verdict while the queue is full
     - Dropped and counted, unless capture takes an entry in the same cycle
   * - A verdict in the cycle the writer writes its first word
     - Queued as stale
   * - A write to a queued packet's first word
     - The entry is marked stale, and dropped when capture takes it
   * - A write to the frame's next word in the cycle it is read
     - The read is not made, and the frame ends with the overrun beat
   * - A verdict in the cycle a frame ends
     - Queued. The next frame starts in the following cycle.
   * - ``cap_tready`` low during a frame
     - The frame waits. It is sent whole unless the writer reaches its next
       word first.
   * - Several drops in one cycle
     - Each is counted, in successive cycles

Stream port
-----------

Each stream port (``axis_out``) has registered ``tvalid``, ``tdata`` and
``tlast`` and a skid buffer of one beat. ``in_ready`` is the inverse of the
skid buffer's valid bit, a register. ``tvalid`` is low during reset.

.. list-table:: Stream port ports
   :header-rows: 1
   :widths: 36 10 54

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - ``core_clk`` and the synchronized core reset
   * - ``in_valid``, ``in_ready``, ``in_data[63:0]``, ``in_last``
     - in, out, in, in
     - Beats from capture or the event queue
   * - ``tvalid``, ``tready``, ``tdata[63:0]``, ``tlast``
     - out, in, out, out
     - AXI4-Stream port

The port budget leaves 888.8 - 26.7 - 445 = 417 ps after the ``tready`` input
delay. ``tready`` therefore reaches only the load enable of the output
register and the skid buffer's valid bit. The skid buffer loads the input in
every cycle in which it is empty, without looking at ``tready``, and it keeps
the beat once the output is stalled.

Verification
------------

Capture is tested in two unit testbenches, both run by
``tests/unit/parser/run.sh``. The parser testbench (``parser_tb``) drives the
parser, staging, capture and the capture port with packet streams and acts as
the engine. It checks every frame against its packet, the 24-cycle spacing of
adjacent frames, overrun frames in a 200-cycle port stall, and the capture
and drop counts. It allows either outcome for a verdict 46 to 49 words after
the packet's first word, so it does not decide the boundary of the distance
rule.

The capture testbench (``capture_tb``) drives staging and capture alone. Its
writer holds ``stage_write_addr`` at the next address while it is idle, as
the parser does, and the testbench drives ``out_ready`` directly.

.. list-table:: Capture testbench
   :header-rows: 1
   :widths: 32 68

   * - Test
     - Checks
   * - Distance 24, writer idle
     - The frame is sent whole, with its trailer.
   * - Distance 47, writer idle
     - The frame is sent whole, with its trailer.
   * - Distance 48, writer idle
     - No frame is sent, and one drop is counted.
   * - Overwrite in the cycle of a read
     - After 8 words the port stalls while the writer goes on. The port is
       released in the cycle in which the writer writes the frame's next word.
       No staging read is made at an address in the cycle it is written, the
       frame holds the 7 words read and then the overrun beat, and one drop
       is counted.
   * - Counts
     - 2 captures and 2 drops in all.

Mutants
~~~~~~~

The sign-off mutant check runs the top-level testbench only, where two
mutants of capture have survived in successive draws. The capture testbench
was run on a copy of ``capture.sv`` with each of them.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Mutant
     - Capture testbench
     - Reason
   * - ``write_next`` loaded in every cycle, not only on a staging write
     - caught
     - While the writer is idle, ``write_next`` becomes one more than the next
       address, so a verdict at distance 47 is taken as 48 and dropped. In the
       full design an idle writer 47 words past a packet's first word means
       that the verdict is later than its 20-cycle deadline, so the top-level
       testbench cannot reach it.
   * - ``!hit`` stuck at 1 in ``emit``
     - caught
     - The word that the writer writes in the same cycle is read as well, and
       the overwrite frame has 9 beats instead of 8. In the top-level and
       parser testbenches the writer reached a frame's next word only while
       the port was stalled, when ``emit`` is low in any case, and the
       mutant passed both. A top-level run that meets the case cannot judge
       it. The mutant reads the old content of the word, which the macro
       model returns, so its frame still holds only the packet's own
       bytes, one more of them before the overrun beat. On the frame's last
       word it gives a complete frame where the design ends the frame with
       the overrun beat. The port rules allow both frames. Which one is right
       depends on the core cycle in which the writer reaches the word, and
       that cycle follows the lane crossings, which the ports do not show, so
       the top-level testbench cannot expect either. The capture testbench
       drives the writer and ``out_ready`` itself and expects the exact
       count.
