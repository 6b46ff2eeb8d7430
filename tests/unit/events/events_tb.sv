// Event queue testbench

module events_tb;

  timeunit 1ns;
  timeprecision 100fs;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic rst_n;

  always #0.4444 core_clk = !core_clk;

  reset_sync u_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (1'b0),
    .rst_n_out (rst_n)
  );

  int passed_small;
  int failed_small;
  int passed_large;
  int failed_large;
  bit done_small;
  bit done_large;
  bit reset_done = 0;

  events_harness #(.DEPTH(8)) u_small (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .reset_done (reset_done),
    .passed     (passed_small),
    .failed     (failed_small),
    .done       (done_small)
  );

  events_harness #(.DEPTH(24)) u_large (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .reset_done (reset_done),
    .passed     (passed_large),
    .failed     (failed_large),
    .done       (done_large)
  );

  // watchdog
  initial begin
    #(200us);
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passed_small + passed_large, failed_small + failed_large + 1);
    $finish(0);
  end

  initial begin
    $display("events_tb: DEPTH 8 and 24, core_clk 0.8888 ns");

    // assert the reset from a random start state
    #(1.0);
    core_rst_n = 1'b0;
    #(100.0);
    core_rst_n = 1'b1;

    // reset both queues in mid-traffic
    #(12us);
    $display("core reset in mid-traffic");
    core_rst_n = 1'b0;
    #(100.0);
    core_rst_n = 1'b1;
    reset_done = 1;
    wait (done_small && done_large);
    $display("%0d passed, %0d failed", passed_small + passed_large, failed_small + failed_large);
    $finish(0);
  end

endmodule

