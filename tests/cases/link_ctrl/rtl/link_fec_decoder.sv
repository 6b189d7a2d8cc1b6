// BCH decoder of one receive lane, in two stages. The first registers the message bits with
// the syndromes S1 and S3. The second finds the error positions: position i is in error when
// X = alpha^i solves S1 X^2 + S1^2 X + (S3 + S1^3) = 0, which is the error locator of a
// two-error code multiplied through by S1, so no inverse is needed. A pattern whose roots
// do not match the locator's degree is beyond the code and is marked uncorrectable.
module link_fec_decoder
  import link_ctrl_pkg::*;
(
  input  logic                    clk,
  input  logic [BEAT-1:0]         code,
  output logic [MESSAGE_BITS-1:0] message,
  output logic                    corrected,
  output logic                    uncorrectable
);

  logic [MESSAGE_BITS-1:0] held;
  logic [5:0] s1, s3, s1_squared, constant_term;
  logic [BEAT-1:0] error_at;
  logic [5:0] roots;
  logic two_errors, decodable;

  // Syndromes
  always_ff @(posedge clk) begin
    held <= code[BEAT-1:CHECK_BITS];
    {s3, s1} <= fec_syndromes(code);
  end

  // Locator roots over the 46 positions
  assign s1_squared = gf_multiply(s1, s1);
  assign constant_term = s3 ^ gf_multiply(s1, s1_squared);
  assign two_errors = constant_term != 0;

  always_comb begin
    roots = '0;
    for (int i = 0; i < BEAT; i++) begin
      error_at[i] = s1 != 0
                    && (gf_multiply(s1, gf_alpha(2 * i)) ^ gf_multiply(s1_squared, gf_alpha(i)) ^ constant_term) == 0;
      roots += 6'(error_at[i]);
    end
  end

  assign decodable = s1 == 0 ? s3 == 0 : roots == (two_errors ? 6'd2 : 6'd1);

  // Corrected message
  always_ff @(posedge clk) begin
    message <= held ^ (decodable ? error_at[BEAT-1:CHECK_BITS] : '0);
    corrected <= s1 != 0 && decodable;
    uncorrectable <= !decodable;
  end

endmodule
