module cfm_compound_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        issue,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  input  logic [7:0]  weight,
  input  logic        sum_load,
  input  logic        use_partial,
  input  logic [14:0] partial_i,
  input  logic [14:0] partial_q,
  output logic [14:0] sum_i,
  output logic [14:0] sum_q
);

  // each row stores its sign bit inverted, so the eight rows carry an
  // offset of 2^11 * 255 that this constant removes (modulo 2^23)
  localparam logic [22:0] SIGN_OFFSET = 23'h78_0800;

  function automatic logic [22:0] compress_sum(logic [22:0] a, logic [22:0] b, logic [22:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [22:0] compress_carry(logic [22:0] a, logic [22:0] b, logic [22:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [11:0] sample [2];
  logic [14:0] partial [2];
  logic [14:0] sum [2];

  assign sample[0] = sample_i;
  assign sample[1] = sample_q;
  assign partial[0] = partial_i;
  assign partial[1] = partial_q;
  assign sum_i = sum[0];
  assign sum_q = sum[1];

  // stage clocks
  logic issue_clk;
  logic sum_clk;

  cfm_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  cfm_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (sum_load),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  for (genvar c = 0; c < 2; c++) begin : g_component
    logic [22:0] rows [9];
    logic [22:0] level1 [6];
    logic [22:0] level2 [4];
    logic [22:0] level3 [3];
    logic [22:0] product_sum;
    logic [22:0] product_carry;
    logic [14:0] base;
    logic [22:0] total;
    logic [14:0] sum_register;

    // partial products
    for (genvar j = 0; j < 8; j++) begin : g_row
      logic [11:0] selected;

      assign selected = sample[c] & {12{weight[j]}};
      assign rows[j] = {11'd0, ~selected[11], selected[10:0]} << j;
    end

    assign rows[8] = SIGN_OFFSET;

    // carry-save tree, nine rows to two
    for (genvar k = 0; k < 3; k++) begin : g_level1
      assign level1[2*k] = compress_sum(rows[3*k], rows[3*k+1], rows[3*k+2]);
      assign level1[2*k+1] = compress_carry(rows[3*k], rows[3*k+1], rows[3*k+2]);
    end

    for (genvar k = 0; k < 2; k++) begin : g_level2
      assign level2[2*k] = compress_sum(level1[3*k], level1[3*k+1], level1[3*k+2]);
      assign level2[2*k+1] = compress_carry(level1[3*k], level1[3*k+1], level1[3*k+2]);
    end

    assign level3[0] = compress_sum(level2[0], level2[1], level2[2]);
    assign level3[1] = compress_carry(level2[0], level2[1], level2[2]);
    assign level3[2] = level2[3];

    always_ff @(posedge issue_clk) begin
      product_sum <= compress_sum(level3[0], level3[1], level3[2]);
      product_carry <= compress_carry(level3[0], level3[1], level3[2]);
    end

    // partial sum plus rounded product
    // the rounding half sits in the low byte under the partial sum, so one
    // three-operand add gives partial + floor((product + 128) / 256)
    assign base = use_partial ? partial[c] : 15'd0;
    assign total = {base, 8'h80} + product_sum + product_carry;

    always_ff @(posedge sum_clk) begin
      sum_register <= total[22:8];
    end

    assign sum[c] = sum_register;
  end

endmodule
