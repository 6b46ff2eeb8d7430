// Four-lane link transmitter

module link_tx (
  input  logic [3:0]  clk,
  output logic [65:0] data0,
  output logic [65:0] data1,
  output logic [65:0] data2,
  output logic [65:0] data3
);

  localparam logic [1:0] SYNC_DATA = 2'b10;
  localparam logic [1:0] SYNC_CONTROL = 2'b01;
  localparam logic [63:0] IDLE_PAYLOAD = 64'h1E;

  // lane setup, written by the testbench before start
  int skew [4] = '{0, 0, 0, 0};
  int offset [4] = '{0, 0, 0, 0};
  int marker_phase = 0;

  // aggregate stream, bit 64 set for a data block
  logic [64:0] aggregate [$];
  logic [7:0]  pending_bytes [$];

  // lane blocks before scrambling, {payload, sync}
  logic [65:0] lane_queue [4][$];
  logic        started = 1'b0;
  longint      group = 0;

  // serializer state
  logic [57:0]  scrambler [4];
  logic [263:0] bits [4];
  int           count [4] = '{0, 0, 0, 0};

  // queue TS bytes, eight to a data block
  task automatic send_bytes(input logic [7:0] bytes [$]);
    foreach (bytes[i]) begin
      pending_bytes.push_back(bytes[i]);
    end
    while (pending_bytes.size() >= 8) begin
      logic [63:0] payload;
      for (int k = 0; k < 8; k++) begin
        payload[8*k +: 8] = pending_bytes.pop_front();
      end
      aggregate.push_back({1'b1, payload});
    end
  endtask

  // build one alignment group on all four lanes, idles when the stream is empty
  task automatic make_group();
    if (group % 2048 == longint'(marker_phase)) begin
      for (int n = 0; n < 4; n++) begin
        lane_queue[n].push_back({48'd0, 8'(n), 8'h4B, SYNC_CONTROL});
      end
    end else begin
      for (int n = 0; n < 4; n++) begin
        logic [64:0] block;
        block = {1'b0, IDLE_PAYLOAD};
        if (aggregate.size() > 0) begin
          block = aggregate.pop_front();
        end
        lane_queue[n].push_back({block[63:0], block[64] ? SYNC_DATA : SYNC_CONTROL});
      end
    end
    group++;
  endtask

  // scramble one block onto the lane bit stream
  task automatic encode(input int lane, input logic [65:0] block);
    logic [65:0] coded;
    logic        bit_out;
    coded[1:0] = block[1:0];
    for (int i = 0; i < 64; i++) begin
      bit_out = block[2 + i] ^ scrambler[lane][38] ^ scrambler[lane][57];
      scrambler[lane] = {scrambler[lane][56:0], bit_out};
      coded[2 + i] = bit_out;
    end
    bits[lane][count[lane] +: 66] = coded;
    count[lane] = count[lane] + 66;
  endtask

  // start every lane with its skew and bit offset
  task automatic start();
    for (int n = 0; n < 4; n++) begin
      scrambler[n] = 58'({$urandom(), $urandom()});
      bits[n] = '0;
      for (int k = 0; k < offset[n]; k++) begin
        bits[n][k] = 1'($urandom());
      end
      count[n] = offset[n];
      for (int k = 0; k < skew[n]; k++) begin
        lane_queue[n].push_back({IDLE_PAYLOAD, SYNC_CONTROL});
      end
    end
    started = 1'b1;
  endtask

  // produce the next 66 bits of a lane
  task automatic next_word(input int lane, output logic [65:0] word);
    word = '0;
    if (started) begin
      while (count[lane] < 66) begin
        if (lane_queue[lane].size() == 0) begin
          make_group();
        end
        encode(lane, lane_queue[lane].pop_front());
      end
      word = bits[lane][65:0];
      bits[lane] = bits[lane] >> 66;
      count[lane] = count[lane] - 66;
    end
  endtask

  initial begin
    data0 = '0;
    data1 = '0;
    data2 = '0;
    data3 = '0;
  end

  // drive each lane between its clock edges
  always @(negedge clk[0]) begin
    logic [65:0] word;
    next_word(0, word);
    data0 <= word;
  end

  always @(negedge clk[1]) begin
    logic [65:0] word;
    next_word(1, word);
    data1 <= word;
  end

  always @(negedge clk[2]) begin
    logic [65:0] word;
    next_word(2, word);
    data2 <= word;
  end

  always @(negedge clk[3]) begin
    logic [65:0] word;
    next_word(3, word);
    data3 <= word;
  end

endmodule
