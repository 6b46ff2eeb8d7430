The parser (``ts_parser``) runs on ``core_clk``. It takes the word stream from
deskew, finds the packets, reads their headers and looks up their PIDs. It
writes every packet word into staging and hands the engine one descriptor per
packet that passes. Its submodules are the sync search and rotation
(``sync_align``), the PID filter (``pid_filter``) and two multipliers by 300
(``ticks_300``), one for the PTS and one for the DTS and the PCR.

.. list-table:: Parser ports
   :header-rows: 1
   :widths: 30 10 60

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - ``core_clk`` and the synchronized core reset
   * - ``ready``
     - in
     - Bank clear done. No word is taken before it is set.
   * - ``cfg``
     - in
     - Configuration. The parser uses ``intake_enable`` alone.
   * - ``rules[31:0]``
     - in
     - PID rules (``pid_rule_t``)
   * - ``word_valid``, ``word_data[63:0]``, ``word_errored``,
       ``word_time[31:0]``
     - in
     - Word stream from deskew, byte 0 in bits [7:0], with its arrival time
   * - ``gap``
     - in
     - One-cycle pulse, with ``word_valid`` low, when the bond is lost
   * - ``desc_valid``, ``desc``
     - out
     - Descriptor (``descriptor_t``), for a packet or a link gap
   * - ``desc_soon``
     - out
     - A descriptor may come within the next 10 cycles
   * - ``parser_ctx_valid``, ``parser_ctx[9:0]``
     - out
     - Context of a complete packet whose descriptor is due
   * - ``stage_write``, ``stage_write_addr[6:0]``,
       ``stage_write_data[63:0]``
     - out
     - Staging write port, one rotated word per cycle at most
   * - ``count_packet``, ``count_errored_drop``, ``count_unmatched``,
       ``count_gap``
     - out
     - One-cycle count pulses
   * - ``sync_locked``
     - out
     - Packet sync is locked

Sync and rotation
-----------------

The parser takes a word when ``word_valid``, ``ready`` and
CONTROL.intake_enable are all set. While ``ready`` or intake_enable is low,
and after a gap, the parser drops its lock, forgets its candidates and
abandons the packet in progress without counting it.

While it hunts, the parser follows one candidate for each byte offset modulo
4. A candidate starts at a 0x47 byte, which counts as its first good sync
byte. It expects the next one 188 bytes later, which is 23 words later at the
other half of the word (offset + 4), or 24 words later at offset - 4. A
candidate that meets 0x47 at the expected place counts one more good sync
byte, and one that does not is replaced by the first 0x47 of its class from
byte 0 of the word that held the expected place. The fifth good sync byte in a
row locks the parser. When two classes lock in the same word, the lower offset
wins. Bytes of errored words count in the hunt like any other.

Once locked, the parser rotates the stream by 5 to 8 bytes, the number that
matches the sync offset modulo 4. Take the previous input word as bytes 0 to 7
and the current one as bytes 8 to 15. The rotated word is then bytes 5 + s to
12 + s (s = 0 to 3), and it leaves when the input word that holds its last
byte arrives. A packet is therefore complete as
soon as its last byte is in, and no later word is needed to flush it.

After the rotation every packet starts at byte 0 or byte 4 of a word and spans
24 rotated words. The parser counts rotated words in slots 0 to 46, which hold
two packets.

.. list-table:: Packet slots
   :header-rows: 1
   :widths: 20 20 20 40

   * - Packet
     - First slot
     - Last slot
     - Shared word
   * - A, starts at byte 0
     - 0
     - 23
     - bytes 0 to 3 of slot 23 are A's bytes 184 to 187
   * - B, starts at byte 4
     - 23
     - 46
     - bytes 4 to 7 of slot 23 are B's bytes 0 to 3

The parser checks byte 0 of slot 0 and byte 4 of slot 23 for 0x47. A packet
with a wrong sync byte is dropped as errored. The third wrong sync byte in a
row ends the lock, and that packet is abandoned. The hunt then starts again
at the first, second or third input word after the one that held that sync
byte. The first packet that the parser handles after locking is the first one
whose first rotated word follows the input word that held the fifth sync byte.

Fields
------

The parser reads the TS header and adaptation field from the packet's first
12 bytes. At PUSI it reads the PES header or the section header from the
payload. The payload starts at byte 4, or at byte 5 + adaptation_field_length
when an adaptation field is present.

