// Sweep issue properties

module sweep_issue
  import tsmon_pkg::*;
(
  input logic            clk,
  input logic            rst_n,
  input core_config_t    cfg,
  input profile_t [15:0] profiles,
  input logic [31:0]     local_time,
  input logic            desc_valid,
  input descriptor_t     desc,
  input logic            desc_soon,
  input logic            parser_ctx_valid,
  input logic [9:0]      parser_ctx,
  input logic            event_space
);

  logic        issue_sweep;
  logic [10:1] stage_bank;
  logic [10:1] stage_unreserved;

  context_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg(cfg),
    .profiles(profiles),
    .local_time(local_time),
    .desc_valid(desc_valid),
    .desc(desc),
    .desc_soon(desc_soon),
    .parser_ctx_valid(parser_ctx_valid),
    .parser_ctx(parser_ctx),
    .ready(),
    .verdict_valid(),
    .verdict(),
    .event_push(),
    .event_record(),
    .event_push_reserved(),
    .event_reserve(),
    .event_release(),
    .event_space(event_space),
    .count_event_drop()
  );

  assign issue_sweep = dut.issue_sweep;
  assign stage_bank = dut.stage_bank;
  assign stage_unreserved = dut.stage_unreserved;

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

  // A sweep never issues while a bank operation is in C9, so its bank and forward checks
  // against C9 never decide.
  always @(*) begin
    if (start == 2'd2) begin
      assert (!(issue_sweep && stage_bank[9]));
    end
  end

  // Two operations without a reserved queue entry are never in consecutive stages, whatever the
  // descriptors and the queue space do. The record decision of the second one in C9 is then at
  // least two cycles after the first one's, and event_space already shows the first push.
  always @(*) begin
    if (start == 2'd2) begin
      for (int k = 1; k < 10; k++) begin
        assert (!(stage_unreserved[k] && stage_unreserved[k + 1]));
      end
    end
  end

endmodule
