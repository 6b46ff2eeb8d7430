// Packet staging buffer

module staging (
  input  logic        clk,
  input  logic        write,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read,
  input  logic [6:0]  read_addr,
  input  logic        hold,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;

  sram_2clk_128x64 u_sram (
    .wclk(clk),
    .write(write),
    .waddr(write_addr),
    .wdata(write_data),
    .rclk(clk),
    .read(read),
    .raddr(read_addr),
    .rdata(macro_data)
  );

  // register read data beside the macro
  always_ff @(posedge clk) begin
    if (!hold) begin
      read_data <= macro_data;
    end
  end

endmodule
