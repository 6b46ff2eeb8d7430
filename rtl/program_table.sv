// Program offset table

module program_table (
  input  logic        clk,
  input  logic        clear,
  input  logic [4:0]  clear_row,
  input  logic        read,
  input  logic [4:0]  read_program,
  output logic [45:0] table_data,
  input  logic [4:0]  candidate_program,
  input  logic        state_held,
  input  logic [4:0]  arriving_program,
  output logic [15:0] drift,
  output logic [21:0] arrival_low,
  input  logic        write,
  input  logic [4:0]  write_program,
  input  logic [45:0] write_table,
  input  logic [15:0] write_drift,
  input  logic [21:0] write_arrival_low
);

  logic [15:0] drift_array [0:31];
  logic [21:0] arrival_array [0:31];
  logic        macro_enable;
  logic        macro_write;
  logic [4:0]  macro_address;
  logic [45:0] macro_wdata;
  logic        array_clear;
  logic        array_write;

  // Register the single port a cycle ahead of its access, with clear before write before read.
  always_ff @(posedge clk) begin
    macro_enable <= clear | write | read;
    macro_write <= clear | write;
    macro_address <= clear ? clear_row : (write ? write_program : read_program);
    macro_wdata <= clear ? 46'd0 : write_table;
    array_clear <= clear;
    array_write <= write;
  end

  sram_32x46 offsets (
    .clk(clk),
    .enable(macro_enable),
    .write(macro_write),
    .addr(macro_address),
    .wdata(macro_wdata),
    .rdata(table_data)
  );

  // update drift and the low bits of the last arrival with the macro write
  always_ff @(posedge clk) begin
    if (array_clear) begin
      drift_array[macro_address] <= 16'd0;
      arrival_array[macro_address] <= 22'd0;
    end else if (array_write) begin
      drift_array[macro_address] <= write_drift;
      arrival_array[macro_address] <= write_arrival_low;
    end
  end

  // The one-hot select follows the candidate in every cycle, so that it names the
  // held program whenever state_held is high.
  logic [31:0] held_pick;
  logic [15:0] held_drift;
  logic [21:0] held_arrival_low;

  always_ff @(posedge clk) begin
    held_pick <= 32'd1 << candidate_program;
  end

  // Read the held and the arriving program in parallel, so that only the last
  // multiplexer waits on the hold flag.
  always_comb begin
    held_drift = 16'd0;
    held_arrival_low = 22'd0;
    for (int n = 0; n < 32; n++) begin
      held_drift = held_drift | ({16{held_pick[n]}} & drift_array[n]);
      held_arrival_low = held_arrival_low | ({22{held_pick[n]}} & arrival_array[n]);
    end
  end

  assign drift = state_held ? held_drift : drift_array[arriving_program];
  assign arrival_low = state_held ? held_arrival_low : arrival_array[arriving_program];

endmodule
