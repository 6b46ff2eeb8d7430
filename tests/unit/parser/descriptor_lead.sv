// Descriptor lead and spacing of the parser

module descriptor_lead
  import tsmon_pkg::*;
(
  input logic                      clk,
  input logic                      rst_n,
  input logic                      ready,
  input core_config_t              cfg,
  input pid_rule_t [PID_RULES-1:0] rules,
  input logic                      word_valid,
  input logic [63:0]               word_data,
  input logic                      word_errored,
  input logic [31:0]               word_time,
  input logic                      gap
);

  logic desc_soon;
  logic done;

  ts_parser dut (
    .clk(clk),
    .rst_n(rst_n),
    .ready(ready),
    .cfg(cfg),
    .rules(rules),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_errored(word_errored),
    .word_time(word_time),
    .gap(gap),
    .desc_valid(),
    .desc(),
    .desc_soon(desc_soon),
    .parser_ctx_valid(),
    .parser_ctx(),
    .stage_write(),
    .stage_write_addr(),
    .stage_write_data(),
    .count_packet(),
    .count_errored_drop(),
    .count_unmatched(),
    .count_gap(),
    .sync_locked()
  );

  // Every packet descriptor leaves the cycle after desc_send, so the checks are made there.
  assign done = dut.desc_send;

  // hold reset for the first two cycles
  logic [1:0] start = 2'd0;

  always @(posedge clk) begin
    if (start != 2'd2) begin
      start <= start + 2'd1;
    end
  end

  always @(*) begin
    if (start != 2'd2) begin
      assume (!rst_n);
    end
  end

  // count cycles of desc_soon high, cycles since the last desc_send and gap_emit, and cycles a
  // descriptor waits
  logic [3:0] soon_cycles = 4'd0;
  logic [4:0] done_age = 5'd31;
  logic [1:0] gap_age = 2'd3;
  logic [3:0] wait_cycles = 4'd0;

  always @(posedge clk) begin
    if (!desc_soon) begin
      soon_cycles <= 4'd0;
    end else if (soon_cycles != 4'd15) begin
      soon_cycles <= soon_cycles + 4'd1;
    end
    if (done) begin
      done_age <= 5'd1;
    end else if (done_age != 5'd31) begin
      done_age <= done_age + 5'd1;
    end
    if (dut.gap_emit) begin
      gap_age <= 2'd1;
    end else if (gap_age != 2'd3) begin
      gap_age <= gap_age + 2'd1;
    end
    if (!dut.desc_waiting) begin
      wait_cycles <= 4'd0;
    end else if (wait_cycles != 4'd15) begin
      wait_cycles <= wait_cycles + 4'd1;
    end
  end

  // desc_soon is high in this cycle and the 9 before it, so 10 cycles ahead of the descriptor,
  // and packet descriptors are at least 23 cycles apart
  always @(*) begin
    if (start == 2'd2 && rst_n && done) begin
      assert (desc_soon && soon_cycles >= 4'd9);
      assert (done_age >= 5'd23);
    end
  end

  // A gap descriptor has the same lead, and leaves at least 5 cycles after a packet descriptor
  // and 2 cycles after the gap descriptor before it.
  always @(*) begin
    if (start == 2'd2 && rst_n && dut.gap_emit) begin
      assert (desc_soon && soon_cycles >= 4'd9);
      assert (done_age >= 5'd5);
      assert (gap_age >= 2'd2);
    end
  end

  // A complete packet's descriptor waits at most four cycles, and never meets the next packet.
  always @(*) begin
    if (start == 2'd2 && rst_n) begin
      assert (wait_cycles <= 4'd3);
      assert (!(dut.desc_waiting && dut.pass));
    end
  end

endmodule
