// Asynchronous FIFO between the bus and core domains. Each side keeps a binary and a Gray
// pointer and sees the other side's Gray pointer through a two-stage synchronizer, so full and
// empty are pessimistic by the synchronizer delay. The storage is written in the write domain
// and read through a multiplexer in the read domain. Each side is cleared by its own input,
// which the top holds while either domain is in reset.
module aes_gcm_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 2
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
  // Pointers DEPTH apart differ in exactly their two top Gray bits
  localparam logic [DEPTH_LOG2:0] FULL_DIFFERENCE = (DEPTH_LOG2 + 1)'(3 << (DEPTH_LOG2 - 1));

  logic [WIDTH-1:0] storage [DEPTH];
  logic [DEPTH_LOG2:0] write_binary, write_gray, write_gray_seen;
  logic [DEPTH_LOG2:0] read_binary, read_gray, read_gray_seen;
  logic [DEPTH_LOG2:0] write_next, read_next;
  logic write_fire, read_fire;

  // Write side
  assign write_ready = !write_clear && (write_gray ^ read_gray_seen) != FULL_DIFFERENCE;
  assign write_fire = write_valid && write_ready;
  assign write_next = write_binary + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_fire) begin
      write_binary <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_fire) storage[write_binary[DEPTH_LOG2-1:0]] <= write_data;
  end

  aes_gcm_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_read_pointer_sync (
    .clk(write_clk),
    .d(read_gray),
    .q(read_gray_seen)
  );

  // Read side
  assign read_valid = !read_clear && read_gray != write_gray_seen;
  assign read_fire = read_valid && read_ready;
  assign read_next = read_binary + 1'b1;
  assign read_data = storage[read_binary[DEPTH_LOG2-1:0]];

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_fire) begin
      read_binary <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  aes_gcm_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_write_pointer_sync (
    .clk(read_clk),
    .d(write_gray),
    .q(write_gray_seen)
  );

endmodule
