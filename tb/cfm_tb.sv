module cfm_tb;
  import cfm_model_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [63:0] in_data = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [143:0] out_data;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  jewelry_cfm dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock
  real period_ns = 0.941;
  real high_ns;
  real low_ns;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // random streams
  localparam int StreamSample = 0;
  localparam int StreamStimulus = 1;
  localparam int StreamReady = 2;

  bit [31:0] random_state[3];

  function automatic bit [31:0] draw(int stream);
    bit [31:0] x = random_state[stream];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int pick(int stream, int low, int high);
    return low + int'(draw(stream) % (high - low + 1));
  endfunction

  function automatic bit chance(int stream, int percent);
    return int'(draw(stream) % 100) < percent;
  endfunction

  function automatic bit [63:0] junk();
    return {draw(StreamStimulus), draw(StreamStimulus)};
  endfunction

  // scoreboard state
  cfm_model model = new();
  longint edge_number = 0;
  longint edge_limit = 100000;
  longint accept_edge[$];
  longint take_edge[$];
  int errors = 0;

  bit in_fire_seen = 1'b0;
  logic [63:0] accepted_data;
  longint last_accept_edge = 0;
  longint last_take_edge = 0;
  bit in_reset = 1'b0;
  bit reset_seen = 1'b0;
  longint release_edge = 0;
  bit hold_pending = 1'b0;
  logic [143:0] held_data;

  bit exact_latency = 1'b0;
  bit count_samples = 1'b0;
  longint samples_accepted = 0;
  longint first_sample_edge = 0;
  longint last_sample_edge = 0;
  longint results_taken = 0;
  longint status_taken = 0;
  longint stalled_takes = 0;
  bit in_ready_fell = 1'b0;
  bit output_held = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("BENCH FAIL edge %0d: %s", edge_number, message);
  endfunction

  bit verbose = 1'b0;

  function automatic void note(string message);
    if (verbose) $display("edge %0d: %s", edge_number, message);
  endfunction

  function automatic string describe(logic [143:0] word);
    if (word[143:142] == 2'd0)
      return $sformatf("result pair %0d last %0d pixel0 R1 (%0d, %0d) R0 %0d pixel1 R1 (%0d, %0d) R0 %0d",
                       word[140:132], word[141], $signed(word[21:0]), $signed(word[43:22]), word[65:44],
                       $signed(word[87:66]), $signed(word[109:88]), word[131:110]);
    return {$sformatf("status kind %0d register %0d errors %b open %0d tiles %0d ", word[105:104], word[109:106],
                      word[103:100], word[110], word[99:84]),
            $sformatf("A %0d E %0d pixels %0d weights %h %h mode %0d kind %0d spare %h", word[67:64], word[72:68],
                      word[83:73], word[63:32], word[31:0], word[111], word[143:142], word[141:112])};
  endfunction

  // largest accumulators seen while every tile is bypassed
  bit bound_watch = 1'b0;
  longint bound_r0 = 0;
  longint bound_r1 = 0;

  function automatic void watch_bound(logic [143:0] word);
    for (int side = 0; side < 2; side++) begin
      longint r1_real = $signed(word[66*side+:22]);
      longint r1_imag = $signed(word[66*side+22+:22]);
      longint r0 = word[66*side+44+:22];
      if (r1_real < 0) r1_real = -r1_real;
      if (r1_imag < 0) r1_imag = -r1_imag;
      if (r0 > bound_r0) bound_r0 = r0;
      if (r1_real > bound_r1) bound_r1 = r1_real;
      if (r1_imag > bound_r1) bound_r1 = r1_imag;
    end
  endfunction

  task automatic take_output();
    logic [143:0] expected;
    longint latency;
    longint due;
    int minimum;

    if (model.expected.size() == 0) begin
      fail($sformatf("unexpected beat %h (%s)", out_data, describe(out_data)));
      return;
    end
    expected = model.expected.pop_front();
    latency = edge_number - accept_edge.pop_front();
    if (out_data[143:142] == 2'd1 && out_data[141:112] !== '0)
      fail($sformatf("status beat with bits 141:112 at %h, 0 expected", out_data[141:112]));
    if (bound_watch && out_data[143:142] == 2'd0) watch_bound(out_data);
    if (out_data !== expected)
      fail($sformatf("beat mismatch\n  expected %h (%s)\n  seen     %h (%s)", expected, describe(expected),
                     out_data, describe(out_data)));
    minimum = expected[143:142] == 2'd0 ? 8 : 4;
    if (latency < minimum)
      fail($sformatf("beat taken %0d edges after its input beat, at least %0d expected", latency, minimum));

    // with no stall a beat leaves at its minimum latency, or right after the beat ahead of it
    due = edge_number - latency + minimum;
    if (last_take_edge + 1 > due) due = last_take_edge + 1;
    if (exact_latency && edge_number != due)
      fail($sformatf("beat taken %0d edges after its input beat, %0d expected", latency,
                     latency - (edge_number - due)));
    last_take_edge = edge_number;
    take_edge.push_back(edge_number);
    if (expected[143:142] == 2'd0) results_taken++;
    else status_taken++;
    if (output_held) stalled_takes++;
  endtask

  // index of the next output beat to be produced
  function automatic longint next_beat();
    return take_edge.size() + model.expected.size();
  endfunction

  task automatic take_input();
    int queued = model.expected.size();

    model.put(in_data);
    for (int i = queued; i < model.expected.size(); i++) accept_edge.push_back(edge_number);
    in_fire_seen = 1'b1;
    accepted_data = in_data;
    last_accept_edge = edge_number;
    if (count_samples && in_data[63:62] == 2'd0) begin
      if (samples_accepted == 0) first_sample_edge = edge_number;
      last_sample_edge = edge_number;
      samples_accepted++;
    end
  endtask

  // port monitor
  always @(posedge clk) begin
    edge_number++;
    in_fire_seen = 1'b0;

    if (scan_out !== 8'h00) fail($sformatf("scan_out is %h", scan_out));

    if (rst_n !== 1'b1) begin
      if (in_ready !== 1'b0) fail("in_ready high at an edge with rst_n low");
      if (out_valid !== 1'b0) fail("out_valid high at an edge with rst_n low");
      in_reset = 1'b1;
      model.reset();
      accept_edge.delete();
      hold_pending = 1'b0;
      output_held = 1'b0;
    end else begin
      if (in_reset) begin
        in_reset = 1'b0;
        reset_seen = 1'b1;
        release_edge = edge_number;
      end

      if (reset_seen && edge_number - release_edge <= 2 && in_ready !== 1'b0)
        fail($sformatf("in_ready high at edge r+%0d after reset", edge_number - release_edge));
      if (reset_seen && edge_number - release_edge == 3 && in_ready !== 1'b1)
        fail("in_ready low at edge r+3 after reset");
      if (edge_number - release_edge > 3 && in_valid && !in_ready) in_ready_fell = 1'b1;

      if (hold_pending && (out_valid !== 1'b1 || out_data !== held_data))
        fail($sformatf("output beat changed under backpressure: held %h, now valid %b data %h", held_data,
                       out_valid, out_data));
      if (out_valid && out_ready) take_output();
      if (in_valid && in_ready) take_input();

      output_held = hold_pending;
      hold_pending = out_valid && !out_ready;
      held_data = out_data;
    end

    if (edge_number > edge_limit) begin
      $display("BENCH FAIL edge %0d: watchdog, run did not finish within %0d edges", edge_number, edge_limit);
      $finish;
    end
    if (errors >= 20) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  end

  // output backpressure
  typedef enum {ReadyAlways, ReadyRandom, ReadyBursts, ReadyLow, ReadyToggle} ready_mode_t;

  ready_mode_t ready_mode = ReadyAlways;
  int ready_percent = 50;
  int burst_low_max = 20;
  int burst_high_max = 20;
  int burst_left = 0;
  bit burst_state = 1'b1;
  longint drop_edge = -1;

  always @(negedge clk) begin
    bit ready;
    case (ready_mode)
      ReadyAlways: ready = 1'b1;
      ReadyRandom: ready = chance(StreamReady, ready_percent);
      ReadyBursts: begin
        if (burst_left == 0) begin
          burst_state = !burst_state;
          burst_left = pick(StreamReady, 1, burst_state ? burst_high_max : burst_low_max);
        end
        burst_left--;
        ready = burst_state;
      end
      ReadyLow: ready = 1'b0;
      ReadyToggle: ready = !out_ready;
    endcase
    if (edge_number + 1 == drop_edge) ready = 1'b0;
    out_ready = ready;
  end

  // input driver
  int gap_percent = 0;
  int gap_max = 1;
  bit scramble_blocked = 1'b0;
  int stall_limit = 5000;

  task automatic put(bit [63:0] beat);
    int waited = 0;
    forever begin
      if (scramble_blocked && !in_ready && chance(StreamStimulus, 50)) begin
        in_valid = draw(StreamStimulus) & 1;
        in_data = junk();
      end else begin
        in_valid = 1'b1;
        in_data = beat;
      end
      @(negedge clk);
      if (in_fire_seen) break;
      waited++;
      if (waited > stall_limit) begin
        $display("BENCH FAIL edge %0d: input beat not accepted within %0d cycles", edge_number, stall_limit);
        $finish;
      end
    end
    if (accepted_data !== beat) fail("a beat presented while in_ready was low was accepted");
    in_valid = 1'b0;
    in_data = junk();
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      in_valid = 1'b0;
      in_data = junk();
      @(negedge clk);
    end
  endtask

  task automatic send(bit [63:0] beat);
    if (gap_percent > 0 && chance(StreamStimulus, gap_percent)) idle(pick(StreamStimulus, 1, gap_max));
    put(beat);
  endtask

  // rst_n is low for the given number of edges, with junk offered on the input
  task automatic reset_for(int edges);
    rst_n = 1'b0;
    repeat (edges) begin
      in_valid = draw(StreamStimulus) & 1;
      in_data = junk();
      @(negedge clk);
    end
    rst_n = 1'b1;
    in_valid = 1'b0;
  endtask

  task automatic drain(int limit = 3000);
    int waited = 0;
    ready_mode = ReadyAlways;
    in_valid = 1'b0;
    while (model.expected.size() != 0) begin
      in_data = junk();
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d expected beats did not arrive within %0d cycles", model.expected.size(), limit));
        break;
      end
    end
  endtask

  // beats
  function automatic bit [63:0] write_beat(bit [3:0] number, bit [31:0] value);
    bit [63:0] beat = junk();
    beat[63:62] = KindWrite;
    beat[59:56] = number;
    beat[31:0] = value;
    return beat;
  endfunction

  function automatic bit [63:0] status_beat();
    bit [63:0] beat = junk();
    beat[63:62] = KindStatus;
    return beat;
  endfunction

  function automatic bit [63:0] reserved_beat();
    bit [63:0] beat = junk();
    beat[63:62] = KindReserved;
    return beat;
  endfunction

  function automatic bit [63:0] random_request();
    int choice = pick(StreamStimulus, 0, 9);
    if (choice < 5) return status_beat();
    if (choice < 8) return write_beat(draw(StreamStimulus) % 16, draw(StreamStimulus) % 20);
    if (choice < 9) return write_beat(draw(StreamStimulus) % 6, draw(StreamStimulus));
    return reserved_beat();
  endfunction

  task automatic configure(int angles, int frames, int pixels, bit [31:0] weights_low, bit [31:0] weights_high);
    send(write_beat(4'd0, weights_low));
    send(write_beat(4'd1, weights_high));
    send(write_beat(4'd2, angles));
    send(write_beat(4'd3, frames));
    send(write_beat(4'd4, pixels));
  endtask

  // samples
  localparam int PatternRandom = 0;
  localparam int PatternExtreme = 1;
  localparam int PatternExtremeRandom = 2;
  localparam int PatternSmall = 3;
  localparam int PatternFloor = 4;
  localparam int PatternCeiling = 5;

  function automatic bit [11:0] extreme(bit positive);
    return positive ? 12'h7FF : 12'h800;
  endfunction

  function automatic bit [23:0] pixel_sample(int pattern, int index, int frame);
    bit [11:0] sample_i, sample_q;
    case (pattern)
      PatternExtreme:
        case (index % 6)
          0: begin sample_i = extreme(frame[0]); sample_q = extreme(frame[0]); end
          1: begin sample_i = extreme(frame[0]); sample_q = extreme(!frame[0]); end
          2: begin sample_i = extreme(frame[0]); sample_q = extreme(frame[1]); end
          3: begin sample_i = extreme(frame[1] ^ frame[0]); sample_q = extreme(frame[1]); end
          4: begin sample_i = extreme(draw(StreamSample) & 1); sample_q = extreme(draw(StreamSample) & 1); end
          default: begin sample_i = extreme(1'b1); sample_q = extreme(1'b0); end
        endcase
      PatternExtremeRandom: begin
        sample_i = extreme(draw(StreamSample) & 1);
        sample_q = extreme(draw(StreamSample) & 1);
      end
      PatternSmall: begin
        sample_i = 12'(pick(StreamSample, -40, 40));
        sample_q = 12'(pick(StreamSample, -40, 40));
      end
      PatternFloor: begin
        sample_i = extreme(1'b0);
        sample_q = extreme(1'b0);
      end
      PatternCeiling: begin
        sample_i = extreme(1'b1);
        sample_q = extreme(1'b1);
      end
      default: begin
        sample_i = draw(StreamSample);
        sample_q = draw(StreamSample);
      end
    endcase
    return {sample_q, sample_i};
  endfunction

  function automatic bit [63:0] sample_beat(int pattern, int pair, int frame);
    bit [63:0] beat = junk();
    beat[63:62] = KindSample;
    beat[23:0] = pixel_sample(pattern, 2 * pair, frame);
    beat[47:24] = pixel_sample(pattern, 2 * pair + 1, frame);
    return beat;
  endfunction

  // one tile of P x A x E sample beats, with requests only inside it
  task automatic send_tile(int pairs, int angles, int frames, int pattern, int pass_gap = 0,
                           int drop_offset = -1, int interject_percent = 0, int beat_limit = -1, int beat_first = 0);
    int sent = 0;
    for (int frame = 0; frame < frames; frame++)
      for (int angle = 0; angle < angles; angle++)
        for (int pair = 0; pair < pairs; pair++) begin
          if (sent == beat_limit) return;
          if (sent < beat_first) begin
            sent++;
            continue;
          end
          if (sent > 0 && interject_percent > 0 && chance(StreamStimulus, interject_percent))
            send(random_request());
          send(sample_beat(pattern, pair, frame));
          sent++;
          if (drop_offset >= 0 && frame == frames - 1 && angle == angles - 1 && pair == 0)
            drop_edge = last_accept_edge + drop_offset;
          if (pass_gap > 0 && pair == pairs - 1) idle(pass_gap);
        end
  endtask

  function automatic bit [31:0] random_weights();
    bit [31:0] weights;
    for (int k = 0; k < 4; k++)
      case (pick(StreamStimulus, 0, 5))
        0: weights[8*k+:8] = 8'hFF;
        1: weights[8*k+:8] = 8'h00;
        default: weights[8*k+:8] = draw(StreamStimulus);
      endcase
    return weights;
  endfunction

  // hand-computed cases for the model arithmetic
  function automatic bit [143:0] result_word(int pair, bit last, int real0, int imag0, int power0, int real1,
                                             int imag1, int power1);
    return {2'd0, last, 9'(pair), 22'(power1), 22'(imag1), 22'(real1), 22'(power0), 22'(imag0), 22'(real0)};
  endfunction

  function automatic bit [63:0] two_pixel_beat(int i0, int q0, int i1, int q1);
    return {2'd0, 14'd0, 12'(q1), 12'(i1), 12'(q0), 12'(i0)};
  endfunction

  task automatic expect_word(cfm_model reference, bit [143:0] word, string what);
    if (reference.expected.size() == 0) fail({"model check ", what, ": no beat"});
    else begin
      bit [143:0] seen = reference.expected.pop_front();
      if (seen !== word)
        fail($sformatf("model check %s\n  hand  %h (%s)\n  model %h (%s)", what, word, describe(word), seen,
                       describe(seen)));
    end
  endtask

  task automatic check_model();
    cfm_model reference = new();
    int x_i[4] = '{0, 1000, 1000, 0};
    int x_q[4] = '{0, 0, 1000, 1000};
    int turn_i[4] = '{1000, 0, -1000, 0};
    int turn_q[4] = '{0, 1000, 0, -1000};

    if (cfm_model::weigh(-2048, 255) != -2040) fail("weigh(-2048, 255)");
    if (cfm_model::weigh(2047, 255) != 2039) fail("weigh(2047, 255)");
    if (cfm_model::weigh(-1, 128) != 0) fail("weigh(-1, 128)");
    if (cfm_model::weigh(-1, 129) != -1) fail("weigh(-1, 129)");
    if (cfm_model::weigh(3, 85) != 1) fail("weigh(3, 85)");
    if (cfm_model::weigh(1000, 0) != 0) fail("weigh(1000, 0)");
    if (cfm_model::round_term(16383) != 0) fail("round_term(16383)");
    if (cfm_model::round_term(16384) != 1) fail("round_term(16384)");
    if (cfm_model::round_term(-16384) != 0) fail("round_term(-16384)");
    if (cfm_model::round_term(-16385) != -1) fail("round_term(-16385)");
    if (cfm_model::round_term(49152) != 2) fail("round_term(49152)");
    if (cfm_model::add_signed22(2097000, 500) != 2097151) fail("add_signed22 high");
    if (cfm_model::add_signed22(-2097000, -500) != -2097152) fail("add_signed22 low");
    if (cfm_model::add_unsigned22(4194000, 500) != 4194303) fail("add_unsigned22");

    // reset values
    reference.put({2'd2, 62'h1234});
    expect_word(reference, {2'd1, 31'd0, 1'b0, 4'd0, 2'd2, 4'd0, 16'd0, 11'd8, 5'd4, 4'd1, 32'hFFFF_FFFF,
                            32'hFFFF_FFFF}, "reset status");

    // constant samples at one angle and weight 255 give y = 0
    for (int n = 0; n < 16; n++) reference.put(two_pixel_beat(1000, -500, -2048, 2047));
    for (int p = 0; p < 4; p++) expect_word(reference, result_word(p, p == 3, 0, 0, 0, 0, 0, 0), "constant");

    // a ramp at weight 128 gives y = (650, -500), so each term rounds to 21
    reference.put({2'd1, 2'd0, 4'd0, 24'd0, 32'hFFFF_8080});
    expect_word(reference, {2'd1, 31'd0, 1'b0, 4'd0, 2'd1, 4'd0, 16'd1, 11'd8, 5'd4, 4'd1, 32'hFFFF_FFFF,
                            32'hFFFF_8080}, "weight write");
    for (int n = 0; n < 4; n++)
      for (int p = 0; p < 4; p++)
        reference.put(two_pixel_beat(-2000 + 1300 * n, 1800 - 1000 * n, -2000 + 1300 * n, 1800 - 1000 * n));
    for (int p = 0; p < 4; p++) expect_word(reference, result_word(p, p == 3, 42, 0, 63, 42, 0, 63), "ramp");

    // two angles at weight 128, quarter turns of 1,000: pixel 0 turns forward and pixel 1 back
    reference.put({2'd1, 2'd0, 4'd2, 24'd0, 32'd2});
    reference.put({2'd1, 2'd0, 4'd6, 24'd0, 32'd2});
    reference.put({2'd1, 2'd0, 4'd3, 24'd0, 32'h0000_0103});
    expect_word(reference, {2'd1, 31'd0, 1'b0, 4'd2, 2'd1, 4'd0, 16'd2, 11'd8, 5'd4, 4'd2, 32'hFFFF_FFFF,
                            32'hFFFF_8080}, "angle write");
    expect_word(reference, {2'd1, 31'd0, 1'b0, 4'd6, 2'd1, 4'b0100, 16'd2, 11'd8, 5'd4, 4'd2, 32'hFFFF_FFFF,
                            32'hFFFF_8080}, "unknown register");
    expect_word(reference, {2'd1, 31'd0, 1'b0, 4'd3, 2'd1, 4'b0001, 16'd2, 11'd8, 5'd4, 4'd2, 32'hFFFF_FFFF,
                            32'hFFFF_8080}, "range error");
    for (int n = 0; n < 4; n++)
      for (int angle = 0; angle < 2; angle++)
        for (int p = 0; p < 4; p++) begin
          reference.put(two_pixel_beat(x_i[n], x_q[n], x_i[n], -x_q[n]));
          if (n == 1 && angle == 0 && p == 1) reference.put({2'd1, 2'd0, 4'd2, 24'd0, 32'd1});
          if (n == 2 && angle == 1 && p == 3) reference.put({2'd3, 62'd0});
        end
    expect_word(reference, {2'd1, 31'd0, 1'b1, 4'd2, 2'd1, 4'b0010, 16'd2, 11'd8, 5'd4, 4'd2, 32'hFFFF_FFFF,
                            32'hFFFF_8080}, "write inside a tile");
    expect_word(reference, {2'd1, 31'd0, 1'b1, 4'd0, 2'd3, 4'b1000, 16'd2, 11'd8, 5'd4, 4'd2, 32'hFFFF_FFFF,
                            32'hFFFF_8080}, "reserved kind");
    for (int p = 0; p < 4; p++) expect_word(reference, result_word(p, p == 3, 0, 62, 93, 0, -62, 93), "rotation");

    // filter mode: 2 and all ones are out of range, register 15 is unknown, 1 is taken
    reference.put({2'd1, 2'd0, 4'd5, 24'd0, 32'd2});
    reference.put({2'd1, 2'd0, 4'd5, 24'd0, 32'hFFFF_FFFF});
    reference.put({2'd1, 2'd0, 4'd15, 24'd0, 32'd1});
    reference.put({2'd1, 2'd0, 4'd5, 24'd0, 32'd1});
    reference.put({2'd2, 62'd0});
    expect_word(reference, {2'd1, 30'd0, 1'b0, 1'b0, 4'd5, 2'd1, 4'b0001, 16'd3, 11'd8, 5'd4, 4'd2, 32'hFFFF_FFFF,
                            32'hFFFF_8080}, "mode 2");
    expect_word(reference, {2'd1, 30'd0, 1'b0, 1'b0, 4'd5, 2'd1, 4'b0001, 16'd3, 11'd8, 5'd4, 4'd2, 32'hFFFF_FFFF,
                            32'hFFFF_8080}, "mode all ones");
    expect_word(reference, {2'd1, 30'd0, 1'b0, 1'b0, 4'd15, 2'd1, 4'b0100, 16'd3, 11'd8, 5'd4, 4'd2,
                            32'hFFFF_FFFF, 32'hFFFF_8080}, "register 15");
    expect_word(reference, {2'd1, 30'd0, 1'b1, 1'b0, 4'd5, 2'd1, 4'b0000, 16'd3, 11'd8, 5'd4, 4'd2, 32'hFFFF_FFFF,
                            32'hFFFF_8080}, "mode 1");
    expect_word(reference, {2'd1, 30'd0, 1'b1, 1'b0, 4'd0, 2'd2, 4'b0000, 16'd3, 11'd8, 5'd4, 4'd2, 32'hFFFF_FFFF,
                            32'hFFFF_8080}, "status in bypass");

    // bypass at two angles of weight 128, x turning by quarters of 1,000: y = x, and frame 0 adds its power
    for (int n = 0; n < 4; n++)
      for (int angle = 0; angle < 2; angle++)
        for (int p = 0; p < 4; p++) begin
          reference.put(two_pixel_beat(turn_i[n], turn_q[n], turn_i[n], -turn_q[n]));
          if (n == 2 && angle == 0 && p == 2) reference.put({2'd1, 2'd0, 4'd5, 24'd0, 32'd0});
        end
    reference.put({2'd1, 2'd0, 4'd5, 24'd0, 32'd0});
    expect_word(reference, {2'd1, 30'd0, 1'b1, 1'b1, 4'd5, 2'd1, 4'b0010, 16'd3, 11'd8, 5'd4, 4'd2, 32'hFFFF_FFFF,
                            32'hFFFF_8080}, "mode write inside a tile");
    for (int p = 0; p < 4; p++) expect_word(reference, result_word(p, p == 3, 0, 93, 124, 0, -93, 124), "bypass");
    expect_word(reference, {2'd1, 30'd0, 1'b0, 1'b0, 4'd5, 2'd1, 4'b0000, 16'd4, 11'd8, 5'd4, 4'd2, 32'hFFFF_FFFF,
                            32'hFFFF_8080}, "mode 0");
    if (reference.expected.size() != 0) fail("model check: extra beats");

    // the bypass bound: 8 angles at weight 255 and 16 frames of -2048 or 2047
    reference = new();
    reference.put({2'd1, 2'd0, 4'd2, 24'd0, 32'd8});
    reference.put({2'd1, 2'd0, 4'd3, 24'd0, 32'd16});
    reference.put({2'd1, 2'd0, 4'd5, 24'd0, 32'd1});
    for (int k = 0; k < 3; k++) void'(reference.expected.pop_front());
    repeat (16 * 8) for (int p = 0; p < 4; p++) reference.put(two_pixel_beat(-2048, -2048, 2047, 2047));
    for (int p = 0; p < 4; p++)
      expect_word(reference, result_word(p, p == 3, 243840, 0, 260096, 243600, 0, 259840), "bypass bound");
    reference.put({2'd1, 2'd0, 4'd5, 24'd0, 32'd0});
    void'(reference.expected.pop_front());
    repeat (16 * 8) for (int p = 0; p < 4; p++) reference.put(two_pixel_beat(-2048, -2048, 2047, 2047));
    for (int p = 0; p < 4; p++) expect_word(reference, result_word(p, p == 3, 0, 0, 0, 0, 0, 0), "filtered bound");
    if (reference.expected.size() != 0) fail("model check: extra beats");
  endtask

  // directed sequences
  int split_requests = 0;
  int split_confirmed = 0;
  int stalled_boundaries = 0;

  task automatic request_between_tiles(int pairs, int angles, int frames);
    longint accepted[3];
    longint result_index;

    configure(angles, frames, 2 * pairs, random_weights(), random_weights());
    drain();
    send_tile(pairs, angles, frames, PatternRandom, 0, -1, 0, pairs * angles * frames - 1);
    send(sample_beat(PatternRandom, pairs - 1, frames - 1));
    accepted[0] = last_accept_edge;
    result_index = next_beat() - 1;
    send(status_beat());
    accepted[1] = last_accept_edge;
    send(sample_beat(PatternRandom, 0, 0));
    accepted[2] = last_accept_edge;
    send_tile(pairs, angles, frames, PatternRandom, 0, -1, 0, -1, 1);
    drain();

    if (accepted[1] != accepted[0] + 1 || accepted[2] != accepted[1] + 1) begin
      fail($sformatf("last pair, status request and next sample accepted at edges %0d, %0d and %0d", accepted[0],
                     accepted[1], accepted[2]));
      return;
    end
    if (take_edge.size() < result_index + 2) return;
    if (take_edge[result_index] != accepted[0] + 8)
      fail($sformatf("last result of the tile taken %0d edges after its sample, 8 expected",
                     take_edge[result_index] - accepted[0]));
    if (take_edge[result_index + 1] != accepted[0] + 9)
      fail($sformatf("status beat behind the last result taken %0d edges after the last sample, 9 expected",
                     take_edge[result_index + 1] - accepted[0]));
  endtask

  // one angle, with a status request before pair 1 + (first + step x frame) mod (P - 1) of every pass
  task automatic send_split_tile(int pairs, int frames, int first, int step);
    for (int frame = 0; frame < frames; frame++) begin
      int position = 1 + (first + step * frame) % (pairs - 1);
      for (int pair = 0; pair < pairs; pair++) begin
        if (pair == position) begin
          longint previous = last_accept_edge;
          bit in_pass = model.pair == position && model.angles == 1 && model.tile_pixels == 2 * pairs;
          send(status_beat());
          split_requests++;
          if (in_pass && last_accept_edge - previous <= 2) split_confirmed++;
          note($sformatf("status request before pair %0d of frame %0d, %0d edges after the pair before it", pair,
                         frame, last_accept_edge - previous));
        end
        send(sample_beat(PatternRandom, pair, frame));
      end
    end
  endtask

  // out_ready is held low over a tile, five writes and the next tile, and released once in_ready has stayed low
  task automatic stall_between_tiles(int pairs, int round);
    int next_pairs = 4 + round % 3;
    bit [63:0] writes[5];
    longint results;
    longint statuses;

    configure(1, 4, 2 * pairs, random_weights(), random_weights());
    drain();
    results = results_taken;
    statuses = status_taken;
    writes[0] = write_beat(4'd2, 2);
    writes[1] = write_beat(4'd4, 2 * next_pairs + 1);
    writes[2] = write_beat(4'(6 + round), 8);
    writes[3] = write_beat(4'd4, 2 * next_pairs);
    writes[4] = round % 2 ? write_beat(4'd0, random_weights()) : write_beat(4'd3, 32'h0000_0104);

    ready_mode = ReadyLow;
    fork
      begin
        send_tile(pairs, 1, 4, PatternRandom);
        foreach (writes[k]) send(writes[k]);
        send_tile(next_pairs, 2, 4, PatternRandom);
      end
      begin
        int low_cycles = 0;
        int waited = 0;
        while (low_cycles < 8 && waited < 1000) begin
          @(negedge clk);
          low_cycles = in_ready ? 0 : low_cycles + 1;
          waited++;
        end

        // the output stage holds 2 beats and a full-rate register file at least 8 slots
        if (low_cycles < 8) fail($sformatf("in_ready did not fall with %0d pairs behind a stalled output", pairs));
        else if (model.expected.size() < 10)
          fail($sformatf("in_ready fell with %0d output beats owed, 10 expected", model.expected.size()));
        else stalled_boundaries++;
        note($sformatf("out_ready released with %0d output beats owed", model.expected.size()));
        ready_mode = ReadyAlways;
      end
    join
    drain();

    if (results_taken - results != pairs + next_pairs || status_taken - statuses != 5)
      fail($sformatf("%0d results and %0d status beats after a stalled tile boundary, %0d and 5 expected",
                     results_taken - results, status_taken - statuses, pairs + next_pairs));
  endtask

  // runs
  task automatic run_workload();
    int pixels = 1024;
    int tiles = 3;
    void'($value$plusargs("pixels=%d", pixels));
    void'($value$plusargs("tiles=%d", tiles));
    edge_limit = 200 + tiles * pixels * 64;
    reset_for(6);
    exact_latency = 1'b1;
    configure(8, 16, pixels, 32'hFFD0A060, 32'h60A0D0FF);
    send(status_beat());
    count_samples = 1'b1;
    repeat (tiles) send_tile(pixels / 2, 8, 16, PatternRandom);
    count_samples = 1'b0;
    send(status_beat());
    drain();
    if (samples_accepted != tiles * pixels * 64) fail("sample count");
    $display("FIGURE pairs_per_cycle %0.4f", real'(samples_accepted) / real'(last_sample_edge - first_sample_edge + 1));
  endtask

  task automatic run_random();
    edge_limit = 60000;
    scramble_blocked = 1'b1;
    reset_for(pick(StreamStimulus, 4, 8));
    while (edge_number < 24000) begin
      int pairs, angles, frames;
      case (pick(StreamStimulus, 0, 9))
        0, 1, 2: pairs = pick(StreamStimulus, 4, 8);
        3, 4, 5: pairs = pick(StreamStimulus, 9, 40);
        6, 7, 8: pairs = pick(StreamStimulus, 41, 128);
        default: pairs = pick(StreamStimulus, 129, 512);
      endcase
      angles = pick(StreamStimulus, 1, 8);
      frames = pick(StreamStimulus, 4, 16);
      while (pairs * angles * frames > 6000) begin
        if (frames > 4) frames--;
        else if (angles > 1) angles--;
        else pairs--;
      end

      if (chance(StreamStimulus, 20)) send(write_beat(pick(StreamStimulus, 2, 4), 0));
      if (chance(StreamStimulus, 80)) begin
        send(write_beat(4'd0, random_weights()));
        send(write_beat(4'd1, random_weights()));
      end
      send(write_beat(4'd4, 2 * pairs));
      if (chance(StreamStimulus, 60)) send(write_beat(4'd5, draw(StreamStimulus) & 1));
      if (chance(StreamStimulus, 20)) send(status_beat());
      send(write_beat(4'd2, angles));
      send(write_beat(4'd3, frames));
      if (chance(StreamStimulus, 20)) send(reserved_beat());

      case (pick(StreamStimulus, 0, 4))
        0: ready_mode = ReadyAlways;
        1: begin ready_mode = ReadyRandom; ready_percent = pick(StreamStimulus, 20, 90); end
        2: begin ready_mode = ReadyBursts; burst_low_max = pick(StreamStimulus, 2, 60); burst_high_max = 20; end
        3: ready_mode = ReadyToggle;
        default: begin ready_mode = ReadyRandom; ready_percent = 70; end
      endcase
      gap_percent = pick(StreamStimulus, 0, 2) * 15;
      gap_max = pick(StreamStimulus, 1, 4);
      send_tile(pairs, angles, frames, chance(StreamStimulus, 25) ? PatternSmall : PatternRandom, 0, -1,
                chance(StreamStimulus, 50) ? 2 : 0);
      gap_percent = 0;
      if (chance(StreamStimulus, 30)) drain();
    end
  endtask

  task automatic run_forwarding();
    edge_limit = 20000;
    reset_for(5);
    configure(1, 4, 8, random_weights(), random_weights());
    for (int gap = 0; gap <= 5; gap++)
      for (int offset = 6; offset <= 13; offset++) send_tile(4, 1, 4, PatternRandom, gap, offset);
    drain();

    configure(1, 16, 8, 32'hFFFF_FFFF, 32'h0);
    for (int offset = 7; offset <= 12; offset++) send_tile(4, 1, 16, PatternRandom, offset % 2, offset);

    configure(1, 4, 10, random_weights(), random_weights());
    for (int gap = 0; gap <= 2; gap++)
      for (int offset = 6; offset <= 14; offset++) send_tile(5, 1, 4, PatternRandom, gap, offset);
    drain();

    for (int pixels = 12; pixels <= 16; pixels += 2) begin
      configure(1, 5, pixels, random_weights(), random_weights());
      for (int offset = 7; offset <= 16; offset += 3) send_tile(pixels / 2, 1, 5, PatternRandom, 0, offset);
    end

    configure(2, 4, 8, random_weights(), random_weights());
    for (int offset = 7; offset <= 12; offset++) send_tile(4, 2, 4, PatternRandom, offset % 2, offset);
    configure(2, 4, 10, random_weights(), random_weights());
    for (int offset = 7; offset <= 12; offset++) send_tile(5, 2, 4, PatternRandom, 0, offset);

    // status requests shift the parity of the issue stream inside a pass
    configure(1, 6, 8, random_weights(), random_weights());
    for (int offset = 6; offset <= 12; offset++) send_tile(4, 1, 6, PatternRandom, 0, offset, 20);
    configure(1, 6, 10, random_weights(), random_weights());
    for (int offset = 6; offset <= 12; offset++) send_tile(5, 1, 6, PatternRandom, 0, offset, 20);
  endtask

  task automatic run_limits();
    edge_limit = 150000;
    reset_for(4);
    configure(8, 16, 1024, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    send_tile(512, 8, 16, PatternExtreme);
    configure(8, 4, 1022, 32'h00FF_00FF, 32'hFF00_FFFF);
    send_tile(511, 8, 4, PatternExtremeRandom);
    configure(8, 16, 10, 32'hFF00_FF00, 32'h00FF_FF00);
    send_tile(5, 8, 16, PatternExtreme);
    configure(8, 16, 10, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    send_tile(5, 8, 16, PatternExtreme);
    configure(1, 16, 1024, 32'h0000_00FF, 32'h0);
    send_tile(512, 1, 16, PatternExtreme);
    send(status_beat());
  endtask

  task automatic run_config();
    bit [31:0] angle_values[6] = '{32'd0, 32'd9, 32'h0000_0101, 32'h8000_0001, 32'hFFFF_FFFF, 32'h0001_0004};
    bit [31:0] frame_values[6] = '{32'd0, 32'd3, 32'd17, 32'h0000_0104, 32'hFFFF_FFF4, 32'h0001_0010};
    bit [31:0] pixel_values[10] = '{32'd0, 32'd6, 32'd7, 32'd9, 32'd1025, 32'd1026, 32'd2048, 32'h1000_0008,
                                    32'h8000_0400, 32'd1023};
    bit [31:0] mode_values[12] = '{32'd2, 32'd1, 32'd3, 32'hFFFF_FFFF, 32'd0, 32'hFFFF_FFFE, 32'h0000_0100,
                                   32'd1, 32'h8000_0001, 32'h0001_0000, 32'h8000_0000, 32'd0};

    edge_limit = 30000;
    reset_for(4);

    // requests alone return in four edges
    exact_latency = 1'b1;
    send(status_beat());
    drain();
    repeat (6) send(random_request());
    idle(3);
    send(reserved_beat());
    send(write_beat(4'd2, 32'd3));
    send(status_beat());
    drain();

    // legal and illegal values between tiles
    configure(2, 5, 12, 32'h1234_5678, 32'h9ABC_DEF0);
    configure(8, 16, 1024, 32'h0, 32'hFFFF_FFFF);
    configure(1, 4, 8, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    foreach (angle_values[k]) send(write_beat(4'd2, angle_values[k]));
    foreach (frame_values[k]) send(write_beat(4'd3, frame_values[k]));
    foreach (pixel_values[k]) send(write_beat(4'd4, pixel_values[k]));
    foreach (mode_values[k]) send(write_beat(4'd5, mode_values[k]));
    send(status_beat());
    for (int number = 6; number < 16; number++) begin
      send(write_beat(number, number % 3 == 0 ? 32'd8 : draw(StreamStimulus)));
      send(status_beat());
    end
    repeat (3) send(reserved_beat());
    configure(2, 4, 12, random_weights(), random_weights());
    drain();
    exact_latency = 1'b0;

    // requests inside tiles and while results are in flight
    for (int round = 0; round < 8; round++) begin
      send_tile(model.tile_pixels / 2, model.angles, model.frames, PatternRandom, 0, -1, 25);
      send(status_beat());
      if (round % 2) send(write_beat(4'd3, 5 + round));
      send(status_beat());
      if (round == 3) begin
        send(write_beat(4'd2, 3));
        send(write_beat(4'd4, 14));
      end
    end
    for (int round = 0; round < 6; round++) begin
      configure(3, 5 + round, 14, random_weights(), random_weights());
      send_tile(7, 3, 5 + round, PatternRandom, 0, -1, 40, 3 * round + 1);
      for (int number = 0; number < 16; number += 3) send(write_beat(number, 32'd8));
      send(reserved_beat());
      send(status_beat());
      send_tile(7, 3, 5 + round, PatternRandom, 0, -1, 10, 7 * 3 * (5 + round) - 3 * round - 1);
      send(status_beat());
    end
    drain();

    // a status request between the last pair of a tile and the first pair of the next
    request_between_tiles(4, 1, 4);
    request_between_tiles(6, 2, 5);
    request_between_tiles(8, 3, 4);
    request_between_tiles(5, 1, 4);
    request_between_tiles(7, 2, 4);
    request_between_tiles(9, 1, 5);

    // status requests inside the final-angle passes of odd tiles
    for (int pairs = 5; pairs <= 9; pairs += 2) begin
      configure(1, 6, 2 * pairs, random_weights(), random_weights());
      for (int first = 0; first < 4; first++)
        for (int step = 0; step < 3; step++) send_split_tile(pairs, 6, first, step);
      drain();
    end
    if (split_confirmed != split_requests || split_requests == 0)
      fail($sformatf("%0d of %0d status requests confirmed inside a final-angle pass", split_confirmed,
                     split_requests));

    // the same under random gaps and backpressure
    gap_percent = 20;
    gap_max = 3;
    ready_mode = ReadyRandom;
    ready_percent = 40;
    scramble_blocked = 1'b1;
    for (int round = 0; round < 10; round++) begin
      send(write_beat(4'd2, pick(StreamStimulus, 1, 3)));
      send(write_beat(4'd4, 2 * pick(StreamStimulus, 4, 9)));
      send(write_beat(4'd0, random_weights()));
      send(random_request());
      send_tile(model.tile_pixels / 2, model.angles, model.frames, PatternRandom, 0, -1, 15);
    end
  endtask

  task automatic run_reset();
    int lengths[3] = '{5, 9, 31};
    edge_limit = 30000;

    // from the start state, at the minimum length
    reset_for(4);
    send(status_beat());
    configure(2, 4, 16, random_weights(), random_weights());
    send_tile(8, 2, 4, PatternRandom);
    drain();

    note("longer resets");
    foreach (lengths[k]) begin
      reset_for(lengths[k]);
      send(status_beat());
      idle(k);
    end
    drain();

    // in mid traffic: input acceptance, compounding, final-angle pass, final frame
    for (int phase = 0; phase < 6; phase++) begin
      int limits[6] = '{1, 10, 16 * 2 + 5, 16 * 4 * 2 + 16 * 3 + 7, 16 * 4 * 4 + 16 * 3 + 2, 16 * 4 * 5 - 1};
      note($sformatf("reset after %0d sample beats", limits[phase]));
      configure(4, 5, 32, random_weights(), random_weights());
      send_tile(16, 4, 5, PatternRandom, 0, -1, 0, limits[phase]);
      reset_for(4 + phase % 3);
      if (phase % 2) send(write_beat(4'd2, 2));
      send(status_beat());
      send_tile(4, model.angles, 4, PatternRandom);
      drain();
    end

    // results in flight, and results waiting under backpressure
    for (int wait_cycles = 0; wait_cycles < 12; wait_cycles += 2) begin
      note($sformatf("reset %0d cycles after a final frame", wait_cycles));
      configure(2, 4, 12, random_weights(), random_weights());
      drain();

      // six results and a status beat fit the output stage and register file
      if (wait_cycles >= 6) ready_mode = ReadyLow;
      send_tile(6, 2, 4, PatternRandom);
      send(status_beat());
      idle(wait_cycles);
      reset_for(4 + wait_cycles);
      ready_mode = ReadyAlways;
      send(status_beat());
      drain();
    end

    // a status beat in flight
    for (int wait_cycles = 0; wait_cycles <= 5; wait_cycles++) begin
      note($sformatf("reset %0d cycles after a status request", wait_cycles));
      send(status_beat());
      idle(wait_cycles);
      reset_for(4);
      send(write_beat(4'd4, 16));
      send_tile(8, 1, 4, PatternRandom);
      drain();
    end

    // a configuration write in flight
    send(write_beat(4'd2, 6));
    reset_for(4);
    send(status_beat());
    drain();

    // normal traffic afterwards
    configure(3, 6, 20, random_weights(), random_weights());
    send_tile(10, 3, 6, PatternRandom);
    send(status_beat());
  endtask

  task automatic run_backpressure();
    edge_limit = 60000;
    scramble_blocked = 1'b1;
    reset_for(4);

    // status beats pile up
    ready_mode = ReadyLow;
    fork
      repeat (40) send(status_beat());
      begin
        repeat (150) @(negedge clk);
        ready_mode = ReadyAlways;
      end
    join
    if (!in_ready_fell) fail("in_ready never fell under status backpressure");
    drain();

    // results pile up in the final frame
    configure(2, 4, 64, random_weights(), random_weights());
    send_tile(32, 2, 4, PatternRandom, 0, -1, 0, 32 * 2 * 3);
    drain();
    in_ready_fell = 1'b0;
    ready_mode = ReadyLow;
    fork
      send_tile(32, 2, 1, PatternRandom);
      begin
        repeat (300) @(negedge clk);
        ready_mode = ReadyAlways;
      end
    join
    if (!in_ready_fell) fail("in_ready never fell under result backpressure");
    drain();

    // configuration writes and the next tile arrive behind a full output stage
    for (int pairs = 5; pairs <= 13; pairs++) stall_between_tiles(pairs, pairs - 5);
    if (stalled_boundaries != 9) fail($sformatf("%0d of 9 tile boundaries stalled", stalled_boundaries));

    // stalls in every phase
    for (int round = 0; round < 12; round++) begin
      int pairs = pick(StreamStimulus, 4, 40);
      int angles = pick(StreamStimulus, 1, 4);
      int frames = pick(StreamStimulus, 4, 6);
      configure(angles, frames, 2 * pairs, random_weights(), random_weights());
      case (round % 4)
        0: begin ready_mode = ReadyBursts; burst_low_max = 300; burst_high_max = 40; end
        1: begin ready_mode = ReadyRandom; ready_percent = 10; end
        2: begin ready_mode = ReadyRandom; ready_percent = 90; end
        default: ready_mode = ReadyToggle;
      endcase
      gap_percent = round % 3 == 0 ? 20 : 0;
      gap_max = 5;
      send_tile(pairs, angles, frames, PatternRandom, 0, -1, 8);
      gap_percent = 0;
    end
    ready_mode = ReadyBursts;
    burst_low_max = 400;
    burst_high_max = 3;
    repeat (30) send(random_request());
  endtask

  task automatic set_mode(bit mode);
    send(write_beat(4'd5, mode));
    if (model.filter_mode != 32'(mode)) fail($sformatf("model did not take filter mode %0d", mode));
  endtask

  // tiles in alternating modes: the mode write is accepted right behind the last sample beat of a tile, after
  // write_gap idle cycles, and the first sample beat of the next tile right behind the write
  int boundaries = 0;

  task automatic send_mode_chain(int pairs, int angles, int frames, int tiles, int pattern = PatternRandom,
                                 int write_gap = 0);
    int beats = pairs * angles * frames;
    for (int k = 0; k < tiles; k++) begin
      longint accepted[3];
      bit mode;
      send_tile(pairs, angles, frames, pattern, 0, -1, 0, beats - 1, k == 0 ? 0 : 1);
      send(sample_beat(pattern, pairs - 1, frames - 1));
      if (k == tiles - 1) break;
      accepted[0] = last_accept_edge;
      idle(write_gap);
      mode = !model.filter_mode[0];
      if (model.tile_open()) fail("mode write of a chain inside a tile");
      set_mode(mode);
      accepted[1] = last_accept_edge;
      send(sample_beat(pattern, 0, 0));
      accepted[2] = last_accept_edge;
      if (accepted[1] != accepted[0] + 1 + write_gap || accepted[2] != accepted[1] + 1)
        fail($sformatf("last sample, mode write and next sample accepted at edges %0d, %0d and %0d, %0d idle",
                       accepted[0], accepted[1], accepted[2], write_gap));
      else boundaries++;
      note($sformatf("mode %0d from edge %0d, %0d pairs %0d angles %0d frames", mode, accepted[1], pairs, angles,
                     frames));
    end
  endtask

  // a mode write after the given number of sample beats of a tile, rejected, and the tile keeps its mode
  task automatic mode_inside_tile(int pairs, int angles, int frames, int position, bit [31:0] value);
    bit mode = model.filter_mode[0];
    send_tile(pairs, angles, frames, PatternRandom, 0, -1, 0, position);
    if (!model.tile_open()) fail("mode write meant inside a tile is between tiles");
    send(write_beat(4'd5, value));
    send(status_beat());
    send_tile(pairs, angles, frames, PatternRandom, 0, -1, 0, -1, position);
    if (model.filter_mode != 32'(mode)) fail("model took a mode write inside a tile");
  endtask

  task automatic run_bypass();
    bit [31:0] illegal[10] = '{32'd2, 32'hFFFF_FFFF, 32'd3, 32'hFFFF_FFFE, 32'h0000_0100, 32'h8000_0000,
                               32'h8000_0001, 32'h0001_0001, 32'h0000_0010, 32'h4000_0002};
    int shapes[8][3] = '{'{4, 1, 4}, '{5, 1, 4}, '{4, 2, 4}, '{6, 1, 5}, '{7, 3, 5}, '{8, 1, 16}, '{9, 2, 4},
                         '{32, 2, 4}};
    edge_limit = 400000;
    reset_for(4);

    // reset value, and status before and after each change
    send(status_beat());
    send(write_beat(4'd5, 32'd0));
    send(status_beat());
    set_mode(1'b1);
    send(status_beat());
    set_mode(1'b1);
    set_mode(1'b0);
    send(status_beat());
    set_mode(1'b1);
    drain();

    // default tile in bypass, then filtered
    send_tile(4, 1, 4, PatternRandom);
    send(status_beat());
    set_mode(1'b0);
    send(status_beat());
    send_tile(4, 1, 4, PatternRandom);
    drain();

    note("illegal values and unknown registers, from both modes");
    for (int mode = 0; mode < 2; mode++) begin
      set_mode(mode);
      foreach (illegal[k]) begin
        send(write_beat(4'd5, illegal[k]));
        send(status_beat());
      end
      for (int number = 6; number < 16; number++) send(write_beat(number, !mode));
      send(status_beat());
      send_tile(4, 1, 4, PatternRandom);
      send(status_beat());
    end
    drain();

    note("filter and bypass tiles back to back, in both orders");
    foreach (shapes[k]) begin
      configure(shapes[k][1], shapes[k][2], 2 * shapes[k][0], random_weights(), random_weights());
      set_mode(k % 2);
      send(status_beat());
      send_mode_chain(shapes[k][0], shapes[k][1], shapes[k][2], 4);
      send(status_beat());
    end
    drain();

    note("a mode write a few idle cycles behind the last sample beat");
    configure(1, 4, 8, random_weights(), random_weights());
    for (int gap = 1; gap <= 6; gap++) send_mode_chain(4, 1, 4, 3, PatternRandom, gap);
    configure(2, 4, 10, random_weights(), random_weights());
    for (int gap = 1; gap <= 4; gap++) send_mode_chain(5, 2, 4, 3, PatternRandom, gap);
    drain();

    note("short tiles under output stalls, in both modes");
    configure(1, 4, 8, random_weights(), random_weights());
    for (int gap = 0; gap <= 2; gap++)
      for (int offset = 6; offset <= 13; offset++) begin
        set_mode((gap + offset) % 2);
        send_tile(4, 1, 4, PatternRandom, gap, offset);
      end
    configure(1, 4, 10, random_weights(), random_weights());
    for (int offset = 6; offset <= 14; offset++) begin
      set_mode(offset % 2);
      send_tile(5, 1, 4, PatternRandom, offset % 3, offset);
    end
    configure(1, 6, 8, random_weights(), random_weights());
    set_mode(1'b1);
    for (int offset = 6; offset <= 12; offset++) send_tile(4, 1, 6, PatternRandom, 0, offset, 20);
    drain();

    note("mode writes inside tiles");
    for (int mode = 0; mode < 2; mode++) begin
      configure(1, 4, 8, random_weights(), random_weights());
      set_mode(mode);
      mode_inside_tile(4, 1, 4, 1, !mode);
      mode_inside_tile(4, 1, 4, 8, !mode);
      mode_inside_tile(4, 1, 4, 12, !mode);
      mode_inside_tile(4, 1, 4, 15, !mode);
      mode_inside_tile(4, 1, 4, 15, mode);
      mode_inside_tile(4, 1, 4, 3, 32'd2);
      configure(3, 5, 14, random_weights(), random_weights());
      set_mode(!mode);
      mode_inside_tile(7, 3, 5, 1, mode);
      mode_inside_tile(7, 3, 5, 7 * 3 * 4 + 7 * 2, mode);
      mode_inside_tile(7, 3, 5, 7 * 3 * 5 - 1, mode);
      mode_inside_tile(7, 3, 5, 7 * 3 * 5 - 1, 32'hFFFF_FFFF);
      send_tile(7, 3, 5, PatternRandom, 0, -1, 30);
      send(status_beat());
    end
    drain();

    note("reset in mid tile while in bypass");
    for (int phase = 0; phase < 7; phase++) begin
      int limits[7] = '{0, 1, 16 * 2 + 5, 16 * 4 * 2 + 16 * 3 + 7, 16 * 4 * 4 + 16 * 3 + 2, 16 * 4 * 5 - 1,
                        16 * 4 * 5};
      configure(4, 5, 32, random_weights(), random_weights());
      set_mode(1'b1);
      send_tile(16, 4, 5, PatternRandom, 0, -1, 0, limits[phase]);
      idle(phase % 3);
      reset_for(4 + phase % 3);
      if (phase % 2) send(status_beat());
      send_tile(4, 1, 4, PatternRandom);
      send(status_beat());
      if (phase == 3) begin
        configure(2, 6, 12, random_weights(), random_weights());
        send_tile(6, 2, 6, PatternRandom);
      end
      drain();
    end
    for (int wait_cycles = 0; wait_cycles <= 5; wait_cycles++) begin
      note($sformatf("reset %0d cycles after a mode write", wait_cycles));
      set_mode(1'b1);
      idle(wait_cycles);
      reset_for(4);
      send_tile(4, 1, 4, PatternRandom);
      send(status_beat());
      drain();
    end

    note("limits in bypass, 8 angles and 16 frames");
    bound_watch = 1'b1;
    configure(8, 16, 8, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    set_mode(1'b1);
    send_tile(4, 8, 16, PatternFloor);
    send_tile(4, 8, 16, PatternCeiling);
    send_tile(4, 8, 16, PatternExtreme);
    send_tile(4, 8, 16, PatternExtremeRandom);
    configure(8, 16, 12, 32'h00FF_00FF, 32'hFF00_FFFF);
    send_tile(6, 8, 16, PatternExtreme);
    configure(8, 16, 12, 32'hFF00_FF00, 32'h00FF_FF00);
    send_tile(6, 8, 16, PatternExtremeRandom);
    configure(8, 16, 8, 32'h0000_0000, 32'h0000_0000);
    send_tile(4, 8, 16, PatternExtreme);
    configure(8, 16, 1024, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    send_tile(512, 8, 16, PatternExtreme);
    drain();
    bound_watch = 1'b0;
    if (bound_r0 != 260096 || bound_r1 != 243840)
      fail($sformatf("largest bypass R0 %0d and |R1| %0d, the bounds 260096 and 243840 expected", bound_r0, bound_r1));
    configure(8, 16, 8, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    set_mode(1'b0);
    send_mode_chain(4, 8, 16, 4, PatternExtreme);
    send_mode_chain(4, 8, 16, 2, PatternFloor);
    drain();

    note("full rate and latency across a mode change");
    configure(8, 16, 1024, 32'hFFD0A060, 32'h60A0D0FF);
    set_mode(1'b1);
    drain();
    exact_latency = 1'b1;
    count_samples = 1'b1;
    send_mode_chain(512, 8, 16, 2);
    count_samples = 1'b0;
    send(status_beat());
    drain();
    exact_latency = 1'b0;
    if (samples_accepted != 2 * 512 * 8 * 16) fail("sample count");
    if (real'(samples_accepted) / real'(last_sample_edge - first_sample_edge + 1) < 0.99)
      fail($sformatf("%0d samples in %0d edges across a mode change, 0.99 per edge expected", samples_accepted,
                     last_sample_edge - first_sample_edge + 1));
    $display("bypass run: %0.4f pairs per cycle across a mode change",
             real'(samples_accepted) / real'(last_sample_edge - first_sample_edge + 1));
    if (boundaries != 49) fail($sformatf("%0d of 49 mode changes behind a tile checked", boundaries));
  endtask

  // run selection
  string test_name;
  int seed = 1;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    foreach (random_state[k]) random_state[k] = 32'h9E37_79B9 * (seed + 1) + 32'h85EB_CA6B * (k + 1);

    check_model();

    @(negedge clk);
    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "forwarding": run_forwarding();
      "limits": run_limits();
      "config": run_config();
      "reset": run_reset();
      "backpressure": run_backpressure();
      "bypass": run_bypass();
      default: fail({"unknown test ", test_name});
    endcase

    drain();
    idle(20);
    if (model.expected.size() != 0) fail($sformatf("%0d expected beats missing", model.expected.size()));
    if (results_taken == 0) fail("no result beat was checked");
    $display("%0d result beats (%0d modelled in bypass) and %0d status beats checked in %0d edges, %0d taken %s",
             results_taken, model.bypassed, status_taken, edge_number, stalled_takes, "after a stall");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
