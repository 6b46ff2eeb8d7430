// Lane elastic buffer

module elastic_buffer (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write,
  input  logic [63:0] write_data,
  input  logic [1:0]  write_kind,
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read,
  output logic [63:0] read_data,
  output logic [1:0]  read_kind,
  output logic [6:0]  read_occupancy,
  output logic        read_ready
);

  logic [6:0] write_pointer;
  logic [6:0] write_pointer_next;
  logic [6:0] write_gray;
  logic [6:0] read_gray_synced;
  logic       full;
  logic       write_accept;
  logic [1:0] kinds [64];

  logic [6:0] read_pointer;
  logic [6:0] read_pointer_next;
  logic [6:0] read_gray;
  logic [6:0] write_gray_synced;
  logic [6:0] write_binary_synced;
  logic [6:0] write_count;
  logic       read_accept;
  logic [5:0] kind_pointer;

  // write on the lane side
  assign full = write_gray == {~read_gray_synced[6:5], read_gray_synced[4:0]};
  assign write_accept = write && !full;
  assign write_pointer_next = write_pointer + 7'd1;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ {1'b0, write_pointer_next[6:1]};
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      kinds[write_pointer[5:0]] <= write_kind;
    end
  end

  gray_sync #(.WIDTH(7)) read_pointer_sync (
    .clk(write_clk),
    .rst_n(write_rst_n),
    .gray_in(read_gray),
    .gray_out(read_gray_synced)
  );

  // read on the core side
  gray_sync #(.WIDTH(7)) write_pointer_sync (
    .clk(read_clk),
    .rst_n(read_rst_n),
    .gray_in(write_gray),
    .gray_out(write_gray_synced)
  );

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      write_binary_synced[i] = ^(write_gray_synced >> i);
    end
  end

  assign read_occupancy = write_count - read_pointer;
  assign read_accept = read && write_count != read_pointer;
  assign read_pointer_next = read_pointer + 7'd1;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_ready <= 1'b0;
      write_count <= '0;
      read_pointer <= '0;
      kind_pointer <= '0;
      read_gray <= '0;
    end else begin
      read_ready <= 1'b1;
      write_count <= write_binary_synced;
      if (read_accept) begin
        read_pointer <= read_pointer_next;
        kind_pointer <= read_pointer_next[5:0];
        read_gray <= read_pointer_next ^ {1'b0, read_pointer_next[6:1]};
      end
    end
  end

  // The kind array is read in the read clock at rows that the synchronized write pointer has passed.
  // Its row address is a copy of the read pointer, which keeps the 64-way select off the pointer
  // that also feeds the compare, the increment and the macro.
  always_ff @(posedge read_clk) begin
    if (read_accept) begin
      read_kind <= kinds[kind_pointer];
    end
  end

  sram_2clk_64x64 storage (
    .wclk(write_clk),
    .write(write_accept),
    .waddr(write_pointer[5:0]),
    .wdata(write_data),
    .rclk(read_clk),
    .read(read_accept),
    .raddr(read_pointer[5:0]),
    .rdata(read_data)
  );

endmodule
