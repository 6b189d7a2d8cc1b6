// Unit testbench of the BCH decoder: every pattern of up to two errors on random messages
`timescale 1ns/1ps

module link_fec_tb;
  import link_ctrl_pkg::*;

  logic clk = 1'b0;
  logic [BEAT-1:0] code;
  logic [MESSAGE_BITS-1:0] message;
  logic corrected, uncorrectable;

  link_fec_decoder dut (
    .clk(clk),
    .code(code),
    .message(message),
    .corrected(corrected),
    .uncorrectable(uncorrectable)
  );

  always #1 clk = ~clk;

  // The decoder has two stages: the outputs after an edge belong to the pattern applied before
  logic [MESSAGE_BITS-1:0] sent [2];
  int flips [2];
  bit valid [2];
  int patterns = 0;
  int beyond = 0;
  int caught = 0;

  task automatic apply(logic [MESSAGE_BITS-1:0] value, logic [BEAT-1:0] error, int weight);
    code = fec_encode(value) ^ error;
    @(posedge clk);
    sent[1] = sent[0];
    flips[1] = flips[0];
    valid[1] = valid[0];
    sent[0] = value;
    flips[0] = weight;
    valid[0] = 1'b1;
    #0.5;
    if (valid[1]) begin
      patterns++;
      if (flips[1] <= 2) begin
        if (message != sent[1] || uncorrectable || corrected != (flips[1] != 0)) begin
          $display("BENCH FAIL %0d flips: got %h corrected %b uncorrectable %b, sent %h", flips[1], message,
                   corrected, uncorrectable, sent[1]);
          $finish;
        end
      end else begin
        beyond++;
        if (uncorrectable || message != sent[1]) caught++;
      end
    end
  endtask

  initial begin
    logic [MESSAGE_BITS-1:0] value;
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int round = 0; round < 4; round++) begin
      value = {$urandom, 2'($urandom)};
      apply(value, '0, 0);
      for (int a = 0; a < BEAT; a++) begin
        apply(value, BEAT'(1) << a, 1);
        for (int b = a + 1; b < BEAT; b++) apply(value, (BEAT'(1) << a) | (BEAT'(1) << b), 2);
      end
    end
    // Three errors are beyond the code: the beat must be marked or come out wrong, never right
    repeat (2000) begin
      logic [BEAT-1:0] error;
      value = {$urandom, 2'($urandom)};
      error = '0;
      while ($countones(error) < 3) error[$urandom_range(BEAT - 1)] = 1'b1;
      apply(value, error, 3);
    end
    repeat (2) apply('0, '0, 0);
    $display("%0d patterns, %0d with three errors, of which %0d marked or changed", patterns, beyond, caught);
    if (caught != beyond) $display("BENCH FAIL a three-error beat came out as sent");
    else $display("BENCH PASS");
    $finish;
  end

endmodule
