module jewelry_cfm #(
  parameter int LAG_ENTRIES = 20
) (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  output logic in_ready,
  input  logic [63:0] in_data,
  output logic out_valid,
  input  logic out_ready,
  output logic [143:0] out_data,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  localparam int SLOTS = LAG_ENTRIES / 2;
  localparam int SLOT_BITS = $clog2(SLOTS);

  // reset pipeline
  logic [1:0] reset_pipe_q;
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_pipe_q[0] <= rst_n;
    reset_pipe_q[1] <= reset_pipe_q[0];
  end

  assign reset_n = reset_pipe_q[1];

  // port gating, so no beat moves while rst_n is low
  logic buffer_ready;
  logic stage_valid;

  assign in_ready = buffer_ready & rst_n;
  assign out_valid = stage_valid & rst_n;

  assign scan_out = '0;

  // input, issue and pair control
  logic sample_issue;
  logic [11:0] sample0_i;
  logic [11:0] sample0_q;
  logic [11:0] sample1_i;
  logic [11:0] sample1_q;
  logic [7:0] weight;
  logic sum_load;
  logic use_partial;
  logic [29:0] partial0;
  logic [29:0] partial1;
  logic [1:0] compound_read;
  logic [7:0] compound_read_word;
  logic [1:0] compound_write;
  logic [7:0] compound_write_word;
  logic [59:0] compound0_read_data;
  logic [59:0] compound1_read_data;
  logic operand_load;
  logic frame_first;
  logic filter_load;
  logic filter_bypass;
  logic product_load;
  logic round_load;
  logic result_load;
  logic allocate;
  logic [1:0] allocate_kind;
  logic [8:0] allocate_pair;
  logic allocate_last;
  logic advance;
  logic [8:0] advanced_pair;
  logic allocate_busy;
  logic [SLOT_BITS-1:0] allocate_slot;
  logic hit;
  logic [SLOTS-1:0] hit_slots;
  logic miss_read;
  logic fill;
  logic status_write;
  logic [7:0] status_select;
  logic [15:0] fill_bank;
  logic [SLOTS-1:0] low_writes;
  logic [111:0] status_word;
  logic operand_forward;
  logic [SLOTS-1:0] operand_slots;
  logic [SLOTS-1:0] high_writes;
  logic [SLOTS-1:0] high_selects;
  logic writeback;
  logic writeback_bank;
  logic [7:0] writeback_word;
  logic [SLOT_BITS-1:0] writeback_slot;
  logic queue_push;

  cfm_input #(
    .SLOTS(SLOTS)
  ) u_input (
    .clk(clk),
    .scan_en(scan_en),
    .reset_n(reset_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .buffer_ready(buffer_ready),
    .sample_issue(sample_issue),
    .sample0_i(sample0_i),
    .sample0_q(sample0_q),
    .sample1_i(sample1_i),
    .sample1_q(sample1_q),
    .weight(weight),
    .sum_load(sum_load),
    .use_partial(use_partial),
    .partial0(partial0),
    .partial1(partial1),
    .compound_read(compound_read),
    .compound_read_word(compound_read_word),
    .compound_write(compound_write),
    .compound_write_word(compound_write_word),
    .compound0_read_data(compound0_read_data),
    .compound1_read_data(compound1_read_data),
    .operand_load(operand_load),
    .frame_first(frame_first),
    .filter_load(filter_load),
    .filter_bypass(filter_bypass),
    .product_load(product_load),
    .round_load(round_load),
    .result_load(result_load),
    .allocate(allocate),
    .allocate_kind(allocate_kind),
    .allocate_pair(allocate_pair),
    .allocate_last(allocate_last),
    .advance(advance),
    .advanced_pair(advanced_pair),
    .allocate_busy(allocate_busy),
    .allocate_slot(allocate_slot),
    .hit(hit),
    .hit_slots(hit_slots),
    .miss_read(miss_read),
    .fill(fill),
    .status_write(status_write),
    .status_select(status_select),
    .fill_bank(fill_bank),
    .low_writes(low_writes),
    .status_word(status_word),
    .operand_forward(operand_forward),
    .operand_slots(operand_slots),
    .high_writes(high_writes),
    .high_selects(high_selects),
    .writeback(writeback),
    .writeback_bank(writeback_bank),
    .writeback_word(writeback_word),
    .writeback_slot(writeback_slot),
    .queue_push(queue_push)
  );

  // compound lanes and banks
  logic [14:0] sum0_i;
  logic [14:0] sum0_q;
  logic [14:0] sum1_i;
  logic [14:0] sum1_q;
  logic [59:0] sums;

  cfm_compound_lane u_compound_lane0 (
    .clk(clk),
    .scan_en(scan_en),
    .issue(sample_issue),
    .sample_i(sample0_i),
    .sample_q(sample0_q),
    .weight(weight),
    .sum_load(sum_load),
    .use_partial(use_partial),
    .partial_i(partial0[14:0]),
    .partial_q(partial0[29:15]),
    .sum_i(sum0_i),
    .sum_q(sum0_q)
  );

  cfm_compound_lane u_compound_lane1 (
    .clk(clk),
    .scan_en(scan_en),
    .issue(sample_issue),
    .sample_i(sample1_i),
    .sample_q(sample1_q),
    .weight(weight),
    .sum_load(sum_load),
    .use_partial(use_partial),
    .partial_i(partial1[14:0]),
    .partial_q(partial1[29:15]),
    .sum_i(sum1_i),
    .sum_q(sum1_q)
  );

  assign sums = {sum1_q, sum1_i, sum0_q, sum0_i};

  cfm_compound_bank u_compound_bank0 (
    .clk(clk),
    .scan_en(scan_en),
    .reset_n(reset_n),
    .read(compound_read[0]),
    .read_word(compound_read_word),
    .write(compound_write[0]),
    .write_word(compound_write_word),
    .write_data(sums),
    .read_data(compound0_read_data)
  );

  cfm_compound_bank u_compound_bank1 (
    .clk(clk),
    .scan_en(scan_en),
    .reset_n(reset_n),
    .read(compound_read[1]),
    .read_word(compound_read_word),
    .write(compound_write[1]),
    .write_word(compound_write_word),
    .write_data(sums),
    .read_data(compound1_read_data)
  );

  // correlator lanes
  logic [127:0] operand0;
  logic [127:0] operand1;
  logic [127:0] result_next0;
  logic [127:0] result_next1;
  logic [127:0] result0;
  logic [127:0] result1;

  cfm_correlator_lane u_correlator_lane0 (
    .clk(clk),
    .scan_en(scan_en),
    .operand_load(operand_load),
    .frame_first(frame_first),
    .operand_state(operand0),
    .x_i(sum0_i),
    .x_q(sum0_q),
    .filter_load(filter_load),
    .filter_bypass(filter_bypass),
    .product_load(product_load),
    .round_load(round_load),
    .result_load(result_load),
    .result_next(result_next0),
    .result(result0)
  );

  cfm_correlator_lane u_correlator_lane1 (
    .clk(clk),
    .scan_en(scan_en),
    .operand_load(operand_load),
    .frame_first(frame_first),
    .operand_state(operand1),
    .x_i(sum1_i),
    .x_q(sum1_q),
    .filter_load(filter_load),
    .filter_bypass(filter_bypass),
    .product_load(product_load),
    .round_load(round_load),
    .result_load(result_load),
    .result_next(result_next1),
    .result(result1)
  );

  // register file and lag banks
  logic [SLOTS-1:0] head_slots;
  logic head_release;
  logic [127:0] head_data0;
  logic [65:0] head_sums1;
  logic head_ready;
  logic [1:0] head_kind;
  logic [8:0] head_pair;
  logic head_last;
  logic [1:0] bank_read;
  logic [7:0] bank_read_word;
  logic [1:0] bank_write;
  logic [7:0] bank0_write_word;
  logic [7:0] bank1_write_word;
  logic [127:0] bank0_write_data0;
  logic [127:0] bank0_write_data1;
  logic [127:0] bank1_write_data0;
  logic [127:0] bank1_write_data1;
  logic [127:0] bank0_read_data0;
  logic [127:0] bank0_read_data1;
  logic [127:0] bank1_read_data0;
  logic [127:0] bank1_read_data1;

  cfm_lag_file #(
    .LAG_ENTRIES(LAG_ENTRIES)
  ) u_lag_file (
    .clk(clk),
    .scan_en(scan_en),
    .reset_n(reset_n),
    .allocate(allocate),
    .allocate_kind(allocate_kind),
    .allocate_pair(allocate_pair),
    .allocate_last(allocate_last),
    .advance(advance),
    .advanced_pair(advanced_pair),
    .allocate_busy(allocate_busy),
    .allocate_slot(allocate_slot),
    .hit(hit),
    .hit_slots(hit_slots),
    .miss_read(miss_read),
    .fill(fill),
    .status_write(status_write),
    .status_select(status_select),
    .fill_bank(fill_bank),
    .low_writes(low_writes),
    .status_word(status_word),
    .operand_forward(operand_forward),
    .operand_slots(operand_slots),
    .operand0(operand0),
    .operand1(operand1),
    .high_writes(high_writes),
    .high_selects(high_selects),
    .result_next0(result_next0),
    .result_next1(result_next1),
    .writeback(writeback),
    .writeback_bank(writeback_bank),
    .writeback_word(writeback_word),
    .writeback_slot(writeback_slot),
    .result0(result0),
    .result1(result1),
    .output_slots(head_slots),
    .output_release(head_release),
    .output_data0(head_data0),
    .output_sums1(head_sums1),
    .output_ready(head_ready),
    .output_kind(head_kind),
    .output_pair(head_pair),
    .output_last(head_last),
    .bank_read(bank_read),
    .bank_read_word(bank_read_word),
    .bank_write(bank_write),
    .bank0_write_word(bank0_write_word),
    .bank1_write_word(bank1_write_word),
    .bank0_write_data0(bank0_write_data0),
    .bank0_write_data1(bank0_write_data1),
    .bank1_write_data0(bank1_write_data0),
    .bank1_write_data1(bank1_write_data1),
    .bank0_read_data0(bank0_read_data0),
    .bank0_read_data1(bank0_read_data1),
    .bank1_read_data0(bank1_read_data0),
    .bank1_read_data1(bank1_read_data1)
  );

  cfm_lag_bank u_lag_bank0_pixel0 (
    .clk(clk),
    .scan_en(scan_en),
    .reset_n(reset_n),
    .read(bank_read[0]),
    .read_word(bank_read_word),
    .write(bank_write[0]),
    .write_word(bank0_write_word),
    .write_data(bank0_write_data0),
    .read_data(bank0_read_data0)
  );

  cfm_lag_bank u_lag_bank0_pixel1 (
    .clk(clk),
    .scan_en(scan_en),
    .reset_n(reset_n),
    .read(bank_read[0]),
    .read_word(bank_read_word),
    .write(bank_write[0]),
    .write_word(bank0_write_word),
    .write_data(bank0_write_data1),
    .read_data(bank0_read_data1)
  );

  cfm_lag_bank u_lag_bank1_pixel0 (
    .clk(clk),
    .scan_en(scan_en),
    .reset_n(reset_n),
    .read(bank_read[1]),
    .read_word(bank_read_word),
    .write(bank_write[1]),
    .write_word(bank1_write_word),
    .write_data(bank1_write_data0),
    .read_data(bank1_read_data0)
  );

  cfm_lag_bank u_lag_bank1_pixel1 (
    .clk(clk),
    .scan_en(scan_en),
    .reset_n(reset_n),
    .read(bank_read[1]),
    .read_word(bank_read_word),
    .write(bank_write[1]),
    .write_word(bank1_write_word),
    .write_data(bank1_write_data1),
    .read_data(bank1_read_data1)
  );

  // output packer
  cfm_output_packer #(
    .SLOTS(SLOTS)
  ) u_output_packer (
    .clk(clk),
    .scan_en(scan_en),
    .reset_n(reset_n),
    .push(queue_push),
    .push_slot(allocate_slot),
    .head_slots(head_slots),
    .head_release(head_release),
    .head_data0(head_data0),
    .head_sums1(head_sums1),
    .head_ready(head_ready),
    .head_kind(head_kind),
    .head_pair(head_pair),
    .head_last(head_last),
    .result_slots(high_writes),
    .result_sums0(result_next0[127:62]),
    .result_sums1(result_next1[127:62]),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .stage_valid(stage_valid),
    .out_data(out_data)
  );

endmodule
