// GHASH: the accumulator Y becomes (Y ^ X) * H for each block X, in GF(2^128). The multiplier
// is digit-serial in Horner's order: each cycle takes the next DIGIT bits of Y ^ X, highest
// powers of x first, multiplies them by H with a table of H * x^j that is wired from the H
// register, and adds that to the partial product times x^DIGIT. A block takes 128 / DIGIT cycles.
module aes_gcm_ghash
  import aes_gcm_pkg::*;
#(
  parameter int DIGIT = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,

  input  logic             hash_key_load,
  input  logic [BLOCK-1:0] hash_key,

  input  logic             restart,
  input  logic             start,
  input  logic [BLOCK-1:0] block,
  output logic             busy,
  output logic [BLOCK-1:0] result
);

  localparam int STEPS = BLOCK / DIGIT;
  localparam int COUNT_BITS = STEPS > 1 ? $clog2(STEPS) : 1;

  logic [BLOCK-1:0] hash_key_power [DIGIT];
  logic [BLOCK-1:0] h, accumulator, operand, sum, shifted, product;
  logic [DIGIT-1:0] digit;
  logic [COUNT_BITS-1:0] count;

  // H * x^j, one per bit of a digit
  always_comb begin
    for (int j = 0; j < DIGIT; j++) hash_key_power[j] = times_x_power(h, j);
  end

  // One digit step; a start folds in the first digit of Y ^ X
  assign sum = accumulator ^ block;
  assign digit = start ? sum[DIGIT-1:0] : operand[DIGIT-1:0];
  assign shifted = start ? '0 : times_x_power(accumulator, DIGIT);

  for (genvar b = 0; b < BLOCK; b++) begin : g_product
    logic [DIGIT-1:0] column;
    for (genvar t = 0; t < DIGIT; t++) begin : g_term
      assign column[t] = hash_key_power[DIGIT-1-t][b];
    end
    assign product[b] = ^(digit & column);
  end

  // Sequencing
  always_ff @(posedge clk) begin
    if (clear) count <= '0;
    else if (start) count <= COUNT_BITS'(STEPS - 1);
    else if (busy) count <= count - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (restart) accumulator <= '0;
    else if (start || busy) accumulator <= shifted ^ product;
  end

  always_ff @(posedge clk) begin
    if (start) operand <= sum >> DIGIT;
    else if (busy) operand <= operand >> DIGIT;
  end

  always_ff @(posedge clk) begin
    if (rst) h <= '0;
    else if (hash_key_load) h <= hash_key;
  end

  assign busy = count != '0;
  assign result = accumulator;

endmodule
