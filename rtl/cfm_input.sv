module cfm_input #(
  parameter int SLOTS = 8,
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic clk,
  input  logic scan_en,
  input  logic reset_n,

  // beamformer port
  input  logic in_valid,
  input  logic in_ready,
  input  logic [63:0] in_data,
  output logic buffer_ready,

  // compound lanes
  output logic sample_issue,
  output logic [11:0] sample0_i,
  output logic [11:0] sample0_q,
  output logic [11:0] sample1_i,
  output logic [11:0] sample1_q,
  output logic [7:0] weight,
  output logic sum_load,
  output logic use_partial,
  output logic [29:0] partial0,
  output logic [29:0] partial1,

  // compound banks
  output logic [1:0] compound_read,
  output logic [7:0] compound_read_word,
  output logic [1:0] compound_write,
  output logic [7:0] compound_write_word,
  input  logic [59:0] compound0_read_data,
  input  logic [59:0] compound1_read_data,

  // correlator lanes
  output logic operand_load,
  output logic frame_first,
  output logic filter_load,
  output logic filter_bypass,
  output logic product_load,
  output logic round_load,
  output logic result_load,

  // register file
  output logic allocate,
  output logic [1:0] allocate_kind,
  output logic [8:0] allocate_pair,
  output logic allocate_last,
  output logic advance,
  output logic [8:0] advanced_pair,
  input  logic allocate_busy,
  input  logic [SLOT_BITS-1:0] allocate_slot,
  input  logic hit,
  input  logic [SLOTS-1:0] hit_slots,
  output logic miss_read,
  output logic fill,
  output logic status_write,
  output logic [7:0] status_select,
  output logic [15:0] fill_bank,
  output logic [SLOTS-1:0] low_writes,
  output logic [111:0] status_word,
  output logic operand_forward,
  output logic [SLOTS-1:0] operand_slots,
  output logic [SLOTS-1:0] high_writes,
  output logic [SLOTS-1:0] high_selects,
  output logic writeback,
  output logic writeback_bank,
  output logic [7:0] writeback_word,
  output logic [SLOT_BITS-1:0] writeback_slot,

  // output packer
  output logic queue_push
);

  localparam logic [1:0] KIND_SAMPLE = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  localparam logic [1:0] SLOT_WRITEBACK = 2'd0;
  localparam logic [1:0] SLOT_RESULT = 2'd1;
  localparam logic [1:0] SLOT_STATUS = 2'd2;

  // input buffer
  logic accept;
  logic issue;
  logic [1:0] entry_clk;
  logic [63:0] entry0_q;
  logic [63:0] entry1_q;
  logic write_pointer_q;
  logic [1:0] count_q;
  logic [1:0] count_next;
  logic [63:0] head;
  logic head_valid;
  logic [1:0] head_kind;
  logic head_sample;

  assign accept = in_valid & in_ready;

  cfm_clock_gate u_entry0_gate (
    .clk(clk),
    .enable(accept & ~write_pointer_q),
    .scan_en(scan_en),
    .gated_clk(entry_clk[0])
  );

  cfm_clock_gate u_entry1_gate (
    .clk(clk),
    .enable(accept & write_pointer_q),
    .scan_en(scan_en),
    .gated_clk(entry_clk[1])
  );

  always_ff @(posedge entry_clk[0]) begin
    entry0_q <= in_data;
  end

  always_ff @(posedge entry_clk[1]) begin
    entry1_q <= in_data;
  end

  always_comb begin
    count_next = count_q;
    if (accept && !issue) begin
      count_next = count_q + 2'd1;
    end else if (issue && !accept) begin
      count_next = count_q - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer_q <= 1'b0;
      count_q <= 2'd0;
      buffer_ready <= 1'b0;
    end else begin
      if (accept) begin
        write_pointer_q <= ~write_pointer_q;
      end
      count_q <= count_next;
      buffer_ready <= count_next != 2'd2;
    end
  end

  // The head select is made by copies of the read pointer, one for each 16
  // bits of the head, each toggled as the pointer is.
  for (genvar c = 0; c < 4; c++) begin : g_head_select
    logic read_pointer_copy_q;
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        read_pointer_copy_q <= 1'b0;
      end else if (issue) begin
        read_pointer_copy_q <= ~read_pointer_copy_q;
      end
    end
    assign head[16*c+:16] = read_pointer_copy_q ? entry1_q[16*c+:16] : entry0_q[16*c+:16];
  end
  assign head_valid = count_q != 2'd0;
  assign head_kind = head[63:62];
  assign head_sample = head_kind == KIND_SAMPLE;

  assign sample0_i = head[11:0];
  assign sample0_q = head[23:12];
  assign sample1_i = head[35:24];
  assign sample1_q = head[47:36];

  // configuration registers
  logic [31:0] weights0_q;
  logic [31:0] weights1_q;
  logic [3:0] angle_count_q;
  logic [4:0] frame_count_q;
  logic [10:0] tile_size_q;
  logic filter_mode_q;

  // position
  logic [8:0] pair_q;
  logic [2:0] angle_q;
  logic [3:0] frame_q;
  logic [15:0] tile_count_q;
  logic [9:0] last_pair_index;
  logic pair_last;
  logic angle_last;
  logic frame_last;
  logic angle_zero;
  logic frame_zero;
  logic tile_open;

  assign last_pair_index = tile_size_q[10:1] - 10'd1;
  assign pair_last = {1'b0, pair_q} == last_pair_index;
  assign angle_last = {1'b0, angle_q} == angle_count_q - 4'd1;
  assign frame_last = {1'b0, frame_q} == frame_count_q - 5'd1;
  assign angle_zero = angle_q == 3'd0;
  assign frame_zero = frame_q == 4'd0;
  assign tile_open = (pair_q != 9'd0) | ~angle_zero | ~frame_zero;

  // issue
  logic last_sample_q;
  logic last_bank_q;
  logic needs_slot;
  logic bank_conflict;
  logic slot_conflict;
  logic status_issue;
  logic lag_issue;
  logic lookup;

  assign needs_slot = ~head_sample | angle_last;
  assign bank_conflict = head_sample & last_sample_q & (last_bank_q == pair_q[0]);
  assign slot_conflict = needs_slot & allocate_busy;
  assign issue = head_valid & ~bank_conflict & ~slot_conflict;
  assign sample_issue = issue & head_sample;
  assign status_issue = issue & ~head_sample;
  assign lag_issue = sample_issue & angle_last;
  assign lookup = lag_issue & ~frame_zero;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_sample_q <= 1'b0;
    end else begin
      last_sample_q <= sample_issue;
    end
  end

  always_ff @(posedge clk) begin
    last_bank_q <= pair_q[0];
  end

  // position counters
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair_q <= '0;
      angle_q <= '0;
      frame_q <= '0;
      tile_count_q <= '0;
    end else if (sample_issue) begin
      pair_q <= advanced_pair;
      if (pair_last) begin
        if (!angle_last) begin
          angle_q <= angle_q + 3'd1;
        end else begin
          angle_q <= '0;
          if (!frame_last) begin
            frame_q <= frame_q + 4'd1;
          end else begin
            frame_q <= '0;
            tile_count_q <= tile_count_q + 16'd1;
          end
        end
      end
    end
  end

  // configuration write
  logic [3:0] register_number;
  logic [31:0] value;
  logic config_write;
  logic register_known;
  logic value_legal;
  logic config_accepted;
  logic [31:0] weights0_next;
  logic [31:0] weights1_next;
  logic [3:0] angle_count_next;
  logic [4:0] frame_count_next;
  logic [10:0] tile_size_next;
  logic filter_mode_next;

  assign register_number = head[59:56];
  assign value = head[31:0];
  assign config_write = head_kind == KIND_CONFIG;
  assign register_known = register_number <= 4'd5;

  always_comb begin
    case (register_number)
      4'd2: value_legal = (value >= 32'd1) && (value <= 32'd8);
      4'd3: value_legal = (value >= 32'd4) && (value <= 32'd16);
      4'd4: value_legal = !value[0] && (value >= 32'd8) && (value <= 32'd1024);
      4'd5: value_legal = value <= 32'd1;
      default: value_legal = 1'b1;
    endcase
  end

  assign config_accepted = config_write & register_known & value_legal & ~tile_open;

  assign weights0_next = (config_accepted && register_number == 4'd0) ? value : weights0_q;
  assign weights1_next = (config_accepted && register_number == 4'd1) ? value : weights1_q;
  assign angle_count_next = (config_accepted && register_number == 4'd2) ? value[3:0] : angle_count_q;
  assign frame_count_next = (config_accepted && register_number == 4'd3) ? value[4:0] : frame_count_q;
  assign tile_size_next = (config_accepted && register_number == 4'd4) ? value[10:0] : tile_size_q;
  assign filter_mode_next = (config_accepted && register_number == 4'd5) ? value[0] : filter_mode_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      weights0_q <= 32'hffff_ffff;
      weights1_q <= 32'hffff_ffff;
      angle_count_q <= 4'd1;
      frame_count_q <= 5'd4;
      tile_size_q <= 11'd8;
      filter_mode_q <= 1'b0;
    end else if (status_issue) begin
      weights0_q <= weights0_next;
      weights1_q <= weights1_next;
      angle_count_q <= angle_count_next;
      frame_count_q <= frame_count_next;
      tile_size_q <= tile_size_next;
      filter_mode_q <= filter_mode_next;
    end
  end

  // weight of the next sample, kept in a register to keep the select off the lane inputs
  logic [63:0] weights;
  logic [2:0] next_angle;
  logic [7:0] weight_q;

  assign weights = {weights1_q, weights0_q};
  assign next_angle = angle_last ? 3'd0 : angle_q + 3'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      weight_q <= 8'hff;
    end else if (status_issue && config_accepted && register_number == 4'd0) begin
      weight_q <= value[7:0];
    end else if (sample_issue && pair_last) begin
      weight_q <= weights[{next_angle, 3'd0} +: 8];
    end
  end

  assign weight = weight_q;

  // status word, written into its slot at the next edge
  logic [111:0] status_next;
  logic status_clk;
  logic [111:0] status_word_q;

  assign status_next[31:0] = weights0_next;
  assign status_next[63:32] = weights1_next;
  assign status_next[67:64] = angle_count_next;
  assign status_next[72:68] = frame_count_next;
  assign status_next[83:73] = tile_size_next;
  assign status_next[99:84] = tile_count_q;
  assign status_next[100] = config_write & register_known & ~value_legal;
  assign status_next[101] = config_write & tile_open;
  assign status_next[102] = config_write & ~register_known;
  assign status_next[103] = head_kind == KIND_RESERVED;
  assign status_next[105:104] = head_kind;
  assign status_next[109:106] = config_write ? register_number : 4'd0;
  assign status_next[110] = tile_open;
  assign status_next[111] = filter_mode_next;

  cfm_clock_gate u_status_gate (
    .clk(clk),
    .enable(status_issue),
    .scan_en(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_word_q <= status_next;
  end

  assign status_word = status_word_q;

  // slot allocation, tag lookup and bank reads at issue
  logic [SLOTS-1:0] allocate_onehot;

  assign allocate = issue & needs_slot;
  assign allocate_pair = pair_q;
  assign allocate_last = pair_last;
  assign advance = sample_issue;
  assign advanced_pair = pair_last ? 9'd0 : pair_q + 9'd1;
  assign queue_push = allocate & (~head_sample | frame_last);
  assign miss_read = lookup & ~hit;
  assign allocate_onehot = SLOTS'(1) << allocate_slot;

  always_comb begin
    if (!head_sample) begin
      allocate_kind = SLOT_STATUS;
    end else if (frame_last) begin
      allocate_kind = SLOT_RESULT;
    end else begin
      allocate_kind = SLOT_WRITEBACK;
    end
  end

  assign compound_read[0] = sample_issue & ~angle_zero & ~pair_q[0];
  assign compound_read[1] = sample_issue & ~angle_zero & pair_q[0];
  assign compound_read_word = pair_q[8:1];

  // pair control, named by the edge that loads it
  logic edge1_sample_q;
  logic edge1_status_q;
  logic edge1_lag_q;
  logic edge1_bypass_q;
  logic edge1_fill_q;
  logic edge1_hit_q;
  logic edge1_use_partial_q;
  logic edge1_frame_first_q;
  logic edge1_final_frame_q;
  logic [8:0] edge1_pair_q;
  logic [SLOT_BITS-1:0] edge1_slot_q;
  logic [SLOTS-1:0] edge1_operand_slots_q;

  logic edge2_sample_q;
  logic edge2_lag_q;
  logic edge2_bypass_q;
  logic edge2_forward_q;
  logic edge2_frame_first_q;
  logic edge2_final_frame_q;
  logic [8:0] edge2_pair_q;
  logic [SLOT_BITS-1:0] edge2_slot_q;
  logic [SLOTS-1:0] edge2_operand_slots_q;

  logic edge3_lag_q;
  logic edge3_final_frame_q;
  logic [8:0] edge3_pair_q;
  logic [SLOT_BITS-1:0] edge3_slot_q;

  logic edge4_lag_q;
  logic edge4_final_frame_q;
  logic [8:0] edge4_pair_q;
  logic [SLOT_BITS-1:0] edge4_slot_q;

  logic edge5_lag_q;
  logic edge5_final_frame_q;
  logic [8:0] edge5_pair_q;
  logic [SLOT_BITS-1:0] edge5_slot_q;

  logic edge6_lag_q;
  logic edge6_final_frame_q;
  logic [8:0] edge6_pair_q;
  logic [SLOT_BITS-1:0] edge6_slot_q;

  logic edge7_writeback_q;
  logic [8:0] edge7_pair_q;
  logic [SLOT_BITS-1:0] edge7_slot_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      edge1_sample_q <= 1'b0;
      edge1_status_q <= 1'b0;
      edge1_lag_q <= 1'b0;
      edge1_fill_q <= 1'b0;
      edge2_sample_q <= 1'b0;
      edge2_lag_q <= 1'b0;
      edge3_lag_q <= 1'b0;
      edge4_lag_q <= 1'b0;
      edge5_lag_q <= 1'b0;
      edge6_lag_q <= 1'b0;
      edge7_writeback_q <= 1'b0;
    end else begin
      edge1_sample_q <= sample_issue;
      edge1_status_q <= status_issue;
      edge1_lag_q <= lag_issue;
      edge1_fill_q <= miss_read;
      edge2_sample_q <= edge1_sample_q;
      edge2_lag_q <= edge1_lag_q;
      edge3_lag_q <= edge2_lag_q;
      edge4_lag_q <= edge3_lag_q;
      edge5_lag_q <= edge4_lag_q;
      edge6_lag_q <= edge5_lag_q;
      edge7_writeback_q <= edge6_lag_q & ~edge6_final_frame_q;
    end
  end

  // Copies of the bank bit and the status flag of edge 1, one for each group
  // of the compound and lag read-data selects, so that no select register
  // drives more than one group. Each copy loads what its original loads.
  logic [1:0] partial_bank;

  for (genvar c = 0; c < 2; c++) begin : g_partial_bank
    logic edge1_bank_copy_q;
    always_ff @(posedge clk) begin
      edge1_bank_copy_q <= pair_q[0];
    end
    assign partial_bank[c] = edge1_bank_copy_q;
  end

  for (genvar c = 0; c < 16; c++) begin : g_fill_bank
    logic edge1_bank_copy_q;
    always_ff @(posedge clk) begin
      edge1_bank_copy_q <= pair_q[0];
    end
    assign fill_bank[c] = edge1_bank_copy_q;
  end

  for (genvar c = 0; c < 8; c++) begin : g_status_select
    logic edge1_status_copy_q;
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        edge1_status_copy_q <= 1'b0;
      end else begin
        edge1_status_copy_q <= status_issue;
      end
    end
    assign status_select[c] = edge1_status_copy_q;
  end

  // The slot writes of edges 2 and 7, decoded one edge early so that each
  // slot's clock-gate enable starts at a flip-flop: a fill or status word
  // into the allocated slot, and a lane result into the slot of edge 6. The
  // clock gates and the data select of the result write have a copy each.
  logic [SLOTS-1:0] edge1_low_write_q;
  logic [SLOTS-1:0] edge6_high_write_copy_q;
  logic [SLOTS-1:0] edge6_high_select_copy_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      edge1_low_write_q <= '0;
      edge6_high_write_copy_q <= '0;
      edge6_high_select_copy_q <= '0;
    end else begin
      edge1_low_write_q <= (miss_read | status_issue) ? allocate_onehot : '0;
      edge6_high_write_copy_q <= edge5_lag_q ? SLOTS'(1) << edge5_slot_q : '0;
      edge6_high_select_copy_q <= edge5_lag_q ? SLOTS'(1) << edge5_slot_q : '0;
    end
  end

  assign low_writes = edge1_low_write_q;
  assign high_writes = edge6_high_write_copy_q;
  assign high_selects = edge6_high_select_copy_q;

  // the operand forward is decided one edge ahead, against the pair whose result lands at edge 3
  always_ff @(posedge clk) begin
    edge1_hit_q <= lookup & hit;
    edge1_use_partial_q <= ~angle_zero;
    edge1_frame_first_q <= frame_zero;
    edge1_final_frame_q <= frame_last;
    edge1_bypass_q <= filter_mode_q;
    edge1_pair_q <= pair_q;
    edge1_slot_q <= allocate_slot;
    edge1_operand_slots_q <= (lookup & hit) ? hit_slots : allocate_onehot;

    edge2_forward_q <= edge1_hit_q & edge5_lag_q & edge1_operand_slots_q[edge5_slot_q];
    edge2_frame_first_q <= edge1_frame_first_q;
    edge2_final_frame_q <= edge1_final_frame_q;
    edge2_bypass_q <= edge1_bypass_q;
    edge2_pair_q <= edge1_pair_q;
    edge2_slot_q <= edge1_slot_q;
    edge2_operand_slots_q <= edge1_operand_slots_q;

    edge3_final_frame_q <= edge2_final_frame_q;
    edge3_pair_q <= edge2_pair_q;
    edge3_slot_q <= edge2_slot_q;

    edge4_final_frame_q <= edge3_final_frame_q;
    edge4_pair_q <= edge3_pair_q;
    edge4_slot_q <= edge3_slot_q;

    edge5_final_frame_q <= edge4_final_frame_q;
    edge5_pair_q <= edge4_pair_q;
    edge5_slot_q <= edge4_slot_q;

    edge6_final_frame_q <= edge5_final_frame_q;
    edge6_pair_q <= edge5_pair_q;
    edge6_slot_q <= edge5_slot_q;

    edge7_pair_q <= edge6_pair_q;
    edge7_slot_q <= edge6_slot_q;
  end

  // edge 2: partial sum, fill or status word
  assign sum_load = edge1_sample_q;
  assign use_partial = edge1_use_partial_q;
  assign partial0 = partial_bank[0] ? compound1_read_data[29:0] : compound0_read_data[29:0];
  assign partial1 = partial_bank[1] ? compound1_read_data[59:30] : compound0_read_data[59:30];
  assign fill = edge1_fill_q;
  assign status_write = edge1_status_q;

  // edge 3: compound write, operand
  assign compound_write[0] = edge2_sample_q & ~edge2_lag_q & ~edge2_pair_q[0];
  assign compound_write[1] = edge2_sample_q & ~edge2_lag_q & edge2_pair_q[0];
  assign compound_write_word = edge2_pair_q[8:1];
  assign operand_load = edge2_lag_q;
  // each lane loads the filter mode with its operand
  assign filter_bypass = edge2_bypass_q;
  assign frame_first = edge2_frame_first_q;
  assign operand_forward = edge2_forward_q;
  assign operand_slots = edge2_operand_slots_q;

  // edges 4 to 7: correlator stages and result
  assign filter_load = edge3_lag_q;
  assign product_load = edge4_lag_q;
  assign round_load = edge5_lag_q;
  assign result_load = edge6_lag_q;

  // edge 8: write-back
  assign writeback = edge7_writeback_q;
  assign writeback_bank = edge7_pair_q[0];
  assign writeback_word = edge7_pair_q[8:1];
  assign writeback_slot = edge7_slot_q;

  // a power-up state is arbitrary, so the checks start once the internal reset has acted
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_on <= 1'b1;
    end
  end

  // issue checks
  always_ff @(posedge clk) begin
    if (checks_on && reset_n) begin
      assert (!(accept && count_q == 2'd2))
        else $error("input buffer overrun");
      assert (!(sample_issue && last_sample_q && (last_bank_q == pair_q[0])))
        else $error("same-bank issues in consecutive cycles");
      assert (!(allocate && allocate_busy))
        else $error("allocation of a busy slot");
    end
  end

endmodule
