// PID filter

module pid_filter
  import tsmon_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  pid_rule_t [PID_RULES-1:0]  rules,
  input  logic                       in_valid,
  input  logic [12:0]                in_pid,
  output logic                       out_valid,
  output logic                       out_matched,
  output logic [9:0]                 out_context,
  output logic [4:0]                 out_program,
  output logic [3:0]                 out_profile
);

  logic [2:0]           valid_stage;
  logic [PID_RULES-1:0] match;
  logic [12:0]          match_pid;
  logic                 winner_found;
  logic [4:0]           winner;
  logic [12:0]          winner_pid;
  logic                 select_matched;
  logic [12:0]          select_pid;
  pid_rule_t            select_rule;
  logic                 first_found;
  logic [4:0]           first_index;

  // track the pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage <= '0;
      out_valid <= 1'b0;
    end else begin
      valid_stage <= {valid_stage[1:0], in_valid};
      out_valid <= valid_stage[2];
    end
  end

  // compare the PID with every rule
  always_ff @(posedge clk) begin
    for (int n = 0; n < PID_RULES; n++) begin
      match[n] <= rules[n].enable & (((in_pid ^ rules[n].pid) & rules[n].mask) == 13'd0);
    end
    match_pid <= in_pid;
  end

  // find the lowest matching rule
  always_comb begin
    first_found = 1'b0;
    first_index = 5'd0;
    for (int n = PID_RULES - 1; n >= 0; n--) begin
      if (match[n]) begin
        first_found = 1'b1;
        first_index = 5'(n);
      end
    end
  end

  always_ff @(posedge clk) begin
    winner_found <= first_found;
    winner <= first_index;
    winner_pid <= match_pid;
  end

  // select the winning rule
  always_ff @(posedge clk) begin
    select_matched <= winner_found;
    select_rule <= rules[winner];
    select_pid <= winner_pid;
  end

  // add the unmasked PID bits to the base
  always_ff @(posedge clk) begin
    out_matched <= select_matched;
    out_context <= select_rule.context_base + (select_pid[9:0] & ~select_rule.mask[9:0]);
    out_program <= select_rule.program_number;
    out_profile <= select_rule.profile;
  end

endmodule
