// Context engine

module context_engine
  import tsmon_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  core_config_t    cfg,
  input  profile_t [15:0] profiles,
  input  logic [31:0]     local_time,
  input  logic            desc_valid,
  input  descriptor_t     desc,
  input  logic            desc_soon,
  input  logic            parser_ctx_valid,
  input  logic [9:0]      parser_ctx,
  output logic            ready,
  output logic            verdict_valid,
  output verdict_t        verdict,
  output logic            event_push,
  output event_record_t   event_record,
  output logic            event_push_reserved,
  output logic            event_reserve,
  output logic            event_release,
  input  logic            event_space,
  output logic            count_event_drop
);

  // copy the core reset for this unit
  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // fields that travel with an operation to C10
  typedef struct packed {
    logic        packet;
    logic        sweep;
    logic        entry;
    logic        gap;
    logic [9:0]  context_id;
    logic [4:0]  program_number;
    logic [3:0]  cc;
    logic        tei;
    logic        has_payload;
    logic        discontinuity;
    logic [7:0]  es_bytes;
    logic [31:0] time_ticks;
    logic [3:0]  epoch;
    logic [6:0]  stage_addr;
    logic        stage_half;
  } operation_t;

  // fields used only up to C4
  typedef struct packed {
    logic        forward;
    logic        sweep_borrow;
    logic [3:0]  profile;
    logic        pcr_valid;
    logic [31:0] pcr;
    logic        unit_valid;
    logic [31:0] unit_time;
  } front_t;

  // descriptor fields that the engine uses
  typedef struct packed {
    logic        gap;
    logic [9:0]  context_id;
    logic [4:0]  program_number;
    logic [3:0]  profile;
    logic [3:0]  cc;
    logic        tei;
    logic        has_payload;
    logic        discontinuity;
    logic        pcr_valid;
    logic [31:0] pcr;
    logic        unit_valid;
    logic [31:0] unit_time;
    logic [7:0]  es_bytes;
    logic [31:0] arrival;
    logic [3:0]  epoch;
    logic [6:0]  stage_addr;
    logic        stage_half;
  } request_t;

  localparam int LAST = 10;

  operation_t [1:LAST] op;
  front_t [1:4] front;
  logic [LAST:1] stage_valid;
  logic [LAST:1] stage_bank;
  logic [LAST:1] stage_unreserved;

  // classify stages
  always_comb begin
    for (int k = 1; k <= LAST; k++) begin
      stage_bank[k] = stage_valid[k] & (op[k].packet | op[k].sweep);
      stage_unreserved[k] = stage_valid[k] & ~op[k].entry;
    end
  end

  // clear the banks after reset

  logic [8:0] clear_row;
  logic       clearing;
  logic [8:0] clear_row_next;
  logic       clearing_next;

  // The SRAM inputs are registered, so their controls are formed a cycle ahead.
  assign clearing_next = ~rst_n | (clearing & (clear_row != 9'd255));
  assign clear_row_next = ~rst_n ? 9'd0 : (clearing ? clear_row + 9'd1 : clear_row);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_row <= 9'd0;
      clearing <= 1'b1;
      ready <= 1'b0;
    end else if (clearing) begin
      clear_row <= clear_row + 9'd1;
      if (clear_row == 9'd255) begin
        clearing <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  // C0 issue

  request_t    arriving;
  request_t    held;
  logic        held_valid;
  request_t    candidate;
  logic        candidate_valid;
  logic        packet_blocked;
  logic        packet_forward;
  logic        issue_packet;
  logic [9:0]  sweep_pointer;
  logic [5:0]  sweep_timer;
  logic        sweep_due;
  logic [12:0] sweep_wait;
  logic        sweep_unheld;
  logic        sweep_skip;
  logic        sweep_blocked;
  logic        sweep_forward;
  logic        unreserved_late;
  logic        issue_sweep;
  logic [3:0]  current_epoch;
  logic [16:0] sweep_time_low;
  operation_t  issue_op;
  front_t      issue_front;
  logic        issue_valid;

  // merge the access unit time before holding
  always_comb begin
    arriving.gap = desc.gap;
    arriving.context_id = desc.context_id;
    arriving.program_number = desc.program_number;
    arriving.profile = desc.profile;
    arriving.cc = desc.cc;
    arriving.tei = desc.tei;
    arriving.has_payload = desc.has_payload;
    arriving.discontinuity = desc.discontinuity;
    arriving.pcr_valid = desc.pcr_valid;
    arriving.pcr = desc.pcr;
    arriving.unit_valid = desc.pusi & (desc.dts_valid | desc.pts_valid);
    arriving.unit_time = desc.dts_valid ? desc.dts : desc.pts;
    arriving.es_bytes = desc.es_bytes;
    arriving.arrival = desc.arrival;
    arriving.epoch = desc.gap_epoch;
    arriving.stage_addr = desc.stage_addr;
    arriving.stage_half = desc.stage_half;
  end

  assign candidate = held_valid ? held : arriving;
  assign candidate_valid = held_valid | (desc_valid & ready);

  // check older operations on the same context or bank
  always_comb begin
    packet_blocked = 1'b0;
    sweep_blocked = 1'b0;
    for (int k = 1; k <= 8; k++) begin
      if (stage_bank[k] && op[k].context_id == candidate.context_id) begin
        packet_blocked = 1'b1;
      end
      if (stage_bank[k] && op[k].context_id == sweep_pointer) begin
        sweep_blocked = 1'b1;
      end
    end
    packet_forward = stage_bank[9] && op[9].context_id == candidate.context_id;
    sweep_forward = stage_bank[9] && op[9].context_id == sweep_pointer;
    if (stage_bank[9] && op[9].context_id[1:0] == candidate.context_id[1:0] && !packet_forward) begin
      packet_blocked = 1'b1;
    end
    if (stage_bank[9] && op[9].context_id[1:0] == sweep_pointer[1:0] && !sweep_forward) begin
      sweep_blocked = 1'b1;
    end
  end

  // a reserved entry must never be taken by a record decided in C8 to C10
  assign unreserved_late = stage_unreserved[8] | stage_unreserved[9] | stage_unreserved[10];
  assign sweep_due = sweep_timer == 6'd63;
  assign sweep_skip = sweep_due & parser_ctx_valid & (parser_ctx == sweep_pointer);
  // An operation without a reserved entry never issues in the cycle after another one. Its
  // record decision in C9 would come one cycle after the first one's, and event_space shows a
  // push only two cycles after its decision, so both records could claim the last free entry.
  assign issue_packet = candidate_valid & (candidate.gap | ~packet_blocked) & ~stage_unreserved[1];
  // A due sweep waits for a free queue entry for 4,096 cycles at most, then issues without one,
  // so that every context is updated within a bounded time whatever the event port does.
  assign sweep_unheld = event_space | (sweep_wait[12] & ~stage_unreserved[1]);
  assign issue_sweep = ready & ~candidate_valid & ~desc_soon & ~unreserved_late & sweep_due & ~sweep_skip & ~sweep_blocked & sweep_unheld;

  // The sweep time is local time less the lag. Its upper half takes the borrow in C1.
  assign sweep_time_low = {1'b0, local_time[15:0]} - {1'b0, cfg.sweep_lag};

  // build the issued operation
  always_comb begin
    issue_op = '0;
    issue_front = '0;
    issue_valid = issue_packet | issue_sweep;
    if (issue_packet) begin
      issue_op.packet = ~candidate.gap;
      issue_op.gap = candidate.gap;
      issue_op.context_id = candidate.gap ? 10'd0 : candidate.context_id;
      issue_op.program_number = candidate.gap ? 5'd0 : candidate.program_number;
      issue_op.cc = candidate.cc;
      issue_op.tei = candidate.tei;
      issue_op.has_payload = candidate.has_payload;
      issue_op.discontinuity = candidate.discontinuity;
      issue_op.es_bytes = candidate.es_bytes;
      issue_front.pcr = candidate.pcr;
      issue_op.time_ticks = candidate.arrival;
      issue_op.epoch = candidate.epoch;
      issue_op.stage_addr = candidate.stage_addr;
      issue_op.stage_half = candidate.stage_half;
      issue_front.forward = ~candidate.gap & packet_forward;
      issue_front.profile = candidate.profile;
      issue_front.pcr_valid = candidate.pcr_valid;
      issue_front.unit_valid = candidate.unit_valid;
      issue_front.unit_time = candidate.unit_time;
    end else begin
      issue_op.sweep = 1'b1;
      issue_op.entry = event_space;
      issue_op.context_id = sweep_pointer;
      issue_op.time_ticks = {local_time[31:16], sweep_time_low[15:0]};
      issue_op.epoch = current_epoch;
      issue_front.forward = sweep_forward;
      issue_front.sweep_borrow = sweep_time_low[16];
    end
  end

  // hold a packet that must wait
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      held_valid <= 1'b0;
    end else if (candidate_valid && !issue_packet) begin
      held_valid <= 1'b1;
    end else begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_valid && !issue_packet) begin
      held <= candidate;
    end
  end

  // advance the sweep
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      sweep_pointer <= 10'd0;
      sweep_timer <= 6'd0;
      sweep_wait <= 13'd0;
      current_epoch <= 4'd0;
      event_reserve <= 1'b0;
    end else begin
      event_reserve <= issue_sweep & event_space;
      if (issue_sweep) begin
        sweep_pointer <= sweep_pointer + 10'd1;
        sweep_timer <= 6'd0;
        sweep_wait <= 13'd0;
      end else begin
        if (sweep_due && !sweep_wait[12]) begin
          sweep_wait <= sweep_wait + 13'd1;
        end
        if (sweep_skip) begin
          sweep_pointer <= sweep_pointer + 10'd1;
        end
        if (ready && !sweep_due) begin
          sweep_timer <= sweep_timer + 6'd1;
        end
      end
      if (desc_valid && ready) begin
        current_epoch <= desc.gap_epoch;
      end
    end
  end

  // move operations down the pipeline
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST-1:1], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    op[1] <= issue_op;
    front[1] <= issue_front;
    for (int k = 2; k <= LAST; k++) begin
      op[k] <= op[k-1];
    end
    op[2].time_ticks[31:16] <= op[1].time_ticks[31:16] - {15'd0, front[1].sweep_borrow};
    for (int k = 2; k <= 4; k++) begin
      front[k] <= front[k-1];
    end
  end

  // C1 bank access

  logic [3:0]   bank_enable;
  logic [3:0]   bank_write;
  logic [7:0]   bank_address [0:3];
  logic [127:0] fill_rdata [0:3];
  logic [63:0]  timing_rdata [0:3];
  logic [127:0] write_fill;
  logic [63:0]  write_timing;

  // register the port of each bank, shared between clear, write-back and read
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      logic read_bank;
      logic write_this_bank;
      read_bank = issue_valid && (issue_op.packet || issue_op.sweep) && !issue_front.forward && issue_op.context_id[1:0] == 2'(b);
      write_this_bank = stage_bank[9] && op[9].context_id[1:0] == 2'(b);
      if (clearing_next) begin
        bank_enable[b] <= 1'b1;
        bank_write[b] <= 1'b1;
        bank_address[b] <= clear_row_next[7:0];
      end else begin
        bank_enable[b] <= read_bank | write_this_bank;
        bank_write[b] <= write_this_bank;
        bank_address[b] <= write_this_bank ? op[9].context_id[9:2] : issue_op.context_id[9:2];
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : banks
    sram_256x128 fill_bank (
      .clk(clk),
      .enable(bank_enable[b]),
      .write(bank_write[b]),
      .addr(bank_address[b]),
      .wdata(write_fill),
      .rdata(fill_rdata[b])
    );

    sram_256x64 timing_bank (
      .clk(clk),
      .enable(bank_enable[b]),
      .write(bank_write[b]),
      .addr(bank_address[b]),
      .wdata(write_timing),
      .rdata(timing_rdata[b])
    );
  end

  // The program table word is read in C1 and written in C10. The drift and the low arrival bits
  // are read in C0, so that the drift multiply can start in C2.
  logic [45:0] table_data;
  logic [15:0] drift_data;
  logic [21:0] arrival_low_data;
  logic [45:0] write_table;
  logic [15:0] write_drift;
  logic [21:0] write_arrival_low;

  logic [15:0] c1_drift;
  logic [21:0] c1_arrival_low;

  always_ff @(posedge clk) begin
    c1_drift <= drift_data;
    c1_arrival_low <= arrival_low_data;
  end

  // C1 low halves of the PCR offset and the PCR interval

  logic [15:0] c2_measured_low;
  logic        c2_measured_borrow;
  logic [21:0] c2_interval_low;
  logic        c2_interval_borrow;
  logic [15:0] c2_drift;

  always_ff @(posedge clk) begin
    {c2_measured_borrow, c2_measured_low} <= {1'b0, front[1].pcr[15:0]} - {1'b0, op[1].time_ticks[15:0]};
    {c2_interval_borrow, c2_interval_low} <= {1'b0, op[1].time_ticks[21:0]} - {1'b0, c1_arrival_low};
    c2_drift <= c1_drift;
  end

  // carry the drift to the update in C9
  logic [15:0] drift_pipe [3:9];

  always_ff @(posedge clk) begin
    drift_pipe[3] <= c2_drift;
    for (int k = 4; k <= 9; k++) begin
      drift_pipe[k] <= drift_pipe[k-1];
    end
  end

  // C2 bank read data, registered at the macros

  logic [127:0] c3_bank_fill [0:3];
  logic [63:0]  c3_bank_timing [0:3];
  logic [127:0] c2_forward_fill;
  logic [63:0]  c2_forward_timing;
  logic [127:0] c3_forward_fill;
  logic [63:0]  c3_forward_timing;
  logic [45:0]  c3_table;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      c3_bank_fill[b] <= fill_rdata[b];
      c3_bank_timing[b] <= timing_rdata[b];
    end
    c3_table <= table_data;
  end

  // C2 source select and the descriptor rates for C3
  logic [4:0]  c3_source;
  logic [4:0]  c3_source_state;
  logic [4:0]  c3_source_state_n;
  logic        c3_packet;
  logic [15:0] c3_descriptor_tb_rate;
  logic [15:0] c3_descriptor_mb_rate;

  // Register the one-hot source twice, one copy for the wide field select and one for the
  // epoch and profile id, so that neither decision waits on a long select net in C3. The
  // second copy is stored inverted, so that synthesis cannot merge the two.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      c3_source[b] <= !front[2].forward && op[2].context_id[1:0] == 2'(b);
      c3_source_state_n[b] <= front[2].forward || op[2].context_id[1:0] != 2'(b);
    end
    c3_source[4] <= front[2].forward;
    c3_source_state_n[4] <= !front[2].forward;
    c3_packet <= op[2].packet;
    c3_descriptor_tb_rate <= profiles[front[2].profile].tb_rate;
    c3_descriptor_mb_rate <= profiles[front[2].profile].mb_rate;
  end

  // A forwarded operation takes the write data of the operation that was in C10 during its C1.
  always_ff @(posedge clk) begin
    c2_forward_fill <= write_fill;
    c2_forward_timing <= write_timing;
    c3_forward_fill <= c2_forward_fill;
    c3_forward_timing <= c2_forward_timing;
  end

  // C2 PCR offset, interval scale and the drift multiply

  logic [31:0] c3_measured;
  logic [21:0] c3_interval_low;
  logic        c3_interval_borrow;
  logic [4:0]  interval_msb;
  logic [4:0]  c3_interval_msb;
  logic [5:0]  c3_mantissa;
  logic [15:0] c3_interval_scaled;
  logic [31:0] drift_product;

  // find the leading one of a short interval
  always_comb begin
    interval_msb = 5'd16;
    for (int j = 16; j <= 21; j++) begin
      if (c2_interval_low[j]) begin
        interval_msb = 5'(j);
      end
    end
  end

  always_ff @(posedge clk) begin
    c3_measured <= {front[2].pcr[31:16] - op[2].time_ticks[31:16] - {15'd0, c2_measured_borrow}, c2_measured_low};
    c3_interval_low <= c2_interval_low;
    c3_interval_borrow <= c2_interval_borrow;
    c3_interval_msb <= interval_msb;
    c3_mantissa <= 6'(c2_interval_low >> (interval_msb - 5'd5));
    c3_interval_scaled <= c2_interval_low[21:6];
  end

  // offset binary turns the signed drift into an unsigned operand
  rate_multiply drift_multiply (
    .clk(clk),
    .multiplicand(c2_drift ^ 16'h8000),
    .multiplier(c2_interval_low[21:6]),
    .replace(1'b0),
    .replacement(32'd0),
    .product(drift_product)
  );

  // C3 select the state of the context

  logic [127:0] c3_fill;
  logic [63:0]  c3_timing;
  logic         restart;
  logic [11:0]  s_tb;
  logic [21:0]  s_mb;
  logic [23:0]  s_eb;
  logic [23:0]  s_size0;
  logic [24:0]  s_delta1;
  logic [7:0]   s_es_new;
  logic [7:0]   s_es_old;
  logic [3:0]   s_cc;
  logic [1:0]   s_cc_state;
  logic [2:0]   s_slots;
  logic         s_limit;
  logic [18:0]  raw_last;
  logic [31:0]  raw_d0;
  logic [24:0]  raw_delta1;
  logic [31:0]  c3_time;
  logic [3:0]   cc_next;
  logic [1:0]   cc_state_next;
  logic         cc_error;
  logic         duplicate;
  logic [3:0]   profile_id;
  logic [3:0]   size_profile_id;
  logic [15:0]  c3_tb_rate;
  logic [15:0]  c3_mb_rate;

  assign c3_time = op[3].time_ticks;
  assign c3_source_state = ~c3_source_state_n;

  // select the state by the one-hot source
  always_comb begin
    c3_fill = {128{c3_source[4]}} & c3_forward_fill;
    c3_timing = {64{c3_source[4]}} & c3_forward_timing;
    for (int b = 0; b < 4; b++) begin
      c3_fill = c3_fill | ({128{c3_source[b]}} & c3_bank_fill[b]);
      c3_timing = c3_timing | ({64{c3_source[b]}} & c3_bank_timing[b]);
    end
  end

  // compare the epoch and take the stored profile id of every source in parallel
  logic [4:0] source_restart;
  logic [3:0] stored_profile_id;

  always_comb begin
    source_restart[4] = c3_forward_fill[127:124] != op[3].epoch;
    stored_profile_id = {4{c3_source_state[4]}} & c3_forward_fill[118:115];
    for (int b = 0; b < 4; b++) begin
      source_restart[b] = c3_bank_fill[b][127:124] != op[3].epoch;
      stored_profile_id = stored_profile_id | ({4{c3_source_state[b]}} & c3_bank_fill[b][118:115]);
    end
  end

  assign restart = |(c3_source_state & source_restart);
  assign raw_last = c3_timing[18:0];
  assign raw_d0 = c3_timing[63:32];
  assign raw_delta1 = c3_fill[106:82];

  // clear the context fields on another gap epoch
  always_comb begin
    if (restart) begin
      s_tb = '0;
      s_mb = '0;
      s_eb = '0;
      s_size0 = '0;
      s_delta1 = '0;
      s_es_new = '0;
      s_es_old = '0;
      s_cc = '0;
      s_cc_state = '0;
      s_slots = '0;
      s_limit = 1'b0;
    end else begin
      s_tb = c3_fill[11:0];
      s_mb = c3_fill[33:12];
      s_eb = c3_fill[57:34];
      s_size0 = c3_fill[81:58];
      s_delta1 = raw_delta1;
      s_es_new = c3_timing[26:19];
      s_es_old = c3_fill[114:107];
      s_cc = c3_timing[30:27];
      s_cc_state = c3_fill[120:119];
      s_slots = c3_fill[123:121];
      s_limit = c3_timing[31];
    end
  end

  // pick the descriptor, reset or stored profile
  // Only the rates are looked up here, because the TB and MB multiplies take them at the
  // start of C4. The sizes and the section flag are looked up in C4 through a second copy
  // of the profile id, formed from the wide field select so that it is not merged.
  always_comb begin
    if (c3_packet) begin
      profile_id = front[3].profile;
      size_profile_id = front[3].profile;
      c3_tb_rate = c3_descriptor_tb_rate;
      c3_mb_rate = c3_descriptor_mb_rate;
    end else if (restart) begin
      profile_id = '0;
      size_profile_id = '0;
      c3_tb_rate = profiles[0].tb_rate;
      c3_mb_rate = profiles[0].mb_rate;
    end else begin
      profile_id = stored_profile_id;
      size_profile_id = c3_fill[118:115];
      c3_tb_rate = profiles[stored_profile_id].tb_rate;
      c3_mb_rate = profiles[stored_profile_id].mb_rate;
    end
  end

  // check the continuity counter
  always_comb begin
    cc_next = s_cc;
    cc_state_next = s_cc_state;
    cc_error = 1'b0;
    duplicate = 1'b0;
    if (op[3].packet && op[3].has_payload && !op[3].tei) begin
      cc_next = op[3].cc;
      cc_state_next = 2'd1;
      if (s_cc_state == 2'd0 || op[3].discontinuity) begin
        cc_error = 1'b0;
      end else if (op[3].cc == s_cc + 4'd1) begin
        cc_error = 1'b0;
      end else if (op[3].cc == s_cc && s_cc_state == 2'd1) begin
        duplicate = 1'b1;
        cc_state_next = 2'd2;
      end else begin
        cc_error = 1'b1;
      end
    end
  end

  // C3 registers, low halves of the time differences
  logic        c4_restart;
  logic [11:0] c4_tb;
  logic [21:0] c4_mb;
  logic [23:0] c4_eb;
  logic [23:0] c4_size0;
  logic [24:0] c4_delta1;
  logic [7:0]  c4_es_new;
  logic [7:0]  c4_es_old;
  logic [2:0]  c4_slots;
  logic        c4_limit;
  logic [3:0]  c4_profile_id;
  logic [3:0]  c4_size_profile_id;
  logic [15:0] c4_tb_rate;
  logic [15:0] c4_mb_rate;
  logic [3:0]  c4_cc_next;
  logic [1:0]  c4_cc_state_next;
  logic [3:0]  c4_cc_expected;
  logic        c4_cc_error;
  logic        c4_duplicate;
  logic [18:0] c4_last;
  logic [12:0] c4_time_up;
  logic [31:0] c4_d0;
  logic [19:0] c4_since_last;
  logic [16:0] c4_since_d0_low;
  logic [16:0] c4_last_since_d0_low;
  logic [16:0] c4_d1_low;
  logic [16:0] c4_measured_offset_low;
  logic [16:0] c4_deadline_measured_low;
  logic [16:0] c4_deadline_table_low;
  logic [31:0] c4_measured;
  logic [31:0] c4_offset;
  logic [1:0]  c4_program_flags;
  logic [31:0] c4_interval;
  logic [4:0]  c4_interval_msb;
  logic [5:0]  c4_mantissa;

  always_ff @(posedge clk) begin
    c4_restart <= restart;
    c4_tb <= s_tb;
    c4_mb <= s_mb;
    c4_eb <= s_eb;
    c4_size0 <= s_size0;
    c4_delta1 <= s_delta1;
    c4_es_new <= s_es_new;
    c4_es_old <= s_es_old;
    c4_slots <= s_slots;
    c4_limit <= s_limit;
    c4_profile_id <= profile_id;
    c4_size_profile_id <= size_profile_id;
    c4_tb_rate <= c3_tb_rate;
    c4_mb_rate <= c3_mb_rate;
    c4_cc_next <= cc_next;
    c4_cc_state_next <= cc_state_next;
    c4_cc_expected <= s_cc + 4'd1;
    c4_cc_error <= cc_error;
    c4_duplicate <= duplicate;
    c4_last <= raw_last;
    c4_time_up <= c3_time[31:19] + 13'd1;
    c4_d0 <= raw_d0;
    c4_since_last <= {1'b0, c3_time[18:0]} - {1'b0, raw_last};
    c4_since_d0_low <= {1'b0, c3_time[15:0]} - {1'b0, raw_d0[15:0]};
    c4_last_since_d0_low <= {1'b0, raw_last[15:0]} - {1'b0, raw_d0[15:0]};
    c4_d1_low <= {1'b0, raw_d0[15:0]} + {1'b0, raw_delta1[15:0]};
    c4_measured_offset_low <= {1'b0, c3_measured[15:0]} - {1'b0, c3_table[15:0]};
    c4_deadline_measured_low <= {1'b0, front[3].unit_time[15:0]} - {1'b0, c3_measured[15:0]};
    c4_deadline_table_low <= {1'b0, front[3].unit_time[15:0]} - {1'b0, c3_table[15:0]};
    c4_measured <= c3_measured;
    c4_offset <= c3_table[31:0];
    c4_program_flags <= c3_table[33:32];
    c4_interval <= {c3_time[31:22] - c3_table[43:34] - {9'd0, c3_interval_borrow}, c3_interval_low};
    c4_interval_msb <= c3_interval_msb;
    c4_mantissa <= c3_mantissa;
  end

  // C4 sizes and section flag of the profile
  logic        c4_section;
  logic [19:0] c4_mb_size;
  logic [23:0] c4_eb_size;

  assign c4_section = profiles[c4_size_profile_id].section;
  assign c4_mb_size = profiles[c4_size_profile_id].mb_size;
  assign c4_eb_size = profiles[c4_size_profile_id].eb_size;

  // C4 upper halves

  logic [31:0] last_full;
  logic [15:0] since_d0_high;
  logic [15:0] last_since_d0_high;
  logic        earlier;
  logic        elapsed_zero;
  logic        elapsed_full;
  logic [31:0] age0;
  logic [31:0] time_eff;
  logic [31:0] d1;
  logic        pcr_do;
  logic [15:0] measured_offset_high;
  logic [15:0] deadline_high;
  logic [31:0] c4_time;

  assign c4_time = op[4].time_ticks;
  // Only bits [18:0] of the last update are stored. An earlier update time lies at most 2^18 ticks
  // ahead, so its upper bits are those of t, or of t + 2^19 when its lower bits are below t's.
  assign earlier = c4_since_last[18];
  assign last_full = {c4_since_last[19] ? c4_time[31:19] : c4_time_up, c4_last};
  assign since_d0_high = c4_time[31:16] - c4_d0[31:16] - {15'd0, c4_since_d0_low[16]};
  assign last_since_d0_high = last_full[31:16] - c4_d0[31:16] - {15'd0, c4_last_since_d0_low[16]};

  // A restarted context has last and d0 equal to the operation time, so its elapsed time and age are 0.
  assign elapsed_zero = c4_restart | earlier;
  assign elapsed_full = ~c4_restart & ~earlier & (c4_since_last[17:16] != 2'd0);
  assign age0 = c4_restart ? 32'd0 : (earlier ? {last_since_d0_high, c4_last_since_d0_low[15:0]} : {since_d0_high, c4_since_d0_low[15:0]});
  assign time_eff = (earlier && !c4_restart) ? last_full : c4_time;
  assign d1 = c4_restart ? c4_time : {c4_d0[31:16] + {7'd0, c4_delta1[24:16]} + {15'd0, c4_d1_low[16]}, c4_d1_low[15:0]};
  assign pcr_do = op[4].packet & front[4].pcr_valid & ~op[4].tei & ~c4_duplicate;
  assign measured_offset_high = c4_measured[31:16] - c4_offset[31:16] - {15'd0, c4_measured_offset_low[16]};
  assign deadline_high = pcr_do ? front[4].unit_time[31:16] - c4_measured[31:16] - {15'd0, c4_deadline_measured_low[16]}
                                : front[4].unit_time[31:16] - c4_offset[31:16] - {15'd0, c4_deadline_table_low[16]};

  // split TB into the newest packet and the older part ahead of it
  logic        tb_has_older;
  logic [12:0] tb_less_packet;

  assign tb_less_packet = {1'b0, c4_tb} - 13'd752;
  assign tb_has_older = ~tb_less_packet[12] & (tb_less_packet != 13'd0);

  logic [31:0] tb_product;
  logic [31:0] mb_product;
  logic        c5_elapsed_zero;
  logic        c5_elapsed_full;
  logic        c6_elapsed_zero;
  logic        c6_elapsed_full;
  logic [15:0] c6_tb_rate;
  logic [15:0] c6_mb_rate;
  logic [31:0] tb_full;
  logic [31:0] mb_full;

  // A clamped interval leaks 65,535 ticks at the rate.
  assign tb_full = (c6_tb_rate == 16'd0) ? 32'd0 : {c6_tb_rate - 16'd1, 16'd0 - c6_tb_rate};
  assign mb_full = (c6_mb_rate == 16'd0) ? 32'd0 : {c6_mb_rate - 16'd1, 16'd0 - c6_mb_rate};

  // Multiply the low half of the elapsed time now and replace the product in C6 when it was clamped.
  rate_multiply tb_multiply (
    .clk(clk),
    .multiplicand(c4_since_last[15:0]),
    .multiplier(c4_tb_rate),
    .replace(c6_elapsed_zero | c6_elapsed_full),
    .replacement(c6_elapsed_zero ? 32'd0 : tb_full),
    .product(tb_product)
  );

  rate_multiply mb_multiply (
    .clk(clk),
    .multiplicand(c4_since_last[15:0]),
    .multiplier(c4_mb_rate),
    .replace(c6_elapsed_zero | c6_elapsed_full),
    .replacement(c6_elapsed_zero ? 32'd0 : mb_full),
    .product(mb_product)
  );

  // C4 registers
  logic [11:0] c5_tb;
  logic [21:0] c5_mb;
  logic [11:0] c5_older;
  logic [9:0]  c5_newest;
  logic [7:0]  c5_es_new;
  logic [7:0]  c5_es_old;
  logic [23:0] c5_eb;
  logic [23:0] c5_size0;
  logic [24:0] c5_delta1;
  logic [2:0]  c5_slots;
  logic        c5_limit;
  logic [3:0]  c5_profile_id;
  logic [15:0] c5_tb_rate;
  logic [15:0] c5_mb_rate;
  logic        c5_section;
  logic [19:0] c5_mb_size;
  logic [23:0] c5_eb_size;
  logic [3:0]  c5_cc_next;
  logic [1:0]  c5_cc_state_next;
  logic [3:0]  c5_cc_expected;
  logic        c5_cc_error;
  logic        c5_duplicate;
  logic [31:0] c5_age0;
  logic [31:0] c5_time_eff;
  logic [31:0] c5_d0;
  logic [31:0] c5_d1;
  logic        c5_pcr_do;
  logic        c5_unit_open;
  logic [31:0] c5_deadline;
  logic [31:0] c5_measured;
  logic [31:0] c5_measured_offset;
  logic [31:0] c5_offset;
  logic [1:0]  c5_program_flags;
  logic [31:0] c5_interval;
  logic [16:0] c5_interval_over_low;
  logic [15:0] c5_interval_limit_high;
  logic        c5_interval_short;
  logic        c5_interval_train;
  logic [4:0]  c5_interval_msb;
  logic [5:0]  c5_mantissa;

  always_ff @(posedge clk) begin
    c5_tb <= c4_tb;
    c5_mb <= c4_mb;
    c5_older <= tb_has_older ? tb_less_packet[11:0] : 12'd0;
    c5_newest <= tb_has_older ? 10'd752 : c4_tb[9:0];
    c5_es_new <= c4_es_new;
    c5_es_old <= c4_es_old;
    c5_eb <= c4_eb;
    c5_size0 <= c4_size0;
    c5_delta1 <= c4_delta1;
    c5_slots <= c4_slots;
    c5_limit <= c4_limit;
    c5_profile_id <= c4_profile_id;
    c5_tb_rate <= c4_tb_rate;
    c5_mb_rate <= c4_mb_rate;
    c5_section <= c4_section;
    c5_mb_size <= c4_mb_size;
    c5_eb_size <= c4_eb_size;
    c5_cc_next <= c4_cc_next;
    c5_cc_state_next <= c4_cc_state_next;
    c5_cc_expected <= c4_cc_expected;
    c5_cc_error <= c4_cc_error;
    c5_duplicate <= c4_duplicate;
    c5_elapsed_zero <= elapsed_zero;
    c5_elapsed_full <= elapsed_full;
    c5_age0 <= age0;
    c5_time_eff <= time_eff;
    c5_d0 <= c4_restart ? c4_time : c4_d0;
    c5_d1 <= d1;
    c5_pcr_do <= pcr_do;
    c5_unit_open <= op[4].packet & front[4].unit_valid & op[4].has_payload & ~op[4].tei & ~c4_duplicate & ~c4_section & (pcr_do | c4_program_flags[0]);
    c5_deadline <= {deadline_high, pcr_do ? c4_deadline_measured_low[15:0] : c4_deadline_table_low[15:0]};
    c5_measured <= c4_measured;
    c5_measured_offset <= {measured_offset_high, c4_measured_offset_low[15:0]};
    c5_offset <= c4_offset;
    c5_program_flags <= c4_program_flags;
    c5_interval <= c4_interval;
    c5_interval_over_low <= {1'b0, cfg.interval_limit[15:0]} - {1'b0, c4_interval[15:0]};
    c5_interval_limit_high <= cfg.interval_limit[31:16];
    c5_interval_short <= c4_interval[31:22] == 10'd0;
    c5_interval_train <= |c4_interval[31:16];
    c5_interval_msb <= c4_interval_msb;
    c5_mantissa <= c4_mantissa;
  end

  // C5 drift correction

  logic [15:0] c4_scaled;
  logic [15:0] c5_scaled;
  logic [16:0] drift_high;

  always_ff @(posedge clk) begin
    c4_scaled <= c3_interval_scaled;
    c5_scaled <= c4_scaled;
  end

  logic [16:0] interval_over_high;
  logic [11:0] es_old_bytes;
  logic [9:0]  es_new_bytes;

  assign es_old_bytes = {2'd0, c5_es_old, 2'b00};
  assign es_new_bytes = {c5_es_new, 2'b00};

  // A limit is compared in two halves over two cycles. Its upper half is taken into a register in the
  // cycle of the lower half's compare, here and at the residence and jitter checks, so that a ring
  // write between the two cycles cannot give a compare with the new upper and the old lower half.
  assign interval_over_high = {1'b0, c5_interval_limit_high} - {1'b0, c5_interval[31:16]} - {16'd0, c5_interval_over_low[16]};

  // remove the offset-binary excess, scaled by 2^15, from the upper product bits
  assign drift_high = drift_product[31:15] - {1'b0, c5_scaled};

  // C5 registers
  logic [11:0] c6_tb;
  logic [21:0] c6_mb;
  logic [11:0] c6_older;
  logic [9:0]  c6_es_older;
  logic [9:0]  c6_es_newest;
  logic [7:0]  c6_es_new;
  logic [7:0]  c6_es_old;
  logic [23:0] c6_eb;
  logic [23:0] c6_size0;
  logic [24:0] c6_delta1;
  logic [2:0]  c6_slots;
  logic        c6_limit;
  logic [3:0]  c6_profile_id;
  logic        c6_section;
  logic [19:0] c6_mb_size;
  logic [23:0] c6_eb_size;
  logic [3:0]  c6_cc_next;
  logic [1:0]  c6_cc_state_next;
  logic [3:0]  c6_cc_expected;
  logic        c6_cc_error;
  logic        c6_duplicate;
  logic [31:0] c6_time_eff;
  logic        c6_passed0;
  logic [16:0] c6_hold_over_low;
  logic [15:0] c6_residence_limit_high;
  logic [31:0] c6_age0;
  logic [16:0] c6_passed1_low;
  logic [31:0] c6_d0;
  logic [31:0] c6_d1;
  logic        c6_pcr_do;
  logic        c6_unit_open;
  logic [31:0] c6_deadline;
  logic [16:0] c6_residence_low;
  logic [16:0] c6_from_d0_low;
  logic [16:0] c6_from_d1_low;
  logic [31:0] c6_measured;
  logic [31:0] c6_measured_offset;
  logic [15:0] c6_measured_offset_up;
  logic [15:0] c6_measured_offset_down;
  logic [31:0] c6_offset;
  logic [15:0] c6_offset_up;
  logic [15:0] c6_offset_down;
  logic [1:0]  c6_program_flags;
  logic [31:0] c6_interval;
  logic        c6_interval_over;
  logic        c6_interval_short;
  logic        c6_interval_train;
  logic [4:0]  c6_interval_msb;
  logic [5:0]  c6_mantissa;
  logic [13:0] c6_correction;

  always_ff @(posedge clk) begin
    c6_tb <= c5_tb;
    c6_mb <= c5_mb;
    c6_older <= c5_older;
    c6_es_older <= (c5_older < es_old_bytes) ? c5_older[9:0] : es_old_bytes[9:0];
    c6_es_newest <= (c5_newest < es_new_bytes) ? c5_newest : es_new_bytes;
    c6_es_new <= c5_es_new;
    c6_es_old <= c5_es_old;
    c6_eb <= c5_eb;
    c6_size0 <= c5_size0;
    c6_delta1 <= c5_delta1;
    c6_slots <= c5_slots;
    c6_limit <= c5_limit;
    c6_profile_id <= c5_profile_id;
    c6_section <= c5_section;
    c6_mb_size <= c5_mb_size;
    c6_eb_size <= c5_eb_size;
    c6_cc_next <= c5_cc_next;
    c6_cc_state_next <= c5_cc_state_next;
    c6_cc_expected <= c5_cc_expected;
    c6_cc_error <= c5_cc_error;
    c6_duplicate <= c5_duplicate;
    c6_elapsed_zero <= c5_elapsed_zero;
    c6_elapsed_full <= c5_elapsed_full;
    c6_tb_rate <= c5_tb_rate;
    c6_mb_rate <= c5_mb_rate;
    c6_time_eff <= c5_time_eff;
    c6_passed0 <= ~c5_age0[31];
    c6_hold_over_low <= {1'b0, cfg.residence_limit[15:0]} - {1'b0, c5_age0[15:0]};
    c6_residence_limit_high <= cfg.residence_limit[31:16];
    c6_age0 <= c5_age0;
    c6_passed1_low <= {1'b0, c5_age0[15:0]} - {1'b0, c5_delta1[15:0]};
    c6_d0 <= c5_d0;
    c6_d1 <= c5_d1;
    c6_pcr_do <= c5_pcr_do;
    c6_unit_open <= c5_unit_open;
    c6_deadline <= c5_deadline;
    c6_residence_low <= {1'b0, c5_deadline[15:0]} - {1'b0, op[5].time_ticks[15:0]};
    c6_from_d0_low <= {1'b0, c5_deadline[15:0]} - {1'b0, c5_d0[15:0]};
    c6_from_d1_low <= {1'b0, c5_deadline[15:0]} - {1'b0, c5_d1[15:0]};
    c6_measured <= c5_measured;
    c6_measured_offset <= c5_measured_offset;
    c6_measured_offset_up <= c5_measured_offset[31:16] + 16'd1;
    c6_measured_offset_down <= c5_measured_offset[31:16] - 16'd1;
    c6_offset <= c5_offset;
    c6_offset_up <= c5_offset[31:16] + 16'd1;
    c6_offset_down <= c5_offset[31:16] - 16'd1;
    c6_program_flags <= c5_program_flags;
    c6_interval <= c5_interval;
    c6_interval_over <= interval_over_high[16];
    c6_interval_short <= c5_interval_short;
    c6_interval_train <= c5_interval_train;
    c6_interval_msb <= c5_interval_msb;
    c6_mantissa <= c5_mantissa;
    c6_correction <= drift_high[16:3];
  end

  // C6 upper halves, PCR error and prediction

  logic [16:0] hold_over_high;
  logic [15:0] passed1_high;
  logic [15:0] residence_high;
  logic [15:0] from_d0_high;
  logic [15:0] from_d1_high;
  logic        correction_negative;
  logic [15:0] correction_low;
  logic [16:0] error_low;
  logic [15:0] error_high;
  logic [16:0] predicted_low;
  logic [15:0] predicted_high;

  assign hold_over_high = {1'b0, c6_residence_limit_high} - {1'b0, c6_age0[31:16]} - {16'd0, c6_hold_over_low[16]};
  assign passed1_high = c6_age0[31:16] - {7'd0, c6_delta1[24:16]} - {15'd0, c6_passed1_low[16]};
  assign residence_high = c6_deadline[31:16] - op[6].time_ticks[31:16] - {15'd0, c6_residence_low[16]};
  assign from_d0_high = c6_deadline[31:16] - c6_d0[31:16] - {15'd0, c6_from_d0_low[16]};
  assign from_d1_high = c6_deadline[31:16] - c6_d1[31:16] - {15'd0, c6_from_d1_low[16]};

  // measure a new deadline from slot 1 when only slot 0 will be removed
  logic from_slot1_early;

  assign from_slot1_early = (op[6].sweep | op[6].packet) & ~c6_section & (c6_slots != 3'd0) & c6_passed0 & c6_slots[2] & passed1_high[15];

  // The correction is small, so the upper halves only step by one.
  assign correction_negative = c6_correction[13];
  assign correction_low = {{2{c6_correction[13]}}, c6_correction};
  assign error_low = {1'b0, c6_measured_offset[15:0]} - {1'b0, correction_low};
  assign predicted_low = {1'b0, c6_offset[15:0]} + {1'b0, correction_low};

  always_comb begin
    if (correction_negative == error_low[16]) begin
      error_high = c6_measured_offset[31:16];
    end else if (correction_negative) begin
      error_high = c6_measured_offset_up;
    end else begin
      error_high = c6_measured_offset_down;
    end
    if (correction_negative == predicted_low[16]) begin
      predicted_high = c6_offset[31:16];
    end else if (predicted_low[16]) begin
      predicted_high = c6_offset_up;
    end else begin
      predicted_high = c6_offset_down;
    end
  end

  // Sum the MB fill with the elementary stream bytes ahead of each point of TB, so that C7 only adds
  // the leak. The leak reaches the start of the older part's elementary stream bytes (start_old), the
  // end of the older part, the start of the newest packet's elementary stream bytes (start_new) and
  // the end of TB in turn.
  logic [23:0] mb_to_older;
  logic [23:0] mb_to_tb;
  logic [23:0] mb_from_start_old;
  logic [23:0] mb_from_start_new;

  assign mb_to_older = {2'd0, c6_mb} + {14'd0, c6_es_older};
  assign mb_to_tb = {2'd0, c6_mb} + {14'd0, c6_es_older} + {14'd0, c6_es_newest};
  assign mb_from_start_old = {2'd0, c6_mb} + {14'd0, c6_es_older} - {12'd0, c6_older};
  assign mb_from_start_new = {2'd0, c6_mb} + {14'd0, c6_es_older} + {14'd0, c6_es_newest} - {12'd0, c6_tb};

  // C6 registers
  logic [11:0] c7_tb;
  logic [21:0] c7_mb;
  logic [22:0] c7_tbmb;
  logic [11:0] c7_older;
  logic [11:0] c7_start_old;
  logic [11:0] c7_start_new;
  logic [9:0]  c7_es_older;
  logic        c7_es_older_held;
  logic [9:0]  c7_es_newest;
  logic [10:0] c7_tb_es;
  logic [11:0] c7_older_es_newest;
  logic [23:0] c7_mb_to_older;
  logic [23:0] c7_mb_from_start_old;
  logic [23:0] c7_mb_from_start_new;
  logic [7:0]  c7_es_new;
  logic [7:0]  c7_es_old;
  logic [23:0] c7_eb;
  logic [23:0] c7_size0;
  logic [24:0] c7_delta1;
  logic [2:0]  c7_slots;
  logic        c7_limit;
  logic [3:0]  c7_profile_id;
  logic        c7_section;
  logic [19:0] c7_mb_size;
  logic [23:0] c7_eb_size;
  logic [3:0]  c7_cc_next;
  logic [1:0]  c7_cc_state_next;
  logic [3:0]  c7_cc_expected;
  logic        c7_cc_error;
  logic        c7_duplicate;
  logic [31:0] c7_time_eff;
  logic        c7_passed0;
  logic        c7_passed1;
  logic        c7_hold_over;
  logic [31:0] c7_age0;
  logic [31:0] c7_d0;
  logic [31:0] c7_d1;
  logic        c7_pcr_do;
  logic        c7_unit_open;
  logic [31:0] c7_deadline;
  logic [31:0] c7_residence;
  logic [31:0] c7_from_slot0;
  logic        c7_from_d1_negative;
  logic [31:0] c7_measured;
  logic [31:0] c7_error;
  logic [31:0] c7_predicted;
  logic [1:0]  c7_program_flags;
  logic [31:0] c7_interval;
  logic        c7_interval_over;
  logic        c7_interval_short;
  logic        c7_interval_train;
  logic [4:0]  c7_interval_msb;
  logic [5:0]  c7_mantissa;

  always_ff @(posedge clk) begin
    c7_tb <= c6_tb;
    c7_mb <= c6_mb;
    c7_tbmb <= mb_to_tb[22:0];
    c7_older <= c6_older;
    c7_start_old <= c6_older - {2'd0, c6_es_older};
    c7_start_new <= c6_tb - {2'd0, c6_es_newest};
    c7_es_older <= c6_es_older;
    c7_es_older_held <= c6_es_older != 10'd0;
    c7_es_newest <= c6_es_newest;
    c7_tb_es <= {1'b0, c6_es_older} + {1'b0, c6_es_newest};
    c7_older_es_newest <= c6_older + {2'd0, c6_es_newest};
    c7_mb_to_older <= mb_to_older;
    c7_mb_from_start_old <= mb_from_start_old;
    c7_mb_from_start_new <= mb_from_start_new;
    c7_es_new <= c6_es_new;
    c7_es_old <= c6_es_old;
    c7_eb <= c6_eb;
    c7_size0 <= c6_size0;
    c7_delta1 <= c6_delta1;
    c7_slots <= c6_slots;
    c7_limit <= c6_limit;
    c7_profile_id <= c6_profile_id;
    c7_section <= c6_section;
    c7_mb_size <= c6_mb_size;
    c7_eb_size <= c6_eb_size;
    c7_cc_next <= c6_cc_next;
    c7_cc_state_next <= c6_cc_state_next;
    c7_cc_expected <= c6_cc_expected;
    c7_cc_error <= c6_cc_error;
    c7_duplicate <= c6_duplicate;
    c7_time_eff <= c6_time_eff;
    c7_passed0 <= c6_passed0;
    c7_passed1 <= ~passed1_high[15];
    c7_hold_over <= c6_passed0 & hold_over_high[16];
    c7_age0 <= c6_age0;
    c7_d0 <= c6_d0;
    c7_d1 <= c6_d1;
    c7_pcr_do <= c6_pcr_do;
    c7_unit_open <= c6_unit_open;
    c7_deadline <= c6_deadline;
    c7_residence <= {residence_high, c6_residence_low[15:0]};
    c7_from_slot0 <= from_slot1_early ? {from_d1_high, c6_from_d1_low[15:0]} : {from_d0_high, c6_from_d0_low[15:0]};
    c7_from_d1_negative <= from_d1_high[15];
    c7_measured <= c6_measured;
    c7_error <= {error_high, error_low[15:0]};
    c7_predicted <= {predicted_high, predicted_low[15:0]};
    c7_program_flags <= c6_program_flags;
    c7_interval <= c6_interval;
    c7_interval_over <= c6_interval_over;
    c7_interval_short <= c6_interval_short;
    c7_interval_train <= c6_interval_train;
    c7_interval_msb <= c6_interval_msb;
    c7_mantissa <= c6_mantissa;
  end

  // C7 TB leak, removal decisions, drift step operands

  logic [17:0] tb_leak;
  logic [15:0] mb_leak_bytes;
  logic [17:0] mb_leak;
  logic [19:0] tb_left;
  logic        tb_empties;
  logic        past_start_old;
  logic        past_older;
  logic        past_start_new;
  logic [23:0] mb_from_start_old_leaked;
  logic [23:0] mb_from_start_new_leaked;
  logic [11:0] older_es_left;
  logic [11:0] older_left;
  logic [22:0] mb_with_tb_leak;
  logic [11:0] tb_es_left;
  logic [23:0] all_excess;
  logic        pes7;
  logic        slot1_used7;
  logic        remove0;
  logic        remove1;
  logic [31:0] deadline_from_slot0;
  logic [11:0] error_clamped;
  logic [11:0] reciprocal;

  assign tb_leak = tb_product[31:14];
  assign mb_leak_bytes = mb_product[31:16];
  assign mb_leak = {mb_leak_bytes, 2'b00};
  assign tb_left = {8'd0, c7_tb} - {2'd0, tb_leak};
  assign tb_empties = tb_left[19] | (tb_left == 20'd0);

  // pass on the elementary stream bytes that the leak reaches
  assign past_start_old = tb_leak > {6'd0, c7_start_old};
  assign past_older = tb_leak >= {6'd0, c7_older};
  assign past_start_new = tb_leak > {6'd0, c7_start_new};
  assign mb_from_start_old_leaked = c7_mb_from_start_old + {6'd0, tb_leak};
  assign mb_from_start_new_leaked = c7_mb_from_start_new + {6'd0, tb_leak};
  assign older_es_left = c7_older_es_newest - tb_leak[11:0];
  assign older_left = c7_older - tb_leak[11:0];

  always_comb begin
    if (past_start_new) begin
      mb_with_tb_leak = mb_from_start_new_leaked[22:0];
      tb_es_left = tb_left[11:0];
    end else if (past_older) begin
      mb_with_tb_leak = c7_mb_to_older[22:0];
      tb_es_left = {2'd0, c7_es_newest};
    end else if (past_start_old) begin
      mb_with_tb_leak = mb_from_start_old_leaked[22:0];
      tb_es_left = older_es_left;
    end else begin
      mb_with_tb_leak = {1'b0, c7_mb};
      tb_es_left = {1'b0, c7_tb_es};
    end
  end
  assign all_excess = {1'b0, c7_tbmb} - {6'd0, mb_leak};

  // decide the removals, known from the deadline ages alone
  assign pes7 = ~c7_section;
  assign slot1_used7 = c7_slots[2];
  assign remove0 = (op[7].sweep | op[7].packet) & pes7 & (c7_slots != 3'd0) & c7_passed0;
  assign remove1 = remove0 & slot1_used7 & c7_passed1;
  assign deadline_from_slot0 = c7_from_slot0;

  always_comb begin
    if ($signed(c7_error) > 32'sd2047) begin
      error_clamped = 12'sd2047;
    end else if ($signed(c7_error) < -32'sd2047) begin
      error_clamped = -12'sd2047;
    end else begin
      error_clamped = c7_error[11:0];
    end
  end

  // look up 2^16 / M, rounded
  always_comb begin
    reciprocal = 12'd0;
    for (int j = 32; j < 64; j++) begin
      if (c7_mantissa == 6'(j)) begin
        reciprocal = 12'((131072 / j + 1) / 2);
      end
    end
  end

  // C7 registers
  logic [11:0] c8_tb_after;
  logic [11:0] c8_tb_es_left;
  logic        c8_older_held;
  logic [11:0] c8_dropped;
  logic [7:0]  c8_es_new;
  logic [7:0]  c8_es_old;
  logic        c8_tb_empties;
  logic [22:0] c8_mb_with_tb_leak;
  logic        c8_all_leaks;
  logic [22:0] c8_all_excess;
  logic        c8_all_excess_over;
  logic [23:0] c8_mb_excess;
  logic [23:0] c8_mb_limit;
  logic [1:0]  c8_tbmb_low;
  logic [24:0] c8_eb_with_mb;
  logic [24:0] c8_eb_with_tbmb;
  logic [24:0] c8_eb_with_leak;
  logic [23:0] c8_size0;
  logic [25:0] c8_removal_limit;
  logic [24:0] c8_delta1;
  logic [2:0]  c8_slots;
  logic        c8_limit;
  logic [3:0]  c8_profile_id;
  logic        c8_section;
  logic [19:0] c8_mb_size;
  logic [23:0] c8_eb_size;
  logic [3:0]  c8_cc_next;
  logic [1:0]  c8_cc_state_next;
  logic [3:0]  c8_cc_expected;
  logic        c8_cc_error;
  logic        c8_duplicate;
  logic [31:0] c8_time_eff;
  logic        c8_remove0;
  logic        c8_remove1;
  logic        c8_hold_over;
  logic [31:0] c8_age0;
  logic [31:0] c8_d0;
  logic [31:0] c8_d1;
  logic        c8_pcr_do;
  logic        c8_unit_open;
  logic [31:0] c8_deadline;
  logic [31:0] c8_residence;
  logic [16:0] c8_residence_over_low;
  logic [15:0] c8_residence_limit_high;
  logic        c8_delta_out_of_range;
  logic [24:0] c8_delta_clamped;
  logic        c8_from_d1_negative;
  logic [31:0] c8_measured;
  logic [31:0] c8_error;
  logic [16:0] c8_error_below;
  logic [16:0] c8_error_with_limit;
  logic [15:0] c8_jitter_limit_high;
  logic [31:0] c8_predicted;
  logic [1:0]  c8_program_flags;
  logic [31:0] c8_interval;
  logic        c8_interval_over;
  logic        c8_interval_short;
  logic        c8_interval_train;
  logic [3:0]  c8_drift_shift;
  logic [11:0] c8_error_clamped;
  logic [11:0] c8_reciprocal;
  logic [20:0] c8_upstream_leaked;

  always_ff @(posedge clk) begin
    c8_tb_after <= tb_empties ? 12'd0 : tb_left[11:0];
    c8_tb_es_left <= tb_empties ? 12'd0 : tb_es_left;
    c8_older_held <= ~past_older & c7_es_older_held;
    c8_dropped <= past_start_old ? older_left : {2'd0, c7_es_older};
    c8_es_new <= c7_es_new;
    c8_es_old <= c7_es_old;
    c8_tb_empties <= tb_empties;
    c8_mb_with_tb_leak <= mb_with_tb_leak;
    c8_all_leaks <= all_excess[23] | (all_excess == 24'd0);
    c8_all_excess <= all_excess[22:0];
    c8_all_excess_over <= all_excess[22:0] > {1'b0, c7_mb_size, 2'b00};
    c8_mb_excess <= {1'b0, mb_with_tb_leak} - {6'd0, mb_leak};
    c8_mb_limit <= {6'd0, mb_leak} + {2'd0, c7_mb_size, 2'b00} + 24'd1;
    c8_tbmb_low <= c7_tbmb[1:0];
    c8_eb_with_mb <= {1'b0, c7_eb} + {4'd0, mb_with_tb_leak[22:2]};
    c8_eb_with_tbmb <= {1'b0, c7_eb} + {4'd0, c7_tbmb[22:2]};
    c8_eb_with_leak <= {1'b0, c7_eb} + {9'd0, mb_leak_bytes};
    c8_size0 <= c7_size0;
    c8_removal_limit <= {2'd0, c7_size0} + {2'd0, c7_eb_size} + 26'd1;
    c8_delta1 <= c7_delta1;
    c8_slots <= c7_slots;
    c8_limit <= c7_limit;
    c8_profile_id <= c7_profile_id;
    c8_section <= c7_section;
    c8_mb_size <= c7_mb_size;
    c8_eb_size <= c7_eb_size;
    c8_cc_next <= c7_cc_next;
    c8_cc_state_next <= c7_cc_state_next;
    c8_cc_expected <= c7_cc_expected;
    c8_cc_error <= c7_cc_error;
    c8_duplicate <= c7_duplicate;
    c8_time_eff <= c7_time_eff;
    c8_remove0 <= remove0;
    c8_remove1 <= remove1;
    c8_hold_over <= c7_hold_over;
    c8_age0 <= c7_age0;
    c8_d0 <= c7_d0;
    c8_d1 <= c7_d1;
    c8_pcr_do <= c7_pcr_do;
    c8_unit_open <= c7_unit_open;
    c8_deadline <= c7_deadline;
    c8_residence <= c7_residence;
    c8_residence_over_low <= {1'b0, cfg.residence_limit[15:0]} - {1'b0, c7_residence[15:0]};
    c8_residence_limit_high <= cfg.residence_limit[31:16];
    c8_delta_out_of_range <= |deadline_from_slot0[31:25];
    c8_delta_clamped <= deadline_from_slot0[31] ? 25'd0 : ((|deadline_from_slot0[31:25]) ? 25'h1FFFFFF : deadline_from_slot0[24:0]);
    c8_from_d1_negative <= c7_from_d1_negative;
    c8_measured <= c7_measured;
    c8_error <= c7_error;
    c8_error_below <= {1'b0, cfg.jitter_limit[15:0]} - {1'b0, c7_error[15:0]};
    c8_error_with_limit <= {1'b0, c7_error[15:0]} + {1'b0, cfg.jitter_limit[15:0]};
    c8_jitter_limit_high <= cfg.jitter_limit[31:16];
    c8_predicted <= c7_predicted;
    c8_program_flags <= c7_program_flags;
    c8_interval <= c7_interval;
    c8_interval_over <= c7_interval_over;
    c8_interval_short <= c7_interval_short;
    c8_interval_train <= c7_interval_train;
    c8_drift_shift <= 4'(c7_interval_msb - 5'd13);
    c8_error_clamped <= error_clamped;
    c8_reciprocal <= reciprocal;
    c8_upstream_leaked <= c7_tbmb[22:2] - {5'd0, mb_leak_bytes};
  end

  // C8 MB leak into EB, overflow of MB and TB, jitter

  logic        mb_drains;
  logic [22:0] mb_after;
  logic [24:0] eb_after_leak;
  logic [24:0] mb_over_margin;
  logic        mb_over;
  logic        enters_tb;
  logic        adds_es;
  logic [12:0] tb_with_packet;
  logic [12:0] tb_kept;
  logic [16:0] error_below_high;
  logic [16:0] error_with_limit_high;
  logic        pcr_seed;
  logic        jitter_check;
  logic        jitter_error;
  logic        residence_over;
  logic [16:0] residence_over_high;

  assign mb_drains = c8_tb_empties ? c8_all_leaks : (c8_mb_excess[23] | (c8_mb_excess == 24'd0));
  assign mb_over_margin = {2'd0, c8_mb_with_tb_leak} - {1'b0, c8_mb_limit};

  // every candidate of the new MB and EB fill is formed in parallel
  always_comb begin
    if (mb_drains) begin
      mb_after = {21'd0, c8_tb_empties ? c8_tbmb_low : c8_mb_with_tb_leak[1:0]};
      eb_after_leak = c8_tb_empties ? c8_eb_with_tbmb : c8_eb_with_mb;
      mb_over = (c8_mb_size == 20'd0) & (mb_after[1:0] != 2'd0);
    end else begin
      mb_after = c8_tb_empties ? c8_all_excess : c8_mb_excess[22:0];
      eb_after_leak = c8_eb_with_leak;
      mb_over = c8_tb_empties ? c8_all_excess_over : ~mb_over_margin[24];
    end
  end

  // Find the elementary stream bytes of TB and MB after the clamps for a new slot 0 size. The leak
  // keeps their sum with 4 eb, so without a drain they are the stored total less the EB fill after the
  // leak.
  logic [20:0] upstream_kept;
  logic [20:0] upstream_clamped;
  logic [12:0] upstream_drained;

  assign upstream_clamped = {11'd0, c8_tb_es_left[11:2]} + {1'b0, c8_mb_size};
  assign upstream_drained = {1'b0, c8_tb_es_left} + {11'd0, c8_mb_with_tb_leak[1:0]};

  always_comb begin
    if (!mb_drains) begin
      upstream_kept = c8_upstream_leaked;
    end else if (c8_tb_empties) begin
      upstream_kept = 21'd0;
    end else begin
      upstream_kept = {10'd0, upstream_drained[12:2]};
    end
  end

  // compare every EB fill candidate with slot 0 and the EB size, so that C9 starts from flags
  logic [24:0] eb_candidate [0:2];
  logic [25:0] candidate_less_size0 [0:2];
  logic        candidate_over_kept [0:2];
  logic        candidate_over_removed [0:2];
  logic [1:0]  eb_pick;

  assign eb_candidate[0] = c8_eb_with_leak;
  assign eb_candidate[1] = c8_eb_with_tbmb;
  assign eb_candidate[2] = c8_eb_with_mb;
  assign eb_pick = !mb_drains ? 2'd0 : (c8_tb_empties ? 2'd1 : 2'd2);

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [25:0] room_kept;
      logic [25:0] over_removed;
      candidate_less_size0[k] = {1'b0, eb_candidate[k]} - {2'd0, c8_size0};
      room_kept = {2'd0, c8_eb_size} - {1'b0, eb_candidate[k]};
      over_removed = {1'b0, eb_candidate[k]} - c8_removal_limit;
      candidate_over_kept[k] = room_kept[25];
      candidate_over_removed[k] = ~over_removed[25];
    end
  end

  // add the whole packet to TB behind the bytes already there
  assign enters_tb = op[8].packet & ~op[8].tei;
  assign adds_es = enters_tb & op[8].has_payload & ~c8_duplicate;
  assign tb_with_packet = {1'b0, c8_tb_after} + 13'd752;
  assign tb_kept = enters_tb ? tb_with_packet : {1'b0, c8_tb_after};

  // Only two packets are placed in TB, so the elementary stream bytes of the packet two back are
  // dropped when a packet enters before they have left.
  logic       tb_drop;
  logic [7:0] es_new_next;
  logic [7:0] es_old_next;

  assign tb_drop = enters_tb & c8_older_held;
  assign es_new_next = enters_tb ? (adds_es ? op[8].es_bytes : 8'd0) : c8_es_new;
  assign es_old_next = enters_tb ? c8_es_new : c8_es_old;

  // The magnitude of a negative error exceeds the limit when error plus limit stays below 2^32.
  assign error_below_high = {1'b0, c8_jitter_limit_high} - {1'b0, c8_error[31:16]} - {16'd0, c8_error_below[16]};
  assign error_with_limit_high = {1'b0, c8_error[31:16]} + {1'b0, c8_jitter_limit_high} + {16'd0, c8_error_with_limit[16]};
  assign pcr_seed = ~c8_program_flags[0] | op[8].discontinuity;
  assign jitter_check = c8_pcr_do & ~pcr_seed & c8_interval_short & c8_program_flags[1];
  assign jitter_error = jitter_check & (c8_error[31] ? ~error_with_limit_high[16] : error_below_high[16]);
  assign residence_over_high = {1'b0, c8_residence_limit_high} - {1'b0, c8_residence[31:16]} - {16'd0, c8_residence_over_low[16]};
  assign residence_over = ~c8_residence[31] & residence_over_high[16];

  // C8 registers
  logic [11:0] c9_tb;
  logic [22:0] c9_mb;
  logic        c9_mb_over;
  logic [24:0] c9_eb;
  logic [20:0] c9_upstream;
  logic [12:0] c9_tb_with_packet;
  logic [12:0] c9_tb_kept;
  logic [23:0] c9_size0;
  logic [25:0] c9_eb_less_size0;
  logic        c9_eb_over_kept;
  logic        c9_eb_over_removed;
  logic [24:0] c9_delta1;
  logic [2:0]  c9_slots;
  logic        c9_limit;
  logic [3:0]  c9_profile_id;
  logic        c9_section;
  logic [19:0] c9_mb_size;
  logic [23:0] c9_eb_size;
  logic [31:0] c9_time_eff;
  logic        c9_remove0;
  logic        c9_remove1;
  logic        c9_hold_over;
  logic [31:0] c9_age0;
  logic [3:0]  c9_cc_next;
  logic [1:0]  c9_cc_state_next;
  logic [3:0]  c9_cc_expected;
  logic        c9_cc_error;
  logic        c9_pcr_do;
  logic        c9_unit_open;
  logic [31:0] c9_deadline;
  logic [31:0] c9_d0;
  logic [31:0] c9_d1;
  logic [31:0] c9_residence;
  logic        c9_residence_over;
  logic        c9_delta_out_of_range;
  logic [24:0] c9_delta_clamped;
  logic        c9_from_d1_negative;
  logic [31:0] c9_measured;
  logic [31:0] c9_pcr;
  logic [31:0] c9_error;
  logic [31:0] c9_predicted;
  logic        c9_jitter_error;
  logic        c9_interval_error;
  logic        c9_drift_update;
  logic [1:0]  c9_program_flags;
  logic [31:0] c9_interval;
  logic [3:0]  c9_drift_shift;
  logic [18:0] c9_step_low;
  logic [18:0] c9_step_high;
  logic        c9_tb_kept_over;
  logic        c9_tb_es_zero;
  logic        c9_tb_drop;
  logic [11:0] c9_dropped;
  logic [7:0]  c9_es_new;
  logic [7:0]  c9_es_old;
  logic        c9_mb_upstream_zero;
  logic        c9_mb_final_zero;
  logic        c9_eb_final_zero;
  logic        c9_static_tb;
  logic        c9_static_mb;
  logic        c9_static_unit;
  logic        c9_static_cc;
  logic        c9_static_jitter;
  logic        c9_static_interval;
  logic        c9_static_gap;
  logic        c9_static_tei;
  logic        operation8;

  assign operation8 = op[8].sweep | op[8].packet;

  always_ff @(posedge clk) begin
    c9_tb <= c8_tb_after;
    c9_mb <= mb_after;
    c9_mb_over <= mb_over;
    c9_eb <= eb_after_leak;
    c9_upstream <= mb_over ? upstream_clamped : upstream_kept;
    c9_tb_with_packet <= tb_with_packet;
    c9_tb_kept <= tb_kept;
    c9_size0 <= c8_size0;
    c9_eb_less_size0 <= candidate_less_size0[eb_pick];
    c9_eb_over_kept <= candidate_over_kept[eb_pick];
    c9_eb_over_removed <= candidate_over_removed[eb_pick];
    c9_delta1 <= c8_delta1;
    c9_slots <= c8_slots;
    c9_limit <= c8_limit;
    c9_profile_id <= c8_profile_id;
    c9_section <= c8_section;
    c9_mb_size <= c8_mb_size;
    c9_eb_size <= c8_eb_size;
    c9_time_eff <= c8_time_eff;
    c9_remove0 <= c8_remove0;
    c9_remove1 <= c8_remove1;
    c9_hold_over <= c8_hold_over;
    c9_age0 <= c8_age0;
    c9_cc_next <= c8_cc_next;
    c9_cc_state_next <= c8_cc_state_next;
    c9_cc_expected <= c8_cc_expected;
    c9_cc_error <= c8_cc_error;
    c9_pcr_do <= c8_pcr_do;
    c9_unit_open <= c8_unit_open;
    c9_deadline <= c8_deadline;
    c9_d0 <= c8_d0;
    c9_d1 <= c8_d1;
    c9_residence <= c8_residence;
    c9_residence_over <= residence_over;
    c9_delta_out_of_range <= c8_delta_out_of_range;
    c9_delta_clamped <= c8_delta_clamped;
    c9_from_d1_negative <= c8_from_d1_negative;
    c9_measured <= c8_measured;
    c9_pcr <= c8_measured + op[8].time_ticks;
    c9_error <= c8_error;
    c9_predicted <= c8_predicted;
    c9_jitter_error <= jitter_error;
    c9_interval_error <= c8_pcr_do & ~pcr_seed & c8_interval_over;
    c9_drift_update <= c8_pcr_do & ~pcr_seed & c8_interval_short & ~jitter_error & c8_interval_train;
    c9_program_flags <= c8_program_flags;
    c9_interval <= c8_interval;
    c9_drift_shift <= c8_drift_shift;
    c9_step_low <= 19'($signed(c8_error_clamped) * $signed({1'b0, c8_reciprocal[5:0]}));
    c9_step_high <= 19'($signed(c8_error_clamped) * $signed({1'b0, c8_reciprocal[11:6]}));
  end

  // settle the error flags and zero tests that do not wait for the removals
  always_ff @(posedge clk) begin
    c9_tb_kept_over <= tb_kept > 13'd2048;
    c9_tb_es_zero <= c8_tb_es_left == 12'd0;
    c9_tb_drop <= tb_drop;
    c9_dropped <= c8_dropped;
    c9_es_new <= es_new_next;
    c9_es_old <= es_old_next;
    c9_mb_upstream_zero <= mb_after[22:2] == 21'd0;
    c9_mb_final_zero <= mb_over ? (c8_mb_size == 20'd0) : (mb_after[21:2] == 20'd0);
    c9_eb_final_zero <= (eb_after_leak == 25'd0) | (c8_eb_size == 24'd0);
    c9_static_tb <= enters_tb & (c8_tb_after > 12'd1296);
    c9_static_mb <= operation8 & mb_over;
    c9_static_unit <= operation8 & c8_unit_open & residence_over;
    c9_static_cc <= op[8].packet & c8_cc_error;
    c9_static_jitter <= operation8 & jitter_error;
    c9_static_interval <= operation8 & c8_pcr_do & ~pcr_seed & c8_interval_over;
    c9_static_gap <= op[8].gap;
    c9_static_tei <= op[8].packet & op[8].tei;
  end

  // C9 removals, errors and verdict

  logic        pes;
  logic        slot1_used;
  logic        merged0;
  logic        merged1;
  logic        operation;
  logic        buffers_empty_upstream;
  logic [25:0] eb_less_size0;
  logic        eb_covers_size0;
  logic        underflow0;
  logic        underflow1;
  logic [24:0] eb_removed;
  logic [24:0] eb_pes;
  logic        eb_over;
  logic [23:0] eb_final;
  logic        eb_final_zero;
  logic [21:0] mb_final;
  logic [11:0] tb_final;
  logic [2:0]  slots_removed;
  logic [31:0] d0_removed;
  logic [2:0]  slots_kept;
  logic [2:0]  slots_final;
  logic [31:0] d0_final;
  logic [24:0] delta_final;
  logic        size0_opens;
  logic        limit_final;
  logic        limit_event;
  logic        third_unit;
  logic        slots_pending;
  logic        hold_delay;
  logic        unit_delay;
  logic        removes_slot0_only;
  logic [25:0] size0_candidate;
  logic [23:0] size0_final;
  logic [31:0] offset_final;
  logic        trained_final;

  assign pes = ~c9_section;
  // a section stream has no EB, so its records carry none
  assign eb_pes = pes ? c9_eb : 25'd0;
  assign slot1_used = c9_slots[2];
  assign merged0 = c9_slots[1];
  assign merged1 = c9_slots[2] & c9_slots[0];
  assign operation = op[9].sweep | op[9].packet;
  assign buffers_empty_upstream = c9_tb_es_zero & c9_mb_upstream_zero;

  // take the EB comparisons made in C8
  assign eb_less_size0 = c9_eb_less_size0;
  assign eb_covers_size0 = ~c9_eb_less_size0[25];

  // remove pending access units
  always_comb begin
    underflow0 = c9_remove0 & ~merged0 & (slot1_used ? ~eb_covers_size0 : ~buffers_empty_upstream);
    underflow1 = c9_remove1 & ~merged1 & ~buffers_empty_upstream;
    if (c9_remove1) begin
      eb_removed = 25'd0;
      eb_over = 1'b0;
      slots_removed = 3'd0;
      d0_removed = c9_d1;
    end else if (c9_remove0 && slot1_used) begin
      eb_removed = eb_covers_size0 ? eb_less_size0[24:0] : 25'd0;
      eb_over = eb_covers_size0 & c9_eb_over_removed;
      slots_removed = merged1 ? 3'd3 : 3'd1;
      d0_removed = c9_d1;
    end else if (c9_remove0) begin
      eb_removed = 25'd0;
      eb_over = 1'b0;
      slots_removed = 3'd0;
      d0_removed = c9_d0;
    end else begin
      eb_removed = pes ? c9_eb : 25'd0;
      eb_over = pes & c9_eb_over_kept;
      slots_removed = pes ? c9_slots : 3'd0;
      d0_removed = c9_d0;
    end
  end

  // clamp the buffers that overflow
  assign eb_final = eb_over ? c9_eb_size : eb_removed[23:0];
  assign mb_final = c9_mb_over ? {c9_mb_size, 2'b00} : c9_mb[21:0];
  assign tb_final = c9_tb_kept_over ? 12'd2048 : c9_tb_kept[11:0];

  // sum the new slot 0 from the EB fill candidates, so that the write word is complete in C9
  assign removes_slot0_only = c9_remove0 & slot1_used & ~c9_remove1;

  always_comb begin
    if (eb_over) begin
      size0_candidate = {2'd0, c9_eb_size} + {5'd0, c9_upstream};
    end else if (removes_slot0_only && !eb_covers_size0) begin
      size0_candidate = {5'd0, c9_upstream};
    end else if (removes_slot0_only) begin
      size0_candidate = eb_less_size0 + {5'd0, c9_upstream};
    end else begin
      size0_candidate = {1'b0, c9_eb} + {5'd0, c9_upstream};
    end
  end

  assign size0_final = size0_opens ? ((|size0_candidate[25:24]) ? 24'hFFFFFF : size0_candidate[23:0]) : c9_size0;

  // Without a removal and with no unit pending, the EB fill is the whole fill after the leak.
  assign eb_final_zero = c9_eb_final_zero;

  always_comb begin
    slots_kept = slots_removed;
    d0_final = d0_removed;
    delta_final = c9_delta1;
    size0_opens = 1'b0;
    limit_final = c9_limit;
    limit_event = 1'b0;
    third_unit = 1'b0;
    hold_delay = 1'b0;
    if (pes && operation && slots_removed == 3'd0) begin
      if (c9_remove0 || (eb_final_zero && c9_tb_es_zero && c9_mb_final_zero)) begin
        d0_final = c9_time_eff;
      end else if (c9_hold_over) begin
        hold_delay = 1'b1;
        d0_final = c9_time_eff;
      end
    end
    if (c9_unit_open) begin
      if (slots_removed == 3'd0) begin
        slots_kept = 3'd1;
        d0_final = c9_deadline;
      end else if (!slots_removed[2]) begin
        slots_kept = {1'b1, slots_removed[1], c9_delta_out_of_range};
        delta_final = c9_delta_clamped;
        size0_opens = 1'b1;
      end else begin
        slots_kept = {1'b1, slots_removed[1], 1'b1};
        if (c9_from_d1_negative) begin
          delta_final = c9_delta_clamped;
        end
        third_unit = 1'b1;
      end
    end
    if (third_unit || c9_tb_drop) begin
      limit_event = ~c9_limit;
      limit_final = 1'b1;
    end
  end

  // mark every pending slot merged when TB dropped elementary stream bytes
  assign slots_pending = slots_kept != 3'd0;
  assign slots_final = {slots_kept[2], slots_kept[1] | (c9_tb_drop & slots_pending), slots_kept[0] | (c9_tb_drop & slots_pending)};

  assign unit_delay = c9_unit_open & c9_residence_over;

  // check the program clock
  assign offset_final = c9_jitter_error ? c9_predicted : c9_measured;
  assign trained_final = c9_program_flags[1] | c9_drift_update;
  assign write_table = {2'd0, op[9].time_ticks[31:22], trained_final, 1'b1, offset_final};

  // merge the late EB flags into the flags settled in C8
  logic [15:0] error_bits;
  logic        late_eb_over;
  logic        late_underflow;
  logic        late_limit;
  logic        static_high;
  logic        static_middle;
  logic        below_high;
  logic        below_eb;
  logic        below_delay;
  logic        pick_tb;
  logic        pick_mb;
  logic        pick_eb_over;
  logic        pick_underflow;
  logic        pick_unit;
  logic        pick_hold;
  logic        pick_cc;
  logic        pick_jitter;
  logic        pick_interval;
  logic        pick_gap;
  logic        pick_limit;
  logic        pick_tei;
  logic        pick_delay;
  logic        mask_hit;
  logic [7:0]  code;
  logic [31:0] value_a;
  logic [31:0] value_b;
  logic [31:0] value_c;

  assign late_eb_over = operation & eb_over;
  assign late_underflow = operation & (underflow0 | underflow1);
  assign late_limit = operation & limit_event;

  always_comb begin
    error_bits = 16'd0;
    error_bits[EVT_TB_OVERFLOW[3:0]] = c9_static_tb;
    error_bits[EVT_MB_OVERFLOW[3:0]] = c9_static_mb;
    error_bits[EVT_EB_OVERFLOW[3:0]] = late_eb_over;
    error_bits[EVT_EB_UNDERFLOW[3:0]] = late_underflow;
    error_bits[EVT_DELAY[3:0]] = c9_static_unit | hold_delay;
    error_bits[EVT_CONTINUITY[3:0]] = c9_static_cc;
    error_bits[EVT_PCR_JITTER[3:0]] = c9_static_jitter;
    error_bits[EVT_PCR_INTERVAL[3:0]] = c9_static_interval;
    error_bits[EVT_LINK_GAP[3:0]] = c9_static_gap;
    error_bits[EVT_EB_MODEL_LIMIT[3:0]] = late_limit;
    error_bits[EVT_TRANSPORT_ERROR[3:0]] = c9_static_tei;
  end

  // pick the lowest error as one-hot selects
  assign static_high = c9_static_tb | c9_static_mb;
  assign static_middle = c9_static_cc | c9_static_jitter | c9_static_interval | c9_static_gap;
  assign below_high = ~static_high;
  assign below_eb = below_high & ~late_eb_over & ~late_underflow;
  assign below_delay = below_eb & ~c9_static_unit & ~hold_delay;
  assign pick_tb = c9_static_tb;
  assign pick_mb = ~c9_static_tb & c9_static_mb;
  assign pick_eb_over = below_high & late_eb_over;
  assign pick_underflow = below_high & ~late_eb_over & late_underflow;
  assign pick_unit = below_eb & c9_static_unit;
  assign pick_hold = below_eb & ~c9_static_unit & hold_delay;
  assign pick_delay = pick_unit | pick_hold;
  assign pick_cc = below_delay & c9_static_cc;
  assign pick_jitter = below_delay & ~c9_static_cc & c9_static_jitter;
  assign pick_interval = below_delay & ~c9_static_cc & ~c9_static_jitter & c9_static_interval;
  assign pick_gap = below_delay & ~c9_static_cc & ~c9_static_jitter & ~c9_static_interval & c9_static_gap;
  assign pick_limit = below_delay & ~static_middle & late_limit;
  assign pick_tei = below_delay & ~static_middle & ~late_limit & c9_static_tei;

  // encode codes 1 to 11 from the selects
  assign code = {4'd0,
                 pick_interval | pick_gap | pick_limit | pick_tei,
                 pick_underflow | pick_delay | pick_cc | pick_jitter,
                 pick_mb | pick_eb_over | pick_cc | pick_jitter | pick_limit | pick_tei,
                 pick_tb | pick_eb_over | pick_delay | pick_jitter | pick_gap | pick_tei};

  assign mask_hit = (pick_tb & cfg.capture_mask[EVT_TB_OVERFLOW[3:0]])
                  | (pick_mb & cfg.capture_mask[EVT_MB_OVERFLOW[3:0]])
                  | (pick_eb_over & cfg.capture_mask[EVT_EB_OVERFLOW[3:0]])
                  | (pick_underflow & cfg.capture_mask[EVT_EB_UNDERFLOW[3:0]])
                  | (pick_delay & cfg.capture_mask[EVT_DELAY[3:0]])
                  | (pick_cc & cfg.capture_mask[EVT_CONTINUITY[3:0]])
                  | (pick_jitter & cfg.capture_mask[EVT_PCR_JITTER[3:0]])
                  | (pick_interval & cfg.capture_mask[EVT_PCR_INTERVAL[3:0]])
                  | (pick_gap & cfg.capture_mask[EVT_LINK_GAP[3:0]])
                  | (pick_limit & cfg.capture_mask[EVT_EB_MODEL_LIMIT[3:0]])
                  | (pick_tei & cfg.capture_mask[EVT_TRANSPORT_ERROR[3:0]]);

  // select the record values
  assign value_a = ({32{pick_tb}} & {21'd0, c9_tb_with_packet[12:2]})
                 | ({32{pick_mb}} & {11'd0, c9_mb[22:2]})
                 | ({32{pick_eb_over}} & {7'd0, eb_removed})
                 | ({32{pick_underflow}} & (underflow0 ? c9_d0 : c9_d1))
                 | ({32{pick_unit}} & c9_residence)
                 | ({32{pick_hold}} & c9_age0)
                 | ({32{pick_jitter}} & c9_error)
                 | ({32{pick_interval}} & c9_interval)
                 | ({32{pick_limit & third_unit}} & c9_deadline);
  assign value_b = ({32{pick_tb}} & 32'd512)
                 | ({32{pick_mb}} & {12'd0, c9_mb_size})
                 | ({32{pick_eb_over}} & {8'd0, c9_eb_size})
                 | ({32{pick_underflow}} & {7'd0, eb_pes})
                 | ({32{pick_delay}} & cfg.residence_limit)
                 | ({32{pick_jitter}} & c9_measured)
                 | ({32{pick_interval}} & cfg.interval_limit)
                 | ({32{pick_limit & third_unit}} & c9_d1)
                 | ({32{pick_limit & ~third_unit}} & {20'd0, c9_dropped});
  assign value_c = ({32{pick_tb}} & {24'd0, op[9].es_bytes})
                 | ({32{pick_underflow & underflow0 & slot1_used}} & {8'd0, c9_size0})
                 | ({32{pick_unit}} & c9_deadline)
                 | ({32{pick_hold}} & c9_d0)
                 | ({32{pick_jitter}} & c9_predicted)
                 | ({32{pick_interval}} & c9_pcr)
                 | ({32{pick_limit}} & {7'd0, eb_pes});

  // push, reserve or drop the record
  logic        events_lost;
  logic [31:0] sequence_count;
  logic [31:0] sequence_behind;
  logic [31:0] packet_count;
  logic        record_wanted;
  logic        record_dropped;
  logic        capture_wanted;
  logic        capture_stored;
  logic [15:0] sequence_stored;
  logic [31:0] packet_count_next;
  verdict_t    verdict_stored;
  event_record_t record_stored;

  assign record_wanted = stage_valid[9] & (|error_bits);
  assign record_dropped = record_wanted & ~op[9].entry & ~event_space;
  assign capture_wanted = record_wanted & op[9].packet & cfg.capture_enable & mask_hit;
  // The count lags by one push, so that the late push decision only reaches event_push.
  assign sequence_count = sequence_behind + (event_push ? 32'd1 : 32'd0);
  assign packet_count_next = packet_count + ((stage_valid[9] && op[9].packet) ? 32'd1 : 32'd0);

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      events_lost <= 1'b0;
      sequence_behind <= 32'd0;
      packet_count <= 32'd0;
      event_push <= 1'b0;
      event_push_reserved <= 1'b0;
      event_release <= 1'b0;
      count_event_drop <= 1'b0;
      verdict_valid <= 1'b0;
    end else begin
      packet_count <= packet_count_next;
      event_push <= record_wanted & (op[9].entry | event_space);
      event_push_reserved <= record_wanted & op[9].entry;
      event_release <= stage_valid[9] & op[9].entry & ~record_wanted;
      count_event_drop <= record_dropped;
      verdict_valid <= stage_valid[9] & op[9].packet;
      sequence_behind <= sequence_count;
      if (record_wanted) begin
        events_lost <= ~op[9].entry & ~event_space;
      end
    end
  end

  always_ff @(posedge clk) begin
    capture_stored <= capture_wanted;
    sequence_stored <= sequence_count[15:0];
    record_stored.value_c <= value_c;
    record_stored.error_bits <= error_bits;
    record_stored.gap_epoch <= op[9].epoch;
    record_stored.cc_received <= op[9].cc;
    record_stored.cc_expected <= c9_cc_expected;
    record_stored.profile <= c9_profile_id;
    record_stored.value_b <= value_b;
    record_stored.value_a <= value_a;
    record_stored.packet_count <= packet_count_next;
    record_stored.sequence_number <= sequence_count;
    record_stored.code <= code;
    record_stored.flags <= 8'd0;
    record_stored.flags[FLAG_EVENTS_LOST] <= events_lost;
    record_stored.flags[FLAG_SWEEP] <= op[9].sweep;
    record_stored.context_id <= op[9].context_id;
    record_stored.program_number <= op[9].program_number;
    record_stored.reserved <= 1'b0;
    record_stored.time_ticks <= op[9].time_ticks;
    verdict_stored.capture <= 1'b0;
    verdict_stored.stage_addr <= op[9].stage_addr;
    verdict_stored.stage_half <= op[9].stage_half;
    verdict_stored.reason <= code;
    verdict_stored.sequence_number <= 16'd0;
    verdict_stored.events_lost <= events_lost;
  end

  // Apply the queue space after the register, because event_space arrives late in C9. A packet
  // record is pushed exactly when event_push is high, which then stands for the space.
  always_comb begin
    event_record = record_stored;
    event_record.flags[FLAG_CAPTURED] = capture_stored & event_push;
    verdict = verdict_stored;
    verdict.capture = capture_stored & event_push;
    verdict.sequence_number = sequence_stored & {16{event_push}};
  end

  // C9 registers for the write-back
  logic [15:0] c10_drift;
  logic        c10_drift_update;
  logic [24:0] c10_step_product;
  logic [3:0]  c10_drift_shift;

  // write zero to the banks while they clear
  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      write_fill <= 128'd0;
      write_timing <= 64'd0;
    end else begin
      write_fill <= {op[9].epoch, slots_final, c9_cc_state_next, c9_profile_id, c9_es_old,
                     delta_final, size0_final, eb_final, mb_final, tb_final};
      write_timing <= {d0_final, limit_final, c9_cc_next, c9_es_new, c9_time_eff[18:0]};
    end
  end

  always_ff @(posedge clk) begin
    write_arrival_low <= op[9].time_ticks[21:0];
    c10_drift <= drift_pipe[9];
    c10_drift_update <= c9_drift_update;
    c10_step_product <= {{6{c9_step_low[18]}}, c9_step_low} + {c9_step_high, 6'd0};
    c10_drift_shift <= c9_program_flags[1] ? c9_drift_shift + 4'd3 : c9_drift_shift;
  end

  // C10 program table and drift

  program_table programs (
    .clk(clk),
    .clear(clearing_next & (clear_row_next[8:5] == 4'd0)),
    .clear_row(clear_row_next[4:0]),
    .read(issue_valid & issue_op.packet),
    .read_program(issue_op.program_number),
    .table_data(table_data),
    .candidate_program(candidate.program_number),
    .state_held(held_valid),
    .arriving_program(desc.program_number),
    .drift(drift_data),
    .arrival_low(arrival_low_data),
    .write(stage_valid[9] & c9_pcr_do),
    .write_program(op[9].program_number),
    .write_table(write_table),
    .write_drift(write_drift),
    .write_arrival_low(write_arrival_low)
  );

  // scale and add the drift step
  logic [24:0] drift_step;
  logic [16:0] drift_sum;

  assign drift_step = $signed(c10_step_product) >>> c10_drift_shift;
  assign drift_sum = {c10_drift[15], c10_drift} + drift_step[16:0];

  always_comb begin
    if (!c10_drift_update) begin
      write_drift = c10_drift;
    end else if ($signed(drift_step) > 25'sd65535 || $signed(drift_step) < -25'sd65536) begin
      write_drift = drift_step[24] ? 16'h8001 : 16'h7FFF;
    end else if (drift_sum[16] != drift_sum[15]) begin
      write_drift = drift_sum[16] ? 16'h8001 : 16'h7FFF;
    end else begin
      write_drift = drift_sum[15:0];
    end
  end

endmodule
