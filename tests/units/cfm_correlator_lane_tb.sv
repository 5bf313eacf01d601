module cfm_correlator_lane_tb;

  localparam int CYCLES = 300000;
  localparam longint R1_MAX = 64'sd2097151;
  localparam longint R1_MIN = -64'sd2097152;
  localparam longint R0_MAX = 64'sd4194303;

  typedef struct {
    longint x_i;
    longint x_q;
    longint x_prev_i;
    longint x_prev_q;
    longint y_i;
    longint y_q;
    longint y_prev_i;
    longint y_prev_q;
    longint r1_real;
    longint r1_imag;
    longint r0;
    longint real_part;
    longint imag_part;
    longint power;
    bit     bypass;
    bit     frame_first;
    bit     valid;
  } pass_t;

  logic         clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         operand_load = 1'b0;
  logic         frame_first = 1'b0;
  logic [127:0] stored_state = '0;
  logic         forward = 1'b0;
  logic [127:0] operand_state;
  logic [14:0]  x_i = '0;
  logic [14:0]  x_q = '0;
  logic         filter_load = 1'b0;
  logic         filter_bypass = 1'b0;
  logic         product_load = 1'b0;
  logic         round_load = 1'b0;
  logic         result_load = 1'b0;
  logic [127:0] result_next;
  logic [127:0] result;

  // forward models the register-file bypass from the same edge
  assign operand_state = forward ? result_next : stored_state;

  cfm_correlator_lane dut (
    .clk           (clk),
    .scan_en       (scan_en),
    .operand_load  (operand_load),
    .frame_first   (frame_first),
    .operand_state (operand_state),
    .x_i           (x_i),
    .x_q           (x_q),
    .filter_load   (filter_load),
    .filter_bypass (filter_bypass),
    .product_load  (product_load),
    .round_load    (round_load),
    .result_load   (result_load),
    .result_next   (result_next),
    .result        (result)
  );

  always #5 clk = ~clk;

  pass_t operand_stage;
  pass_t filter_stage;
  pass_t product_stage;
  pass_t round_stage;
  pass_t result_stage;
  logic [127:0] expected_result;

  int passed = 0;
  int failed = 0;
  int clamp_real_high = 0;
  int clamp_real_low = 0;
  int clamp_imag_high = 0;
  int clamp_imag_low = 0;
  int clamp_power = 0;
  int forwarded = 0;
  int checked_filtered = 0;
  int checked_bypassed = 0;
  int bypassed_first = 0;
  int mode_held = 0;

  function automatic longint rounded(longint value);
    return (value + 64'sd16384) >>> 15;
  endfunction

  function automatic logic [127:0] pack(longint x_i, longint x_q, longint y_i, longint y_q, longint r1_real, longint r1_imag, longint r0);
    logic [127:0] word;
    word[14:0] = 15'(x_i);
    word[29:15] = 15'(x_q);
    word[45:30] = 16'(y_i);
    word[61:46] = 16'(y_q);
    word[83:62] = 22'(r1_real);
    word[105:84] = 22'(r1_imag);
    word[127:106] = 22'(r0);
    return word;
  endfunction

  function automatic longint clamp_signed(longint value, inout int high, inout int low);
    if (value > R1_MAX) begin
      high++;
      return R1_MAX;
    end
    if (value < R1_MIN) begin
      low++;
      return R1_MIN;
    end
    return value;
  endfunction

  // saturating accumulate of the pass in the round stage
  function automatic logic [127:0] accumulate(pass_t pass, bit count);
    int real_high;
    int real_low;
    int imag_high;
    int imag_low;
    longint r1_real;
    longint r1_imag;
    longint r0;
    real_high = 0;
    real_low = 0;
    imag_high = 0;
    imag_low = 0;
    r1_real = clamp_signed(pass.r1_real + rounded(pass.real_part), real_high, real_low);
    r1_imag = clamp_signed(pass.r1_imag + rounded(pass.imag_part), imag_high, imag_low);
    r0 = pass.r0 + rounded(pass.power);
    if (r0 > R0_MAX) begin
      r0 = R0_MAX;
      if (count) begin
        clamp_power++;
      end
    end
    if (count) begin
      clamp_real_high += real_high;
      clamp_real_low += real_low;
      clamp_imag_high += imag_high;
      clamp_imag_low += imag_low;
    end
    return pack(pass.x_i, pass.x_q, pass.y_i, pass.y_q, r1_real, r1_imag, r0);
  endfunction

  function automatic logic [14:0] pick_x();
    case ($urandom_range(0, 7))
      0: return 15'h4000;
      1: return 15'h3fff;
      2: return 15'h7fff;
      3: return 15'h0000;
      default: return 15'($urandom);
    endcase
  endfunction

  function automatic logic [15:0] pick_y();
    case ($urandom_range(0, 7))
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'h8001;
      3: return 16'h0000;
      default: return 16'($urandom);
    endcase
  endfunction

  // accumulators close to a clamp, so that one rounded term can cross it
  function automatic logic [21:0] pick_r1();
    case ($urandom_range(0, 5))
      0: return 22'(R1_MAX - longint'($urandom_range(0, 70000)));
      1: return 22'(R1_MIN + longint'($urandom_range(0, 70000)));
      2: return 22'h1fffff;
      3: return 22'h200000;
      default: return 22'($urandom);
    endcase
  endfunction

  function automatic logic [21:0] pick_r0();
    case ($urandom_range(0, 4))
      0: return 22'(R0_MAX - longint'($urandom_range(0, 70000)));
      1: return 22'h3fffff;
      2: return 22'h000000;
      default: return 22'($urandom);
    endcase
  endfunction

  function automatic logic [127:0] random_state();
    logic [127:0] word;
    word[14:0] = pick_x();
    word[29:15] = pick_x();
    word[45:30] = pick_y();
    word[61:46] = pick_y();
    word[83:62] = pick_r1();
    word[105:84] = pick_r1();
    word[127:106] = pick_r0();
    return word;
  endfunction

  task automatic compare(string name, logic [127:0] actual, logic [127:0] expected);
    if (actual === expected) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) begin
        $display("%s mismatch at %0t: %h, expected %h", name, $time, actual, expected);
      end
    end
  endtask

  // one clock edge with the enables now driven, reference updated in register order
  task automatic step();
    pass_t loaded;
    logic [127:0] state;
    logic [127:0] next_word;

    state = forward ? accumulate(round_stage, 1'b0) : stored_state;
    loaded.valid = 1'b1;
    loaded.bypass = filter_bypass;
    loaded.frame_first = frame_first;
    loaded.x_i = longint'($signed(x_i));
    loaded.x_q = longint'($signed(x_q));
    if (frame_first) begin
      loaded.x_prev_i = loaded.x_i;
      loaded.x_prev_q = loaded.x_q;
      loaded.y_prev_i = 0;
      loaded.y_prev_q = 0;
      loaded.r1_real = 0;
      loaded.r1_imag = 0;
      loaded.r0 = 0;
    end else begin
      loaded.x_prev_i = longint'($signed(state[14:0]));
      loaded.x_prev_q = longint'($signed(state[29:15]));
      loaded.y_prev_i = longint'($signed(state[45:30]));
      loaded.y_prev_q = longint'($signed(state[61:46]));
      loaded.r1_real = longint'($signed(state[83:62]));
      loaded.r1_imag = longint'($signed(state[105:84]));
      loaded.r0 = longint'({42'd0, state[127:106]});
    end

    if (result_load) begin
      expected_result = accumulate(round_stage, round_stage.valid);
      result_stage = round_stage;
    end
    if (round_load) begin
      round_stage = product_stage;
    end
    if (product_load) begin
      product_stage = filter_stage;
      product_stage.real_part = filter_stage.y_i * filter_stage.y_prev_i + filter_stage.y_q * filter_stage.y_prev_q;
      product_stage.imag_part = filter_stage.y_q * filter_stage.y_prev_i - filter_stage.y_i * filter_stage.y_prev_q;
      product_stage.power = filter_stage.y_i * filter_stage.y_i + filter_stage.y_q * filter_stage.y_q;
    end
    if (filter_load) begin
      filter_stage = operand_stage;
      if (operand_stage.bypass) begin
        filter_stage.y_i = operand_stage.x_i;
        filter_stage.y_q = operand_stage.x_q;
      end else begin
        filter_stage.y_i = operand_stage.x_i - operand_stage.x_prev_i;
        filter_stage.y_q = operand_stage.x_q - operand_stage.x_prev_q;
      end
    end
    if (operand_load) begin
      operand_stage = loaded;
      if (forward) begin
        forwarded++;
      end
    end else if (operand_stage.valid && filter_bypass != operand_stage.bypass) begin
      mode_held++;
    end

    @(posedge clk);
    @(negedge clk);

    if (result_stage.valid) begin
      compare("result", result, expected_result);
      if (!result_stage.bypass) begin
        checked_filtered++;
      end else begin
        checked_bypassed++;
        if (result_stage.frame_first) begin
          bypassed_first++;
        end
      end
    end
    if (round_stage.valid) begin
      next_word = accumulate(round_stage, 1'b0);
      compare("result_next", result_next, next_word);
    end
  endtask

  initial begin
    int seed;
    bit tile_bypass;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    operand_stage.valid = 1'b0;
    filter_stage.valid = 1'b0;
    product_stage.valid = 1'b0;
    round_stage.valid = 1'b0;
    result_stage.valid = 1'b0;
    tile_bypass = 1'b0;

    @(negedge clk);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // full rate for the first half, random stalls per stage after that
      if (cycle < CYCLES / 2) begin
        operand_load = 1'b1;
        filter_load = 1'b1;
        product_load = 1'b1;
        round_load = 1'b1;
        result_load = 1'b1;
      end else begin
        operand_load = ($urandom_range(0, 4) != 0);
        filter_load = ($urandom_range(0, 4) != 0);
        product_load = ($urandom_range(0, 4) != 0);
        round_load = ($urandom_range(0, 4) != 0);
        result_load = ($urandom_range(0, 4) != 0);
      end
      frame_first = ($urandom_range(0, 7) == 0);
      forward = round_stage.valid && ($urandom_range(0, 3) == 0);
      stored_state = ($urandom_range(0, 3) == 0) ? result : random_state();
      x_i = pick_x();
      x_q = pick_x();

      // The mode is read only with an operand, so it is random in the other
      // cycles to show that a held operand keeps the mode it was loaded with.
      if ($urandom_range(0, 31) == 0) begin
        tile_bypass = ~tile_bypass;
      end
      filter_bypass = operand_load ? tile_bypass : 1'($urandom);

      step();
    end

    $display("correlator: clamps hit: real %0d high %0d low, imag %0d high %0d low, power %0d; %0d operands forwarded",
             clamp_real_high, clamp_real_low, clamp_imag_high, clamp_imag_low, clamp_power, forwarded);
    $display("correlator: results %0d filtered, %0d bypassed (%0d at frame 0); mode changed under %0d held operands",
             checked_filtered, checked_bypassed, bypassed_first, mode_held);
    if (clamp_real_high == 0 || clamp_real_low == 0 || clamp_imag_high == 0 || clamp_imag_low == 0 || clamp_power == 0) begin
      $display("correlator: a saturation case was never reached");
      failed++;
    end
    if (checked_filtered == 0 || checked_bypassed == 0 || bypassed_first == 0 || mode_held == 0) begin
      $display("correlator: a filter mode case was never reached");
      failed++;
    end
    $display("correlator: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "correlator lane test failed");
    end
    $finish;
  end

endmodule
