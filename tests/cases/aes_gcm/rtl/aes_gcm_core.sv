// Core domain: sequencer, round pipeline, GHASH and finisher
module aes_gcm_core
  import aes_gcm_pkg::*;
#(
  parameter int ROUND_STAGES = 2,
  parameter int ROUND_COLUMNS = 4,
  parameter int GHASH_DIGIT = 16
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      clear,

  input  logic                      beat_valid,
  output logic                      beat_ready,
  input  logic [IN_ENTRY_BITS-1:0]  beat,

  output logic                      out_valid,
  input  logic                      out_ready,
  output logic [OUT_ENTRY_BITS-1:0] out_entry
);

  logic held_valid, held_taken;
  logic [IN_ENTRY_BITS-1:0] held_beat;
  logic key_256;
  logic [2*BLOCK-1:0] key;
  logic entry_valid, entry_ready, exit_valid, exit_ready, pipeline_empty;
  logic [BLOCK-1:0] entry_block, exit_block;
  entry_t entry, exit_entry;
  logic hash_key_load, ghash_restart, ghash_start, ghash_busy, finisher_busy;
  logic [BLOCK-1:0] ghash_block, ghash_result;

  // The head of the input FIFO goes into a register first, so that the crossing from the FIFO's
  // storage ends at one register after the read multiplexer
  assign beat_ready = !held_valid || held_taken;

  always_ff @(posedge clk) begin
    if (clear) held_valid <= 1'b0;
    else if (beat_ready) held_valid <= beat_valid;
  end

  always_ff @(posedge clk) begin
    if (beat_ready && beat_valid) held_beat <= beat;
  end

  aes_gcm_sequencer u_sequencer (
    .clk(clk),
    .rst(rst),
    .clear(clear),
    .beat_valid(held_valid),
    .beat_ready(held_taken),
    .beat_type(held_beat[IN_ENTRY_BITS-1 -: 3]),
    .beat_bytes(held_beat[BLOCK +: 4]),
    .beat_data(held_beat[BLOCK-1:0]),
    .key_256(key_256),
    .key(key),
    .hash_key_stored(hash_key_load),
    .pipeline_idle(pipeline_empty && !ghash_busy && !finisher_busy),
    .entry_valid(entry_valid),
    .entry_ready(entry_ready),
    .entry_block(entry_block),
    .entry(entry)
  );

  aes_gcm_cipher #(.STAGES(ROUND_STAGES), .COLUMNS(ROUND_COLUMNS)) u_cipher (
    .clk(clk),
    .clear(clear),
    .entry_valid(entry_valid),
    .entry_ready(entry_ready),
    .entry_block(entry_block),
    .entry(entry),
    .exit_valid(exit_valid),
    .exit_ready(exit_ready),
    .exit_block(exit_block),
    .exit_entry(exit_entry),
    .empty(pipeline_empty),
    .key_256(key_256),
    .key(key)
  );

  aes_gcm_ghash #(.DIGIT(GHASH_DIGIT)) u_ghash (
    .clk(clk),
    .rst(rst),
    .clear(clear),
    .hash_key_load(hash_key_load),
    .hash_key(ghash_block),
    .restart(ghash_restart),
    .start(ghash_start),
    .block(ghash_block),
    .busy(ghash_busy),
    .result(ghash_result)
  );

  aes_gcm_finisher u_finisher (
    .clk(clk),
    .clear(clear),
    .exit_valid(exit_valid),
    .exit_ready(exit_ready),
    .exit_block(exit_block),
    .exit_entry(exit_entry),
    .hash_key_load(hash_key_load),
    .ghash_restart(ghash_restart),
    .ghash_start(ghash_start),
    .ghash_block(ghash_block),
    .ghash_busy(ghash_busy),
    .ghash_result(ghash_result),
    .busy(finisher_busy),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_entry(out_entry)
  );

endmodule
