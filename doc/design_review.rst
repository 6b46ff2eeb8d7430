=====================
tsmon design review
=====================

The architecture of tsmon was reviewed before any design work, by working
concrete cases through it step by step and recomputing its budgets. Findings
R1 to R15 come from that review, and each was fixed in the architecture before
the specification was written. Findings S1 and S2 come from the same kind of
review of the revised architecture, and their fixes are the sweep lag rule and
the capture-by-verdict rule of the specification. Findings S3 to S5 come from
a later reading of the plan. S3 and S4 held on the RTL and got their tests.
S5 changed the bond rules, and the changed rules were reviewed once more
against the requirements and the specification alone before the RTL was
final. Findings S6 to S9 are faults of the release 1.2 RTL, S10 and S11
faults of commit 117f238, S12 and S13 faults of commit 021505a and S14 a
fault of commit d8961a3, each shown with a failing input, and the current RTL
carries their fixes.

The last column names the testbench run, unit testbench or layout run that
covers the finding. Bench runs are the cases of the top-level testbench in
``tests/cases/``, and unit testbenches are under ``tests/unit/``. An entry
marked planned does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A sweep of a context issues one cycle before a packet of the same
       context reaches C0. The sweep is still in C1, so both operations read
       the old state, and the second write-back discards the first update.
       False continuity errors follow.
     - High
     - Packets take priority, and the sweep does not issue on the context of
       a complete packet in the parser. A younger operation on a context issues when
       the older one is in C9 and takes its write data at C2.
     - ``tests/unit/engine``, packet and sweep pairs on one context and on
       one bank, in both orders, at spacings of 1 to 11 cycles
   * - R2
     - SD video at 4 Mb/s with a full VBV buffer keeps about 11 access units
       in EB, each with its own deadline and size, which the stored state could
       not hold. Removal at C3 also came before the MB to EB transfer and
       before the program offset was known. Compliant video raised false EB
       overflows.
     - High
     - Each bank bit is allocated in the specification. A context keeps at
       least two pending removals exactly, raises an EB-model-limit event when
       it needs more, and then merges removals by a rule that can miss an error
       but cannot report a false one. Removal moved to C8, after the leak and
       the MB to EB transfer, and the descriptor carries the program number.
       Completion of a unit is judged at the operation time, which can miss
       an underflow but cannot report a false one.
     - Bench run ``eb`` with 2 and 11 access units pending, checked against
       the reference model, and ``tests/unit/engine``
   * - R3
     - When every packet overflows TB, a capture frame of 25 beats has to fit
       a packet slot of 24 cycles. Back-to-back captures fall behind and one
       is lost.
     - High
     - A capture frame is 24 beats, with a 32-bit trailer in its last four
       bytes, and capture reads staging with its own pointer.
     - Bench run ``workload``, and adjacent frames in ``tests/unit/parser``
   * - R4
     - Four lanes at 156.25 MHz deliver one packet every 42.3 core cycles, so
       a measurement at the ports with nominal clocks cannot show 24 cycles per
       packet.
     - High
     - The workload run ends with a capacity phase in which the testbench
       raises the lane clocks to about 280 MHz within the elastic buffer slack,
       and the figure is taken from per-packet events at the event port. A run
       at nominal clocks must lose no packet.
     - Bench runs ``workload`` and ``nominal``
   * - R5
     - A compliant program clock 30 ppm off moves the program offset by 1.2 us
       between PCRs 40 ms apart, far beyond the jitter bound. The 46-bit table
       word also had no room for the arrival time of the last PCR.
     - High
     - A 32-entry register array beside the table macro keeps a drift estimate
       and the last PCR arrival, and the jitter check compares each PCR with a
       drift-corrected prediction.
     - Bench run ``pcr`` with a 30 ppm program, and ``tests/unit/engine``
       with a 30 ppm program at 40 ms and 100 ms PCR spacing and 600 ns of
       jitter
   * - R6
     - With ``evt_tready`` low, 16 records fill the event queue in about 680
       cycles at link rate. The engine cannot stall, and sweep operations in
       flight still produce events, so records were lost without trace and
       captures lost their records.
     - High
     - The queue hands out credits. A sweep operation waits up to 4,096
       cycles for a credit and then issues without one. A packet event, or
       the event of a sweep without a credit, that finds none is dropped and
       counted, the next record carries a flag, and the packet is not
       captured.
     - Bench run ``backpressure`` with ``evt_tready`` low for 2 us, the
       credit trials of bench run ``sweep``, and ``tests/unit/events`` at
       EVENT_DEPTH 8 and 24
   * - R7
     - The banks and the program table keep update times and offsets across a
       core reset, and hold random values after power-up. The first updates and
       sweeps then raise false errors, and ``evt_tvalid`` is unknown in
       four-state simulation.
     - High
     - After each core reset the engine clears all eight banks in parallel in
       256 cycles, and the program table, and holds intake until it is done.
       The ready time is specified, and the DMA stream inputs must be reset
       with ``core_rst_n``.
     - Bench run ``resets`` with a core reset in mid-traffic, and
       ``tests/unit/engine``, and the four-state reset simulation
       ``tests/reset/run.sh`` (Icarus, from an all-X start with unwritten
       SRAM rows reading X).
   * - R8
     - Capture at a fixed offset behind the writer fails in three cases. At
       link rate a packet's words are spread over about 40 cycles, input that
       stops leaves the last packets unread, and a ``cap_tready`` stall longer
       than the skid buffer overwrites a frame in progress.
     - High
     - Capture reads staging by verdict (see S2). A frame that the writer
       would overtake ends early with an overrun flag, and the drop is counted.
     - Bench run ``backpressure`` with ``cap_tready`` low for 200 cycles,
       and ``tests/unit/parser`` with a stall and input that stops after the
       last packet
   * - R9
     - A one-bit slip on lane 2 passes about 32 garbage blocks before lock is
       lost, and relock and realignment take up to 27 us. Each active context
       then reports continuity and EB errors that the link caused.
     - High
     - Blocks with a bad sync header are marked errored. When a lane leaves
       the bond, deskew stops all lanes and inserts a gap mark, and the parser
       drops the packet in flight. Packets with errored blocks are dropped,
       each context stores a gap epoch, and one link-gap event reports the
       gap.
     - Bench runs ``gap_0`` and ``gap_32`` with a lane slip at 0 and 32
       blocks of skew, and ``skew_0`` and ``skew_32`` with a lane reset
   * - R10
     - A splice moves the PCR back by 10 s. The pending access units in a
       video EB then look 10 s early, and false residence and overflow errors
       follow. The wrap of the 33-bit base and of local time has the same
       effect.
     - High
     - Deadlines are converted to local time when the PES header is processed,
       all time compares are modular over half the range, and a PCR with the
       discontinuity indicator seeds the offset without a jitter check.
     - Bench run ``pcr`` with discontinuities and a PCR base wrap, and
       ``tests/unit/engine`` with a discontinuity of +10 s and -10 s
   * - R11
     - Consecutive packets start four bytes apart, so a packet that starts at
       byte 5, 6 or 7 of a word spans 25 words. Two packets then need 49 slots,
       which is 24.5 cycles per packet.
     - High
     - The parser rotates the word stream by the sync byte offset, so every
       packet starts at byte 0 or 4 and spans 24 words.
     - Bench run ``workload``, and ``tests/unit/parser`` at several sync
       offsets
   * - R12
     - The whole fill update in C7 (TB drain, MB in and drain, EB in and
       removals) is two compares and an add in series on 32-bit values, about
       1.0 ns at the slow corner in RVT against an 888.8 ps period.
     - High
     - The update is split over C7 and C8, and write-back moves to C10. The
       priority rule of R1 keeps the verdict within its deadline.
     - Placement runs r03 to r07 (``runs/``), placed timing at the slow
       corner with the failing path groups listed; met after setup repair in
       r07, with 0.6 ps to spare
   * - R13
     - Capture at a fixed offset used none of the 84 spare staging words as
       slack against back-to-back captures or a port stall.
     - Medium
     - Reading by verdict leaves the spare words as slack against stalls and
       queued frames.
     - Bench run ``backpressure``, as R8
   * - R14
     - An outline sized from synthesized area leaves out 8 to 24% of growth
       for repair, taps and 3,000 to 8,000 hold buffers at the macro data
       inputs and on shift paths, and ends near 58% utilization. The centre was
       also too narrow for the banks with their pins facing the logic.
     - High
     - The bounding box starts at 230 by 200 um and is fixed from the
       projected placed area. The banks stand in four columns in facing pairs
       around two logic channels, with room for hold buffers at every macro pin
       edge. EVENT_DEPTH is set from the projected instance count and confirmed
       at placement.
     - Placement run r07, 50.8% over the L from ``make check``; the instance
       count (101,110) misses the specification's estimate, see ``runs/r01-first-synthesis.rst``
   * - R15
     - From the ``core_clk`` pin to the read clocks of the west elastic
       buffers, a mux, a long trunk, two branch levels, a leaf and ICGx1 gates
       add up to 340 to 430 ps in RVT, against 350 ps of insertion delay.
     - High
     - The core tree has a budget for each level, LVT or SLVT clock cells,
       ICGx4 or larger gates and a wide M7 trunk. The elastic buffers sit in MY
       at the east side of the lane band, and their read clocks are measured
       right after CTS.
     - CTS run, insertion delay and skew of each domain from the project
       script (planned)
   * - S1
     - The sweep moves a context's time past packets that have arrived but
       still wait in the elastic buffers. With one lane 32 blocks late, a
       packet stamped 995 waits while the sweep at local time 1000 finds the
       EB deadline 998 passed and reports a false underflow. The packet then
       sees an elapsed time of -5 ticks, which reads as a huge interval and
       drains the buffers.
     - High
     - The sweep runs at local time less SWEEP_LAG, which is longer than the
       delay from any arrival stamp to the engine. A packet is timed by its
       last word, and a context's time does not run backwards, so an earlier
       arrival leaks nothing.
     - Bench run ``skew_32`` with the sweep running, and ``test_sweep_lag``
       in ``tests/unit/engine``: a sweep at local time 1000 ahead of a packet
       stamped 995, with SWEEP_LAG 32 and 0, and an arrival earlier than the
       last update
   * - S2
     - After 20 idle cycles the writer added empty staging entries, which
       moved capture past the start of a packet whose last words had not yet
       arrived. That packet could then not be captured.
     - High
     - Capture reads staging in verdict order from each packet's first word.
       No empty entries are written, and a packet whose verdict is pending is
       not passed over.
     - Bench runs ``backpressure`` and ``nominal``, and
       ``tests/unit/parser`` with input that stops after the last packet.
       ``test_shared_word_idle`` in ``tests/unit/parser`` idles the link for
       100 and 300 cycles after a staging word shared by two packets.
   * - S3
     - The context banks are single-port. A packet on context 4 issues in
       cycle 0 and writes bank 0 in its C10, cycle 10. A packet or sweep on
       context 8, issued in cycle 9, would read bank 0 in its C1 in the same
       cycle, and two sweeps 9 cycles apart would meet in the same way. The
       read is lost and context 8 is updated from the wrong state.
     - High
     - An operation on another context of the same bank waits one cycle in
       C0. A sweep never reaches the case, because it does not issue while a
       packet is in C8 to C10 and sweeps are at least 64 cycles apart. The RTL
       already followed the rule, so nothing was changed.
     - ``test_bank_packets``, ``test_bank_sweep``, ``test_sweep_spacing`` and
       the proof ``sweep_issue.sby`` in ``tests/unit/engine``, and the
       sweep-then-packet pair at 9 cycles in ``test_pairs``
   * - S4
     - A program's clock jumps from 10 hours to 0. The first packet of the new
       time base carries the discontinuity indicator, PCR 0 and a PES header
       with a DTS of 0.5 s. Converted with the offset stored at 10 hours, its
       unit falls due long before its arrival (49 s in the testbench's case),
       and the next packet removes it with a false event.
     - High
     - A packet's own valid PCR sets the offset used for its DTS. The RTL
       already formed the deadline from that PCR in C4, so nothing was
       changed.
     - ``test_clock_jump`` in ``tests/unit/engine``: no event at the jump or
       after it, the unit due 0.5 s after its arrival and removed at that
       time without underflow
   * - S5
     - The recovered clock of lane 2 stops in mid-traffic, without a lane
       reset. Lane 2 stays locked, so its status in the core does not change,
       and deskew waits for it while the other buffers fill in about 410 ns
       and drop words. None of the conditions for leaving the bond occurs, so
       no gap is marked and no new epoch starts. When the clock returns, words
       out of step are joined until the next marker, up to 13 us later, and the
       packets and events after it are lost.
     - High
     - From SAMPLE on, deskew leaves the bond when a lane's synchronized write
       pointer has not moved for 32 core cycles, and in RUN or MARK when the
       read side sees 56 words in a buffer. A first fix counted 32 empty
       cycles of a lane while another lane held words. A later review of it
       found that the count missed a stop of every lane with no lane ahead,
       since every buffer was then empty, and a stop of an early lane shorter
       than its lead. It also found two figures for the words the
       synchronizers hide, no statement that the lanes share one rate, and no
       scenarios for the stops. The write pointer rule replaced the empty
       count, and the specification now derives the still limit from the
       block time, the hidden words from where each Gray pointer is
       registered, and lists the stops of ``lane_stop``. A stop of 3 words or
       fewer was still seen only at the next marker group. Release 1.2 lowers
       the still limit to 24 cycles, so a stop of 3 words now drops the bond
       at once and only a stop of 2 words or fewer waits for the next marker
       group.
     - Bench run ``lane_stop``. Lane 2, 32 blocks ahead of lane 3, stops for
       1,000 words while null packets run and returns without a reset, which
       gives one link gap, no other event from the gap, and the bond back at
       the next marker. Lane 3 then stops for 12 words, lane 2 for 28 words,
       less than its lead, and every lane for the same 100 groups, each with
       one gap. Lane 2 then slows to a 16 ns period, which only the nearly
       full limit sees. On the empty count the run fails: the stop of every
       lane gives no gap, and the 28-word stop gives its gap only at the next
       marker, 6.5 us later. Release 1.2 adds stops of 3 and 4 words on one
       lane, of 3 words on every lane and of 2 words on lane 1, and the
       testbench checks the time from each stop to its gap. The lanes unit
       testbench scenario ``still_limit`` holds a write pointer for exactly
       23 and 24 cycles.
   * - S6
     - Contexts 41 and 42 each receive three packets within a few ticks (two
       with payload and one with a 100-byte adaptation field, or a packet and
       a duplicate of it), 564 bytes at a TB of 512, and raise nothing.
       Context 40 receives 709 elementary stream bytes behind a 19-byte PES
       header with an EB of 714 and raises EB_OVERFLOW at 728 bytes. TB, MB
       and EB took the whole payload, and nothing of a duplicate or of a
       packet without payload.
     - High
     - Every packet of the context enters TB whole and is judged there, and
       TB keeps only its elementary stream bytes (``es_bytes``), so MB and EB
       hold elementary stream bytes alone. The discarded bytes leave TB at
       once, which the context engine document states with its effect.
     - ``test_tstd_inputs`` in ``tests/unit/engine`` (the three contexts);
       ``python3 model/selftest.py``
   * - S7
     - A source stops 4 bytes into a block, so the parser holds all but the
       last word of its last packet. ``desc_soon`` stays high and
       ``parser_ctx`` shows that packet's context for as long as it waits, so
       no sweep issues at all, or that context is never visited, and late
       removals and the residence limit wait for the source.
     - High
     - ``desc_soon`` is high only while a packet near its end receives words
       or its descriptor is due, and ``parser_ctx`` shows only a complete
       packet whose descriptor is due. The parser holds a descriptor until the
       lead and spacing are met, which keeps the verdict within 20 cycles.
     - Bench run ``sweep``: a packet 4 bytes short and a packet stopped after
       100 bytes, each with a sweep record of its context within 100 us;
       ``descriptor_lead.sby`` in ``tests/unit/parser``
   * - S8
     - Ring reads of LANE_STAMP 0 to 3 in turn with lanes skewed by up to 24
       blocks return 0x046B030C, a raw stamp of one marker group with the
       corrected stamp of the one before, which the register never holds.
     - Medium
     - The raw stamp waits in a register of its own and is copied to
       LANE_STAMP in the cycle in which the corrected stamp is written.
     - ``tests/unit/lanes``, the check that both halves change together, in
       every scenario
   * - S9
     - ``core_rst_n`` falls while the ring node waits for the core's
       acknowledge. The node took the fall unsynchronized into its state,
       whose three flip-flops can load a mix of WAIT and READY, which drops
       the access without an answer or sends one over forwarded words.
     - High
     - The node takes the core reset through a two-flop synchronizer of its
       own, and the register file sets the answer's error bit with the
       handshake reset. The crossing has its own bound and reason.
     - ``test_core_reset_edges`` and ``test_cleared_acknowledge`` in
       ``tests/unit/regs``
   * - S10
     - RESIDENCE_LIMIT is written with 0x0000FFFF and 0x00010000 in turn
       while contexts hold bytes for about 260 ticks, and context 373 raises
       DELAY with a residence of 260. The engine compared the lower 16 bits
       of a limit in one cycle and the upper 16 bits in the next, both from
       the live register, so a write between the two cycles gave a limit of
       0 (a false DELAY) or 0x0001FFFF (a missed one). The residence limit at
       the hold start and at a unit's opening, the interval limit and the
       jitter limit were compared this way.
     - High
     - The upper half of each limit is taken into a register in the cycle of
       the lower half's compare, so every check uses the whole old or the
       whole new limit.
     - ``test_limit_write`` in ``tests/unit/engine``: a write at each of 16
       cycles after the descriptor at each of the four checks
   * - S11
     - Three packets with no payload and adaptation fields of 183 bytes
       reach a context about 2 ticks apart, with ``tb_rate`` 1/16 byte a
       tick. 564 bytes enter the 512-byte TB, and no TB_OVERFLOW is raised.
       With ``tb_rate`` 1/4 byte a tick and an EB of 177 bytes, a packet of
       157 elementary stream bytes is followed 1,800 ticks later by one whose
       40 elementary stream bytes sit behind 148 header bytes, and EB_OVERFLOW
       is raised with 182 bytes. TB kept only the elementary stream bytes of
       each packet and let the header, adaptation field and PES header bytes
       leave at once, so it missed the overflow and passed the second packet's
       bytes on 592 ticks early.
     - High
     - TB keeps every byte and drains in order. The context stores the
       elementary stream bytes of the newest packet and the one before it in
       room taken from the stored update time, which keeps 19 bits, and from
       ``d1 - d0``, which keeps 25. Elementary stream bytes of a third packet
       are dropped from the model with EB_MODEL_LIMIT and merged slots.
     - ``test_tb_order`` in ``tests/unit/engine``; bench run ``eb``
   * - S12
     - Context 10 holds 376 bytes in TB at about t = 2,300 when
       ``evt_tready`` falls and stays low, with the queue full, for
       2^18 + 3,000 ticks. 540 ticks after the port is freed a packet
       arrives, then 30 more 400 ticks apart, and each raises TB_OVERFLOW
       with 562 bytes. A sweep waited for a free entry without a bound, so no
       context was visited during the stall, and the 19 stored bits of the
       update time read the old update as a later one, so every operation
       leaked nothing.
     - High
     - A due sweep waits at most 4,096 cycles for a free entry and then
       issues without one. Its record is then pushed or dropped and counted
       as a packet's. Every context is visited within 3.9 ms whatever the
       event port does, inside the 2^18 ticks that the stored bits tell.
     - ``test_stalled_port`` in ``tests/unit/engine``; credit trials of
       bench run ``sweep``
   * - S13
     - A section stream at a quarter byte a tick takes two packets back to
       back and a third 300 ticks later, which drops the first one's
       elementary stream bytes from TB. EB_MODEL_LIMIT carries ``value_c``
       72, the system buffer's outflow, although a section stream has no EB.
     - Low
     - ``value_c`` of EB_MODEL_LIMIT and ``value_b`` of EB_UNDERFLOW take EB
       only on a PES stream.
     - ``test_section_limit`` in ``tests/unit/engine``
   * - S14
     - The queue is full behind a stalled event port and a sweep whose visit
       raises DELAY has been due for over 4,096 cycles. A TRANSPORT_ERROR
       packet issues as the port takes one record, and the sweep issues
       without an entry in the next cycle. Both record decisions in C9 see
       the one free entry, since ``event_space`` shows a push only two cycles
       after its decision, so the sweep's record is pushed into a full queue
       and lost. COUNT_EVENTS counts it, COUNT_EVENT_DROPS does not, and
       every later capture frame carries a sequence number one above its
       record's. A packet whose descriptor follows a gap descriptor in the
       next cycle can meet the same loss.
     - High
     - An operation without a reserved entry (a packet, a gap or a sweep
       that found ``event_space`` low) never issues in the cycle after
       another one. The second record decision then sees the first push,
       and its record is dropped and counted.
     - ``test_unreserved_pairs`` and ``sweep_issue.sby`` in
       ``tests/unit/engine``
