// Finisher in the core domain: takes the blocks that leave the round pipeline in order. Text is
// XORed with its key stream and written to the output FIFO as it leaves, and each block then waits
// in a one-entry register for GHASH, so that the ring goes on with the next block while GHASH works.
// The finisher keeps H and the tag mask, counts both lengths, and at the end entry hashes the
// length block and writes the tag, or on decryption the result of the tag check, once GHASH is done.
module aes_gcm_finisher
  import aes_gcm_pkg::*;
(
  input  logic                      clk,
  input  logic                      clear,

  input  logic                      exit_valid,
  output logic                      exit_ready,
  input  logic [BLOCK-1:0]          exit_block,
  input  entry_t                    exit_entry,

  output logic                      hash_key_load,
  output logic                      ghash_restart,
  output logic                      ghash_start,
  output logic [BLOCK-1:0]          ghash_block,
  input  logic                      ghash_busy,
  input  logic [BLOCK-1:0]          ghash_result,
  output logic                      busy,

  output logic                      out_valid,
  input  logic                      out_ready,
  output logic [OUT_ENTRY_BITS-1:0] out_entry
);

  logic [BLOCK-1:0] tag_mask, text, tag, pending_block;
  logic [2:0] pending_kind;
  logic pending_valid, pending_flag, pending_leaves, exit_taken;
  logic decrypt, decrypting, tag_pending, tag_fail, fail;
  logic [LENGTH_BITS-1:0] aad_bytes, text_bytes, added_bytes;

  assign text = (exit_entry.payload ^ exit_block) & byte_mask(exit_entry.bytes);
  assign tag = ghash_result ^ tag_mask;
  assign fail = tag_fail || (decrypt && tag != '0);
  assign added_bytes = LENGTH_BITS'(exit_entry.bytes) + 1'b1;

  // Actions on the pending block. Mask and end entries wait for the tag of the message before,
  // which may go out in the same cycle.
  always_comb begin
    pending_leaves = 1'b0;
    hash_key_load = 1'b0;
    ghash_restart = 1'b0;
    ghash_start = 1'b0;
    ghash_block = pending_block;

    case (pending_kind)
      ENTRY_HASH_KEY: begin
        pending_leaves = pending_valid && !ghash_busy;
        hash_key_load = pending_leaves;
      end
      ENTRY_MASK: begin
        pending_leaves = pending_valid && !ghash_busy && (!tag_pending || out_ready);
        ghash_restart = pending_leaves;
      end
      ENTRY_AAD, ENTRY_TEXT: begin
        pending_leaves = pending_valid && !ghash_busy;
        ghash_start = pending_leaves;
      end
      default: begin
        pending_leaves = pending_valid && !ghash_busy && (!tag_pending || out_ready);
        ghash_start = pending_leaves;
        ghash_block = {25'd0, aad_bytes, 3'd0, 25'd0, text_bytes, 3'd0};
      end
    endcase
  end

  // Leaving the ring; text goes out at once, after the tag of the message before
  always_comb begin
    exit_ready = !pending_valid || pending_leaves;
    if (exit_entry.kind == ENTRY_TEXT) exit_ready = exit_ready && !tag_pending && out_ready;
  end

  assign exit_taken = exit_valid && exit_ready;

  // A text block can follow the mask entry of its message into the register in the cycle that
  // entry leaves it, so it takes the direction from the mask entry
  assign decrypting = pending_valid && pending_kind == ENTRY_MASK ? pending_flag : decrypt;

  // Pending block
  always_ff @(posedge clk) begin
    if (clear) pending_valid <= 1'b0;
    else if (exit_taken) pending_valid <= 1'b1;
    else if (pending_leaves) pending_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (exit_taken) begin
      pending_kind <= exit_entry.kind;
      pending_flag <= exit_entry.flag;
      case (exit_entry.kind)
        ENTRY_HASH_KEY, ENTRY_MASK: pending_block <= exit_block;
        ENTRY_TEXT: pending_block <= decrypting ? exit_entry.payload : text;
        default: pending_block <= exit_entry.payload;
      endcase
    end
  end

  // Output
  always_comb begin
    if (tag_pending) begin
      out_valid = !ghash_busy;
      out_entry = {1'b1, fail, 4'd15, decrypt || fail ? BLOCK'(0) : tag};
    end else begin
      out_valid = exit_valid && exit_entry.kind == ENTRY_TEXT && (!pending_valid || pending_leaves);
      out_entry = {2'b00, exit_entry.bytes, text};
    end
  end

  assign busy = pending_valid || tag_pending;

  // Message state. On decryption the end entry folds the expected tag into the tag mask, so that
  // the check is a compare with zero and the pending register is free for the next block at once.
  always_ff @(posedge clk) begin
    if (clear) tag_pending <= 1'b0;
    else if (ghash_start && pending_kind == ENTRY_END) tag_pending <= 1'b1;
    else if (out_valid && out_ready) tag_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (ghash_start && pending_kind == ENTRY_END) tag_fail <= pending_flag;
  end

  always_ff @(posedge clk) begin
    if (ghash_restart) begin
      tag_mask <= pending_block;
      decrypt <= pending_flag;
    end else if (ghash_start && pending_kind == ENTRY_END && decrypt) begin
      tag_mask <= tag_mask ^ pending_block;
    end
  end

  // Lengths are counted as blocks leave the ring. A mask entry clears them as it leaves, which is
  // never before the end entry of the message before has taken them into its length block.
  always_ff @(posedge clk) begin
    if (exit_taken && exit_entry.kind == ENTRY_MASK) aad_bytes <= '0;
    else if (exit_taken && exit_entry.kind == ENTRY_AAD) aad_bytes <= aad_bytes + added_bytes;
  end

  always_ff @(posedge clk) begin
    if (exit_taken && exit_entry.kind == ENTRY_MASK) text_bytes <= '0;
    else if (exit_taken && exit_entry.kind == ENTRY_TEXT) text_bytes <= text_bytes + added_bytes;
  end

endmodule
