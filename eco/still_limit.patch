diff --git a/README.md b/README.md
index 748902d..b11a27b 100644
--- a/README.md
+++ b/README.md
@@ -175,7 +175,8 @@ checks the model itself.
   context compare of `sweep_forward` stuck at 1, which is equivalent at the
   engine's ports because a sweep never issues with a bank operation in C9
   (`sweep_issue.sby`). The context engine document gives both.
-- A stop of a lane clock shorter than four blocks is only seen at the next
-  marker.
+- A lane clock that stops for 2 blocks or fewer is seen only at the next
+  marker group, up to 13.1 us later, and the bond returns one marker period
+  after that.
 - The block is flat, so the specification's flat timing across a hierarchy
   does not apply.
diff --git a/doc/design_review.rst b/doc/design_review.rst
index 5b1eee0..590cd68 100644
--- a/doc/design_review.rst
+++ b/doc/design_review.rst
@@ -269,7 +269,10 @@ marked planned does not exist yet.
        count, and the specification now derives the still limit from the
        block time, the hidden words from where each Gray pointer is
        registered, and lists the stops of ``lane_stop``. A stop of 3 words or
-       fewer is still seen only at the next marker group.
+       fewer was still seen only at the next marker group. Release 1.2 lowers
+       the still limit to 24 cycles, so a stop of 3 words now drops the bond
+       at once and only a stop of 2 words or fewer waits for the next marker
+       group.
      - Bench run ``lane_stop``. Lane 2, 32 blocks ahead of lane 3, stops for
        1,000 words while null packets run and returns without a reset, which
        gives one link gap, no other event from the gap, and the bond back at
@@ -278,4 +281,8 @@ marked planned does not exist yet.
        one gap. Lane 2 then slows to a 16 ns period, which only the nearly
        full limit sees. On the empty count the run fails: the stop of every
        lane gives no gap, and the 28-word stop gives its gap only at the next
-       marker, 6.5 us later.
+       marker, 6.5 us later. Release 1.2 adds stops of 3 and 4 words on one
+       lane, of 3 words on every lane and of 2 words on lane 1, and the
+       testbench checks the time from each stop to its gap. The lanes unit
+       testbench scenario ``still_limit`` holds a write pointer for exactly
+       23 and 24 cycles.
diff --git a/doc/interface.rst b/doc/interface.rst
index 779c164..a4d2efc 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -230,11 +230,11 @@ forms at the first marker alignment after ready. A core reset sends no link
 gap, and block lock in the lanes survives it. A lane reset alone drops the
 bond, which the block reports as a link gap, and the bond returns at the first
 marker alignment after the lane has locked again. A lane whose recovered clock
-stops without a reset drops the bond in the same way, under the bond limits of
-the deskew specification, about 33 ns after the stop and before the clock
-returns. A stop of 3 words or fewer is seen only at the next marker
-group. The bond returns at the first marker alignment after the clock runs
-again. The event sequence number restarts at 0 after a
+stops without a reset drops the bond in the same way, within the time that the
+bond limits of the deskew specification give, and the bond returns at the
+first marker alignment after the clock runs again. A stop of 2 words or fewer
+is seen only at the next marker group, and the bond then returns one marker
+period later. The event sequence number restarts at 0 after a
 core reset.
 
 The register path during and after each reset is given under Reset behaviour
diff --git a/doc/units/lanes.rst b/doc/units/lanes.rst
index ccafeaa..bc9fb89 100644
--- a/doc/units/lanes.rst
+++ b/doc/units/lanes.rst
@@ -251,7 +251,7 @@ The bond is lost, from SAMPLE, SETUP, RUN or MARK, when any of these occurs:
   lane reset.
 * A marker is out of place. This also covers a marker with the wrong lane
   number, which the lane writes as ERRORED.
-* A lane's write pointer, as the read side sees it, has not moved for 32
+* A lane's write pointer, as the read side sees it, has not moved for 24
   core cycles. This is how a stopped recovered clock shows on ``core_clk``.
 * In RUN or MARK, the read side sees 56 words or more in a buffer.
 
@@ -290,29 +290,71 @@ Deskew finds each lane's writes from signals it already has. It registers
 every lane's occupancy and read, and a lane has written when its occupancy
 differs from the previous one less the read taken then. Every read is taken,
 because deskew reads only a lane that holds words, so this is exactly a change
