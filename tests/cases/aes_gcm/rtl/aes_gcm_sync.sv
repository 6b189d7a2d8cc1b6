// Two-stage synchronizer for Gray pointers and levels
module aes_gcm_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // dont_touch keeps each stage a single flop with nothing but wire between the two, so that
  // the first stage's settling time is not spent in logic, and the stitcher leaves both off the chains.
  (* dont_touch = "true" *) logic [WIDTH-1:0] stage1;
  (* dont_touch = "true" *) logic [WIDTH-1:0] stage2;

  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
