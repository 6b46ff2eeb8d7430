// Scrambled SRAM models for the scan shift simulation

// Each model reads and writes as the one in macros/, and in addition replaces its read data eight
// times and its whole contents once in every 10 ns scan cycle, whatever its clock does.

module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] memory [0:255];
  integer row;

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

  // scramble read data and contents
  always begin
    #1.25;
    rd_out = {$urandom, $urandom, $urandom, $urandom};
  end
  always begin
    #10;
    for (row = 0; row < 256; row = row + 1) begin
      memory[row] = {$urandom, $urandom, $urandom, $urandom};
    end
  end

endmodule

module fakeram_256x64 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [63:0]  wd_in,
  output reg  [63:0]  rd_out
);

  reg [63:0] memory [0:255];
  integer row;

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

  // scramble read data and contents
  always begin
    #1.25;
    rd_out = {$urandom, $urandom};
  end
  always begin
    #10;
    for (row = 0; row < 256; row = row + 1) begin
      memory[row] = {$urandom, $urandom};
    end
  end

endmodule

module fakeram_32x46 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [4:0]   addr_in,
  input  wire [45:0]  wd_in,
  output reg  [45:0]  rd_out
);

  reg [45:0] memory [0:31];
  integer row;

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

  // scramble read data and contents
  always begin
    #1.25;
    rd_out = {$urandom, $urandom};
  end
  always begin
    #10;
    for (row = 0; row < 32; row = row + 1) begin
      memory[row] = {$urandom, $urandom};
    end
  end

endmodule

module fakeregfile_128x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] memory [0:127];
  integer row;

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // scramble read data and contents
  always begin
    #1.25;
    rdata_out = {$urandom, $urandom};
  end
  always begin
    #10;
    for (row = 0; row < 128; row = row + 1) begin
      memory[row] = {$urandom, $urandom};
    end
  end

endmodule

module fakeregfile_64x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] memory [0:63];
  integer row;

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // scramble read data and contents
  always begin
    #1.25;
    rdata_out = {$urandom, $urandom};
  end
  always begin
    #10;
    for (row = 0; row < 64; row = row + 1) begin
      memory[row] = {$urandom, $urandom};
    end
  end

endmodule
