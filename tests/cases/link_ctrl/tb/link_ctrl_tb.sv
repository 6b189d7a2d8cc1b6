// Loopback testbench of the link controller, checked against the reference stream of each lane
`timescale 1ns/1ps

module link_ctrl_tb
  import link_ctrl_pkg::*;
#(
  parameter int OUTPUT_LOG2 = 2,
  parameter bit TX_OUTPUT_STAGE = 1'b0,
  parameter bit RX_INPUT_STAGE = 1'b0
);

  localparam int LANES = DEFAULT_LANES;

  // Beats as the lane sends them
  function automatic logic [BEAT-1:0] control_beat(logic [3:0] kind);
    logic [CONTROL_BITS-1:0] content;
    content = {kind, 20'd0};
    return fec_encode({content, crc8_control(content), SYNC_CONTROL});
  endfunction

  function automatic logic [1:0] sync_of(logic [BEAT-1:0] beat);
    return beat[CHECK_BITS +: 2];
  endfunction

  function automatic logic [CONTROL_BITS-1:0] content_of(logic [BEAT-1:0] beat);
    return beat[BEAT-1 -: CONTROL_BITS];
  endfunction

  function automatic logic [3:0] kind_of(logic [BEAT-1:0] beat);
    return sync_of(beat) == SYNC_CONTROL ? content_of(beat)[23:20] : 4'hF;
  endfunction

  localparam logic [BEAT-1:0] IDLE_BEAT = control_beat(KIND_IDLE);

  function automatic logic [BEAT-1:0] content_beat(logic [CONTROL_BITS-1:0] content);
    return fec_encode({content, crc8_control(content), SYNC_CONTROL});
  endfunction

  // Error pair: two ACKs outside the window on adjacent beats
  localparam logic [BEAT-1:0] FIRST_ACK_BEAT = content_beat(message_content(KIND_ACK, 8'd200));
  localparam logic [BEAT-1:0] SECOND_ACK_BEAT = content_beat(message_content(KIND_ACK, 8'd201));

  // Beats of a made-up frame of one word with the given number, sent with extra words
  function automatic void made_up_frame(logic [SEQ_BITS-1:0] seq, int words, ref logic [BEAT-1:0] beats [$]);
    logic [CONTROL_BITS-1:0] content;
    logic [31:0] crc;
    content = sof_content(seq, '0, 1'b1);
    beats.push_back(content_beat(content));
    crc = crc32_word(32'hFFFFFFFF, {8'd0, content});
    for (int n = 0; n < words; n++) begin
      beats.push_back(fec_encode({32'h600D0000 + 32'(n), SYNC_DATA}));
      crc = crc32_word(crc, 32'h600D0000 + 32'(n));
    end
    beats.push_back(fec_encode({~crc, SYNC_END}));
  endfunction

  // Design under test
  logic clk_core = 1'b0;
  logic clk_tx = 1'b0;
  logic clk_rx = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_tx_n = 1'b0;
  logic rst_rx_n = 1'b0;
  logic [LANES-1:0] in_valid, in_ready, in_last;
  logic [WORD*LANES-1:0] in_data;
  logic [LANES-1:0] out_valid, out_ready, out_last, out_error;
  logic [WORD*LANES-1:0] out_data;
  logic [TXW*LANES-1:0] tx_pos, tx_neg, rx_pos, rx_neg;
  logic [LANES-1:0] lane_up;
  logic [8*LANES-1:0] error_count, replay_count;
  logic [15:0] scan_out;
  logic test_mode = 1'b0;

  link_ctrl #(
    .OUTPUT_LOG2(OUTPUT_LOG2),
    .TX_OUTPUT_STAGE(TX_OUTPUT_STAGE),
    .RX_INPUT_STAGE(RX_INPUT_STAGE)
  ) dut (
    .clk_core(clk_core),
    .clk_tx(clk_tx),
    .clk_rx(clk_rx),
    .rst_core_n(rst_core_n),
    .rst_tx_n(rst_tx_n),
    .rst_rx_n(rst_rx_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_last(in_last),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .out_error(out_error),
    .tx_pos(tx_pos),
    .tx_neg(tx_neg),
    .rx_pos(rx_pos),
    .rx_neg(rx_neg),
    .lane_up(lane_up),
    .error_count(error_count),
    .replay_count(replay_count),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .scan_en(1'b0),
    .test_mode(test_mode)
  );

  // Run settings
  string test = "basic";
  int unsigned seed = 1;
  real core_period = 1.0;
  real tx_period = 0.0;
  real rx_period = 0.0;
  real rx_offset = 0.0;
  real core_drift = 0.005;
  bit rx_own_clock = 1'b0;
  int error_pairs = 400;
  int packets_per_lane = 60;
  int max_packet_words = 90;
  int in_stall_percent = 20;
  int out_stall_percent = 20;
  int corrupt_per_mille = 0;
  int drop_per_mille = 0;
  int control_loss_per_mille = 0;
  int max_flips = 6;
  bit traffic_on = 1'b0;
  bit greedy = 1'b0;
  bit sink_blocked = 1'b0;
  bit settings_ready = 1'b0;
  longint core_cycles = 0;
  realtime last_reset_release = -1.0e9;

  // Per-lane results, each written only by its own lane's blocks
  int packets_received [LANES];
  int words_pending [LANES];
  int words_delivered [LANES];
  int restarts [LANES];
  int accesses_as_up [LANES];
  bit sources_done [LANES];
  int resyncs_sent [LANES];
  int naks_sent [LANES];
  int nak_count [LANES][256];
  int ack_count [LANES][256];

  // Per-lane directions to the channel, written by the sequence
  int source_budget [LANES];
  bit wreck_seq [LANES][256];
  bit drop_seq [LANES][256];
  bit drop_ack_seq [LANES][256];
  int drop_resync_acks [LANES];
  bit blackout [LANES];
  bit silence [LANES];
  bit echo [LANES];
  bit inject_resync [LANES];
  bit inject_protocol [LANES];
  bit inject_pair [LANES];
  bit adjacent_errors = 1'b0;
  int pairs_at_pins [LANES];
  int pair_rises [LANES][4];
  int count_moves [LANES];
  int injected_restarts [LANES];
  int resync_acks_swallowed [LANES];
  bit resync_ack_owed [LANES];
  bit check_passed = 1'b0;

  // The time step goes on after $finish, so nothing else may print a verdict
  bit failed = 1'b0;

  task automatic fail(string message);
    if (!failed) $display("BENCH FAIL %0t ps: %s", $time, message);
    failed = 1'b1;
    $finish;
  endtask

  // Flip up to 8 different bits of a beat; the code corrects up to two
  function automatic logic [BEAT-1:0] damage(logic [BEAT-1:0] beat, int flips);
    int position [8];
    for (int n = 0; n < flips; n++) begin
      bit fresh;
      do begin
        position[n] = $urandom_range(BEAT - 1);
        fresh = 1'b1;
        for (int m = 0; m < n; m++) if (position[m] == position[n]) fresh = 1'b0;
      end while (!fresh);
      beat[position[n]] = !beat[position[n]];
    end
    return beat;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));

    // Steady clocks with the link just slower than half the core clock, unless the run sets them
    if (test == "error_pairs") begin
      core_period = 1.964;
      tx_period = 3.997;
      rx_period = 4.009;
      core_drift = 0.0;
    end

    void'($value$plusargs("period_ns=%f", core_period));
    if (!$value$plusargs("tx_period_ns=%f", tx_period) && tx_period == 0.0) tx_period = 2.0 * core_period;
    // A link faster than the core, so that the FIFO from the receive domain can fill
    if (test == "overrun") tx_period = 0.8 * core_period;
    void'($value$plusargs("rx_period_ns=%f", rx_period));
    rx_offset = tx_period / 4.0;
    rx_own_clock = rx_period != 0.0;
    if ($value$plusargs("rx_offset_ns=%f", rx_offset)) rx_own_clock = 1'b1;
    if (rx_period == 0.0) rx_period = tx_period;
    void'($value$plusargs("core_drift=%f", core_drift));
    void'($value$plusargs("packets=%d", packets_per_lane));
    void'($value$plusargs("pairs=%d", error_pairs));
    void'($urandom(seed));
    for (int lane = 0; lane < LANES; lane++) source_budget[lane] = 1 << 30;
    settings_ready = 1'b1;
  end

  // Clocks: the core clock drifts by up to 0.5% against the link clock, unless the run holds it
  initial begin
    real drift = 0.0;
    real step = 0.0001;
    wait (settings_ready);
    #(0.37 * core_period);
    forever begin
      #(core_period * (1.0 + drift) / 2.0) clk_core = ~clk_core;
      if (core_drift > 0.0) begin
        drift += step;
        if (drift > core_drift || drift < -core_drift) step = -step;
      end
    end
  end

  initial begin
    wait (settings_ready);
    forever #(tx_period / 2.0) clk_tx = ~clk_tx;
  end

  // The receive clock is the transmit clock a quarter period later, near the middle of the data
  // eye, unless the run gives it a period or phase of its own
  initial begin
    wait (settings_ready);
    #(rx_offset);
    forever #(rx_period / 2.0) clk_rx = ~clk_rx;
  end

  always @(posedge clk_core) core_cycles <= core_cycles + 1;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    // Lane state of the checks below
    realtime last_resync = -1.0e9;
    bit numbering_checked = 1'b1;
    logic [SEQ_BITS-1:0] acked_seq = '0;
    int acked_frames = 0;
    int acked_words = 0;
    int frame_length [256];
    bit resync_ack_delivered = 1'b0;
    bit replay_due = 1'b0;
    logic [SEQ_BITS-1:0] replay_seq = '0;
    realtime replay_asked = 0.0;
    logic [SEQ_BITS-1:0] passed_seq = '0;
    int passed_words = 0;
    int passing_words = 0;
    bit passing = 1'b0;
    int epoch = 0;
    bit was_up = 1'b0;
    bit error_due = 1'b0;
    int words_left = 0;
    int packets_started = 0;
    int words_received = 0;
    int session_frames = 0;
    int session_words = 0;
    int frame_words = 0;
    logic [64:0] expected [$];

    // Channel: each beat is seen whole, then sent on a cycle later, possibly damaged. It also
    // stands in for a far end that restarts: it can go silent and send a RESYNC of its own.
    logic [TXW-1:0] seen_pos, seen_neg, channel_pos, channel_neg, pending_neg;
    bit dropping = 1'b0;
    bit wrecking = 1'b0;
    bit swallow_resync_ack = 1'b0;
    logic [BEAT-1:0] recorded [$];
    logic [BEAT-1:0] last_frame [$];
    int echo_index = 0;
    int echo_burst = 0;
    logic [BEAT-1:0] injection [$];
    int injection_gap = 0;
    logic [BEAT-1:0] arriving [$];
    logic [TXW-1:0] retimed_pos, retimed_neg, retimed_pending;
    bit after_first_ack = 1'b0;

    always @(posedge clk_tx) begin
      logic [BEAT-1:0] sent, beat;
      logic [3:0] kind;
      logic [SEQ_BITS-1:0] seq;
      sent = {seen_neg, seen_pos};
      beat = sent;
      kind = kind_of(sent);
      seq = content_of(sent)[19:12];
      monitor_sent(sent);

      // Frames as sent, for the echo
      if (kind == KIND_SOF) recorded = {sent};
      else if (recorded.size() != 0 && kind != KIND_IDLE && kind != KIND_ACK && kind != KIND_NAK) recorded.push_back(sent);
      if (sync_of(sent) == SYNC_END && recorded.size() != 0) begin
        last_frame = recorded;
        recorded = {};
      end

      if (inject_protocol[lane]) begin
        // Words that break the protocol: an ACK outside the window, a RESYNC_ACK while open, a
        // frame numbered outside both windows, and a duplicate that runs past its length
        injection = {content_beat(message_content(KIND_ACK, 8'd100)), control_beat(KIND_RESYNC_ACK)};
        made_up_frame(8'd150, 1, injection);
        made_up_frame(8'd0, 2, injection);
        inject_protocol[lane] = 1'b0;
      end
      if (inject_pair[lane]) begin
        injection = {FIRST_ACK_BEAT, SECOND_ACK_BEAT};
        inject_pair[lane] = 1'b0;
      end
      if (injection_gap != 0) injection_gap--;
      if (silence[lane]) begin
        beat = IDLE_BEAT;
      end else if (injection.size() != 0 && sent == IDLE_BEAT && injection_gap == 0) begin
        beat = injection.pop_front();
        // Separate events, so that no two protocol errors fall in one receive cycle, unless the
        // run asks for them on adjacent beats
        if (kind_of(beat) != KIND_SOF && sync_of(beat) != SYNC_DATA && !adjacent_errors) injection_gap = 8;
      end else if (inject_resync[lane]) begin
        beat = control_beat(KIND_RESYNC);
        inject_resync[lane] = 1'b0;
        swallow_resync_ack = 1'b1;
      end else if (swallow_resync_ack && kind == KIND_RESYNC_ACK) begin
        beat = IDLE_BEAT;
        swallow_resync_ack = 1'b0;
        resync_acks_swallowed[lane]++;
      end else if (kind == KIND_RESYNC_ACK && drop_resync_acks[lane] > 0) begin
        beat = IDLE_BEAT;
        drop_resync_acks[lane]--;
      end else if (traffic_on) begin
        if (kind == KIND_SOF) begin
          dropping = drop_seq[lane][seq] || $urandom_range(999) < drop_per_mille;
          wrecking = wreck_seq[lane][seq];
          drop_seq[lane][seq] = 1'b0;
          wreck_seq[lane][seq] = 1'b0;
        end
        if (dropping && (kind == KIND_SOF || sync_of(sent) != SYNC_CONTROL)) begin
          // Only the frame's own beats go; control words between them still pass
          if (sync_of(sent) == SYNC_END) dropping = 1'b0;
          beat = IDLE_BEAT;
        end else if (wrecking && sync_of(sent) == SYNC_DATA) begin
          beat = damage(sent, 8);
          wrecking = 1'b0;
        end else if ((kind == KIND_ACK || kind == KIND_NAK)
                     && (blackout[lane] || drop_ack_seq[lane][seq] && kind == KIND_ACK
                         || $urandom_range(999) < control_loss_per_mille)) begin
          if (kind == KIND_ACK) drop_ack_seq[lane][seq] = 1'b0;
          beat = IDLE_BEAT;
        end else if (echo[lane] && echo_burst < 192 && sent == IDLE_BEAT && recorded.size() == 0 && last_frame.size() != 0) begin
          // In bursts, copies of the last frame fill the idle beats; the receiver takes them as duplicates
          beat = last_frame[echo_index];
          echo_index = (echo_index + 1) % last_frame.size();
        end else if ($urandom_range(999) < corrupt_per_mille) begin
          beat = damage(sent, $urandom_range(max_flips, 1));
        end
        if (!echo[lane] || sent != IDLE_BEAT) echo_index = 0;
        echo_burst = (echo_burst + 1) % 256;
      end
      monitor_delivered(beat);
      if (rx_own_clock) arriving.push_back(beat);
      else count_pairs(beat);
      channel_pos <= beat[TXW-1:0];
      pending_neg <= beat[BEAT-1:TXW];
      seen_pos <= tx_pos[TXW*lane +: TXW];
    end

    always @(negedge clk_tx) begin
      seen_neg <= tx_neg[TXW*lane +: TXW];
      channel_neg <= pending_neg;
    end

    // On a receive clock of its own, the beats pass an elastic buffer that drops or repeats IDLE
    // beats at its front to hold two or three beats. Each half is driven half a receive period
    // ahead of the edge that captures it.
    always @(negedge clk_rx) begin
      logic [BEAT-1:0] beat;
      if (rx_own_clock) begin
        beat = IDLE_BEAT;
        if (arriving.size() > 3 && arriving[0] == IDLE_BEAT) void'(arriving.pop_front());
        if (arriving.size() >= 2 || arriving.size() == 1 && arriving[0] != IDLE_BEAT) beat = arriving.pop_front();
        count_pairs(beat);
        retimed_pos <= beat[TXW-1:0];
        retimed_pending <= beat[BEAT-1:TXW];
      end
    end

    always @(posedge clk_rx) retimed_neg <= retimed_pending;

    assign rx_pos[TXW*lane +: TXW] = rx_own_clock ? retimed_pos : channel_pos;
    assign rx_neg[TXW*lane +: TXW] = rx_own_clock ? retimed_neg : channel_neg;

    // Error pairs that reach the receive pins on adjacent beats
    task automatic count_pairs(logic [BEAT-1:0] beat);
      if (after_first_ack && beat == SECOND_ACK_BEAT) pairs_at_pins[lane]++;
      after_first_ack = beat == FIRST_ACK_BEAT;
    endtask

    // What the lane sends: RESYNC spacing, numbering from 0 after a restart, and no
    // acknowledgement beyond what the receive buffer can hold

    task automatic monitor_sent(logic [BEAT-1:0] beat);
      logic [CONTROL_BITS-1:0] content;
      content = content_of(beat);
      if (kind_of(beat) inside {KIND_IDLE, KIND_RESYNC, KIND_RESYNC_ACK} && content[19:0] != 0
          || kind_of(beat) inside {KIND_ACK, KIND_NAK} && content[11:0] != 0
          || kind_of(beat) == KIND_SOF && content[4:0] != 0)
        fail($sformatf("lane %0d: control word %h with fields that its kind does not have", lane, content));
      case (kind_of(beat))
        KIND_RESYNC: begin
          if ($realtime - last_resync < 0.99 * RESYNC_CYCLES * core_period
              || $realtime - last_reset_release < 0.99 * RESYNC_CYCLES * core_period)
            fail($sformatf("lane %0d: RESYNC too soon after the last one or a reset", lane));
          last_resync = $realtime;
          resyncs_sent[lane]++;
        end
        KIND_RESYNC_ACK: resync_ack_owed[lane] = 1'b0;
        KIND_SOF: begin
          if (replay_due && content[19:12] == replay_seq) begin
            if ($realtime - replay_asked > 400.0 * core_period) fail($sformatf("lane %0d: replay late after a NAK", lane));
            replay_due = 1'b0;
          end
          if (!numbering_checked && content[19:12] != 0)
            fail($sformatf("lane %0d: first frame after a restart numbered %0d", lane, content[19:12]));
          numbering_checked = 1'b1;
          frame_length[content[19:12]] = int'(content[11:6]) + 1;
        end
        KIND_ACK, KIND_NAK: begin
          if (kind_of(beat) == KIND_NAK) begin
            nak_count[lane][content[19:12]]++;
            naks_sent[lane]++;
          end else begin
            ack_count[lane][content[19:12]]++;
          end
          while (acked_seq != content[19:12]) begin
            acked_words += frame_length[acked_seq];
            acked_frames++;
            acked_seq++;
          end
          if (acked_frames > session_frames + 16 || acked_words > session_words + 256)
            fail($sformatf("lane %0d: %0d frames (%0d words) acknowledged, %0d (%0d) delivered", lane,
                           acked_frames, acked_words, session_frames, session_words));
        end
        default: ;
      endcase
    endtask

    // What the lane receives: a RESYNC never reaches it while it owes the answer to the last
    // one, and whole in-order frames are counted for the far-end restart

    task automatic monitor_delivered(logic [BEAT-1:0] beat);
      logic [CONTROL_BITS-1:0] content;
      content = content_of(beat);
      case (kind_of(beat))
        KIND_RESYNC: begin
          if (resync_ack_owed[lane]) fail($sformatf("lane %0d: RESYNC while the answer to the last is owed", lane));
          resync_ack_owed[lane] = 1'b1;
        end
        KIND_RESYNC_ACK: resync_ack_delivered = 1'b1;
        KIND_NAK: begin
          // In the gap run nothing else is lost, so a delivered NAK must bring its replay at once
          if (test == "gap" && !replay_due) begin
            replay_due = 1'b1;
            replay_seq = content[19:12];
            replay_asked = $realtime;
          end
        end
        KIND_SOF: begin
          passing = content[19:12] == passed_seq;
          passing_words = int'(content[11:6]) + 1;
        end
        default: ;
      endcase
      if (sync_of(beat) == SYNC_END && passing) begin
        passed_words += passing_words;
        passed_seq++;
        passing = 1'b0;
      end
    endtask

    // Source, sink and reference. Every word taken before the lane goes down and not yet
    // delivered is lost, and the first word after a restart that the core reset did not
    // cause carries out_error.

    always @(posedge clk_core) begin
      if (was_up && !lane_up[lane]) begin
        epoch++;
        restarts[lane]++;
        error_due = rst_core_n;
        if (check_passed && session_words < passed_words)
          fail($sformatf("lane %0d: restart with %0d of %0d passed words delivered", lane, session_words, passed_words));
      end
      if (!rst_core_n) error_due = 1'b0;
      if (!was_up && lane_up[lane]) begin
        if (!resync_ack_delivered && restarts[lane] != injected_restarts[lane])
          fail($sformatf("lane %0d: up without a RESYNC_ACK", lane));
        resync_ack_delivered = 1'b0;
        session_frames = 0;
        session_words = 0;
        frame_words = 0;
        acked_seq = '0;
        acked_frames = 0;
        acked_words = 0;
        passed_seq = '0;
        passed_words = 0;
        passing = 1'b0;
        numbering_checked = 1'b0;
        while (expected.size() != 0 && expected[0][64:33] != 32'(epoch)) void'(expected.pop_front());
        if (in_valid[lane] || out_ready[lane]) accesses_as_up[lane]++;
      end
      was_up = lane_up[lane];
      if (!lane_up[lane] && (in_ready[lane] || out_valid[lane]))
        fail($sformatf("lane %0d: a port is open while the lane is down", lane));
      if (!(rst_core_n && rst_tx_n && rst_rx_n) && lane_up[lane])
        fail($sformatf("lane %0d: up while a reset pin is asserted", lane));

      if (in_valid[lane] && in_ready[lane]) begin
        expected.push_back({32'(epoch), in_last[lane], in_data[WORD*lane +: WORD]});
      end

      if (out_valid[lane] && out_ready[lane]) begin
        logic [64:0] want;
        if (expected.size() == 0) fail($sformatf("lane %0d: word %h with nothing expected", lane, out_data[WORD*lane +: WORD]));
        want = expected.pop_front();
        if ({out_last[lane], out_data[WORD*lane +: WORD]} != want[32:0])
          fail($sformatf("lane %0d word %0d: got %h last %b, want %h last %b", lane, words_received,
                         out_data[WORD*lane +: WORD], out_last[lane], want[31:0], want[32]));
        if (out_error[lane] != error_due)
          fail($sformatf("lane %0d word %0d: out_error %b, want %b", lane, words_received, out_error[lane], error_due));
        error_due = 1'b0;
        session_words++;
        frame_words++;
        if (out_last[lane] || frame_words == MAX_WORDS) begin
          session_frames++;
          frame_words = 0;
        end
        words_received++;
        words_delivered[lane] = words_received;
        if (out_last[lane]) packets_received[lane]++;
      end
      words_pending[lane] = expected.size();
      sources_done[lane] = packets_started >= packets_per_lane && words_left == 0;

      // Valid is held until taken
      if (!(in_valid[lane] && !in_ready[lane])) begin
        if (traffic_on && (words_left != 0 || packets_started < packets_per_lane && packets_started < source_budget[lane])
            && (greedy || $urandom_range(99) >= in_stall_percent)) begin
          if (words_left == 0) begin
            words_left = $urandom_range(max_packet_words, 1);
            packets_started++;
          end
          in_valid[lane] <= 1'b1;
          in_data[WORD*lane +: WORD] <= $urandom;
          in_last[lane] <= words_left == 1;
          words_left--;
        end else begin
          in_valid[lane] <= 1'b0;
        end
      end
      out_ready[lane] <= !sink_blocked && (greedy || $urandom_range(99) >= out_stall_percent);
    end

    initial begin
      in_valid[lane] = 1'b0;
      in_last[lane] = 1'b0;
      in_data[WORD*lane +: WORD] = '0;
      out_ready[lane] = 1'b0;
    end
  end

  // Every lane is up, its source has finished and every word it gave has come out
  function automatic bit all_done();
    for (int lane = 0; lane < LANES; lane++) begin
      if (!sources_done[lane] || in_valid[lane] || words_pending[lane] != 0 || !lane_up[lane]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit delivered_since(int baseline [LANES], int words);
    for (int lane = 0; lane < LANES; lane++) begin
      if (words_delivered[lane] < baseline[lane] + words) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_traffic(int words);
    int baseline [LANES];
    wait (&lane_up);
    baseline = words_delivered;
    while (!delivered_since(baseline, words)) @(posedge clk_core);
  endtask

  // One domain's reset alone, with every port asked in every cycle around it. In the first
  // core cycle after the pin is released the lane is still closed, so nothing may be taken.
  task automatic pulse_reset(string domain);
    int cycles = $urandom_range(12, 2);
    #($urandom_range(1000) * core_period / 1000.0);
    case (domain)
      "core": begin rst_core_n = 1'b0; #(cycles * core_period); rst_core_n = 1'b1; end
      "tx": begin rst_tx_n = 1'b0; #(cycles * tx_period); rst_tx_n = 1'b1; end
      default: begin rst_rx_n = 1'b0; #(cycles * tx_period); rst_rx_n = 1'b1; end
    endcase
    last_reset_release = $realtime;
    for (int lane = 0; lane < LANES; lane++) resync_ack_owed[lane] = 1'b0;
    $display("%s reset for %0d cycles at %0t ps", domain, cycles, $time);
    @(posedge clk_core);
    for (int lane = 0; lane < LANES; lane++) begin
      if (!in_valid[lane] || !out_ready[lane]) fail("no access in the first cycle after the reset");
      if (in_ready[lane] || out_valid[lane]) fail("a port open in the first cycle after the reset");
    end
  endtask

  function automatic bit pairs_arrived(int pairs);
    for (int lane = 0; lane < LANES; lane++) begin
      if (pairs_at_pins[lane] < pairs) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Only the receive reset clears the error count, and the lane restarts after it. The pin
  // moves between core edges, where the checks above sample it.
  task automatic clear_error_count();
    #(core_period / 2.0);
    rst_rx_n = 1'b0;
    #(4.0 * rx_period);
    rst_rx_n = 1'b1;
    last_reset_release = $realtime;
    for (int lane = 0; lane < LANES; lane++) resync_ack_owed[lane] = 1'b0;
    wait (&lane_up);
    wait_core(100);
  endtask

  task automatic domain_reset(string domain);
    greedy = 1'b1;
    wait_traffic(40);
    wait_core($urandom_range(100));
    pulse_reset(domain);
    wait (&lane_up);
    wait_core(50);
    greedy = 1'b0;
  endtask

  // Sequence
  initial begin
    int resyncs;
    int count_before [LANES];
    int count_after [LANES];
    bit full;
    wait (settings_ready);
    case (test)
      "gap", "lost_ack": begin
        max_packet_words = 2;
        packets_per_lane = 400;
      end
      "error_pairs": begin
        packets_per_lane = 0;
        adjacent_errors = 1'b1;
      end
      "resync", "far_restart", "reset_core", "reset_tx", "reset_rx": packets_per_lane = 150;
      default: ;
    endcase
    if (test == "resync") for (int lane = 0; lane < LANES; lane++) drop_resync_acks[lane] = 1;
    #(10.0 * tx_period);
    rst_core_n = 1'b1;
    rst_tx_n = 1'b1;
    rst_rx_n = 1'b1;
    last_reset_release = $realtime;
    $display("test %s seed %0d lanes %0d core %.3f ns tx %.3f ns rx %.3f ns", test, seed, LANES, core_period, tx_period, rx_period);
    traffic_on = 1'b1;
    case (test)
      "basic": ;
      "correctable": begin
        // Up to two flipped bits per damaged beat, which the code corrects
        corrupt_per_mille = 100;
        max_flips = 2;
      end
      "errors": begin
        corrupt_per_mille = 4;
        drop_per_mille = 30;
        control_loss_per_mille = 30;
      end
      "full": begin
        // The receive buffer fills while the sink is blocked, so frames are refused and replayed
        wait_traffic(20);
        sink_blocked = 1'b1;
        wait_core(4000);
        sink_blocked = 1'b0;
      end
      "gap": begin
        // A corrupt frame, one across the wrap of the numbers, and a gap of W - 1 frames
        greedy = 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
          wreck_seq[lane][5] = 1'b1;
          wreck_seq[lane][255] = 1'b1;
          for (int seq = 100; seq < 100 + WINDOW - 1; seq++) drop_seq[lane][seq] = 1'b1;
        end
      end
      "lost_ack": begin
        // The only ACK of a single frame is lost: the duplicate after the timeout must be answered
        for (int lane = 0; lane < LANES; lane++) begin
          source_budget[lane] = 1;
          drop_ack_seq[lane][1] = 1'b1;
        end
        wait (&lane_up);
        wait_core(3 * REPLAY_CYCLES);
        for (int lane = 0; lane < LANES; lane++) begin
          if (ack_count[lane][1] < 2 || replay_count[8*lane +: 8] == 0) fail("the duplicate after a lost ACK was not answered");
          inject_protocol[lane] = 1'b1;
        end
        wait_core(400);
        for (int lane = 0; lane < LANES; lane++) begin
          if (error_count[8*lane +: 8] != 8'd4) fail("protocol errors and an overlong frame not counted once each");
          source_budget[lane] = 1 << 30;
        end
        // Then every ACK and NAK is lost for a while
        wait_traffic(100);
        for (int lane = 0; lane < LANES; lane++) blackout[lane] = 1'b1;
        wait_core(3 * REPLAY_CYCLES);
        for (int lane = 0; lane < LANES; lane++) blackout[lane] = 1'b0;
      end
      "resync": begin
        // The first RESYNC_ACK is lost, then a core reset hits while a RESYNC is on the link
        wait (&lane_up);
        for (int lane = 0; lane < LANES; lane++) if (resyncs_sent[lane] < 2) fail("up before a second handshake");
        domain_reset("tx");
        greedy = 1'b1;
        wait_traffic(40);
        pulse_reset("rx");
        resyncs = resyncs_sent[0];
        wait (resyncs_sent[0] != resyncs);
        pulse_reset("core");
        greedy = 1'b0;
      end
      "far_restart": begin
        // The far end restarts while this end is open and busy
        wait_traffic(100);
        for (int lane = 0; lane < LANES; lane++) begin
          injected_restarts[lane] = restarts[lane] + 1;
          inject_resync[lane] = 1'b1;
        end
        wait (!lane_up[0]);
        wait (&lane_up);
        wait_core(100);
        for (int lane = 0; lane < LANES; lane++) if (resync_acks_swallowed[lane] != 1) fail("a RESYNC while open was not answered");
        // It sends a frame and has its core reset at once: the frame is still delivered
        greedy = 1'b1;
        wait_traffic(100);
        for (int lane = 0; lane < LANES; lane++) silence[lane] = 1'b1;
        wait_core(RESYNC_CYCLES);
        check_passed = 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
          injected_restarts[lane] = restarts[lane] + 1;
          silence[lane] = 1'b0;
          inject_resync[lane] = 1'b1;
        end
        wait (!lane_up[0]);
        check_passed = 1'b0;
        greedy = 1'b0;
      end
      "overrun": for (int lane = 0; lane < LANES; lane++) echo[lane] = 1'b1;
      "error_pairs": begin
        // Two ACKs outside the window on adjacent beats of an idle lane, so two protocol errors
        // about two core cycles apart. The random gaps and the slip between the clocks move the
        // pairs over every phase.
        wait (&lane_up);
        wait_core(100);
        count_after = '{default: -1};
        for (int pair = 0; pair < error_pairs; pair++) begin
          // Room for two more counts below saturation
          full = 1'b0;
          for (int lane = 0; lane < LANES; lane++) if (error_count[8*lane +: 8] > 8'd253) full = 1'b1;
          if (full) begin
            clear_error_count();
            count_after = '{default: -1};
          end
          wait_core($urandom_range(20));
          repeat ($urandom_range(2)) @(posedge clk_tx);

          // Pair and its count
          for (int lane = 0; lane < LANES; lane++) begin
            count_before[lane] = int'(error_count[8*lane +: 8]);
            if (count_after[lane] >= 0 && count_before[lane] != count_after[lane]) count_moves[lane]++;
            inject_pair[lane] = 1'b1;
          end
          for (int cycle = 0; cycle < 200 && !pairs_arrived(pair + 1); cycle++) @(posedge clk_core);
          if (!pairs_arrived(pair + 1)) fail($sformatf("error pair %0d did not reach the pins on adjacent beats", pair));

          wait_core(60);
          for (int lane = 0; lane < LANES; lane++) begin
            count_after[lane] = int'(error_count[8*lane +: 8]);
            pair_rises[lane][count_after[lane] - count_before[lane] inside {[0:2]} ? count_after[lane] - count_before[lane] : 3]++;
          end
        end
      end
      "reset_core", "reset_tx", "reset_rx": begin
        domain_reset(test.substr(6, test.len() - 1));
        // The second time in test mode, where the pins drive the resets directly
        test_mode = 1'b1;
        domain_reset(test.substr(6, test.len() - 1));
        test_mode = 1'b0;
      end
      default: fail({"unknown test ", test});
    endcase
    while (!all_done()) @(posedge clk_core);
    for (int lane = 0; lane < LANES; lane++) echo[lane] = 1'b0;
    wait_core(20);
    for (int lane = 0; lane < LANES; lane++) begin
      automatic int errors = int'(error_count[8*lane +: 8]);
      automatic int replays = int'(replay_count[8*lane +: 8]);
      $display("lane %0d: %0d packets, %0d restarts, %0d RESYNC, %0d NAK, error count %0d, replay count %0d",
               lane, packets_received[lane], restarts[lane], resyncs_sent[lane], naks_sent[lane], errors, replays);
      case (test)
        "basic": if (errors != 0 || replays != 0) fail("errors or replays on a clean link");
        "correctable": if (errors == 0 || replays != 0) fail("corrected beats not counted, or replayed");
        "errors", "overrun": if (errors == 0 || replays == 0) fail("damage neither counted nor replayed");
        "full": if (replays == 0) fail("a full receive buffer caused no replay");
        "gap":
          if (nak_count[lane][5] != 1 || nak_count[lane][255] != 1 || nak_count[lane][100] != 1 || naks_sent[lane] != 3)
            fail("not exactly one NAK for each corrupt frame and gap");
        "reset_core", "reset_tx", "reset_rx":
          if (restarts[lane] != 2 || accesses_as_up[lane] < 2) fail("a reset did not restart the lane once");
        "far_restart": if (restarts[lane] != 2) fail("a far-end restart did not restart the lane once");
        "error_pairs": begin
          $display("lane %0d: %0d of %0d error pairs on adjacent beats, error count up by 0 for %0d, by 1 for %0d, by 2 for %0d, otherwise for %0d, moved between pairs %0d times",
                   lane, pairs_at_pins[lane], error_pairs, pair_rises[lane][0], pair_rises[lane][1], pair_rises[lane][2],
                   pair_rises[lane][3], count_moves[lane]);
          if (error_pairs == 0 || pairs_at_pins[lane] != error_pairs || pair_rises[lane][2] != error_pairs || count_moves[lane] != 0)
            fail($sformatf("lane %0d: error count up by 2 for %0d of %0d error pairs (0: %0d, 1: %0d, other: %0d, moved between pairs: %0d)",
                           lane, pair_rises[lane][2], error_pairs, pair_rises[lane][0], pair_rises[lane][1], pair_rises[lane][3], count_moves[lane]));
        end
        default: ;
      endcase
    end
    if (!failed) begin
      $display("FIGURE cycles %0d", core_cycles);
      $display("BENCH PASS");
    end
    $finish;
  end

  // Watchdog: some lane must deliver a word, restart or take an error pair every 20,000 core cycles
  initial begin
    int last_total = -1;
    int total;
    forever begin
      wait_core(20000);
      total = 0;
      for (int lane = 0; lane < LANES; lane++) total += words_delivered[lane] + restarts[lane] + pairs_at_pins[lane];
      if (total == last_total) fail("watchdog: no word delivered in 20000 core cycles");
      last_total = total;
    end
  end

endmodule
