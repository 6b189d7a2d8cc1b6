// Testbench of the AES-GCM engine, checked against the reference model and the published cases
`timescale 1ns/1ps

module aes_gcm_tb;
  import aes_gcm_pkg::*;
  import aes_gcm_model::*;

  // Design under test
  logic clk_bus = 1'b0;
  logic clk_core = 1'b0;
  logic rst_bus_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [2:0] in_type = '0;
  logic [3:0] in_bytes = '0;
  logic [BLOCK-1:0] in_data = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic out_tag, out_fail;
  logic [3:0] out_bytes;
  logic [BLOCK-1:0] out_data;
  logic [9:0] scan_out;
  logic test_mode = 1'b0;

  aes_gcm dut (
    .clk_bus(clk_bus),
    .clk_core(clk_core),
    .rst_bus_n(rst_bus_n),
    .rst_core_n(rst_core_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_type(in_type),
    .in_bytes(in_bytes),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_tag(out_tag),
    .out_fail(out_fail),
    .out_bytes(out_bytes),
    .out_data(out_data),
    .scan_in(10'd0),
    .scan_out(scan_out),
    .scan_en(1'b0),
    .test_mode(test_mode)
  );

  // Run settings
  string test = "random";
  string vector_file = "tests/fixtures/aes_gcm/gcm_vectors.txt";
  int unsigned seed = 1;
  real core_period = 2.3;
  real bus_period = 1.0;
  int drift_per_mille = 5;
  int messages = 40;
  int in_stall_percent = 20;
  int out_stall_percent = 20;

  // The time step goes on after $finish, so nothing else may print a verdict
  bit failed = 1'b0;

  task automatic fail(string message);
    if (!failed) $display("BENCH FAIL %0t ps: %s", $time, message);
    failed = 1'b1;
    $finish;
  endtask

  // Clocks; the bus clock wanders within drift_per_mille of its period
  real bus_half = 1.0;

  initial begin
    #0.37;
    forever #(core_period / 2.0) clk_core = !clk_core;
  end

  initial begin
    bus_half = bus_period / 2.0;
    forever begin
      #(bus_half) clk_bus = !clk_bus;
      if (clk_bus && $urandom_range(99) == 0) begin
        bus_half = bus_half * (1.0 + ($urandom_range(2) - 1.0) * 0.001);
        if (bus_half > bus_period / 2.0 * (1.0 + drift_per_mille / 1000.0)) bus_half = bus_period / 2.0 * (1.0 + drift_per_mille / 1000.0);
        if (bus_half < bus_period / 2.0 * (1.0 - drift_per_mille / 1000.0)) bus_half = bus_period / 2.0 * (1.0 - drift_per_mille / 1000.0);
      end
    end
  end

  // Beats to send and results to expect, in order
  typedef struct packed {
    logic [2:0] kind;
    logic [3:0] bytes;
    logic [BLOCK-1:0] data;
  } beat_t;

  typedef struct packed {
    logic tag;
    logic fail;
    logic [3:0] bytes;
    logic [BLOCK-1:0] data;
  } result_t;

  beat_t to_send [$];
  result_t expected [$];
  Gcm model = new();

  // Whether the engine will hold a key when it reaches the beats queued last
  bit key_loaded = 1'b0;

  function automatic logic [BLOCK-1:0] random_block();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic void send(logic [2:0] kind, int bytes, logic [BLOCK-1:0] data);
    beat_t beat;
    beat.kind = kind;
    beat.bytes = 4'(bytes - 1);
    beat.data = data;
    to_send.push_back(beat);
  endfunction

  function automatic void expect_result(logic tag, logic fail_flag, int bytes, logic [BLOCK-1:0] data);
    result_t result;
    result.tag = tag;
    result.fail = fail_flag;
    result.bytes = 4'(bytes - 1);
    result.data = data;
    expected.push_back(result);
  endfunction

  function automatic void queue_key(bit key_256, logic [255:0] key);
    if (key_256) begin
      send(IN_KEY256_FIRST, 16, key[255:128]);
      send(IN_KEY256_SECOND, 16, key[127:0]);
    end else begin
      send(IN_KEY128, 16, key[255:128]);
    end
    model.set_key(key, key_256);
    key_loaded = 1'b1;
  endfunction

  function automatic void queue_random_key();
    bit key_256 = 1'($urandom_range(1));
    queue_key(key_256, {random_block(), key_256 ? random_block() : BLOCK'(0)});
  endfunction

  // A message of random content. Bytes past a block's count are random too, since the engine
  // must ignore them. wrong_tag flips one bit of the expected tag of a decryption.
  function automatic void queue_message(bit decrypt, int aad_bytes, int text_bytes, bit wrong_tag);
    logic [BLOCK-1:0] data, result, tag;
    logic [95:0] iv;
    int count;
    data = random_block();
    iv = data[95:0];
    send(decrypt ? IN_DECRYPT : IN_ENCRYPT, 16, {iv, $urandom});
    if (key_loaded) model.start(iv, decrypt);
    for (int at = 0; at < aad_bytes; at += 16) begin
      count = aad_bytes - at < 16 ? aad_bytes - at : 16;
      data = random_block();
      send(IN_AAD, count, data);
      if (key_loaded) model.aad(data, count);
    end
    for (int at = 0; at < text_bytes; at += 16) begin
      count = text_bytes - at < 16 ? text_bytes - at : 16;
      data = random_block();
      send(IN_TEXT, count, data);
      if (key_loaded) begin
        result = model.text(data, count);
        expect_result(1'b0, 1'b0, count, result);
      end
    end
    if (key_loaded) tag = model.finish();
    else tag = random_block();
    if (decrypt) begin
      send(IN_TAG, 16, wrong_tag ? tag ^ (BLOCK'(1) << $urandom_range(127)) : tag);
      expect_result(1'b1, !key_loaded || wrong_tag, 16, '0);
    end else begin
      send(IN_TAG, 16, random_block());
      expect_result(1'b1, !key_loaded, 16, key_loaded ? tag : '0);
    end
  endfunction

  // Lengths that hit the block edges often
  function automatic int random_length(int limit);
    case ($urandom_range(5))
      0: return 0;
      1: return 16 * $urandom_range(limit / 16);
      2: return 16 * $urandom_range(limit / 16) + 15;
      default: return $urandom_range(limit);
    endcase
  endfunction

  function automatic void queue_random_message();
    bit decrypt = 1'($urandom_range(1));
    queue_message(decrypt, random_length(48), random_length(96), decrypt && $urandom_range(9) == 0);
  endfunction

  // Source: a beat once offered stays until it is taken. hold_source offers in every cycle.
  bit hold_source = 1'b0;
  int beats_taken = 0;
  longint bus_cycles = 0;
  longint last_progress = 0;

  always @(posedge clk_bus) begin
    bus_cycles <= bus_cycles + 1;
    if (in_valid && in_ready) begin
      void'(to_send.pop_front());
      beats_taken <= beats_taken + 1;
      last_progress <= bus_cycles;
    end
    if (in_valid && !in_ready && to_send.size() > 0 && {in_type, in_bytes, in_data} == to_send[0]) begin
      in_valid <= 1'b1;
    end else if (to_send.size() > 0 && (hold_source || $urandom_range(99) >= in_stall_percent)) begin
      in_valid <= 1'b1;
      {in_type, in_bytes, in_data} <= to_send[0];
    end else begin
      in_valid <= 1'b0;
    end
  end

  // Sink, with stretches of back-pressure
  int results_taken = 0;
  int tags_failed = 0;
  int blocked = 0;
  bit hold_sink = 1'b0;

  always @(posedge clk_bus) begin
    result_t want;
    if (out_valid && out_ready) begin
      if (expected.size() == 0) fail($sformatf("output beat with nothing expected: tag %0b data %h", out_tag, out_data));
      want = expected.pop_front();
      if ({out_tag, out_fail, out_bytes, out_data} !== want) begin
        fail($sformatf("result %0d: got tag %0b fail %0b bytes %0d data %h, expected tag %0b fail %0b bytes %0d data %h",
                       results_taken, out_tag, out_fail, out_bytes, out_data, want.tag, want.fail, want.bytes, want.data));
      end
      results_taken <= results_taken + 1;
      if (out_tag && out_fail) tags_failed <= tags_failed + 1;
      last_progress <= bus_cycles;
    end
    if (blocked > 0) blocked <= blocked - 1;
    else if (!hold_sink && $urandom_range(999) < out_stall_percent / 4) blocked <= $urandom_range(300);
    out_ready <= hold_sink || (blocked == 0 && $urandom_range(99) >= out_stall_percent);
  end

  // Output times for the rate checks
  realtime text_times [$];
  realtime tag_times [$];

  always @(posedge clk_bus) begin
    if (out_valid && out_ready) begin
      if (out_tag) tag_times.push_back($realtime);
      else text_times.push_back($realtime);
    end
  end

  // No port is open while a reset pin is asserted, nor in the first bus cycle after its release.
  // The core leaves reset on its second edge after the release and the bus side sees that two
  // bus edges later, so in operation the ports stay closed for two core cycles and a bus cycle
  // more; in test mode the pins act directly. Pins change between bus edges.
  bit released = 1'b0;
  realtime closed_until = 0.0;
  int first_cycle_checks = 0;
  int first_accesses = 0;
  bit await_first_access = 1'b0;

  always @(posedge rst_bus_n or posedge rst_core_n) begin
    released <= 1'b1;
    closed_until = $realtime + bus_period + (test_mode ? 0.0 : 2.0 * core_period);
  end

  always @(posedge clk_bus) begin
    if ((in_ready || out_valid) && (!rst_bus_n || !rst_core_n || $realtime < closed_until)) begin
      fail($sformatf("port open in reset: in_ready %0b out_valid %0b", in_ready, out_valid));
    end
    if (released) begin
      if (in_ready || out_valid) fail("port open in the first cycle after a reset pin was released");
      first_cycle_checks <= first_cycle_checks + 1;
      released <= 1'b0;
    end
    if (await_first_access && in_ready) begin
      if (!in_valid) fail("no access offered in the first open cycle");
      first_accesses <= first_accesses + 1;
      await_first_access <= 1'b0;
    end
  end

  // Watchdog: fails a run in which nothing moves for 20,000 bus cycles while work is waiting
  always @(posedge clk_bus) begin
    if ((to_send.size() > 0 || expected.size() > 0) && bus_cycles - last_progress > 20000) begin
      fail($sformatf("hang: %0d beats to send, %0d results expected", to_send.size(), expected.size()));
    end
  end

  // Sequences
  task automatic wait_bus(int cycles);
    repeat (cycles) @(posedge clk_bus);
  endtask

  task automatic drain();
    while (to_send.size() > 0 || expected.size() > 0) @(posedge clk_bus);
    // Nothing more may come out
    wait_bus(200);
  endtask

  task automatic power_up();
    rst_bus_n = 1'b0;
    rst_core_n = 1'b0;
    wait_bus(5);
    #0.3 rst_bus_n = 1'b1;
    rst_core_n = 1'b1;
    wait_bus(10);
  endtask

  // A reset of one domain in mid-traffic. The work queued before it is lost; the beats queued
  // by 'after' are offered at once and must be taken only when the port opens.
  task automatic reset_domain(bit core, bit in_test_mode, int results_before);
    wait (results_taken >= results_before);
    @(negedge clk_bus);
    #($urandom_range(900) / 1000.0 * bus_period / 2.0);
    if (in_test_mode) test_mode = 1'b1;
    if (core) rst_core_n = 1'b0;
    else rst_bus_n = 1'b0;
    to_send.delete();
    expected.delete();
    hold_source = 1'b1;
    await_first_access = 1'b1;
  endtask

  task automatic release_domain(bit core);
    int width = 3 + $urandom_range(8);
    #(width * (core_period > bus_period ? core_period : bus_period));
    @(negedge clk_bus);
    #(bus_period / 4.0);
    if (core) rst_core_n = 1'b1;
    else rst_bus_n = 1'b1;
    while (await_first_access) @(posedge clk_bus);
    hold_source = 1'b0;
    test_mode = 1'b0;
  endtask

  // The model must give each published case, both ways, before the engine runs it three times:
  // encryption, decryption, and decryption with a wrong tag
  task automatic run_vectors();
    Vector vectors [$];
    string error;
    logic [BLOCK-1:0] tag, result;
    int bytes, count;
    load_vectors(vector_file, vectors, error);
    if (error != "") fail(error);
    foreach (vectors[n]) begin
      model.set_key({Vector::block_of(vectors[n].key, 0), Vector::block_of(vectors[n].key, 1)}, vectors[n].key.size() == 32);
      tag = Vector::block_of(vectors[n].tag, 0);
      for (int way = 0; way < 2; way++) begin
        model.start(Vector::block_of(vectors[n].iv, 0)[127:32], way == 1);
        for (int at = 0; at < vectors[n].aad.size(); at += 16) begin
          model.aad(Vector::block_of(vectors[n].aad, at / 16), vectors[n].aad.size() - at < 16 ? vectors[n].aad.size() - at : 16);
        end
        for (int at = 0; at < vectors[n].plaintext.size(); at += 16) begin
          count = vectors[n].plaintext.size() - at < 16 ? vectors[n].plaintext.size() - at : 16;
          result = model.text(Vector::block_of(way == 0 ? vectors[n].plaintext : vectors[n].ciphertext, at / 16), count);
          if (result !== Vector::block_of(way == 0 ? vectors[n].ciphertext : vectors[n].plaintext, at / 16)) begin
            fail($sformatf("model: case %0d, block %0d differs from the published one", vectors[n].number, at / 16));
          end
        end
        if (model.finish() !== tag) fail($sformatf("model: case %0d, tag differs from the published one", vectors[n].number));
      end
    end
    $display("- model: %0d published cases, both ways", vectors.size());

    foreach (vectors[n]) begin
      queue_key(vectors[n].key.size() == 32, {Vector::block_of(vectors[n].key, 0), Vector::block_of(vectors[n].key, 1)});
      tag = Vector::block_of(vectors[n].tag, 0);
      for (int way = 0; way < 3; way++) begin
        send(way == 0 ? IN_ENCRYPT : IN_DECRYPT, 16, Vector::block_of(vectors[n].iv, 0));
        bytes = vectors[n].aad.size();
        for (int at = 0; at < bytes; at += 16) send(IN_AAD, bytes - at < 16 ? bytes - at : 16, Vector::block_of(vectors[n].aad, at / 16));
        bytes = vectors[n].plaintext.size();
        for (int at = 0; at < bytes; at += 16) begin
          count = bytes - at < 16 ? bytes - at : 16;
          send(IN_TEXT, count, Vector::block_of(way == 0 ? vectors[n].plaintext : vectors[n].ciphertext, at / 16));
          expect_result(1'b0, 1'b0, count, Vector::block_of(way == 0 ? vectors[n].ciphertext : vectors[n].plaintext, at / 16));
        end
        send(IN_TAG, 16, way == 2 ? tag ^ BLOCK'(1) : tag);
        expect_result(1'b1, way == 2, 16, way == 0 ? tag : '0);
      end
      drain();
      $display("- case %0d: encryption, decryption and a wrong tag as published", vectors[n].number);
    end
  endtask

  // Beats out of order, outside a message, and a key load cut short
  task automatic run_errors();
    logic [BLOCK-1:0] result, tag;
    logic [95:0] iv;

    // No key since power-up: the message fails and its text is dropped
    queue_message(1'b0, 20, 40, 1'b0);
    drain();

    // Beats outside a message are dropped without a result
    send(IN_AAD, 16, random_block());
    send(IN_TEXT, 7, random_block());
    send(IN_TAG, 16, random_block());
    send(IN_KEY256_SECOND, 16, random_block());
    queue_key(1'b0, {random_block(), BLOCK'(0)});
    queue_message(1'b0, 16, 32, 1'b0);
    drain();

    // AAD after text, text after a partial block, AAD after a partial block, a start and a key
    // inside a message: each is dropped and the message fails, but its other text comes out
    for (int kind = 0; kind < 5; kind++) begin
      result = random_block();
      iv = result[95:0];
      send(IN_ENCRYPT, 16, {iv, 32'd0});
      model.start(iv, 1'b0);
      result = random_block();
      send(IN_AAD, kind == 2 ? 9 : 16, result);
      model.aad(result, kind == 2 ? 9 : 16);
      if (kind == 2) send(IN_AAD, 16, random_block());
      result = random_block();
      send(IN_TEXT, kind == 1 ? 5 : 16, result);
      tag = model.text(result, kind == 1 ? 5 : 16);
      expect_result(1'b0, 1'b0, kind == 1 ? 5 : 16, tag);
      case (kind)
        0: send(IN_AAD, 16, random_block());
        1: send(IN_TEXT, 16, random_block());
        3: send(IN_DECRYPT, 16, random_block());
        4: send(IN_KEY128, 16, random_block());
        default: ;
      endcase
      send(IN_TAG, 16, random_block());
      expect_result(1'b1, 1'b1, 16, '0);
    end
    // The key is unchanged after the key beat inside a message
    queue_message(1'b1, 0, 17, 1'b0);
    drain();

    // A first key half that the second does not follow leaves no key
    send(IN_KEY256_FIRST, 16, random_block());
    key_loaded = 1'b0;
    queue_message(1'b0, 0, 16, 1'b0);
    queue_key(1'b1, {random_block(), random_block()});
    queue_message(1'b0, 33, 0, 1'b0);
    queue_message(1'b1, 0, 0, 1'b0);
    queue_message(1'b1, 5, 60, 1'b1);
    drain();
  endtask

  // Random messages and key changes
  task automatic run_random();
    queue_random_key();
    for (int n = 0; n < messages; n++) begin
      if ($urandom_range(7) == 0) queue_random_key();
      queue_random_message();
    end
    drain();
  endtask

  // Mid-traffic resets of one domain: the second of each in test mode, where the pin drives the
  // reset directly. A core reset zeroizes the key, so the first message after it fails. A bus
  // reset keeps a key whose load had finished, and drops one whose load it cut short.
  task automatic run_resets(bit core);
    int count;
    for (int round = 0; round < 2; round++) begin
      queue_random_key();
      for (int n = 0; n < 12; n++) queue_random_message();
      reset_domain(core, round == 1, results_taken + 10);
      if (core) begin
        key_loaded = 1'b0;
        queue_message(1'b0, 16, 16, 1'b0);
        queue_random_key();
      end
      for (int n = 0; n < 4; n++) queue_random_message();
      release_domain(core);
      drain();
    end
    if (!core) begin
      // Cut a key load short: the reset comes eight core cycles after the first key beat is taken,
      // after the core has read it and before the zero block for H has left the pipeline
      count = beats_taken;
      queue_random_key();
      wait (beats_taken > count);
      repeat (8) @(posedge clk_core);
      @(negedge clk_bus);
      #(bus_period / 4.0);
      to_send.delete();
      expected.delete();
      rst_bus_n = 1'b0;
      hold_source = 1'b1;
      await_first_access = 1'b1;
      key_loaded = 1'b0;
      queue_message(1'b0, 0, 32, 1'b0);
      release_domain(core);
      drain();
      queue_random_key();
      queue_random_message();
      drain();
    end
  endtask

  // Core cycles a block in steady state. The ring moves rounds + 1 times, rounded up to a whole
  // number of turns, for every ROUND_STAGES blocks, and GHASH may be the slower of the two.
  function automatic real block_cycles(bit key_256);
    int moves = key_256 ? 15 : 11;
    real ring, ghash;
    moves = (moves + DEFAULT_ROUND_STAGES - 1) / DEFAULT_ROUND_STAGES * DEFAULT_ROUND_STAGES;
    ring = moves * (4.0 / DEFAULT_ROUND_COLUMNS) / DEFAULT_ROUND_STAGES;
    ghash = 128.0 / DEFAULT_GHASH_DIGIT;
    return ring > ghash ? ring : ghash;
  endfunction

  // Mean core cycles between times[first] and times[last]; too few beats is a miss too. With
  // at_most, only a slower figure is a miss.
  real rate_tolerance = 0.02;
  string rate_misses = "";

  task automatic check_rate(string name, realtime times [$], int first, int last, int wanted, real target,
                            bit at_most = 1'b0);
    real measured;
    string bound = at_most ? "at most " : "";
    if (times.size() != wanted || last <= first || last >= times.size()) begin
      $display("- rate %s: %0d beats seen, %0d expected", name, times.size(), wanted);
      rate_misses = {rate_misses, " ", name};
      return;
    end
    measured = (times[last] - times[first]) / (last - first) / core_period;
    $display("- rate %s: %.2f core cycles over %0d intervals, expected %0s%.2f", name, measured, last - first,
             bound, target);
    if (!at_most && measured < target * (1.0 - rate_tolerance) || measured > target * (1.0 + rate_tolerance)) begin
      rate_misses = {rate_misses, " ", name};
    end
  endtask

  // Beats are offered whenever one is pending and the output is never stalled. A long message
  // with each key size is timed between text beats, leaving out both ends, and short messages
  // between their tag beats, leaving out the first few.
  int rate_blocks = 200;
  int rate_edge = 10;
  int rate_messages = 40;

  task automatic run_rates();
    hold_source = 1'b1;
    hold_sink = 1'b1;

    for (int size = 0; size < 2; size++) begin
      bit key_256 = size == 1;
      queue_key(key_256, {random_block(), key_256 ? random_block() : BLOCK'(0)});
      drain();
      text_times.delete();
      tag_times.delete();
      queue_message(1'b0, 0, 16 * rate_blocks, 1'b0);
      drain();
      check_rate(key_256 ? "AES-256 text" : "AES-128 text", text_times, rate_edge, rate_blocks - 1 - rate_edge,
                 rate_blocks, block_cycles(key_256));
    end

    queue_key(1'b0, {random_block(), BLOCK'(0)});
    drain();
    text_times.delete();
    tag_times.delete();
    for (int n = 0; n < rate_messages; n++) queue_message(1'b0, 16, 32, 1'b0);
    drain();
    // J0, the AAD block, two text blocks and the length block. GHASH does not hash J0, so where
    // GHASH sets the rate a message may take less.
    check_rate("AES-128 short message", tag_times, 4, rate_messages - 1, rate_messages, 5 * block_cycles(1'b0), 1'b1);

    if (rate_misses != "") fail($sformatf("rate out of %.0f%% of the expected:%s", 100.0 * rate_tolerance, rate_misses));
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("vectors=%s", vector_file));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("bus_period=%f", bus_period));
    void'($value$plusargs("messages=%d", messages));
    void'($value$plusargs("in_stall=%d", in_stall_percent));
    void'($value$plusargs("out_stall=%d", out_stall_percent));
    void'($urandom(seed));
    $display("- test %s, seed %0d, core %.2f ns, bus %.2f ns, %0d round stages of %0d columns, GHASH digit %0d",
             test, seed, core_period, bus_period, DEFAULT_ROUND_STAGES, DEFAULT_ROUND_COLUMNS, DEFAULT_GHASH_DIGIT);
    power_up();
    case (test)
      "vectors": run_vectors();
      "errors": run_errors();
      "random": run_random();
      "reset_core": run_resets(1'b1);
      "reset_bus": run_resets(1'b0);
      "rate": run_rates();
      default: fail($sformatf("unknown test '%s'", test));
    endcase
    if (test == "reset_core" || test == "reset_bus") begin
      if (first_accesses < 2 || first_cycle_checks < 2) fail("a reset was not followed by an access in the first open cycle");
    end
    $display("- %0d beats taken, %0d results checked, %0d failed tags, %0d first-cycle checks, %0d first accesses",
             beats_taken, results_taken, tags_failed, first_cycle_checks, first_accesses);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(50_000_000);
    fail("time limit");
  end

endmodule
