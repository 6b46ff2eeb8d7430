// tsmon top level

module tsmon
  import tsmon_pkg::*;
#(
  parameter int EVENT_DEPTH = 16
) (
  // lane 0
  input  logic        rx_clk0,
  input  logic        rx_rst_n0,
  input  logic [65:0] rx_data0,

  // lane 1
  input  logic        rx_clk1,
  input  logic        rx_rst_n1,
  input  logic [65:0] rx_data1,

  // lane 2
  input  logic        rx_clk2,
  input  logic        rx_rst_n2,
  input  logic [65:0] rx_data2,

  // lane 3
  input  logic        rx_clk3,
  input  logic        rx_rst_n3,
  input  logic [65:0] rx_data3,

  // core
  input  logic        core_clk,
  input  logic        core_rst_n,

  // event stream
  output logic [63:0] evt_tdata,
  output logic        evt_tvalid,
  output logic        evt_tlast,
  input  logic        evt_tready,

  // capture stream
  output logic [63:0] cap_tdata,
  output logic        cap_tvalid,
  output logic        cap_tlast,
  input  logic        cap_tready,

  // register ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,

  // test
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

endmodule