.. list-table:: Descriptor fields
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Rule
   * - ``tei``, ``pusi``, ``cc``
     - TS header bits
   * - ``has_payload``
     - adaptation_field_control bit 0
   * - ``payload_bytes``
     - 184 without an adaptation field, 183 - adaptation_field_length with
       both, 0 without payload or with a length above 183
   * - ``discontinuity``
     - discontinuity_indicator, when the adaptation field is at least 1 byte
       long
   * - ``pcr_valid``, ``pcr``
     - PCR_flag, when the adaptation field is at least 7 bytes long.
       ``pcr`` = base × 300 + extension mod 2^32.
   * - ``pes_length``
     - PES_packet_length, when the payload starts with the prefix 00 00 01
       and holds at least 6 bytes, else 0
   * - ``pts_valid``, ``pts``
     - PTS_DTS_flags bit 1, for a stream_id with the optional header,
       PES_header_data_length of at least 5 and at least 14 payload bytes.
       ``pts`` = PTS × 300 mod 2^32.
   * - ``dts_valid``, ``dts``
     - PTS_DTS_flags = 11, likewise with PES_header_data_length of at least 10
       and at least 19 payload bytes. ``dts`` = DTS × 300 mod 2^32.
   * - ``es_bytes``
     - With a PES start, ``payload_bytes`` less the PES header bytes (9 +
       PES_header_data_length, or 6 for stream_id 0xBC, 0xBE, 0xBF, 0xF0,
       0xF1, 0xF2, 0xF8 and 0xFF), and 0 when the header does not end in the
       packet. Otherwise ``payload_bytes``.
   * - ``section_start``
     - At PUSI with payload that does not start with 00 00 01, when the
       section header at pointer_field + 1 lies in the packet (pointer_field
       + 4 <= ``payload_bytes``) and table_id is not 0xFF
   * - ``section_length``
     - Low 12 bits of the two bytes after table_id
   * - ``arrival``
     - ``word_time`` of the input word that holds the packet's last byte
   * - ``gap_epoch``
     - Number of gap descriptors sent since reset, mod 16
   * - ``stage_addr``, ``stage_half``
     - Staging address of the packet's first word, and 1 for a packet that
       starts at byte 4

The parser does not know the kind of a stream. At PUSI it fills the PES fields
when the payload starts with the PES prefix, and the section fields otherwise,
so that the engine uses the set that the profile selects. A PES header that
starts with 00 00 01 cannot be taken for a section, because table_id 0x00
requires section_syntax_indicator, which makes the third byte at least 0x80.
Fields whose condition fails are 0.

A field that does not fit in one 888 ps stage is split. The multiply by 300
takes three cycles (carry-save reduction of the terms 256, 32, 8, 4 and the
extension, then two 16-bit adds), and the filter takes four. The DTS
multiplier takes a packet's PCR two cycles after the word that holds byte 11
is at R0, and its DTS when its last word is at R2. The previous packet's last
word has passed R2 by then, so the two uses never meet.

PID filter
----------

Rule n matches when its enable bit is set and (pid & mask) equals
(rule.pid & mask). When several rules match, the lowest-numbered one wins, so
you can place an exact rule for one PID ahead of a masked rule for its range.
The context is (context_base + (pid & ~mask)) mod 1024. Program and profile
come from the winning rule. A packet that matches no rule is dropped without
a descriptor and counted in COUNT_UNMATCHED.

The filter compares the PID with ``rules`` in the cycle after the packet's
first word and reads the winning rule two cycles later. A rule that is written
in between can give that one packet a mix of its old and new fields. Later
packets see the new rule.

Drops and gaps
--------------

Every packet that the parser handles ends in exactly one of the outcomes
below. ``count_packet`` pulses only for a packet that gets a descriptor.

.. list-table:: Packet outcomes
   :header-rows: 1
   :widths: 34 26 40

   * - Case
     - Descriptor
     - Count
   * - Complete, matched, no errored word
     - yes
     - ``count_packet``
   * - A word that holds any of its bytes is errored, or its sync byte is
       wrong
     - no
     - ``count_errored_drop``
   * - No rule matches
     - no
     - ``count_unmatched``
   * - In progress at a gap, at loss of lock or when intake stops
     - no
     - none

