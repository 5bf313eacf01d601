module cfm_lag_file #(
  parameter int LAG_ENTRIES = 20,
  localparam int SLOTS = LAG_ENTRIES / 2,
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic clk,
  input  logic scan_en,
  input  logic reset_n,

  // allocation and lookup at issue
  input  logic allocate,
  input  logic [1:0] allocate_kind,
  input  logic [8:0] allocate_pair,
  input  logic allocate_last,
  input  logic advance,
  input  logic [8:0] advanced_pair,
  output logic allocate_busy,
  output logic [SLOT_BITS-1:0] allocate_slot,
  output logic hit,
  output logic [SLOTS-1:0] hit_slots,
  input  logic miss_read,

  // fill and status word (W0, W1)
  input  logic fill,
  input  logic status_write,
  input  logic [7:0] status_select,
  input  logic [15:0] fill_bank,
  input  logic [SLOTS-1:0] low_writes,
  input  logic [111:0] status_word,

  // lane operands (R0, R1)
  input  logic operand_forward,
  input  logic [SLOTS-1:0] operand_slots,
  output logic [127:0] operand0,
  output logic [127:0] operand1,

  // lane results (W2, W3)
  input  logic [SLOTS-1:0] high_writes,
  input  logic [SLOTS-1:0] high_selects,
  input  logic [127:0] result_next0,
  input  logic [127:0] result_next1,

  // lag write-back
  input  logic writeback,
  input  logic writeback_bank,
  input  logic [7:0] writeback_word,
  input  logic [SLOT_BITS-1:0] writeback_slot,
  input  logic [127:0] result0,
  input  logic [127:0] result1,

  // output packer (R2, R3)
  input  logic [SLOTS-1:0] output_slots,
  input  logic output_release,
  output logic [127:0] output_data0,
  output logic [65:0] output_sums1,
  output logic output_ready,
  output logic [1:0] output_kind,
  output logic [8:0] output_pair,
  output logic output_last,

  // lag banks
  output logic [1:0] bank_read,
  output logic [7:0] bank_read_word,
  output logic [1:0] bank_write,
  output logic [7:0] bank0_write_word,
  output logic [7:0] bank1_write_word,
  output logic [127:0] bank0_write_data0,
  output logic [127:0] bank0_write_data1,
  output logic [127:0] bank1_write_data0,
  output logic [127:0] bank1_write_data1,
  input  logic [127:0] bank0_read_data0,
  input  logic [127:0] bank0_read_data1,
  input  logic [127:0] bank1_read_data0,
  input  logic [127:0] bank1_read_data1
);

  localparam logic [1:0] SLOT_WRITEBACK = 2'd0;
  localparam logic [1:0] SLOT_STATUS = 2'd2;

  logic [SLOTS-1:0] busy_q;
  logic [SLOTS-1:0] current_q;
  logic [SLOTS-1:0] ready_q;
  logic [SLOTS-1:0] last_q;
  logic [SLOTS-1:0][1:0] kind_q;
  logic [SLOTS-1:0][8:0] tag_q;
  logic [SLOT_BITS-1:0] pointer_q;

  logic [127:0] entry0 [SLOTS];
  logic [127:0] entry1 [SLOTS];

  logic [SLOTS-1:0] allocated;
  logic [SLOTS-1:0] match_now;
  logic [SLOTS-1:0] match_next;
  logic [SLOTS-1:0] match_q;
  logic [SLOTS-1:0] released;
  logic [SLOTS-1:0] low_write;
  logic [SLOTS-1:0] high_write;
  logic [SLOTS-1:0] data_present;
  logic sample_allocate;

  logic held_q;
  logic held_bank_q;
  logic [7:0] held_word_q;
  logic [127:0] held_data0_q;
  logic [127:0] held_data1_q;
  logic held_clk;
  logic writeback_blocked;
  logic writeback_direct;
  logic [1:0] held_write;

  logic [127:0] low_data0;
  logic [127:0] low_data1;
  logic [127:0] stored0;
  logic [127:0] stored1;

  // allocation pointer
  assign allocate_slot = pointer_q;
  assign allocate_busy = busy_q[pointer_q];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer_q <= '0;
    end else if (allocate) begin
      if (pointer_q == SLOT_BITS'(SLOTS - 1)) begin
        pointer_q <= '0;
      end else begin
        pointer_q <= pointer_q + 1'b1;
      end
    end
  end

  // tag lookup, compared against the pair of the next issue one edge early
  assign sample_allocate = allocate & (allocate_kind != SLOT_STATUS);

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      allocated[s] = allocate & (pointer_q == SLOT_BITS'(s));
      match_now[s] = tag_q[s] == allocate_pair;
      if (allocated[s]) begin
        match_next[s] = ~advance;
      end else if (advance) begin
        match_next[s] = tag_q[s] == advanced_pair;
      end else begin
        match_next[s] = match_now[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    match_q <= match_next;
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      hit_slots[s] = busy_q[s] & current_q[s] & (kind_q[s] == SLOT_WRITEBACK) & match_q[s];
    end
  end

  assign hit = |hit_slots;

  // slot flags
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      // (fill | status_write) & (fill_slot == s), decoded at edge 1
      low_write[s] = low_writes[s];
      // result_write & (result_slot == s), decoded at edge 6
      high_write[s] = high_writes[s];
      data_present[s] = (status_write & low_write[s]) | high_write[s];
      // a write-back slot is released at its write-back edge, also when the
      // result goes into the write-back register (see Release timing and depth)
      released[s] = (output_release & output_slots[s])
                  | (writeback & (writeback_slot == SLOT_BITS'(s)));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy_q <= '0;
      current_q <= '0;
      ready_q <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (allocated[s]) begin
          busy_q[s] <= 1'b1;
          current_q[s] <= sample_allocate;
          ready_q[s] <= 1'b0;
        end else begin
          if (released[s]) begin
            busy_q[s] <= 1'b0;
          end
          if (sample_allocate && match_q[s]) begin
            current_q[s] <= 1'b0;
          end
          if (data_present[s]) begin
            ready_q[s] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (allocated[s]) begin
        kind_q[s] <= allocate_kind;
        tag_q[s] <= allocate_pair;
        last_q[s] <= allocate_last;
      end
    end
  end

  // slot entries, written through one gate per slot
  // each group of 16 bits has its own copy of the bank bit and status flag
  logic [127:0] status_data;

  assign status_data = {16'd0, status_word};

  for (genvar g = 0; g < 8; g++) begin : g_low_data
    assign low_data0[16*g+:16] = status_select[g] ? status_data[16*g+:16]
                               : (fill_bank[g] ? bank1_read_data0[16*g+:16] : bank0_read_data0[16*g+:16]);
    assign low_data1[16*g+:16] = fill_bank[8+g] ? bank1_read_data1[16*g+:16] : bank0_read_data1[16*g+:16];
  end

  for (genvar s = 0; s < SLOTS; s++) begin : slot
    logic slot_clk;
    logic [127:0] entry0_q;
    logic [127:0] entry1_q;

    cfm_clock_gate u_slot_gate (
      .clk(clk),
      .enable(low_write[s] | high_write[s]),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (high_selects[s]) begin
        entry0_q <= result_next0;
        entry1_q <= result_next1;
      end else begin
        entry0_q <= low_data0;
        entry1_q <= low_data1;
      end
    end

    assign entry0[s] = entry0_q;
    assign entry1[s] = entry1_q;
  end

  // operand read, forwarded from W2 and W3 when the slot is written at this edge
  always_comb begin
    stored0 = '0;
    stored1 = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (operand_slots[s]) begin
        stored0 = stored0 | entry0[s];
        stored1 = stored1 | entry1[s];
      end
    end
  end

  always_comb begin
    if (operand_forward) begin
      operand0 = result_next0;
      operand1 = result_next1;
    end else begin
      operand0 = stored0;
      operand1 = stored1;
    end
  end

  // packer read
  always_comb begin
    output_data0 = '0;
    output_sums1 = '0;
    output_ready = 1'b0;
    output_kind = '0;
    output_pair = '0;
    output_last = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (output_slots[s]) begin
        output_data0 = output_data0 | entry0[s];
        output_sums1 = output_sums1 | entry1[s][127:62];
        output_ready = output_ready | ready_q[s];
        output_kind = output_kind | kind_q[s];
        output_pair = output_pair | tag_q[s];
        output_last = output_last | last_q[s];
      end
    end
  end

  // lag bank reads
  assign bank_read[0] = miss_read & ~allocate_pair[0];
  assign bank_read[1] = miss_read & allocate_pair[0];
  assign bank_read_word = allocate_pair[8:1];

  // write-back, held for one cycle when a read takes the bank
  assign writeback_blocked = writeback & bank_read[writeback_bank];
  assign writeback_direct = writeback & ~bank_read[writeback_bank];

  cfm_clock_gate u_held_gate (
    .clk(clk),
    .enable(writeback_blocked),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_bank_q <= writeback_bank;
    held_word_q <= writeback_word;
    held_data0_q <= result0;
    held_data1_q <= result1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_q <= 1'b0;
    end else begin
      held_q <= writeback_blocked;
    end
  end

  assign held_write[0] = held_q & ~held_bank_q;
  assign held_write[1] = held_q & held_bank_q;

  assign bank_write[0] = held_write[0] | (writeback_direct & ~writeback_bank);
  assign bank_write[1] = held_write[1] | (writeback_direct & writeback_bank);

  assign bank0_write_word = held_write[0] ? held_word_q : writeback_word;
  assign bank1_write_word = held_write[1] ? held_word_q : writeback_word;
  assign bank0_write_data0 = held_write[0] ? held_data0_q : result0;
  assign bank0_write_data1 = held_write[0] ? held_data1_q : result1;
  assign bank1_write_data0 = held_write[1] ? held_data0_q : result0;
  assign bank1_write_data1 = held_write[1] ? held_data1_q : result1;

  // a power-up state is arbitrary, so the checks start once the internal reset has acted
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_on <= 1'b1;
    end
  end

  // schedule checks
  always_ff @(posedge clk) begin
    if (checks_on && reset_n) begin
      assert (!(allocate && allocate_busy))
        else $error("slot allocated while busy");
      assert (match_q == match_now)
        else $error("early tag match out of step");
      assert (!(held_q && bank_read[held_bank_q]))
        else $error("held lag write-back waits a second cycle");
      assert (!(held_q && writeback && (writeback_bank == held_bank_q)))
        else $error("two lag write-backs to one bank");
      assert (!(miss_read && !allocate_pair[0] && bank_write[0]))
        else $error("lag bank 0 read and write in one cycle");
      assert (!(miss_read && allocate_pair[0] && bank_write[1]))
        else $error("lag bank 1 read and write in one cycle");
      assert (((busy_q & current_q & match_q) & ((busy_q & current_q & match_q) - 1'b1)) == '0)
        else $error("two current slots for one pair");
      assert ((low_write & high_write) == '0)
        else $error("two writes into one slot");
      assert (((low_write | high_write) & ~busy_q) == '0)
        else $error("write into a free slot");
      assert (!(writeback && !busy_q[writeback_slot]))
        else $error("write-back of a free slot");
    end
  end

endmodule
