// Transmit framer of one lane. It sends control words from the message FIFO as soon as they
// arrive, even inside a frame, and otherwise frames the entries of the data FIFO: the SOF
// word, the data words and an end word that carries the inverted CRC-32. Each 34-bit
// message gets its 12 BCH check bits, and the 46-bit beat leaves in two halves, the low
// half on the rising and the high half on the falling edge.
module link_tx
  import link_ctrl_pkg::*;
#(
  parameter bit OUTPUT_STAGE = 1'b0
) (
  input  logic                    clk,
  input  logic                    clear,

  input  logic                    data_valid,
  output logic                    data_ready,
  input  logic [WORD+1:0]         data_entry,

  input  logic                    message_valid,
  output logic                    message_ready,
  input  logic [CONTROL_BITS-1:0] message,

  output logic [TXW-1:0]          tx_pos,
  output logic [TXW-1:0]          tx_neg
);

  localparam logic [CONTROL_BITS-1:0] IDLE_CONTENT = {KIND_IDLE, 20'd0};
  localparam logic [MESSAGE_BITS-1:0] IDLE_MESSAGE = {IDLE_CONTENT, crc8_control(IDLE_CONTENT), SYNC_CONTROL};

  logic [MESSAGE_BITS-1:0] beat_next;
  logic [BEAT-1:0] beat;
  logic [TXW-1:0] high_half;
  logic in_frame, ending;
  logic [31:0] crc;
  logic [CONTROL_BITS-1:0] control;
  logic [WORD-1:0] payload;
  logic [1:0] kind;

  assign kind = data_entry[WORD+1:WORD];
  assign payload = data_entry[WORD-1:0];

  // Beat selection
  always_comb begin
    data_ready = 1'b0;
    message_ready = 1'b0;
    control = IDLE_CONTENT;
    beat_next = IDLE_MESSAGE;
    if (message_valid) begin
      message_ready = 1'b1;
      control = message;
      beat_next = {control, crc8_control(control), SYNC_CONTROL};
    end else if (in_frame && ending) begin
      beat_next = {~crc, SYNC_END};
    end else if (in_frame && data_valid) begin
      data_ready = 1'b1;
      beat_next = {payload, SYNC_DATA};
    end else if (!in_frame && data_valid) begin
      // Only an SOF entry can start a frame
      data_ready = 1'b1;
      control = payload[CONTROL_BITS-1:0];
      beat_next = {control, crc8_control(control), SYNC_CONTROL};
    end
  end

  // Frame state and CRC
  always_ff @(posedge clk) begin
    if (clear) begin
      in_frame <= 1'b0;
      ending <= 1'b0;
    end else if (!message_valid) begin
      if (in_frame && ending) begin
        in_frame <= 1'b0;
        ending <= 1'b0;
      end else if (data_valid) begin
        in_frame <= 1'b1;
        ending <= in_frame && kind == ENTRY_LAST;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_ready) crc <= crc32_word(in_frame ? crc : 32'hFFFFFFFF, in_frame ? payload : {8'd0, control});
  end

  // Double data rate output
  always_ff @(posedge clk) begin
    if (clear) beat <= fec_encode(IDLE_MESSAGE);
    else beat <= fec_encode(beat_next);
  end

  always_ff @(negedge clk) begin
    high_half <= beat[BEAT-1:TXW];
  end

  // With OUTPUT_STAGE each half leaves from a register on its own edge, one cycle later
  if (OUTPUT_STAGE) begin : g_output_stage
    logic [TXW-1:0] pos_out, neg_out;
    always_ff @(posedge clk) pos_out <= beat[TXW-1:0];
    always_ff @(negedge clk) neg_out <= high_half;
    assign tx_pos = pos_out;
    assign tx_neg = neg_out;
  end else begin : g_direct_output
    assign tx_pos = beat[TXW-1:0];
    assign tx_neg = high_half;
  end

endmodule
