// Link controller: LANES lanes that share the three clocks and their reset synchronizers
module link_ctrl
  import link_ctrl_pkg::*;
#(
  parameter int LANES = DEFAULT_LANES,
  parameter int OUTPUT_LOG2 = 2,
  parameter bit TX_OUTPUT_STAGE = 1'b0,
  parameter bit RX_INPUT_STAGE = 1'b0
) (
  input  logic                  clk_core,
  input  logic                  clk_tx,
  input  logic                  clk_rx,
  input  logic                  rst_core_n,
  input  logic                  rst_tx_n,
  input  logic                  rst_rx_n,

  input  logic [LANES-1:0]      in_valid,
  output logic [LANES-1:0]      in_ready,
  input  logic [WORD*LANES-1:0] in_data,
  input  logic [LANES-1:0]      in_last,

  output logic [LANES-1:0]      out_valid,
  input  logic [LANES-1:0]      out_ready,
  output logic [WORD*LANES-1:0] out_data,
  output logic [LANES-1:0]      out_last,
  output logic [LANES-1:0]      out_error,

  output logic [TXW*LANES-1:0]  tx_pos,
  output logic [TXW*LANES-1:0]  tx_neg,
  input  logic [TXW*LANES-1:0]  rx_pos,
  input  logic [TXW*LANES-1:0]  rx_neg,

  output logic [LANES-1:0]      lane_up,
  output logic [8*LANES-1:0]    error_count,
  output logic [8*LANES-1:0]    replay_count,

  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out,
  input  logic                  scan_en,
  input  logic                  test_mode
);

  logic core_rst, tx_rst, rx_rst;
  logic core_sees_tx_rst, core_sees_rx_rst, tx_sees_core_rst, rx_sees_core_rst;

  // Reset synchronizers: each domain's own reset, and the resets of the domains that share a
  // FIFO with it, so that both sides of a FIFO are held from the moment either reset asserts
  link_reset_sync u_core_reset_sync (.clk(clk_core), .rst_n(rst_core_n), .test_mode(test_mode), .rst(core_rst));
  link_reset_sync u_tx_reset_core_sync (.clk(clk_core), .rst_n(rst_tx_n), .test_mode(test_mode), .rst(core_sees_tx_rst));
  link_reset_sync u_rx_reset_core_sync (.clk(clk_core), .rst_n(rst_rx_n), .test_mode(test_mode), .rst(core_sees_rx_rst));
  link_reset_sync u_tx_reset_sync (.clk(clk_tx), .rst_n(rst_tx_n), .test_mode(test_mode), .rst(tx_rst));
  link_reset_sync u_core_reset_tx_sync (.clk(clk_tx), .rst_n(rst_core_n), .test_mode(test_mode), .rst(tx_sees_core_rst));
  link_reset_sync u_rx_reset_sync (.clk(clk_rx), .rst_n(rst_rx_n), .test_mode(test_mode), .rst(rx_rst));
  link_reset_sync u_core_reset_rx_sync (.clk(clk_rx), .rst_n(rst_core_n), .test_mode(test_mode), .rst(rx_sees_core_rst));

  // Lanes
  link_lane #(
    .OUTPUT_LOG2(OUTPUT_LOG2),
    .TX_OUTPUT_STAGE(TX_OUTPUT_STAGE),
    .RX_INPUT_STAGE(RX_INPUT_STAGE)
  ) u_lane [LANES-1:0] (
    .clk_core(clk_core),
    .clk_tx(clk_tx),
    .clk_rx(clk_rx),
    .core_rst(core_rst),
    .core_peer_rst(core_sees_tx_rst || core_sees_rx_rst),
    .tx_rst(tx_rst),
    .tx_peer_rst(tx_sees_core_rst),
    .rx_rst(rx_rst),
    .rx_peer_rst(rx_sees_core_rst),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_last(in_last),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .out_error(out_error),
    .tx_pos(tx_pos),
    .tx_neg(tx_neg),
    .rx_pos(rx_pos),
    .rx_neg(rx_neg),
    .lane_up(lane_up),
    .error_count(error_count),
    .replay_count(replay_count)
  );

  // Scan ports are stitched after placement
  assign scan_out = '0;

endmodule
