// Capture frame reader

module capture
  import tsmon_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        verdict_valid,
  input  verdict_t    verdict,
  input  logic        stage_write,
  input  logic [6:0]  stage_write_addr,
  output logic        stage_read,
  output logic [6:0]  stage_read_addr,
  output logic        stage_hold,
  input  logic [63:0] stage_read_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last,
  output logic        count_capture,
  output logic        count_capture_drop
);

  // copy the core reset for this unit
  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  localparam int QUEUE_DEPTH = 4;
  localparam logic [6:0] PACKET_WORDS = 7'd24;
  localparam logic [6:0] LATE_WORDS = 7'd48;

  // watch the writer
  logic [6:0] write_next;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      write_next <= 7'd0;
    end else if (stage_write) begin
      write_next <= stage_write_addr + 7'd1;
    end
  end

  // queue verdicts
  logic [6:0] queue_addr [QUEUE_DEPTH];
  logic       queue_half [QUEUE_DEPTH];
  trailer_t [0:QUEUE_DEPTH-1] queue_trailer;
  logic       queue_stale [QUEUE_DEPTH];
  logic [1:0] queue_read;
  logic [1:0] queue_write;
  logic [2:0] queue_count;
  logic       queue_full;
  logic       push_request;
  logic       push;
  logic       pop;
  logic       full_drop;
  logic [6:0] arrival_distance;
  logic       arrival_stale;
  trailer_t   arrival_trailer;
  logic [6:0] head_addr;
  logic       head_half;
  trailer_t   head_trailer;
  logic       head_stale;
  logic       load_request;

  assign push_request = verdict_valid & verdict.capture;
  assign queue_full = queue_count == 3'(QUEUE_DEPTH);
  assign pop = load_request & (queue_count != 3'd0);
  assign push = push_request & (!queue_full | pop);
  assign full_drop = push_request & queue_full & !pop;

  // An engine in time sees the writer 24 to 47 words past the first word.
  // Any other distance means the verdict is late and its packet may be
  // overwritten, which the 7-bit address cannot tell apart.
  assign arrival_distance = write_next - verdict.stage_addr;
  assign arrival_stale = (arrival_distance < PACKET_WORDS)
                       | (arrival_distance >= LATE_WORDS)
                       | (stage_write & (stage_write_addr == verdict.stage_addr));

  always_comb begin
    arrival_trailer = '0;
    arrival_trailer.reason = verdict.reason;
    arrival_trailer.sequence_number = verdict.sequence_number;
    arrival_trailer.flags[TRAILER_EVENTS_LOST] = verdict.events_lost;
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      queue_read <= 2'd0;
      queue_write <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  // mark entries whose first word the writer reaches
  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (stage_write & (stage_write_addr == queue_addr[i])) begin
        queue_stale[i] <= 1'b1;
      end
    end
    if (push) begin
      queue_addr[queue_write] <= verdict.stage_addr;
      queue_half[queue_write] <= verdict.stage_half;
      queue_trailer[queue_write] <= arrival_trailer;
      queue_stale[queue_write] <= arrival_stale;
    end
  end

  assign head_addr = queue_addr[queue_read];
  assign head_half = queue_half[queue_read];
  assign head_trailer = queue_trailer[queue_read];
  assign head_stale = queue_stale[queue_read] | (stage_write & (stage_write_addr == head_addr));

  // sequence frame reads
  logic       frame_active;
  logic       frame_half;
  trailer_t   frame_trailer;
  logic [6:0] read_pointer;
  logic [4:0] reads_left;
  logic       skip_beat;
  logic       overrun;
  logic [6:0] held_addr;
  logic       held_current;
  logic       advance;
  logic       hit;
  logic       emit;
  logic       emit_overrun;
  logic       emit_read;
  logic       emit_last;
  logic       frame_end;
  logic       load_drop;
  logic       load_frame;
  logic [6:0] held_next_addr;
  logic       held_next_current;
  logic       reuse;

  // A write to the next word blocks its read and sets overrun, and the
  // overrun beat follows in the next token. This keeps the compare off the
  // path from the end of a frame to the start of the next.
  assign advance = out_ready | !out_valid;
  assign hit = frame_active & (reads_left != 5'd0) & stage_write & (stage_write_addr == read_pointer);
  assign emit = frame_active & advance & (overrun | (reads_left == 5'd0) | !hit);
  assign emit_overrun = emit & overrun;
  assign emit_read = emit & !overrun & (reads_left != 5'd0);
  assign emit_last = emit_overrun
                   | (emit & (reads_left == 5'd0))
                   | (emit_read & !frame_half & (reads_left == 5'd1));
  assign frame_end = emit & emit_last;
  assign load_request = !frame_active | frame_end;
  assign load_drop = pop & head_stale;
  assign load_frame = pop & !head_stale;

  // The shared word of two adjacent packets is read once when the second
  // frame follows at once. This keeps back-to-back frames at 24 cycles.
  assign held_next_addr = emit_read ? read_pointer : held_addr;
  assign held_next_current = emit_read
                           | (held_current & !(stage_write & (stage_write_addr == held_addr)));
  assign reuse = head_half & held_next_current & (held_next_addr == head_addr);

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      frame_active <= 1'b0;
      overrun <= 1'b0;
      held_current <= 1'b0;
    end else begin
      held_current <= held_next_current;
      if (load_frame) begin
        frame_active <= 1'b1;
        overrun <= 1'b0;
      end else begin
        if (frame_end) begin
          frame_active <= 1'b0;
        end
        if (frame_end) begin
          overrun <= 1'b0;
        end else if (hit) begin
          overrun <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    held_addr <= held_next_addr;
    if (load_frame) begin
      frame_half <= head_half;
      frame_trailer <= head_trailer;
      read_pointer <= reuse ? head_addr + 7'd1 : head_addr;
      reads_left <= reuse ? 5'd23 : 5'd24;
      skip_beat <= head_half & !reuse;
    end else if (emit_read) begin
      read_pointer <= read_pointer + 7'd1;
      reads_left <= reads_left - 5'd1;
      skip_beat <= 1'b0;
    end
  end

  assign stage_read = emit_read;
  assign stage_read_addr = read_pointer;
  assign stage_hold = !advance;

  // carry tokens beside the macro and read register
  logic     token1_valid;
  logic     token1_read;
  logic     token1_beat;
  logic     token1_half;
  logic     token1_last;
  logic     token1_overrun;
  trailer_t token1_trailer;
  logic     token2_valid;
  logic     token2_read;
  logic     token2_beat;
  logic     token2_half;
  logic     token2_last;
  logic     token2_overrun;
  trailer_t token2_trailer;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      token1_valid <= 1'b0;
      token2_valid <= 1'b0;
    end else if (advance) begin
      token1_valid <= emit;
      token2_valid <= token1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      token1_read <= emit_read;
      token1_beat <= !(emit_read & skip_beat);
      token1_half <= frame_half;
      token1_last <= emit_last;
      token1_overrun <= emit_overrun;
      token1_trailer <= frame_trailer;
      token2_read <= token1_read;
      token2_beat <= token1_beat;
      token2_half <= token1_half;
      token2_last <= token1_last;
      token2_overrun <= token1_overrun;
      token2_trailer <= token1_trailer;
    end
  end

  // form beats
  logic [31:0] held_high;
  logic [63:0] beat;
  logic        out_overrun;
  trailer_t    overrun_trailer;

  always_comb begin
    overrun_trailer = token2_trailer;
    overrun_trailer.flags[TRAILER_OVERRUN] = 1'b1;
  end

  always_comb begin
    if (token2_overrun) begin
      beat = {overrun_trailer, 32'd0};
    end else if (token2_half & token2_last) begin
      beat = {token2_trailer, held_high};
    end else if (token2_half) begin
      beat = {stage_read_data[31:0], held_high};
    end else if (token2_last) begin
      beat = {token2_trailer, stage_read_data[31:0]};
    end else begin
      beat = stage_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= token2_valid & token2_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_data <= beat;
      out_last <= token2_last;
      out_overrun <= token2_overrun;
      if (token2_valid & token2_read) begin
        held_high <= stage_read_data[63:32];
      end
    end
  end

  // count frames and drops
  logic       frame_sent;
  logic       frame_cut;
  logic [1:0] drop_events;
  logic [2:0] drop_backlog;
  logic [2:0] drop_total;

  assign frame_sent = out_valid & out_ready & out_last;
  assign frame_cut = frame_sent & out_overrun;
  assign drop_events = 2'(full_drop) + 2'(load_drop) + 2'(frame_cut);
  assign drop_total = drop_backlog + 3'(drop_events);

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      count_capture <= 1'b0;
      count_capture_drop <= 1'b0;
      drop_backlog <= 3'd0;
    end else begin
      count_capture <= frame_sent & !out_overrun;
      count_capture_drop <= drop_total != 3'd0;
      drop_backlog <= (drop_total != 3'd0) ? drop_total - 3'd1 : 3'd0;
    end
  end

endmodule
