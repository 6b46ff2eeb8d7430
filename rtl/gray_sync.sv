// Gray code synchronizer

module gray_sync #(
  parameter int WIDTH = 7
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] gray_in,
  output logic [WIDTH-1:0] gray_out
);

  // Only one bit of gray_in changes per source clock, so each sample is the old or the new code.
  sync_2ff #(.WIDTH(WIDTH)) stages (
    .clk(clk),
    .rst_n(rst_n),
    .d(gray_in),
    .q(gray_out)
  );

endmodule
