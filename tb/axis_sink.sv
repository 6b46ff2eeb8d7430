// AXI4-Stream sink

module axis_sink (
  input  logic        clk,
  input  logic        check,
  input  logic [63:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  output logic        tready
);

  // accepted beats and the clock cycle of each
  logic [63:0] beat_data [$];
  logic        beat_last [$];
  longint      beat_cycle [$];

  // ready control: level from the testbench, plus a hold after a given beat of a packet
  logic        ready_level = 1'b1;
  int          hold_at_beat = -1;
  int          hold_length = 0;
  int          hold_left = 0;
  int          beat_in_packet = 0;

  // short stalls inside the first packets, so that every held word is used again
  int          stall_packets = 0;

  longint      cycle = 0;
  int          errors = 0;
  longint      beats_total = 0;
  longint      packets_total = 0;

  // previous cycle, for the stability rule
  logic        stalled = 1'b0;
  logic [63:0] stalled_data = '0;
  logic        stalled_last = 1'b0;

  initial begin
    tready = 1'b1;
  end

  // hold tready low for some cycles once a packet reaches the given beat
  task automatic hold_mid_packet(input int beat, input int cycles);
    hold_at_beat = beat;
    hold_length = cycles;
  endtask

  // decide tready for the next edge, and take the beat that it accepts
  always @(negedge clk) begin
    logic ready;
    cycle++;
    ready = ready_level && hold_left == 0;
    if (hold_left > 0) begin
      hold_left--;
    end
    tready = ready;

    if (check) begin
      if (tvalid !== 1'b0 && tvalid !== 1'b1) begin
        $display("ERROR %m: tvalid is %b", tvalid);
        errors++;
      end
      if (stalled && (tvalid !== 1'b1 || tdata !== stalled_data || tlast !== stalled_last)) begin
        $display("ERROR %m: beat changed while stalled (valid %b data %016h last %b, was %016h %b)",
                 tvalid, tdata, tlast, stalled_data, stalled_last);
        errors++;
      end
      stalled = tvalid === 1'b1 && !ready;
      stalled_data = tdata;
      stalled_last = tlast;
      if (tvalid === 1'b1 && ready) begin
        beat_data.push_back(tdata);
        beat_last.push_back(tlast === 1'b1);
        beat_cycle.push_back(cycle);
        beats_total++;
        if (hold_at_beat >= 0 && beat_in_packet == hold_at_beat) begin
          hold_left = hold_length;
          hold_at_beat = -1;
        end else if (packets_total < stall_packets) begin
          case (beat_in_packet)
            1: hold_left = 1;
            2: hold_left = 2;
            5: hold_left = 3;
            9: hold_left = 1;
            default: begin
            end
          endcase
        end
        beat_in_packet++;
        if (tlast === 1'b1) begin
          beat_in_packet = 0;
          packets_total++;
        end
      end
    end else begin
      stalled = 1'b0;
      beat_in_packet = 0;
    end
  end

endmodule
