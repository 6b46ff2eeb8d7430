// Lane receiver

module lane_rx
  import tsmon_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        if_rst_n,
  input  logic [65:0] rx_data,
  input  logic [15:0] tick_gray,
  output logic        locked,
  output logic        buffer_write,
  output logic [63:0] buffer_data,
  output logic [1:0]  buffer_kind
);

  localparam logic [7:0] LANE_NUMBER = 8'(LANE);

  logic [65:0]  rx_current;
  logic [65:0]  rx_previous;
  logic [131:0] window;
  logic [6:0]   offset;
  logic [6:0]   slip_offset;
  logic [128:0] shifted_64;
  logic [96:0]  shifted_32;
  logic [80:0]  shifted_16;
  logic [72:0]  shifted_8;
  logic [68:0]  shifted_4;
  logic [66:0]  shifted_2;
  logic [65:0]  block;
  logic         header_valid;
  logic [5:0]   header_count;
  logic [4:0]   bad_count;
  logic [57:0]  history;
  logic [121:0] scrambled;
  logic [63:0]  payload;
  logic         is_data;
  logic         is_control;
  logic         is_idle;
  logic         is_marker;
  logic [15:0]  tick_synced;
  logic [15:0]  stamp;
  logic         tick_parity;
  logic         tick_changed;
  logic [2:0]   tick_age_count;
  logic [2:0]   tick_age;

  // register lane input
  always_ff @(posedge clk) begin
    rx_current <= rx_data;
    rx_previous <= rx_current;
  end

  // select block at offset, large steps first to keep each stage narrow
  assign window = {rx_current, rx_previous};
  assign shifted_64 = offset[6] ? 129'(window >> 64) : window[128:0];
  assign shifted_32 = offset[5] ? shifted_64[128:32] : shifted_64[96:0];
  assign shifted_16 = offset[4] ? shifted_32[96:16] : shifted_32[80:0];
  assign shifted_8 = offset[3] ? shifted_16[80:8] : shifted_16[72:0];
  assign shifted_4 = offset[2] ? shifted_8[72:4] : shifted_8[68:0];
  assign shifted_2 = offset[1] ? shifted_4[68:2] : shifted_4[66:0];
  assign block = offset[0] ? shifted_2[66:1] : shifted_2[65:0];

  // track block lock
  assign header_valid = block[0] ^ block[1];
  assign slip_offset = (offset == 7'd65) ? 7'd0 : offset + 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      offset <= '0;
      header_count <= '0;
      bad_count <= '0;
    end else if (!locked) begin
      bad_count <= '0;
      if (!header_valid) begin
        offset <= slip_offset;
        header_count <= '0;
      end else begin
        header_count <= header_count + 6'd1;
        if (header_count == 6'd63) begin
          locked <= 1'b1;
        end
      end
    end else begin
      header_count <= header_count + 6'd1;
      if (!header_valid && bad_count == 5'd15) begin
        locked <= 1'b0;
        offset <= slip_offset;
        header_count <= '0;
        bad_count <= '0;
      end else if (header_count == 6'd63) begin
        bad_count <= '0;
      end else if (!header_valid) begin
        bad_count <= bad_count + 5'd1;
      end
    end
  end

  // descramble x^58 + x^39 + 1
  assign scrambled = {block[65:2], history};

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      payload[i] = scrambled[58 + i] ^ scrambled[19 + i] ^ scrambled[i];
    end
  end

  always_ff @(posedge clk) begin
    history <= block[65:8];
  end

  // synchronize tick count
  gray_sync #(.WIDTH(16)) tick_sync (
    .clk(clk),
    .rst_n(if_rst_n),
    .gray_in(tick_gray),
    .gray_out(tick_synced)
  );

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      stamp[i] = ^(tick_synced >> i);
    end
  end

  // Count lane cycles since the synchronized count last stepped, which places the stamp within its
  // tick to 0.17 tick. Bit 0 of the count toggles at every step. The age stops at 7, which only the
  // first tick after a reset reaches.
  assign tick_changed = stamp[0] != tick_parity;
  assign tick_age = tick_changed ? 3'd0 : tick_age_count;

  always_ff @(posedge clk) begin
    if (!if_rst_n) begin
      tick_parity <= 1'b0;
      tick_age_count <= 3'd7;
    end else begin
      tick_parity <= stamp[0];
      if (tick_changed) begin
        tick_age_count <= 3'd1;
      end else if (tick_age_count != 3'd7) begin
        tick_age_count <= tick_age_count + 3'd1;
      end
    end
  end

  // classify block
  assign is_data = block[1:0] == 2'b10;
  assign is_control = block[1:0] == 2'b01;
  assign is_idle = payload == {56'd0, BLOCK_IDLE};
  assign is_marker = payload == {48'd0, LANE_NUMBER, BLOCK_MARKER};

  // The macro takes the block straight from this logic, which has most of the 6.4 ns period to spare.
  assign buffer_write = locked;

  always_comb begin
    if (is_control && is_marker) begin
      buffer_data = {29'd0, tick_age, stamp, LANE_NUMBER, BLOCK_MARKER};
    end else begin
      buffer_data = payload;
    end

    if (is_data) begin
      buffer_kind = KIND_DATA;
    end else if (is_control && is_idle) begin
      buffer_kind = KIND_IDLE;
    end else if (is_control && is_marker) begin
      buffer_kind = KIND_MARKER;
    end else begin
      buffer_kind = KIND_ERRORED;
    end
  end

endmodule
