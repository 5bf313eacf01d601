module cfm_correlator_lane (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         operand_load,
  input  logic         frame_first,
  input  logic [127:0] operand_state,
  input  logic [14:0]  x_i,
  input  logic [14:0]  x_q,
  input  logic         filter_load,
  input  logic         filter_bypass,
  input  logic         product_load,
  input  logic         round_load,
  input  logic         result_load,
  output logic [127:0] result_next,
  output logic [127:0] result
);

  typedef struct packed {
    logic negative;
    logic twice;
    logic once;
  } booth_digit_t;

  typedef booth_digit_t [7:0] booth_code_t;

  // every booth row stores its sign bit inverted, which adds 2^16 * 4^k per
  // row, so the constant removes that for sixteen rows (modulo 2^33) and
  // also injects the rounding half 2^14
  localparam logic [32:0] PRODUCT_OFFSET = 33'h1_5556_4000;

  localparam int REAL = 0;
  localparam int IMAG = 1;
  localparam int POWER = 2;

  function automatic booth_code_t booth_recode(logic [15:0] multiplier);
    logic [16:0] bits;
    booth_code_t code;
    bits = {multiplier, 1'b0};
    for (int k = 0; k < 8; k++) begin
      code[k].negative = bits[2*k+2];
      code[k].once = bits[2*k+1] ^ bits[2*k];
      code[k].twice = (bits[2*k+2] & ~bits[2*k+1] & ~bits[2*k]) | (~bits[2*k+2] & bits[2*k+1] & bits[2*k]);
    end
    return code;
  endfunction

  function automatic booth_code_t booth_negate(booth_code_t code);
    booth_code_t negated;
    negated = code;
    for (int k = 0; k < 8; k++) begin
      negated[k].negative = ~code[k].negative;
    end
    return negated;
  endfunction

  function automatic logic [16:0] booth_row(booth_digit_t digit, logic [15:0] multiplicand);
    logic [16:0] magnitude;
    logic [16:0] row;
    magnitude = ({17{digit.once}} & {multiplicand[15], multiplicand}) | ({17{digit.twice}} & {multiplicand, 1'b0});
    row = magnitude ^ {17{digit.negative}};
    return {~row[16], row[15:0]};
  endfunction

  function automatic logic [32:0] negative_bits(booth_code_t code);
    logic [32:0] bits;
    bits = '0;
    for (int k = 0; k < 8; k++) begin
      bits[2*k] = code[k].negative;
    end
    return bits;
  endfunction

  function automatic logic [32:0] compress_sum(logic [32:0] a, logic [32:0] b, logic [32:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [32:0] compress_carry(logic [32:0] a, logic [32:0] b, logic [32:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  function automatic logic [21:0] saturate_signed(logic [22:0] total);
    if (total[22] != total[21]) begin
      return {total[22], {21{~total[22]}}};
    end
    return total[21:0];
  endfunction

  // stage clocks
  logic operand_clk;
  logic filter_clk;
  logic product_clk;
  logic round_clk;
  logic result_clk;

  cfm_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (operand_load),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  cfm_clock_gate u_filter_gate (
    .clk       (clk),
    .enable    (filter_load),
    .scan_en   (scan_en),
    .gated_clk (filter_clk)
  );

  cfm_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (product_load),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  cfm_clock_gate u_round_gate (
    .clk       (clk),
    .enable    (round_load),
    .scan_en   (scan_en),
    .gated_clk (round_clk)
  );

  cfm_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (result_load),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  // operand stage
  logic [127:0] initial_state;
  logic [14:0] operand_x_i;
  logic [14:0] operand_x_q;
  logic [127:0] operand_word;

  assign initial_state = {66'd0, 32'd0, x_q, x_i};

  // The filter mode of the pair is loaded with its operand, one copy in each
  // lane, so that it reaches only this lane's subtrahend clear.
  logic operand_bypass_copy;

  always_ff @(posedge operand_clk) begin
    operand_x_i <= x_i;
    operand_x_q <= x_q;
    operand_word <= frame_first ? initial_state : operand_state;
    operand_bypass_copy <= filter_bypass;
  end

  // filter stage
  logic [15:0] difference_i;
  logic [15:0] difference_q;
  logic [29:0] filter_x;
  logic [65:0] filter_accumulators;

  logic [14:0] previous_i;
  logic [14:0] previous_q;

  // the bypass clears x[n-1], so that y = x in every frame
  assign previous_i = operand_word[14:0] & ~{15{operand_bypass_copy}};
  assign previous_q = operand_word[29:15] & ~{15{operand_bypass_copy}};
  assign difference_i = {operand_x_i[14], operand_x_i} - {previous_i[14], previous_i};
  assign difference_q = {operand_x_q[14], operand_x_q} - {previous_q[14], previous_q};

  // real = yi * pi + yq * pq, imag = yq * pi - yi * pq, power = yi * yi + yq * yq
  booth_code_t code_a_next [3];
  booth_code_t code_b_next [3];
  logic [15:0] multiplicand_a_next [3];
  logic [15:0] multiplicand_b_next [3];

  assign multiplicand_a_next[REAL] = difference_i;
  assign code_a_next[REAL] = booth_recode(operand_word[45:30]);
  assign multiplicand_b_next[REAL] = difference_q;
  assign code_b_next[REAL] = booth_recode(operand_word[61:46]);

  assign multiplicand_a_next[IMAG] = difference_q;
  assign code_a_next[IMAG] = booth_recode(operand_word[45:30]);
  assign multiplicand_b_next[IMAG] = difference_i;
  assign code_b_next[IMAG] = booth_negate(booth_recode(operand_word[61:46]));

  assign multiplicand_a_next[POWER] = difference_i;
  assign code_a_next[POWER] = booth_recode(difference_i);
  assign multiplicand_b_next[POWER] = difference_q;
  assign code_b_next[POWER] = booth_recode(difference_q);

  // Each product has its own copy of its multiplicands and Booth codes, so
  // that a register drives the rows of one product only.
  logic [15:0] multiplicand_a [3];
  logic [15:0] multiplicand_b [3];
  booth_code_t code_a [3];
  booth_code_t code_b [3];

  for (genvar r = 0; r < 3; r++) begin : g_operands
    logic [15:0] multiplicand_a_copy;
    logic [15:0] multiplicand_b_copy;
    booth_code_t code_a_copy;
    booth_code_t code_b_copy;

    always_ff @(posedge filter_clk) begin
      multiplicand_a_copy <= multiplicand_a_next[r];
      multiplicand_b_copy <= multiplicand_b_next[r];
      code_a_copy <= code_a_next[r];
      code_b_copy <= code_b_next[r];
    end

    assign multiplicand_a[r] = multiplicand_a_copy;
    assign multiplicand_b[r] = multiplicand_b_copy;
    assign code_a[r] = code_a_copy;
    assign code_b[r] = code_b_copy;
  end

  always_ff @(posedge filter_clk) begin
    filter_x <= {operand_x_q, operand_x_i};
    filter_accumulators <= operand_word[127:62];
  end

  // product stage
  logic [31:0] product_y;
  logic [29:0] product_x;
  logic [65:0] product_accumulators;

  always_ff @(posedge product_clk) begin
    product_y <= {multiplicand_a[IMAG], multiplicand_a[REAL]};
    product_x <= filter_x;
    product_accumulators <= filter_accumulators;
  end

  // product and round stages, one tree per result
  logic [17:0] round_value [3];

  for (genvar r = 0; r < 3; r++) begin : g_result
    logic [32:0] terms [19];
    logic [32:0] level1 [13];
    logic [32:0] level2 [9];
    logic [32:0] level3 [6];
    logic [32:0] product_rows [4];
    logic [32:0] level5 [3];
    logic [32:0] final_sum;
    logic [32:0] final_carry;
    logic [32:0] total;
    logic [17:0] rounded;

    // booth rows, negation bits and offset
    for (genvar k = 0; k < 8; k++) begin : g_row
      assign terms[k] = {16'd0, booth_row(code_a[r][k], multiplicand_a[r])} << (2 * k);
      assign terms[8+k] = {16'd0, booth_row(code_b[r][k], multiplicand_b[r])} << (2 * k);
    end

    assign terms[16] = negative_bits(code_a[r]);
    assign terms[17] = negative_bits(code_b[r]);
    assign terms[18] = PRODUCT_OFFSET;

    // carry-save tree, nineteen terms to four rows
    for (genvar k = 0; k < 6; k++) begin : g_level1
      assign level1[2*k] = compress_sum(terms[3*k], terms[3*k+1], terms[3*k+2]);
      assign level1[2*k+1] = compress_carry(terms[3*k], terms[3*k+1], terms[3*k+2]);
    end

    assign level1[12] = terms[18];

    for (genvar k = 0; k < 4; k++) begin : g_level2
      assign level2[2*k] = compress_sum(level1[3*k], level1[3*k+1], level1[3*k+2]);
      assign level2[2*k+1] = compress_carry(level1[3*k], level1[3*k+1], level1[3*k+2]);
    end

    assign level2[8] = level1[12];

    for (genvar k = 0; k < 3; k++) begin : g_level3
      assign level3[2*k] = compress_sum(level2[3*k], level2[3*k+1], level2[3*k+2]);
      assign level3[2*k+1] = compress_carry(level2[3*k], level2[3*k+1], level2[3*k+2]);
    end

    always_ff @(posedge product_clk) begin
      product_rows[0] <= compress_sum(level3[0], level3[1], level3[2]);
      product_rows[1] <= compress_carry(level3[0], level3[1], level3[2]);
      product_rows[2] <= compress_sum(level3[3], level3[4], level3[5]);
      product_rows[3] <= compress_carry(level3[3], level3[4], level3[5]);
    end

    // final reduction, carry-propagate add and rounding
    assign level5[0] = compress_sum(product_rows[0], product_rows[1], product_rows[2]);
    assign level5[1] = compress_carry(product_rows[0], product_rows[1], product_rows[2]);
    assign level5[2] = product_rows[3];
    assign final_sum = compress_sum(level5[0], level5[1], level5[2]);
    assign final_carry = compress_carry(level5[0], level5[1], level5[2]);
    assign total = final_sum + final_carry;

    always_ff @(posedge round_clk) begin
      rounded <= total[32:15];
    end

    assign round_value[r] = rounded;
  end

  // round stage
  logic [31:0] round_y;
  logic [29:0] round_x;
  logic [65:0] round_accumulators;

  always_ff @(posedge round_clk) begin
    round_y <= product_y;
    round_x <= product_x;
    round_accumulators <= product_accumulators;
  end

  // saturating accumulate
  logic [22:0] real_total;
  logic [22:0] imag_total;
  logic [22:0] power_total;
  logic [21:0] r1_real_next;
  logic [21:0] r1_imag_next;
  logic [21:0] r0_next;

  assign real_total = {round_accumulators[21], round_accumulators[21:0]} + {{5{round_value[REAL][17]}}, round_value[REAL]};
  assign imag_total = {round_accumulators[43], round_accumulators[43:22]} + {{5{round_value[IMAG][17]}}, round_value[IMAG]};
  assign power_total = {1'b0, round_accumulators[65:44]} + {5'd0, round_value[POWER]};

  assign r1_real_next = saturate_signed(real_total);
  assign r1_imag_next = saturate_signed(imag_total);
  assign r0_next = power_total[22] ? '1 : power_total[21:0];

  assign result_next = {r0_next, r1_imag_next, r1_real_next, round_y, round_x};

  always_ff @(posedge result_clk) begin
    result <= result_next;
  end

endmodule
