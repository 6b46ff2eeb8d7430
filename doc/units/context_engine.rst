Buffer model
------------

Every context runs its own copy of the T-STD buffer chain. A PES stream has a
transport buffer TB of 512 bytes, which leaks at the profile's ``tb_rate`` into
a multiplex buffer MB of ``mb_size`` bytes, which leaks at ``mb_rate`` into an
elementary stream buffer EB of ``eb_size`` bytes. EB empties one access unit at
a time at that unit's decoding time. A section stream (``profile.section`` set)
has TB and a system buffer in place of MB, which leaks at ``mb_rate`` to
nowhere, and it has no EB. The profile of a context is the one named by the
packet's descriptor, and it is stored with the context for the sweep.
A context carries one kind of stream. With packets of both kinds on one
context, its buffer results are free.

Rates are bytes per 27 MHz tick in Q0.16. TB and MB fills are kept in quarter
bytes (two fraction bits) and the EB fill in whole bytes. The engine uses
exact integer arithmetic throughout, and a model that follows the rules of
this section reproduces every stored bit and every event. In the formulas
below ``/`` is integer division rounded down, ``clamp(x, 0, m)`` is x limited
to the range 0 to m, ``tb`` and ``mb`` are in quarter bytes, and ``eb`` is in
bytes.

TB keeps every byte that enters it and drains them at ``tb_rate`` in the
order in which they came. Every packet of the context enters TB whole (188
bytes), duplicates and packets without payload included, and only a packet
with the transport error indicator set stays out. A packet's header,
adaptation field and PES header bytes therefore leave TB ahead of its
elementary stream bytes (``es_bytes``, none for a duplicate), and only the
elementary stream bytes go on to MB. MB and EB hold elementary stream bytes
alone, and an access unit's size is its elementary stream bytes.

Since every packet is 188 bytes, the newest packet takes the last 752 quarter
bytes of TB, and the bytes ahead of it are the older part. Each part holds its
elementary stream bytes at its end. The context stores the elementary stream
bytes of the newest packet (``es_new``) and of the packet before it
(``es_old``), so the place of every elementary stream byte in TB is known:

.. list-table:: TB layout
   :header-rows: 1
   :widths: 22 78

   * - Quantity
     - Rule
   * - ``older``
     - ``max(tb - 752, 0)``, length of the older part
   * - ``es_older``
     - ``min(older, 4 × es_old)``, elementary stream bytes at the end of the
       older part
   * - ``es_newest``
     - ``min(tb - older, 4 × es_new)``, elementary stream bytes at the end of
       TB
   * - ``tb_es``
     - ``es_older + es_newest``, the elementary stream bytes in TB

Each operation has a time ``t``: the descriptor's arrival for a packet, and
local time less SWEEP_LAG, taken in C0, for a sweep. An operation leaks the
context from its last update time ``last`` to ``t``. The context stores
bits [18:0] of ``last``, and ``d`` is ``(t - last) mod 2^19``.

.. list-table:: Leak of one operation
   :header-rows: 1
   :widths: 22 78

   * - Quantity
     - Rule
   * - ``t_eff``
     - ``t`` when ``d`` is below 2^18, else the stored time, ``t + 2^19 -
       d``. The stored time never moves back.
   * - ``e``
     - ``min(d, 65535)`` ticks when ``d`` is below 2^18, else 0. The sweep
       visits every context within 100 us (2,700 ticks), so the clamp at
       2.43 ms only acts after the sweep has been held off.
   * - ``tb_leak``
     - ``(e × tb_rate) / 2^14`` quarter bytes
   * - ``mb_leak``
     - ``4 × ((e × mb_rate) / 2^16)`` quarter bytes, a whole number of bytes
   * - ``tb_out``
     - ``min(tb, tb_leak)``, bytes of every kind that leave TB
   * - ``es_out``
     - ``clamp(tb_out - (older - es_older), 0, es_older) + clamp(tb_out -
       (tb - es_newest), 0, es_newest)``, the elementary stream bytes among
       them
   * - ``mb_in``
     - ``mb + es_out``
   * - ``mb_out``
     - ``mb_in - (mb_in mod 4)`` when ``mb_in <= mb_leak``, else
       ``mb_leak``
   * - new fills
     - ``tb' = tb - tb_out``, ``mb' = mb_in - mb_out``, and for a PES stream
       ``eb' = eb + mb_out / 4``. ``es_new`` and ``es_old`` are kept, and
       ``tb_es'`` follows from ``tb'`` by the layout.

