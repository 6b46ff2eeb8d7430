// Timebase

module timebase (
  input  logic        clk,
  input  logic        rst_n,
  output logic [31:0] local_time,
  output logic [15:0] tick_gray
);

  // copy the core reset for this unit
  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  logic [6:0] phase;
  logic       tick;

  // 1125 / 27 = 125 / 3 core cycles per tick
  assign tick = phase >= 7'd122;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      phase <= '0;
      local_time <= '0;
      tick_gray <= '0;
    end else begin
      if (tick) begin
        phase <= phase - 7'd122;
        local_time <= local_time + 32'd1;
      end else begin
        phase <= phase + 7'd3;
      end

      tick_gray <= local_time[15:0] ^ {1'b0, local_time[15:1]};
    end
  end

endmodule
