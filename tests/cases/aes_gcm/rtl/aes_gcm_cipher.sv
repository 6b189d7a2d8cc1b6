// Round pipeline: STAGES round units in a ring, each after its own register. A new block is
// loaded into register 0 after the first AddRoundKey, goes round the ring one round per stage
// until it has had all 10 or 14 rounds, and then leaves from the register it has reached, so up
// to STAGES blocks are in flight. A round unit computes COLUMNS columns of its round each cycle,
// so a round takes 4 / COLUMNS cycles and the ring moves on the last of them. Each block carries
// its last two round keys, from which the stages expand the next one word by word, and its entry.
// When the leaving block is not taken, the whole ring holds.
module aes_gcm_cipher
  import aes_gcm_pkg::*;
#(
  parameter int STAGES = 2,
  parameter int COLUMNS = 4
) (
  input  logic               clk,
  input  logic               clear,

  input  logic               entry_valid,
  output logic               entry_ready,
  input  logic [BLOCK-1:0]   entry_block,
  input  entry_t             entry,

  output logic               exit_valid,
  input  logic               exit_ready,
  output logic [BLOCK-1:0]   exit_block,
  output entry_t             exit_entry,

  output logic               empty,
  input  logic               key_256,
  input  logic [2*BLOCK-1:0] key
);

  localparam int STEPS = 4 / COLUMNS;
  localparam int STEP_BITS = STEPS > 1 ? $clog2(STEPS) : 1;
  localparam int PASSES = MAX_ROUNDS / STAGES + 1;
  localparam int PASS_BITS = PASSES > 1 ? $clog2(PASSES) : 1;

  typedef struct packed {
    logic [PASS_BITS-1:0] pass;
    logic [BLOCK-1:0] state;
    logic [BLOCK-1:0] older_key;
    logic [BLOCK-1:0] newer_key;
    entry_t entry;
  } slot_t;

  logic [STAGES-1:0] slot_valid, done;
  slot_t slot [STAGES];
  slot_t stage_output [STAGES];
  logic [STEP_BITS-1:0] step;
  logic last_step, move, wrap;
  int rounds;

  assign rounds = key_256 ? 14 : 10;

  // A block that has had all its rounds leaves on the ring's last step
  always_comb begin
    exit_block = '0;
    exit_entry = '0;
    for (int s = 0; s < STAGES; s++) begin
      done[s] = slot_valid[s] && int'(slot[s].pass) * STAGES + s == rounds;
      if (done[s]) begin
        exit_block |= slot[s].state;
        exit_entry |= slot[s].entry;
      end
    end
  end

  assign last_step = int'(step) == STEPS - 1;
  assign exit_valid = last_step && |done;
  assign move = last_step && (!(|done) || exit_ready);
  assign wrap = slot_valid[STAGES-1] && !done[STAGES-1];
  assign entry_ready = move && !wrap;
  assign empty = !(|slot_valid);

  always_ff @(posedge clk) begin
    if (clear || move) step <= '0;
    else if (!last_step) step <= step + 1'b1;
  end

  // Round units
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    int round, constant_index, column;
    logic last_round, rotate;
    logic [7:0] round_constant;
    logic [31:0] temp, previous_word;
    logic [BLOCK-1:0] base, columns_done, words_done, state_next, words_next;
    logic [COLUMNS-1:0][31:0] state_columns, key_words;

    // Round r uses key r. AES-128 expands it here from key r - 1; AES-256 already holds it and
    // expands key r + 1 from keys r - 1 and r. Word 0 of the expansion needs the last word of
    // the newer key through four S-boxes, and each later word needs the word before it.
    always_comb begin
      round = int'(slot[s].pass) * STAGES + s + 1;
      last_round = round == rounds;
      constant_index = key_256 ? (round + 1) / 2 : round;
      round_constant = constant_index <= 10 ? ROUND_CONSTANT[constant_index] : 8'h00;
      rotate = !key_256 || round[0];
      temp = sub_word(rotate ? rot_word(slot[s].newer_key[31:0]) : slot[s].newer_key[31:0])
             ^ (rotate ? {round_constant, 24'd0} : 32'd0);
      base = key_256 ? slot[s].older_key : slot[s].newer_key;
      previous_word = step == '0 ? temp : words_done[BLOCK-32*(int'(step)*COLUMNS) +: 32];
      state_next = columns_done;
      words_next = words_done;
      for (int j = 0; j < COLUMNS; j++) begin
        column = int'(step) * COLUMNS + j;
        key_words[j] = base[BLOCK-1-32*column -: 32] ^ previous_word;
        previous_word = key_words[j];
        state_columns[j] = round_column(slot[s].state, column, last_round)
                           ^ (key_256 ? slot[s].newer_key[BLOCK-1-32*column -: 32] : key_words[j]);
        state_next[BLOCK-1-32*column -: 32] = state_columns[j];
        words_next[BLOCK-1-32*column -: 32] = key_words[j];
      end
      stage_output[s] = slot[s];
      stage_output[s].state = state_next;
      stage_output[s].older_key = slot[s].newer_key;
      stage_output[s].newer_key = words_next;
    end

    // Columns done in the earlier steps of a round
    if (STEPS > 1) begin : g_partial
      logic [BLOCK-1:0] partial_state, partial_words;

      always_ff @(posedge clk) begin
        if (!last_step) begin
          partial_state <= state_next;
          partial_words <= words_next;
        end
      end

      assign columns_done = partial_state;
      assign words_done = partial_words;
    end else begin : g_whole
      assign columns_done = '0;
      assign words_done = '0;
    end
  end

  // Registers; register 0 takes a new block when no block wraps into it
  for (genvar s = 0; s < STAGES; s++) begin : g_register
    localparam int FROM = (s + STAGES - 1) % STAGES;

    always_ff @(posedge clk) begin
      if (clear) slot_valid[s] <= 1'b0;
      else if (move) slot_valid[s] <= s == 0 ? wrap || entry_valid : slot_valid[FROM] && !done[FROM];
    end

    always_ff @(posedge clk) begin
      if (move) begin
        if (s == 0 && !wrap) begin
          slot[s].pass <= '0;
          slot[s].state <= entry_block ^ key[2*BLOCK-1 -: BLOCK];
          slot[s].older_key <= key[2*BLOCK-1 -: BLOCK];
          slot[s].newer_key <= key_256 ? key[BLOCK-1:0] : key[2*BLOCK-1 -: BLOCK];
          slot[s].entry <= entry;
        end else begin
          slot[s] <= stage_output[FROM];
          if (s == 0) slot[s].pass <= stage_output[FROM].pass + 1'b1;
        end
      end
    end
  end

endmodule
