// Multiply by 300 and add

module ticks_300 (
  input  logic        clk,
  input  logic [31:0] value,
  input  logic [8:0]  extension,
  output logic [31:0] ticks
);

  logic [31:0] term_256;
  logic [31:0] term_32;
  logic [31:0] term_8;
  logic [31:0] term_4;
  logic [31:0] term_ext;
  logic [31:0] sum_1;
  logic [31:0] carry_1;
  logic [31:0] sum_2;
  logic [31:0] carry_2;
  logic [31:0] sum_3;
  logic [31:0] carry_3;
  logic [31:0] sum;
  logic [31:0] carry;
  logic [16:0] low;
  logic [15:0] high_sum;
  logic [15:0] high_carry;

  // form the partial products of 300 = 256 + 32 + 8 + 4
  assign term_256 = value << 8;
  assign term_32 = value << 5;
  assign term_8 = value << 3;
  assign term_4 = value << 2;
  assign term_ext = {23'd0, extension};

  // reduce five terms to two with carry-save adders
  assign sum_1 = term_256 ^ term_32 ^ term_8;
  assign carry_1 = ((term_256 & term_32) | (term_256 & term_8) | (term_32 & term_8)) << 1;
  assign sum_2 = sum_1 ^ carry_1 ^ term_4;
  assign carry_2 = ((sum_1 & carry_1) | (sum_1 & term_4) | (carry_1 & term_4)) << 1;
  assign sum_3 = sum_2 ^ carry_2 ^ term_ext;
  assign carry_3 = ((sum_2 & carry_2) | (sum_2 & term_ext) | (carry_2 & term_ext)) << 1;

  always_ff @(posedge clk) begin
    sum <= sum_3;
    carry <= carry_3;
  end

  // add the low halves
  always_ff @(posedge clk) begin
    low <= 17'(sum[15:0]) + 17'(carry[15:0]);
    high_sum <= sum[31:16];
    high_carry <= carry[31:16];
  end

  // add the high halves with the carry
  always_ff @(posedge clk) begin
    ticks[15:0] <= low[15:0];
    ticks[31:16] <= high_sum + high_carry + 16'(low[16]);
  end

endmodule
