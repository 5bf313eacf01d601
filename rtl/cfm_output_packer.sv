module cfm_output_packer #(
  parameter int SLOTS = 8,
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic clk,
  input  logic scan_en,
  input  logic reset_n,

  // output slots in allocation order
  input  logic push,
  input  logic [SLOT_BITS-1:0] push_slot,

  // head slot (R2, R3)
  output logic [SLOTS-1:0] head_slots,
  output logic head_release,
  input  logic [127:0] head_data0,
  input  logic [65:0] head_sums1,
  input  logic head_ready,
  input  logic [1:0] head_kind,
  input  logic [8:0] head_pair,
  input  logic head_last,

  // lane results being written (W2, W3), one-hot by slot
  input  logic [SLOTS-1:0] result_slots,
  input  logic [65:0] result_sums0,
  input  logic [65:0] result_sums1,

  // estimator port
  input  logic out_valid,
  input  logic out_ready,
  output logic stage_valid,
  output logic [143:0] out_data
);

  localparam logic [1:0] SLOT_STATUS = 2'd2;

  // order queue, head first
  logic [SLOTS-1:0][SLOTS-1:0] queue_q;
  logic [SLOTS-1:0][SLOTS-1:0] queue_shifted;
  logic [SLOT_BITS:0] queue_count_q;
  logic [SLOTS-1:0] push_onehot;
  logic head_present;
  logic forward;
  logic take;

  assign push_onehot = SLOTS'(1) << push_slot;
  assign head_slots = queue_q[0];
  assign head_present = queue_count_q != '0;
  assign queue_shifted = queue_q >> SLOTS;

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (take) begin
        if (push && (queue_count_q == (SLOT_BITS + 1)'(i + 1))) begin
          queue_q[i] <= push_onehot;
        end else begin
          queue_q[i] <= queue_shifted[i];
        end
      end else if (push && (queue_count_q == (SLOT_BITS + 1)'(i))) begin
        queue_q[i] <= push_onehot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_count_q <= '0;
    end else if (push && !take) begin
      queue_count_q <= queue_count_q + 1'b1;
    end else if (take && !push) begin
      queue_count_q <= queue_count_q - 1'b1;
    end
  end

  // head beat, stored in its slot or forwarded as it is written
  logic second_valid_q;
  logic [143:0] stored_beat;
  logic [143:0] forward_beat;
  logic [143:0] beat;

  assign forward = |(result_slots & head_slots);
  assign take = head_present & ~second_valid_q & (head_ready | forward);
  assign head_release = take;

  always_comb begin
    if (head_kind == SLOT_STATUS) begin
      stored_beat = {2'b01, 30'd0, head_data0[111:0]};
    end else begin
      stored_beat = {2'b00, head_last, head_pair, head_sums1, head_data0[127:62]};
    end
  end

  assign forward_beat = {2'b00, head_last, head_pair, result_sums1, result_sums0};

  always_comb begin
    if (forward) begin
      beat = forward_beat;
    end else begin
      beat = stored_beat;
    end
  end

  // output stage, two entries, the head one driving the port
  logic taken;
  logic head_load;
  logic second_load;
  logic head_clk;
  logic second_clk;
  logic [143:0] head_q;
  logic [143:0] second_q;

  assign taken = out_valid & out_ready;
  assign head_load = (take & (~stage_valid | taken)) | (taken & second_valid_q);
  assign second_load = take & stage_valid & ~taken;

  cfm_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  cfm_clock_gate u_second_gate (
    .clk(clk),
    .enable(second_load),
    .scan_en(scan_en),
    .gated_clk(second_clk)
  );

  // the forwarded beat enters the head entry through the last select only
  logic [143:0] head_next;

  always_comb begin
    if (forward && !second_valid_q) begin
      head_next = forward_beat;
    end else if (second_valid_q) begin
      head_next = second_q;
    end else begin
      head_next = stored_beat;
    end
  end

  always_ff @(posedge head_clk) begin
    head_q <= head_next;
  end

  always_ff @(posedge second_clk) begin
    second_q <= beat;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
      second_valid_q <= 1'b0;
    end else begin
      stage_valid <= second_valid_q | take | (stage_valid & ~taken);
      second_valid_q <= (second_valid_q & ~taken) | second_load;
    end
  end

  assign out_data = head_q;

  // a power-up state is arbitrary, so the checks start once the internal reset has acted
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_on <= 1'b1;
    end
  end

  // packer checks
  always_ff @(posedge clk) begin
    if (checks_on && reset_n) begin
      assert (!(take && second_valid_q))
        else $error("output stage loaded while full");
      assert (!(push && !take && (queue_count_q == (SLOT_BITS + 1)'(SLOTS))))
        else $error("order queue overflow");
      assert (!(taken && !stage_valid))
        else $error("beat taken from an empty output stage");
    end
  end

endmodule