-of the synchronized write pointer. A 6-bit counter per lane counts the cycles
-since the last write, restarts at every write and in ALIGN, and stops at 32.
-
-A locked lane writes one block every 6.4 ns, or 6.4006 ns at -100 ppm, which
-is 7.2 core cycles. Sampling on ``core_clk`` spreads the writes that the read
-side sees to 7 or 8 cycles apart, and a synchronizer flop that resolves late
-can move one write by a cycle, so a healthy lane shows a write at least every
-9 cycles. The still limit of 32 cycles (28.4 ns) is more than three times
-that. A probe on the counters in a copy of deskew found at most 7 cycles
-without a write in a healthy bond over every bench run, and 17 with lane 2 at
-a 16 ns period in ``lane_stop``. The rule needs no other lane, so it holds at
-any skew and when every lane stops at once. It applies from SAMPLE on, because
-a lane that stops while the leads are sampled would spoil them.
+of the synchronized write pointer. A 6-bit counter per lane restarts at 8 at
+every write and in ALIGN, counts the cycles since, and stops when it reaches
+32. Bit 5 then flags the lane as stopped, after 24 cycles without a write.
+The counter restarts at 8 rather than 0 so that the flag stays on bit 5,
+which let release 1.2 lower the limit by changing the restart value only.
+
+The still limit of 24 cycles (21.3 ns) is reached when two writes that the
+read side sees lie 25 cycles apart or more. A locked lane writes one block
+every 6.4 ns, or 6.4006 ns at -100 ppm, which is 7.2 core cycles. The read
+side sees writes at whole core cycles, so an interval can come out up to one
+cycle shorter or longer, and a synchronizer flop that resolves late moves it
+by one more cycle. The seen intervals are then as follows.
+
+.. list-table:: Write intervals seen by deskew
+   :header-rows: 1
+   :widths: 40 20 20 20
+
+   * - Lane
+     - Interval (cycles)
+     - Seen (cycles)
+     - Bond
+   * - Healthy
+     - 7.2
+     - 6 to 9
+     - held
+   * - At a 16 ns period
+     - 18.0
+     - 17 to 20
+     - held
+   * - Stopped for 2 words
+     - 21.6
+     - 20 to 23
+     - held
+   * - Stopped for 3 words
+     - 28.8
+     - 27 to 30
+     - dropped
+   * - Stopped for 4 words
+     - 36.0
+     - 34 to 38
+     - dropped
 
 A stop of n words leaves (n + 1) × 7.2 cycles between the writes on either
-side of it, within a cycle of sampling at each end. A stop of 4 words or more
-(36 cycles) therefore always drops the bond, and a stop of 3 words or fewer
-(28.8 cycles) never does. The bond drops up to 39 cycles after the last write
-before the stop: 32 cycles of the count, up to three of the synchronizer and
-the occupancy register, two of the write compare and two more to ``gap``. A
-lane that missed 3 words or fewer is out of step when its clock returns, and
-the bond is lost at the next marker group, up to 13.1 us later, which finds a
-marker out of place.
+side of it. A stop of 3 words or more therefore always drops the bond, with
+2 cycles to spare, and a stop of 2 words or fewer never does, also with 2
+cycles to spare. With a probe on the counters in a copy of the top-level
+testbench, the bench runs of the release 1.2 patch showed at most 7 cycles
+without a write in a healthy bond, 17 with lane 2 at a 16 ns period and 21
+for the stop of 2 words in ``lane_stop``. The rule needs no other lane, so it
+holds at any skew and when every lane stops at once. It applies from SAMPLE
+on, because a lane that stops while the leads are sampled would spoil them.
+
+The bond drops at most 33 core cycles (29.3 ns) after the last rising edge of
+the lane clock before the stop. These are up to one cycle until the first
+synchronizer flop takes the new write pointer and one more if it resolves
+late, two for the second flop and the occupancy register, two for the write
+compare, one in which the counter restarts, 24 of the count and two to
+``gap``. The top-level testbench stops a lane clock at a falling edge, half a
+lane period after its last rising edge, and measures from there. Measured
+that way, the gap must come within 33 × 0.8888 - 3.2 = 26.1 ns of the stop.
+
+A lane that missed 2 words or fewer is out of step when its clock returns.
+The next marker group, up to 13.1 us later, finds its marker out of place and
+drops the bond. That read takes the lane's marker, so the bond returns only at
+the marker group after it, one marker period later.
 
 A lane clock that runs slow but does not stop, at a 16 ns period for example,
 still writes every 18 cycles. Its buffer runs empty and the other buffers
@@ -328,10 +370,15 @@ The limit of 56 leaves 12 words above the peak of 44.
 
 The top-level run ``lane_stop`` covers these limits with the stops below.
 Lanes 0 and 2 lead lane 3 by 32 blocks and lane 1 leads it by 21. Each stop
