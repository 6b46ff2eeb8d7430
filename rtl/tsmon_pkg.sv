// tsmon shared types

package tsmon_pkg;

  // sizes
  localparam int LANES = 4;
  localparam int CONTEXTS = 1024;
  localparam int PROGRAMS = 32;
  localparam int PID_RULES = 32;
  localparam int PROFILES = 16;
  localparam int STAGE_WORDS = 128;
  localparam int EB_WORDS = 64;

  // block kinds in the elastic buffer side array
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_ERRORED = 2'd1;
  localparam logic [1:0] KIND_MARKER = 2'd2;
  localparam logic [1:0] KIND_IDLE = 2'd3;

  // control block types after descrambling
  localparam logic [7:0] BLOCK_IDLE = 8'h1E;
  localparam logic [7:0] BLOCK_MARKER = 8'h4B;
  localparam int MARKER_PERIOD = 2048;

  // one 27 MHz tick is 0.1728 lane blocks, Q0.16
  localparam logic [15:0] TICKS_PER_BLOCK_Q16 = 16'd11325;

  // event codes
  localparam logic [7:0] EVT_NONE = 8'h00;
  localparam logic [7:0] EVT_TB_OVERFLOW = 8'h01;
  localparam logic [7:0] EVT_MB_OVERFLOW = 8'h02;
  localparam logic [7:0] EVT_EB_OVERFLOW = 8'h03;
  localparam logic [7:0] EVT_EB_UNDERFLOW = 8'h04;
  localparam logic [7:0] EVT_DELAY = 8'h05;
  localparam logic [7:0] EVT_CONTINUITY = 8'h06;
  localparam logic [7:0] EVT_PCR_JITTER = 8'h07;
  localparam logic [7:0] EVT_PCR_INTERVAL = 8'h08;
  localparam logic [7:0] EVT_LINK_GAP = 8'h09;
  localparam logic [7:0] EVT_EB_MODEL_LIMIT = 8'h0A;
  localparam logic [7:0] EVT_TRANSPORT_ERROR = 8'h0B;

  // error bits, bit n is event code n
  localparam int ERROR_BITS = 12;

  // packet descriptor, parser to context engine
  typedef struct packed {
    logic        gap;
    logic [9:0]  context_id;
    logic [4:0]  program_number;
    logic [3:0]  profile;
    logic [3:0]  cc;
    logic        tei;
    logic        pusi;
    logic        has_payload;
    logic        discontinuity;
    logic        pcr_valid;
    logic [31:0] pcr;
    logic        pts_valid;
    logic [31:0] pts;
    logic        dts_valid;
    logic [31:0] dts;
    logic [7:0]  payload_bytes;
    logic [7:0]  es_bytes;
    logic [15:0] pes_length;
    logic        section_start;
    logic [11:0] section_length;
    logic [31:0] arrival;
    logic [3:0]  gap_epoch;
    logic [6:0]  stage_addr;
    logic        stage_half;
  } descriptor_t;

  // packet verdict, context engine to capture
  typedef struct packed {
    logic        capture;
    logic [6:0]  stage_addr;
    logic        stage_half;
    logic [7:0]  reason;
    logic [15:0] sequence_number;
    logic        events_lost;
  } verdict_t;

  // event record, sent as four beats, beat0 first
  typedef struct packed {
    // beat3
    logic [31:0] value_c;
    logic [15:0] error_bits;
    logic [3:0]  gap_epoch;
    logic [3:0]  cc_received;
    logic [3:0]  cc_expected;
    logic [3:0]  profile;
    // beat2
    logic [31:0] value_b;
    logic [31:0] value_a;
    // beat1
    logic [31:0] packet_count;
    logic [31:0] sequence_number;
    // beat0
    logic [7:0]  code;
    logic [7:0]  flags;
    logic [9:0]  context_id;
    logic [4:0]  program_number;
    logic        reserved;
    logic [31:0] time_ticks;
  } event_record_t;

  // event flags
  localparam int FLAG_EVENTS_LOST = 0;
  localparam int FLAG_CAPTURED = 1;
  localparam int FLAG_SWEEP = 2;

  // capture trailer, last four bytes of a frame
  typedef struct packed {
    logic [7:0]  flags;
    logic [15:0] sequence_number;
    logic [7:0]  reason;
  } trailer_t;

  // trailer flags
  localparam int TRAILER_OVERRUN = 0;
  localparam int TRAILER_EVENTS_LOST = 1;

  // PID filter rule
  typedef struct packed {
    logic        enable;
    logic [12:0] pid;
    logic [12:0] mask;
    logic [9:0]  context_base;
    logic [4:0]  program_number;
    logic [3:0]  profile;
  } pid_rule_t;

  // buffer model profile, rates in bytes per tick Q0.16
  typedef struct packed {
    logic        section;
    logic [15:0] tb_rate;
    logic [15:0] mb_rate;
    logic [19:0] mb_size;
    logic [23:0] eb_size;
  } profile_t;

  // core configuration from the register file
  typedef struct packed {
    logic        intake_enable;
    logic        capture_enable;
    logic [15:0] capture_mask;
    logic [31:0] jitter_limit;
    logic [31:0] interval_limit;
    logic [31:0] residence_limit;
    logic [15:0] sweep_lag;
  } core_config_t;

endpackage
