// Three-stage 16x16 multiply

module rate_multiply (
  input  logic        clk,
  input  logic [15:0] multiplicand,
  input  logic [15:0] multiplier,
  input  logic        replace,
  input  logic [31:0] replacement,
  output logic [31:0] product
);

  logic [15:0] partial_low_low;
  logic [15:0] partial_high_low;
  logic [15:0] partial_low_high;
  logic [15:0] partial_high_high;
  logic [23:0] sum_low;
  logic [23:0] sum_high;

  // form byte products
  always_ff @(posedge clk) begin
    partial_low_low <= multiplicand[7:0] * multiplier[7:0];
    partial_high_low <= multiplicand[15:8] * multiplier[7:0];
    partial_low_high <= multiplicand[7:0] * multiplier[15:8];
    partial_high_high <= multiplicand[15:8] * multiplier[15:8];
  end

  // add byte products in pairs
  always_ff @(posedge clk) begin
    sum_low <= {8'd0, partial_low_low} + {partial_high_low, 8'd0};
    sum_high <= {8'd0, partial_low_high} + {partial_high_high, 8'd0};
  end

  // Add the halves, or take the replacement that the caller decides two cycles after the operands.
  always_ff @(posedge clk) begin
    if (replace) begin
      product <= replacement;
    end else begin
      product <= {8'd0, sum_low} + {sum_high, 8'd0};
    end
  end

endmodule
