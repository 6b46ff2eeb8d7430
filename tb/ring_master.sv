// Register ring master

module ring_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic [15:0] out_data,
  output logic        out_valid,
  input  logic [15:0] in_data,
  input  logic        in_valid
);

  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;

  // received frames, {w3, w2, w1, w0}, and the cycle of their last word
  logic [63:0] frames [$];
  longint      frame_cycles [$];
  logic [15:0] words [$];
  longint      cycle = 0;
  logic        receive = 1'b0;
  int          errors = 0;
  int          timeout_cycles = 400;
  int          resets = 0;
  logic        in_reset = 1'b0;

  initial begin
    out_data = '0;
    out_valid = 1'b0;
  end

  // collect frames from the ring output
  always @(negedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      if (!in_reset) begin
        resets++;
      end
      in_reset = 1'b1;
    end else begin
      in_reset = 1'b0;
    end
    if (!receive || in_reset) begin
      words.delete();
    end else if (in_valid === 1'b1) begin
      words.push_back(in_data);
      if (words.size() == 4) begin
        frames.push_back({words[3], words[2], words[1], words[0]});
        frame_cycles.push_back(cycle);
        words.delete();
      end
    end else if (in_valid !== 1'b0) begin
      $display("ERROR ring: ring_out_valid is %b", in_valid);
      errors++;
    end else if (words.size() != 0) begin
      $display("ERROR ring %0.1f ns: frame of %0d words", $realtime, words.size());
      errors++;
      words.delete();
    end
  end

  // send four words on consecutive cycles, the first one now (call at a falling edge)
  task automatic send_now(input logic [15:0] w0, input logic [15:0] w1, input logic [15:0] w2, input logic [15:0] w3);
    logic [15:0] frame [4];
    frame = '{w0, w1, w2, w3};
    for (int k = 0; k < 4; k++) begin
      if (k != 0) begin
        @(negedge clk);
      end
      out_data = frame[k];
      out_valid = 1'b1;
    end
    @(negedge clk);
    out_data = '0;
    out_valid = 1'b0;
  endtask

  // send four words on consecutive cycles from the next falling edge
  task automatic send(input logic [15:0] w0, input logic [15:0] w1, input logic [15:0] w2, input logic [15:0] w3);
    @(negedge clk);
    send_now(w0, w1, w2, w3);
  endtask

  // wait for the next frame, or give up after the timeout or at a ring reset
  task automatic receive_frame(output logic [63:0] frame, output logic found);
    int waited;
    int resets_before;
    waited = 0;
    found = 1'b0;
    frame = '0;
    resets_before = resets;
    while (frames.size() == 0 && waited < timeout_cycles && resets == resets_before) begin
      @(negedge clk);
      waited++;
    end
    if (frames.size() != 0) begin
      frame = frames.pop_front();
      void'(frame_cycles.pop_front());
      found = 1'b1;
    end
  endtask

  // one access through the node, response checked against the request
  task automatic access(input logic [1:0] op, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic error, output logic found);
    logic [63:0] frame;
    int          resets_before;
    resets_before = resets;
    send({op, 2'b00, 4'h0, 8'h00}, {4'h0, address}, wdata[15:0], wdata[31:16]);
    receive_frame(frame, found);
    rdata = frame[63:32];
    error = frame[12];
    if (!found && resets != resets_before) begin
      $display("NOTE ring: access at 0x%03h dropped by ring reset", address);
    end else if (!found) begin
      $display("ERROR ring: no response to op %b at 0x%03h", op, address);
      errors++;
    end else begin
      if (frame[15:14] != op || frame[13] != 1'b1 || frame[7:0] != 8'h00 || frame[27:16] != address) begin
        $display("ERROR ring: response header %04h address %04h to op %b at 0x%03h", frame[15:0], frame[31:16], op, address);
        errors++;
      end
      if (op == OP_WRITE && !error && frame[63:32] != wdata) begin
        $display("ERROR ring: write response data %08h, sent %08h", frame[63:32], wdata);
        errors++;
      end
    end
  endtask

endmodule
