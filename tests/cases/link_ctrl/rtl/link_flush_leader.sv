// Flush sequencer of one lane, in the core domain. After a reset of any domain, or when the
// lane itself asks for a restart, it holds the lane's core side clear, asks the transmit and
// receive domains to clear their sides of the FIFOs, waits until both report that they are
// clear, and releases them before itself, so that no side of a FIFO runs while the other
// side still holds old pointers. A reset of the other domains reaches it at once through
// their reset synchronizers in the core domain, and later as the followers' requests.
module link_flush_leader (
  input  logic clk,
  input  logic rst,
  input  logic peer_reset,
  input  logic restart,
  input  logic tx_request,
  input  logic tx_done,
  input  logic rx_request,
  input  logic rx_done,
  output logic flush,
  output logic clear,
  output logic domain_reset
);

  typedef enum logic [1:0] {
    RUN = 2'b00,
    FLUSH = 2'b01,
    RELEASE = 2'b10
  } state_t;

  state_t state, state_next;
  logic tx_request_sync, tx_done_sync, rx_request_sync, rx_done_sync;
  logic requested, both_done;

  link_sync #(.WIDTH(4)) u_status_sync (
    .clk(clk),
    .d({tx_request, tx_done, rx_request, rx_done}),
    .q({tx_request_sync, tx_done_sync, rx_request_sync, rx_done_sync})
  );

  assign requested = peer_reset || tx_request_sync || rx_request_sync;
  assign both_done = tx_done_sync && rx_done_sync && !peer_reset;

  always_comb begin
    state_next = state;
    case (state)
      RUN: if (requested || restart) state_next = FLUSH;
      FLUSH: if (both_done) state_next = RELEASE;
      default:
        if (requested) state_next = FLUSH;
        else if (!tx_done_sync && !rx_done_sync) state_next = RUN;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) state <= FLUSH;
    else state <= state_next;
  end

  // The flush level crosses to two domains, so it comes straight from a flop
  always_ff @(posedge clk) begin
    if (rst) flush <= 1'b1;
    else flush <= state_next == FLUSH;
  end

  // Whether the flush under way followed a domain reset, or only a restart of the lane
  always_ff @(posedge clk) begin
    if (rst) domain_reset <= 1'b1;
    else if (requested) domain_reset <= 1'b1;
    else if (state == RUN) domain_reset <= 1'b0;
  end

  assign clear = rst || peer_reset || state != RUN;

endmodule
