// Asynchronous FIFO with Gray pointers. The storage is written in the write domain and read
// through a multiplexer in the read domain, and each side sees the other's pointer through
// a two-stage synchronizer, so full and empty are pessimistic by the synchronizer delay.
// Both sides are cleared together by the flush handshake.
module link_async_fifo #(
  parameter int WIDTH = 34,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             write_clk,
  input  logic             write_clear,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_clk,
  input  logic             read_clear,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0] storage [DEPTH];
  logic [DEPTH_LOG2:0] write_binary, write_gray, write_gray_sync;
  logic [DEPTH_LOG2:0] read_binary, read_gray, read_gray_sync;
  logic [DEPTH_LOG2:0] write_binary_next, read_binary_next;

  // Write side
  assign write_ready = !write_clear && write_gray != {~read_gray_sync[DEPTH_LOG2:DEPTH_LOG2-1], read_gray_sync[DEPTH_LOG2-2:0]};
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_valid && write_ready) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_valid && write_ready) storage[write_binary[DEPTH_LOG2-1:0]] <= write_data;
  end

  link_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_read_pointer_sync (
    .clk(write_clk),
    .d(read_gray),
    .q(read_gray_sync)
  );

  // Read side
  assign read_valid = !read_clear && read_gray != write_gray_sync;
  assign read_data = storage[read_binary[DEPTH_LOG2-1:0]];
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_valid && read_ready) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  link_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_write_pointer_sync (
    .clk(read_clk),
    .d(write_gray),
    .q(write_gray_sync)
  );

endmodule
