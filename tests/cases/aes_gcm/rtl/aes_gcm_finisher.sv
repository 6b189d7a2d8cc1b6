// Finisher in the core domain: takes the blocks that leave the round pipeline in order. It keeps
// H and the tag mask, XORs text with its key stream, feeds the ciphertext and AAD to GHASH,
// counts both lengths, and at the end entry hashes the length block and writes the tag, or on
// decryption the result of the tag check, to the output FIFO.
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

  output logic                      out_valid,
  input  logic                      out_ready,
  output logic [OUT_ENTRY_BITS-1:0] out_entry
);

  logic [BLOCK-1:0] tag_mask, text, tag;
  logic decrypt, length_hashed, fail;
  logic [LENGTH_BITS-1:0] aad_bytes, text_bytes, added_bytes;

  assign text = (exit_entry.payload ^ exit_block) & byte_mask(exit_entry.bytes);
  assign tag = ghash_result ^ tag_mask;
  assign fail = exit_entry.flag || (decrypt && tag != exit_entry.payload);
  assign added_bytes = LENGTH_BITS'(exit_entry.bytes) + 1'b1;

  // Actions on the leaving block
  always_comb begin
    exit_ready = 1'b0;
    hash_key_load = 1'b0;
    ghash_restart = 1'b0;
    ghash_start = 1'b0;
    ghash_block = exit_entry.payload;
    out_valid = 1'b0;
    out_entry = {2'b00, exit_entry.bytes, text};

    case (exit_entry.kind)
      ENTRY_HASH_KEY: begin
        exit_ready = !ghash_busy;
        hash_key_load = exit_valid && exit_ready;
      end
      ENTRY_MASK: begin
        exit_ready = !ghash_busy;
        ghash_restart = exit_valid && exit_ready;
      end
      ENTRY_AAD: begin
        exit_ready = !ghash_busy;
        ghash_start = exit_valid && exit_ready;
      end
      ENTRY_TEXT: begin
        exit_ready = !ghash_busy && out_ready;
        ghash_start = exit_valid && exit_ready;
        ghash_block = decrypt ? exit_entry.payload : text;
        out_valid = exit_valid && !ghash_busy;
      end
      default: begin
        // End: the length block first, then the tag once GHASH has taken it
        ghash_block = {25'd0, aad_bytes, 3'd0, 25'd0, text_bytes, 3'd0};
        if (!length_hashed) begin
          ghash_start = exit_valid && !ghash_busy;
        end else begin
          exit_ready = !ghash_busy && out_ready;
          out_valid = exit_valid && !ghash_busy;
          out_entry = {1'b1, fail, 4'd15, decrypt || fail ? BLOCK'(0) : tag};
        end
      end
    endcase
  end

  // Message state
  always_ff @(posedge clk) begin
    if (clear) length_hashed <= 1'b0;
    else if (!length_hashed && ghash_start && exit_entry.kind == ENTRY_END) length_hashed <= 1'b1;
    else if (length_hashed && exit_valid && exit_ready) length_hashed <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (ghash_restart) begin
      tag_mask <= exit_block;
      decrypt <= exit_entry.flag;
    end
  end

  always_ff @(posedge clk) begin
    if (ghash_restart) aad_bytes <= '0;
    else if (ghash_start && exit_entry.kind == ENTRY_AAD) aad_bytes <= aad_bytes + added_bytes;
  end

  always_ff @(posedge clk) begin
    if (ghash_restart) text_bytes <= '0;
    else if (ghash_start && exit_entry.kind == ENTRY_TEXT) text_bytes <= text_bytes + added_bytes;
  end

endmodule
