// Reset synchronizer: asserted at once, released on the second clock edge
module aes_gcm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  // ASAP7 has no scan flop with an asynchronous clear, so these two stay off the chains.
  // In test mode the pin drives the reset directly.
  (* dont_touch = "true" *) logic [1:0] release_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) release_stage <= 2'b00;
    else release_stage <= {release_stage[0], 1'b1};
  end

  assign rst = test_mode ? !rst_n : !release_stage[1];

endmodule
