// Flush follower in the transmit or receive domain. A local reset leaves the domain's side
// of the FIFOs held clear until the core domain has run one flush, so that it never reads
// against pointers that the other side has not cleared. A core reset holds it clear at once.
module link_flush_follower (
  input  logic clk,
  input  logic rst,
  input  logic peer_reset,
  input  logic flush,
  output logic request,
  output logic done,
  output logic clear
);

  logic flush_sync;
  logic pending;

  link_sync u_flush_sync (
    .clk(clk),
    .d(flush),
    .q(flush_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b1;
      done <= 1'b0;
    end else begin
      if (flush_sync) pending <= 1'b0;
      done <= flush_sync && !pending && !peer_reset;
    end
  end

  assign request = pending;
  assign clear = rst || peer_reset || pending || flush_sync;

endmodule