-gives one link gap, and the bond returns at the first marker after the clock
-runs again. The times from stop to gap were taken from that run with a probe
-on ``gap``, from the first lane to stop, or for the slow lane from the period
-change.
+gives one link gap. The testbench sees the gap as the first beat of the
+LINK_GAP record on the event port, which comes 24 core cycles after ``gap``
+(12 in the parser, 10 in the engine and 2 in the event queue and the port)
+while the queue is empty and ``evt_tready`` is high. It subtracts those
+cycles, prints the time from the first lane to stop to the gap, and fails the
+run if a stop of 3 words or more gives its gap later than 26.1 ns after the
+stop, or if a shorter stop gives its gap away from the next marker group. The
+times below are those of the bench run ``lane_stop`` of the release 1.2
+patch. For the slow lane the time counts from the period change.
 
 .. list-table:: Stops in ``lane_stop``
    :header-rows: 1
@@ -343,25 +390,47 @@ change.
      - What drops the bond
    * - Lane 2 stops for 1,000 words
      - 1
-     - 33.0 ns
+     - 24.92 ns
      - Still limit
    * - Lane 3 stops for 12 words
      - 1
-     - 33.1 ns
+     - 25.05 ns
      - Still limit
    * - Lane 2 stops for 28 words, less than its lead
      - 1
-     - 32.9 ns
+     - 24.39 ns
      - Still limit, before the buffer runs empty
    * - Every lane misses the same 100 groups, so no lane leads at the stop
      - 1
-     - 33.0 ns
+     - 25.14 ns
      - Still limit, with every buffer empty
+   * - Lane 0 stops for 3 words
+     - 1
+     - 24.60 ns
+     - Still limit
+   * - Lane 3 stops for 4 words
+     - 1
+     - 24.87 ns
+     - Still limit
+   * - Every lane misses the same 3 groups
+     - 1
+     - 24.43 ns
+     - Still limit
+   * - Lane 1 stops for 2 words
+     - 1
+     - 6.60 us
+     - Marker out of place in the next marker group, 222 ns after lane 0
+       sent its marker. The bond returns one marker period later.
    * - Lane 2 slows to a 16 ns period
      - 1
-     - 623 ns
+     - 609 ns
      - Nearly full limit
 
+Between the stop of 2 words and the next marker group, deskew takes lane 1's
+words two groups early, so the null packets after the stop reach the parser
+out of order. The parser drops 4 of them because their sync byte comes out
+wrong, which ``COUNT_ERRORED_DROPS`` shows at the end of the run.
+
 Stamp correction
 ----------------
 
@@ -601,6 +670,11 @@ stamp budget.
      - 8, 0, 3, 1, nominal
      - Lane 0, the latest lane, sends a marker in the last group before a
        marker group
+   * - ``still_limit``
+     - 4, 20, 32, 9, nominal
+     - Lane 2's write pointer, as the read side sees it, stands still for 23
+       core cycles, which must keep the bond, and then for 24, which must
+       drop it (see below)
    * - ``capacity``
      - 32, 0, 17, 25, lanes at 280 MHz
      - Almost one word per core cycle
@@ -648,6 +722,18 @@ The top-level testbench places every lane clock edge at a fixed phase from
 time zero, a case sets only lane periods and skews, and the stamps are read
 once per run.
 
+Still limit
+~~~~~~~~~~~
+
+The ``still_limit`` scenario holds ``write_count`` in lane 2's buffer, the
+write pointer that the read side has registered, from an edge at which it
+moved. The lane goes on writing behind the hold, so the pointer moves again at
+the first edge after the hold. This gives exactly 23 and then exactly 24 core
+cycles without a write, whatever the lane phase. The bond must stay up for 20
+cycles after the first hold and be gone 20 cycles after the second. On
+release 1.1's RTL (``RTL_DIR``), whose limit is 32 cycles, the second check
+fails, and on a copy of the RTL with a limit of 23 cycles the first one fails.
+
 Mutants
 ~~~~~~~
 
