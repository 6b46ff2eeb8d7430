// AXI4-Stream output with skid buffer

module axis_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_last,
  output logic        tvalid,
  input  logic        tready,
  output logic [63:0] tdata,
  output logic        tlast
);

  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        load;

  // The port leaves little time after tready, so tready only steers
  // register enables and in_ready comes straight from a register.
  assign load = tready | !tvalid;
  assign in_ready = !skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (load) begin
      tvalid <= skid_valid | in_valid;
      skid_valid <= 1'b0;
    end else if (in_valid & !skid_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // move data to the output
  always_ff @(posedge clk) begin
    if (load) begin
      tdata <= skid_valid ? skid_data : in_data;
      tlast <= skid_valid ? skid_last : in_last;
    end
  end

  // The skid register follows the input while it is empty, so that tready
  // steers the output register alone.
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= in_data;
      skid_last <= in_last;
    end
  end

endmodule
