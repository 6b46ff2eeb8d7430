// No packet held behind the parser, except for one cycle after a gap

module no_hold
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

  logic held_valid;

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

  assign held_valid = dut.held_valid;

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

  // count cycles of desc_soon high and cycles since the last packet and gap descriptor
  logic       packet_desc;
  logic       gap_desc;
  logic [3:0] soon_cycles = 4'd0;
  logic [4:0] packet_age = 5'd31;
  logic [1:0] gap_age = 2'd3;

  assign packet_desc = desc_valid & !desc.gap;
  assign gap_desc = desc_valid & desc.gap;

  always @(posedge clk) begin
    if (!desc_soon) begin
      soon_cycles <= 4'd0;
    end else if (soon_cycles != 4'd15) begin
      soon_cycles <= soon_cycles + 4'd1;
    end
    if (packet_desc) begin
      packet_age <= 5'd1;
    end else if (packet_age != 5'd31) begin
      packet_age <= packet_age + 5'd1;
    end
    if (gap_desc) begin
      gap_age <= 2'd1;
    end else if (gap_age != 2'd3) begin
      gap_age <= gap_age + 2'd1;
    end
  end

  // The parser raises desc_soon at least 10 cycles before each descriptor, sends packet
  // descriptors at least 23 cycles apart, and sends a gap descriptor at least 5 cycles after a
  // packet descriptor and 2 cycles after a gap descriptor. A packet descriptor may follow a gap
  // descriptor in the next cycle.
  always @(*) begin
    if (packet_desc) begin
      assume (soon_cycles >= 4'd10);
      assume (packet_age >= 5'd23);
    end
    if (gap_desc) begin
      assume (soon_cycles >= 4'd10);
      assume (packet_age >= 5'd5);
      assume (gap_age >= 2'd2);
    end
  end

  // A packet then never waits for an older operation on its context or bank. It is held only
  // when it comes in the cycle after a gap, which has no reserved queue entry, and then for one
  // cycle: in the cycle in which it issues from the hold, the gap is in C2.
  always @(*) begin
    if (start == 2'd2) begin
      assert (!(dut.candidate_valid && !dut.candidate.gap && dut.packet_blocked));
      assert (!held_valid || (dut.stage_valid[2] && dut.op[2].gap));
    end
  end

endmodule