Nineteen bits of ``last`` tell a later time from an earlier one as long as the
context was updated within 2^18 ticks (9.7 ms) of the operation. An operation
is at most SWEEP_LAG (65,535 ticks) earlier than the last update. A due sweep
waits at most 4,096 cycles for a free event queue entry (Sweep issue), so the
sweep visits every context within 1,024 × 4,200 cycles (3.9 ms, 105,000 ticks)
whatever ``evt_tready`` does, and the rule above gives the same ``e`` and
``t_eff`` as the full time. The bank clear leaves ``last`` at 0, which is
local time at ``ready`` because the tick count restarts with the core reset.

After the leak the PES removals below are applied, then the clamps, then the
packet enters TB. The TB overflow rule is judged on the whole packet. Its
bytes then follow the bytes already in TB: ``es_old`` takes the old
``es_new``, and ``es_new`` takes the packet's ``es_bytes`` (0 for a
duplicate or a packet without payload).

A packet that enters while the older part still holds elementary stream bytes
(``es_older'`` above 0) would leave them ahead of the previous packet's
header, and the two stored counts cannot place bytes of three packets. The
engine then drops those bytes from the model. They stay in TB's fill and
drain with it, but they never reach MB. Every pending slot is marked merged,
a slot opened by the same packet included, and the context raises EB_MODEL_LIMIT once in its life (``limit_seen``), as
for a third unit. Dropping bytes can hide an MB or EB overflow and the
underflow of the units that they belong to, and the merged slots are removed
without an underflow check, so the rule never reports a false error. A
stream in which every packet arrives after the elementary stream bytes of the
packet two before it have left TB is modelled exactly.

.. list-table:: Overflow rules
   :header-rows: 1
   :widths: 18 42 40

   * - Buffer
     - Error when
     - Then
   * - MB (system buffer)
     - ``mb' > 4 × mb_size`` after the leak
     - ``mb' = 4 × mb_size``
   * - EB
     - ``eb'`` after removals exceeds ``eb_size``
     - ``eb' = eb_size``
   * - TB
     - ``tb' + 4 × 188 > 2048``
     - ``tb = 2048``. The oldest bytes are lost. They lie ahead of the
       previous packet, so the model has already dropped any elementary
       stream bytes among them.

Access units and removals
-------------------------

Every PES packet carries one access unit. A packet that starts a PES
(``pusi``) with a DTS, or a PTS when there is no DTS, opens an access unit with
a local deadline of DTS × 300 less the program offset in force. The offset in
force is ``pcr - arrival`` when the same packet carries a PCR, else the offset
stored for the program. A PES header without PTS and DTS, or one that arrives
before its program has a valid offset, opens no access unit, and its bytes
belong to the unit before it. Since deadlines are local times, a later jump of
program time leaves the units already pending unchanged.

A context holds two pending units exactly, slot 0 (the oldest) and slot 1.
Slot 0 has its deadline ``d0`` and, when slot 1 is in use, its size
``size0``, which counts every elementary stream byte that the buffers held
when slot 1 was opened. Slot 1 keeps its deadline as ``d1 - d0``, from 0 to
2^25 - 1 ticks (1.24 s). Both units are in the buffers at once, so ``d1 - d0``
is less than the residence of slot 1's first byte, which ISO/IEC 13818-1
limits to one second outside still pictures. Slot 1 is open ended, and so is
slot 0 while slot 1 is empty.

A third unit opened while both slots are in use is merged into slot 1. The
merged slot keeps the earlier of the two deadlines, is marked merged and raises
one EB_MODEL_LIMIT event in the life of the context (``limit_seen``). A merged
slot is removed whole at its deadline without an underflow check. This removes
bytes earlier than the T-STD would, so it can hide an EB overflow or an
underflow, and it never reports a false one. A new deadline whose offset from
``d0`` lies outside [0, 2^25) is clamped into that range and marks slot 1
merged, for the same reason.

An operation removes slot 0 when ``d0`` is not later than ``t_eff``, and in
the same operation also slot 1 when ``d1`` is not later than ``t_eff``. The
leak is not split at the deadline, so completion is judged at the operation
time. The sweep's 100 us visit bounds the lateness, and the error this allows
is a missed underflow, never a false one.

.. list-table:: Removal of slot 0 (fills after the leak)
   :header-rows: 1
   :widths: 26 34 40

   * - Slot state
     - Underflow when
     - Bytes removed
   * - exact, slot 1 in use
     - ``eb' < size0``
     - ``min(eb', size0)``
   * - exact, open ended
     - ``tb_es' != 0`` or ``mb' >= 4``
     - all of ``eb'``
   * - merged
     - never
     - ``min(eb', size0)`` with slot 1 in use, else all of ``eb'``

Slot 1 then moves to slot 0. When slot 1 is removed in the same operation it
is open ended, so its underflow rule is that of an open-ended exact slot, and
all of EB is removed. After removals and clamps, a newly opened unit goes into
slot 0 if no slot is in use, into slot 1 with ``size0 = eb' + (tb_es' +
mb') / 4`` if one is, and is merged otherwise.

The residence limit is checked twice. A unit whose deadline lies more than
RESIDENCE_LIMIT after its packet's arrival raises DELAY when it opens. For a
PES stream, while no unit is pending, the timing word holds the hold start in
place of ``d0``. An operation on a PES stream that finds no unit pending after
its removals sets the hold start to
``t_eff`` when it removed a unit or when the context holds no elementary
stream byte (``eb`` and ``tb_es'`` are 0 and ``mb`` is below 4). Otherwise,
if ``t_eff`` lies more than RESIDENCE_LIMIT after the hold start, it raises
DELAY and sets the hold start to ``t_eff``.

Continuity, gaps and transport errors
-------------------------------------

Only packets with payload and without the transport error indicator take part
in the continuity check. Adaptation-only packets leave the continuity state
unchanged.

.. list-table:: Continuity rules (``cc_state``: 0 none, 1 valid, 2 duplicate seen)
   :header-rows: 1
   :widths: 40 30 30

   * - Packet
     - Result
     - New ``cc``, ``cc_state``
   * - first after reset or restart, or discontinuity indicator set
     - no check
     - received, 1
   * - ``cc`` = stored + 1
     - good
     - received, 1
   * - ``cc`` = stored, ``cc_state`` 1
     - duplicate, payload ignored
     - stored, 2
   * - ``cc`` = stored, ``cc_state`` 2
     - CONTINUITY
     - stored, 1
   * - any other
     - CONTINUITY
     - received, 1

A duplicate packet is leaked to its time, enters TB and is otherwise ignored,
including its PCR and PES header. A packet with the transport error indicator set raises
TRANSPORT_ERROR and is only leaked to its time.

A link-gap operation (``desc.gap``) raises one LINK_GAP event, touches no
context and gives no verdict. Its record has context and program 0. Each context stores the gap epoch of its last
update. An operation that finds another epoch first restarts the context
(every fill, slot, size, continuity and limit field set to 0, ``last`` and the
hold start set to ``t``) and then proceeds, so the gap raises no buffer or
continuity error. A sweep uses the epoch of the newest descriptor.

Program clock
-------------

The program table holds, for each of 32 programs, the offset of program time
from local time. A PCR with arrival ``a`` and value ``p`` measures the offset
``m = p - a``. The interval since the program's last PCR is ``i = a -
last_arrival`` (unsigned).

.. list-table:: PCR rules, in order
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Action
   * - program not valid, or discontinuity indicator set
     - Seed: ``offset = m``, ``valid = 1``, ``last_arrival = a``. No check.
       Drift and ``trained`` are kept.
   * - ``i > INTERVAL_LIMIT``
     - PCR_INTERVAL, then the rules below
   * - ``i >= 2^22``
     - ``offset = m``, ``last_arrival = a``. No jitter check.
   * - otherwise
     - ``predicted = offset + (drift × (i / 64)) >> 18`` (arithmetic shift),
       ``err = m - predicted`` as a signed 32-bit value. PCR_JITTER when
       ``trained`` is set and ``|err| > JITTER_LIMIT``.
   * - after a jitter error
     - ``offset = predicted``, ``last_arrival = a``. Drift is kept.
   * - otherwise
     - ``offset = m``, ``last_arrival = a``. When ``i >= 2^16`` the drift is
       updated and ``trained`` is set.

Drift is a signed 16-bit value in units of 2^-24 tick per tick (30 ppm is
about 503). The update divides the error by the interval through a table.
With ``k = msb(i) - 5``, ``M = i >> k`` (32 to 63) and ``R = (2^17 / M + 1)
/ 2``, the step is ``(clamp(err, -2047, 2047) × R) >> (k - 8)`` before the
program is trained and ``>> (k - 5)`` after, and the drift saturates at
±32,767. A 30 ppm program is therefore learned on its second PCR and checked
from its third.

Stored state
------------

.. list-table:: Fill bank word (128 bits)
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - [11:0]
     - ``tb``
     - TB fill, quarter bytes, every byte in TB
   * - [33:12]
     - ``mb``
     - MB or system buffer fill, quarter bytes
   * - [57:34]
     - ``eb``
     - EB fill, bytes
   * - [81:58]
     - ``size0``
     - elementary stream bytes of slot 0 and before it, valid with slot 1 in
       use
   * - [106:82]
     - ``delta1``
     - ``d1 - d0``, ticks, 0 to 2^25 - 1
   * - [114:107]
     - ``es_old``
     - elementary stream bytes of the packet before the newest
   * - [118:115]
     - ``profile``
     - profile of the last packet
   * - [120:119]
     - ``cc_state``
     - 0 none, 1 valid, 2 duplicate seen
   * - [123:121]
     - ``slots``
     - 0 none, 1 slot 0, 3 slot 0 merged, 4 both, 5 slot 1 merged, 6 slot 0
       merged, 7 both merged
   * - [127:124]
     - ``epoch``
     - gap epoch of the last update

.. list-table:: Timing bank word (64 bits)
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - [18:0]
     - ``last``
     - bits [18:0] of the time of the last update
   * - [26:19]
     - ``es_new``
     - elementary stream bytes of the newest packet
   * - [30:27]
     - ``cc``
     - last continuity counter
   * - [31]
     - ``limit_seen``
     - EB_MODEL_LIMIT already raised
   * - [63:32]
     - ``d0``
     - slot 0 deadline, or the hold start when no slot is in use

.. list-table:: Program table word (46 bits) and drift registers
   :header-rows: 1
   :widths: 22 20 58

   * - Bits
     - Field
     - Meaning
   * - table [31:0]
     - ``offset``
     - program time less local time, ticks
   * - table [32]
     - ``valid``
     - offset seeded
   * - table [33]
     - ``trained``
     - drift learned
   * - table [43:34]
     - ``last_arrival`` [31:22]
     - arrival of the last PCR, upper bits
   * - table [45:44]
     - reserved
     - written 0
   * - register [15:0]
     - ``drift``
     - signed, 2^-24 tick per tick
   * - register [37:16]
     - ``last_arrival`` [21:0]
     - arrival of the last PCR, lower bits

Every state field reads 0 after the bank clear, which is an empty context in
epoch 0 with no continuity counter and no pending unit.

Pipeline
--------

An operation passes stages C0 to C10, one per cycle, and never stalls after
C0. Each stage below is a contract in the form of *Specification-Driven
Testbench Development*, Section III: precondition, action and postcondition.
Only C0 has an interlock. ``X`` is the operation in the stage, ``Y`` the
operation in C9 and ``c(X)`` its context.

.. list-table::
   :header-rows: 1
   :widths: 8 30 32 30

   * - Stage
     - Precondition
     - Action
     - Postcondition
   * - C0
     - ready, and for a bank operation no operation in C1 to C8 with
       ``c(X)``, and ``Y`` not on the same bank with another context. A
       sweep also needs the rules of the next table.
     - Select the held packet, else the arriving descriptor, else the sweep.
       Take the sweep time less its upper borrow. Read the drift register
       and the lower arrival bits of both the held and the arriving program,
       and keep those of the candidate. Mark a forward when ``Y`` has
       ``c(X)``. Register the port controls of every bank and of the program
       table for C1.
     - X is in C1. The sweep pointer has advanced.
   * - C1
     - X valid
     - Address both banks of ``c(X)`` unless forwarded, read the program
       table word. Finish the sweep time, lower halves of ``m`` and of the
       lower interval bits.
     - Bank and program words appear at the macro outputs in C2.
   * - C2
     - X valid
     - Register the outputs of all four banks and of the program table at
       the macros. Finish ``m``, scale the interval, first drift multiply
       step. Look up the rates of the descriptor's profile and register the
       one-hot source (bank or forward) of ``c(X)``.
     - The read data of ``c(X)`` is held in registers.
   * - C3
     - X valid
     - Select the bank of ``c(X)``, or for a forwarded X the write data that
       ``Y`` wrote in its C10. Restart on another epoch, continuity check,
       profile id and rates of the stored profile, profile select, full
       interval ``i``, ``d``, lower halves of the time, offset and deadline
       differences.
     - X holds the state left by every older operation on ``c(X)``. The
       continuity result is known.
   * - C4
     - X valid
     - Upper halves of the differences, ``t_eff``, clamp of ``e``, age of
       slot 0, ``d1``, offset in force and new deadline. Section flag and
       sizes of the profile. First TB and MB multiply step. Lengths of TB's
       older part and newest packet.
     - ``e``, ``t_eff`` and the new deadline are known.
   * - C5 and C6
     - X valid
     - Second and third multiply steps, drift correction, interval limit,
       hold and slot 1 deadline checks, residence and deadline ages, PCR
       prediction and error. ``es_older`` and ``es_newest``, then the MB
       fill plus the elementary stream bytes ahead of each place where the
       leak can end.
     - ``tb_leak``, ``mb_leak``, ``err`` and ``predicted`` are known.
   * - C7
     - X valid
     - TB leak, ``es_out`` as MB input, the elementary stream bytes left in
       TB, MB fill less its leak, EB fill with the whole MB, removal
       decisions, offset of a new deadline from slot 0, clamped PCR error
       and reciprocal of the interval.
     - ``tb'`` and the removals are known.
   * - C8
     - X valid
     - MB leak into EB, MB overflow, comparison of the EB fill with
       ``size0`` and ``eb_size``, TB fill with the packet, the drop of the
       older part's elementary stream bytes, new ``es_new`` and ``es_old``,
       elementary stream bytes of TB and MB after the clamps, jitter and
       residence checks, drift step partial products, the error flags that
       do not wait for the removals.
     - ``mb'`` and ``eb'`` before removals are known.
   * - C9
     - X valid
     - Removals, underflow, EB overflow and clamps, delay, new slots and the
       size of a newly split slot 0, merged slots after a drop, record, push
       or drop, verdict, drift
       step product. Register the write words of both banks and the program
       table.
     - Record, verdict and write words are registered. The queue space
       reaches only ``event_push``, ``count_event_drop`` and the lost flag.
   * - C10
     - X valid
     - Write both banks and the program table word from registers, scale
       the drift step and write the drift register.
     - ``c(X)`` holds the result of X.

A packet takes the profile named by its descriptor. A sweep takes the profile
stored with the context, or profile 0 on another epoch. The choice of the
profile id among these three is the last step of C3. The rates are read with
the choice, in C2 for a packet and in C3 for a sweep, because the multiplies
take them at the start of C4. The section flag and both sizes are read in C4
by the chosen id, for every operation. A profile write that takes effect
between those cycles therefore reaches the sizes of an operation but not its
rates. The TB and MB multiplies start in C4 on bits [15:0] of ``d`` and their
product is replaced in C6 by 0 or by 65,535 times the rate when ``e`` was
clamped, which gives the same leak as the rule above.

The leak ends in one of five regions of TB: the older part ahead of its
elementary stream bytes, those bytes, the newest packet's header bytes, its
elementary stream bytes, or past the end of TB. C6 forms, for each region, the
MB fill plus the elementary stream bytes ahead of it, less the region's start
where the leak passes bytes inside it. C7 then adds ``tb_leak`` to at most one
of these sums and selects by four comparisons of ``tb_leak`` made beside the
adders.

A forwarded operation issues in the cycle in which ``Y`` is in C9. Its C1
coincides with ``Y``'s C10, so it leaves its bank idle that cycle while ``Y``
writes, and it takes ``Y``'s write data, held in two registers behind the
write port, at C3. An operation on another context
of the same bank waits one cycle in C0 instead, so a C1 read never meets a C10
write on a single-port macro. The bank clear owns every port until ready.

.. list-table:: Sweep issue
   :header-rows: 1
   :widths: 30 70

   * - Input or state
     - Sweep issues only when
   * - packet
     - no packet is held and ``desc_valid`` is low
   * - ``desc_soon``
     - low
   * - ``event_space``
     - high, or the sweep has been due for 4,096 cycles and no operation
       without a reserved entry is in C1
   * - operations in C8 to C10
     - none without a reserved entry (a packet, a gap or a sweep that issued
       with ``event_space`` low), since its record could take the same free
       entry
   * - ``parser_ctx``
     - the sweep context differs when ``parser_ctx_valid`` is high. If it
       does not, the pointer moves to the next context without a sweep, and
       the packet, whose descriptor is then certain and near, visits that
       context.
   * - sweep timer
     - 64 cycles have passed since the last sweep issued

The sweep visits contexts 0 to 1,023 in turn, one every 64 cycles when
nothing holds a sweep back, as on an idle link, which is every context within
65,536 cycles (58.3 us). The 64 cycles count from the last sweep issued, so
packets that hold a due sweep back lengthen the round. A sweep that issues
with ``event_space`` high takes an entry: it pulses ``event_reserve`` in the
cycle after it issues, and in its C10 either pushes a record with
``event_push_reserved`` or pulses ``event_release``. A sweep that issues with
``event_space`` low, after 4,096 cycles of a stalled event port, takes none,
and its record is pushed or dropped as a packet's. The wait bounds the round
at about 1,024 × 4,200 cycles (3.9 ms), within the 2^18 ticks that ``last``
can tell.

An operation without a reserved entry (a packet, a gap, or a sweep that
issues with ``event_space`` low) never issues in the cycle after another one.
Its record decision in C9 would come in the cycle in which the first one's
record is pushed, and ``event_space`` shows that push only from the next
cycle, so both records would take the last free entry and the second would be
lost in the queue. A packet or gap that comes in such a cycle is held for one
cycle, and a due sweep without an entry waits one cycle. The second decision
then sees the first push, and a record that finds no entry is dropped and
counted.

The parser sends packet descriptors at least 23 cycles apart and a gap
descriptor at least 5 cycles after a packet descriptor and 2 after a gap
descriptor, and ``desc_soon`` is high for at least 10 cycles before each
descriptor. A packet then never waits for an older operation. It is held for
one cycle only when its descriptor comes in the cycle after a gap descriptor,
and its verdict then leaves 11 cycles after its descriptor.
``desc_soon`` and ``parser_ctx_valid`` follow how soon a descriptor can come, not how far a packet has come,
so a packet that waits in the parser for its last words holds off neither the
sweep nor a visit of its context. If a
descriptor nevertheless follows a same-context sweep by one cycle, it waits
until the sweep reaches C9, which is 8 cycles, and one more cycle is possible
for a bank conflict with a different context. The bound is 8 cycles because
only one operation can be older within 23 cycles. The verdict leaves in the
packet's C10, which is 10 cycles after the descriptor without a wait and 18
with the longest wait, within the 20 cycles after the last word.

The engine itself takes a descriptor in any cycle after ``ready`` in which no
packet is held. A packet is held from the cycle after its descriptor until it
issues. A descriptor that arrives while a packet is held is lost, so a
source other than the parser must keep ``desc_valid`` low until the held
packet has issued. The program table and the drift registers have no
interlock, so such a source must also issue a packet at least 11 cycles after
a packet with a PCR of the same program, and never exactly 9 cycles after a
packet with a PCR of another program. Closer, the packet reads the offset
from before that PCR, or in the 9-cycle case the other program's word,
because its C1 read meets the C10 write of the single-port table macro.

Events and verdicts
-------------------

An operation raises at most one record. The code is the lowest-numbered error
bit, and ``error_bits`` holds all of them. A record of a packet, a gap or a sweep
without an entry that finds ``event_space`` low in C9 is dropped, ``count_event_drop`` pulses, the next
record that is pushed carries FLAG_EVENTS_LOST, and the packet's verdict has
``capture`` 0. ``sequence`` numbers pushed records from 0 after reset, and
``packet_count`` counts packet operations, this one included.

.. list-table:: Record values
   :header-rows: 1
   :widths: 22 26 26 26

   * - Code
     - ``value_a``
     - ``value_b``
     - ``value_c``
   * - TB_OVERFLOW
     - ``(tb' + 752) / 4``, TB bytes with the whole packet
     - 512
     - ``es_bytes``
   * - MB_OVERFLOW
     - MB bytes before the clamp
     - ``mb_size``
     - 0
   * - EB_OVERFLOW
     - EB bytes before the clamp
     - ``eb_size``
     - 0
   * - EB_UNDERFLOW
     - deadline of the first incomplete unit
     - ``eb'`` before removal
     - ``size0``, or 0 when open ended
   * - DELAY
     - residence in ticks
     - RESIDENCE_LIMIT
     - deadline or hold start
   * - CONTINUITY
     - 0
     - 0
     - 0
   * - PCR_JITTER
     - ``err``
     - ``m``
     - ``predicted``
   * - PCR_INTERVAL
     - ``i``
     - INTERVAL_LIMIT
     - PCR value
   * - LINK_GAP
     - 0
     - 0
     - 0
   * - EB_MODEL_LIMIT
     - new deadline, or 0 when the TB order alone raises it
     - ``d1``, or the elementary stream quarter bytes dropped from TB
       (``es_older'``)
     - ``eb'``, 0 on a section stream
   * - TRANSPORT_ERROR
     - 0
     - 0
     - 0

When a unit that opens and the hold start both raise DELAY, the record carries
the opening unit's values, and when a third unit and the TB order both raise
EB_MODEL_LIMIT, the third unit's values.

``time_ticks`` is ``t``, ``cc_expected`` and ``cc_received`` are the stored
counter plus one and the packet's counter, and ``gap_epoch`` and ``profile``
are those of the operation. A sweep record has FLAG_SWEEP, and a packet record
has FLAG_CAPTURED when its verdict asks for capture. The verdict has
``capture`` set when the record was pushed, CONTROL.capture_enable is set and
the CAPTURE_MASK bit of the code is set. Its ``reason`` is the code, its
``sequence`` is bits [15:0] of the record's sequence (0 without a record), and
``events_lost`` is the events-lost flag that a record would carry.

When requests meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - sweep and packet on one context
     - They take effect in issue order, the younger issuing when the older
       is in C9 and taking its write data by forward. With the parser's
       ``desc_soon`` the sweep is at least 10 cycles older and no forward is
       needed, also when the packet waited in the parser before its sweep.
   * - C1 read against a C10 write of one bank
     - Never in one cycle. A same-context read is replaced by the forward,
       and a packet on another context of the bank waits one cycle in C0.
       A sweep never meets a bank operation in C9, because it does not issue
       while a packet is in C8 to C10 and two sweeps are at least 64 cycles
       apart, so the sweep's own C9 checks never decide.
   * - two PCRs of one program
     - Their packets are at least 23 cycles apart, so the second reads the
       drift register (C0) and the table (C1) after the first has written
       them in C10, 11 cycles after issue.
   * - packet event and sweep reservation
     - The sweep does not issue while an operation without an entry is in C8
       to C10, so a reserved entry is never taken by another record.
   * - two records without an entry
     - Never decided in consecutive cycles, since an operation without an
       entry does not issue in the cycle after another one. The second
       decision sees the first push in ``event_space``.

Bank clear and ready
--------------------

After ``rst_n`` rises the engine writes zero to row 0 to 255 of all eight
banks in parallel, one row a cycle, and to the 32 program table rows and drift
registers in the first 32 of those cycles. ``ready`` rises in the cycle after
the last row is written (cycle 256 after reset, counting the first cycle out
of reset as 0), and descriptors are taken from then on.

The clear counter, ``ready`` and the bank write data take ``rst_n`` directly.
Every other register of the engine is reset from a copy of ``rst_n`` registered
in the engine, so it enters and leaves reset one cycle later. This is long
before ``ready`` rises, and the copy keeps the reset net small.

Verification
------------

The unit testbench ``tests/unit/engine/run.sh`` drives the engine alone with
descriptors, the sweep controls and a model of the event queue, and watches
every bank write. It ends with two k-induction proofs (SBY, smtbmc with z3).
The first shows that a sweep never issues while a packet or sweep is in C9
and that two operations without a reserved entry are never in consecutive
stages. The second shows that while the descriptors keep the parser's lead
and spacing, a packet never waits for an older operation on its context or
bank and is held only for one cycle after a gap. The runs below cover the
bank and program-clock cases and the descriptor spacings that the parser
never produces.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Test
     - Checks
   * - ``test_bank_packets``
     - A packet on another context of the same bank 8, 9 and 10 cycles after a
       packet. At 9 cycles it waits one cycle in C0, its verdict comes 11
       cycles after its descriptor, and both contexts keep their fills,
       times and continuity counters through two more packets.
   * - ``test_bank_sweep``
     - A sweep of another context of the bank wanted 8, 9 and 10 cycles
       after a packet whose record takes the one free queue entry. The sweep
       issues 12 cycles after the packet, no record is dropped, and the queue
       is never committed beyond its size. Both stored contexts are checked.
   * - ``test_sweep_spacing``
     - With ``desc_soon`` low for 400 cycles, six sweeps issue, the closest
       two 64 cycles apart, so two sweeps never meet on a bank.
   * - ``test_close_packets``
     - Packet pairs on one context 1 to 11 cycles apart. The second waits
       until the first is in C9 (``9 - spacing`` cycles, none from 9 on), no
       continuity error is raised, and the stored fill and counter hold both
       packets.
   * - ``test_held_pcr``
     - A PCR packet held 8 cycles behind a packet of its context, 2,701,000
       ticks after its program's last PCR. It raises one PCR_INTERVAL event
       with exactly that interval, read through the held path of the program
       table.
   * - ``test_clock_jump``
     - The program runs to 10 hours, then a packet with the discontinuity
       indicator, PCR 0 and a DTS of 0.5 s arrives. Its unit is due 0.5 s
       after its arrival, a packet 1,000 ticks later removes nothing, a
       second unit uses the new offset, the next PCR passes the jitter check,
       and the first unit is removed at its deadline without underflow.
   * - ``test_stalled_port``
     - Context 20 holds 376 bytes in TB when the event port stalls with the
       queue full for 2^18 + 3,000 ticks (time compressed to 8 cycles a
       tick). The sweep visits context 20 during the stall, a due unit's
       sweep record on context 4 is dropped and counted, and the first
       record after the stall carries FLAG_EVENTS_LOST. The 31 packets that
       follow, 400 ticks apart, raise no record, and TB, EB and the update
       time are checked after the stall, the first packet and the last.
   * - ``test_section_limit``
     - A section stream at a quarter byte a tick takes two packets and a
       third 300 ticks later, which drops the first one's elementary stream
       bytes from TB. EB_MODEL_LIMIT carries ``value_a`` 0, ``value_b`` 448
       and ``value_c`` 0.
   * - ``test_unreserved_pairs``
     - The queue model has two entries, full behind a stalled port, and one
       record leaves two cycles after the first operation of a pair issues.
       A TRANSPORT_ERROR packet, then in the next cycle a due underflow sweep
       that has waited 4,096 cycles: the packet's record is pushed and the
       sweep's is dropped and counted. A gap, then a TRANSPORT_ERROR packet
       in the next cycle: the gap's record is pushed and the packet's is
       dropped and counted. No record is pushed into a full queue, the next
       record carries FLAG_EVENTS_LOST, and the next packet's verdict
       carries the sequence number that the queue gives its record.
   * - ``sweep_issue.sby``
     - Proves that ``issue_sweep`` is never high while a bank operation is
       in C9, and that no two consecutive stages both hold an operation
       without a reserved entry, for any descriptors and queue space.
   * - ``no_hold.sby``
     - Assumes that ``desc_soon`` is high in the 10 cycles before each
       descriptor, that packet descriptors are at least 23 cycles apart, and
       that a gap descriptor comes at least 5 cycles after a packet
       descriptor and 2 after a gap descriptor. Proves that
       ``packet_blocked`` is never high with a packet candidate, and that
       ``held_valid`` is high only while the gap before the held packet is
       in C2, which is for one cycle. ``descriptor_lead.sby`` under
       ``tests/unit/parser`` proves these bounds for the parser, so in the
       block no packet waits in C0 for an older operation, and the held path
       of the program table is read only by a packet held after a gap.

Each check was seen to fail on a changed copy of ``context_engine.sv``. With
the C0 wait of a packet on another context of the bank removed, the second
context of the 9-cycle pair kept 200 of its 400 quarter bytes and the wrong
hold start, and the sweep-then-packet pair at 9 cycles lost its underflow.
With the DTS always converted by the stored offset, the jump unit fell due
about 49 s before its arrival, and the next packet, 1,000 ticks later,
removed it and raised an event. With the sweep free to issue while a packet
is in C8 to C10, the proof's induction step failed and SBY ended UNKNOWN,
which ``run.sh`` reports as a failure. ``no_hold.sby`` likewise failed its
induction step when the assumed lead was cut to 8 cycles or the spacing to 9,
the cases in which a sweep or a packet of the same bank is still in C9.
On the engine of commit 021505a, whose sweep waited for a free entry without
a bound, ``test_stalled_port`` failed 10 checks (no sweep during the stall,
TB_OVERFLOW with 562 of 512 bytes at 31 of 31 packets), and
``test_section_limit`` failed on ``value_c`` 72. On the engine of commit
08be5c5, which let an operation without an entry issue in the cycle after
another one, ``test_unreserved_pairs`` failed 8 checks: both second records
were pushed into the full queue (two failures of the queue model and two of
the test), neither was counted as a drop, the next record had no
FLAG_EVENTS_LOST, and the verdict's sequence number was one above the
queue's. ``sweep_issue.sby`` failed the induction step of its new assertion
there and ended UNKNOWN.

Mutants
~~~~~~~

The sign-off mutant check runs the top-level testbench only, and there the
parser's 23-cycle spacing hides the engine's hold logic. On the RTL of commit
772ad58 the check passed with four engine survivors, three of them in
control, and the CI run of d750b9e left the same four. The unit testbench was
run on a copy of the RTL with each of them, and the top-level testbench on a
copy with the second.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 48

   * - Mutant
     - Unit testbench
     - Top-level testbench
     - Reason
   * - ``op[k].context_id == candidate.context_id`` stuck at 0 in
       ``packet_blocked``
     - caught
     - equivalent in the block
     - Pairs of one context 1 to 8 cycles apart read the old state.
       ``test_close_packets`` and the sweep-then-packet pairs fail. In the
       block ``packet_blocked`` is low in every cycle with a descriptor
       (``no_hold.sby`` with ``descriptor_lead.sby``), and the mutant only
       removes terms from it, so no issue decision changes.
   * - ``op[k].packet | op[k].gap`` inverted in ``stage_unreserved``, in
       the C9 term
     - caught
     - caught
     - The sweep issues while a packet is in C9, and ``test_bank_sweep``
       finds the queue committed to 2 records in 1 entry. The sweep's
       reservation is granted on the count of the cycle before the packet's
       push, so its own record can find the queue full at C10 and is lost.
       The top-level run ``sweep`` stalls the event port with the queue full
       of sweep DELAY records and frees one entry at each offset around a
       packet's C9. With the mutant the DELAY records skipped contexts 330,
       353 and 354, whose sweeps issued beside a packet in C9.
   * - bit 16 of ``held_arrival_low`` stuck at 1 in ``program_table``
     - caught
     - not caught at e50547c
     - Only a held packet reads this path. ``test_held_pcr`` loses its
       interval event. Up to commit 08be5c5 no packet was held in the
       block, an earlier sign-off run proved the mutant equivalent in the
       full design, and the CI run of d750b9e left the proof undecided. From
       e50547c on, a packet whose descriptor comes in the cycle after a gap
       descriptor is held for one cycle and reads this path, so the mutant
       is no longer equivalent in the block, and it survives the top-level
       testbench in sign-off's draw of e50547c (survivor 11), so no
       top-level case shows a packet held that way reading a wrong arrival.
   * - ``op[9].context_id == sweep_pointer`` stuck at 1 in ``sweep_forward``
     - not caught, equivalent
     - equivalent
     - A sweep never issues with a bank operation in C9 (``sweep_issue.sby``),
       so ``sweep_forward`` is 0 in every cycle in which a sweep issues. In
       other cycles it only sets the forward flag of an empty stage, which
       no bank port, write enable or valid output uses.

For the same reason the sweep's C9 bank check in ``sweep_blocked`` never
decides. A copy without it passed every unit test.
