// Sync search and byte rotation

module sync_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        take,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        word_errored,
  input  logic [31:0] word_time,
  input  logic        gap,
  input  logic        loss,
  output logic        sync_locked,
  output logic        gap_seen,
  output logic        out_valid,
  output logic        out_flush,
  output logic [63:0] out_data,
  output logic        out_errored_low,
  output logic        out_errored_high,
  output logic [31:0] out_time,
  output logic [5:0]  out_slot
);

  localparam logic [7:0] SYNC_BYTE = 8'h47;
  localparam logic [2:0] LOCK_COUNT = 3'd5;

  logic        in_valid;
  logic        in_flush;
  logic [63:0] in_data;
  logic        in_errored;
  logic [31:0] in_time;

  logic        locked;
  logic [1:0]  shift;
  logic [5:0]  slot;
  logic [63:0] previous_data;
  logic        previous_errored;

  logic [3:0]  hunt_active;
  logic [3:0]  hunt_high;
  logic [4:0]  hunt_distance [4];
  logic [2:0]  hunt_good [4];

  logic [7:0]  sync_found;
  logic [3:0]  hunt_check;
  logic [3:0]  hunt_pass;
  logic [3:0]  hunt_lock;
  logic        lock_found;
  logic [1:0]  lock_class;
  logic        lock_high;
  logic [5:0]  lock_slot;
  logic        framed;
  logic [127:0] window;
  logic [63:0] rotated;

  // register input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_flush <= 1'b1;
      gap_seen <= 1'b0;
    end else begin
      in_valid <= word_valid & take;
      in_flush <= gap | !take;
      gap_seen <= gap & take;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= word_data;
    in_errored <= word_errored;
    in_time <= word_time;
  end

  // compare every byte with the sync byte
  for (genvar b = 0; b < 8; b++) begin : g_sync
    assign sync_found[b] = in_data[8*b +: 8] == SYNC_BYTE;
  end

  // check candidates, one per byte offset modulo 4
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      hunt_check[c] = hunt_active[c] & (hunt_distance[c] == 5'd0);
      hunt_pass[c] = hunt_check[c] & (hunt_high[c] ? sync_found[c+4] : sync_found[c]);
      hunt_lock[c] = hunt_pass[c] & (hunt_good[c] == LOCK_COUNT - 3'd1);
    end
  end

  // pick the lowest class that locks
  always_comb begin
    lock_found = 1'b0;
    lock_class = 2'd0;
    lock_high = 1'b0;
    for (int c = 3; c >= 0; c--) begin
      if (hunt_lock[c]) begin
        lock_found = 1'b1;
        lock_class = 2'(c);
        lock_high = hunt_high[c];
      end
    end
  end

  // The first framed word follows the word of the fifth sync byte. Its slot
  // depends on where that packet lands after rotation by 5 + shift bytes.
  always_comb begin
    if (lock_class != 2'd0) begin
      lock_slot = lock_high ? 6'd0 : 6'd24;
    end else begin
      lock_slot = lock_high ? 6'd24 : 6'd1;
    end
  end

  // track lock and candidates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      hunt_active <= '0;
    end else if (in_flush | loss) begin
      locked <= 1'b0;
      hunt_active <= '0;
    end else if (in_valid) begin
      if (!locked & lock_found) begin
        locked <= 1'b1;
        hunt_active <= '0;
      end else if (!locked) begin
        for (int c = 0; c < 4; c++) begin
          if (!hunt_active[c] | (hunt_check[c] & !hunt_pass[c])) begin
            hunt_active[c] <= sync_found[c] | sync_found[c+4];
          end
        end
      end
    end
  end

  // advance candidate counters
  always_ff @(posedge clk) begin
    if (in_valid & !locked) begin
      for (int c = 0; c < 4; c++) begin
        if (!hunt_active[c] | (hunt_check[c] & !hunt_pass[c])) begin
          hunt_good[c] <= 3'd1;
          hunt_high[c] <= sync_found[c];
          hunt_distance[c] <= sync_found[c] ? 5'd22 : 5'd23;
        end else if (hunt_pass[c]) begin
          hunt_good[c] <= hunt_good[c] + 3'd1;
          hunt_high[c] <= !hunt_high[c];
          hunt_distance[c] <= hunt_high[c] ? 5'd23 : 5'd22;
        end else begin
          hunt_distance[c] <= hunt_distance[c] - 5'd1;
        end
      end
    end
  end

  // set rotation at lock and count slots
  always_ff @(posedge clk) begin
    if (in_valid) begin
      previous_data <= in_data;
      previous_errored <= in_errored;
      if (!locked & lock_found) begin
        shift <= lock_class + 2'd3;
        slot <= lock_slot;
      end else if (locked) begin
        slot <= (slot == 6'd46) ? 6'd0 : slot + 6'd1;
      end
    end
  end

  // rotate by 5 + shift bytes
  assign window = {in_data, previous_data};

  always_comb begin
    case (shift)
      2'd0: rotated = window[103:40];
      2'd1: rotated = window[111:48];
      2'd2: rotated = window[119:56];
      default: rotated = window[127:64];
    endcase
  end

  assign framed = in_valid & locked & !loss & !in_flush;

  // register rotated word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_flush <= 1'b1;
    end else begin
      out_valid <= framed;
      out_flush <= in_flush;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= rotated;
    out_errored_low <= in_errored | (previous_errored & (shift != 2'd3));
    out_errored_high <= in_errored;
    out_time <= in_time;
    out_slot <= slot;
  end

  assign sync_locked = locked;

endmodule