An errored input word marks the halves of the rotated words that its bytes
reach. A packet is dropped when one of its halves is marked, so an errored
word that holds the end of one packet and the start of the next drops both.
An errored drop takes precedence over an unmatched one. The transport error
indicator does not drop a packet, and the descriptor carries it.

A gap ends the lock and abandons the packet in progress. Packets that were
complete before the gap still get their descriptors. The parser then sends one
descriptor with ``gap`` = 1, all other fields 0 and ``gap_epoch`` one higher
than before, and pulses ``count_gap``. Packets after the gap carry the new
epoch. The gap descriptor is valid 12 cycles after the ``gap`` pulse, which
leaves ``desc_soon`` ten cycles of warning, or later if a packet descriptor is
still to be sent. A second gap before that descriptor is sent is merged into
it.

Descriptor timing
-----------------

``desc_valid`` is high for one cycle, normally two cycles after
``stage_write`` carries the packet's last word. That is eight cycles after the
input word that holds the packet's last byte. A descriptor is sent only when
``desc_soon`` has been high for the ten cycles before it and the previous
packet descriptor is at least 23 cycles old. A packet whose last words arrive
after a pause therefore waits up to four more cycles. Packet descriptors are
at least 23 cycles apart, and a gap descriptor comes at least 5 cycles after
the packet descriptor before it and at least 2 cycles after the gap descriptor
before it. A packet descriptor can come in the cycle after a gap descriptor.

.. list-table:: Parser pipeline
   :header-rows: 1
   :widths: 14 86

   * - Stage
     - Work
   * - S0
     - Input register
   * - S1
     - Sync search, rotation, slot count
   * - R0
     - Sync check, header bytes, errors, staging address, payload position
   * - R1
     - Payload window: 19 bytes from the payload start. Header decode, PID
       compare.
   * - R2
     - PES fields, start of the PTS and DTS multiply
   * - R3
     - Section window: 3 bytes after the pointer field. ``es_bytes``.
   * - R4
     - Section fields, staging write
   * - R5
     - Descriptor register

The payload position is computed in R0 from the word that holds byte 4, since
it depends on adaptation_field_length. The section window is taken two stages
after the payload window, since its place depends on pointer_field.

``desc_soon`` is a register. It is high in the cycle after any of these:

* a word of the packet in progress at word 18 or later is in R0,
* the packet in progress has reached word 18 and an input word has arrived in
  this cycle or the seven before it,
* a complete packet waits for its descriptor,
* a ``gap`` pulse has been seen and its descriptor is not yet sent.

A packet that stops short of its last word therefore drops ``desc_soon`` eight
cycles after the last input word, however far it has come, and raises it again
when words arrive. Words that come one a cycle raise ``desc_soon`` ten
cycles before the descriptor, which is then not delayed. It can also be high
with no descriptor to follow, for instance for a packet that is then dropped
or stops again.

The proof ``tests/unit/parser/descriptor_lead.sby`` (abc pdr) shows these
bounds for any input words, rules and resets: ``desc_soon`` is high in the
ten cycles before every descriptor, packet descriptors are at least 23 cycles
apart, and a gap descriptor comes at least 5 cycles after a packet descriptor
and 2 after a gap descriptor. It also shows that a complete packet waits at most
four cycles for its descriptor, so its verdict stays within the 20 cycles, and
that no packet completes while another waits. ``tests/unit/parser/run.sh`` runs
it after the testbenches.

``parser_ctx`` shows the context of a complete packet from the cycle after its
last word until its descriptor is sent. ``parser_ctx_valid`` is high only then,
and only for a packet that matched a rule and is not dropped, so its
descriptor is certain and due within ten cycles. A packet in progress is
not shown, however long it waits.

Staging addressing
------------------

Every rotated word that the parser takes while locked is written to staging at
the next address, including the words of packets that are later dropped. The
address wraps at 128. ``stage_addr`` is the address of the word that holds the
packet's first byte, and the packet's last word is at ``stage_addr`` + 23. The
word shared by two packets is written once and named by both descriptors, at
``stage_addr`` + 23 of the first and ``stage_addr`` of the second. Packet byte
k is in word ``stage_addr`` + (k + 4 × ``stage_half``) / 8 at byte
(k + 4 × ``stage_half``) mod 8. The writer never waits. Words are written six
cycles after they reach the input.
