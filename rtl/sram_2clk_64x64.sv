// Two-clock 64x64 register file

module sram_2clk_64x64 (
  input  logic        wclk,
  input  logic        write,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        read,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  fakeregfile_64x64 macro (
    .wclk(wclk),
    .wen_in(write),
    .waddr_in(waddr),
    .wdata_in(wdata),
    .wmask_in({64{1'b1}}),
    .rclk(rclk),
    .ren_in(read),
    .raddr_in(raddr),
    .rdata_out(rdata)
  );

endmodule
