// Message sequencer in the core domain. It takes the beats of the input FIFO in order, holds the
// key, and turns each message into pipeline entries: the tag mask block J0, AAD blocks, text
// blocks with their counter blocks, and an end entry with the expected tag. A key load waits for
// the pipeline to drain and then sends the zero block through it for H. A beat that breaks the
// message order is dropped and marks the message failed, and a beat outside a message is dropped.
module aes_gcm_sequencer
  import aes_gcm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 clear,

  input  logic                 beat_valid,
  output logic                 beat_ready,
  input  logic [2:0]           beat_type,
  input  logic [3:0]           beat_bytes,
  input  logic [BLOCK-1:0]     beat_data,

  output logic                 key_256,
  output logic [2*BLOCK-1:0]   key,
  input  logic                 hash_key_stored,
  input  logic                 pipeline_idle,

  output logic                 entry_valid,
  input  logic                 entry_ready,
  output logic [BLOCK-1:0]     entry_block,
  output entry_t               entry
);

  typedef enum logic [1:0] {
    KEY_IDLE,
    KEY_SECOND,
    KEY_HASH,
    KEY_HASH_WAIT
  } key_phase_t;

  key_phase_t key_phase, key_phase_next;

  // dont_touch keeps the flag that every use of the key checks a single flop, and off the scan
  // chains, so that shifting a pattern in never marks a cleared key register as loaded.
  (* dont_touch = "true" *) logic key_valid;
  logic in_message, text_started, aad_partial, text_partial, message_error, keyless;
  logic [95:0] iv;
  logic [31:0] counter;
  logic [BLOCK-1:0] payload;
  logic pop, load_first, load_second, message_start, message_drop, mark_error;

  assign payload = beat_data & byte_mask(beat_bytes);

  // Beat decisions
  always_comb begin
    pop = 1'b0;
    load_first = 1'b0;
    load_second = 1'b0;
    message_start = 1'b0;
    message_drop = 1'b0;
    mark_error = 1'b0;
    entry_valid = 1'b0;
    entry_block = '0;
    entry = '0;
    key_phase_next = key_phase;

    case (key_phase)
      KEY_SECOND: begin
        // A first half that the second does not follow leaves no key
        if (beat_valid && beat_type == IN_KEY256_SECOND) begin
          pop = 1'b1;
          load_second = 1'b1;
          key_phase_next = KEY_HASH;
        end else if (beat_valid) begin
          key_phase_next = KEY_IDLE;
        end
      end
      KEY_HASH: begin
        entry_valid = 1'b1;
        entry.kind = ENTRY_HASH_KEY;
        if (entry_ready) key_phase_next = KEY_HASH_WAIT;
      end
      KEY_HASH_WAIT: if (hash_key_stored) key_phase_next = KEY_IDLE;
      default: if (beat_valid) begin
        case (beat_type)
          IN_KEY128, IN_KEY256_FIRST: begin
            if (in_message) begin
              pop = 1'b1;
              mark_error = 1'b1;
            end else if (pipeline_idle) begin
              pop = 1'b1;
              load_first = 1'b1;
              key_phase_next = beat_type == IN_KEY128 ? KEY_HASH : KEY_SECOND;
            end
          end
          IN_KEY256_SECOND: begin
            pop = 1'b1;
            mark_error = in_message;
          end
          IN_ENCRYPT, IN_DECRYPT: begin
            if (in_message) begin
              pop = 1'b1;
              mark_error = 1'b1;
            end else if (!key_valid) begin
              pop = 1'b1;
              message_start = 1'b1;
            end else begin
              entry_valid = 1'b1;
              entry_block = {beat_data[BLOCK-1 -: 96], 32'd1};
              entry.kind = ENTRY_MASK;
              entry.flag = beat_type == IN_DECRYPT;
              pop = entry_ready;
              message_start = entry_ready;
            end
          end
          IN_AAD: begin
            if (!in_message || keyless) begin
              pop = 1'b1;
            end else if (text_started || aad_partial) begin
              pop = 1'b1;
              mark_error = 1'b1;
            end else begin
              entry_valid = 1'b1;
              entry.kind = ENTRY_AAD;
              entry.bytes = beat_bytes;
              entry.payload = payload;
              pop = entry_ready;
            end
          end
          IN_TEXT: begin
            if (!in_message || keyless) begin
              pop = 1'b1;
            end else if (text_partial) begin
              pop = 1'b1;
              mark_error = 1'b1;
            end else begin
              entry_valid = 1'b1;
              entry_block = {iv, counter};
              entry.kind = ENTRY_TEXT;
              entry.bytes = beat_bytes;
              entry.payload = payload;
              pop = entry_ready;
            end
          end
          IN_TAG: begin
            if (!in_message) begin
              pop = 1'b1;
            end else begin
              entry_valid = 1'b1;
              entry.kind = ENTRY_END;
              entry.flag = message_error || keyless;
              entry.payload = beat_data;
              pop = entry_ready;
              message_drop = entry_ready;
            end
          end
        endcase
      end
    endcase
  end

  assign beat_ready = pop;

  // Key state; a key survives a bus reset, but a load that the reset cut short leaves none
  always_ff @(posedge clk) begin
    if (clear) key_phase <= KEY_IDLE;
    else key_phase <= key_phase_next;
  end

  always_ff @(posedge clk) begin
    if (rst) key_valid <= 1'b0;
    else if (load_first) key_valid <= 1'b0;
    else if (hash_key_stored) key_valid <= 1'b1;
  end

  // The core reset zeroizes the key
  always_ff @(posedge clk) begin
    if (rst) begin
      key <= '0;
      key_256 <= 1'b0;
    end else if (load_first) begin
      key[2*BLOCK-1 -: BLOCK] <= beat_data;
      key_256 <= 1'b0;
    end else if (load_second) begin
      key[BLOCK-1:0] <= beat_data;
      key_256 <= 1'b1;
    end
  end

  // Message state
  always_ff @(posedge clk) begin
    if (clear) begin
      in_message <= 1'b0;
    end else if (message_start) begin
      in_message <= 1'b1;
    end else if (message_drop) begin
      in_message <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (message_start) begin
      keyless <= !key_valid;
      message_error <= 1'b0;
      text_started <= 1'b0;
      aad_partial <= 1'b0;
      text_partial <= 1'b0;
      iv <= beat_data[BLOCK-1 -: 96];
      counter <= 32'd2;
    end else begin
      if (mark_error) message_error <= 1'b1;
      if (pop && entry_valid && entry.kind == ENTRY_AAD) aad_partial <= beat_bytes != 4'd15;
      if (pop && entry_valid && entry.kind == ENTRY_TEXT) begin
        text_started <= 1'b1;
        text_partial <= beat_bytes != 4'd15;
        counter <= counter + 1'b1;
      end
    end
  end

endmodule
