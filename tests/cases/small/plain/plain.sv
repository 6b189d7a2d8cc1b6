// One-clock test block for quick scan checks: a CRC-16 and a short history over the input bytes.

module plain (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic [15:0] out_word,
  output logic [15:0] out_count,

  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  function automatic logic [15:0] crc16_step(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] next;
    next = crc;
    for (int i = 7; i >= 0; i--)
      next = {next[14:0], 1'b0} ^ ((next[15] ^ data[i]) ? 16'h1021 : 16'h0);
    return next;
  endfunction

  // Scan ports are stitched after placement.
  assign scan_out = '0;

  // input stage
  logic       valid_q;
  logic [7:0] data_q;
  always_ff @(posedge clk)
    if (rst) begin
      valid_q <= 1'b0;
      data_q  <= '0;
    end else begin
      valid_q <= in_valid;
      data_q  <= in_data;
    end

  // CRC, word count and history
  logic [15:0]     crc_q;
  logic [15:0]     count_q;
  logic [3:0][7:0] history_q;
  always_ff @(posedge clk)
    if (rst) begin
      crc_q     <= 16'hffff;
      count_q   <= '0;
      history_q <= '0;
    end else if (valid_q) begin
      crc_q     <= crc16_step(crc_q, data_q);
      count_q   <= count_q + 16'd1;
      history_q <= {history_q[2:0], data_q};
    end

  // outputs
  logic [15:0] word_q;
  logic [15:0] count_out_q;
  always_ff @(posedge clk)
    if (rst) begin
      word_q      <= '0;
      count_out_q <= '0;
    end else begin
      word_q      <= crc_q ^ {history_q[3] ^ history_q[1], history_q[2] ^ history_q[0]};
      count_out_q <= count_q;
    end

  assign out_word  = word_q;
  assign out_count = count_out_q;

endmodule
