// tsmon top-level testbench

module tsmon_tb;

  localparam int MAX_WORDS = 32768;
  localparam int MAX_EVENTS = 4096;
  localparam int MAX_BEATS = 24 * 2048;
  localparam int MAX_SCHEDULE = 2048;
  localparam int MAX_REGS = 2048;
  localparam int CASE_VERSION = 2;

  // event record and trailer flags
  localparam int FLAG_EVENTS_LOST = 0;
  localparam int FLAG_CAPTURED = 1;
  localparam int FLAG_SWEEP = 2;
  localparam int TRAILER_OVERRUN = 0;

  // register addresses
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h001;
  localparam logic [11:0] REG_CAPTURE_MASK = 12'h002;
  localparam logic [11:0] REG_STATUS = 12'h003;
  localparam logic [11:0] REG_JITTER_LIMIT = 12'h004;
  localparam logic [11:0] REG_INTERVAL_LIMIT = 12'h005;
  localparam logic [11:0] REG_RESIDENCE_LIMIT = 12'h006;
  localparam logic [11:0] REG_SWEEP_LAG = 12'h007;
  localparam logic [11:0] REG_LOCAL_TIME = 12'h008;
  localparam logic [11:0] REG_LANE_STAMP = 12'h010;
  localparam logic [11:0] REG_COUNT_PACKETS = 12'h020;
  localparam logic [11:0] REG_COUNT_ERRORED_DROPS = 12'h021;
  localparam logic [11:0] REG_COUNT_UNMATCHED = 12'h022;
  localparam logic [11:0] REG_COUNT_GAPS = 12'h023;
  localparam logic [11:0] REG_COUNT_EVENTS = 12'h024;
  localparam logic [11:0] REG_COUNT_CAPTURES = 12'h026;
  localparam logic [11:0] REG_COUNT_EVENT_DROPS = 12'h025;
  localparam logic [11:0] REG_COUNT_CAPTURE_DROPS = 12'h027;
  localparam logic [31:0] ID_VALUE = 32'h54534D01;

  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;

  // schedule actions
  localparam int ACT_SET_PERIOD = 1;
  localparam int ACT_CORE_RESET = 2;
  localparam int ACT_LANE_RESET = 3;
  localparam int ACT_RING_RESET = 4;
  localparam int ACT_EVT_READY = 5;
  localparam int ACT_CAP_READY = 6;
  localparam int ACT_MARK = 7;
  localparam int ACT_READ_CHECK = 8;
  localparam int ACT_WRITE_REG = 9;
  localparam int ACT_LANE_STOP = 10;

  // ring work items of the testbench itself
  localparam int WORK_STAMPS = 16;
  localparam int WORK_COUNTERS = 17;
  localparam int WORK_STATUS = 18;

  // minimum reset lengths, ns
  localparam real CORE_RESET_NS = 100.0;
  localparam real LANE_RESET_NS = 64.0;
  localparam real RING_RESET_NS = 100.0;

  // lane clock stops
  // The bond drops at most 33 core cycles after the last rising edge of a stopped lane clock, and the
  // LINK_GAP record reaches the event port 24 cycles after the gap (bond limits of the deskew specification).
  // A shorter stop is found when deskew reads the next marker group, which follows the latest lane's marker
  // by a few words at most.
  localparam int STILL_STOP_WORDS = 3;
  localparam int STOP_GAP_CYCLES = 33;
  localparam int GAP_RECORD_CYCLES = 24;
  localparam int MARKER_PERIOD = 2048;
  localparam int MAX_SKEW_WORDS = 32;
  localparam int MARKER_READ_WORDS = 8;

  // arrival time checks, ticks
  localparam real TIME_TOLERANCE = 2.0;
  localparam real TIME_ORIGIN_TOLERANCE = 4.0;
  localparam real TIME_ORIGIN_DELAY = 2.0;

  // clocks and resets

  real         core_period = 0.8888;
  real         ring_period = 10.0;
  real         scan_period = 10.0;
  longint      lane_period_fs [4] = '{6400000, 6400000, 6400000, 6400000};
  logic [3:0]  lane_clock_stop = 4'h0;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic [3:0]  rx_clk = 4'h0;
  logic        core_rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic [3:0]  rx_rst_n = 4'hF;

  initial begin
    realtime edge_time;
    if ($value$plusargs("period_ns=%f", core_period)) begin
    end
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + core_period / 2.0;
      #(edge_time - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin
    realtime edge_time;
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + ring_period / 2.0;
      #(edge_time - $realtime);
      ring_clk = ~ring_clk;
    end
  end

  initial begin
    realtime edge_time;
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + scan_period / 2.0;
      #(edge_time - $realtime);
      scan_clk = ~scan_clk;
    end
  end

  // lane clocks, each with its own phase
  // Each edge is placed from the fs period at an absolute time, so the 1 ps rounding never adds up and the
  // ppm offsets hold on average.
  for (genvar n = 0; n < 4; n++) begin : lane_clock
    initial begin
      realtime edge_time;
      edge_time = 0.37 + 1.53 * n;
      forever begin
        edge_time = edge_time + real'(lane_period_fs[n]) / 2.0e6;
        #(edge_time - $realtime);
        if (!lane_clock_stop[n]) begin
          rx_clk[n] = ~rx_clk[n];
        end
      end
    end
  end

  // device and bench models

  logic [65:0] rx_data [4];
  logic [65:0] link_data [4];
  logic        use_case = 1'b0;
  logic [15:0] ring_in_data;
  logic        ring_in_valid;
  logic [15:0] ring_out_data;
  logic        ring_out_valid;
  logic [63:0] evt_tdata;
  logic        evt_tvalid;
  logic        evt_tlast;
  logic        evt_tready;
  logic [63:0] cap_tdata;
  logic        cap_tvalid;
  logic        cap_tlast;
  logic        cap_tready;
  logic [7:0]  scan_out;
  logic        stream_check = 1'b0;

  tsmon dut (
    .rx_clk0(rx_clk[0]),
    .rx_rst_n0(rx_rst_n[0]),
    .rx_data0(rx_data[0]),
    .rx_clk1(rx_clk[1]),
    .rx_rst_n1(rx_rst_n[1]),
    .rx_data1(rx_data[1]),
    .rx_clk2(rx_clk[2]),
    .rx_rst_n2(rx_rst_n[2]),
    .rx_data2(rx_data[2]),
    .rx_clk3(rx_clk[3]),
    .rx_rst_n3(rx_rst_n[3]),
    .rx_data3(rx_data[3]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .evt_tdata(evt_tdata),
    .evt_tvalid(evt_tvalid),
    .evt_tlast(evt_tlast),
    .evt_tready(evt_tready),
    .cap_tdata(cap_tdata),
    .cap_tvalid(cap_tvalid),
    .cap_tlast(cap_tlast),
    .cap_tready(cap_tready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_clk(scan_clk),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  link_tx link (
    .clk(rx_clk),
    .data0(link_data[0]),
    .data1(link_data[1]),
    .data2(link_data[2]),
    .data3(link_data[3])
  );

  ring_master ring (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .out_data(ring_in_data),
    .out_valid(ring_in_valid),
    .in_data(ring_out_data),
    .in_valid(ring_out_valid)
  );

  axis_sink evt_sink (
    .clk(core_clk),
    .check(stream_check && core_rst_n),
    .tdata(evt_tdata),
    .tvalid(evt_tvalid),
    .tlast(evt_tlast),
    .tready(evt_tready)
  );

  axis_sink cap_sink (
    .clk(core_clk),
    .check(stream_check && core_rst_n),
    .tdata(cap_tdata),
    .tvalid(cap_tvalid),
    .tlast(cap_tlast),
    .tready(cap_tready)
  );

  // result keeping

  int     errors = 0;
  string  test_name = "nominal";
  int     core_reset_count = 0;
  longint core_reset_cycles [$];

  task automatic fail(input string message);
    $display("ERROR %0.1f ns: %s", $realtime, message);
    errors++;
  endtask

  task automatic finish_run();
    int total;
    total = errors + ring.errors + evt_sink.errors + cap_sink.errors;
    $display("RESULT %s: %0d errors (bench %0d, ring %0d, evt %0d, cap %0d) at %0.1f ns",
             test_name, total, errors, ring.errors, evt_sink.errors, cap_sink.errors, $realtime);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // end a hung run
  real watchdog_ns = 600000.0;
  initial begin
    #(watchdog_ns);
    fail("watchdog expired");
    finish_run();
  end

  // ports quiet while the logic behind them is in reset

  int core_reset_edges = 0;
  int ring_reset_edges = 0;

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_edges++;
      if (core_reset_edges >= 2 && (evt_tvalid !== 1'b0 || cap_tvalid !== 1'b0)) begin
        fail($sformatf("stream valid in core reset (evt %b cap %b)", evt_tvalid, cap_tvalid));
      end
    end else begin
      core_reset_edges = 0;
    end
  end

  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_reset_edges++;
      if (ring_reset_edges >= 2 && ring_out_valid !== 1'b0) begin
        fail($sformatf("ring_out_valid %b in ring reset", ring_out_valid));
      end
    end else begin
      ring_reset_edges = 0;
    end
  end

  // note every core reset for the stream checks
  always @(negedge core_rst_n) begin
    core_reset_count++;
    core_reset_cycles.push_back(evt_sink.cycle);
  end

  // register access

  int   ring_reset_seen = 0;
  int   core_reset_seen = 0;

  always @(negedge ring_rst_n) begin
    ring_reset_seen++;
  end

  always @(negedge core_rst_n) begin
    core_reset_seen++;
  end

  // one access, retried when a reset overlaps it
  task automatic reg_access(input logic [1:0] op, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    logic found;
    int   ring_resets_before;
    int   core_resets_before;
    rdata = '0;
    error = 1'b1;
    for (int attempt = 0; attempt < 3; attempt++) begin
      while (ring_rst_n !== 1'b1 || ring_edges_released < 2) begin
        @(negedge ring_clk);
      end
      ring_resets_before = ring_reset_seen;
      core_resets_before = core_reset_seen;
      ring.access(op, address, wdata, rdata, error, found);
      if (found && !error) begin
        return;
      end
      if (ring_reset_seen == ring_resets_before && core_reset_seen == core_resets_before && core_rst_n) begin
        return;
      end
      wait_ready();
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    logic error;
    reg_access(OP_READ, address, 32'd0, value, error);
    if (error) begin
      fail($sformatf("read of 0x%03h answered with error", address));
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] echo;
    logic        error;
    reg_access(OP_WRITE, address, value, echo, error);
    if (error) begin
      fail($sformatf("write of 0x%03h answered with error", address));
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register 0x%03h reads %08h, expected %08h", what, address, value, expected));
    end
  endtask

  // ring clock edges since the ring reset was released
  int ring_edges_released = 0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_edges_released = 0;
    end else begin
      ring_edges_released++;
    end
  end

  // a frame in the first cycle after a ring reset, then one that must be answered
  task automatic access_after_ring_reset(input string what, input logic at_negedge);
    logic [63:0] frame;
    logic        found;
    int          sample_edge;
    int          timeout;
    if (!at_negedge) begin
      @(negedge ring_clk);
    end
    sample_edge = ring_edges_released + 1;
    timeout = ring.timeout_cycles;
    ring.timeout_cycles = 60;
    ring.send_now({OP_READ, 2'b00, 4'h0, 8'h00}, {4'h0, REG_ID}, 16'h0, 16'h0);
    ring.receive_frame(frame, found);
    ring.timeout_cycles = timeout;
    if (found && sample_edge <= 1) begin
      fail($sformatf("%s: frame taken at ring edge %0d after release was answered", what, sample_edge));
    end
    if (found && (frame[15:13] != 3'b011 || frame[11:0] != 12'h000 || (!frame[12] && frame[63:32] != ID_VALUE))) begin
      fail($sformatf("%s: first frame answered %016h", what, frame));
    end
    if (!found && sample_edge >= 3) begin
      fail($sformatf("%s: frame taken at ring edge %0d after release got no response", what, sample_edge));
    end
    reg_expect(REG_ID, ID_VALUE, what);
  endtask

  // poll STATUS.ready over the ring
  task automatic wait_ready();
    logic [31:0] status;
    logic        error;
    logic        found;
    for (int k = 0; k < 200; k++) begin
      while (ring_rst_n !== 1'b1 || core_rst_n !== 1'b1 || ring_edges_released < 2) begin
        @(negedge ring_clk);
      end
      ring.access(OP_READ, REG_STATUS, 32'd0, status, error, found);
      if (found && !error && status[0]) begin
        return;
      end
      repeat (20) @(negedge ring_clk);
    end
    fail("STATUS.ready never rose");
  endtask

  // poll STATUS until the bond is up
  task automatic wait_bonded(input real limit_ns, output logic bonded);
    logic [31:0] status;
    realtime     start;
    start = $realtime;
    bonded = 1'b0;
    while ($realtime - start < limit_ns) begin
      reg_read(REG_STATUS, status);
      if (status[1]) begin
        bonded = 1'b1;
        return;
      end
      repeat (20) @(negedge ring_clk);
    end
  endtask

  // the four corrected stamps agree within one tick, the raw ones differ by the skew
  task automatic check_stamps(input int skew [4], input string what);
    logic [31:0] stamp [4];
    logic [31:0] again;
    int          spread;
    int          raw_delta;
    real         expected_delta;
    for (int attempt = 0; attempt < 2; attempt++) begin
      for (int n = 0; n < 4; n++) begin
        reg_read(REG_LANE_STAMP + 12'(n), stamp[n]);
      end
      reg_read(REG_LANE_STAMP, again);
      if (again == stamp[0]) begin
        break;
      end
    end
    $display("PROGRESS %s: lane stamps corrected %04h %04h %04h %04h raw %04h %04h %04h %04h", what,
             stamp[0][15:0], stamp[1][15:0], stamp[2][15:0], stamp[3][15:0],
             stamp[0][31:16], stamp[1][31:16], stamp[2][31:16], stamp[3][31:16]);
    for (int n = 1; n < 4; n++) begin
      spread = int'($signed(16'(stamp[n][15:0] - stamp[0][15:0])));
      if (spread > 1 || spread < -1) begin
        fail($sformatf("%s: corrected stamp of lane %0d is %0d ticks from lane 0", what, n, spread));
      end
      raw_delta = int'($signed(16'(stamp[n][31:16] - stamp[0][31:16])));
      expected_delta = real'(skew[n] - skew[0]) * 0.1728;
      if (real'(raw_delta) > expected_delta + 2.5 || real'(raw_delta) < expected_delta - 2.5) begin
        fail($sformatf("%s: raw stamp of lane %0d is %0d ticks from lane 0, skew gives %0.1f", what, n, raw_delta,
                       expected_delta));
      end
    end
  endtask

  // local time runs at 27 MHz
  task automatic check_local_time();
    logic [31:0] first;
    logic [31:0] second;
    realtime     first_time;
    real         expected;
    real         measured;
    reg_read(REG_LOCAL_TIME, first);
    first_time = $realtime;
    repeat (100) @(negedge ring_clk);
    reg_read(REG_LOCAL_TIME, second);
    expected = ($realtime - first_time) * 0.027;
    measured = real'(second - first);
    if (measured > expected + 2.0 || measured < expected - 2.0) begin
      fail($sformatf("LOCAL_TIME advanced %0.0f ticks, expected %0.1f", measured, expected));
    end
  endtask

  // reset values of the configuration and counters
  task automatic check_reset_values(input string what, input logic traffic = 1'b0);
    reg_expect(REG_ID, ID_VALUE, what);
    reg_expect(REG_CONTROL, 32'h3, what);
    reg_expect(REG_CAPTURE_MASK, 32'hFFFF, what);
    reg_expect(REG_JITTER_LIMIT, 32'd14, what);
    reg_expect(REG_INTERVAL_LIMIT, 32'd2700000, what);
    reg_expect(REG_RESIDENCE_LIMIT, 32'd27000000, what);
    reg_expect(REG_SWEEP_LAG, 32'd32, what);
    for (int k = 0; k < 8; k++) begin
      if (!(traffic && REG_COUNT_PACKETS + 12'(k) == REG_COUNT_UNMATCHED)) begin
        reg_expect(REG_COUNT_PACKETS + 12'(k), 32'd0, what);
      end
    end
    reg_expect(12'h040, 32'd0, what);
    reg_expect(12'h0BF, 32'd0, what);
  endtask

  // event record fields, beat 0 in [63:0]

  function automatic logic [7:0] record_code(input logic [255:0] record);
    return record[63:56];
  endfunction

  function automatic logic [7:0] record_flags(input logic [255:0] record);
    return record[55:48];
  endfunction

  function automatic logic [9:0] record_context(input logic [255:0] record);
    return record[47:38];
  endfunction

  function automatic logic [4:0] record_program(input logic [255:0] record);
    return record[37:33];
  endfunction

  function automatic logic [31:0] record_sequence(input logic [255:0] record);
    return record[95:64];
  endfunction

  function automatic logic [31:0] record_packet_count(input logic [255:0] record);
    return record[127:96];
  endfunction

  function automatic logic [3:0] record_cc_expected(input logic [255:0] record);
    return record[199:196];
  endfunction

  function automatic logic [3:0] record_cc_received(input logic [255:0] record);
    return record[203:200];
  endfunction

  function automatic logic [15:0] record_error_bits(input logic [255:0] record);
    return record[223:208];
  endfunction

  function automatic logic [3:0] record_profile(input logic [255:0] record);
    return record[195:192];
  endfunction

  function automatic logic [3:0] record_epoch(input logic [255:0] record);
    return record[207:204];
  endfunction

  function automatic logic [31:0] record_time(input logic [255:0] record);
    return record[31:0];
  endfunction

  function automatic logic [31:0] record_value(input logic [255:0] record, input int index);
    case (index)
      0: return record[159:128];
      1: return record[191:160];
      default: return record[255:224];
    endcase
  endfunction

  // stream assembly and checks

  logic [255:0]  rcv_record [$];
  longint        rcv_cycle [$];
  int            rcv_epoch [$];
  logic [63:0]   rcv_frame_beats [$][$];
  int            rcv_frame_epoch [$];

  // time of a core cycle counted by the sinks
  function automatic real cycle_time(input longint cycle);
    return real'(cycle) * core_period;
  endfunction

  function automatic int epoch_of(input longint cycle);
    int epoch;
    epoch = 0;
    foreach (core_reset_cycles[i]) begin
      if (core_reset_cycles[i] < cycle) begin
        epoch = i + 1;
      end
    end
    return epoch;
  endfunction

  // cut the event beats into four-beat records and check their sequence numbers
  task automatic assemble_events();
    logic [63:0] beats [$];
    longint      first_cycle;
    int          current_epoch;
    int          expected_sequence;
    int          epoch;
    logic [255:0] record;
    current_epoch = -1;
    expected_sequence = 0;
    first_cycle = 0;
    for (int i = 0; i < evt_sink.beat_data.size(); i++) begin
      epoch = epoch_of(evt_sink.beat_cycle[i]);
      if (epoch != current_epoch) begin
        if (beats.size() != 0) begin
          $display("NOTE record of %0d beats cut by core reset", beats.size());
        end
        beats.delete();
        current_epoch = epoch;
        expected_sequence = 0;
      end
      if (beats.size() == 0) begin
        first_cycle = evt_sink.beat_cycle[i];
      end
      beats.push_back(evt_sink.beat_data[i]);
      if (evt_sink.beat_last[i] != (beats.size() == 4)) begin
        fail($sformatf("event beat %0d of a record has tlast %b (beat at %0.1f ns)", beats.size() - 1,
                       evt_sink.beat_last[i], cycle_time(evt_sink.beat_cycle[i])));
      end
      if (evt_sink.beat_last[i] || beats.size() == 4) begin
        if (beats.size() == 4) begin
          record = {beats[3], beats[2], beats[1], beats[0]};
          if (record_sequence(record) != 32'(expected_sequence)) begin
            fail($sformatf("event sequence %0d, expected %0d (record at %0.1f ns)", record_sequence(record),
                           expected_sequence, cycle_time(first_cycle)));
          end
          expected_sequence = int'(record_sequence(record)) + 1;
          rcv_record.push_back(record);
          rcv_cycle.push_back(first_cycle);
          rcv_epoch.push_back(epoch);
        end
        beats.delete();
      end
    end
    if (beats.size() != 0) begin
      fail($sformatf("event stream ends inside a record (%0d beats)", beats.size()));
    end
  endtask

  // Stopping the lane clocks at the end of the files leaves words in some buffers, which drops the bond.
  // Take at most one link gap that starts after the first lane stopped out of the checks, and report it.
  task automatic drop_end_gap();
    int last;
    last = rcv_record.size() - 1;
    if (last >= 0 && lanes_end_cycle >= 0 && rcv_cycle[last] > lanes_end_cycle && record_code(rcv_record[last]) == 8'h09) begin
      $display("PROGRESS link gap %0d core cycles after the first lane stopped, at the end of the lanes", rcv_cycle[last] - lanes_end_cycle);
      rcv_record.pop_back();
      rcv_cycle.pop_back();
      rcv_epoch.pop_back();
    end
  endtask

  // cut the capture beats into frames at tlast
  task automatic assemble_frames();
    logic [63:0] beats [$];
    int          current_epoch;
    int          epoch;
    current_epoch = -1;
    for (int i = 0; i < cap_sink.beat_data.size(); i++) begin
      epoch = epoch_of(cap_sink.beat_cycle[i]);
      if (epoch != current_epoch) begin
        if (beats.size() != 0) begin
          $display("NOTE frame of %0d beats cut by core reset", beats.size());
        end
        beats.delete();
        current_epoch = epoch;
      end
      beats.push_back(cap_sink.beat_data[i]);
      if (cap_sink.beat_last[i] || beats.size() == 24) begin
        if (!cap_sink.beat_last[i]) begin
          fail("capture frame of 24 beats without tlast");
        end
        rcv_frame_beats.push_back(beats);
        rcv_frame_epoch.push_back(epoch);
        beats.delete();
      end
    end
    if (beats.size() != 0) begin
      fail($sformatf("capture stream ends inside a frame (%0d beats)", beats.size()));
    end
  endtask

  // case files

  string       case_dir;
  logic [31:0] params [64];
  logic [47:0] regs [MAX_REGS];
  logic [95:0] schedule [MAX_SCHEDULE];
  logic [159:0] expected_events [MAX_EVENTS];
  logic [255:0] expected_details [MAX_EVENTS];
  logic [63:0] expected_beats [MAX_BEATS];
  logic [65:0] lane_words0 [MAX_WORDS];
  logic [65:0] lane_words1 [MAX_WORDS];
  logic [65:0] lane_words2 [MAX_WORDS];
  logic [65:0] lane_words3 [MAX_WORDS];

  int          word_count = 0;
  int          reg_count = 0;
  int          schedule_count = 0;
  int          event_count = 0;
  int          frame_count = 0;
  int          case_skew [4] = '{0, 0, 0, 0};
  logic        exact_mode = 1'b0;
  logic        evt_pressure_mode = 1'b0;
  logic        cap_pressure_mode = 1'b0;
  logic        detail_mode = 1'b0;

  task automatic load_case();
    string root;
    root = "tests/cases";
    if ($value$plusargs("cases=%s", root)) begin
    end
    case_dir = $sformatf("%s/%s", root, test_name);
    foreach (params[i]) begin
      params[i] = '0;
    end
    $readmemh({case_dir, "/params.hex"}, params);
    if (params[0] < 1 || params[0] > CASE_VERSION) begin
      fail($sformatf("%s/params.hex has version %0d, the bench reads up to %0d", case_dir, params[0], CASE_VERSION));
      finish_run();
    end
    word_count = int'(params[1]);
    reg_count = int'(params[2]);
    schedule_count = int'(params[3]);
    event_count = int'(params[4]);
    frame_count = int'(params[5]);
    if (word_count > MAX_WORDS || reg_count > MAX_REGS || schedule_count > MAX_SCHEDULE || event_count > MAX_EVENTS
        || frame_count * 24 > MAX_BEATS) begin
      fail($sformatf("case %s is larger than the bench arrays", test_name));
      finish_run();
    end
    $readmemh({case_dir, "/regs.hex"}, regs);
    $readmemh({case_dir, "/schedule.hex"}, schedule);
    $readmemh({case_dir, "/events.hex"}, expected_events);
    $readmemh({case_dir, "/captures.hex"}, expected_beats);
    detail_mode = params[11][0];
    if (detail_mode) begin
      $readmemh({case_dir, "/details.hex"}, expected_details);
    end
    $readmemh({case_dir, "/lane0.hex"}, lane_words0);
    $readmemh({case_dir, "/lane1.hex"}, lane_words1);
    $readmemh({case_dir, "/lane2.hex"}, lane_words2);
    $readmemh({case_dir, "/lane3.hex"}, lane_words3);
    for (int n = 0; n < 4; n++) begin
      lane_period_fs[n] = longint'(params[16 + n]);
      case_skew[n] = int'(params[20 + n]);
    end
    exact_mode = params[9][0];
    evt_pressure_mode = params[9][1];
    cap_pressure_mode = params[9][2];
    $display("PROGRESS case %s (id %0d): %0d words per lane, %0d register writes, %0d actions, %0d events, %0d frames, mode %0h",
             test_name, params[10], word_count, reg_count, schedule_count, event_count, frame_count, params[9]);
  endtask

  // lane playback and timed actions

  logic   case_running = 1'b0;
  int     lane_index [4] = '{0, 0, 0, 0};
  int     schedule_next = 0;
  logic   tail_started = 1'b0;
  int     watch_status = 0;
  int     power_marks = 0;
  int     stamp_word = 0;
  longint lanes_end_cycle = -1;
  longint evt_low_cycle = -1;
  longint evt_high_cycle = -1;
  logic [63:0] ring_work [$];

  function automatic logic [65:0] lane_word(input int lane, input int index);
    case (lane)
      0: return lane_words0[index];
      1: return lane_words1[index];
      2: return lane_words2[index];
      default: return lane_words3[index];
    endcase
  endfunction

  for (genvar n = 0; n < 4; n++) begin : lane_play
    logic [65:0] word = '0;

    assign rx_data[n] = use_case ? word : link_data[n];

    always @(negedge rx_clk[n]) begin
      if (case_running && lane_index[n] < word_count) begin
        word <= lane_word(n, lane_index[n]);
        if (n == 0) begin
          lane0_word(lane_index[0]);
        end
        lane_index[n] = lane_index[n] + 1;
        if (lane_index[n] == word_count) begin
          lane_clock_stop[n] = 1'b1;
          if (lanes_end_cycle < 0) begin
            lanes_end_cycle = evt_sink.cycle;
          end
        end
      end
    end
  end

  // The lane misses the words sent while its clock is stopped, so whole words are lost and its block lock holds.
  // Stop the clock on the lane's own word count, so that a stop can follow the lane's skew. The word on the
  // pins at the stop is sampled at the first rising edge after it, and the lane misses words first onwards.
  // Each lane has its own process, because the lanes of one stop wait at the same time.
  // Restart a quarter period after the last held falling edge. Restarting on that edge would race the clock
  // process and could bring the next rising edge half a period early, which shortens the stop.
  int stop_first [4] = '{-1, -1, -1, -1};
  int stop_words [4] = '{0, 0, 0, 0};

  // stops for the bond limit checks, one entry for the lanes that miss the same groups
  realtime stop_time [$];
  realtime stop_half_period [$];
  int      stop_position [$];
  int      stop_lane [$];
  int      stop_length [$];
  realtime lane0_time [MAX_WORDS];
  realtime period_time [$];
  int      period_lane [$];
  longint  period_value [$];

  task automatic note_stop(input int lane, input int position, input int words);
    if (stop_position.size() > 0 && stop_position[$] == position) begin
      return;
    end
    stop_time.push_back($realtime);
    stop_half_period.push_back(real'(lane_period_fs[lane]) / 2.0e6);
    stop_position.push_back(position);
    stop_lane.push_back(lane);
    stop_length.push_back(words);
  endtask

  for (genvar n = 0; n < 4; n++) begin : lane_stop
    initial begin
      int position;
      forever begin
        @(posedge rx_clk[n]);
        if (stop_first[n] >= 0 && lane_index[n] >= stop_first[n] - 1) begin
          position = stop_first[n] - case_skew[n] + case_skew[0];
          stop_first[n] = -1;
          @(negedge rx_clk[n]);
          lane_clock_stop[n] = 1'b1;
          note_stop(n, position, stop_words[n]);
          $display("PROGRESS %0.1f ns: lane %0d clock stopped for %0d words", $realtime, n, stop_words[n]);
          #(real'(lane_period_fs[n]) * (real'(stop_words[n]) + 0.25) / 1.0e6);
          lane_index[n] = lane_index[n] + stop_words[n];
          lane_clock_stop[n] = 1'b0;
          $display("PROGRESS %0.1f ns: lane %0d clock running from word %0d", $realtime, n, lane_index[n]);
        end
      end
    end
  end

  // run the schedule entries of one lane-0 word
  task automatic lane0_word(input int index);
    lane0_time[index] = $realtime;
    if (watch_status > 0 && index % watch_status == 0) begin
      ring_work.push_back({8'(WORK_STATUS), 24'd0, 32'd0});
    end
    if (index == stamp_word) begin
      ring_work.push_back({8'(WORK_STAMPS), 24'd0, 32'd0});
    end
    if (!tail_started && real'(word_count - 1 - index) * real'(lane_period_fs[0]) <= 2.2e9) begin
      tail_started = 1'b1;
      ring_work.push_back({8'(WORK_COUNTERS), 24'd0, 32'd0});
    end
    while (schedule_next < schedule_count && int'(schedule[schedule_next][31:0]) <= index) begin
      do_action(schedule[schedule_next]);
      schedule_next++;
    end
  endtask

  task automatic do_action(input logic [95:0] entry);
    int          action;
    int          target;
    logic [11:0] address;
    logic [31:0] value;
    action = int'(entry[39:32]);
    target = int'(entry[47:40]);
    address = entry[59:48];
    value = entry[95:64];
    case (action)
      ACT_SET_PERIOD: begin
        lane_period_fs[target & 3] = longint'(value);
        period_time.push_back($realtime);
        period_lane.push_back(target & 3);
        period_value.push_back(longint'(value));
        $display("PROGRESS %0.1f ns: lane %0d period %0d fs", $realtime, target, value);
      end
      ACT_CORE_RESET: begin
        $display("PROGRESS %0.1f ns: core reset for %0d ns", $realtime, value);
        fork
          pulse_core_reset(real'(value));
        join_none
      end
      ACT_LANE_RESET: begin
        $display("PROGRESS %0.1f ns: lane %0d reset for %0d ns", $realtime, target, value);
        fork
          pulse_lane_reset(target & 3, real'(value));
        join_none
      end
      ACT_LANE_STOP: begin
        stop_words[target & 3] = int'(value);
        stop_first[target & 3] = int'(entry[31:0]) + int'(address);
      end
      ACT_RING_RESET: begin
        $display("PROGRESS %0.1f ns: ring reset for %0d ns", $realtime, value);
        fork
          pulse_ring_reset(real'(value));
        join_none
      end
      ACT_EVT_READY: begin
        evt_sink.ready_level = value[0];
        if (!value[0] && evt_low_cycle < 0) begin
          evt_low_cycle = evt_sink.cycle;
        end
        if (value[0]) begin
          evt_high_cycle = evt_sink.cycle;
        end
        $display("PROGRESS %0.1f ns: evt_tready %0d", $realtime, value[0]);
      end
      ACT_CAP_READY: begin
        if (value[0]) begin
          cap_sink.ready_level = 1'b1;
          $display("PROGRESS %0.1f ns: cap_tready 1", $realtime);
        end else if (cap_sink.beat_in_packet > 0) begin
          cap_sink.ready_level = 1'b0;
          $display("PROGRESS %0.1f ns: cap_tready 0 at beat %0d of a frame", $realtime, cap_sink.beat_in_packet);
        end else begin
          // hold in the middle of the next frame instead, so that the stall always splits a frame
          cap_sink.hold_mid_packet(11, 200);
          $display("PROGRESS %0.1f ns: cap_tready 0 for 200 cycles from beat 11 of the next frame", $realtime);
        end
      end
      ACT_MARK: begin
        if (target == 0) begin
          $display("FIGURE workload_start_ns %0d", longint'($realtime));
          power_marks++;
        end else if (target == 1) begin
          $display("FIGURE workload_end_ns %0d", longint'($realtime));
          power_marks++;
        end else begin
          ring_work.push_back({8'(WORK_STAMPS), 24'd0, 32'd0});
        end
      end
      ACT_READ_CHECK, ACT_WRITE_REG: begin
        ring_work.push_back({8'(action), 12'd0, address, value});
      end
      default: begin
        fail($sformatf("unknown schedule action %0d", action));
      end
    endcase
  endtask

  task automatic pulse_core_reset(input real length_ns);
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_lane_reset(input int lane, input real length_ns);
    rx_rst_n[lane] = 1'b0;
    #(length_ns);
    rx_rst_n[lane] = 1'b1;
  endtask

  task automatic pulse_ring_reset(input real length_ns);
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
  endtask

  // run ring work in order, and an access right after each ring reset
  logic   ring_worker_idle = 1'b1;
  longint counter_values [7] = '{0, 0, 0, 0, 0, 0, 0};

  task automatic ring_worker();
    logic        was_reset;
    logic [63:0] work;
    logic [31:0] value;
    logic        error;
    logic        found;
    was_reset = 1'b0;
    forever begin
      @(negedge ring_clk);
      if (ring_rst_n !== 1'b1) begin
        was_reset = 1'b1;
        continue;
      end
      if (was_reset) begin
        was_reset = 1'b0;
        ring_worker_idle = 1'b0;
        access_after_ring_reset("scheduled ring reset", 1'b1);
        ring_worker_idle = ring_work.size() == 0;
        continue;
      end
      if (ring_work.size() == 0) begin
        continue;
      end
      ring_worker_idle = 1'b0;
      work = ring_work.pop_front();
      case (int'(work[63:56]))
        ACT_READ_CHECK: begin
          reg_read(work[43:32], value);
          if (value !== work[31:0]) begin
            fail($sformatf("READ_CHECK 0x%03h reads %08h, expected %08h", work[43:32], value, work[31:0]));
          end else begin
            $display("PROGRESS %0.1f ns: READ_CHECK 0x%03h = %08h", $realtime, work[43:32], value);
          end
        end
        ACT_WRITE_REG: begin
          reg_write(work[43:32], work[31:0]);
        end
        WORK_STAMPS: begin
          check_stamps(case_skew, "bonded");
        end
        WORK_COUNTERS: begin
          read_counters();
        end
        WORK_STATUS: begin
          reg_read(REG_STATUS, value);
          $display("PROGRESS %0.1f ns: lane 0 word %0d STATUS %08h", $realtime, lane_index[0], value);
        end
        default: begin
        end
      endcase
      ring_worker_idle = ring_work.size() == 0;
    end
  endtask

  task automatic read_counters();
    logic [31:0] value;
    logic [11:0] address [7];
    address = '{REG_COUNT_PACKETS, REG_COUNT_GAPS, REG_COUNT_ERRORED_DROPS, REG_COUNT_EVENT_DROPS,
                REG_COUNT_CAPTURE_DROPS, REG_COUNT_EVENTS, REG_COUNT_CAPTURES};
    for (int k = 0; k < 7; k++) begin
      reg_read(address[k], value);
      counter_values[k] = longint'(value);
    end
    $display("PROGRESS %0.1f ns: counters packets %0d gaps %0d errored drops %0d event drops %0d capture drops %0d events %0d captures %0d",
             $realtime, counter_values[0], counter_values[1], counter_values[2], counter_values[3],
             counter_values[4], counter_values[5], counter_values[6]);
  endtask

  // event and capture checks against the case

  logic          exp_used [MAX_EVENTS];
  int            capacity_matched = 0;
  longint        capacity_first = 0;
  longint        capacity_last = 0;
  int            missing_total = 0;
  int            frames_complete = 0;
  int            frames_early = 0;
  int            frames_dropped = 0;

  function automatic logic is_optional(input int e);
    return expected_events[e][29];
  endfunction

  function automatic logic is_unordered(input int e);
    return expected_events[e][30];
  endfunction

  // match code, context and program
  // The full match adds every checked field except flags and sequence, which backpressure changes.
  function automatic logic key_match(input int e, input logic [255:0] record, input logic full);
    logic [159:0] x;
    x = expected_events[e];
    if (record_code(record) != x[7:0]) begin
      return 1'b0;
    end
    if ((x[24] || x[30]) && record_context(record) != x[41:32]) begin
      return 1'b0;
    end
    if (x[25] && record_program(record) != x[52:48]) begin
      return 1'b0;
    end
    if (full) begin
      if (x[26] && (record_cc_expected(record) != x[59:56] || record_cc_received(record) != x[63:60])) begin
        return 1'b0;
      end
      if (x[27] && record_error_bits(record) != x[79:64]) begin
        return 1'b0;
      end
      if (x[159:128] != 32'hFFFF_FFFF && record_packet_count(record) != x[159:128]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string describe(input int e);
    logic [159:0] x;
    x = expected_events[e];
    return $sformatf("expected event %0d (code %0d context %0d serial %08h)", e, x[7:0], x[41:32], x[127:96]);
  endfunction

  task automatic compare_fields(input int e, input logic [255:0] record, input logic lost_before,
                                input logic check_sequence, input int epoch);
    logic [159:0] x;
    logic [7:0]   mask;
    logic [7:0]   flags;
    x = expected_events[e];
    mask = x[23:16];
    flags = x[15:8];
    if (evt_pressure_mode) begin
      mask[FLAG_EVENTS_LOST] = 1'b1;
      flags[FLAG_EVENTS_LOST] = lost_before;
    end
    if (((record_flags(record) ^ flags) & mask) != 8'h00) begin
      fail($sformatf("%s: flags %02h, expected %02h under mask %02h", describe(e), record_flags(record), flags, mask));
    end
    if (x[26] && (record_cc_expected(record) != x[59:56] || record_cc_received(record) != x[63:60])) begin
      fail($sformatf("%s: cc expected %0d received %0d, expected %0d and %0d", describe(e), record_cc_expected(record),
                     record_cc_received(record), x[59:56], x[63:60]));
    end
    if (x[27] && record_error_bits(record) != x[79:64]) begin
      fail($sformatf("%s: error_bits %04h, expected %04h", describe(e), record_error_bits(record), x[79:64]));
    end
    if (x[28] && check_sequence && record_sequence(record)[15:0] != x[95:80]) begin
      fail($sformatf("%s: sequence %0d, expected %0d", describe(e), record_sequence(record), x[95:80]));
    end
    if (x[159:128] != 32'hFFFF_FFFF && record_packet_count(record) != x[159:128]) begin
      fail($sformatf("%s: packet_count %0d, expected %0d", describe(e), record_packet_count(record), x[159:128]));
    end
    if (detail_mode) begin
      compare_details(e, record, epoch);
    end
  endtask

  // arrival time, profile and gap epoch of a record
  real    time_offset [$];
  int     time_offset_epoch [$];
  int     time_offset_event [$];

  task automatic compare_details(input int e, input logic [255:0] record, input int epoch);
    logic [255:0] d;
    logic [63:0]  check;
    int           difference;
    string        names [3];
    names = '{"value_a", "value_b", "value_c"};
    d = expected_details[e];

    // values: exact numbers, or times taken from the record's own time
    for (int k = 0; k < 3; k++) begin
      check = d[64 * (k + 1) +: 64];
      if (check[35:32] == 4'd1) begin
        difference = int'(record_value(record, k) - check[31:0]);
      end else if (check[35:32] == 4'd2) begin
        difference = int'(record_value(record, k) - record_time(record) - check[31:0]);
      end else begin
        continue;
      end
      if ((difference > int'(check[47:40]) || difference < -int'(check[47:40])) && check[35:32] == 4'd1) begin
        fail($sformatf("%s: %s %08h, expected %08h within %0d", describe(e), names[k], record_value(record, k),
                       check[31:0], check[47:40]));
      end else if (difference > int'(check[47:40]) || difference < -int'(check[47:40])) begin
        fail($sformatf("%s: %s %08h is %0d ticks from the record time, expected %0d within %0d", describe(e),
                       names[k], record_value(record, k), int'(record_value(record, k) - record_time(record)),
                       int'(check[31:0]), check[47:40]));
      end
    end

    if (d[36] && record_profile(record) != d[35:32]) begin
      fail($sformatf("%s: profile %0d, expected %0d", describe(e), record_profile(record), d[35:32]));
    end
    if (d[44] && record_epoch(record) != d[43:40]) begin
      fail($sformatf("%s: gap_epoch %0d, expected %0d", describe(e), record_epoch(record), d[43:40]));
    end
    if (d[45]) begin
      time_offset.push_back(real'(record_time(record)) - real'(d[31:0]) / 256.0);
      time_offset_epoch.push_back(epoch);
      time_offset_event.push_back(e);
    end
  endtask

  // Arrival times agree with the model within the stamp rounding, and in the first epoch they count from the
  // local time at which the lanes started.
  real    lane_start_local = -1.0;

  task automatic check_times();
    real origin;
    real reference;
    int  reference_epoch;
    real spread_low;
    real spread_high;
    spread_low = 0.0;
    spread_high = 0.0;
    reference_epoch = -1;
    reference = 0.0;
    foreach (time_offset[i]) begin
      if (time_offset_epoch[i] != reference_epoch) begin
        reference_epoch = time_offset_epoch[i];
        reference = time_offset[i];
        // The deskewed stamps count from the marker of the latest lane.
        if (reference_epoch == 1 && lane_start_local >= 0.0) begin
          origin = lane_start_local + TIME_ORIGIN_DELAY;
          for (int n = 0; n < 4; n++) begin
            if (real'(case_skew[n] - case_skew[0]) * 0.1728 + lane_start_local + TIME_ORIGIN_DELAY > origin) begin
              origin = real'(case_skew[n] - case_skew[0]) * 0.1728 + lane_start_local + TIME_ORIGIN_DELAY;
            end
          end
          $display("PROGRESS arrival times: %0.1f expected at the lane start, first record gives %0.1f", origin,
                   reference);
          if (reference > origin + TIME_ORIGIN_TOLERANCE || reference < origin - TIME_ORIGIN_TOLERANCE) begin
            fail($sformatf("%s: arrival time %0.1f ticks from the lane start time", describe(time_offset_event[i]),
                           reference - origin));
          end
        end
      end
      spread_low = (time_offset[i] - reference < spread_low) ? time_offset[i] - reference : spread_low;
      spread_high = (time_offset[i] - reference > spread_high) ? time_offset[i] - reference : spread_high;
      if (time_offset[i] > reference + TIME_TOLERANCE || time_offset[i] < reference - TIME_TOLERANCE) begin
        fail($sformatf("%s: arrival time %0.1f ticks off the model", describe(time_offset_event[i]),
                       time_offset[i] - reference));
      end
    end
    $display("PROGRESS arrival times of %0d records checked, %0.2f to %0.2f ticks from the first of their epoch",
             time_offset.size(), spread_low, spread_high);
  endtask

  // index of the capture frame of each expected event, -1 for none
  int frame_of [MAX_EVENTS];

  task automatic number_frames();
    int next;
    next = 0;
    for (int e = 0; e < event_count; e++) begin
      frame_of[e] = -1;
      if (expected_events[e][8 + FLAG_CAPTURED]) begin
        frame_of[e] = next;
        next++;
      end
    end
    if (next != frame_count) begin
      fail($sformatf("case has %0d captured events but %0d frames", next, frame_count));
    end
  endtask

  // the packet bytes that a frame holds are those of the event's expected frame
  function automatic logic frame_belongs(input int e, input int received);
    int f;
    int beats;
    f = frame_of[e];
    beats = rcv_frame_beats[received].size();
    if (f < 0) begin
      return 1'b0;
    end
    for (int k = 0; k < beats - 1 && k < 23; k++) begin
      if (rcv_frame_beats[received][k] != expected_beats[24 * f + k]) begin
        return 1'b0;
      end
    end
    if (beats == 24 && rcv_frame_beats[received][23][31:0] != expected_beats[24 * f + 23][31:0]) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic compare_frame(input int e, input int received, input logic check_sequence);
    int          f;
    int          beats;
    logic [63:0] got;
    logic [63:0] want;
    logic [63:0] mask;
    f = frame_of[e];
    beats = rcv_frame_beats[received].size();
    if (beats == 24) begin
      frames_complete++;
      for (int k = 0; k < 24; k++) begin
        got = rcv_frame_beats[received][k];
        want = expected_beats[24 * f + k];
        mask = '1;
        if (k == 23) begin
          mask = 64'h0000_00FF_FFFF_FFFF;
          if (check_sequence) begin
            mask[55:40] = '1;
          end
          if (exact_mode) begin
            mask[63:56] = '1;
          end
        end
        if (((got ^ want) & mask) != 64'd0) begin
          fail($sformatf("%s: capture beat %0d is %016h, expected %016h", describe(e), k, got, want));
          break;
        end
      end
    end else if (cap_pressure_mode) begin
      frames_early++;
      got = rcv_frame_beats[received][beats - 1];
      if (got[31:0] != 32'd0 || !got[32 + 24 + TRAILER_OVERRUN]) begin
        fail($sformatf("%s: early frame end %016h without the overrun trailer", describe(e), got));
      end
      for (int k = 0; k < beats - 1; k++) begin
        if (rcv_frame_beats[received][k] != expected_beats[24 * f + k]) begin
          fail($sformatf("%s: early-ended capture beat %0d differs", describe(e), k));
          break;
        end
      end
    end else begin
      fail($sformatf("%s: capture frame of %0d beats", describe(e), beats));
    end
  endtask

  // match the received records against the expected list
  task automatic check_events();
    int     ordered_next;
    int     frame_next;
    int     last_matched;
    logic   lost_pending;
    logic   check_sequence;
    logic   matched;
    int     candidate;
    int     found;
    longint previous_cycle;
    longint window_start;
    longint window_end;

    foreach (exp_used[i]) begin
      exp_used[i] = 1'b0;
    end
    number_frames();
    ordered_next = 0;
    frame_next = 0;
    last_matched = -1;
    check_sequence = 1'b1;
    previous_cycle = -1;
    window_start = evt_low_cycle;
    window_end = evt_high_cycle + longint'(5000.0 / core_period);
    if (evt_high_cycle < 0) begin
      window_end = 64'h7FFF_FFFF_FFFF_FFFF;
    end

    for (int r = 0; r < rcv_record.size(); r++) begin
      matched = 1'b0;
      lost_pending = 1'b0;

      // next ordered event, passing over optional ones that are absent
      candidate = ordered_next;
      while (candidate < event_count) begin
        if (is_unordered(candidate) || exp_used[candidate]) begin
          candidate++;
          continue;
        end
        if (key_match(candidate, rcv_record[r], evt_pressure_mode)) begin
          matched = 1'b1;
          break;
        end
        if (!is_optional(candidate)) begin
          break;
        end
        candidate++;
      end

      // sweep-time events after the last ordered match
      if (!matched) begin
        for (int e = 0; e < event_count; e++) begin
          if (is_unordered(e) && !exp_used[e] && key_match(e, rcv_record[r], 1'b0) && !unordered_blocked(e, ordered_next)) begin
            candidate = e;
            matched = 1'b1;
            break;
          end
        end
      end

      // find a later ordered event, the ones passed over missing
      if (!matched) begin
        found = -1;
        for (int e = ordered_next; e < event_count; e++) begin
          if (!is_unordered(e) && !exp_used[e] && key_match(e, rcv_record[r], 1'b1)) begin
            found = e;
            break;
          end
        end
        if (found >= 0) begin
          for (int e = ordered_next; e < found; e++) begin
            if (!is_unordered(e) && !exp_used[e] && !is_optional(e)) begin
              exp_used[e] = 1'b1;
              if (!evt_pressure_mode) begin
                fail($sformatf("%s never came (event %0d matches a later one)", describe(e), r));
              end else begin
                missing_total++;
                lost_pending = 1'b1;
                if (window_start < 0 || rcv_cycle[r] < window_start || previous_cycle > window_end) begin
                  fail($sformatf("%s is missing outside the evt_tready window", describe(e)));
                end
              end
            end
          end
          candidate = found;
          matched = 1'b1;
          check_sequence = !evt_pressure_mode;
        end
      end

      if (!matched) begin
        if (exact_mode || evt_pressure_mode) begin
          fail($sformatf("unexpected event %0d: code %0d context %0d sequence %0d flags %02h", r, record_code(rcv_record[r]),
                         record_context(rcv_record[r]), record_sequence(rcv_record[r]), record_flags(rcv_record[r])));
        end else begin
          $display("NOTE extra event: code %0d context %0d", record_code(rcv_record[r]), record_context(rcv_record[r]));
        end
      end else begin
        exp_used[candidate] = 1'b1;
        compare_fields(candidate, rcv_record[r], lost_pending, check_sequence, rcv_epoch[r]);
        if (!is_unordered(candidate)) begin
          ordered_next = candidate + 1;
          last_matched = candidate;
        end
        if (expected_events[candidate][31]) begin
          if (capacity_matched == 0) begin
            capacity_first = rcv_cycle[r];
          end
          capacity_last = rcv_cycle[r];
          capacity_matched++;
        end
      end

      // captured packets have the next frame, unless a capture stall dropped it whole
      if (record_flags(rcv_record[r])[FLAG_CAPTURED]) begin
        if (frame_next < rcv_frame_beats.size() && (!matched || frame_of[candidate] < 0)) begin
          frame_next++;
        end else if (frame_next < rcv_frame_beats.size() && frame_belongs(candidate, frame_next)) begin
          compare_frame(candidate, frame_next, check_sequence && expected_events[candidate][28]);
          frame_next++;
        end else if (cap_pressure_mode) begin
          frames_dropped++;
          $display("NOTE %s: frame dropped whole", describe(candidate));
        end else begin
          fail($sformatf("event %0d is flagged captured but its frame did not come", r));
        end
      end
      previous_cycle = rcv_cycle[r];
    end

    // every expected event that must appear did
    for (int e = 0; e < event_count; e++) begin
      if (!exp_used[e] && !is_optional(e)) begin
        fail($sformatf("%s never came", describe(e)));
      end
    end
    if (frame_next != rcv_frame_beats.size()) begin
      fail($sformatf("%0d capture frames came, %0d were announced by events", rcv_frame_beats.size(), frame_next));
    end
  endtask

  // an unordered event waits for the required ordered event before it in the file
  function automatic logic unordered_blocked(input int e, input int ordered_next);
    for (int k = e - 1; k >= 0; k--) begin
      if (!is_unordered(k) && !is_optional(k)) begin
        return k >= ordered_next && !exp_used[k];
      end
    end
    return 1'b0;
  endfunction

  function automatic int records_in_epoch(input int epoch);
    int total;
    total = 0;
    foreach (rcv_epoch[i]) begin
      if (rcv_epoch[i] == epoch) begin
        total++;
      end
    end
    return total;
  endfunction

  function automatic int frames_in_epoch(input int epoch);
    int total;
    total = 0;
    foreach (rcv_frame_epoch[i]) begin
      if (rcv_frame_epoch[i] == epoch) begin
        total++;
      end
    end
    return total;
  endfunction

  task automatic check_counters();
    int index [5];
    string names [5];
    index = '{6, 7, 8, -1, -1};
    names = '{"COUNT_PACKETS", "COUNT_GAPS", "COUNT_ERRORED_DROPS", "COUNT_EVENT_DROPS", "COUNT_CAPTURE_DROPS"};
    for (int k = 0; k < 3; k++) begin
      if (params[index[k]] != 32'hFFFF_FFFF && counter_values[k] != longint'(params[index[k]])) begin
        fail($sformatf("%s is %0d, expected %0d", names[k], counter_values[k], params[index[k]]));
      end
    end
    if (evt_pressure_mode && counter_values[3] != longint'(missing_total)) begin
      fail($sformatf("COUNT_EVENT_DROPS is %0d, %0d events are missing", counter_values[3], missing_total));
    end
    if (cap_pressure_mode && counter_values[4] != longint'(frames_early) + longint'(frames_dropped)) begin
      fail($sformatf("COUNT_CAPTURE_DROPS is %0d, %0d frames ended early and %0d were dropped", counter_values[4],
                     frames_early, frames_dropped));
    end

    // records and frames of the last core reset epoch
    if (counter_values[5] != longint'(records_in_epoch(core_reset_count))) begin
      fail($sformatf("COUNT_EVENTS is %0d, %0d records came since the last core reset", counter_values[5],
                     records_in_epoch(core_reset_count)));
    end
    if (!cap_pressure_mode && counter_values[6] != longint'(frames_in_epoch(core_reset_count))) begin
      fail($sformatf("COUNT_CAPTURES is %0d, %0d frames came since the last core reset", counter_values[6],
                     frames_in_epoch(core_reset_count)));
    end
  endtask

  // every configuration write reads back, within the fields of its register
  function automatic logic [31:0] field_mask(input logic [11:0] address);
    if (address >= 12'h040 && address < 12'h080) begin
      return address[0] ? 32'h0F1F_03FF : 32'h9FFF_1FFF;
    end
    if (address >= 12'h080 && address < 12'h0C0) begin
      case (address[1:0])
        2'd0: return 32'hFFFF_FFFF;
        2'd1: return 32'h000F_FFFF;
        2'd2: return 32'h00FF_FFFF;
        default: return 32'h0000_0001;
      endcase
    end
    case (address)
      REG_CONTROL: return 32'h0000_0003;
      REG_CAPTURE_MASK, REG_SWEEP_LAG: return 32'h0000_FFFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  task automatic read_back_registers();
    logic [31:0] value;
    logic [11:0] address;
    int          checked;
    checked = 0;
    for (int k = 0; k < reg_count; k++) begin
      address = regs[k][43:32];
      if (address >= REG_COUNT_PACKETS && address <= REG_COUNT_CAPTURE_DROPS) begin
        continue;
      end
      reg_read(address, value);
      if (value !== (regs[k][31:0] & field_mask(address))) begin
        fail($sformatf("register 0x%03h reads back %08h, wrote %08h", address, value, regs[k][31:0]));
      end
      checked++;
    end
    $display("PROGRESS %0.1f ns: %0d registers read back", $realtime, checked);
  endtask

  // The gap shows at the event port as the first beat of its LINK_GAP record. The sink takes that beat
  // at the falling edge after tvalid rises, half a cycle after the record's GAP_RECORD_CYCLES.
  function automatic realtime gap_time(input int record);
    return cycle_time(rcv_cycle[record]) - (real'(GAP_RECORD_CYCLES) + 0.5) * core_period;
  endfunction

  function automatic int first_gap_after(input realtime moment);
    for (int i = 0; i < rcv_record.size(); i++) begin
      if (record_code(rcv_record[i]) == 8'h09 && gap_time(i) > moment) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Check every lane clock stop against the bond limits. A stop of STILL_STOP_WORDS or more drops the bond
  // at once, and a shorter one holds it until the next marker group finds the stopped lane's marker.
  task automatic check_stops();
    int      gap;
    int      marker;
    realtime elapsed;
    realtime limit;
    realtime earliest;
    realtime latest;
    foreach (stop_time[s]) begin
      gap = first_gap_after(stop_time[s]);
      if (gap < 0) begin
        fail($sformatf("no link gap after the stop of lane %0d for %0d words", stop_lane[s], stop_length[s]));
        continue;
      end
      elapsed = gap_time(gap) - stop_time[s];

      // measure from the stop, which is half a lane period after the lane's last rising edge
      if (stop_length[s] >= STILL_STOP_WORDS) begin
        limit = real'(STOP_GAP_CYCLES) * core_period - stop_half_period[s];
        $display("PROGRESS lane %0d stop for %0d words: link gap %0.2f ns after the stop, limit %0.2f ns",
                 stop_lane[s], stop_length[s], elapsed, limit);
        if (elapsed > limit) begin
          fail($sformatf("lane %0d stop for %0d words: link gap %0.2f ns after the stop, over the %0.2f ns limit",
                         stop_lane[s], stop_length[s], elapsed, limit));
        end
        continue;
      end

      // The stopped lane's marker comes out of place in the marker group, or up to its missed words
      // earlier, and deskew reads that group once the latest lane has it.
      marker = int'(params[29]);
      while (marker <= stop_position[s]) begin
        marker += MARKER_PERIOD;
      end
      if (marker + MAX_SKEW_WORDS + MARKER_READ_WORDS >= word_count) begin
        fail($sformatf("lane %0d stop for %0d words: the lanes end before the next marker group", stop_lane[s],
                       stop_length[s]));
        continue;
      end
      earliest = lane0_time[marker - stop_length[s]];
      latest = lane0_time[marker + MAX_SKEW_WORDS + MARKER_READ_WORDS];
      $display("PROGRESS lane %0d stop for %0d words: link gap %0.2f ns after the stop, %0.2f ns after lane 0 sent the next marker",
               stop_lane[s], stop_length[s], elapsed, gap_time(gap) - lane0_time[marker]);
      if (gap_time(gap) < earliest || gap_time(gap) > latest) begin
        fail($sformatf("lane %0d stop for %0d words: link gap %0.2f ns after the stop, outside the next marker group",
                       stop_lane[s], stop_length[s], elapsed));
      end
    end

    // report how soon a slowed lane drops the bond
    foreach (period_time[k]) begin
      gap = first_gap_after(period_time[k]);
      if (gap >= 0 && (k + 1 == period_time.size() || gap_time(gap) < period_time[k + 1])) begin
        $display("PROGRESS lane %0d period %0d fs: link gap %0.2f ns after the change", period_lane[k],
                 period_value[k], gap_time(gap) - period_time[k]);
      end
    end
  endtask

  // run a case from tests/cases

  task automatic run_case();
    longint      beats_seen;
    real         figure;
    logic [31:0] local_value;
    realtime     local_read_time;

    // read the case, and the STATUS polling interval in words if asked
    load_case();
    if ($value$plusargs("watch_status=%d", watch_status)) begin
    end

    // short stalls in the first frames and records
    if (!cap_pressure_mode) begin
      cap_sink.stall_packets = 3;
    end
    if (!evt_pressure_mode) begin
      evt_sink.stall_packets = 3;
    end

    // choose the stamp check point
    stamp_word = int'(params[30]) + 64;
    for (int k = 0; k < schedule_count; k++) begin
      if (schedule[k][39:32] == 8'(ACT_MARK) && schedule[k][47:40] == 8'd2) begin
        stamp_word = -1;
      end
    end

    // reset with the lanes held, check the reset values and program the registers
    hold_lanes = 1'b1;
    apply_resets();
    access_after_ring_reset("first ring reset", 1'b0);
    wait_ready();
    $display("PROGRESS %0.1f ns: ready", $realtime);
    check_reset_values("after reset");
    check_local_time();
    for (int k = 0; k < reg_count; k++) begin
      reg_write(regs[k][43:32], regs[k][31:0]);
    end
    $display("PROGRESS %0.1f ns: %0d register writes done", $realtime, reg_count);
    read_back_registers();
    fork
      ring_worker();
    join_none

    // start the lanes
    // The lanes leave reset three words after they start, so block lock sees lane data from its first cycle and
    // finds the block boundary before the first marker.
    reg_read(REG_LOCAL_TIME, local_value);
    local_read_time = $realtime;
    @(posedge rx_clk[0]);
    use_case = 1'b1;
    case_running = 1'b1;
    lane_start_local = real'(local_value) + ($realtime - local_read_time) * 0.027;
    $display("PROGRESS %0.1f ns: lanes started", $realtime);
    repeat (3) @(posedge rx_clk[0]);
    rx_rst_n = 4'hF;

    // report progress until every lane has played its file
    while (lane_clock_stop != 4'hF) begin
      #(2000.0);
      if (int'($realtime) % 10000 < 2000) begin
        $display("PROGRESS %0.1f ns: lane 0 word %0d of %0d, %0d event beats, %0d capture beats", $realtime,
                 lane_index[0], word_count, evt_sink.beats_total, cap_sink.beats_total);
      end
    end

    // let the streams and the ring work drain
    beats_seen = -1;
    while (beats_seen != evt_sink.beats_total + cap_sink.beats_total || !ring_worker_idle || ring_work.size() != 0) begin
      beats_seen = evt_sink.beats_total + cap_sink.beats_total;
      #(1000.0);
    end
    $display("PROGRESS %0.1f ns: lanes done, checking %0d event beats and %0d capture beats", $realtime,
             evt_sink.beats_total, cap_sink.beats_total);

    // compare with the case
    assemble_events();
    drop_end_gap();
    check_stops();
    assemble_frames();
    check_events();
    check_times();
    check_counters();
    $display("PROGRESS events received %0d of %0d expected, %0d missing under backpressure; frames %0d complete, %0d early, %0d dropped",
             rcv_record.size(), event_count, missing_total, frames_complete, frames_early, frames_dropped);
    if (capacity_matched > 1) begin
      figure = real'(capacity_last - capacity_first) / real'(capacity_matched - 1);
      $display("PROGRESS capacity: %0d events over %0d core cycles", capacity_matched, capacity_last - capacity_first);
      $display("FIGURE core_cycles_per_packet %0.2f", figure);
    end
    if (test_name == "workload" && capacity_matched < 256) begin
      fail($sformatf("capacity phase gave %0d events, at least 256 are needed", capacity_matched));
    end
    if (test_name == "workload" && power_marks != 2) begin
      fail("workload case has no power window marks");
    end
  endtask

  logic hold_lanes = 1'b0;

  // all resets together at their minimum lengths, from whatever state the device woke in
  task automatic apply_resets();
    #(17.3);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    rx_rst_n = 4'h0;
    fork
      begin
        #(LANE_RESET_NS);
        if (!hold_lanes) begin
          rx_rst_n = 4'hF;
        end
      end
      begin
        #(CORE_RESET_NS);
        core_rst_n = 1'b1;
      end
      begin
        #(RING_RESET_NS);
        ring_rst_n = 1'b1;
      end
    join
    stream_check = 1'b1;
    ring.receive = 1'b1;
  endtask

  // main

  initial begin
    if ($value$plusargs("test=%s", test_name)) begin
    end
    $display("PROGRESS test %s, core period %0.4f ns", test_name, core_period);
    if (test_name == "sweep") begin
      run_sweep();
    end else begin
      run_case();
    end
    finish_run();
  end

  // reset sweeps across the clock crossings

  int sweep_skew [4] = '{0, 32, 11, 20};

  // frame header and address words
  function automatic logic [15:0] header(input logic [1:0] op, input logic done, input logic [7:0] hop);
    return {op, done, 1'b0, 4'h0, hop};
  endfunction

  // node behaviour for foreign, finished, faulty and colliding frames
  task automatic check_ring_protocol(output int latency);
    logic [31:0] value;
    logic        error;
    logic        found;
    logic [63:0] frame;
    logic [63:0] second;
    longint      start;

    // plain read, timed
    start = ring.cycle;
    ring.access(OP_READ, REG_ID, 32'd0, value, error, found);
    latency = int'(ring.cycle - start);
    $display("PROGRESS ring access takes %0d ring cycles", latency);

    // unmapped addresses
    ring.access(OP_READ, 12'h00C, 32'd0, value, error, found);
    if (!found || !error || value != 32'd0) begin
      fail($sformatf("unmapped read: found %b error %b value %08h", found, error, value));
    end
    ring.access(OP_WRITE, 12'h0C0, 32'h1234_5678, value, error, found);
    if (!found || !error) begin
      fail($sformatf("unmapped write: found %b error %b", found, error));
    end

    // ops other than read and write
    for (int op = 0; op < 4; op += 3) begin
      ring.send(header(2'(op), 1'b0, 8'h00), {4'h0, REG_JITTER_LIMIT}, 16'h0077, 16'h0000);
      ring.receive_frame(frame, found);
      if (!found || frame[15:12] != {2'(op), 2'b11} || frame[7:0] != 8'h00) begin
        fail($sformatf("op %0d: found %b response %016h", op, found, frame));
      end
    end

    // a write to a read-only register is ignored without error
    ring.access(OP_WRITE, REG_ID, 32'd0, value, error, found);
    if (!found || error) begin
      fail($sformatf("write to ID: found %b error %b", found, error));
    end
    reg_expect(REG_ID, ID_VALUE, "ID after a write");

    // finished frames pass unchanged, others lose one hop
    ring.send(header(OP_WRITE, 1'b1, 8'h00), {4'h0, REG_JITTER_LIMIT}, 16'h1234, 16'h0000);
    ring.receive_frame(frame, found);
    if (!found || frame != {16'h0000, 16'h1234, 4'h0, REG_JITTER_LIMIT, header(OP_WRITE, 1'b1, 8'h00)}) begin
      fail($sformatf("finished frame: found %b passed as %016h", found, frame));
    end
    ring.send(header(OP_WRITE, 1'b0, 8'h05), {4'h0, REG_JITTER_LIMIT}, 16'h4321, 16'h0000);
    ring.receive_frame(frame, found);
    if (!found || frame != {16'h0000, 16'h4321, 4'h0, REG_JITTER_LIMIT, header(OP_WRITE, 1'b0, 8'h04)}) begin
      fail($sformatf("frame with hop 5: found %b passed as %016h", found, frame));
    end
    reg_expect(REG_JITTER_LIMIT, 32'd14, "JITTER_LIMIT after passing frames");

    // a second frame while one is open is bounced with the error bit
    fork
      ring.send(header(OP_WRITE, 1'b0, 8'h00), {4'h0, REG_JITTER_LIMIT}, 16'd1000, 16'h0000);
      begin
        repeat (5) @(negedge ring_clk);
        ring.send_now(header(OP_WRITE, 1'b0, 8'h00), {4'h0, REG_SWEEP_LAG}, 16'd77, 16'h0000);
      end
    join
    ring.receive_frame(frame, found);
    ring.receive_frame(second, error);
    if (!found || !error) begin
      fail("colliding frames: a response is missing");
    end else begin
      if (frame[27:16] == REG_JITTER_LIMIT) begin
        $display("NOTE colliding frames: the open access answered before the bounced frame");
        {frame, second} = {second, frame};
      end
      if (frame[15:12] != 4'b1011 || frame[27:16] != REG_SWEEP_LAG) begin
        fail($sformatf("bounced frame answered %016h", frame));
      end
      if (second[15:12] != 4'b1010 || second[27:16] != REG_JITTER_LIMIT || second[63:32] != 32'd1000) begin
        fail($sformatf("open access answered %016h", second));
      end
    end
    reg_expect(REG_SWEEP_LAG, 32'd32, "SWEEP_LAG after a bounced write");
    reg_expect(REG_JITTER_LIMIT, 32'd1000, "JITTER_LIMIT after the open write");
    reg_write(REG_JITTER_LIMIT, 32'd14);

    // a counter write sets the value
    reg_write(REG_COUNT_UNMATCHED, 32'h0000_1234);
    reg_expect(REG_COUNT_UNMATCHED, 32'h0000_1234, "COUNT_UNMATCHED after a write");
    reg_write(REG_COUNT_UNMATCHED, 32'd0);
  endtask

  // ring reset at each cycle of a write, from its first word past its response
  task automatic sweep_ring_reset(input int latency);
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] written;
    logic [63:0] frame;
    logic        found;
    logic        answered;
    previous = 32'd14;
    for (int k = 0; k <= latency + 2; k++) begin
      written = 32'd200 + 32'(k);
      ring.frames.delete();
      ring.frame_cycles.delete();
      fork
        ring.send(header(OP_WRITE, 1'b0, 8'h00), {4'h0, REG_JITTER_LIMIT}, written[15:0], written[31:16]);
        begin
          repeat (k + 1) @(negedge ring_clk);
          #(ring_period / 4.0);
          ring_rst_n = 1'b0;
        end
      join

      // a frame sent in reset is ignored
      repeat (3) @(negedge ring_clk);
      ring.send_now(header(OP_WRITE, 1'b0, 8'h00), {4'h0, REG_SWEEP_LAG}, 16'h0055, 16'h0000);
      repeat (5) @(negedge ring_clk);
      #(ring_period * ((k % 2 == 0) ? 0.25 : 0.75));
      ring_rst_n = 1'b1;

      // only a response completed before the reset may have come
      answered = 1'b0;
      while (ring.frames.size() != 0) begin
        frame = ring.frames.pop_front();
        void'(ring.frame_cycles.pop_front());
        if (answered || frame[15:12] != 4'b1010 || frame[27:16] != REG_JITTER_LIMIT || frame[63:32] != written) begin
          fail($sformatf("ring reset at cycle %0d: unexpected frame %016h", k, frame));
        end
        answered = 1'b1;
      end

      access_after_ring_reset($sformatf("ring reset at cycle %0d", k), 1'b0);
      reg_read(REG_JITTER_LIMIT, value);
      if (value != written && (answered || value != previous)) begin
        fail($sformatf("ring reset at cycle %0d: JITTER_LIMIT %0d, wrote %0d over %0d (answered %b)", k, value, written,
                       previous, answered));
      end
      previous = value;
    end
    reg_expect(REG_SWEEP_LAG, 32'd32, "SWEEP_LAG after frames sent in ring reset");
    reg_write(REG_JITTER_LIMIT, 32'd14);
    $display("PROGRESS %0.1f ns: ring reset swept over %0d cycles of an access", $realtime, latency + 3);
  endtask

  // core reset at each core cycle of the request crossing and each ring cycle after it
  task automatic sweep_core_reset_ring(input int latency);
    logic [31:0] value;
    logic        error;
    logic        found;
    logic [63:0] frame;
    int          offsets [$];
    for (int k = 0; k < 20; k++) begin
      offsets.push_back(k);
    end
    for (int k = 2; k < latency; k++) begin
      offsets.push_back(int'(real'(k) * ring_period / core_period));
    end

    // access during a core reset
    core_rst_n = 1'b0;
    ring.access(OP_READ, REG_ID, 32'd0, value, error, found);
    if (!found || !error) begin
      fail($sformatf("read in core reset: found %b error %b", found, error));
    end
    ring.access(OP_WRITE, REG_JITTER_LIMIT, 32'd99, value, error, found);
    if (!found || !error) begin
      fail($sformatf("write in core reset: found %b error %b", found, error));
    end
    core_rst_n = 1'b1;
    ring.access(OP_READ, REG_ID, 32'd0, value, error, found);
    if (!found || (!error && value != ID_VALUE)) begin
      fail($sformatf("read as core reset ends: found %b error %b value %08h", found, error, value));
    end
    wait_ready();
    reg_expect(REG_JITTER_LIMIT, 32'd14, "JITTER_LIMIT after a write in core reset");

    foreach (offsets[i]) begin
      if (i % 4 == 0) begin
        reg_write(REG_JITTER_LIMIT, 32'd77);
      end
      ring.frames.delete();
      ring.frame_cycles.delete();
      fork
        ring.send(header(OP_READ, 1'b0, 8'h00), {4'h0, REG_ID}, 16'h0000, 16'h0000);
        begin
          repeat (4) @(negedge ring_clk);
          @(posedge ring_clk);
          repeat (offsets[i]) @(posedge core_clk);
          #(core_period / 4.0);
          core_rst_n = 1'b0;
          #(CORE_RESET_NS);
          core_rst_n = 1'b1;
        end
      join
      repeat (latency + 4) @(negedge ring_clk);
      if (ring.frames.size() > 1) begin
        fail($sformatf("core reset at offset %0d: %0d responses to one access", offsets[i], ring.frames.size()));
      end
      if (ring.frames.size() == 1) begin
        frame = ring.frames.pop_front();
        void'(ring.frame_cycles.pop_front());
        if (frame[15:13] != 3'b011 || (!frame[12] && frame[63:32] != ID_VALUE)) begin
          fail($sformatf("core reset at offset %0d: response %016h", offsets[i], frame));
        end
      end
      wait_ready();
      if (i % 4 == 0) begin
        reg_expect(REG_JITTER_LIMIT, 32'd14, $sformatf("JITTER_LIMIT after core reset at offset %0d", offsets[i]));
      end
    end
    $display("PROGRESS %0.1f ns: core reset swept over %0d points of a ring access", $realtime, offsets.size());
  endtask

  // lane and core resets at each core cycle of a lane word
  task automatic sweep_lane_words();
    logic [31:0] value;
    logic        bonded;
    logic        error;
    logic        found;
    wait_bonded(30000.0, bonded);
    if (!bonded) begin
      fail("no bond before the lane sweep");
      return;
    end
    check_stamps(sweep_skew, "sweep bond");
    reg_write(REG_COUNT_GAPS, 32'd0);

    // every lane reset edge phase within a lane word, at the minimum length
    for (int n = 0; n < 4; n++) begin
      for (int p = 0; p < 8; p++) begin
        @(posedge rx_clk[n]);
        repeat (p) @(posedge core_clk);
        #(core_period / 4.0);
        rx_rst_n[n] = 1'b0;
        #(LANE_RESET_NS);
        rx_rst_n[n] = 1'b1;
      end
    end
    reg_expect(REG_COUNT_GAPS, 32'd1, "COUNT_GAPS after the lane reset sweep");
    reg_read(REG_STATUS, value);
    if (value[1]) begin
      fail("bond still up after the lane reset sweep");
    end
    wait_bonded(20000.0, bonded);
    if (!bonded) begin
      fail("no bond after the lane reset sweep");
      return;
    end
    check_stamps(sweep_skew, "after lane resets");
    $display("PROGRESS %0.1f ns: lane resets swept over 8 phases of each lane", $realtime);

    // core reset edges at each core cycle of a lane word, each followed by a ring access
    for (int p = 0; p < 8; p++) begin
      @(posedge rx_clk[p % 4]);
      repeat (p) @(posedge core_clk);
      #(core_period / 4.0);
      core_rst_n = 1'b0;
      #(CORE_RESET_NS);
      core_rst_n = 1'b1;
      ring.access(OP_READ, REG_STATUS, 32'd0, value, error, found);
      if (!found) begin
        fail($sformatf("no response to the access after core reset %0d", p));
      end
      wait_ready();
    end
    check_reset_values("after the core reset sweep", 1'b1);
    wait_bonded(20000.0, bonded);
    if (!bonded) begin
      fail("no bond after the core reset sweep");
      return;
    end
    check_status_traffic("after the core reset sweep");
    check_stamps(sweep_skew, "after core resets");
    check_local_time();
    $display("PROGRESS %0.1f ns: core resets swept over 8 phases of a lane word", $realtime);
  endtask

  // null packets keep the link full, matched by no rule
  logic feed_link = 1'b0;

  task automatic feed_null_packets();
    logic [7:0] packet [$];
    packet = {8'h47, 8'h1F, 8'hFF, 8'h10};
    for (int k = 4; k < 188; k++) begin
      packet.push_back(8'hFF);
    end
    forever begin
      while (feed_link && link.aggregate.size() < 200) begin
        link.send_bytes(packet);
      end
      #(100.0);
    end
  endtask

  // bond, sync and lock up, unmatched packets counted and nothing else
  task automatic check_status_traffic(input string what);
    logic [31:0] value;
    logic [31:0] unmatched;
    repeat (100) @(negedge ring_clk);
    reg_read(REG_STATUS, value);
    if (value[7:0] != 8'hF7) begin
      fail($sformatf("%s: STATUS %08h, expected ready, bonded, sync_locked and four lanes locked", what, value));
    end
    reg_read(REG_COUNT_UNMATCHED, unmatched);
    repeat (100) @(negedge ring_clk);
    reg_read(REG_COUNT_UNMATCHED, value);
    if (value <= unmatched || value - unmatched > 32'd40) begin
      fail($sformatf("%s: COUNT_UNMATCHED went from %0d to %0d in 1 us of null packets", what, unmatched, value));
    end
    reg_expect(REG_COUNT_PACKETS, 32'd0, {what, ", null packets only"});
    reg_expect(REG_COUNT_ERRORED_DROPS, 32'd0, {what, ", null packets only"});
  endtask

  longint core_release_cycle = 0;

  // every reset at once in mid-traffic, each at its minimum length
  task automatic all_resets_in_traffic();
    logic bonded;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    rx_rst_n = 4'h0;
    fork
      begin
        #(LANE_RESET_NS);
        rx_rst_n = 4'hF;
      end
      begin
        #(CORE_RESET_NS);
        core_rst_n = 1'b1;
      end
      begin
        #(RING_RESET_NS);
        ring_rst_n = 1'b1;
      end
    join
    core_release_cycle = evt_sink.cycle;
    access_after_ring_reset("all resets in traffic", 1'b0);
    wait_ready();
    check_reset_values("after all resets in traffic", 1'b1);
    wait_bonded(20000.0, bonded);
    if (!bonded) begin
      fail("no bond after all resets in traffic");
      return;
    end
    check_status_traffic("after all resets in traffic");
    check_stamps(sweep_skew, "after all resets in traffic");
    $display("PROGRESS %0.1f ns: all resets together in traffic", $realtime);
  endtask

  task automatic run_sweep();
    int latency;
    for (int n = 0; n < 4; n++) begin
      link.skew[n] = sweep_skew[n];
      link.offset[n] = $urandom_range(65, 0);
    end
    link.marker_phase = 400;
    link.start();

    apply_resets();
    access_after_ring_reset("first ring reset", 1'b0);
    wait_ready();
    $display("PROGRESS %0.1f ns: ready", $realtime);
    check_reset_values("after reset");
    check_ring_protocol(latency);
    sweep_ring_reset(latency);
    fork
      feed_null_packets();
    join_none
    feed_link = 1'b1;
    sweep_core_reset_ring(latency);
    sweep_lane_words();
    all_resets_in_traffic();

    // only link gap records may come from null packets
    assemble_events();
    assemble_frames();
    foreach (rcv_record[i]) begin
      if (record_code(rcv_record[i]) != 8'h09) begin
        fail($sformatf("record %0d of code %0d from null packets at %0.1f ns", i, record_code(rcv_record[i]),
                       cycle_time(rcv_cycle[i])));
      end
    end
    if (rcv_frame_beats.size() != 0) begin
      fail($sformatf("%0d capture frames from null packets", rcv_frame_beats.size()));
    end
    $display("PROGRESS sweep done: %0d link gap records", rcv_record.size());
    check_sweep_credit();
    evt_sink.ready_level = 1'b1;
    feed_link = 1'b1;
    check_long_leak();
    check_waiting_packets();
  endtask

  // last free queue entry, wanted by a waiting sweep and a packet record
  // The port stalls with the queue full of sweep DELAY records. Each trial frees one entry at an offset from a
  // packet with a record, from before the packet's record is decided to after it. A sweep waits for its own entry,
  // so every swept context gives one DELAY record, in order, and every packet record is queued or counted.
  localparam logic [12:0] CREDIT_FILL_PID = 13'h0A00;
  localparam logic [12:0] CREDIT_PACKET_PID = 13'h0B00;
  localparam logic [9:0]  CREDIT_PACKET_CONTEXT = 10'd1023;
  localparam int          CREDIT_CONTEXTS = 96;
  localparam int          CREDIT_FIRST_OFFSET = -20;
  localparam int          CREDIT_OFFSETS = 25;
  localparam int          CREDIT_ROUNDS = 2;
  localparam int          CREDIT_SPACING = 160;

  longint credit_sent_cycles [$];

  // one payload-only packet
  task automatic send_credit_packet(input logic [12:0] pid, input logic tei, input logic [3:0] cc);
    logic [7:0] packet [$];
    logic [7:0] pid_high;
    logic [7:0] control;
    pid_high = {tei, 2'b00, pid[12:8]};
    control = {4'h1, cc};
    packet = {8'h47, pid_high, pid[7:0], control};
    for (int k = 4; k < 188; k++) begin
      packet.push_back(8'(k * 5 + 1));
    end
    link.send_bytes(packet);
  endtask

  // the packet with a record, and a null packet that ends its last block, at a fixed lane 0 phase
  task automatic send_credit_probe(input logic [3:0] cc, output longint sent_cycle);
    logic [7:0] null_packet [$];
    null_packet = {8'h47, 8'h1F, 8'hFF, 8'h10};
    for (int k = 4; k < 188; k++) begin
      null_packet.push_back(8'hFF);
    end
    @(posedge rx_clk[0]);
    sent_cycle = evt_sink.cycle;
    send_credit_packet(CREDIT_PACKET_PID, 1'b1, cc);
    link.send_bytes(null_packet);
  endtask

  // records received from a beat on
  task automatic credit_records(input int first_beat, output logic [255:0] records [$]);
    records.delete();
    for (int i = first_beat; i + 3 < evt_sink.beat_data.size(); i += 4) begin
      records.push_back({evt_sink.beat_data[i + 3], evt_sink.beat_data[i + 2], evt_sink.beat_data[i + 1],
                         evt_sink.beat_data[i]});
    end
  endtask

  task automatic check_sweep_credit();
    logic [255:0] records [$];
    logic [31:0]  drops_before;
    logic [31:0]  drops_after;
    longint       sent_cycle;
    longint       anchor;
    longint       target;
    int           first_beat;
    int           fill_base;
    int           probes;
    int           probe_records;
    int           delays;
    int           last_context;
    int           beats;
    logic         found;
    logic [7:0]   flags;

    // Quiet the link on a block boundary, so that no packet is left waiting for its last bytes.
    feed_link = 1'b0;
    #(200.0);
    if (link.pending_bytes.size() != 0) begin
      send_credit_packet(13'h1FFF, 1'b0, 4'd0);
    end
    if (link.pending_bytes.size() != 0) begin
      fail($sformatf("credit trials: %0d link bytes left over", link.pending_bytes.size()));
      return;
    end
    while (link.aggregate.size() != 0) begin
      #(100.0);
    end
    #(1000.0);
    if (evt_sink.beat_data.size() % 4 != 0) begin
      fail("event stream stopped inside a record before the credit trials");
      return;
    end
    reg_write(REG_RESIDENCE_LIMIT, 32'd1);
    reg_write(12'h088, {16'h4000, 16'h4000});
    reg_write(12'h089, 32'd8192);
    reg_write(12'h08A, 32'd1048576);
    reg_write(12'h044, {1'b1, 2'b00, 13'h1FFF, 3'b000, CREDIT_PACKET_PID});
    reg_write(12'h045, {4'd0, 4'd2, 3'd0, 5'd1, 6'd0, CREDIT_PACKET_CONTEXT});
    reg_read(REG_COUNT_EVENT_DROPS, drops_before);

    // time the packet record with the queue empty
    first_beat = evt_sink.beat_data.size();
    send_credit_probe(4'd0, sent_cycle);
    #(1000.0);
    credit_records(first_beat, records);
    if (records.size() != 1 || record_context(records[0]) != CREDIT_PACKET_CONTEXT) begin
      fail($sformatf("credit trials: %0d records for the timing packet, expected one of context %0d", records.size(),
                     CREDIT_PACKET_CONTEXT));
      return;
    end
    anchor = evt_sink.beat_cycle[first_beat] - sent_cycle;
    $display("PROGRESS %0.1f ns: packet record %0d core cycles after its packet", $realtime, anchor);

    // Fill contexts ahead of the sweep, which has moved at most one context every 64 cycles since the reset.
    fill_base = int'((evt_sink.cycle - core_release_cycle) / 64) + 48;
    if (fill_base + CREDIT_CONTEXTS > 1000) begin
      fail($sformatf("credit trials: sweep may be past context %0d", fill_base));
      return;
    end
    reg_write(12'h042, {1'b1, 2'b00, 13'h1F00, 3'b000, CREDIT_FILL_PID});
    reg_write(12'h043, {4'd0, 4'd2, 3'd0, 5'd1, 6'd0, 10'(fill_base)});
    first_beat = evt_sink.beat_data.size();
    for (int k = 0; k < CREDIT_CONTEXTS; k++) begin
      send_credit_packet(CREDIT_FILL_PID + 13'(k), 1'b0, 4'd0);
    end

    // stall the port at a record boundary once the sweep finds the filled contexts
    found = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 40000 && !found; wait_cycles++) begin
      @(posedge core_clk);
      credit_records(first_beat, records);
      found = records.size() != 0 && evt_sink.beat_data.size() % 4 == 0;
    end
    if (!found) begin
      fail("credit trials: no sweep record from the filled contexts");
      return;
    end
    evt_sink.ready_level = 1'b0;
    $display("PROGRESS %0.1f ns: sweep at context %0d, contexts %0d to %0d filled, port stalled", $realtime,
             record_context(records[0]), fill_base, fill_base + CREDIT_CONTEXTS - 1);
    repeat (1500) @(posedge core_clk);

    // Send a packet every CREDIT_SPACING cycles, and take one record off the port at each offset from its
    // timed record.
    probes = CREDIT_ROUNDS * CREDIT_OFFSETS;
    credit_sent_cycles.delete();
    fork
      begin
        longint sent;
        for (int k = 0; k < CREDIT_ROUNDS * CREDIT_OFFSETS; k++) begin
          send_credit_probe(4'(k + 1), sent);
          credit_sent_cycles.push_back(sent);
          repeat (CREDIT_SPACING) @(posedge core_clk);
        end
      end
    join_none
    for (int k = 0; k < probes; k++) begin
      while (credit_sent_cycles.size() <= k) begin
        @(posedge core_clk);
      end
      target = credit_sent_cycles[k] + anchor + longint'(CREDIT_FIRST_OFFSET + k % CREDIT_OFFSETS);
      while (evt_sink.cycle < target) begin
        @(posedge core_clk);
      end
      beats = evt_sink.beat_data.size();
      evt_sink.ready_level = 1'b1;
      repeat (4) @(posedge core_clk);
      evt_sink.ready_level = 1'b0;
      @(posedge core_clk);
      if (evt_sink.beat_data.size() - beats != 4) begin
        fail($sformatf("credit trial %0d: port took %0d beats, expected 4", k, evt_sink.beat_data.size() - beats));
      end
    end
    repeat (400) @(posedge core_clk);

    // drain the queue, stop further DELAY records and read the drop count
    evt_sink.ready_level = 1'b1;
    reg_write(REG_RESIDENCE_LIMIT, 32'd27000000);
    beats = -1;
    while (beats != evt_sink.beat_data.size()) begin
      beats = evt_sink.beat_data.size();
      #(2000.0);
    end
    reg_read(REG_COUNT_EVENT_DROPS, drops_after);
    reg_write(12'h042, 32'd0);
    reg_write(12'h044, 32'd0);

    // every swept filled context once and in order, every packet record queued or counted
    credit_records(first_beat, records);
    delays = 0;
    probe_records = 0;
    last_context = -1;
    foreach (records[i]) begin
      flags = record_flags(records[i]);
      if (record_context(records[i]) == CREDIT_PACKET_CONTEXT && !flags[FLAG_SWEEP]) begin
        probe_records++;
      end else if (record_code(records[i]) == 8'h05 && flags[FLAG_SWEEP]) begin
        if (last_context >= 0 && int'(record_context(records[i])) != last_context + 1) begin
          fail($sformatf("sweep DELAY record of context %0d follows context %0d", record_context(records[i]),
                         last_context));
        end
        last_context = int'(record_context(records[i]));
        delays++;
      end else begin
        fail($sformatf("credit trials: record of code %0d context %0d flags %02h", record_code(records[i]),
                       record_context(records[i]), record_flags(records[i])));
      end
    end
    if (probe_records + int'(drops_after - drops_before) != probes) begin
      fail($sformatf("credit trials: %0d packet records and %0d counted drops for %0d packets", probe_records,
                     drops_after - drops_before, probes));
    end
    $display("PROGRESS %0.1f ns: credit trials: %0d DELAY records, %0d of %0d packet records queued, %0d counted drops",
             $realtime, delays, probe_records, probes, drops_after - drops_before);
  endtask

  // TB leak after a long quiet time on one context
  localparam logic [12:0] LEAK_PID = 13'h0123;
  localparam logic [9:0]  LEAK_CONTEXT = 10'd77;
  localparam logic [15:0] LEAK_TB_RATE = 16'h10FF;
  localparam real         LEAK_QUIET_TICKS = 4200.0;

  task automatic send_leak_packet(input logic [3:0] cc);
    logic [7:0] packet [$];
    logic [7:0] pid_high;
    logic [7:0] control;
    pid_high = {3'b000, LEAK_PID[12:8]};
    control = {4'h1, cc};
    packet = {8'h47, pid_high, LEAK_PID[7:0], control};
    for (int k = 4; k < 188; k++) begin
      packet.push_back(8'(k * 7 + 3));
    end
    link.send_bytes(packet);
  endtask

  // Two packets with a continuity jump leave 376 bytes in TB, and three more after about 4,200 ticks overflow
  // it, the fifth packet's 188 bytes meeting 752 bytes less the leak. The leak in between passes the high
  // partial products of the rate multiply, so the overflow record's TB bytes tell the leak to the byte.
  task automatic check_long_leak();
    int           first_beat;
    int           beats;
    logic [255:0] record;
    logic [31:0]  start_time;
    logic [31:0]  end_time;
    logic         have_start;
    logic         have_end;
    real          expected;
    reg_write(REG_SWEEP_LAG, 32'd65535);
    reg_write(12'h040, {1'b1, 2'b00, 13'h1FFF, 3'b000, LEAK_PID});
    reg_write(12'h041, {4'd0, 4'd1, 3'd0, 5'd1, 6'd0, LEAK_CONTEXT});
    reg_write(12'h084, {16'hFFBE, LEAK_TB_RATE});
    reg_write(12'h085, 32'd8192);
    reg_write(12'h086, 32'd1048576);
    first_beat = evt_sink.beat_data.size();
    send_leak_packet(4'd0);
    send_leak_packet(4'd2);
    #(LEAK_QUIET_TICKS / 0.027);
    send_leak_packet(4'd3);
    send_leak_packet(4'd4);
    send_leak_packet(4'd5);
    #(3000.0);

    // find the continuity and overflow records of the context
    have_start = 1'b0;
    have_end = 1'b0;
    beats = evt_sink.beat_data.size() - first_beat;
    for (int i = first_beat; i + 3 < evt_sink.beat_data.size(); i += 4) begin
      record = {evt_sink.beat_data[i + 3], evt_sink.beat_data[i + 2], evt_sink.beat_data[i + 1], evt_sink.beat_data[i]};
      if (record_context(record) != LEAK_CONTEXT) begin
        continue;
      end
      if (record_code(record) == 8'h06 && !have_start) begin
        start_time = record_time(record);
        have_start = 1'b1;
      end else if (record_code(record) == 8'h01 && !have_end) begin
        end_time = record_time(record);
        have_end = 1'b1;
        expected = 940.0 - real'(end_time - start_time) * real'(LEAK_TB_RATE) / 65536.0;
        $display("PROGRESS %0.1f ns: TB overflow after %0d quiet ticks with %0d bytes, expected %0.1f", $realtime,
                 end_time - start_time, record_value(record, 0), expected);
        if (real'(record_value(record, 0)) > expected + 3.0 || real'(record_value(record, 0)) < expected - 3.0) begin
          fail($sformatf("TB bytes %0d after a long quiet time, expected %0.1f", record_value(record, 0), expected));
        end
      end
    end
    if (!have_start || !have_end) begin
      fail($sformatf("long leak: continuity record %b, overflow record %b in %0d beats", have_start, have_end, beats));
    end
  endtask

  // packets left waiting in the parser for their last bytes
  localparam logic [12:0] WAIT_PID = 13'h0610;
  localparam logic [9:0]  WAIT_CONTEXT = 10'd517;
  localparam real         VISIT_LIMIT_NS = 100000.0;

  // six null packets, so that the parser has its lock after the quiet link
  task automatic send_null_packets();
    for (int n = 0; n < 6; n++) begin
      send_credit_packet(13'h1FFF, 1'b0, 4'd0);
    end
  endtask

  task automatic send_wait_packet(input logic [3:0] cc, input int length);
    logic [7:0] packet [$];
    logic [7:0] pid_high;
    logic [7:0] control;
    pid_high = {3'b000, WAIT_PID[12:8]};
    control = {4'h1, cc};
    packet = {8'h47, pid_high, WAIT_PID[7:0], control};
    for (int k = 4; k < length; k++) begin
      packet.push_back(8'(k * 3 + 1));
    end
    link.send_bytes(packet);
  endtask

  // wait for a sweep record of the waiting context from a beat on
  task automatic wait_sweep_visit(input int first_beat, input string what);
    logic [255:0] records [$];
    logic [7:0]   flags;
    realtime      start;
    logic         found;
    start = $realtime;
    found = 1'b0;
    while (!found && $realtime - start < VISIT_LIMIT_NS) begin
      #(500.0);
      credit_records(first_beat, records);
      foreach (records[i]) begin
        flags = record_flags(records[i]);
        if (record_context(records[i]) == WAIT_CONTEXT && flags[FLAG_SWEEP]) begin
          found = 1'b1;
        end
      end
    end
    if (!found) begin
      fail($sformatf("%s: no sweep record of context %0d in %0.0f ns", what, WAIT_CONTEXT, VISIT_LIMIT_NS));
    end else begin
      $display("PROGRESS %0.1f ns: %s: context %0d swept %0.0f ns after the stop", $realtime, what, WAIT_CONTEXT,
               $realtime - start);
    end
  endtask

  // Each packet on the waiting context leaves data in EB, so with a residence limit of one tick every visit
  // of the sweep gives a DELAY record. The link then stops with a packet of that context in the parser,
  // first short of its last word, then after 100 bytes.
  task automatic check_waiting_packets();
    int          first_beat;
    logic [31:0] packets;

    // quiet the link on a block boundary
    feed_link = 1'b0;
    #(200.0);
    if (link.pending_bytes.size() != 0) begin
      send_credit_packet(13'h1FFF, 1'b0, 4'd0);
    end
    while (link.aggregate.size() != 0) begin
      #(100.0);
    end
    #(1000.0);
    reg_write(REG_SWEEP_LAG, 32'd32);
    reg_write(REG_RESIDENCE_LIMIT, 32'd1);
    reg_write(12'h042, {1'b1, 2'b00, 13'h1FFF, 3'b000, WAIT_PID});
    reg_write(12'h043, {4'd0, 4'd2, 3'd0, 5'd3, 6'd0, WAIT_CONTEXT});

    // stop with the third packet's last 4 bytes in the transmitter
    first_beat = evt_sink.beat_data.size();
    send_null_packets();
    send_wait_packet(4'd0, 188);
    send_wait_packet(4'd1, 188);
    send_wait_packet(4'd2, 188);
    $display("PROGRESS %0.1f ns: link stopped 4 bytes short of a packet on context %0d", $realtime, WAIT_CONTEXT);
    wait_sweep_visit(first_beat, "packet short of its last word");

    // release that packet and stop 100 bytes into the next one
    first_beat = evt_sink.beat_data.size();
    send_null_packets();
    send_wait_packet(4'd3, 100);
    $display("PROGRESS %0.1f ns: link stopped 100 bytes into a packet on context %0d", $realtime, WAIT_CONTEXT);
    wait_sweep_visit(first_beat, "packet stopped after 100 bytes");
    reg_read(REG_COUNT_PACKETS, packets);
    $display("PROGRESS %0.1f ns: COUNT_PACKETS %0d", $realtime, packets);
    reg_write(12'h042, 32'd0);
    reg_write(REG_RESIDENCE_LIMIT, 32'd27000000);
  endtask

endmodule
