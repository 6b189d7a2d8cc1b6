// Restart handshake and control words of one lane, in the core domain. After a domain reset
// the lane drains for RESYNC_CYCLES, sends RESYNC and waits for RESYNC_ACK, resending RESYNC
// each time the same period passes. An open lane that receives RESYNC restarts through a
// flush of its own and stays open. This block also chooses the next word for the message
// FIFO: an owed RESYNC_ACK first, then RESYNC, then the receiver's ACK or NAK.
module link_core_control
  import link_ctrl_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    clear,
  input  logic                    domain_reset,
  output logic                    restart,
  output logic                    open,

  input  logic                    message_valid,
  input  logic [3:0]              message_kind,
  input  logic [SEQ_BITS-1:0]     message_seq,

  output logic                    resync_ack_owed,
  output logic                    ack_valid,
  output logic                    ack_negative,
  output logic [SEQ_BITS-1:0]     ack_seq,
  input  logic                    ack_outside,

  input  logic                    ack_owed,
  input  logic                    nak_owed,
  input  logic [SEQ_BITS-1:0]     expected_seq,
  input  logic                    seq_outside,
  output logic                    control_sent,

  output logic                    control_valid,
  input  logic                    control_ready,
  output logic [CONTROL_BITS-1:0] control,

  output logic [PROTOCOL_COUNT_BITS-1:0] protocol_error_gray
);

  localparam int RESYNC_BITS = $clog2(RESYNC_CYCLES);

  typedef enum logic [1:0] {
    DRAIN = 2'b00,
    WAIT_ACK = 2'b01,
    OPEN = 2'b10
  } phase_t;

  phase_t phase;
  logic [RESYNC_BITS-1:0] timer;
  logic resync_owed, expired;
  logic got_resync, got_resync_ack, got_ack, got_nak;

  assign got_resync = message_valid && message_kind == KIND_RESYNC;
  assign got_resync_ack = message_valid && message_kind == KIND_RESYNC_ACK;
  assign got_ack = message_valid && message_kind == KIND_ACK;
  assign got_nak = message_valid && message_kind == KIND_NAK;
  assign expired = timer == RESYNC_BITS'(RESYNC_CYCLES - 1);

  assign open = phase == OPEN && !clear;
  assign restart = open && got_resync;

  // Phases
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= DRAIN;
      timer <= '0;
      resync_owed <= 1'b0;
      resync_ack_owed <= 1'b0;
    end else if (clear) begin
      if (domain_reset) begin
        phase <= DRAIN;
        resync_ack_owed <= 1'b0;
      end
      timer <= '0;
      resync_owed <= 1'b0;
    end else begin
      case (phase)
        DRAIN: begin
          timer <= expired ? '0 : timer + 1'b1;
          if (expired) begin
            phase <= WAIT_ACK;
            resync_owed <= 1'b1;
          end
        end
        WAIT_ACK: begin
          timer <= expired ? '0 : timer + 1'b1;
          if (got_resync_ack) phase <= OPEN;
          else if (expired) resync_owed <= 1'b1;
          if (got_resync) resync_ack_owed <= 1'b1;
        end
        default: begin
          if (got_resync) resync_ack_owed <= 1'b1;
        end
      endcase
      if (control_valid && control_ready) begin
        if (resync_ack_owed) resync_ack_owed <= 1'b0;
        else if (resync_owed) resync_owed <= 1'b0;
      end
    end
  end

  // Acknowledgements for the sender, taken only while open
  assign ack_valid = open && (got_ack || got_nak);
  assign ack_negative = got_nak;
  assign ack_seq = message_seq;

  // Next control word
  always_comb begin
    control_valid = !clear;
    control_sent = 1'b0;
    if (resync_ack_owed) begin
      control = message_content(KIND_RESYNC_ACK, '0);
    end else if (resync_owed) begin
      control = message_content(KIND_RESYNC, '0);
    end else begin
      control = message_content(nak_owed ? KIND_NAK : KIND_ACK, expected_seq);
      control_valid = open && (ack_owed || nak_owed);
      control_sent = control_valid && control_ready;
    end
  end

  // Protocol errors cross to the receive domain's error count as a Gray-coded count, so that
  // errors closer together than a receive period are still counted one by one
  logic [PROTOCOL_COUNT_BITS-1:0] protocol_errors_next;

  assign protocol_errors_next = gray_to_binary(protocol_error_gray) + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) protocol_error_gray <= '0;
    else if (ack_outside || seq_outside || open && got_resync_ack)
      protocol_error_gray <= protocol_errors_next ^ (protocol_errors_next >> 1);
  end

endmodule
