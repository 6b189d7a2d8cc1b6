// One lane: core transmit and receive sides, the FIFOs between the domains, framer and deframer
module link_lane
  import link_ctrl_pkg::*;
#(
  parameter int OUTPUT_LOG2 = 2,
  parameter bit TX_OUTPUT_STAGE = 1'b0,
  parameter bit RX_INPUT_STAGE = 1'b0
) (
  input  logic            clk_core,
  input  logic            clk_tx,
  input  logic            clk_rx,
  input  logic            core_rst,
  input  logic            core_peer_rst,
  input  logic            tx_rst,
  input  logic            tx_peer_rst,
  input  logic            rx_rst,
  input  logic            rx_peer_rst,

  input  logic            in_valid,
  output logic            in_ready,
  input  logic [WORD-1:0] in_data,
  input  logic            in_last,

  output logic            out_valid,
  input  logic            out_ready,
  output logic [WORD-1:0] out_data,
  output logic            out_last,
  output logic            out_error,

  output logic [TXW-1:0]  tx_pos,
  output logic [TXW-1:0]  tx_neg,
  input  logic [TXW-1:0]  rx_pos,
  input  logic [TXW-1:0]  rx_neg,

  output logic            lane_up,
  output logic [7:0]      error_count,
  output logic [7:0]      replay_count
);

  logic core_data_valid, core_data_ready;
  logic [WORD+1:0] core_data_entry;
  logic tx_data_valid, tx_data_ready;
  logic [WORD+1:0] tx_data_entry;

  logic core_message_valid, core_message_ready;
  logic [CONTROL_BITS-1:0] core_message;
  logic tx_message_valid, tx_message_ready;
  logic [CONTROL_BITS-1:0] tx_message;

  logic core_clear, tx_clear, rx_clear;
  logic flush, tx_request, tx_done, rx_request, rx_done;
  logic restart, domain_reset, open;
  logic message_valid;
  logic [3:0] message_kind;
  logic [SEQ_BITS-1:0] message_seq, ack_seq, expected_seq;
  logic resync_ack_owed, ack_valid, ack_negative, ack_outside;
  logic ack_owed, nak_owed, seq_outside, control_sent;
  logic [PROTOCOL_COUNT_BITS-1:0] protocol_error_gray;

  logic rx_entry_valid, rx_entry_ready;
  logic [WORD+1:0] rx_entry;
  logic core_entry_valid, core_entry_ready;
  logic [WORD+1:0] core_entry;

  // Flush handshake between the domains
  link_flush_leader u_flush_leader (
    .clk(clk_core),
    .rst(core_rst),
    .peer_reset(core_peer_rst),
    .restart(restart),
    .tx_request(tx_request),
    .tx_done(tx_done),
    .rx_request(rx_request),
    .rx_done(rx_done),
    .flush(flush),
    .clear(core_clear),
    .domain_reset(domain_reset)
  );

  link_flush_follower u_tx_flush (
    .clk(clk_tx),
    .rst(tx_rst),
    .peer_reset(tx_peer_rst),
    .flush(flush),
    .request(tx_request),
    .done(tx_done),
    .clear(tx_clear)
  );

  link_flush_follower u_rx_flush (
    .clk(clk_rx),
    .rst(rx_rst),
    .peer_reset(rx_peer_rst),
    .flush(flush),
    .request(rx_request),
    .done(rx_done),
    .clear(rx_clear)
  );

  // Core domain
  link_core_control u_core_control (
    .clk(clk_core),
    .rst(core_rst),
    .clear(core_clear),
    .domain_reset(domain_reset),
    .restart(restart),
    .open(open),
    .message_valid(message_valid),
    .message_kind(message_kind),
    .message_seq(message_seq),
    .resync_ack_owed(resync_ack_owed),
    .ack_valid(ack_valid),
    .ack_negative(ack_negative),
    .ack_seq(ack_seq),
    .ack_outside(ack_outside),
    .ack_owed(ack_owed),
    .nak_owed(nak_owed),
    .expected_seq(expected_seq),
    .seq_outside(seq_outside),
    .control_sent(control_sent),
    .control_valid(core_message_valid),
    .control_ready(core_message_ready),
    .control(core_message),
    .protocol_error_gray(protocol_error_gray)
  );

  link_core_tx u_core_tx (
    .clk(clk_core),
    .rst(core_rst),
    .clear(core_clear),
    .open(open),
    .hold(resync_ack_owed),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_last(in_last),
    .ack_valid(ack_valid),
    .ack_negative(ack_negative),
    .ack_seq(ack_seq),
    .ack_outside(ack_outside),
    .data_valid(core_data_valid),
    .data_ready(core_data_ready),
    .data_entry(core_data_entry),
    .replay_count(replay_count)
  );

  link_core_rx #(.OUTPUT_LOG2(OUTPUT_LOG2)) u_core_rx (
    .clk(clk_core),
    .rst(core_rst),
    .clear(core_clear),
    .open(open),
    .entry_valid(core_entry_valid),
    .entry_ready(core_entry_ready),
    .entry(core_entry),
    .message_valid(message_valid),
    .message_kind(message_kind),
    .message_seq(message_seq),
    .ack_owed(ack_owed),
    .nak_owed(nak_owed),
    .control_sent(control_sent),
    .expected_seq(expected_seq),
    .seq_outside(seq_outside),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .out_error(out_error)
  );

  assign lane_up = open;

  // Crossings
  link_async_fifo #(.WIDTH(WORD + 2), .DEPTH_LOG2(4)) u_data_fifo (
    .write_clk(clk_core),
    .write_clear(core_clear),
    .write_valid(core_data_valid),
    .write_ready(core_data_ready),
    .write_data(core_data_entry),
    .read_clk(clk_tx),
    .read_clear(tx_clear),
    .read_valid(tx_data_valid),
    .read_ready(tx_data_ready),
    .read_data(tx_data_entry)
  );

  link_async_fifo #(.WIDTH(CONTROL_BITS), .DEPTH_LOG2(2)) u_message_fifo (
    .write_clk(clk_core),
    .write_clear(core_clear),
    .write_valid(core_message_valid),
    .write_ready(core_message_ready),
    .write_data(core_message),
    .read_clk(clk_tx),
    .read_clear(tx_clear),
    .read_valid(tx_message_valid),
    .read_ready(tx_message_ready),
    .read_data(tx_message)
  );

  link_async_fifo #(.WIDTH(WORD + 2), .DEPTH_LOG2(4)) u_receive_fifo (
    .write_clk(clk_rx),
    .write_clear(rx_clear),
    .write_valid(rx_entry_valid),
    .write_ready(rx_entry_ready),
    .write_data(rx_entry),
    .read_clk(clk_core),
    .read_clear(core_clear),
    .read_valid(core_entry_valid),
    .read_ready(core_entry_ready),
    .read_data(core_entry)
  );

  // Transmit and receive domains
  link_tx #(.OUTPUT_STAGE(TX_OUTPUT_STAGE)) u_tx (
    .clk(clk_tx),
    .clear(tx_clear),
    .data_valid(tx_data_valid),
    .data_ready(tx_data_ready),
    .data_entry(tx_data_entry),
    .message_valid(tx_message_valid),
    .message_ready(tx_message_ready),
    .message(tx_message),
    .tx_pos(tx_pos),
    .tx_neg(tx_neg)
  );

  link_rx #(.INPUT_STAGE(RX_INPUT_STAGE)) u_rx (
    .clk(clk_rx),
    .rst(rx_rst),
    .clear(rx_clear),
    .rx_pos(rx_pos),
    .rx_neg(rx_neg),
    .entry_valid(rx_entry_valid),
    .entry_ready(rx_entry_ready),
    .entry(rx_entry),
    .protocol_error_gray(protocol_error_gray),
    .error_count(error_count)
  );

endmodule
