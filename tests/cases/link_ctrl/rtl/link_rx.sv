// Receive deframer of one lane. Each beat is put together from the half captured on the
// rising edge and the half captured on the following falling edge, and its BCH code is
// corrected in the two stages of the decoder. Control words are kept
// only when their CRC-8 holds, and a frame ends good only when its end word carries the
// inverted CRC-32 and its length matches the SOF. A corrupt beat of any kind is passed on
// as a bad end, since it may have been part of a frame. The rx domain cannot wait, so an
// entry that finds the FIFO full is lost and its frame is ended bad.
module link_rx
  import link_ctrl_pkg::*;
#(
  parameter bit INPUT_STAGE = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,

  input  logic [TXW-1:0]   rx_pos,
  input  logic [TXW-1:0]   rx_neg,

  output logic             entry_valid,
  input  logic             entry_ready,
  output logic [WORD+1:0]  entry,

  input  logic [PROTOCOL_COUNT_BITS-1:0] protocol_error_gray,
  output logic [7:0]       error_count
);

  logic [TXW-1:0] pos_half, neg_half;
  logic [MESSAGE_BITS-1:0] message;
  logic corrected, uncorrectable;
  logic [1:0] sync;
  logic [WORD-1:0] payload;
  logic [CONTROL_BITS-1:0] content;
  logic control_ok;

  logic in_frame, lost;
  logic [LENGTH_BITS:0] count;
  logic [LENGTH_BITS-1:0] length_minus_one;
  logic [31:0] crc;
  logic frame_good, error;
  logic [PROTOCOL_COUNT_BITS-1:0] protocol_error_sync, protocol_error_seen, protocol_errors;
  logic [8:0] error_sum;

  // Capture on both edges; with INPUT_STAGE each half first lands in a register on its own edge
  if (INPUT_STAGE) begin : g_input_stage
    logic [TXW-1:0] pos_in, neg_in;
    always_ff @(posedge clk) pos_in <= rx_pos;
    always_ff @(negedge clk) neg_in <= rx_neg;
    always_ff @(posedge clk) pos_half <= pos_in;
    always_ff @(negedge clk) neg_half <= neg_in;
  end else begin : g_direct_input
    always_ff @(posedge clk) pos_half <= rx_pos;
    always_ff @(negedge clk) neg_half <= rx_neg;
  end

  link_fec_decoder u_fec_decoder (
    .clk(clk),
    .code({neg_half, pos_half}),
    .message(message),
    .corrected(corrected),
    .uncorrectable(uncorrectable)
  );

  assign sync = uncorrectable ? 2'b00 : message[1:0];
  assign payload = message[MESSAGE_BITS-1:2];
  assign content = payload[WORD-1:8];
  assign control_ok = crc8_control(content) == payload[7:0];
  assign frame_good = count == {1'b0, length_minus_one} + 1'b1 && payload == ~crc && !lost;

  // Deframing
  always_comb begin
    entry_valid = 1'b0;
    entry = {ENTRY_DATA, payload};
    error = 1'b0;
    case (sync)
      SYNC_DATA: begin
        if (in_frame) begin
          entry_valid = 1'b1;
          if (count > {1'b0, length_minus_one}) begin
            entry = {ENTRY_END, 32'd0};
            error = 1'b1;
          end
        end
      end
      SYNC_CONTROL: begin
        if (!control_ok) begin
          entry_valid = 1'b1;
          entry = {ENTRY_END, 32'd0};
          error = 1'b1;
        end else if (content[23:20] == KIND_SOF) begin
          entry_valid = 1'b1;
          entry = {ENTRY_SOF, 8'd0, content};
          error = in_frame;
        end else if (content[23:20] != KIND_IDLE) begin
          entry_valid = 1'b1;
          entry = {ENTRY_MESSAGE, 8'd0, content};
        end
      end
      SYNC_END: begin
        if (in_frame) begin
          entry_valid = 1'b1;
          entry = {ENTRY_END, 31'd0, frame_good};
          error = !frame_good;
        end
      end
      default: begin
        entry_valid = 1'b1;
        entry = {ENTRY_END, 32'd0};
        error = 1'b1;
      end
    endcase
  end

  // Frame state
  always_ff @(posedge clk) begin
    if (clear) begin
      in_frame <= 1'b0;
      lost <= 1'b0;
    end else if (entry_valid) begin
      if (entry[WORD+1:WORD] == ENTRY_SOF) begin
        in_frame <= 1'b1;
        lost <= !entry_ready;
      end else if (entry[WORD+1:WORD] == ENTRY_END) begin
        in_frame <= 1'b0;
      end else if (!entry_ready && entry[WORD+1:WORD] == ENTRY_DATA) begin
        lost <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid && entry[WORD+1:WORD] == ENTRY_SOF) begin
      count <= '0;
      length_minus_one <= content[11:6];
      crc <= crc32_word(32'hFFFFFFFF, {8'd0, content});
    end else if (entry_valid && entry[WORD+1:WORD] == ENTRY_DATA) begin
      count <= count + 1'b1;
      crc <= crc32_word(crc, payload);
    end
  end

  // Saturating count of link errors and of protocol errors from the core, cleared only by the rx reset
  link_sync #(.WIDTH(PROTOCOL_COUNT_BITS)) u_protocol_error_sync (
    .clk(clk),
    .d(protocol_error_gray),
    .q(protocol_error_sync)
  );

  always_ff @(posedge clk) begin
    protocol_error_seen <= protocol_error_sync;
  end

  assign protocol_errors = gray_to_binary(protocol_error_sync) - gray_to_binary(protocol_error_seen);

  assign error_sum = 9'(error_count) + 9'(error || corrected) + 9'(protocol_errors);

  always_ff @(posedge clk) begin
    if (rst) error_count <= '0;
    else if (!clear) error_count <= error_sum[8] ? 8'hFF : error_sum[7:0];
  end

endmodule
