// Two-stage synchronizer for Gray pointers and handshake levels
module link_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Both stages are dont_touch so that synthesis and repair never merge, resize away or
  // buffer between them, and so that they stay recognisable as synchronizer stages.
  (* dont_touch = "true" *) logic [WIDTH-1:0] stage1;
  (* dont_touch = "true" *) logic [WIDTH-1:0] stage2;

  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
