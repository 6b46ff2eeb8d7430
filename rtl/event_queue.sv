// Event record queue

module event_queue
  import tsmon_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // from the context engine
  input  logic          event_push,
  input  event_record_t event_record,
  input  logic          event_push_reserved,
  input  logic          event_reserve,
  input  logic          event_release,
  output logic          event_space,

  // to the event stream port
  output logic          in_valid,
  input  logic          in_ready,
  output logic [63:0]   in_data,
  output logic          in_last
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(DEPTH - 1);
  localparam logic [COUNT_BITS:0] FULL = (COUNT_BITS + 1)'(DEPTH);

  logic [255:0]          entry [DEPTH];
  logic [INDEX_BITS-1:0] write_index;
  logic [1:0]            beat;
  logic [4*DEPTH-1:0]    slot;
  logic [COUNT_BITS-1:0] used;
  logic [COUNT_BITS-1:0] reserved;
  logic [31:0]           record_count;
  logic                  counted;
  logic [31:0]           sequence_number;
  logic                  lost;

  logic                  full;
  logic                  accept;
  logic                  pop;
  logic                  grant_reservation;
  logic [1:0]            returned;
  logic [COUNT_BITS:0]   available;
  logic [COUNT_BITS-1:0] used_next;
  logic [COUNT_BITS-1:0] reserved_next;
  event_record_t         stored;

  // accept a push while an entry is free
  assign full = used == COUNT_BITS'(DEPTH);
  assign accept = event_push && !full;
  assign pop = in_valid && in_ready && beat == 2'd3;

  // number the record and carry a loss into it
  // The count of the previous cycle's push is added here, so the push input
  // only reaches a one-bit register and not the 32-bit carry chain.
  assign sequence_number = record_count + 32'(counted);

  always_comb begin
    stored = event_record;
    stored.sequence_number = sequence_number;
    stored.flags[FLAG_EVENTS_LOST] = event_record.flags[FLAG_EVENTS_LOST] || lost;
  end

  // store each record through its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [255:0] data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && write_index == INDEX_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= stored;
    end

    assign entry[i] = data;
  end

  // copy the core reset for this unit
  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // move the pointers
  // The copy releases a cycle after rst_n. A push in that first cycle must still be stored
  // and counted, so the reset branch takes it whenever rst_n is already high.
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      write_index <= INDEX_BITS'(rst_n & accept);
      beat <= 2'd0;
      record_count <= 32'd0;
      counted <= rst_n & accept;
      lost <= 1'b0;
    end else begin
      record_count <= sequence_number;
      counted <= accept;
      if (accept) begin
        write_index <= write_index == LAST_INDEX ? '0 : write_index + 1'b1;
        lost <= 1'b0;
      end else if (event_push) begin
        lost <= 1'b1;
      end
      if (in_valid && in_ready) begin
        beat <= beat + 2'd1;
      end
    end
  end

  // count entries and reservations
  assign grant_reservation = event_reserve && event_space;
  assign returned = 2'(event_push && event_push_reserved) + 2'(event_release);
  assign available = (COUNT_BITS + 1)'(reserved) + (COUNT_BITS + 1)'(grant_reservation);

  always_comb begin
    used_next = used;
    if (accept && !pop) begin
      used_next = used + 1'b1;
    end else if (pop && !accept) begin
      used_next = used - 1'b1;
    end
  end

  // return a reservation only if one is held
  always_comb begin
    if (available > (COUNT_BITS + 1)'(returned)) begin
      reserved_next = COUNT_BITS'(available - (COUNT_BITS + 1)'(returned));
    end else begin
      reserved_next = '0;
    end
  end

  // The occupancy and the space take rst_n directly, so that in_valid and event_space
  // are low from the first edge of a reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      event_space <= 1'b0;
    end else begin
      used <= used_next;
      event_space <= (COUNT_BITS + 1)'(used_next) + (COUNT_BITS + 1)'(reserved_next) < FULL;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved_next;
    end
  end

  // step a one-hot beat select through the entries
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      slot <= (4 * DEPTH)'(1);
    end else if (in_valid && in_ready) begin
      slot <= {slot[4*DEPTH-2:0], slot[4*DEPTH-1]};
    end
  end

  // present the oldest record, beat 0 first
  // The select is one-hot and registered because a binary index would fan out
  // to every stored bit and set the critical path.
  always_comb begin
    in_data = 64'd0;
    for (int k = 0; k < 4 * DEPTH; k++) begin
      in_data = in_data | ({64{slot[k]}} & entry[k / 4][64 * (k % 4) +: 64]);
    end
  end

  assign in_valid = used != '0;
  assign in_last = beat == 2'd3;

endmodule
