// Link controller constants and wire format
package link_ctrl_pkg;

  // Reduced configuration: define LINK_CTRL_LANES=1
`ifndef LINK_CTRL_LANES
`define LINK_CTRL_LANES 4
`endif
  localparam int DEFAULT_LANES = `LINK_CTRL_LANES;

  // Link and frame sizes: a beat is a 34-bit message (sync header and payload) and 12 check bits
  localparam int WORD = 32;
  localparam int MESSAGE_BITS = WORD + 2;
  localparam int CHECK_BITS = 12;
  localparam int BEAT = MESSAGE_BITS + CHECK_BITS;
  localparam int TXW = BEAT / 2;
  localparam int MAX_WORDS = 64;
  localparam int LENGTH_BITS = $clog2(MAX_WORDS);
  localparam int SEQ_BITS = 8;

  // Replay protocol: the window is the number of maximum-length frames in the replay buffer
  localparam int WINDOW_BITS = 3;
  localparam int WINDOW = 1 << WINDOW_BITS;
  localparam int TIMER_BITS = 10;
  localparam int REPLAY_CYCLES = 1024;
  localparam int RESYNC_CYCLES = 512;

  // Beat sync headers; 00 is never sent
  localparam logic [1:0] SYNC_DATA = 2'b01;
  localparam logic [1:0] SYNC_CONTROL = 2'b10;
  localparam logic [1:0] SYNC_END = 2'b11;

  // Control word kinds, at least two bits apart
  localparam logic [3:0] KIND_IDLE = 4'b0000;
  localparam logic [3:0] KIND_SOF = 4'b0011;
  localparam logic [3:0] KIND_ACK = 4'b0101;
  localparam logic [3:0] KIND_NAK = 4'b0110;
  localparam logic [3:0] KIND_RESYNC = 4'b1001;
  localparam logic [3:0] KIND_RESYNC_ACK = 4'b1010;

  // Protocol errors on their way to the receive domain. The count wraps at 16, so every error
  // is counted while fewer than 16 come in one receive cycle and the synchronizer's delay.
  localparam int PROTOCOL_COUNT_BITS = 4;

  function automatic logic [PROTOCOL_COUNT_BITS-1:0] gray_to_binary(logic [PROTOCOL_COUNT_BITS-1:0] gray);
    for (int b = PROTOCOL_COUNT_BITS - 2; b >= 0; b--) gray[b] = gray[b] ^ gray[b+1];
    return gray;
  endfunction

  // Entries of the FIFOs between the domains
  localparam logic [1:0] ENTRY_DATA = 2'b00;
  localparam logic [1:0] ENTRY_LAST = 2'b01;
  localparam logic [1:0] ENTRY_END = 2'b01;
  localparam logic [1:0] ENTRY_SOF = 2'b10;
  localparam logic [1:0] ENTRY_MESSAGE = 2'b11;

  // Control content: kind, 20 bits of fields, then CRC-8 on the wire
  localparam int CONTROL_BITS = 24;

  function automatic logic [CONTROL_BITS-1:0] sof_content(logic [SEQ_BITS-1:0] seq,
                                                          logic [LENGTH_BITS-1:0] length_minus_one,
                                                          logic packet_end);
    logic [CONTROL_BITS-1:0] content;
    content = '0;
    content[23:20] = KIND_SOF;
    content[19:12] = seq;
    content[11:6] = length_minus_one;
    content[5] = packet_end;
    return content;
  endfunction

  function automatic logic [CONTROL_BITS-1:0] message_content(logic [3:0] kind, logic [SEQ_BITS-1:0] seq);
    logic [CONTROL_BITS-1:0] content;
    content = '0;
    content[23:20] = kind;
    content[19:12] = seq;
    return content;
  endfunction

  // CRC-32, polynomial 04C11DB7, MSB first, one word per step
  function automatic logic [31:0] crc32_word(logic [31:0] crc, logic [31:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 31; i >= 0; i--) begin
      if (next[31] ^ data[i]) next = {next[30:0], 1'b0} ^ 32'h04C11DB7;
      else next = {next[30:0], 1'b0};
    end
    return next;
  endfunction

  // CRC-8, polynomial 07, initial value FF, over the control content
  function automatic logic [7:0] crc8_control(logic [CONTROL_BITS-1:0] content);
    logic [7:0] next;
    next = 8'hFF;
    for (int i = CONTROL_BITS - 1; i >= 0; i--) begin
      if (next[7] ^ content[i]) next = {next[6:0], 1'b0} ^ 8'h07;
      else next = {next[6:0], 1'b0};
    end
    return next;
  endfunction

  // BCH code on each beat: BCH(63,51) shortened to 46 bits, which corrects two bit errors.
  // GF(64) is built on x^6 + x + 1. The generator is the product of the minimal polynomials
  // of alpha and alpha^3 (43 and 57 in hex), 1539, whose top bit is implied.
  localparam logic [CHECK_BITS-1:0] GENERATOR = 12'h539;

  function automatic logic [5:0] gf_times_alpha(logic [5:0] a);
    return a[5] ? {a[4:0], 1'b0} ^ 6'h03 : {a[4:0], 1'b0};
  endfunction

  // Powers of alpha as a table, so that no loop is unrolled for them
  function automatic logic [62:0][5:0] gf_alpha_table();
    logic [62:0][5:0] table_value;
    table_value[0] = 6'd1;
    for (int n = 1; n < 63; n++) table_value[n] = gf_times_alpha(table_value[n-1]);
    return table_value;
  endfunction

  localparam logic [62:0][5:0] ALPHA = gf_alpha_table();

  function automatic logic [5:0] gf_alpha(int power);
    return ALPHA[power % 63];
  endfunction

  function automatic logic [5:0] gf_multiply(logic [5:0] a, logic [5:0] b);
    logic [5:0] product, term;
    product = '0;
    term = a;
    for (int n = 0; n < 6; n++) begin
      if (b[n]) product ^= term;
      term = gf_times_alpha(term);
    end
    return product;
  endfunction

  // Systematic encoding: the message takes bits 45 to 12 and the check bits 11 to 0
  function automatic logic [BEAT-1:0] fec_encode(logic [MESSAGE_BITS-1:0] message);
    logic [CHECK_BITS-1:0] remainder;
    logic feedback;
    remainder = '0;
    for (int j = MESSAGE_BITS - 1; j >= 0; j--) begin
      feedback = message[j] ^ remainder[CHECK_BITS-1];
      remainder = {remainder[CHECK_BITS-2:0], 1'b0};
      if (feedback) remainder ^= GENERATOR;
    end
    return {message, remainder};
  endfunction

  // Syndromes S1 = r(alpha) and S3 = r(alpha^3)
  function automatic logic [11:0] fec_syndromes(logic [BEAT-1:0] code);
    logic [5:0] s1, s3;
    s1 = '0;
    s3 = '0;
    for (int i = 0; i < BEAT; i++) begin
      if (code[i]) begin
        s1 ^= gf_alpha(i);
        s3 ^= gf_alpha(3 * i);
      end
    end
    return {s3, s1};
  endfunction

endpackage