// one queue with its engine, port and model
module events_harness
  import tsmon_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  bit   reset_done,
  output int   passed,
  output int   failed,
  output bit   done
);

  timeunit 1ns;
  timeprecision 100fs;

  logic          event_push = 1'b0;
  event_record_t event_record = '0;
  logic          event_push_reserved = 1'b0;
  logic          event_reserve = 1'b0;
  logic          event_release = 1'b0;
  logic          event_space;
  logic          in_valid;
  logic          in_ready = 1'b0;
  logic [63:0]   in_data;
  logic          in_last;

  event_queue #(.DEPTH(DEPTH)) dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .event_push          (event_push),
    .event_record        (event_record),
    .event_push_reserved (event_push_reserved),
    .event_reserve       (event_reserve),
    .event_release       (event_release),
    .event_space         (event_space),
    .in_valid            (in_valid),
    .in_ready            (in_ready),
    .in_data             (in_data),
    .in_last             (in_last)
  );

  initial begin
    passed = 0;
    failed = 0;
    done = 0;
  end

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $display("FAIL %0.1f ns DEPTH %0d: %s", $realtime, DEPTH, what);
      end
    end
  endfunction

  // reference model, updated at every edge from the inputs it samples
  event_record_t expected [$];
  int            used_model = 0;
  int            reserved_model = 0;
  bit            space_model = 0;
  int unsigned   sequence_model = 0;
  bit            lost_model = 0;
  int            beat_model = 0;
  int unsigned   next_sequence_out = 0;
  int            records_in = 0;
  int            records_out = 0;
  int            records_reset = 0;
  bit            promised = 0;

  // situations that must have occurred
  int seen_full_drop = 0;
  int seen_reserved_drop = 0;
  int seen_refused = 0;
  int seen_double_return = 0;
  int seen_lost_flag = 0;
  int seen_full = 0;

  bit armed = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      armed = 1;
      records_reset += expected.size();
      expected.delete();
      used_model = 0;
      reserved_model = 0;
      space_model = 0;
      sequence_model = 0;
      lost_model = 0;
      beat_model = 0;
      next_sequence_out = 0;
    end else if (armed) begin
      bit accept;
      bit popped;
      bit grant;
      int returned;
      event_record_t stored;

      // outputs before the edge
      popped = 0;
      check(event_space === space_model, "event_space matches free entries over reservations");
      check(in_valid === (used_model != 0), "in_valid while records are held");
      if (used_model == DEPTH) begin
        seen_full++;
      end
      if (in_valid && in_ready) begin
        event_record_t head;
        logic [255:0]  bits;
        head = expected[0];
        bits = head;
        check(in_data === bits[64 * beat_model +: 64], $sformatf("beat %0d data of record %0d", beat_model, records_out));
        check(in_last === (beat_model == 3), "in_last on beat 3 only");
        if (beat_model == 3) begin
          check(head.sequence_number == next_sequence_out, "sequence numbers in order");
          next_sequence_out = head.sequence_number + 1;
          if (head.flags[FLAG_EVENTS_LOST]) begin
            seen_lost_flag++;
          end
          void'(expected.pop_front());
          popped = 1;
          records_out++;
          used_model--;
          beat_model = 0;
        end else begin
          beat_model++;
        end
      end

      // inputs at the edge
      accept = event_push && used_model + int'(popped) < DEPTH;
      if (event_push && promised) begin
        check(accept, "a push with space or a reservation is accepted");
      end
      if (event_push && !accept) begin
        seen_full_drop++;
        if (event_push_reserved) begin
          seen_reserved_drop++;
        end
      end
      if (accept) begin
        stored = event_record;
        stored.sequence_number = sequence_model;
        stored.flags[FLAG_EVENTS_LOST] = event_record.flags[FLAG_EVENTS_LOST] | lost_model;
        expected.push_back(stored);
        sequence_model++;
        used_model++;
        records_in++;
        lost_model = 0;
      end else if (event_push) begin
        lost_model = 1;
      end
      grant = event_reserve && space_model;
      if (event_reserve && !space_model) begin
        seen_refused++;
      end
      returned = int'(event_push && event_push_reserved) + int'(event_release);
      if (returned == 2 && reserved_model >= 2) begin
        seen_double_return++;
      end
      reserved_model = reserved_model + int'(grant) - returned;
      if (reserved_model < 0) begin
        reserved_model = 0;
      end
      space_model = used_model + reserved_model < DEPTH;
    end
  end

  // engine: pushes, reservations for sweeps, releases
  int  sweep_due [$];
  bit  engine_lost = 0;
  bit  violate = 0;
  bit  tainted = 0;
  int  push_percent = 40;
  int  reserve_percent = 10;

  function automatic event_record_t random_record();
    logic [255:0] bits;
    for (int i = 0; i < 8; i++) begin
      bits[32 * i +: 32] = $urandom();
    end
    return event_record_t'(bits);
  endfunction

  task automatic engine_cycle();
    bit space;
    bit claimed;
    space = event_space;
    event_push = 1'b0;
    event_push_reserved = 1'b0;
    event_reserve = 1'b0;
    event_release = 1'b0;
    promised = 0;
    claimed = 0;

    // finish one sweep whose time has come
    foreach (sweep_due[i]) begin
      sweep_due[i]--;
    end
    if (sweep_due.size() != 0 && sweep_due[0] <= 0) begin
      void'(sweep_due.pop_front());
      if ($urandom_range(99) < 70) begin
        event_push = 1'b1;
        event_push_reserved = 1'b1;
        promised = !tainted;
      end else begin
        event_release = 1'b1;
      end
    end

    // push a packet event if there is space
    if (!event_push && $urandom_range(99) < push_percent) begin
      if (space || violate) begin
        event_push = 1'b1;
        promised = space && !violate;
        claimed = 1;
      end else begin
        engine_lost = 1;
      end
    end
    if (event_push) begin
      event_record = random_record();
      event_record.flags[FLAG_EVENTS_LOST] = engine_lost;
      engine_lost = 0;
    end

    // reserve an entry for a sweep, one claim per cycle
    if ($urandom_range(99) < reserve_percent && ((space && !claimed) || violate)) begin
      event_reserve = 1'b1;
      if (space) begin
        sweep_due.push_back(9);
      end
    end
  endtask

  // a release and a reserved push in one cycle return two reservations
  task automatic double_return();
    @(negedge clk);
    event_push = 1'b0;
    event_release = 1'b0;
    event_reserve = 1'b1;
    @(negedge clk);
    event_reserve = 1'b1;
    @(negedge clk);
    event_reserve = 1'b0;
    event_push = 1'b1;
    event_push_reserved = 1'b1;
    event_record = random_record();
    event_release = 1'b1;
    promised = 1;
    @(negedge clk);
    event_push = 1'b0;
    event_push_reserved = 1'b0;
    event_release = 1'b0;
    promised = 0;
  endtask

  // a reservation and a push in one cycle on the last entry over-commit the queue
  task automatic collision();
    hold_port = 1;
    @(negedge clk);
    while (used_model < DEPTH - 1) begin
      event_push = 1'b1;
      event_push_reserved = 1'b0;
      event_record = random_record();
      event_record.flags = '0;
      promised = 1;
      @(negedge clk);
    end
    check(event_space === 1'b1 && reserved_model == 0, "one unreserved entry left");
    event_push = 1'b1;
    event_record = random_record();
    event_record.flags = '0;
    event_reserve = 1'b1;
    @(negedge clk);
    event_push = 1'b0;
    event_reserve = 1'b0;
    promised = 0;
    check(event_space === 1'b0 && used_model == DEPTH && reserved_model == 1, "queue full with one reservation");
    repeat (8) @(negedge clk);
    event_push = 1'b1;
    event_push_reserved = 1'b1;
    event_record = random_record();
    event_record.flags = '0;
    @(negedge clk);
    event_push = 1'b0;
    event_push_reserved = 1'b0;
    check(lost_model == 1 && reserved_model == 0, "reserved push into a full queue is lost");
    hold_port = 0;

    // the next record carries the loss although the engine did not flag it
    while (event_space !== 1'b1) begin
      @(negedge clk);
    end
    event_push = 1'b1;
    event_record = random_record();
    event_record.flags = '0;
    promised = 1;
    @(negedge clk);
    event_push = 1'b0;
    promised = 0;
    check(lost_model == 0 && expected[$].flags[FLAG_EVENTS_LOST] == 1'b1, "loss flagged in the next record");
    engine_lost = 0;
  endtask

  task automatic run_engine(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      if (!rst_n) begin
        sweep_due.delete();
        event_push = 1'b0;
        event_reserve = 1'b0;
        event_release = 1'b0;
        promised = 0;
      end else begin
        engine_cycle();
      end
    end
  endtask

  bit hold_port = 0;

  task automatic port_cycle(input int ready_percent);
    @(negedge clk);
    in_ready = !hold_port && $urandom_range(99) < ready_percent;
  endtask

  // output port: random ready, then a 2 us stall
  int stall_cycles;
  initial begin
    stall_cycles = int'(2000.0 / 0.8888);
    wait (armed && rst_n === 1'b1);
    repeat (3000) port_cycle(70);
    $display("DEPTH %0d: output stalled for 2 us", DEPTH);
    @(negedge clk);
    in_ready = 1'b0;
    repeat (stall_cycles) @(negedge clk);
    $display("DEPTH %0d: output released", DEPTH);
    forever port_cycle(80);
  end

  initial begin
    wait (armed && rst_n === 1'b1);

    // random traffic within the rules
    $display("DEPTH %0d: random traffic", DEPTH);
    run_engine(3000);

    // fill the queue while the output stalls
    push_percent = 60;
    run_engine(stall_cycles / 2);

    // break the rules while full
    $display("DEPTH %0d: pushes and reservations without space", DEPTH);
    violate = 1;
    tainted = 1;
    run_engine(stall_cycles / 4);
    violate = 0;
    run_engine(stall_cycles / 4 + 200);

    // drain before checking promises again
    push_percent = 0;
    reserve_percent = 0;
    run_engine(4 * DEPTH * 4 + 100);
    tainted = 0;
    double_return();
    run_engine(20);
    collision();
    push_percent = 40;
    reserve_percent = 10;
    $display("DEPTH %0d: random traffic after the stall", DEPTH);
    while (rst_n) begin
      run_engine(1);
    end

    // core reset in mid-traffic, then a push in the first cycle after it
    sweep_due.delete();
    event_push = 1'b0;
    event_reserve = 1'b0;
    event_release = 1'b0;
    promised = 0;
    wait (reset_done && rst_n === 1'b1);
    @(negedge clk);
    check(event_space === 1'b0 && in_valid === 1'b0, "empty and no space in the first cycle after reset");
    event_push = 1'b1;
    event_record = random_record();
    event_record.flags = '0;
    promised = 1;
    @(negedge clk);
    check(event_space === 1'b1 && in_valid === 1'b1, "space and a record one cycle after reset");
    event_push = 1'b0;
    promised = 0;
    run_engine(2000);

    // drain and check the totals
    push_percent = 0;
    reserve_percent = 0;
    run_engine(4 * DEPTH * 4 + 200);
    check(expected.size() == 0, "every accepted record was sent");
    check(records_in == records_out + records_reset, "records in equal records out plus those cleared by reset");
    check(used_model == 0 && in_valid === 1'b0, "queue empty at the end");
    check(event_space === 1'b1, "space at the end");
    check(seen_full > 0, "queue was full");
    check(seen_full_drop > 0, "push into a full queue seen");
    check(seen_reserved_drop > 0, "reserved push into a full queue seen");
    check(seen_refused > 0, "reservation without space seen");
    check(seen_double_return > 0, "release with a reserved push seen");
    check(seen_lost_flag > 0, "records with the loss flag seen");
    $display("DEPTH %0d: %0d records in, %0d out, %0d cleared by reset, %0d pushes dropped when full", DEPTH,
             records_in, records_out, records_reset, seen_full_drop);
    done = 1;
  end

endmodule
