// Context engine unit testbench

`timescale 1ns/1ps

module engine_tb;
  import tsmon_pkg::*;

  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  core_config_t    cfg;
  profile_t [15:0] profiles;
  logic [31:0]     local_time = 32'd0;
  logic            desc_valid = 1'b0;
  descriptor_t     desc;
  logic            desc_soon = 1'b1;
  logic            parser_ctx_valid = 1'b0;
  logic [9:0]      parser_ctx = 10'd0;
  logic            ready;
  logic            verdict_valid;
  verdict_t        verdict;
  logic            event_push;
  event_record_t   event_record;
  logic            event_push_reserved;
  logic            event_reserve;
  logic            event_release;
  logic            event_space;
  logic            count_event_drop;

  context_engine dut (.*);

  always #0.4444 clk = ~clk;

  int passed = 0;
  int failed = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // check a condition and count it
  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("  FAIL %s (cycle %0d)", what, cycle);
    end
  endtask

  // ------------------------------------------------------------ monitors

  event_record_t records [$];
  longint        descriptor_cycles [$];
  longint        verdict_delays [$];
  verdict_t      verdicts [$];
  int            reserves = 0;
  int            releases = 0;
  int            drops = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (event_push) begin
        records.push_back(event_record);
      end
      if (event_reserve) begin
        reserves++;
      end
      if (event_release) begin
        releases++;
      end
      if (count_event_drop) begin
        drops++;
      end
      if (desc_valid && ready && !desc.gap) begin
        descriptor_cycles.push_back(cycle);
      end
      if (verdict_valid) begin
        if (descriptor_cycles.size() == 0) begin
          failed++;
          $display("  FAIL verdict without descriptor");
        end else begin
          verdict_delays.push_back(cycle - descriptor_cycles.pop_front());
          verdicts.push_back(verdict);
        end
      end
    end
  end

  // model a queue of queue_depth entries whose port takes one record a cycle
  bit   queue_limited = 1'b0;
  bit   queue_stalled = 1'b0;
  int   queue_depth = 1;
  int   queue_held = 0;
  int   queue_reserved = 0;
  logic queue_space = 1'b1;
  int   pushes_stored = 0;
  int   full_pushes = 0;

  assign event_space = queue_limited ? queue_space : 1'b1;

  always @(posedge clk) begin
    int held;
    int reserved;
    if (!rst_n) begin
      pushes_stored = 0;
    end else if (event_push && (!queue_limited || queue_held < queue_depth)) begin
      pushes_stored++;
    end
    if (!rst_n || !queue_limited) begin
      queue_held = 0;
      queue_reserved = 0;
      queue_space <= 1'b1;
    end else begin
      held = queue_held;
      reserved = queue_reserved;
      if (event_push) begin
        if (held < queue_depth) begin
          held++;
        end else begin
          failed++;
          full_pushes++;
          $display("  FAIL record pushed into a full queue (cycle %0d)", cycle);
        end
        if (event_push_reserved) begin
          if (reserved > 0) begin
            reserved--;
          end else begin
            failed++;
            $display("  FAIL reserved push without a reservation (cycle %0d)", cycle);
          end
        end
      end
      if (event_release && reserved > 0) begin
        reserved--;
      end
      if (event_reserve) begin
        if (queue_space) begin
          reserved++;
        end else begin
          failed++;
          $display("  FAIL reservation without space (cycle %0d)", cycle);
        end
      end
      if (held + reserved > queue_depth) begin
        failed++;
        $display("  FAIL queue committed to %0d records in %0d entries (cycle %0d)", held + reserved, queue_depth, cycle);
      end

      // send one record unless the port is stalled; its entry is free from the next cycle
      if (queue_held > 0 && !queue_stalled) begin
        held--;
      end
      queue_held = held;
      queue_reserved = reserved;
      queue_space <= held + reserved < queue_depth;
    end
  end

  // ------------------------------------------------------------ stimulus

  // build a plain packet descriptor
  function automatic descriptor_t packet(input int context_id, input int cc, input int arrival);
    descriptor_t d;
    d = '0;
    d.context_id = 10'(context_id);
    d.cc = 4'(cc);
    d.has_payload = 1'b1;
    d.payload_bytes = 8'd184;
    d.es_bytes = 8'd184;
    d.arrival = 32'(arrival);
    return d;
  endfunction

  // drive one descriptor for one cycle
  task automatic send(input descriptor_t d);
    @(negedge clk);
    desc <= d;
    desc_valid <= 1'b1;
    @(negedge clk);
    desc_valid <= 1'b0;
  endtask

  // send with the parser's warning and spacing
  task automatic send_spaced(input descriptor_t d);
    @(negedge clk);
    desc_soon <= 1'b1;
    repeat (10) @(negedge clk);
    send(d);
    repeat (24) @(negedge clk);
  endtask

  task automatic settle();
    repeat (40) @(negedge clk);
  endtask

  // records of one code since a mark
  function automatic int count_code(input int first, input logic [7:0] code);
    int n;
    n = 0;
    for (int k = first; k < records.size(); k++) begin
      if (records[k].code == code) begin
        n++;
      end
    end
    return n;
  endfunction

  function automatic int find_code(input int first, input logic [7:0] code);
    for (int k = first; k < records.size(); k++) begin
      if (records[k].code == code) begin
        return k;
      end
    end
    return -1;
  endfunction

  // ------------------------------------------------------------ configuration

  localparam int PROFILE_STILL = 0;
  localparam int PROFILE_SLOW = 1;
  localparam int PROFILE_FAST = 2;
  localparam int PROFILE_MB_SLOW = 4;

  initial begin
    cfg = '0;
    cfg.intake_enable = 1'b1;
    cfg.capture_enable = 1'b1;
    cfg.capture_mask = 16'hFFFF;
    cfg.jitter_limit = 32'd14;
    cfg.interval_limit = 32'd2700000;
    cfg.residence_limit = 32'd27000000;
    cfg.sweep_lag = 16'd32;
    profiles = '0;
    for (int p = 0; p < 16; p++) begin
      profiles[p].mb_size = 20'd100000;
      profiles[p].eb_size = 24'd1000000;
    end
    profiles[PROFILE_SLOW].tb_rate = 16'h0100;
    profiles[PROFILE_SLOW].mb_rate = 16'h0100;
    profiles[PROFILE_FAST].tb_rate = 16'hFFFF;
    profiles[PROFILE_FAST].mb_rate = 16'hFFFF;
    profiles[PROFILE_MB_SLOW].tb_rate = 16'hFFFF;
    profiles[PROFILE_MB_SLOW].mb_rate = 16'h0100;
    desc = '0;
  end

  // ------------------------------------------------------------ tests

  // A cleared context reads as updated at time 0. Each test opens its contexts at a time whose
  // bits [18:0] are below 2^18, since a later one reads as earlier than that update and leaks nothing.
  int mark;
  int base_time;

  // reset and measure the bank clear
  task automatic test_clear();
    longint start;
    int pushes_before;
    $display("test bank clear and ready");
    rst_n <= 1'b0;
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    start = cycle;
    pushes_before = records.size();
    while (!ready) begin
      @(posedge clk);
      check(!event_push && !verdict_valid && !event_reserve, "no output before ready");
    end
    $display("  ready %0d cycles after reset", cycle - start);
    check(cycle - start >= 256 && cycle - start <= 258, "ready after 256 cycles of clear");
    check(records.size() == pushes_before, "no record during clear");
  endtask

  // TB overflow on the third packet without leak
  task automatic test_tb_overflow();
    int k;
    $display("test TB overflow");
    mark = records.size();
    send_spaced(packet(600, 0, base_time));
    send_spaced(packet(600, 1, base_time + 1));
    send_spaced(packet(600, 2, base_time + 2));
    settle();
    k = find_code(mark, EVT_TB_OVERFLOW);
    check(k >= 0, "TB overflow raised");
    if (k >= 0) begin
      check(records[k].value_a == 564, "TB overflow fill 564 bytes");
      check(records[k].value_b == 512 && records[k].value_c == 184, "TB overflow size and payload");
      check(records[k].context_id == 10'd600, "TB overflow context");
      check(records[k].flags[FLAG_CAPTURED], "TB overflow packet captured");
    end
    check(records.size() - mark == 1, "one record for TB overflow");
  endtask

  // EB overflow without pending units, and the clamp to the EB size
  task automatic test_eb_overflow();
    int k;
    descriptor_t d;
    $display("test EB overflow");
    profiles[6] = profiles[PROFILE_FAST];
    profiles[6].eb_size = 24'd300;
    mark = records.size();
    for (int n = 0; n < 4; n++) begin
      d = packet(740, n, base_time + 1000 * n);
      d.profile = 4'd6;
      send_spaced(d);
    end
    settle();
    check(count_code(mark, EVT_EB_OVERFLOW) == 2, "two EB overflows");
    k = find_code(mark, EVT_EB_OVERFLOW);
    if (k >= 0) begin
      check(records[k].value_a == 368 && records[k].value_b == 300, "EB overflow fill 368 of 300 bytes");
      k = find_code(k + 1, EVT_EB_OVERFLOW);
      check(k >= 0 && records[k].value_a == 484, "EB clamped to 300 before the next packet");
    end
  endtask

  // continuity errors, duplicates and discontinuity
  task automatic test_continuity();
    int k;
    descriptor_t d;
    $display("test continuity");
    profiles[3] = profiles[PROFILE_FAST];
    mark = records.size();
    d = packet(601, 0, base_time);
    d.profile = 4'd3;
    send_spaced(d);
    d.arrival = d.arrival + 1000;
    d.cc = 4'd1;
    send_spaced(d);
    d.arrival = d.arrival + 1000;
    d.cc = 4'd3;
    send_spaced(d);
    d.arrival = d.arrival + 1000;
    settle();
    k = find_code(mark, EVT_CONTINUITY);
    check(k >= 0, "continuity error raised");
    if (k >= 0) begin
      check(records[k].cc_expected == 4'd2 && records[k].cc_received == 4'd3, "continuity expected 2 received 3");
    end
    mark = records.size();
    send_spaced(d);
    d.arrival = d.arrival + 1000;
    settle();
    check(records.size() == mark, "one duplicate allowed");
    send_spaced(d);
    d.arrival = d.arrival + 1000;
    settle();
    check(count_code(mark, EVT_CONTINUITY) == 1, "second duplicate is an error");
    mark = records.size();
    d.cc = 4'd9;
    d.discontinuity = 1'b1;
    send_spaced(d);
    d.arrival = d.arrival + 1000;
    d.discontinuity = 1'b0;
    d.cc = 4'd10;
    d.has_payload = 1'b0;
    send_spaced(d);
    d.arrival = d.arrival + 1000;
    d.cc = 4'd10;
    d.has_payload = 1'b1;
    send_spaced(d);
    d.arrival = d.arrival + 1000;
    settle();
    check(records.size() == mark, "discontinuity and adaptation-only packets pass");
  endtask

  // same-context pairs at every spacing
  task automatic test_pairs();
    int context_id;
    int target;
    int pair_time;
    descriptor_t opener;
    $display("test same-context and same-bank pairs at spacings 1 to 11");
    seed_program(3, 1000, base_time, 7000);
    for (int order = 0; order < 3; order++) begin
      for (int spacing = 1; spacing <= 11; spacing++) begin
        @(negedge clk);
        desc_soon <= 1'b1;
        repeat (70) @(negedge clk);
        context_id = reserves % 1024;
        target = order == 2 ? context_id + 512 : context_id;
        pair_time = base_time + 3000 * (order * 16 + spacing);
        local_time <= 32'(pair_time + 1000);
        mark = records.size();

        // open a unit that is due before the sweep time
        opener = packet(target, 0, pair_time);
        opener.program_number = 5'd3;
        opener.profile = 4'(PROFILE_SLOW);
        opener.pusi = 1'b1;
        opener.dts_valid = 1'b1;
        opener.dts = 32'(pair_time + 100 + 7000);
        send(opener);
        repeat (30) @(negedge clk);
        opener = packet(target, 1, pair_time + 2000);
        opener.profile = 4'(PROFILE_SLOW);
        if (order != 1) begin
          // sweep first, packet after the spacing
          desc_soon <= 1'b0;
          @(negedge clk);
          desc_soon <= 1'b1;
          repeat (spacing - 1) @(negedge clk);
          desc <= opener;
          desc_valid <= 1'b1;
          @(negedge clk);
          desc_valid <= 1'b0;
        end else begin
          // packet first, sweep asked for after the spacing
          send(opener);
          repeat (spacing - 1) @(negedge clk);
          desc_soon <= 1'b0;
          wait (event_reserve);
          @(negedge clk);
          desc_soon <= 1'b1;
        end
        repeat (30) @(negedge clk);
        check(reserves == context_id + 1, $sformatf("sweep of context %0d issued (order %0d spacing %0d)", context_id, order, spacing));
        opener.cc = 4'd2;
        opener.arrival = 32'(pair_time + 3000);
        send(opener);
        repeat (30) @(negedge clk);
        check(count_code(mark, EVT_EB_UNDERFLOW) == 1, $sformatf("one underflow, sweep update kept (order %0d spacing %0d)", order, spacing));
        check(count_code(mark, EVT_CONTINUITY) == 0, $sformatf("no false continuity, packet update kept (order %0d spacing %0d)", order, spacing));
      end
    end
    local_time <= 32'd1000;
  endtask

  // verdict timing of every packet so far
  task automatic test_timing();
    int late;
    int on_time;
    $display("test verdict timing");
    late = 0;
    on_time = 0;
    foreach (verdict_delays[k]) begin
      if (verdict_delays[k] > 18) begin
        late++;
      end
      if (verdict_delays[k] == 10) begin
        on_time++;
      end
    end
    $display("  %0d verdicts, %0d at 10 cycles, %0d later than 18", verdict_delays.size(), on_time, late);
    check(late == 0, "every verdict within 18 cycles of its descriptor");
    check(on_time > 0, "unhindered verdict 10 cycles after its descriptor");
    check(descriptor_cycles.size() == 0, "one verdict per packet");
  endtask

  // seed the offset of a program with one PCR
  task automatic seed_program(input int program_id, input int context_id, input int arrival, input int offset);
    descriptor_t d;
    d = packet(context_id, 0, arrival);
    d.program_number = 5'(program_id);
    d.pcr_valid = 1'b1;
    d.pcr = 32'(arrival + offset);
    d.has_payload = 1'b0;
    send_spaced(d);
  endtask

  // open access units on one context
  task automatic open_units(input int context_id, input int program_id, input int profile, input int count,
                            input int arrival, input int arrival_spacing, input int first_deadline, input int spacing,
                            input int offset, input int payload, inout int cc);
    descriptor_t d;
    for (int n = 0; n < count; n++) begin
      d = packet(context_id, cc, arrival + n * arrival_spacing);
      d.program_number = 5'(program_id);
      d.profile = 4'(profile);
      d.pusi = 1'b1;
      d.payload_bytes = 8'(payload);
      d.es_bytes = 8'(payload);
      d.dts_valid = 1'b1;
      d.dts = 32'(first_deadline + n * spacing + offset);
      send_spaced(d);
      cc = (cc + 1) % 16;
    end
  endtask

  // EB underflow with two and with eleven pending units
  task automatic test_underflow();
    int k;
    int cc;
    int start;
    descriptor_t d;
    $display("test EB underflow, 2 pending units");
    start = base_time + 1000;
    seed_program(1, 700, start, 5000);
    mark = records.size();
    cc = 0;
    open_units(702, 1, PROFILE_MB_SLOW, 2, start, 1, start + 1000, 1000, 5000, 184, cc);
    settle();
    check(records.size() == mark, "no event while units wait");
    d = packet(702, cc, start + 1500);
    d.program_number = 5'd1;
    d.profile = 4'(PROFILE_MB_SLOW);
    d.has_payload = 1'b0;
    send_spaced(d);
    settle();
    k = find_code(mark, EVT_EB_UNDERFLOW);
    check(k >= 0, "underflow of the first unit");
    if (k >= 0) begin
      check(records[k].value_a == 32'(start + 1000), "underflow deadline");
      check(records[k].value_c == 184, "underflow unit size 184");
    end

    $display("test EB underflow, 11 pending units");
    mark = records.size();
    cc = 0;
    // TB drains a packet in 188 ticks at this rate, so the units arrive 200 ticks apart
    open_units(704, 1, PROFILE_MB_SLOW, 11, start - 2200, 200, start + 1000, 1000, 5000, 40, cc);
    settle();
    check(count_code(mark, EVT_EB_MODEL_LIMIT) == 1, "one EB model limit event");
    d = packet(704, cc, start + 1500);
    d.program_number = 5'd1;
    d.profile = 4'(PROFILE_MB_SLOW);
    d.has_payload = 1'b0;
    send_spaced(d);
    settle();
    k = find_code(mark, EVT_EB_UNDERFLOW);
    check(k >= 0 && records[k].value_a == 32'(start + 1000), "underflow of the first of 11 units");
    check(k >= 0 && records[k].value_c == 40, "underflow size of the first of 11 units");

    // a compliant stream with 11 units raises no underflow
    $display("test 11 pending units delivered in time");
    mark = records.size();
    cc = 0;
    open_units(706, 1, PROFILE_FAST, 10, start, 200, start + 5000, 10, 5000, 40, cc);
    d = packet(706, cc, start + 4999);
    d.program_number = 5'd1;
    d.profile = 4'(PROFILE_FAST);
    d.payload_bytes = 8'd40;
    d.es_bytes = 8'd40;
    d.pusi = 1'b1;
    d.dts_valid = 1'b1;
    d.dts = 32'(start + 15000 + 5000);
    send_spaced(d);
    cc = (cc + 1) % 16;
    for (int n = 0; n <= 12; n++) begin
      d = packet(706, cc, n == 0 ? start + 5011 : start + 5000 + n * 1000);
      d.program_number = 5'd1;
      d.profile = 4'(PROFILE_FAST);
      d.has_payload = 1'b0;
      send_spaced(d);
    end
    settle();
    check(count_code(mark, EVT_EB_UNDERFLOW) == 0, "no false underflow with merged units");
    check(count_code(mark, EVT_EB_OVERFLOW) == 0, "no false overflow with merged units");
    check(count_code(mark, EVT_EB_MODEL_LIMIT) == 1, "model limit reported once");
  endtask

  // send one packet that opens an access unit
  task automatic send_unit(input int context_id, input int cc, input int arrival, input int deadline, input int payload);
    descriptor_t d;
    d = packet(context_id, cc, arrival);
    d.program_number = 5'd4;
    d.profile = 4'd5;
    d.payload_bytes = 8'(payload);
    d.es_bytes = 8'(payload);
    d.pusi = payload != 0;
    d.dts_valid = payload != 0;
    d.dts = 32'(deadline + 5000);
    d.has_payload = payload != 0;
    send_spaced(d);
  endtask

  // A removal of slot 0 while a third unit opens leaves a slot 0 of exactly the second unit's bytes,
  // most of them still in TB and MB. The removal of that slot then underflows with size 184.
  task automatic test_slot_size();
    int k;
    int start;
    $display("test slot 0 size after a removal");
    profiles[5].tb_rate = 16'h1000;
    profiles[5].mb_rate = 16'h1000;
    start = base_time + 1000000;
    seed_program(4, 730, start, 5000);
    mark = records.size();
    send_unit(732, 0, start, start + 3500, 184);
    send_unit(732, 1, start + 3000, start + 4200, 184);
    send_unit(732, 2, start + 4000, start + 8000, 184);
    settle();
    check(records.size() == mark, "first unit removed without underflow");
    send_unit(732, 3, start + 4500, 0, 0);
    settle();
    k = find_code(mark, EVT_EB_UNDERFLOW);
    check(k >= 0, "underflow of the second unit");
    if (k >= 0) begin
      check(records[k].value_a == 32'(start + 4200) && records[k].value_b == 89, "underflow deadline and EB fill 89");
      check(records[k].value_c == 184, "slot 0 size 184 counts the bytes in TB and MB");
    end
  endtask

  // PCR of a 30 ppm program every 40 ms, then 600 ns of jitter
  task automatic test_jitter();
    descriptor_t d;
    int arrival;
    longint program_time;
    int k;
    $display("test PCR jitter, 30 ppm program");
    // PCR packets drain TB on the fast profile. Three whole packets without a leak overflow TB,
    // and TB_OVERFLOW would take the code of the record.
    mark = records.size();
    program_time = 64'd123456789;
    arrival = base_time + 5000;
    for (int n = 0; n < 8; n++) begin
      d = packet(720, n, arrival + n * 1080000);
      d.program_number = 5'd2;
      d.profile = 4'(PROFILE_FAST);
      d.has_payload = 1'b0;
      d.pcr_valid = 1'b1;
      d.pcr = 32'(program_time + (64'(n) * 64'd108003240) / 64'd100);
      send_spaced(d);
    end
    settle();
    check(count_code(mark, EVT_PCR_JITTER) == 0, "no jitter event at 30 ppm and 40 ms");
    check(count_code(mark, EVT_PCR_INTERVAL) == 0, "no interval event at 40 ms");

    $display("test PCR jitter, 30 ppm program at 100 ms");
    arrival = arrival + 7 * 1080000;
    program_time = program_time + (64'd7 * 64'd108003240) / 64'd100;
    for (int n = 1; n <= 4; n++) begin
      d = packet(720, 0, arrival + n * 2700000);
      d.program_number = 5'd2;
      d.profile = 4'(PROFILE_FAST);
      d.has_payload = 1'b0;
      d.pcr_valid = 1'b1;
      d.pcr = 32'(program_time + (64'(n) * 64'd270008100) / 64'd100);
      send_spaced(d);
    end
    settle();
    check(count_code(mark, EVT_PCR_JITTER) == 0, "no jitter event at 30 ppm and 100 ms");

    $display("test PCR jitter, 600 ns");
    arrival = arrival + 4 * 2700000;
    program_time = program_time + (64'd4 * 64'd270008100) / 64'd100;
    mark = records.size();
    for (int n = 1; n <= 3; n++) begin
      d = packet(720, 0, arrival + n * 1080000);
      d.program_number = 5'd2;
      d.profile = 4'(PROFILE_FAST);
      d.has_payload = 1'b0;
      d.pcr_valid = 1'b1;
      d.pcr = 32'(program_time + (64'(n) * 64'd108003240) / 64'd100 + (n == 2 ? 16 : 0));
      send_spaced(d);
    end
    settle();
    k = find_code(mark, EVT_PCR_JITTER);
    check(k >= 0, "jitter event at 600 ns");
    if (k >= 0) begin
      check($signed(records[k].value_a) >= 14 && $signed(records[k].value_a) <= 18, "jitter error about 16 ticks");
      $display("  jitter error %0d ticks", $signed(records[k].value_a));
    end
    check(count_code(mark, EVT_PCR_JITTER) == 1, "one jitter event for one late PCR");

    // a discontinuity of 10 s either way
    $display("test PCR discontinuity of +10 s and -10 s");
    arrival = arrival + 3 * 1080000;
    program_time = program_time + (64'd3 * 64'd108003240) / 64'd100;
    mark = records.size();
    for (int jump = 0; jump < 2; jump++) begin
      program_time = jump == 0 ? program_time + 64'd270000000 : program_time - 64'd540000000;
      for (int n = 1; n <= 3; n++) begin
        d = packet(720, 0, arrival + n * 1080000);
        d.program_number = 5'd2;
        d.profile = 4'(PROFILE_FAST);
        d.has_payload = 1'b0;
        d.pcr_valid = 1'b1;
        d.discontinuity = n == 1;
        d.pcr = 32'(program_time + (64'(n) * 64'd108003240) / 64'd100);
        send_spaced(d);
      end
      arrival = arrival + 3 * 1080000;
      program_time = program_time + (64'd3 * 64'd108003240) / 64'd100;
    end
    settle();
    check(records.size() == mark, "no event across both discontinuities");
  endtask

  // reset in mid-traffic clears every context
  task automatic test_reset_clears();
    int k;
    $display("test reset clears the banks");
    send_spaced(packet(800, 0, base_time));
    @(negedge clk);
    desc <= packet(800, 1, base_time + 1);
    desc_valid <= 1'b1;
    rst_n <= 1'b0;
    @(negedge clk);
    desc_valid <= 1'b0;
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    records.delete();
    descriptor_cycles.delete();
    reserves = 0;
    wait (ready);
    @(negedge clk);
    send(packet(800, 7, base_time + 2));
    settle();
    check(count_code(0, EVT_CONTINUITY) == 0, "context cleared by reset");
    send(packet(800, 9, base_time + 3));
    settle();
    k = find_code(0, EVT_CONTINUITY);
    check(k >= 0 && records[k].sequence_number == 0, "first record after reset has sequence 0");
  endtask

  // watch every bank write, indexed by context
  logic [127:0] stored_fill [int];
  logic [63:0]  stored_timing [int];

  for (genvar b = 0; b < 4; b++) begin : watch
    always @(posedge clk) begin
      if (dut.banks[b].fill_bank.enable && dut.banks[b].fill_bank.write) begin
        stored_fill[4 * int'(dut.banks[b].fill_bank.addr) + b] = dut.banks[b].fill_bank.wdata;
        stored_timing[4 * int'(dut.banks[b].timing_bank.addr) + b] = dut.banks[b].timing_bank.wdata;
      end
    end
  end

  // compare the stored state of one context
  task automatic check_stored(input int context_id, input int tb, input int mb, input int eb, input int slots,
                              input int d0, input int last, input string what);
    logic [127:0] fill;
    logic [63:0] timing;
    fill = stored_fill[context_id];
    timing = stored_timing[context_id];
    $display("  %s: tb %0d mb %0d eb %0d slots %0d d0 %0d last %0d", what, fill[11:0], fill[33:12], fill[57:34],
             fill[123:121], timing[63:32], timing[18:0]);
    check(fill[11:0] == 12'(tb) && fill[33:12] == 22'(mb) && fill[57:34] == 24'(eb),
          $sformatf("%s: tb %0d mb %0d eb %0d quarter, quarter and whole bytes", what, tb, mb, eb));
    check(fill[123:121] == 3'(slots), $sformatf("%s: slots %0d", what, slots));
    check(timing[63:32] == 32'(d0), $sformatf("%s: d0 %0d", what, d0));
    check(timing[18:0] == 19'(last), $sformatf("%s: last update %0d", what, $unsigned(19'(last))));
  endtask

  // The last packet of a unit due at 998 is stamped 995 and reaches the engine at local time 1000,
  // after a sweep of its context. Profile 8 leaks a quarter byte per tick from TB and from MB.
  task automatic sweep_ahead(input int lag, input int context_id);
    descriptor_t d;
    int reserves_before;
    int releases_before;
    int k;
    $display("test sweep ahead of a waiting packet, SWEEP_LAG %0d, context %0d", lag, context_id);
    cfg.sweep_lag = 16'(lag);
    mark = records.size();

    // open the unit with the first packet
    d = packet(context_id, 0, 900);
    d.program_number = 5'd6;
    d.profile = 4'd8;
    d.pusi = 1'b1;
    d.dts_valid = 1'b1;
    d.dts = 32'(998 + 5000);
    local_time <= 32'd905;
    send_spaced(d);
    settle();
    check_stored(context_id, 752, 0, 0, 1, 998, 900, "unit open");

    // let the sweep visit the context while the packet stamped 995 waits in the buffers
    local_time <= 32'd1000;
    parser_ctx_valid <= 1'b1;
    parser_ctx <= 10'(context_id + 512);
    reserves_before = reserves;
    releases_before = releases;
    @(negedge clk);
    desc_soon <= 1'b0;
    wait (event_reserve);
    @(negedge clk);
    desc_soon <= 1'b1;
    parser_ctx_valid <= 1'b0;
    settle();
    check(reserves == reserves_before + 1, "one sweep issued");
    if (lag == 32) begin
      check(records.size() == mark && releases == releases_before + 1, "sweep at 968 raises no event and releases its entry");
      check_stored(context_id, 684, 0, 13, 1, 998, 968, "after the sweep at 968");
    end else begin
      k = find_code(mark, EVT_EB_UNDERFLOW);
      check(records.size() == mark + 1 && k >= 0, "sweep at 1000 without lag reports the false underflow");
      if (k >= 0) begin
        check(records[k].flags[FLAG_SWEEP] && records[k].context_id == 10'(context_id) && records[k].time_ticks == 32'd1000,
              "false underflow is a sweep record at 1000");
        check(records[k].value_a == 32'd998 && records[k].value_b == 32'd21 && records[k].value_c == 32'd0,
              "false underflow deadline 998, EB 21 bytes, open-ended unit");
      end
      check_stored(context_id, 652, 0, 0, 0, 1000, 1000, "after the sweep at 1000");
    end

    // deliver the last packet of the unit
    mark = records.size();
    d = packet(context_id, 1, 995);
    d.program_number = 5'd6;
    d.profile = 4'd8;
    send_spaced(d);
    settle();
    check(records.size() == mark, "packet stamped 995 raises no event");
    if (lag == 32) begin
      check_stored(context_id, 1409, 3, 19, 1, 998, 995, "packet at 995 leaks 27 ticks");

      // remove the complete unit with a later packet
      d = packet(context_id, 2, 3000);
      d.program_number = 5'd6;
      d.profile = 4'd8;
      d.has_payload = 1'b0;
      local_time <= 32'd3005;
      send_spaced(d);
      settle();
      check(records.size() == mark, "unit removed at 3000 without underflow");
      check_stored(context_id, 752, 0, 0, 0, 3000, 3000, "unit of 368 bytes removed at 3000");
    end else begin
      // An arrival earlier than the last update leaks nothing and keeps the stored time.
      check_stored(context_id, 652 + 752, 0, 0, 0, 1000, 1000, "packet at 995 after an update at 1000");
    end
    cfg.sweep_lag = 16'd32;
  endtask

  // review case S1, with and without the sweep lag
  task automatic test_sweep_lag();
    profiles[8].tb_rate = 16'h4000;
    profiles[8].mb_rate = 16'h4000;
    seed_program(6, 1020, 100, 5000);
    sweep_ahead(32, reserves % 1024);
    sweep_ahead(0, reserves % 1024);
    local_time <= 32'd1000;
  endtask

  // cycles of every sweep reservation
  longint reserve_cycles [$];

  always @(posedge clk) begin
    if (rst_n && event_reserve) begin
      reserve_cycles.push_back(cycle);
    end
  end

  // drive two descriptors a number of cycles apart
  task automatic send_two(input descriptor_t first, input descriptor_t second, input int spacing);
    @(negedge clk);
    desc <= first;
    desc_valid <= 1'b1;
    for (int k = 1; k <= spacing; k++) begin
      @(negedge clk);
      if (k == spacing) begin
        desc <= second;
        desc_valid <= 1'b1;
      end else begin
        desc_valid <= 1'b0;
      end
    end
    @(negedge clk);
    desc_valid <= 1'b0;
  endtask

  function automatic int stored_cc(input int context_id);
    logic [63:0] timing;
    timing = stored_timing[context_id];
    return int'(timing[30:27]);
  endfunction

  // Review case S3: the second packet is on another context of the first one's bank. At 9 cycles
  // its C1 read would meet the first packet's C10 write, so it must wait one cycle in C0.
  task automatic test_bank_packets();
    descriptor_t first;
    descriptor_t second;
    int first_context;
    int second_context;
    int start;
    int k;
    $display("test packets on two contexts of one bank, 8 to 10 cycles apart");
    for (int spacing = 8; spacing <= 10; spacing++) begin
      first_context = 900 + 8 * (spacing - 8);
      second_context = first_context + 4;
      start = base_time + 400000 + 10000 * spacing;
      mark = records.size();

      // give the second context a state of its own
      second = packet(second_context, 0, start);
      second.payload_bytes = 8'd50;
      second.es_bytes = 8'd50;
      send_spaced(second);

      // send the pair
      first = packet(first_context, 0, start + 100);
      first.payload_bytes = 8'd100;
      first.es_bytes = 8'd100;
      second.cc = 4'd1;
      second.arrival = 32'(start + 101);
      send_two(first, second, spacing);
      settle();
      $display("  spacing %0d: verdicts %0d and %0d cycles after their descriptors", spacing,
               verdict_delays[verdict_delays.size() - 2], verdict_delays[verdict_delays.size() - 1]);
      check(verdict_delays[verdict_delays.size() - 1] == (spacing == 9 ? 11 : 10),
            $sformatf("second packet waits only for a bank conflict (spacing %0d)", spacing));
      check_stored(first_context, 752, 0, 0, 0, start + 100, start + 100, $sformatf("context %0d after the pair", first_context));
      check_stored(second_context, 1504, 0, 0, 0, start, start + 101, $sformatf("context %0d after the pair", second_context));
      check(stored_cc(first_context) == 0 && stored_cc(second_context) == 1,
            $sformatf("continuity counters 0 and 1 stored (spacing %0d)", spacing));

      // continue both streams
      first.cc = 4'd1;
      first.arrival = 32'(start + 200);
      send_spaced(first);
      second.cc = 4'd2;
      second.arrival = 32'(start + 201);
      send_spaced(second);
      settle();
      k = find_code(mark, EVT_TB_OVERFLOW);
      check(records.size() == mark + 1 && k >= 0, $sformatf("only the TB overflow of the third packet after the pair (spacing %0d)", spacing));
      check(k >= 0 && records[k].context_id == 10'(second_context) && records[k].value_a == 564 && records[k].value_c == 50,
            $sformatf("TB overflow of context %0d at 564 bytes (spacing %0d)", second_context, spacing));
      check_stored(first_context, 1504, 0, 0, 0, start + 100, start + 200, $sformatf("context %0d after three packets", first_context));
      check_stored(second_context, 2048, 0, 0, 0, start, start + 201, $sformatf("context %0d after three packets", second_context));
    end
  endtask

  // Review case S3 for the sweep, and the reservation rule. A packet with a record issues, and a
  // sweep of another context of its bank is wanted 8 to 10 cycles later. The queue has one entry.
  task automatic test_bank_sweep();
    descriptor_t d;
    int sweep_context;
    int packet_context;
    int start;
    int drops_before;
    longint packet_cycle;
    longint sweep_issue;
    int k;
    $display("test sweep wanted 8 to 10 cycles after a packet of its bank, one queue entry");
    seed_program(12, 1012, base_time + 500000, 7000);
    queue_limited = 1'b1;
    queue_depth = 1;
    for (int spacing = 8; spacing <= 10; spacing++) begin
      @(negedge clk);
      desc_soon <= 1'b1;
      repeat (70) @(negedge clk);
      sweep_context = reserves % 1024;
      packet_context = sweep_context ^ 512;
      start = base_time + 1600000 + 10000 * spacing;
      local_time <= 32'(start + 1000);
      mark = records.size();
      drops_before = drops;

      // open a unit that is due before the sweep time
      d = packet(sweep_context, 0, start);
      d.program_number = 5'd12;
      d.profile = 4'(PROFILE_SLOW);
      d.pusi = 1'b1;
      d.dts_valid = 1'b1;
      d.dts = 32'(start + 100 + 7000);
      send(d);
      repeat (30) @(negedge clk);

      // issue the packet, then lower desc_soon
      d = packet(packet_context, 0, start + 500);
      d.tei = 1'b1;
      @(negedge clk);
      desc <= d;
      desc_valid <= 1'b1;
      packet_cycle = cycle;
      for (int n = 1; n <= spacing; n++) begin
        @(negedge clk);
        desc_valid <= 1'b0;
        if (n == spacing) begin
          desc_soon <= 1'b0;
        end
      end
      wait (event_reserve);
      @(negedge clk);
      desc_soon <= 1'b1;
      settle();

      sweep_issue = reserve_cycles[reserve_cycles.size() - 1] - 1 - packet_cycle;
      $display("  sweep of context %0d wanted %0d cycles after the packet on context %0d, issued after %0d",
               sweep_context, spacing, packet_context, sweep_issue);
      check(sweep_issue >= 11, $sformatf("sweep issues after the packet has left C10 (spacing %0d)", spacing));
      check(verdict_delays[verdict_delays.size() - 1] == 10, $sformatf("packet issued at once (spacing %0d)", spacing));
      check(drops == drops_before, $sformatf("no record dropped (spacing %0d)", spacing));
      k = find_code(mark, EVT_TRANSPORT_ERROR);
      check(k >= 0 && records[k].context_id == 10'(packet_context), $sformatf("packet record kept (spacing %0d)", spacing));
      k = find_code(mark, EVT_EB_UNDERFLOW);
      check(k >= 0 && records[k].context_id == 10'(sweep_context) && records[k].flags[FLAG_SWEEP],
            $sformatf("sweep record kept (spacing %0d)", spacing));
      check(records.size() - mark == 2, $sformatf("two records (spacing %0d)", spacing));
      check_stored(sweep_context, 737, 0, 0, 0, start + 968, start + 968, $sformatf("swept context %0d", sweep_context));
      check_stored(packet_context, 0, 0, 0, 0, start + 500, start + 500, $sformatf("context %0d after its packet", packet_context));
    end
    queue_limited = 1'b0;
    local_time <= 32'd1000;
  endtask

  // Two sweeps 9 cycles apart cannot meet on a bank, since the sweep timer spaces them by 64 cycles.
  task automatic test_sweep_spacing();
    int first;
    longint closest;
    $display("test sweep spacing with desc_soon low for 400 cycles");
    first = reserve_cycles.size();
    @(negedge clk);
    desc_soon <= 1'b0;
    repeat (400) @(negedge clk);
    desc_soon <= 1'b1;
    settle();
    closest = 400;
    for (int n = first + 1; n < reserve_cycles.size(); n++) begin
      if (reserve_cycles[n] - reserve_cycles[n - 1] < closest) begin
        closest = reserve_cycles[n] - reserve_cycles[n - 1];
      end
    end
    $display("  %0d sweeps, closest %0d cycles apart", reserve_cycles.size() - first, closest);
    check(reserve_cycles.size() - first >= 6, "six sweeps in 400 cycles");
    check(closest == 64, "sweeps 64 cycles apart");
  endtask

  // Packet pairs on one context closer than the parser sends them. The second waits in C0
  // until the first is in C9 and then takes its write data by the forward.
  task automatic test_close_packets();
    descriptor_t d;
    descriptor_t first;
    descriptor_t second;
    int context_id;
    int start;
    int wait_cycles;
    $display("test packet pairs on one context, 1 to 11 cycles apart");
    for (int spacing = 1; spacing <= 11; spacing++) begin
      context_id = 640 + spacing;
      start = base_time + 1500000 + 10000 * spacing;
      mark = records.size();
      d = packet(context_id, 15, start);
      d.payload_bytes = 8'd20;
      d.es_bytes = 8'd20;
      send_spaced(d);
      first = packet(context_id, 0, start + 100);
      first.payload_bytes = 8'd100;
      first.es_bytes = 8'd100;
      second = packet(context_id, 1, start + 101);
      second.payload_bytes = 8'd50;
      second.es_bytes = 8'd50;
      send_two(first, second, spacing);
      settle();
      wait_cycles = spacing <= 8 ? 9 - spacing : 0;
      check(verdict_delays[verdict_delays.size() - 2] == 10 && verdict_delays[verdict_delays.size() - 1] == 10 + wait_cycles,
            $sformatf("second packet waits %0d cycles (spacing %0d)", wait_cycles, spacing));
      check(count_code(mark, EVT_CONTINUITY) == 0, $sformatf("no continuity error (spacing %0d)", spacing));
      check(records.size() == mark + 1 && records[records.size() - 1].code == EVT_TB_OVERFLOW && records[records.size() - 1].value_a == 564,
            $sformatf("second packet of the pair overflows TB at 564 bytes (spacing %0d)", spacing));
      check(stored_cc(context_id) == 1, $sformatf("counter 1 stored (spacing %0d)", spacing));
      check_stored(context_id, 2048, 0, 0, 0, start, start + 101, $sformatf("context %0d after the pair", context_id));
    end
    check(descriptor_cycles.size() == 0, "one verdict per packet");
  endtask

  // A PCR packet held behind a packet of its context reads its program's last arrival through the
  // held path of the program table. Bit 16 of that arrival is 0 here, so a wrong bit moves i by 65,536.
  task automatic test_held_pcr();
    descriptor_t first;
    descriptor_t second;
    int seed_arrival;
    int arrival;
    int k;
    $display("test PCR packet held behind a packet of its context");
    seed_arrival = 32'h0030_0000;
    seed_program(20, 960, seed_arrival, 5000);
    mark = records.size();
    arrival = seed_arrival + 2701000;
    first = packet(961, 0, arrival - 1);
    second = packet(961, 1, arrival);
    second.program_number = 5'd20;
    second.has_payload = 1'b0;
    second.pcr_valid = 1'b1;
    second.pcr = 32'(arrival + 5000);
    send_two(first, second, 1);
    settle();
    k = find_code(mark, EVT_PCR_INTERVAL);
    check(verdict_delays[verdict_delays.size() - 1] == 18, "PCR packet held for 8 cycles");
    check(k >= 0 && records[k].context_id == 10'd961, "interval event for the held PCR packet");
    if (k >= 0) begin
      $display("  interval %0d ticks", records[k].value_a);
      check(records[k].value_a == 32'd2701000, "interval 2,701,000 ticks");
    end
    check(records.size() - mark == 1, "one record");
  endtask

  // Review case S4: the program clock jumps from 10 hours to 0. The first packet of the new time
  // base carries the discontinuity indicator, PCR 0 and a DTS of 0.5 s.
  task automatic test_clock_jump();
    descriptor_t d;
    int arrival;
    longint program_time;
    logic [127:0] fill;
    $display("test program clock jump from 10 hours to 0");
    profiles[10].tb_rate = 16'h1000;
    profiles[10].mb_rate = 16'h1000;
    mark = records.size();
    arrival = base_time + 2000000;
    program_time = 64'd972000000000 - 64'd2160000;

    // run the program up to 10 hours with PCRs 40 ms apart
    for (int n = 0; n < 3; n++) begin
      d = packet(880, 0, arrival + n * 1080000);
      d.program_number = 5'd9;
      d.profile = 4'd10;
      d.has_payload = 1'b0;
      d.pcr_valid = 1'b1;
      d.pcr = 32'(program_time + 64'(n) * 64'd1080000);
      send_spaced(d);
    end
    arrival = arrival + 3 * 1080000;

    // send the first packet of the new time base
    d = packet(880, 0, arrival);
    d.program_number = 5'd9;
    d.profile = 4'd10;
    d.discontinuity = 1'b1;
    d.pcr_valid = 1'b1;
    d.pcr = 32'd0;
    d.pusi = 1'b1;
    d.dts_valid = 1'b1;
    d.dts = 32'd13500000;
    send_spaced(d);
    settle();
    check(records.size() == mark, "no event at the jump");
    check_stored(880, 752, 0, 0, 1, arrival + 13500000, arrival, "unit due 0.5 s after the jump");

    // a packet 1,000 ticks later must not remove the unit
    d = packet(880, 1, arrival + 1000);
    d.program_number = 5'd9;
    d.profile = 4'd10;
    send_spaced(d);
    settle();
    check(records.size() == mark, "no underflow 1,000 ticks after the jump");
    check_stored(880, 1254, 2, 58, 1, arrival + 13500000, arrival + 1000, "unit still pending");

    // open a second unit with the stored offset, once the first unit's bytes have left the older part of TB
    d = packet(880, 2, arrival + 4000);
    d.program_number = 5'd9;
    d.profile = 4'd10;
    d.pusi = 1'b1;
    d.dts_valid = 1'b1;
    d.dts = 32'd14580000;
    send_spaced(d);
    settle();
    fill = stored_fill[880];
    check(records.size() == mark, "no event for the second unit");
    check(fill[123:121] == 3'd4 && fill[106:82] == 25'd1080000, "second unit 40 ms after the first");
    check(fill[81:58] == 24'd368, "first unit holds 368 bytes");

    // check the next PCR of the new time base
    d = packet(880, 3, arrival + 1080000);
    d.program_number = 5'd9;
    d.profile = 4'd10;
    d.has_payload = 1'b0;
    d.pcr_valid = 1'b1;
    d.pcr = 32'd1080000;
    send_spaced(d);
    settle();
    check(records.size() == mark, "no jitter or interval event 40 ms after the jump");

    // visit the context every 200,000 ticks up to the deadline, as the sweep does, since the
    // stored 19 bits of the last update tell elapsed time only up to 2^18 ticks
    for (int t = arrival + 1280000; t < arrival + 13500000; t += 200000) begin
      d = packet(880, 3, t);
      d.program_number = 5'd9;
      d.profile = 4'd10;
      d.has_payload = 1'b0;
      send_spaced(d);
    end
    settle();
    check(records.size() == mark, "no event while the first unit waits");

    // remove the first unit at its deadline
    d = packet(880, 3, arrival + 13500000 + 100);
    d.program_number = 5'd9;
    d.profile = 4'd10;
    d.has_payload = 1'b0;
    send_spaced(d);
    settle();
    check(records.size() == mark, "no underflow at the deadline");
    check_stored(880, 752, 0, 184, 1, arrival + 14580000, arrival + 13500100, "first unit removed");
  endtask


  // Every packet of a context enters TB whole, and EB receives elementary stream bytes alone.
  task automatic test_tstd_inputs();
    descriptor_t d;
    int k;
    int start;
    $display("test T-STD buffer inputs");
    profiles[11] = '0;
    profiles[11].tb_rate = 16'hFFFF;
    profiles[11].mb_rate = 16'hFFFF;
    profiles[11].mb_size = 20'h80000;
    profiles[11].eb_size = 24'd714;
    profiles[12] = '0;
    profiles[12].tb_rate = 16'h1000;
    profiles[12].mb_rate = 16'hFFFF;
    profiles[12].mb_size = 20'h80000;
    profiles[12].eb_size = 24'h800000;
    start = base_time + 1100000;
    mark = records.size();

    // open a unit of 709 elementary stream bytes in 728 payload bytes on context 40
    d = packet(40, 0, start);
    d.program_number = 5'd13;
    d.profile = 4'd11;
    d.pusi = 1'b1;
    d.payload_bytes = 8'd176;
    d.es_bytes = 8'd157;
    d.pcr_valid = 1'b1;
    d.pcr = 32'(start);
    d.dts_valid = 1'b1;
    d.dts = 32'(start + 200000);
    send_spaced(d);
    for (int n = 1; n <= 3; n++) begin
      d = packet(40, n, start + 250 * n);
      d.program_number = 5'd13;
      d.profile = 4'd11;
      send_spaced(d);
    end
    d = packet(40, 3, start + 2250);
    d.program_number = 5'd13;
    d.profile = 4'd11;
    d.has_payload = 1'b0;
    d.payload_bytes = 8'd0;
    d.es_bytes = 8'd0;
    send_spaced(d);

    // fill TB of context 41 with two full packets and one with a 100-byte adaptation field
    for (int n = 0; n < 3; n++) begin
      d = packet(41, n, start + 2 * n);
      d.program_number = 5'd13;
      d.profile = 4'd12;
      if (n == 2) begin
        d.payload_bytes = 8'd83;
        d.es_bytes = 8'd83;
      end
      send_spaced(d);
    end

    // fill TB of context 42 with two packets and a duplicate of the second
    for (int n = 0; n < 3; n++) begin
      d = packet(42, n == 2 ? 1 : n, start + 2 * n);
      d.program_number = 5'd13;
      d.profile = 4'd12;
      send_spaced(d);
    end
    settle();

    // check the records of the three contexts
    k = find_code(mark, EVT_EB_OVERFLOW);
    check(k < 0, "no EB overflow at 709 of 714 bytes");
    if (k >= 0) begin
      $display("  EB overflow on context %0d with %0d of %0d bytes", records[k].context_id, records[k].value_a,
               records[k].value_b);
    end
    check(count_code(mark, EVT_TB_OVERFLOW) == 2, "two TB overflows");
    k = find_code(mark, EVT_TB_OVERFLOW);
    check(k >= 0 && records[k].context_id == 10'd41, "TB overflow on context 41");
    check(k >= 0 && records[k].value_a == 564 && records[k].value_c == 83, "TB of context 41 at 564 bytes");
    if (k >= 0) begin
      k = find_code(k + 1, EVT_TB_OVERFLOW);
    end
    check(k >= 0 && records[k].context_id == 10'd42, "TB overflow on context 42");
    check(k >= 0 && records[k].value_a == 564, "TB of context 42 at 564 bytes");
    check(records.size() - mark == 2, "no other record");
  endtask

  // set one of the three limits that the engine checks in two halves
  task automatic set_limit(input int which, input logic [31:0] value);
    case (which)
      0: cfg.residence_limit = value;
      1: cfg.interval_limit = value;
      default: cfg.jitter_limit = value;
    endcase
  endtask

  // send with the parser's warning and spacing, and write a limit k cycles after the descriptor
  task automatic send_writing(input descriptor_t d, input int which, input logic [31:0] value, input int k);
    @(negedge clk);
    desc_soon <= 1'b1;
    repeat (10) @(negedge clk);
    desc <= d;
    desc_valid <= 1'b1;
    for (int c = 0; c < 26; c++) begin
      if (c == k) begin
        set_limit(which, value);
      end
      @(negedge clk);
      if (c == 0) begin
        desc_valid <= 1'b0;
      end
    end
  endtask

  // records of one code on a range of contexts since a mark
  function automatic int count_code_on(input int first, input logic [7:0] code, input int low, input int count);
    int n;
    n = 0;
    for (int k = first; k < records.size(); k++) begin
      if (records[k].code == code && records[k].context_id >= 10'(low) && records[k].context_id < 10'(low + count)) begin
        n++;
      end
    end
    return n;
  endfunction

  // A ring write of a limit between 0x0000FFFF and 0x00010000 lands at every cycle of the checks in
  // turn. Each check must use the old or the new limit, never the new upper and the old lower half
  // (0 or 0x0001FFFF), so residences and intervals far below both limits give no record, and those
  // above both give one each.
  task automatic test_limit_write();
    descriptor_t d;
    int start;
    longint program_time;
    $display("test limit writes during the checks");
    // start from cleared banks, since earlier tests left bytes on some of these contexts
    rst_n <= 1'b0;
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    while (!ready) begin
      @(negedge clk);
    end
    start = base_time + 600000;
    mark = records.size();

    // the residence of held bytes at the hold start, 260 ticks and 0x18000 ticks
    for (int k = 0; k < 16; k++) begin
      for (int over = 0; over < 2; over++) begin
        set_limit(0, over == 0 ? 32'h00010000 : 32'h0000FFFF);
        send_spaced(packet(896 + 16 * over + k, 0, start));
        send_writing(packet(896 + 16 * over + k, 1, start + (over == 0 ? 260 : 32'h18000)), 0,
                     over == 0 ? 32'h0000FFFF : 32'h00010000, k);
      end
    end
    settle();
    check(count_code_on(mark, EVT_DELAY, 896, 16) == 0, "no hold start delay at 260 ticks");
    check(count_code_on(mark, EVT_DELAY, 912, 16) == 16, "hold start delay at 0x18000 ticks at every write cycle");

    // the residence of an access unit at its opening, 260 ticks and 0x18000 ticks
    seed_program(24, 962, start, 5000);
    for (int k = 0; k < 16; k++) begin
      for (int over = 0; over < 2; over++) begin
        set_limit(0, over == 0 ? 32'h00010000 : 32'h0000FFFF);
        d = packet(928 + 16 * over + k, 0, start + 100);
        d.program_number = 5'd24;
        d.pusi = 1'b1;
        d.dts_valid = 1'b1;
        d.dts = 32'(start + 100 + (over == 0 ? 260 : 32'h18000) + 5000);
        send_writing(d, 0, over == 0 ? 32'h0000FFFF : 32'h00010000, k);
      end
    end
    settle();
    check(count_code_on(mark, EVT_DELAY, 928, 16) == 0, "no unit delay at 260 ticks");
    check(count_code_on(mark, EVT_DELAY, 944, 16) == 16, "unit delay at 0x18000 ticks at every write cycle");

    // PCR intervals of 260 ticks, then of 0x18000 ticks
    set_limit(0, 32'd27000000);
    seed_program(25, 963, start, 5000);
    for (int over = 0; over < 2; over++) begin
      for (int k = 0; k < 16; k++) begin
        set_limit(1, over == 0 ? 32'h00010000 : 32'h0000FFFF);
        start = start + (over == 0 ? 260 : 32'h18000);
        d = packet(963, 0, start);
        d.program_number = 5'd25;
        d.profile = 4'(PROFILE_FAST);
        d.has_payload = 1'b0;
        d.pcr_valid = 1'b1;
        d.pcr = 32'(start + 5000);
        send_writing(d, 1, over == 0 ? 32'h0000FFFF : 32'h00010000, k);
      end
      settle();
      check(count_code_on(mark, EVT_PCR_INTERVAL, 963, 1) == 16 * over,
            over == 0 ? "no interval event at 260 ticks" : "interval event at 0x18000 ticks at every write cycle");
    end
    set_limit(1, 32'd2700000);
    check(count_code(mark, EVT_PCR_JITTER) == 0, "no jitter event on the interval program");

    // PCRs 40 ms apart with errors of 16 ticks either way on a trained program
    program_time = 64'd200000000;
    start = start + 1000000;
    for (int n = 0; n < 24; n++) begin
      set_limit(2, 32'h00010000);
      d = packet(964, 0, start + n * 1080000);
      d.program_number = 5'd26;
      d.profile = 4'(PROFILE_FAST);
      d.has_payload = 1'b0;
      d.pcr_valid = 1'b1;
      d.pcr = 32'(program_time + (64'(n) * 64'd108003240) / 64'd100 + ((n >= 8 && n % 2 == 0) ? 16 : 0));
      if (n < 8) begin
        send_spaced(d);
      end else begin
        send_writing(d, 2, 32'h0000FFFF, n - 8);
      end
    end
    settle();
    check(count_code_on(mark, EVT_PCR_JITTER, 964, 1) == 0, "no jitter event at 16 ticks");
    set_limit(2, 32'd14);
  endtask

  // fields of the stored words that place elementary stream bytes in TB
  function automatic int stored_es_old(input int context_id);
    logic [127:0] fill;
    fill = stored_fill[context_id];
    return int'(fill[114:107]);
  endfunction

  function automatic int stored_es_new(input int context_id);
    logic [63:0] timing;
    timing = stored_timing[context_id];
    return int'(timing[26:19]);
  endfunction

  // records of any code on a range of contexts since a mark
  function automatic int count_on(input int first, input int low, input int count);
    int n;
    n = 0;
    for (int k = first; k < records.size(); k++) begin
      if (records[k].context_id >= 10'(low) && records[k].context_id < 10'(low + count)) begin
        n++;
      end
    end
    return n;
  endfunction

  // first record of one code on one context since a mark
  function automatic int find_code_on(input int first, input logic [7:0] code, input int context_id);
    for (int k = first; k < records.size(); k++) begin
      if (records[k].code == code && records[k].context_id == 10'(context_id)) begin
        return k;
      end
    end
    return -1;
  endfunction

  // print the records of a range of contexts since a mark
  task automatic show_records(input int first, input int low, input int count);
    for (int k = first; k < records.size(); k++) begin
      if (records[k].context_id >= 10'(low) && records[k].context_id < 10'(low + count)) begin
        $display("  record code %0d on context %0d at %0d: value_a %0d value_b %0d value_c %0d error_bits %h",
                 records[k].code, records[k].context_id, records[k].time_ticks, records[k].value_a, records[k].value_b,
                 records[k].value_c, records[k].error_bits);
      end
    end
  endtask

  // compare the stored elementary stream bytes of the two newest packets of one context
  task automatic check_packets(input int context_id, input int es_old, input int es_new, input string what);
    $display("  %s: es_old %0d es_new %0d", what, stored_es_old(context_id), stored_es_new(context_id));
    check(stored_es_old(context_id) == es_old && stored_es_new(context_id) == es_new,
          $sformatf("%s: es_old %0d es_new %0d", what, es_old, es_new));
  endtask

  // compare the stored slot 0 size, slot 1 offset and model limit flag of one context
  task automatic check_units(input int context_id, input int size0, input int delta1, input bit limit_seen, input string what);
    logic [127:0] fill;
    logic [63:0] timing;
    fill = stored_fill[context_id];
    timing = stored_timing[context_id];
    $display("  %s: size0 %0d delta1 %0d limit_seen %0d", what, fill[81:58], fill[106:82], timing[31]);
    check(fill[81:58] == 24'(size0) && fill[106:82] == 25'(delta1), $sformatf("%s: size0 %0d delta1 %0d", what, size0, delta1));
    check(timing[31] == limit_seen, $sformatf("%s: limit_seen %0d", what, limit_seen));
  endtask

  // let the sweep pass every context below one, at the current local time
  task automatic sweep_to(input int context_id);
    @(negedge clk);
    desc_soon <= 1'b0;
    while (reserves < context_id) begin
      @(negedge clk);
    end
    desc_soon <= 1'b1;
    settle();
  endtask

  // sweep the context under the pointer at one operation time
  task automatic sweep_at(input int context_id, input int time_ticks);
    check(reserves == context_id, $sformatf("sweep pointer at context %0d", context_id));
    local_time <= 32'(time_ticks + int'(cfg.sweep_lag));
    @(negedge clk);
    desc_soon <= 1'b0;
    wait (event_reserve);
    @(negedge clk);
    desc_soon <= 1'b1;
    settle();
  endtask

  // build a packet of the order tests
  function automatic descriptor_t order_packet(input int context_id, input int cc, input int arrival, input int profile,
                                               input int program_id, input int es_bytes);
    descriptor_t d;
    d = packet(context_id, cc, arrival);
    d.profile = 4'(profile);
    d.program_number = 5'(program_id);
    d.has_payload = es_bytes != 0;
    d.payload_bytes = es_bytes == 0 ? 8'd0 : 8'(es_bytes + 20);
    d.es_bytes = 8'(es_bytes);
    return d;
  endfunction

  // add a deadline to a packet that starts a PES
  function automatic descriptor_t with_unit(input descriptor_t packet_in, input int deadline);
    descriptor_t d;
    d = packet_in;
    d.pusi = 1'b1;
    d.dts_valid = 1'b1;
    d.dts = 32'(deadline + 5000);
    return d;
  endfunction

  // TB drains every byte of a packet in order, and only elementary stream bytes go on to MB.
  // Contexts 128 to 138 are visited by the sweep in turn, so each one gets one sweep at its own time.
  task automatic test_tb_order();
    descriptor_t d;
    int k;
    int t0;
    int order_time;
    int drop_time;
    int last_time;
    int delta_time;
    int sweep_times [5];
    int order_sweeps [5];
    int offsets [4];
    logic [127:0] fill;
    $display("test TB order");

    // restart so that the sweep pointer follows the count of reservations from context 0
    rst_n <= 1'b0;
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    reserves = 0;
    while (!ready) begin
      @(negedge clk);
    end

    // set the profiles of the order tests
    profiles[7] = '0;
    profiles[7].tb_rate = 16'd4096;
    profiles[7].mb_rate = 16'd65535;
    profiles[7].mb_size = 20'h80000;
    profiles[7].eb_size = 24'h800000;
    profiles[9] = profiles[7];
    profiles[9].tb_rate = 16'd16384;
    profiles[9].eb_size = 24'd177;
    profiles[13] = profiles[9];
    profiles[13].eb_size = 24'h800000;
    profiles[14] = profiles[13];
    profiles[14].tb_rate = 16'd16;
    profiles[15] = profiles[13];
    profiles[15].tb_rate = 16'd65535;

    // fill TB with adaptation fields alone
    $display("test TB order, three packets without payload 2 ticks apart");
    mark = records.size();
    for (int n = 0; n < 3; n++) begin
      send_spaced(order_packet(300, 0, 1050000 + 2 * n, 7, 0, 0));
      settle();
      if (n < 2) begin
        check(count_on(mark, 300, 1) == 0, $sformatf("no record at packet %0d", n + 1));
        check_stored(300, 752 * (n + 1), 0, 0, 0, 1050000 + 2 * n, 1050000 + 2 * n, $sformatf("TB after packet %0d", n + 1));
      end
    end
    show_records(mark, 300, 1);
    k = find_code_on(mark, EVT_TB_OVERFLOW, 300);
    check(k >= 0 && count_on(mark, 300, 1) == 1, "TB overflow at the third packet");
    if (k >= 0) begin
      $display("  TB overflow with %0d of %0d bytes, %0d elementary stream bytes", records[k].value_a, records[k].value_b,
               records[k].value_c);
      check(records[k].context_id == 10'd300 && records[k].value_a == 564 && records[k].value_b == 512 && records[k].value_c == 0,
            "TB overflow 564 of 512 bytes without elementary stream bytes");
    end
    check_stored(300, 2048, 0, 0, 0, 1050004, 1050004, "TB after the third packet");

    // hold the second unit's bytes behind its 148 header bytes
    $display("test TB order, elementary stream bytes behind a header");
    t0 = 2100000;
    sweep_times = '{2000, 2300, 2392, 2393, 2400};
    mark = records.size();
    for (int c = 128; c < 133; c++) begin
      d = with_unit(order_packet(c, 0, t0, 9, 28, 157), t0 + 2000);
      d.pcr_valid = 1'b1;
      d.pcr = 32'(t0 + 5000);
      send_spaced(d);
      send_spaced(with_unit(order_packet(c, 1, t0 + 1800, 9, 28, 40), t0 + 101800));
      send_spaced(order_packet(c, 1, t0 + 1900, 9, 28, 0));
    end
    settle();
    show_records(mark, 128, 5);
    check(count_code_on(mark, EVT_EB_OVERFLOW, 128, 5) == 0, "no EB overflow at the third packet");
    check(count_on(mark, 128, 5) == 0, "no record from the three packets");
    for (int c = 128; c < 133; c++) begin
      check_stored(c, 1404, 0, 157, 4, t0 + 2000, t0 + 1900, $sformatf("context %0d after three packets", c));
      check_packets(c, 40, 0, $sformatf("context %0d after three packets", c));
      check_units(c, 157, 99800, 1'b0, $sformatf("context %0d after three packets", c));
    end

    // drain two packets in the order they came
    $display("test TB order, two packets in TB");
    order_time = 3150000;
    order_sweeps = '{600, 752, 1264, 1265, 1504};
    for (int c = 133; c < 138; c++) begin
      send_spaced(order_packet(c, 0, order_time, 13, 0, 100));
      send_spaced(order_packet(c, 1, order_time + 500, 13, 0, 60));
    end
    settle();
    check(count_on(mark, 133, 5) == 0, "no record from two packets in TB");
    for (int c = 133; c < 138; c++) begin
      check_stored(c, 1004, 0, 37, 0, order_time, order_time + 500, $sformatf("context %0d after two packets", c));
      check_packets(c, 100, 60, $sformatf("context %0d after two packets", c));
    end

    // send one packet ahead of a late sweep
    last_time = 7 * 524288 + 100;
    send_spaced(order_packet(138, 0, last_time, 14, 0, 184));
    settle();
    check_stored(138, 752, 0, 0, 0, last_time, last_time, "context 138 after its packet");

    // visit contexts 128 to 137
    sweep_to(128);
    $display("  sweep pointer at context %0d", reserves);
    for (int n = 0; n < 5; n++) begin
      sweep_at(128 + n, t0 + sweep_times[n]);
    end
    check_stored(128, 1304, 0, 0, 1, t0 + 101800, t0 + 2000, "sweep at t0 + 2000 removes the first unit");
    check_stored(129, 1004, 0, 0, 1, t0 + 101800, t0 + 2300, "second unit's bytes in TB at t0 + 2300");
    check_stored(130, 912, 0, 0, 1, t0 + 101800, t0 + 2392, "second unit's bytes in TB at t0 + 2392");
    check_stored(131, 911, 1, 0, 1, t0 + 101800, t0 + 2393, "first quarter byte in MB at t0 + 2393");
    check_stored(132, 904, 0, 2, 1, t0 + 101800, t0 + 2400, "two bytes in EB at t0 + 2400");
    for (int c = 128; c < 133; c++) begin
      check_packets(c, 40, 0, $sformatf("context %0d after its sweep", c));
    end
    for (int n = 0; n < 5; n++) begin
      sweep_at(133 + n, order_time + order_sweeps[n]);
    end
    check_stored(133, 904, 0, 62, 0, order_time, order_time + 600, "first packet's bytes drain at T + 600");
    check_stored(134, 752, 0, 100, 0, order_time, order_time + 752, "first packet gone at T + 752");
    check_stored(135, 240, 0, 100, 0, order_time, order_time + 1264, "second packet's header gone at T + 1264");
    check_stored(136, 239, 1, 100, 0, order_time, order_time + 1265, "second packet's first quarter byte in MB at T + 1265");
    check_stored(137, 0, 0, 160, 0, order_time, order_time + 1504, "TB empty at T + 1504");
    for (int c = 133; c < 138; c++) begin
      check_packets(c, 100, 60, $sformatf("context %0d after its sweep", c));
    end

    // sweep earlier than the last update
    $display("test TB order, sweep 65,435 ticks before the last update");
    cfg.sweep_lag = 16'd65535;
    sweep_at(138, last_time - 65435);
    cfg.sweep_lag = 16'd32;
    check_stored(138, 752, 0, 0, 0, last_time, last_time, "context 138 after the early sweep");
    check(count_on(mark, 133, 6) == 0, "no record from the sweeps of contexts 133 to 138");

    // follow every sweep of input B with a packet at t0 + 3000
    $display("test TB order, packets at t0 + 3000 after the sweeps");
    for (int c = 128; c < 133; c++) begin
      send_spaced(order_packet(c, 1, t0 + 3000, 9, 28, 0));
    end
    settle();
    for (int c = 128; c < 133; c++) begin
      check_stored(c, 1056, 0, 40, 1, t0 + 101800, t0 + 3000, $sformatf("context %0d at t0 + 3000", c));
    end
    check(count_code_on(mark, EVT_EB_OVERFLOW, 128, 5) == 0, "no EB overflow up to t0 + 3000");
    check(count_on(mark, 128, 5) == 0, "no record up to t0 + 3000");

    // leak 100,000 ticks after the last update
    $display("test TB order, packet 100,000 ticks after the last update");
    send_spaced(order_packet(138, 0, last_time + 100000, 14, 0, 0));
    settle();
    check_stored(138, 1441, 3, 11, 0, last_time, last_time + 100000, "context 138 leaks 65,535 ticks");

    // drop the oldest elementary stream bytes when a third packet enters
    $display("test TB order, elementary stream bytes of three packets in TB");
    drop_time = 4200000;
    d = with_unit(order_packet(301, 0, drop_time, 13, 29, 150), drop_time + 1500);
    d.pcr_valid = 1'b1;
    d.pcr = 32'(drop_time + 5000);
    send_spaced(d);
    send_spaced(with_unit(order_packet(301, 1, drop_time + 100, 13, 29, 100), drop_time + 2000));
    settle();
    check(count_on(mark, 301, 1) == 0, "no record from two units");
    check_stored(301, 1404, 0, 0, 4, drop_time + 1500, drop_time + 100, "context 301 with two units");
    send_spaced(order_packet(301, 1, drop_time + 300, 13, 29, 0));
    settle();
    show_records(mark, 301, 1);
    k = find_code_on(mark, EVT_EB_MODEL_LIMIT, 301);
    check(k >= 0 && count_on(mark, 301, 1) == 1, "one EB model limit record for the dropped bytes");
    if (k >= 0) begin
      $display("  EB model limit: value_a %0d value_b %0d value_c %0d", records[k].value_a, records[k].value_b, records[k].value_c);
      check(records[k].context_id == 10'd301 && records[k].value_a == 0 && records[k].value_b == 452 && records[k].value_c == 37,
            "EB model limit with 452 quarter bytes dropped and 37 bytes in EB");
    end
    check_stored(301, 1956, 0, 37, 7, drop_time + 1500, drop_time + 300, "both slots merged");
    check_packets(301, 100, 0, "context 301 after the drop");
    check_units(301, 150, 500, 1'b1, "context 301 after the drop");
    send_spaced(order_packet(301, 1, drop_time + 2500, 13, 29, 0));
    settle();
    check(count_code_on(mark, EVT_EB_UNDERFLOW, 301, 1) == 0, "merged units removed without underflow");
    check_stored(301, 752, 0, 0, 0, drop_time + 2500, drop_time + 2500, "both units removed");

    // drop again with a new unit pending
    send_spaced(with_unit(order_packet(301, 2, drop_time + 3500, 13, 29, 150), drop_time + 4400));
    send_spaced(order_packet(301, 3, drop_time + 3600, 13, 29, 100));
    send_spaced(order_packet(301, 3, drop_time + 4000, 13, 29, 0));
    settle();
    check_stored(301, 1756, 0, 87, 3, drop_time + 4400, drop_time + 4000, "slot 0 merged by the second drop");
    send_spaced(order_packet(301, 3, drop_time + 4500, 13, 29, 0));
    settle();
    check_stored(301, 2008, 0, 0, 0, drop_time + 4500, drop_time + 4500, "merged unit removed with its bytes in TB");
    show_records(mark, 301, 1);
    check(count_code_on(mark, EVT_EB_UNDERFLOW, 301, 1) == 0, "no underflow of the merged unit");
    check(count_on(mark, 301, 1) == 1, "no second EB model limit record");

    // open slot 1 at and beyond 2^25 ticks from slot 0
    $display("test TB order, second unit 2^25 ticks after the first");
    delta_time = 12 * 524288 + 1000;
    cfg.residence_limit = 32'd100000000;
    seed_program(30, 306, delta_time, 5000);
    offsets = '{33554432, 33554431, 50331648, -100};
    mark = records.size();
    for (int n = 0; n < 4; n++) begin
      send_spaced(with_unit(order_packet(302 + n, 0, delta_time + 10, 15, 30, 100), delta_time + 1000));
      send_spaced(with_unit(order_packet(302 + n, 1, delta_time + 400, 15, 30, 100), delta_time + 1000 + offsets[n]));
    end
    settle();
    cfg.residence_limit = 32'd27000000;
    for (int n = 0; n < 4; n++) begin
      check_stored(302 + n, 752, 0, 100, n == 1 ? 4 : 5, delta_time + 1000, delta_time + 400,
                   $sformatf("context %0d, second unit %0d ticks after the first", 302 + n, offsets[n]));
      fill = stored_fill[302 + n];
      $display("  context %0d: size0 %0d delta1 %0d", 302 + n, fill[81:58], fill[106:82]);
      check(fill[81:58] == 24'd100 && fill[106:82] == (n == 3 ? 25'd0 : 25'h1FFFFFF),
            $sformatf("context %0d: size0 100, delta1 %0d", 302 + n, n == 3 ? 0 : 33554431));
    end
    check_units(303, 100, 33554431, 1'b0, "exact second unit");
    show_records(mark, 302, 4);
    check(count_code_on(mark, EVT_EB_UNDERFLOW, 302, 4) + count_code_on(mark, EVT_EB_OVERFLOW, 302, 4)
          + count_code_on(mark, EVT_DELAY, 302, 4) == 0, "no buffer or delay record for the clamped units");
  endtask

  // operation time of the latest sweep of each context
  int swept_at [int];
  int sweeps_issued = 0;

  always @(posedge clk) begin
    if (rst_n && dut.issue_sweep) begin
      swept_at[int'(dut.sweep_pointer)] = int'(local_time - 32'(cfg.sweep_lag));
      sweeps_issued++;
    end
  end

  // Context 20 holds two packets when the event port stalls for 2^18 + 3,000 ticks. Its next packet
  // comes 540 ticks after the port is freed, and 30 more follow 400 ticks apart. The 19 stored bits
  // of the last update read an update 2^18 ticks or more in the past as a later one. The sweep must
  // therefore visit the context during the stall, or each of those packets leaks nothing and
  // overflows TB.
  task automatic test_stalled_port();
    descriptor_t d;
    int start;
    int stall_start;
    int stall_end;
    int arrival;
    int visit;
    int drops_before;
    int sweeps_before;
    int open_ticks;
    int k;
    $display("test sweep with the event port stalled for 2^18 + 3,000 ticks");

    // restart with empty contexts and the sweep pointer at context 0
    rst_n <= 1'b0;
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    while (!ready) begin
      @(negedge clk);
    end
    swept_at.delete();
    start = 2 * 524288 + 1000;
    local_time <= 32'(start);
    queue_limited = 1'b1;
    queue_depth = 4;

    // set about one byte a tick for TB and MB
    profiles[15] = '0;
    profiles[15].tb_rate = 16'd65535;
    profiles[15].mb_rate = 16'd65535;
    profiles[15].mb_size = 20'h80000;
    profiles[15].eb_size = 24'h800000;

    // open a unit on context 4 that falls due before the sweep reaches it
    seed_program(3, 900, start, 7000);
    d = packet(4, 0, start + 10);
    d.program_number = 5'd3;
    d.profile = 4'(PROFILE_SLOW);
    d.pusi = 1'b1;
    d.dts_valid = 1'b1;
    d.dts = 32'(start + 1000 + 7000);
    send_spaced(d);

    // put two packets into TB of context 20
    mark = records.size();
    for (int n = 0; n < 2; n++) begin
      d = packet(20, n, start + 20 + 2 * n);
      d.profile = 4'd15;
      send_spaced(d);
    end
    settle();
    check(records.size() == mark, "no record before the stall");
    check_stored(20, 1497, 0, 0, 0, start + 20, start + 22, "context 20 before the stall");

    // fill the queue behind a stalled port
    queue_stalled = 1'b1;
    for (int n = 0; n < 4; n++) begin
      d = packet(901, n, start + 30 + n);
      d.tei = 1'b1;
      send_spaced(d);
    end
    settle();
    $display("  queue holds %0d of %0d records, event_space %0d", queue_held, queue_depth, event_space);
    check(!event_space && records.size() == mark + 4, "queue full with four records");

    // stall with no descriptor and the sweep free to run
    stall_start = start + 40;
    stall_end = stall_start + 262144 + 3000;
    local_time <= 32'(stall_start);
    mark = records.size();
    drops_before = drops;
    sweeps_before = sweeps_issued;
    open_ticks = 0;
    @(negedge clk);
    desc_soon <= 1'b0;
    for (int n = 0; n < stall_end - stall_start; n++) begin
      repeat (8) @(negedge clk);
      local_time <= local_time + 32'd1;
      if (event_space) begin
        open_ticks++;
      end
    end
    visit = swept_at.exists(20) ? swept_at[20] : -1;
    $display("  %0d sweeps issued, %0d records dropped during the stall", sweeps_issued - sweeps_before, drops - drops_before);
    check(open_ticks == 0 && records.size() == mark, "queue full and no record pushed during the stall");
    check(visit - start >= 40 && visit - start < 262144, "context 20 swept during the stall within 2^18 ticks");
    if (visit >= 0) begin
      $display("  context 20 swept at %0d, %0d ticks after its last packet", visit, visit - (start + 22));
    end
    check_stored(20, 0, 0, 368, 0, start + 20, visit, "context 20 after the stall");
    check(drops == drops_before + 1, "underflow record of the sweep of context 4 dropped and counted");

    // free the port and report the loss with the next record
    queue_stalled = 1'b0;
    repeat (8 * 500) @(negedge clk);
    local_time <= 32'(stall_end + 500);
    mark = records.size();
    d = packet(901, 0, stall_end + 500);
    d.tei = 1'b1;
    send_spaced(d);
    settle();
    k = find_code_on(mark, EVT_TRANSPORT_ERROR, 901);
    if (k >= 0) begin
      $display("  first record after the stall: code %0d flags %b", records[k].code, records[k].flags);
    end
    check(k >= 0 && records[k].flags[FLAG_EVENTS_LOST], "first record after the stall flags the lost record");

    // resume packets on context 20
    mark = records.size();
    for (int n = 0; n < 31; n++) begin
      arrival = stall_end + 540 + 400 * n;
      local_time <= 32'(arrival + 2);
      d = packet(20, (n + 2) % 16, arrival);
      d.profile = 4'd15;
      send_spaced(d);
      if (n == 0) begin
        settle();
        check_stored(20, 752, 0, 368, 0, start + 20, arrival, "context 20 after its first packet");
      end
    end
    settle();
    k = find_code_on(mark, EVT_TB_OVERFLOW, 20);
    if (k >= 0) begin
      $display("  TB overflow on context 20 with %0d of %0d bytes, at %0d of 31 packets", records[k].value_a,
               records[k].value_b, count_code_on(mark, EVT_TB_OVERFLOW, 20, 1));
    end
    check(count_on(mark, 20, 1) == 0, "no record from 31 packets after the stall");
    check_stored(20, 752, 0, 368 + 30 * 184, 0, start + 20, stall_end + 540 + 12000, "context 20 after 31 packets");
    queue_limited = 1'b0;
  endtask

  // Section profile 14 drains TB a quarter byte a tick and sends the bytes through the system
  // buffer to nowhere. The third packet drops the first one's elementary stream bytes from TB.
  task automatic test_section_limit();
    descriptor_t d;
    int start;
    int arrivals [3];
    int k;
    $display("test EB model limit on a section stream");
    profiles[14] = '0;
    profiles[14].section = 1'b1;
    profiles[14].tb_rate = 16'd16384;
    profiles[14].mb_rate = 16'd65535;
    profiles[14].mb_size = 20'h80000;
    profiles[14].eb_size = 24'h800000;
    start = 3 * 524288 + 5000;
    local_time <= 32'(start);
    arrivals = '{0, 4, 304};
    mark = records.size();

    // send two packets back to back and a third 300 ticks later
    for (int n = 0; n < 3; n++) begin
      d = packet(700, n, start + arrivals[n]);
      d.profile = 4'd14;
      send_spaced(d);
    end
    settle();
    show_records(mark, 700, 1);
    k = find_code_on(mark, EVT_EB_MODEL_LIMIT, 700);
    check(k >= 0 && count_on(mark, 700, 1) == 1, "one EB model limit record on the section stream");
    if (k >= 0) begin
      check(records[k].value_a == 0 && records[k].value_b == 448, "EB model limit with 448 quarter bytes dropped");
      check(records[k].value_c == 0, "EB model limit value_c 0 without EB");
    end
    check_stored(700, 1952, 0, 0, 0, 0, start + 304, "context 700 after the drop");
    check_units(700, 0, 0, 1'b1, "context 700 after the drop");
  endtask

  // A record decision in C9 shows in event_space only two cycles later, so with one free queue
  // entry two operations without a reserved entry one cycle apart would both push. The queue has
  // two entries, full behind a stalled port, and one record leaves two cycles after the first
  // operation issues. First pair: a packet with a record, then a sweep that has waited 4,096
  // cycles for an entry and has a record too. Second pair: a gap, then a packet with a record.
  // The second record of each pair must be dropped and counted, never pushed into a full queue,
  // and a later packet's verdict must carry the sequence number that the queue gives its record.
  task automatic free_one_entry();
    @(negedge clk);
    queue_stalled = 1'b0;
    @(negedge clk);
    queue_stalled = 1'b1;
  endtask

  task automatic test_unreserved_pairs();
    descriptor_t d;
    int start;
    int drops_before;
    int full_before;
    int k;
    $display("test two operations without a reserved entry one cycle apart, one free queue entry");

    // restart with empty contexts, the sweep pointer at context 0 and the sweep held off
    desc_soon <= 1'b1;
    rst_n <= 1'b0;
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    while (!ready) begin
      @(negedge clk);
    end
    start = 4 * 524288 + 1000;
    local_time <= 32'(start);
    queue_limited = 1'b1;
    queue_depth = 2;

    // open a unit on context 0 that falls due before its sweep
    seed_program(3, 900, start, 7000);
    d = packet(0, 0, start + 10);
    d.program_number = 5'd3;
    d.profile = 4'(PROFILE_SLOW);
    d.pusi = 1'b1;
    d.dts_valid = 1'b1;
    d.dts = 32'(start + 1000 + 7000);
    send_spaced(d);
    settle();

    // fill the queue behind a stalled port
    mark = records.size();
    queue_stalled = 1'b1;
    for (int n = 0; n < 2; n++) begin
      d = packet(901, n, start + 30 + n);
      d.tei = 1'b1;
      send_spaced(d);
    end
    settle();
    check(!event_space && queue_held == 2 && records.size() == mark + 2, "queue full with two records");

    // let the due sweep of context 0 wait out its 4,096 cycles, held off by desc_soon
    local_time <= 32'(start + 2000 + int'(cfg.sweep_lag));
    repeat (4200) @(negedge clk);
    check(dut.sweep_pointer == 10'd0 && dut.sweep_wait[12], "sweep of context 0 due for 4,096 cycles");

    // packet with a record, desc_soon low from then on
    drops_before = drops;
    full_before = full_pushes;
    mark = records.size();
    d = packet(902, 0, start + 2000);
    d.tei = 1'b1;
    @(negedge clk);
    desc <= d;
    desc_valid <= 1'b1;
    desc_soon <= 1'b0;
    @(negedge clk);
    desc_valid <= 1'b0;
    free_one_entry();
    settle();
    desc_soon <= 1'b1;
    settle();
    show_records(mark, 0, 1024);
    check(full_pushes == full_before, "packet then sweep: no record pushed into a full queue");
    check(find_code_on(mark, EVT_TRANSPORT_ERROR, 902) >= 0, "packet then sweep: the packet's record pushed");
    check(dut.sweep_pointer == 10'd1 && drops == drops_before + 1, "packet then sweep: the sweep's record dropped and counted");

    // gap, then a packet with a record in the next cycle
    check(!event_space && queue_held == 2, "queue full again");
    drops_before = drops;
    full_before = full_pushes;
    mark = records.size();
    d = '0;
    d.gap = 1'b1;
    d.gap_epoch = 4'd1;
    @(negedge clk);
    desc <= d;
    desc_valid <= 1'b1;
    d = packet(903, 0, start + 2100);
    d.tei = 1'b1;
    d.gap_epoch = 4'd1;
    @(negedge clk);
    desc <= d;
    @(negedge clk);
    desc_valid <= 1'b0;
    free_one_entry();
    settle();
    show_records(mark, 0, 1024);
    check(full_pushes == full_before, "gap then packet: no record pushed into a full queue");
    check(find_code(mark, EVT_LINK_GAP) >= 0, "gap then packet: the gap's record pushed");
    check(drops == drops_before + 1 && find_code_on(mark, EVT_TRANSPORT_ERROR, 903) < 0,
          "gap then packet: the packet's record dropped and counted");

    // free the port; the next record flags the loss and its verdict carries the queue's number
    queue_stalled = 1'b0;
    settle();
    mark = records.size();
    d = packet(904, 0, start + 2200);
    d.tei = 1'b1;
    d.gap_epoch = 4'd1;
    send_spaced(d);
    settle();
    k = find_code_on(mark, EVT_TRANSPORT_ERROR, 904);
    check(k >= 0 && records[k].flags[FLAG_EVENTS_LOST], "next record flags the dropped record");
    $display("  verdict sequence %0d capture %0d, records stored by the queue since reset %0d",
             verdicts[verdicts.size() - 1].sequence_number, verdicts[verdicts.size() - 1].capture, pushes_stored);
    check(verdicts[verdicts.size() - 1].capture && verdicts[verdicts.size() - 1].sequence_number == 16'(pushes_stored - 1),
          "verdict carries the sequence number of the record in the queue");
    queue_limited = 1'b0;
  endtask

  initial begin
    fork
      begin
        repeat (3000000) @(posedge clk);
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none
    base_time = 32'd100000;
    local_time = 32'd1000;
    test_clear();
    test_tb_overflow();
    test_eb_overflow();
    test_continuity();
    test_pairs();
    test_timing();
    test_underflow();
    test_slot_size();
    test_jitter();
    test_reset_clears();
    test_sweep_lag();
    test_bank_packets();
    test_bank_sweep();
    test_sweep_spacing();
    test_close_packets();
    test_held_pcr();
    test_clock_jump();
    test_tstd_inputs();
    test_limit_write();
    test_tb_order();
    test_stalled_port();
    test_section_limit();
    test_unreserved_pairs();
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
