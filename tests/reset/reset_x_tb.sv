// Four-state reset check

`timescale 1ns/100fs

module reset_x_tb;

  // clock half periods in ns
  localparam real CORE_HALF = 0.4444;
  localparam real LANE_HALF = 3.2;
  localparam real RING_HALF = 5.0;
  localparam real SCAN_HALF = 5.0;

  // minimum reset lengths in ns
  localparam real CORE_RESET = 100.0;
  localparam real LANE_RESET = 64.0;
  localparam real RING_RESET = 100.0;

  // time checked after each release in ns
  localparam real SETTLE = 2000.0;

  // phases: every reset together, then each alone
  localparam int PHASES = 7;
  localparam int PHASE_ALL = 0;
  localparam int PHASE_CORE = 1;
  localparam int PHASE_RING = 6;

  // checks: each output known, then valid low in reset
  localparam int CHECKS = 12;
  localparam int CHECK_EVT_TDATA = 6;
  localparam int CHECK_CAP_TDATA = 7;
  localparam int CHECK_RING_DATA = 8;
  localparam int CHECK_EVT_LOW = 9;
  localparam int CHECK_CAP_LOW = 10;
  localparam int CHECK_RING_LOW = 11;
  localparam int REPORT_LIMIT = 5;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rx_clk0 = 1'b0;
  logic        rx_clk1 = 1'b0;
  logic        rx_clk2 = 1'b0;
  logic        rx_clk3 = 1'b0;
  logic        core_rst_n;
  logic        ring_rst_n;
  logic        rx_rst_n0;
  logic        rx_rst_n1;
  logic        rx_rst_n2;
  logic        rx_rst_n3;
  logic [65:0] rx_data0 = '0;
  logic [65:0] rx_data1 = '0;
  logic [65:0] rx_data2 = '0;
  logic [65:0] rx_data3 = '0;
  logic [63:0] evt_tdata;
  logic        evt_tvalid;
  logic        evt_tlast;
  logic [63:0] cap_tdata;
  logic        cap_tvalid;
  logic        cap_tlast;
  logic [15:0] ring_out_data;
  logic        ring_out_valid;
  logic [7:0]  scan_out;

  tsmon dut (
    .rx_clk0        (rx_clk0),
    .rx_rst_n0      (rx_rst_n0),
    .rx_data0       (rx_data0),
    .rx_clk1        (rx_clk1),
    .rx_rst_n1      (rx_rst_n1),
    .rx_data1       (rx_data1),
    .rx_clk2        (rx_clk2),
    .rx_rst_n2      (rx_rst_n2),
    .rx_data2       (rx_data2),
    .rx_clk3        (rx_clk3),
    .rx_rst_n3      (rx_rst_n3),
    .rx_data3       (rx_data3),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .evt_tdata      (evt_tdata),
    .evt_tvalid     (evt_tvalid),
    .evt_tlast      (evt_tlast),
    .evt_tready     (1'b1),
    .cap_tdata      (cap_tdata),
    .cap_tvalid     (cap_tvalid),
    .cap_tlast      (cap_tlast),
    .cap_tready     (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (16'h0000),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_clk       (scan_clk),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // clocks, lanes offset from each other
  always #(CORE_HALF) core_clk = ~core_clk;
  always #(RING_HALF) ring_clk = ~ring_clk;
  always #(SCAN_HALF) scan_clk = ~scan_clk;

  initial begin
    #1.3;
    forever #(LANE_HALF) rx_clk0 = ~rx_clk0;
  end

  initial begin
    #2.9;
    forever #(LANE_HALF) rx_clk1 = ~rx_clk1;
  end

  initial begin
    #4.1;
    forever #(LANE_HALF) rx_clk2 = ~rx_clk2;
  end

  initial begin
    #5.7;
    forever #(LANE_HALF) rx_clk3 = ~rx_clk3;
  end

  // random lane data
  always @(posedge rx_clk0) rx_data0 <= {$urandom, $urandom, $urandom};
  always @(posedge rx_clk1) rx_data1 <= {$urandom, $urandom, $urandom};
  always @(posedge rx_clk2) rx_data2 <= {$urandom, $urandom, $urandom};
  always @(posedge rx_clk3) rx_data3 <= {$urandom, $urandom, $urandom};

  // results
  string       phase_name [PHASES];
  string       check_name [CHECKS];
  int unsigned samples [PHASES][CHECKS];
  int unsigned violations [PHASES][CHECKS];
  int unsigned beats [PHASES][3];
  int          phase;
  bit          known_window;
  int          core_reset_edges;
  int          ring_reset_edges;

  initial begin
    phase_name[0] = "all resets";
    phase_name[1] = "core_rst_n alone";
    phase_name[2] = "rx_rst_n0 alone";
    phase_name[3] = "rx_rst_n1 alone";
    phase_name[4] = "rx_rst_n2 alone";
    phase_name[5] = "rx_rst_n3 alone";
    phase_name[6] = "ring_rst_n alone";
    check_name[0] = "evt_tvalid known";
    check_name[1] = "evt_tlast known";
    check_name[2] = "cap_tvalid known";
    check_name[3] = "cap_tlast known";
    check_name[4] = "ring_out_valid known";
    check_name[5] = "scan_out known";
    check_name[6] = "evt_tdata known while valid";
    check_name[7] = "cap_tdata known while valid";
    check_name[8] = "ring_out_data known while valid";
    check_name[9] = "evt_tvalid low in reset";
    check_name[10] = "cap_tvalid low in reset";
    check_name[11] = "ring_out_valid low in reset";
    for (int p = 0; p < PHASES; p++) begin
      for (int c = 0; c < CHECKS; c++) begin
        samples[p][c] = 0;
        violations[p][c] = 0;
      end
      for (int s = 0; s < 3; s++) begin
        beats[p][s] = 0;
      end
    end
  end

  // record one sample of a check
  task automatic sample(input int check, input bit good, input string value);
    samples[phase][check]++;
    if (!good) begin
      violations[phase][check]++;
      if (violations[phase][check] <= REPORT_LIMIT) begin
        $display("reset_x: FAIL %0t %s: %s is %s", $realtime, phase_name[phase], check_name[check], value);
      end
    end
  endtask

  // check every control output for X or Z
  task automatic check_controls();
    sample(0, evt_tvalid === 1'b0 || evt_tvalid === 1'b1, $sformatf("%b", evt_tvalid));
    sample(1, evt_tlast === 1'b0 || evt_tlast === 1'b1, $sformatf("%b", evt_tlast));
    sample(2, cap_tvalid === 1'b0 || cap_tvalid === 1'b1, $sformatf("%b", cap_tvalid));
    sample(3, cap_tlast === 1'b0 || cap_tlast === 1'b1, $sformatf("%b", cap_tlast));
    sample(4, ring_out_valid === 1'b0 || ring_out_valid === 1'b1, $sformatf("%b", ring_out_valid));
    sample(5, (^scan_out) !== 1'bx, $sformatf("%b", scan_out));
  endtask

  // Outputs are sampled at the rising edge, before it updates them, so a
  // sample shows what a receiving register captures.
  always @(posedge core_clk) begin
    if (known_window) begin
      check_controls();
      if (evt_tvalid === 1'b1) begin
        beats[phase][0]++;
        sample(CHECK_EVT_TDATA, (^evt_tdata) !== 1'bx, $sformatf("%h", evt_tdata));
      end
      if (cap_tvalid === 1'b1) begin
        beats[phase][1]++;
        sample(CHECK_CAP_TDATA, (^cap_tdata) !== 1'bx, $sformatf("%h", cap_tdata));
      end
    end

    // count edges in core reset, check from the second
    if (core_rst_n === 1'b0) begin
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end
    if (core_reset_edges >= 2) begin
      sample(CHECK_EVT_LOW, evt_tvalid === 1'b0, $sformatf("%b", evt_tvalid));
      sample(CHECK_CAP_LOW, cap_tvalid === 1'b0, $sformatf("%b", cap_tvalid));
    end
  end

  always @(posedge ring_clk) begin
    if (known_window) begin
      check_controls();
      if (ring_out_valid === 1'b1) begin
        beats[phase][2]++;
        sample(CHECK_RING_DATA, (^ring_out_data) !== 1'bx, $sformatf("%h", ring_out_data));
      end
    end

    // count edges in ring reset, check from the second
    if (ring_rst_n === 1'b0) begin
      ring_reset_edges++;
    end else begin
      ring_reset_edges = 0;
    end
    if (ring_reset_edges >= 2) begin
      sample(CHECK_RING_LOW, ring_out_valid === 1'b0, $sformatf("%b", ring_out_valid));
    end
  end

  // start one phase
  task automatic begin_phase(input int next);
    phase = next;
    $display("reset_x: %0t, %s", $realtime, phase_name[phase]);
  endtask

  // report every check that ran
  task automatic report();
    int passed;
    int failed;
    passed = 0;
    failed = 0;
    for (int p = 0; p < PHASES; p++) begin
      $display("reset_x: %s: %0d event beats, %0d capture beats, %0d ring words",
               phase_name[p], beats[p][0], beats[p][1], beats[p][2]);
      for (int c = 0; c < CHECKS; c++) begin
        if (violations[p][c] != 0) begin
          failed++;
          $display("reset_x:   FAIL %s, %0d of %0d samples", check_name[c], violations[p][c], samples[p][c]);
        end else if (samples[p][c] != 0) begin
          passed++;
          $display("reset_x:   pass %s, %0d samples", check_name[c], samples[p][c]);
        end
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
  endtask

  // reset sequence
  initial begin
    $timeformat(-9, 1, " ns", 0);
    known_window = 1'b0;
    core_reset_edges = 0;
    ring_reset_edges = 0;
    begin_phase(PHASE_ALL);

    // assert every reset from the all-X start
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    rx_rst_n0 = 1'b0;
    rx_rst_n1 = 1'b0;
    rx_rst_n2 = 1'b0;
    rx_rst_n3 = 1'b0;

    // release each at its minimum length
    #(LANE_RESET);
    rx_rst_n0 = 1'b1;
    rx_rst_n1 = 1'b1;
    rx_rst_n2 = 1'b1;
    rx_rst_n3 = 1'b1;
    #(CORE_RESET - LANE_RESET);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    known_window = 1'b1;
    #(SETTLE);

    // core reset alone
    begin_phase(PHASE_CORE);
    #0.37;
    core_rst_n = 1'b0;
    #(CORE_RESET);
    core_rst_n = 1'b1;
    #(SETTLE);

    // each lane reset alone
    begin_phase(PHASE_CORE + 1);
    #1.1;
    rx_rst_n0 = 1'b0;
    #(LANE_RESET);
    rx_rst_n0 = 1'b1;
    #(SETTLE);

    begin_phase(PHASE_CORE + 2);
    #2.3;
    rx_rst_n1 = 1'b0;
    #(LANE_RESET);
    rx_rst_n1 = 1'b1;
    #(SETTLE);

    begin_phase(PHASE_CORE + 3);
    #3.7;
    rx_rst_n2 = 1'b0;
    #(LANE_RESET);
    rx_rst_n2 = 1'b1;
    #(SETTLE);

    begin_phase(PHASE_CORE + 4);
    #4.9;
    rx_rst_n3 = 1'b0;
    #(LANE_RESET);
    rx_rst_n3 = 1'b1;
    #(SETTLE);

    // ring reset alone
    begin_phase(PHASE_RING);
    #6.1;
    ring_rst_n = 1'b0;
    #(RING_RESET);
    ring_rst_n = 1'b1;
    #(SETTLE);

    report();
    $finish(0);
  end

endmodule
