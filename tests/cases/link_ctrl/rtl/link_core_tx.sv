// Core transmit side of one lane: the sender of the replay protocol. User words are packed
// two to a 64-bit row of the replay buffer, in the region of the frame's slot (its sequence
// number modulo the window), and complete frames are read back a row at a time and pushed,
// SOF first, into the data FIFO. base, next and send follow the replay rules. ACK and NAK
// free slots at once, and a replay moves send back to base at the next frame boundary,
// since a frame that has begun must be finished for the framer.
module link_core_tx
  import link_ctrl_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   clear,
  input  logic                   open,
  input  logic                   hold,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [WORD-1:0]        in_data,
  input  logic                   in_last,

  input  logic                   ack_valid,
  input  logic                   ack_negative,
  input  logic [SEQ_BITS-1:0]    ack_seq,
  output logic                   ack_outside,

  output logic                   data_valid,
  input  logic                   data_ready,
  output logic [WORD+1:0]        data_entry,

  output logic [7:0]             replay_count
);

  localparam int ROWS_PER_SLOT = MAX_WORDS / 2;
  localparam int ROW_BITS = $clog2(ROWS_PER_SLOT);

  typedef struct packed {
    logic [LENGTH_BITS-1:0] length_minus_one;
    logic packet_end;
  } descriptor_t;

  // Sequence state
  logic [SEQ_BITS-1:0] base_seq, next_seq, send_seq;
  logic rewind;
  logic [TIMER_BITS-1:0] replay_timer;

  // Writer state
  descriptor_t descriptor [WINDOW];
  logic [LENGTH_BITS-1:0] fill_count;
  logic [WORD-1:0] low_word;
  logic [2*WORD-1:0] row_data;
  logic write_pending;
  logic [7:0] write_address;

  // Sender state
  logic sending;
  descriptor_t send_descriptor;
  logic [ROW_BITS-1:0] read_row;
  logic [ROW_BITS:0] rows_to_read;
  logic [LENGTH_BITS:0] words_to_push;
  logic read_in_flight;
  logic [2*WORD-1:0] row_queue [2];
  logic row_head, row_tail, word_half;
  logic [1:0] rows_held;

  logic ram_enable, ram_write;
  logic [7:0] ram_address;
  logic [2*WORD-1:0] ram_read_data;

  logic accept, row_start, frame_end, row_end;
  logic ack_inside, send_behind, boundary, timeout;
  logic start_frame, read_issue, push_word, row_done, frame_done;

  // Acknowledgements
  assign ack_inside = SEQ_BITS'(ack_seq - base_seq) <= SEQ_BITS'(next_seq - base_seq);
  assign ack_outside = ack_valid && open && !ack_inside;
  assign send_behind = SEQ_BITS'(send_seq - base_seq) > SEQ_BITS'(next_seq - base_seq);
  assign timeout = replay_timer == TIMER_BITS'(REPLAY_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      base_seq <= '0;
      rewind <= 1'b0;
      replay_timer <= '0;
    end else if (open) begin
      if (ack_valid && ack_inside) base_seq <= ack_seq;
      if (boundary) rewind <= 1'b0;
      else if (ack_valid && ack_inside && ack_negative || timeout) rewind <= 1'b1;
      if (base_seq == next_seq || ack_valid && ack_inside && ack_seq != base_seq || timeout) replay_timer <= '0;
      else replay_timer <= replay_timer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) replay_count <= '0;
    else if (open && replay_count != 8'hFF && (ack_valid && ack_inside && ack_negative || timeout))
      replay_count <= replay_count + 1'b1;
  end

  // Input acceptance: a free slot, and never the slot that is being read
  assign row_start = fill_count[0] == 1'b0;
  assign in_ready = open
                    && SEQ_BITS'(next_seq - base_seq) < SEQ_BITS'(WINDOW)
                    && !(sending && send_seq[WINDOW_BITS-1:0] == next_seq[WINDOW_BITS-1:0]);
  assign accept = in_valid && in_ready;
  assign frame_end = in_last || fill_count == LENGTH_BITS'(MAX_WORDS - 1);
  assign row_end = !row_start || frame_end;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      next_seq <= '0;
      fill_count <= '0;
      write_pending <= 1'b0;
    end else begin
      write_pending <= accept && row_end;
      if (accept) begin
        fill_count <= frame_end ? '0 : fill_count + 1'b1;
        if (frame_end) next_seq <= next_seq + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && row_start) low_word <= in_data;
  end

  always_ff @(posedge clk) begin
    if (accept && row_end) begin
      row_data <= row_start ? {32'd0, in_data} : {in_data, low_word};
      write_address <= {next_seq[WINDOW_BITS-1:0], fill_count[LENGTH_BITS-1:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (accept && frame_end) descriptor[next_seq[WINDOW_BITS-1:0]] <= '{length_minus_one: fill_count,
                                                                        packet_end: in_last};
  end

  // Sender. A replay, or an acknowledgement past send, moves send back to base between frames.
  assign boundary = !sending && (rewind || send_behind);
  assign start_frame = !sending && !boundary && !hold && send_seq != next_seq && data_ready;
  assign read_issue = sending && rows_to_read != 0 && !write_pending && rows_held + 2'(read_in_flight) < 2'd2;
  assign push_word = sending && rows_held != 0 && data_ready;
  assign row_done = push_word && (word_half || words_to_push == 1);
  assign frame_done = push_word && words_to_push == 1;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      sending <= 1'b0;
      send_seq <= '0;
      read_in_flight <= 1'b0;
      rows_held <= '0;
      row_head <= 1'b0;
      row_tail <= 1'b0;
      word_half <= 1'b0;
      rows_to_read <= '0;
      words_to_push <= '0;
    end else begin
      read_in_flight <= read_issue;
      if (read_in_flight) row_tail <= !row_tail;
      if (row_done) row_head <= !row_head;
      rows_held <= rows_held + 2'(read_in_flight) - 2'(row_done);
      if (push_word) word_half <= !row_done;
      if (boundary) send_seq <= base_seq;
      if (start_frame) begin
        sending <= 1'b1;
        rows_to_read <= (ROW_BITS + 1)'(descriptor[send_seq[WINDOW_BITS-1:0]].length_minus_one >> 1) + 1'b1;
        words_to_push <= (LENGTH_BITS + 1)'(descriptor[send_seq[WINDOW_BITS-1:0]].length_minus_one) + 1'b1;
      end else begin
        if (read_issue) rows_to_read <= rows_to_read - 1'b1;
        if (push_word) words_to_push <= words_to_push - 1'b1;
        if (frame_done) begin
          sending <= 1'b0;
          send_seq <= send_seq + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_frame) read_row <= '0;
    else if (read_issue) read_row <= read_row + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (read_in_flight) row_queue[row_tail] <= ram_read_data;
  end

  assign send_descriptor = descriptor[send_seq[WINDOW_BITS-1:0]];

  always_comb begin
    data_valid = 1'b0;
    data_entry = {ENTRY_DATA, row_queue[row_head][WORD-1:0]};
    if (start_frame) begin
      data_valid = 1'b1;
      data_entry = {ENTRY_SOF, 8'd0, sof_content(send_seq, send_descriptor.length_minus_one, send_descriptor.packet_end)};
    end else if (push_word) begin
      data_valid = 1'b1;
      data_entry = {frame_done ? ENTRY_LAST : ENTRY_DATA,
                    word_half ? row_queue[row_head][2*WORD-1:WORD] : row_queue[row_head][WORD-1:0]};
    end
  end

  // Replay buffer, two macros for a 64-bit row
  assign ram_enable = write_pending || read_issue;
  assign ram_write = write_pending;
  assign ram_address = write_pending ? write_address : {send_seq[WINDOW_BITS-1:0], read_row};

  link_sram #(.BANKS(2)) u_replay_ram (
    .clk(clk),
    .enable(ram_enable),
    .write(ram_write),
    .address(ram_address),
    .write_data(row_data),
    .read_data(ram_read_data)
  );

endmodule
