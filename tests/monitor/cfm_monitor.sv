module cfm_monitor #(
  parameter int SLOTS = 10
) (
  input logic clk,
  input logic reset_n,

  // ports
  input logic in_valid,
  input logic in_ready,
  input logic [63:0] in_data,
  input logic out_ready,

  // issue
  input logic issue,
  input logic sample_issue,
  input logic angle_last,
  input logic frame_last,
  input logic [8:0] pair,
  input logic [10:0] tile_size,

  // SRAM pins, compound bank 0 and 1, then lag bank 0 pixel 0 and 1, lag bank 1 pixel 0 and 1
  input logic [1:0] compound_enable,
  input logic [1:0] compound_write,
  input logic [1:0][7:0] compound_address,
  input logic [3:0] lag_enable,
  input logic [3:0] lag_write,
  input logic [3:0][7:0] lag_address,

  // register file ports
  input logic fill,
  input logic status_write,
  input logic [$clog2(SLOTS)-1:0] fill_slot,
  input logic result_write,
  input logic [$clog2(SLOTS)-1:0] result_slot,
  input logic operand_load,
  input logic frame_first,
  input logic operand_forward,
  input logic [SLOTS-1:0] operand_slots,
  input logic [SLOTS-1:0] head_slots,
  input logic head_release,
  input logic [1:0] head_kind
);

  localparam int SLOT_STATUS = 2;
  localparam int SAME = 0;
  localparam int STORED = 1;

  typedef struct {
    longint edge_number;
    longint out_low;
    longint any_low;
    int kind;
  } accept_t;

  typedef struct {
    longint edge_number;
    longint out_low;
    longint any_low;
    int word;
  } sample_t;

  typedef struct {
    longint edge_number;
    int word;
  } read_t;

  // write ports W0 to W3 against read ports R0 to R3
  longint pair_count[4][4][2];
  int last_low[SLOTS];
  int last_high[SLOTS];

  accept_t accepted[$];
  sample_t compound_pending[2][$];
  read_t lag_pending[4][$];

  bit started = 1'b0;
  longint edge_number = 0;
  longint out_low = 0;
  longint any_low = 0;
  longint tile8_issues = 0;

  longint compound_samples = 0;
  longint compound_final = 0;
  longint compound_dropped = 0;
  longint compound_unexpected = 0;
  longint compound_raw_max = 0;
  longint compound_out_max = 0;
  longint compound_any_max = 0;
  longint compound_clean_max = 0;
  longint compound_clean = 0;
  longint compound_over = 0;

  longint lag_reads = 0;
  longint lag_final = 0;
  longint lag_dropped = 0;
  longint lag_other_writes = 0;
  longint lag_max = 0;
  longint lag_over = 0;

  longint order_errors = 0;
  longint port_errors = 0;
  longint fill_beside_read = 0;
  longint status_r3_dropped = 0;

  function automatic void count_stored(int writer, int reader);
    if (writer < 0) port_errors++;
    else pair_count[writer][reader][STORED]++;
  endfunction

  initial begin
    foreach (last_low[s]) last_low[s] = -1;
    foreach (last_high[s]) last_high[s] = -1;
  end

  always @(posedge clk) begin
    if (!reset_n) started = 1'b1;

    if (started) begin
      edge_number++;
      if (!out_ready) out_low++;
      if (!out_ready || !in_ready) any_low++;

      // compound writes against the samples issued before them
      for (int b = 0; b < 2; b++) begin
        if (compound_enable[b] && compound_write[b]) begin
          if (compound_pending[b].size() == 0 || compound_pending[b][0].word != int'(compound_address[b])) begin
            compound_unexpected++;
          end else begin
            automatic sample_t p = compound_pending[b].pop_front();
            automatic longint raw = edge_number - p.edge_number;
            automatic longint excluded = raw - (out_low - p.out_low);
            automatic longint judged = raw - (any_low - p.any_low);
            compound_samples++;
            if (raw > compound_raw_max) compound_raw_max = raw;
            if (excluded > compound_out_max) compound_out_max = excluded;
            if (judged > compound_any_max) compound_any_max = judged;
            if (any_low == p.any_low) begin
              compound_clean++;
              if (raw > compound_clean_max) compound_clean_max = raw;
            end
            if (judged > 6) compound_over++;
          end
        end
      end

      // issue takes the oldest beat of the input buffer
      if (issue) begin
        if (accepted.size() == 0) begin
          order_errors++;
        end else begin
          automatic accept_t a = accepted.pop_front();
          if ((a.kind == 0) != sample_issue) order_errors++;
          if (sample_issue && !angle_last) begin
            compound_pending[pair[0]].push_back('{a.edge_number, a.out_low, a.any_low, int'(pair[8:1])});
          end
          if (sample_issue && angle_last) compound_final++;
        end
        if (sample_issue && tile_size == 11'd8) tile8_issues++;
      end

      if (in_valid && in_ready) accepted.push_back('{edge_number, out_low, any_low, int'(in_data[63:62])});

      // lag reads and their write-backs, per macro
      for (int m = 0; m < 4; m++) begin
        if (lag_enable[m] && lag_write[m]) begin
          automatic int found = -1;
          foreach (lag_pending[m][k]) begin
            if (found < 0 && lag_pending[m][k].word == int'(lag_address[m])) found = k;
          end
          if (found < 0) begin
            lag_other_writes++;
          end else begin
            automatic longint latency = edge_number - lag_pending[m][found].edge_number;
            lag_pending[m].delete(found);
            if (latency > lag_max) lag_max = latency;
            if (latency > 8) lag_over++;
          end
        end else if (lag_enable[m]) begin
          if (!(sample_issue && angle_last)) order_errors++;
          if (frame_last) begin
            if (m % 2 == 0) lag_final++;
          end else begin
            lag_pending[m].push_back('{edge_number, int'(lag_address[m])});
            if (m % 2 == 0) lag_reads++;
          end
        end
      end

      // lane operands (R0, R1), read before this edge's writes land
      if (operand_load && !frame_first) begin
        if (operand_forward) begin
          if (!(result_write && operand_slots[result_slot])) port_errors++;
          pair_count[2][0][SAME]++;
          pair_count[3][1][SAME]++;
        end else begin
          if ($countones(operand_slots) != 1) port_errors++;
          for (int s = 0; s < SLOTS; s++) begin
            if (operand_slots[s]) begin
              count_stored(last_low[s], 0);
              count_stored(last_high[s], 1);
              if (result_write && int'(result_slot) == s) port_errors++;
              if ((fill || status_write) && int'(fill_slot) == s) fill_beside_read++;
            end
          end
        end
      end

      // packer (R2, R3)
      if (head_release) begin
        if ($countones(head_slots) != 1) port_errors++;
        if (result_write && (head_slots[result_slot])) begin
          pair_count[2][2][SAME]++;
          pair_count[3][3][SAME]++;
        end else begin
          for (int s = 0; s < SLOTS; s++) begin
            if (head_slots[s]) begin
              count_stored(last_low[s], 2);
              if (head_kind == 2'(SLOT_STATUS)) status_r3_dropped++;
              else count_stored(last_high[s], 3);
            end
          end
        end
      end

      // register file writes, W0 and W1 together on a fill or status word
      if (fill || status_write) begin
        last_low[fill_slot] = 0;
        last_high[fill_slot] = 1;
      end
      if (result_write) begin
        last_low[result_slot] = 2;
        last_high[result_slot] = 3;
      end

      // reset discards every beat and write in flight
      if (!reset_n) begin
        compound_dropped += longint'(accepted.size() + compound_pending[0].size() + compound_pending[1].size());
        accepted.delete();
        compound_pending[0].delete();
        compound_pending[1].delete();
        foreach (lag_pending[m]) begin
          lag_dropped += longint'(lag_pending[m].size());
          lag_pending[m].delete();
        end
      end
    end
  end

  final begin
    automatic longint compound_lost = longint'(compound_pending[0].size() + compound_pending[1].size());
    automatic longint lag_lost = 0;
    foreach (lag_pending[m]) lag_lost += longint'(lag_pending[m].size());

    $display("monitor tile8 %0d", tile8_issues);
    for (int w = 0; w < 4; w++)
      for (int r = 0; r < 4; r++)
        if (w % 2 == r % 2)
          $display("monitor pair W%0d R%0d same %0d stored %0d", w, r, pair_count[w][r][SAME],
                   pair_count[w][r][STORED]);
    $display("monitor compound samples %0d max %0d raw %0d out %0d clean %0d clean_max %0d over %0d lost %0d unexpected %0d final %0d dropped %0d",
             compound_samples, compound_any_max, compound_raw_max, compound_out_max, compound_clean,
             compound_clean_max, compound_over, compound_lost, compound_unexpected, compound_final,
             compound_dropped);
    $display("monitor lag reads %0d max %0d over %0d lost %0d final %0d other %0d dropped %0d", lag_reads, lag_max,
             lag_over, lag_lost, lag_final, lag_other_writes, lag_dropped);
    $display("monitor ports errors %0d order %0d fill_beside_read %0d status_r3 %0d", port_errors, order_errors,
             fill_beside_read, status_r3_dropped);
  end

endmodule