diff --git a/model/generate_cases.py b/model/generate_cases.py
index ec90c9c..064d79e 100755
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -27,7 +27,8 @@ from case import (Case, Profile, Window, expect, REG_INTERVAL_LIMIT, REG_RESIDEN
 from link import TICKS_PER_GROUP  # noqa: E402
 from streams import (PACKET_BYTES, ProgramClock, Stream, filler, pes_header,  # noqa: E402
                      section_bytes)
-from transmitter import decode_lanes, marker_block, receive, split_packets  # noqa: E402
+from transmitter import (MARKER_PERIOD, decode_lanes, marker_block, receive, split_packets,  # noqa: E402
+                         stop_leaves_bond)
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 CORE_RESET_NS = 100
@@ -661,6 +662,9 @@ LANE_STOP_WORDS = 1000
 SHORT_STOP_WORDS = 12
 LEAD_STOP_WORDS = 28
 LINK_STOP_WORDS = 100
+LIMIT_STOP_WORDS = 3
+ABOVE_LIMIT_STOP_WORDS = 4
+BELOW_LIMIT_STOP_WORDS = 2
 SLOW_LANE_PERIOD_FS = 16_000_000
 
 # lane 0 words between a stop's schedule entry and the stop, more than the lanes drift apart
@@ -668,12 +672,19 @@ STOP_AHEAD = 64
 
 
 def stop_lane_clocks(case, lanes, words):
-    """Stop lane clocks inside a run of null packets, resume after the next marker
+    """Stop lane clocks inside a run of null packets, resume after the bond returns
 
     Each lane misses the same groups, so a lane with more skew stops later,
     as it would if the transmitter stopped. A single lane can stop this way
-    too, after the group its skew puts there.
+    too, after the group its skew puts there. A stop that the still limit
+    sees drops the bond at once, and the bond returns at the next marker. A
+    shorter stop leaves the lane out of step until the next marker group,
+    where its marker comes out of place. That read uses up the lane's
+    marker, so the bond returns one marker period later.
     """
+    leaves = stop_leaves_bond(words)
+    if leaves is None:
+        raise ValueError("%s: a stop of %d words is too close to the still limit" % (case.name, words))
     link = case.link
     stop_position = link.position_now() + 120
     while link.position_now() < stop_position + words + 100:
@@ -683,8 +694,12 @@ def stop_lane_clocks(case, lanes, words):
         case.at_word(first - STOP_AHEAD, casefiles.LANE_STOP, lane, STOP_AHEAD, words)
         case.stops.setdefault(lane, []).append((first, words))
     marker = case.marker_position_after(stop_position + words + 200)
+    gap_position = stop_position
+    if not leaves:
+        gap_position = marker
+        marker += MARKER_PERIOD
     quiet(case, stop_position - 100, marker + 40, "lane clock stop")
-    case.link_events.append((ticks_of(stop_position), "gap"))
+    case.link_events.append((ticks_of(gap_position), "gap"))
     resume_after_marker(case, marker, 2)
 
 
@@ -709,15 +724,19 @@ def case_lane_stop():
     Lane 2 stops again for 28 words, fewer than it leads by, so its buffer
     never runs empty. Then the transmitter stops for 100 words, and every
     lane misses the same groups, which leaves no lane ahead of another at
-    the stop. Each stop drops the bond through the still write pointer of
-    the stopped lane. Null packets run through each stop and restart, and no
-    matched packet is near them. A receiver misses the words sent while its
-    clock is stopped, and its block lock holds because whole words are lost.
-    The bond returns at the marker after each restart, and context 645 jumps
-    its continuity counter across each gap, which the new epoch accepts. In
-    the idle tail lane 2 slows to a 16 ns period. Its write pointer still
-    moves every 18 core cycles, so the bond drops only when another buffer
-    fills up, which gives the fifth gap.
+    the stop. Stops at the still limit follow: lane 0 for 3 words, lane 3
+    for 4 words and every lane for 3 words. Each of these drops the bond at
+    once through the still write pointer of the stopped lane. Null packets
+    run through each stop and restart, and no matched packet is near them.
+    A receiver misses the words sent while its clock is stopped, and its
+    block lock holds because whole words are lost. The bond returns at the
+    marker after each restart, and context 645 jumps its continuity counter
+    across each gap, which the new epoch accepts. Lane 1 then stops for 2
+    words, which the still limit does not see. The bond holds until the next
+    marker group finds lane 1's marker out of place, and returns one marker
+    period later. In the idle tail lane 2 slows to a 16 ns period. Its write
+    pointer still moves every 18 core cycles, so the bond drops only when
+    another buffer fills up, which gives the ninth gap.
     """
     periods = [int(round(6_400_000 / (1 + sign * 100e-6))) for sign in (1, -1, 1, -1)]
     case = Case("lane_stop", 10, skews=(0, 11, 0, 32), periods=periods)
@@ -757,6 +776,24 @@ def case_lane_stop():
     jump_after_gap(case, program, bulk, 14, 10)
     traffic(case, program, link.now_ticks() + 150)
 
+    # shortest stops that the still limit sees
+    stop_lane_clocks(case, [0], LIMIT_STOP_WORDS)
+    jump_after_gap(case, program, bulk, 1, 11)
+    traffic(case, program, link.now_ticks() + 150)
+
+    stop_lane_clocks(case, [3], ABOVE_LIMIT_STOP_WORDS)
+    jump_after_gap(case, program, bulk, 9, 12)
+    traffic(case, program, link.now_ticks() + 150)
+
+    stop_lane_clocks(case, [0, 1, 2, 3], LIMIT_STOP_WORDS)
+    jump_after_gap(case, program, bulk, 5, 13)
+    traffic(case, program, link.now_ticks() + 150)
+
+    # stop below the still limit, caught at the next marker group
+    stop_lane_clocks(case, [1], BELOW_LIMIT_STOP_WORDS)
+    jump_after_gap(case, program, bulk, 12, 14)
+    traffic(case, program, link.now_ticks() + 150)
+
     # slow lane 2 in the idle tail, so that the other buffers fill up
     link.fill = "idle"
     slow_position = link.position_now() + 20
@@ -766,7 +803,7 @@ def case_lane_stop():
     case.link_events.append((ticks_of(slow_position), "gap"))
     finish(case)
     case.expect_packets = case.delivered
-    case.expect_gaps = 5
+    case.expect_gaps = 9
     return case
 
 
diff --git a/model/transmitter.py b/model/transmitter.py
index 316ab40..beb22b1 100644
--- a/model/transmitter.py
+++ b/model/transmitter.py
@@ -229,22 +229,25 @@ def classify(plain, lane):
 # deskew bond rule on core_clk
 CORE_CYCLES_PER_BLOCK = 7.2
 SAMPLING_CYCLES = 2
-STILL_LIMIT = 32
+STILL_LIMIT = 24
+TRIP_INTERVAL = STILL_LIMIT + 1
 
 
 def stop_leaves_bond(blocks):
     """Whether a lane whose clock stops for blocks words leaves the bond at the stop
 
     Deskew drops the bond when a lane's write pointer, as the core sees it,
-    stands still for STILL_LIMIT core cycles. The writes on either side of
-    the stop lie blocks + 1 block times apart, and synchronizer sampling
-    moves each of them by up to a cycle, so None is returned for a stop too
-    close to the limit to call. The lead of the lane does not matter.
+    stands still for STILL_LIMIT core cycles, which is when two writes that
+    it sees lie TRIP_INTERVAL cycles apart or more. The writes on either side
+    of the stop lie blocks + 1 block times apart. Sampling moves that interval
+    by up to a cycle and a late synchronizer flop by one more, so None is
+    returned for a stop too close to the limit to call. The lead of the lane
+    does not matter.
     """
-    still = (blocks + 1) * CORE_CYCLES_PER_BLOCK
-    if still - SAMPLING_CYCLES >= STILL_LIMIT:
+    interval = (blocks + 1) * CORE_CYCLES_PER_BLOCK
+    if interval - SAMPLING_CYCLES >= TRIP_INTERVAL:
         return True
-    if still + SAMPLING_CYCLES < STILL_LIMIT:
+    if interval + SAMPLING_CYCLES < TRIP_INTERVAL:
         return False
     return None
 
diff --git a/rtl/deskew.sv b/rtl/deskew.sv
index e08327c..34f4381 100644
--- a/rtl/deskew.sv
+++ b/rtl/deskew.sv
@@ -44,7 +44,11 @@ module deskew
   localparam int SAMPLES = 32;
 
   // A locked lane writes a word every 7.2 core cycles, which the read side sees at most 9 cycles apart.
-  // A write pointer that stands still for 32 cycles is a stopped lane clock, and a slow one fills its buffer.
+  // A write pointer that stands still for 24 cycles is a stopped lane clock, and a slow one fills its buffer.
+  // The count restarts at 8 and flags the stop when it reaches 32, so that only the restart value
+  // differs from a count from 0 to 32.
+  localparam int STILL_LIMIT = 24;
+  localparam logic [5:0] STILL_START = 6'(32 - STILL_LIMIT);
   localparam logic [6:0] NEARLY_FULL = 7'd56;
 
   state_t      state;
@@ -154,11 +158,11 @@ module deskew
   // count cycles since each lane's last write, from SAMPLE on
   always_ff @(posedge clk) begin
     if (!rst_local_n) begin
-      still_count <= '0;
+      still_count <= {4{STILL_START}};
     end else begin
       for (int n = 0; n < 4; n++) begin
         if (state == ALIGN || written[n]) begin
-          still_count[n] <= '0;
+          still_count[n] <= STILL_START;
         end else if (!stopped[n]) begin
           still_count[n] <= still_count[n] + 6'd1;
         end
diff --git a/runs/signoff.csv b/runs/signoff.csv
index 5a54fb9..685d33e 100644
--- a/runs/signoff.csv
+++ b/runs/signoff.csv
@@ -12,6 +12,6 @@ tsmon,max_delays_ns,0.8
 tsmon,period_ns,0.8888
 tsmon,power_mw,120.557
 tsmon,setup_slack_ns,0.004781
-tsmon,synth_cells,95418
+tsmon,synth_cells,97903
 tsmon,timed_endpoints,78160
 tsmon,wire_length_um,828019
diff --git a/signoff/tsmon.toml b/signoff/tsmon.toml
index ceffae1..20a77b1 100644
--- a/signoff/tsmon.toml
+++ b/signoff/tsmon.toml
@@ -6,8 +6,38 @@ patience = 4
 
 [files]
 synth = "build/flow/synth.v"
-odb = "build/flow/final.odb"
-gds = "build/flow/final.gds"
+odb = "build/eco/final.odb"
+gds = "build/eco/final.gds"
+
+# Release 1.2 changes release 1.1's layout in metal only: spare gates are rewired and the changed
+# nets are routed on M1 to M4, so that the cells, the clock tree and the upper layers stay.
+[frozen]
+start = "build/eco/start.odb"
+keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
+layers = ["V4", "M5", "V5", "M6", "V6", "M7"]
+
+# no cell added, moved, resized or removed
+[[goal]]
+figure = "cells_added"
+max = 0
+
+[[goal]]
+figure = "cells_moved"
+max = 0
+
+[[goal]]
+figure = "cells_resized"
+max = 0
+
+[[goal]]
+figure = "cells_removed"
+max = 0
+
+# four nets a lane (the count's old next state, its clear, and the two spare outputs) and at most
+# one tie net for each of the eight spare gates
+[[goal]]
+figure = "nets_rerouted"
+max = 24
 
 [[mode]]
 name = "func"
diff --git a/tb/tsmon_tb.sv b/tb/tsmon_tb.sv
index 6cab8e4..1f88f6c 100644
--- a/tb/tsmon_tb.sv
+++ b/tb/tsmon_tb.sv
@@ -61,6 +61,18 @@ module tsmon_tb;
   localparam real LANE_RESET_NS = 64.0;
   localparam real RING_RESET_NS = 100.0;
 
+  // lane clock stops
+  // The bond drops at most 33 core cycles after the last rising edge of a stopped lane clock, and the
+  // LINK_GAP record reaches the event port 24 cycles after the gap (bond limits of the deskew specification).
+  // A shorter stop is found when deskew reads the next marker group, which follows the latest lane's marker
+  // by a few words at most.
+  localparam int STILL_STOP_WORDS = 3;
+  localparam int STOP_GAP_CYCLES = 33;
+  localparam int GAP_RECORD_CYCLES = 24;
+  localparam int MARKER_PERIOD = 2048;
+  localparam int MAX_SKEW_WORDS = 32;
+  localparam int MARKER_READ_WORDS = 8;
+
   // arrival time checks, ticks
   localparam real TIME_TOLERANCE = 2.0;
   localparam real TIME_ORIGIN_TOLERANCE = 4.0;
@@ -787,19 +799,46 @@ module tsmon_tb;
   // Stop the clock on the lane's own word count, so that a stop can follow the lane's skew. The word on the
   // pins at the stop is sampled at the first rising edge after it, and the lane misses words first onwards.
   // Each lane has its own process, because the lanes of one stop wait at the same time.
+  // Restart a quarter period after the last held falling edge. Restarting on that edge would race the clock
+  // process and could bring the next rising edge half a period early, which shortens the stop.
   int stop_first [4] = '{-1, -1, -1, -1};
   int stop_words [4] = '{0, 0, 0, 0};
 
+  // stops for the bond limit checks, one entry for the lanes that miss the same groups
+  realtime stop_time [$];
+  realtime stop_half_period [$];
+  int      stop_position [$];
+  int      stop_lane [$];
+  int      stop_length [$];
+  realtime lane0_time [MAX_WORDS];
+  realtime period_time [$];
+  int      period_lane [$];
+  longint  period_value [$];
+
+  task automatic note_stop(input int lane, input int position, input int words);
+    if (stop_position.size() > 0 && stop_position[$] == position) begin
+      return;
+    end
+    stop_time.push_back($realtime);
+    stop_half_period.push_back(real'(lane_period_fs[lane]) / 2.0e6);
+    stop_position.push_back(position);
+    stop_lane.push_back(lane);
+    stop_length.push_back(words);
+  endtask
+
   for (genvar n = 0; n < 4; n++) begin : lane_stop
     initial begin
+      int position;
       forever begin
         @(posedge rx_clk[n]);
         if (stop_first[n] >= 0 && lane_index[n] >= stop_first[n] - 1) begin
+          position = stop_first[n] - case_skew[n] + case_skew[0];
           stop_first[n] = -1;
           @(negedge rx_clk[n]);
           lane_clock_stop[n] = 1'b1;
+          note_stop(n, position, stop_words[n]);
           $display("PROGRESS %0.1f ns: lane %0d clock stopped for %0d words", $realtime, n, stop_words[n]);
-          #(real'(lane_period_fs[n]) * real'(stop_words[n]) / 1.0e6);
+          #(real'(lane_period_fs[n]) * (real'(stop_words[n]) + 0.25) / 1.0e6);
           lane_index[n] = lane_index[n] + stop_words[n];
           lane_clock_stop[n] = 1'b0;
           $display("PROGRESS %0.1f ns: lane %0d clock running from word %0d", $realtime, n, lane_index[n]);
@@ -810,6 +849,7 @@ module tsmon_tb;
 
   // run the schedule entries of one lane-0 word
   task automatic lane0_word(input int index);
+    lane0_time[index] = $realtime;
     if (watch_status > 0 && index % watch_status == 0) begin
       ring_work.push_back({8'(WORK_STATUS), 24'd0, 32'd0});
     end
@@ -838,6 +878,9 @@ module tsmon_tb;
     case (action)
       ACT_SET_PERIOD: begin
         lane_period_fs[target & 3] = longint'(value);
+        period_time.push_back($realtime);
+        period_lane.push_back(target & 3);
+        period_value.push_back(longint'(value));
         $display("PROGRESS %0.1f ns: lane %0d period %0d fs", $realtime, target, value);
       end
       ACT_CORE_RESET: begin
@@ -1497,6 +1540,81 @@ module tsmon_tb;
     $display("PROGRESS %0.1f ns: %0d registers read back", $realtime, checked);
   endtask
 
+  // The gap shows at the event port as the first beat of its LINK_GAP record. The sink takes that beat
+  // at the falling edge after tvalid rises, half a cycle after the record's GAP_RECORD_CYCLES.
+  function automatic realtime gap_time(input int record);
+    return cycle_time(rcv_cycle[record]) - (real'(GAP_RECORD_CYCLES) + 0.5) * core_period;
+  endfunction
+
+  function automatic int first_gap_after(input realtime moment);
+    for (int i = 0; i < rcv_record.size(); i++) begin
+      if (record_code(rcv_record[i]) == 8'h09 && gap_time(i) > moment) begin
+        return i;
+      end
+    end
+    return -1;
+  endfunction
+
+  // Check every lane clock stop against the bond limits. A stop of STILL_STOP_WORDS or more drops the bond
+  // at once, and a shorter one holds it until the next marker group finds the stopped lane's marker.
+  task automatic check_stops();
+    int      gap;
+    int      marker;
+    realtime elapsed;
+    realtime limit;
+    realtime earliest;
+    realtime latest;
+    foreach (stop_time[s]) begin
+      gap = first_gap_after(stop_time[s]);
+      if (gap < 0) begin
+        fail($sformatf("no link gap after the stop of lane %0d for %0d words", stop_lane[s], stop_length[s]));
+        continue;
+      end
+      elapsed = gap_time(gap) - stop_time[s];
+
+      // measure from the stop, which is half a lane period after the lane's last rising edge
+      if (stop_length[s] >= STILL_STOP_WORDS) begin
+        limit = real'(STOP_GAP_CYCLES) * core_period - stop_half_period[s];
+        $display("PROGRESS lane %0d stop for %0d words: link gap %0.2f ns after the stop, limit %0.2f ns",
+                 stop_lane[s], stop_length[s], elapsed, limit);
+        if (elapsed > limit) begin
+          fail($sformatf("lane %0d stop for %0d words: link gap %0.2f ns after the stop, over the %0.2f ns limit",
+                         stop_lane[s], stop_length[s], elapsed, limit));
+        end
+        continue;
+      end
+
+      // The stopped lane's marker comes out of place in the marker group, or up to its missed words
+      // earlier, and deskew reads that group once the latest lane has it.
+      marker = int'(params[29]);
+      while (marker <= stop_position[s]) begin
+        marker += MARKER_PERIOD;
+      end
+      if (marker + MAX_SKEW_WORDS + MARKER_READ_WORDS >= word_count) begin
+        fail($sformatf("lane %0d stop for %0d words: the lanes end before the next marker group", stop_lane[s],
+                       stop_length[s]));
+        continue;
+      end
+      earliest = lane0_time[marker - stop_length[s]];
+      latest = lane0_time[marker + MAX_SKEW_WORDS + MARKER_READ_WORDS];
+      $display("PROGRESS lane %0d stop for %0d words: link gap %0.2f ns after the stop, %0.2f ns after lane 0 sent the next marker",
+               stop_lane[s], stop_length[s], elapsed, gap_time(gap) - lane0_time[marker]);
+      if (gap_time(gap) < earliest || gap_time(gap) > latest) begin
+        fail($sformatf("lane %0d stop for %0d words: link gap %0.2f ns after the stop, outside the next marker group",
+                       stop_lane[s], stop_length[s], elapsed));
+      end
+    end
+
+    // report how soon a slowed lane drops the bond
+    foreach (period_time[k]) begin
+      gap = first_gap_after(period_time[k]);
+      if (gap >= 0 && (k + 1 == period_time.size() || gap_time(gap) < period_time[k + 1])) begin
+        $display("PROGRESS lane %0d period %0d fs: link gap %0.2f ns after the change", period_lane[k],
+                 period_value[k], gap_time(gap) - period_time[k]);
+      end
+    end
+  endtask
+
   // run a case from tests/cases
 
   task automatic run_case();
@@ -1577,6 +1695,7 @@ module tsmon_tb;
     // compare with the case
     assemble_events();
     drop_end_gap();
+    check_stops();
     assemble_frames();
     check_events();
     check_times();
diff --git a/tests/unit/lanes/lanes_tb.sv b/tests/unit/lanes/lanes_tb.sv
index 210cef0..650b570 100644
--- a/tests/unit/lanes/lanes_tb.sv
+++ b/tests/unit/lanes/lanes_tb.sv
@@ -601,6 +601,26 @@ module lanes_tb;
     bonded_in_time = bonded;
   endtask
 
+  // Hold lane 2's write pointer, as the read side sees it, for some core cycles from an edge at which it
+  // moved. The lane goes on writing behind the hold, so the pointer moves again at the next edge.
+  task automatic hold_write_pointer(int cycles, output bit moved);
+    logic [6:0] value;
+    value = lane[2].buffer.write_count;
+    do begin
+      @(posedge core_clk);
+      #1ps;
+    end while (lane[2].buffer.write_count == value);
+    value = lane[2].buffer.write_count;
+    force lane[2].buffer.write_count = value;
+    repeat (cycles) @(posedge core_clk);
+    #1ps;
+    release lane[2].buffer.write_count;
+    @(posedge core_clk);
+    #1ps;
+    moved = lane[2].buffer.write_count != value;
+    $display("  %0t lane 2 write pointer held for %0d cycles, %0s", $time, cycles, bonded ? "bonded" : "not bonded");
+  endtask
+
   // report the scenario
   task automatic finish(string name, int minimum_words, int expected_gaps, bit expect_errored, bit nominal);
     $display("  %0d words, time offset %0d..%0d ticks, %0d alignments, %0d gaps, peak occupancy %0d",
@@ -625,6 +645,7 @@ module lanes_tb;
 
   initial begin
     bit in_time;
+    bit moved;
 
     // Lane phases chosen so that lane 2's measured lead lies just above half a tick and lane 1's
     // just below it. At the 50th alignment a tick edge falls between their samples, where leads
@@ -698,6 +719,24 @@ module lanes_tb;
     check(repeated_reads[1] > 0, "early_marker: lane 1 read in two cycles running");
     finish("early_marker", 10000, 1, 1'b0, 1'b1);
 
+    // Lane 2, the latest lane, shows a still write pointer for one cycle less than the still limit and
+    // then for exactly the limit.
+    start("still_limit", 4, 20, 32, 9, 0.0, -1);
+    wait_bond(3 * PERIOD, in_time);
+    check(in_time, "still_limit: bond");
+    #(6400ps * 500);
+    hold_write_pointer(23, moved);
+    repeat (20) @(posedge core_clk);
+    check(moved && bonded && gaps == 0, "still_limit: bond kept after 23 still cycles");
+    #(6400ps * 500);
+    hold_write_pointer(24, moved);
+    repeat (20) @(posedge core_clk);
+    check(moved && !bonded && gaps == 1, "still_limit: bond dropped after 24 still cycles");
+    wait_bond(2 * PERIOD, in_time);
+    check(in_time, "still_limit: bond regained");
+    #(6400ps * PERIOD);
+    finish("still_limit", 10000, 1, 1'b0, 1'b1);
+
     // Lane clocks at 280 MHz offer almost one word per core cycle.
     start("capacity", 32, 0, 17, 25, -441964.0, -1);
     wait_bond(3 * PERIOD, in_time);
