// Three-clock test block for the scan stitcher. Words enter on clk_a, are folded into a CRC, written
// to a small SRAM and sent to clk_b and on to clk_c by toggle handshakes, whose request bits pass a
// two-stage and a three-stage synchronizer. clk_c acknowledges back to clk_a through a second
// two-stage synchronizer, so only one word is in flight and the held words are stable when sampled.
// Each domain also keeps registers on falling edges, behind clock gates, behind a clock inverter or
// on a divided clock, so that every kind of flop the stitcher must sort out is present.

module mixed_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);
  logic [1:0] stage_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) stage_q <= 2'b00;
    else        stage_q <= {stage_q[0], 1'b1};

  assign rst = ~stage_q[1];
endmodule

module mixed (
  input  logic        clk_a,
  input  logic        clk_b,
  input  logic        clk_c,
  input  logic        rst_n,

  input  logic        a_valid,
  input  logic [15:0] a_data,
  output logic [15:0] a_result,
  output logic [7:0]  a_div_count,

  input  logic [15:0] b_data,
  output logic [15:0] b_result,

  input  logic        c_enable,
  input  logic        c_trim,
  output logic [15:0] c_result,

  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  function automatic logic [31:0] crc32_step(input logic [31:0] crc, input logic [15:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 15; i >= 0; i--)
      next = {next[30:0], 1'b0} ^ ((next[31] ^ data[i]) ? 32'h04c1_1db7 : 32'h0);
    return next;
  endfunction

  // Scan ports are stitched after placement.
  assign scan_out = '0;

  // clk_a domain

  logic a_rst;
  mixed_reset_sync u_reset_a (.clk(clk_a), .rst_n, .rst(a_rst));

  logic        a_valid_q;
  logic [15:0] a_data_q;
  always_ff @(posedge clk_a) begin
    a_valid_q <= a_valid;
    a_data_q  <= a_data;
  end

  // running CRC, gated by a_valid_q
  logic [31:0] a_crc_q;
  always_ff @(posedge clk_a)
    if (a_valid_q) a_crc_q <= crc32_step(a_crc_q, a_data_q);

  // SRAM: write each CRC, read back in idle cycles
  logic [7:0]  a_write_addr_q;
  logic [7:0]  a_read_addr_q;
  logic [31:0] a_ram_data;
  logic [31:0] a_ram_q;
  always_ff @(posedge clk_a)
    if (a_rst) begin
      a_write_addr_q <= '0;
      a_read_addr_q  <= '0;
    end else if (a_valid_q) begin
      a_write_addr_q <= a_write_addr_q + 8'd1;
    end else begin
      a_read_addr_q <= a_read_addr_q + 8'd1;
    end

  fakeram7_256x32 u_ram (
    .clk    (clk_a),
    .ce_in  (1'b1),
    .we_in  (a_valid_q),
    .addr_in(a_valid_q ? a_write_addr_q : a_read_addr_q),
    .wd_in  (a_crc_q),
    .rd_out (a_ram_data)
  );

  logic [15:0] a_result_q;
  always_ff @(posedge clk_a) begin
    a_ram_q    <= a_ram_data;
    a_result_q <= a_ram_q[31:16] ^ a_ram_q[15:0];
  end
  assign a_result = a_result_q;

  // falling-edge copy of the upper read half
  logic [15:0] a_fall_q;
  always_ff @(negedge clk_a)
    a_fall_q <= a_ram_q[31:16];

  // Divide clk_a by two. The buffer carries the generated clock, because the tree builder
  // fails on a generated clock defined on the divider flop's own output, and the flow's clock
  // inverter repair crashes it on one defined at an inverter.
  logic a_div_q;
  logic clk_div;
  always_ff @(posedge clk_a)
    if (a_rst) a_div_q <= 1'b0;
    else       a_div_q <= ~a_div_q;

  BUFx2_ASAP7_75t_R u_div_buf (.A(a_div_q), .Y(clk_div));

  logic [7:0] div_count_q;
  always_ff @(posedge clk_div)
    if (a_rst) div_count_q <= '0;
    else       div_count_q <= div_count_q + 8'd1;
  assign a_div_count = div_count_q;

  // send to clk_b when the previous word has been acknowledged by clk_c
  logic        a_req_q;
  logic [15:0] a_send_q;
  logic [1:0]  a_ack_sync_q;
  logic        c_ack_q;
  logic        a_send;

  // synchronizer stages carry no reset, so nothing sits between them
  always_ff @(posedge clk_a)
    a_ack_sync_q <= {a_ack_sync_q[0], c_ack_q};

  assign a_send = a_valid_q && (a_req_q == a_ack_sync_q[1]);

  always_ff @(posedge clk_a)
    if (a_rst)       a_req_q <= 1'b0;
    else if (a_send) a_req_q <= ~a_req_q;

  always_ff @(posedge clk_a)
    if (a_send) a_send_q <= a_fall_q ^ a_data_q;

  // clk_b domain

  logic b_rst;
  mixed_reset_sync u_reset_b (.clk(clk_b), .rst_n, .rst(b_rst));

  logic [1:0] b_req_sync_q;
  logic       b_req_seen_q;
  logic       b_take;
  logic       b_forward_q;
  always_ff @(posedge clk_b)
    b_req_sync_q <= {b_req_sync_q[0], a_req_q};

  always_ff @(posedge clk_b)
    if (b_rst) begin
      b_req_seen_q <= 1'b0;
      b_forward_q  <= 1'b0;
    end else begin
      b_req_seen_q <= b_req_sync_q[1];
      b_forward_q  <= b_take;
    end
  assign b_take = b_req_sync_q[1] ^ b_req_seen_q;

  // a_send_q is held until clk_c acknowledges, so it is stable here
  logic [15:0] b_word_q;
  always_ff @(posedge clk_b)
    if (b_take) b_word_q <= a_send_q;

  logic [15:0] b_data_q;
  logic [15:0] b_sum_q;
  always_ff @(posedge clk_b)
    if (b_rst) begin
      b_data_q <= '0;
      b_sum_q  <= '0;
    end else begin
      b_data_q <= b_data;
      b_sum_q  <= {b_sum_q[14:0], b_sum_q[15]} ^ b_data_q;
    end

  // register on the inverted clk_b: a rising-edge flop behind a clock inverter
  logic       clk_b_inv;
  logic [7:0] b_inv_q;
  INVx2_ASAP7_75t_R u_clk_b_inv (.A(clk_b), .Y(clk_b_inv));
  always_ff @(posedge clk_b_inv)
    b_inv_q <= b_sum_q[15:8] ^ b_word_q[7:0];

  logic [15:0] b_result_q;
  always_ff @(posedge clk_b)
    b_result_q <= {b_inv_q, b_sum_q[7:0]};
  assign b_result = b_result_q;

  // forward to clk_c
  logic        b_req_q;
  logic [15:0] b_send_q;
  always_ff @(posedge clk_b)
    if (b_rst)            b_req_q <= 1'b0;
    else if (b_forward_q) b_req_q <= ~b_req_q;

  always_ff @(posedge clk_b)
    if (b_forward_q) b_send_q <= b_word_q ^ b_sum_q;

  // clk_c domain

  logic c_rst;
  mixed_reset_sync u_reset_c (.clk(clk_c), .rst_n, .rst(c_rst));

  logic [2:0] c_req_sync_q;
  logic       c_req_seen_q;
  logic       c_take;
  logic       c_taken_q;
  always_ff @(posedge clk_c)
    c_req_sync_q <= {c_req_sync_q[1:0], b_req_q};

  always_ff @(posedge clk_c)
    if (c_rst) begin
      c_req_seen_q <= 1'b0;
      c_taken_q    <= 1'b0;
      c_ack_q      <= 1'b0;
    end else begin
      c_req_seen_q <= c_req_sync_q[2];
      c_taken_q    <= c_take;
      if (c_taken_q) c_ack_q <= ~c_ack_q;
    end
  assign c_take = c_req_sync_q[2] ^ c_req_seen_q;

  logic [15:0] c_word_q;
  always_ff @(posedge clk_c)
    if (c_take) c_word_q <= b_send_q;

  logic c_enable_q;
  logic c_trim_q;
  always_ff @(posedge clk_c) begin
    c_enable_q <= c_enable;
    c_trim_q   <= c_trim;
  end

  logic [15:0] c_fall_q;
  logic [15:0] c_hold_q;
  always_ff @(negedge clk_c)
    c_fall_q <= c_word_q ^ c_hold_q;

  // This gate is held open by test_mode itself, not by scan_en.
  logic clk_c_hold;
  ICGx1_ASAP7_75t_R u_icg_hold (.CLK(clk_c), .ENA(c_enable_q), .SE(test_mode), .GCLK(clk_c_hold));
  always_ff @(posedge clk_c_hold)
    c_hold_q <= c_fall_q;

  logic [15:0] c_result_q;
  always_ff @(posedge clk_c)
    c_result_q <= c_trim_q ? ~(c_hold_q ^ c_word_q) : (c_hold_q ^ c_word_q);
  assign c_result = c_result_q;

endmodule
