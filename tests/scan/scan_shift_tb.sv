// Scan shift testbench

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 65536;
  localparam int MARGIN = 100;

  // functional clocks and inputs held low, resets released in shift
  logic        rx_clk0 = 1'b0;
  logic        rx_rst_n0 = 1'b0;
  logic [65:0] rx_data0 = '0;
  logic        rx_clk1 = 1'b0;
  logic        rx_rst_n1 = 1'b0;
  logic [65:0] rx_data1 = '0;
  logic        rx_clk2 = 1'b0;
  logic        rx_rst_n2 = 1'b0;
  logic [65:0] rx_data2 = '0;
  logic        rx_clk3 = 1'b0;
  logic        rx_rst_n3 = 1'b0;
  logic [65:0] rx_data3 = '0;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        evt_tready = 1'b0;
  logic        cap_tready = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  wire  [63:0] evt_tdata;
  wire         evt_tvalid;
  wire         evt_tlast;
  wire  [63:0] cap_tdata;
  wire         cap_tvalid;
  wire         cap_tlast;
  wire  [15:0] ring_out_data;
  wire         ring_out_valid;

  // shift mode
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  tsmon dut (.*);

  int lengths [CHAINS];
  int inversions [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  logic [CHAINS-1:0] stream [MAX_CYCLES];
  logic [30:0] prbs = 31'h5eed_1234;
  int length;
  int inversion_count;
  int cycles;
  int longest;
  int failed;
  logic expected;
  bit toggle_inputs;

  // Drive every functional data input at random. The functional clocks stay low and the resets
  // released, as the tester holds them in shift.
  function automatic void randomize_inputs();
    rx_data0 = {$urandom, $urandom, $urandom};
    rx_data1 = {$urandom, $urandom, $urandom};
    rx_data2 = {$urandom, $urandom, $urandom};
    rx_data3 = {$urandom, $urandom, $urandom};
    ring_in_data = $urandom;
    ring_in_valid = $urandom;
    evt_tready = $urandom;
    cap_tready = $urandom;
  endfunction

  // read chain lengths and inversions
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length) ||
          !$value$plusargs($sformatf("inversions%0d=%%d", chain), inversion_count)) begin
        $fatal(1, "scan_shift: no length or inversion count for chain %0d", chain);
      end
      lengths[chain] = length;
      inversions[chain] = inversion_count;
      if (lengths[chain] < 1) begin
        $fatal(1, "scan_shift: chain %0d has no flops", chain);
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift: %0d cycles exceed the bench limit of %0d", cycles, MAX_CYCLES);
    end
    $display("scan_shift: shifting %0d cycles, longest chain %0d flops", cycles, longest);
    toggle_inputs = $test$plusargs("toggle_inputs");
    if (toggle_inputs) begin
      $display("scan_shift: functional data inputs random on every cycle");
    end

    // Raise the test controls after time 0, so that every latch and gate sees them change.
    #5;
    test_mode = 1'b1;
    scan_en = 1'b1;

    // release every reset and keep it released while shifting, as the tester does
    rx_rst_n0 = 1'b1;
    rx_rst_n1 = 1'b1;
    rx_rst_n2 = 1'b1;
    rx_rst_n3 = 1'b1;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // Drive scan_in a quarter period before the rising edge and sample scan_out a quarter
    // period after it, so that no value changes at the edge.
    #5;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int step = 0; step < CHAINS; step++) begin
        prbs = {prbs[29:0], prbs[30] ^ prbs[27]};
      end
      stream[cycle] = prbs[CHAINS-1:0];
      scan_in = stream[cycle];
      if (toggle_inputs) begin
        randomize_inputs();
      end
      #2.5;
      scan_clk = 1'b1;
      #2.5;

      if (cycle == 0) begin
        $display("scan_shift: scan_out %b after the first edge, from the initial state", scan_out);
      end

      // compare once the first bit has passed the chain
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain] - 1) begin
          expected = stream[cycle - lengths[chain] + 1][chain] ^ inversions[chain][0];
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end else if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 3) begin
              $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
      end
      #2.5;
      scan_clk = 1'b0;
      if (toggle_inputs) begin
        randomize_inputs();
      end
      #2.5;
      if (cycle % 1000 == 999) begin
        $display("scan_shift: %0d cycles shifted", cycle + 1);
      end
    end

    // report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] || unknowns[chain] || compared[chain] < MARGIN) begin
        failed++;
      end
      $display("scan_shift: chain %0d: %0d flops, %0d inversions, %0d bits compared, %0d mismatches, %0d unknown: %s",
               chain, lengths[chain], inversions[chain], compared[chain], mismatches[chain], unknowns[chain],
               (mismatches[chain] || unknowns[chain] || compared[chain] < MARGIN) ? "FAIL" : "PASS");
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed) begin
      $fatal(1, "scan_shift: %0d chains failed", failed);
    end
    $finish;
  end

endmodule
