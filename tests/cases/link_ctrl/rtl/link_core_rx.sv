// Core receive side of one lane: the receiver of the replay protocol. Entries from the receive
// domain are taken every cycle, and data words are written into the receive buffer ahead of
// any read, so the FIFO from the receive domain drains at the core clock. An SOF is sorted
// into take, duplicate, gap or drop against the expected number, and the frame's end then
// decides: a good end commits a taken frame and owes an ACK, a bad end rolls the write
// pointer back and owes a NAK. A frame is taken only when room for a maximum-length frame
// is free, so it is never acknowledged without its space.
module link_core_rx
  import link_ctrl_pkg::*;
#(
  parameter int OUTPUT_LOG2 = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   clear,
  input  logic                   open,

  input  logic                   entry_valid,
  output logic                   entry_ready,
  input  logic [WORD+1:0]        entry,

  output logic                   message_valid,
  output logic [3:0]             message_kind,
  output logic [SEQ_BITS-1:0]    message_seq,

  output logic                   ack_owed,
  output logic                   nak_owed,
  input  logic                   control_sent,
  output logic [SEQ_BITS-1:0]    expected_seq,
  output logic                   seq_outside,

  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [WORD-1:0]        out_data,
  output logic                   out_last,
  output logic                   out_error
);

  localparam int WORDS = 256;
  localparam int FRAMES_LOG2 = 4;

  typedef enum logic [1:0] {
    DROP = 2'b00,
    TAKE = 2'b01,
    DUPLICATE = 2'b10,
    GAP = 2'b11
  } class_t;

  typedef struct packed {
    logic [LENGTH_BITS-1:0] length_minus_one;
    logic packet_end;
  } frame_t;

  typedef struct packed {
    logic last;
    logic [WORD-1:0] data;
  } output_t;

  logic [1:0] kind;
  logic [WORD-1:0] payload;
  logic [CONTROL_BITS-1:0] content;
  logic [SEQ_BITS-1:0] sof_seq, behind, ahead;

  // Receiver state
  logic in_frame;
  class_t frame_class, sof_class;
  logic nak_sent;
  logic [8:0] write_pointer, commit_pointer, read_pointer;
  logic [8:0] words_free;
  frame_t incoming;
  logic sof, end_good, corrupt, write_word, commit;

  // Committed frames
  frame_t frames [1 << FRAMES_LOG2];
  logic [FRAMES_LOG2:0] frame_head, frame_tail;
  logic frames_full, frames_empty;

  // Reader state
  logic [LENGTH_BITS:0] read_count;
  logic read_issue, read_in_flight, read_in_flight_last;
  output_t output_queue [1 << OUTPUT_LOG2];
  logic [OUTPUT_LOG2:0] output_head, output_tail;
  logic [OUTPUT_LOG2:0] output_reserved;
  logic was_open, restarted;

  logic ram_enable, ram_write;
  logic [7:0] ram_address;
  logic [WORD-1:0] ram_read_data;

  assign kind = entry[WORD+1:WORD];
  assign payload = entry[WORD-1:0];
  assign content = payload[CONTROL_BITS-1:0];
  assign entry_ready = !clear;

  // Control words for the sender and the restart handshake
  assign message_valid = entry_valid && !clear && kind == ENTRY_MESSAGE;
  assign message_kind = content[23:20];
  assign message_seq = content[19:12];

  // Sorting an SOF against the expected number
  assign sof_seq = content[19:12];
  assign behind = expected_seq - sof_seq;
  assign ahead = sof_seq - expected_seq;
  assign words_free = 9'(WORDS) - (commit_pointer - read_pointer);
  assign frames_full = frame_tail - frame_head == (FRAMES_LOG2 + 1)'(1 << FRAMES_LOG2);
  assign frames_empty = frame_tail == frame_head;

  always_comb begin
    sof_class = DROP;
    if (ahead == 0) begin
      if (words_free >= 9'(MAX_WORDS) && !frames_full) sof_class = TAKE;
    end else if (behind <= SEQ_BITS'(WINDOW)) begin
      sof_class = DUPLICATE;
    end else if (ahead < SEQ_BITS'(WINDOW)) begin
      sof_class = GAP;
    end
  end

  assign seq_outside = sof && ahead != 0 && behind > SEQ_BITS'(WINDOW) && ahead >= SEQ_BITS'(WINDOW);

  // Frame events; an SOF inside a frame cuts it, which makes the cut frame corrupt
  assign sof = entry_valid && open && kind == ENTRY_SOF;
  assign end_good = entry_valid && open && kind == ENTRY_END && payload[0] && in_frame;
  assign corrupt = entry_valid && open && (kind == ENTRY_END && !payload[0] || kind == ENTRY_SOF && in_frame);
  assign write_word = entry_valid && open && kind == ENTRY_DATA && in_frame && frame_class == TAKE;
  assign commit = end_good && frame_class == TAKE;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      in_frame <= 1'b0;
      frame_class <= DROP;
      expected_seq <= '0;
      write_pointer <= '0;
      commit_pointer <= '0;
      frame_tail <= '0;
    end else begin
      if (sof) begin
        in_frame <= 1'b1;
        frame_class <= sof_class;
      end else if (entry_valid && open && kind == ENTRY_END) begin
        in_frame <= 1'b0;
      end
      if (write_word) write_pointer <= write_pointer + 1'b1;
      else if (corrupt) write_pointer <= commit_pointer;
      if (commit) begin
        commit_pointer <= write_pointer;
        expected_seq <= expected_seq + 1'b1;
        frame_tail <= frame_tail + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sof) incoming <= '{length_minus_one: content[11:6], packet_end: content[5]};
  end

  always_ff @(posedge clk) begin
    if (commit) frames[frame_tail[FRAMES_LOG2-1:0]] <= incoming;
  end

  // Owed control word: at most one, a NAK replaces an ACK, and a taken frame owes an ACK again
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      ack_owed <= 1'b0;
      nak_owed <= 1'b0;
      nak_sent <= 1'b0;
    end else if (commit) begin
      ack_owed <= 1'b1;
      nak_owed <= 1'b0;
      nak_sent <= 1'b0;
    end else if ((corrupt || end_good && frame_class == GAP) && !nak_sent) begin
      ack_owed <= 1'b0;
      nak_owed <= 1'b1;
      nak_sent <= 1'b1;
    end else if (end_good && frame_class == DUPLICATE && !nak_owed) begin
      ack_owed <= 1'b1;
    end else if (control_sent) begin
      ack_owed <= 1'b0;
      nak_owed <= 1'b0;
    end
  end

  // Reader, which uses the buffer port only when no word is written
  assign read_issue = !frames_empty && !write_word && output_reserved < (OUTPUT_LOG2 + 1)'(1 << OUTPUT_LOG2)
                      && !clear;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      read_pointer <= '0;
      read_count <= '0;
      frame_head <= '0;
      read_in_flight <= 1'b0;
      read_in_flight_last <= 1'b0;
    end else begin
      read_in_flight <= read_issue;
      read_in_flight_last <= read_issue && read_count == (LENGTH_BITS + 1)'(frames[frame_head[FRAMES_LOG2-1:0]].length_minus_one)
                             && frames[frame_head[FRAMES_LOG2-1:0]].packet_end;
      if (read_issue) begin
        read_pointer <= read_pointer + 1'b1;
        if (read_count == (LENGTH_BITS + 1)'(frames[frame_head[FRAMES_LOG2-1:0]].length_minus_one)) begin
          read_count <= '0;
          frame_head <= frame_head + 1'b1;
        end else begin
          read_count <= read_count + 1'b1;
        end
      end
    end
  end

  // Output queue, sized for the read latency
  assign output_reserved = output_tail - output_head + (OUTPUT_LOG2 + 1)'(read_in_flight);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      output_head <= '0;
      output_tail <= '0;
    end else begin
      if (read_in_flight) output_tail <= output_tail + 1'b1;
      if (out_valid && out_ready) output_head <= output_head + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_in_flight) output_queue[output_tail[OUTPUT_LOG2-1:0]] <= '{last: read_in_flight_last, data: ram_read_data};
  end

  assign out_valid = output_head != output_tail && open;
  assign out_data = output_queue[output_head[OUTPUT_LOG2-1:0]].data;
  assign out_last = output_queue[output_head[OUTPUT_LOG2-1:0]].last;

  // Flag the first word after a restart that the core reset did not cause
  always_ff @(posedge clk) begin
    if (rst) begin
      was_open <= 1'b0;
      restarted <= 1'b0;
    end else begin
      was_open <= open;
      if (was_open && !open) restarted <= 1'b1;
      else if (out_valid && out_ready) restarted <= 1'b0;
    end
  end

  assign out_error = restarted;

  // Receive buffer
  assign ram_enable = write_word || read_issue;
  assign ram_write = write_word;
  assign ram_address = write_word ? write_pointer[7:0] : read_pointer[7:0];

  link_sram #(.BANKS(1)) u_receive_ram (
    .clk(clk),
    .enable(ram_enable),
    .write(ram_write),
    .address(ram_address),
    .write_data(payload),
    .read_data(ram_read_data)
  );

endmodule
