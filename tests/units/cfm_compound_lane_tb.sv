module cfm_compound_lane_tb;

  localparam int RANDOM_CYCLES = 200000;

  logic        clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        issue = 1'b0;
  logic [11:0] sample_i = '0;
  logic [11:0] sample_q = '0;
  logic [7:0]  weight = '0;
  logic        sum_load = 1'b0;
  logic        use_partial = 1'b0;
  logic [14:0] partial_i = '0;
  logic [14:0] partial_q = '0;
  logic [14:0] sum_i;
  logic [14:0] sum_q;

  cfm_compound_lane dut (
    .clk         (clk),
    .scan_en     (scan_en),
    .issue       (issue),
    .sample_i    (sample_i),
    .sample_q    (sample_q),
    .weight      (weight),
    .sum_load    (sum_load),
    .use_partial (use_partial),
    .partial_i   (partial_i),
    .partial_q   (partial_q),
    .sum_i       (sum_i),
    .sum_q       (sum_q)
  );

  always #5 clk = ~clk;

  // reference state, one entry per register stage
  int expected_product_i;
  int expected_product_q;
  int expected_sum_i;
  int expected_sum_q;
  bit stage1_valid = 1'b0;
  bit stage2_valid = 1'b0;

  int passed = 0;
  int failed = 0;

  function automatic int weighted(int product);
    return (product + 128) >>> 8;
  endfunction

  function automatic logic [11:0] pick_sample();
    int choice;
    choice = $urandom_range(0, 7);
    case (choice)
      0: return 12'h800;
      1: return 12'h7ff;
      2: return 12'hfff;
      3: return 12'h000;
      default: return 12'($urandom);
    endcase
  endfunction

  function automatic logic [7:0] pick_weight();
    int choice;
    choice = $urandom_range(0, 7);
    case (choice)
      0: return 8'd0;
      1: return 8'd255;
      2: return 8'd128;
      3: return 8'd1;
      default: return 8'($urandom);
    endcase
  endfunction

  function automatic logic [14:0] pick_partial();
    int choice;
    choice = $urandom_range(0, 7);
    case (choice)
      0: return 15'h4000;
      1: return 15'h3fff;
      2: return 15'h7fff;
      3: return 15'h0000;
      default: return 15'($urandom);
    endcase
  endfunction

  task automatic check_outputs();
    if (!stage2_valid) begin
      return;
    end
    if (sum_i == 15'(expected_sum_i) && sum_q == 15'(expected_sum_q)) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) begin
        $display("mismatch at %0t: sum %h %h, expected %h %h", $time, sum_i, sum_q, 15'(expected_sum_i), 15'(expected_sum_q));
      end
    end
  endtask

  // one clock edge with the given enables, reference updated in register order
  task automatic step();
    int next_product_i;
    int next_product_q;
    int base_i;
    int base_q;

    next_product_i = issue ? int'($signed(sample_i)) * int'(weight) : expected_product_i;
    next_product_q = issue ? int'($signed(sample_q)) * int'(weight) : expected_product_q;
    base_i = use_partial ? int'($signed(partial_i)) : 0;
    base_q = use_partial ? int'($signed(partial_q)) : 0;
    if (sum_load) begin
      expected_sum_i = base_i + weighted(expected_product_i);
      expected_sum_q = base_q + weighted(expected_product_q);
      stage2_valid = stage1_valid;
    end
    expected_product_i = next_product_i;
    expected_product_q = next_product_q;
    stage1_valid = stage1_valid | issue;

    @(posedge clk);
    @(negedge clk);
    check_outputs();
  endtask

  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    @(negedge clk);

    // every sample against every weight, back to back
    issue = 1'b1;
    sum_load = 1'b1;
    for (int sample = -2048; sample < 2048; sample++) begin
      for (int w = 0; w < 256; w++) begin
        sample_i = 12'(sample);
        sample_q = 12'(-1 - sample);
        weight = 8'(w);
        use_partial = 1'($urandom);
        partial_i = pick_partial();
        partial_q = pick_partial();
        step();
      end
    end

    // random enables check that idle stages hold
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      issue = ($urandom_range(0, 3) != 0);
      sum_load = ($urandom_range(0, 3) != 0);
      sample_i = pick_sample();
      sample_q = pick_sample();
      weight = pick_weight();
      use_partial = 1'($urandom);
      partial_i = pick_partial();
      partial_q = pick_partial();
      step();
    end

    $display("compound: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "compound lane test failed");
    end
    $finish;
  end

endmodule
