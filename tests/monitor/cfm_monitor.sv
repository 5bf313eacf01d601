module cfm_monitor #(
  parameter int SLOTS = 10
) (
  input logic clk,
  input logic reset_n,

  // ports
  input logic in_valid,
  input logic in_ready,
  input logic [63:0] in_data,
  input logic out_valid,
  input logic out_ready,

  // issue
  input logic issue,
  input logic sample_issue,
  input logic angle_last,
  input logic frame_last,
  input logic [8:0] pair,
  input logic [10:0] tile_size,
  input logic head_valid,
  input logic needs_slot,
  input logic bank_conflict,

  // slot allocation and release
  input logic allocate,
  input logic [1:0] allocate_kind,
  input logic [$clog2(SLOTS)-1:0] allocate_slot,
  input logic allocate_busy,
  input logic [SLOTS-1:0] released,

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

  localparam int SLOT_WRITEBACK = 0;
  localparam int SLOT_STATUS = 2;
  localparam int SAME = 0;
  localparam int NEXT = 1;
  localparam int LATER = 2;

  // without backpressure the packer takes a result or status slot at most this many edges after allocation
  localparam int TAKE_LIMIT = 6;

  typedef struct {
    longint edge_number;
    longint refused_holds;
    longint drain_holds;
    int kind;
  } accept_t;

  typedef struct {
    longint edge_number;
    longint refused_holds;
    longint drain_holds;
    int word;
  } sample_t;

  typedef struct {
    longint edge_number;
    int word;
  } read_t;

  // write ports W0 to W3 against read ports R0 to R3, by edges from write to read
  longint pair_count[4][4][3];
  longint tile8_count[4][4][3];
  int last_low[SLOTS];
  int last_high[SLOTS];
  longint last_low_at[SLOTS];
  longint last_high_at[SLOTS];
  bit last_low_tile8[SLOTS];
  bit last_high_tile8[SLOTS];

  accept_t accepted[$];
  sample_t compound_pending[2][$];
  read_t lag_pending[4][$];

  // slot occupants
  longint allocated_at[SLOTS];
  int slot_kind[SLOTS];
  longint refused_at_allocation[SLOTS];
  longint released_at[SLOTS];
  int released_kind[SLOTS];
  longint stored_read_at[SLOTS];
  bit slot_tile8[SLOTS];

  // bit k is set when the issue k edges back was made with 8-pixel tiles
  bit [7:0] issue_tile8 = '0;

  bit started = 1'b0;
  longint edge_number = 0;

  // output backpressure and its drain
  bit refused;
  bit holding;
  longint refused_edges = 0;
  longint refused_holds = 0;
  longint drain_holds = 0;
  longint last_take = -1;
  bit last_take_held = 1'b0;
  longint held_slots = 0;
  longint unexcused_slots = 0;

  // slot waits of the engine, and how close each hazard came
  longint slot_waits = 0;
  longint writeback_slack = -1;
  longint fill_margin = -1;
  longint fill_meets_read = 0;

  longint compound_samples = 0;
  longint compound_final = 0;
  longint compound_dropped = 0;
  longint compound_unexpected = 0;
  longint compound_raw_max = 0;
  longint compound_drains_max = 0;
  longint compound_drains_at = -1;
  longint compound_judged_max = 0;
  longint compound_judged_at = -1;
  longint compound_clean_max = 0;
  longint compound_clean = 0;

  longint lag_reads = 0;
  longint lag_final = 0;
  longint lag_dropped = 0;
  longint lag_other_writes = 0;
  longint lag_max = 0;

  longint order_errors = 0;
  longint port_errors = 0;
  longint status_r3_dropped = 0;

  function automatic void count_read(int writer, int reader, longint delay, bit tile8);
    automatic int bin = delay == 0 ? SAME : (delay == 1 ? NEXT : LATER);
    if (writer < 0 || delay < 0) begin
      port_errors++;
    end else begin
      pair_count[writer][reader][bin]++;
      if (tile8) tile8_count[writer][reader][bin]++;
    end
  endfunction

  function automatic void forget_slots();
    foreach (allocated_at[s]) begin
      allocated_at[s] = -1;
      slot_kind[s] = -1;
      refused_at_allocation[s] = 0;
      released_at[s] = -1;
      released_kind[s] = -1;
      stored_read_at[s] = -1;
      slot_tile8[s] = 1'b0;
    end
    issue_tile8 = '0;
    last_take = -1;
    last_take_held = 1'b0;
  endfunction

  initial begin
    foreach (last_low[s]) last_low[s] = -1;
    foreach (last_high[s]) last_high[s] = -1;
    foreach (last_low_at[s]) last_low_at[s] = -1;
    foreach (last_high_at[s]) last_high_at[s] = -1;
    forget_slots();
  end

  always @(posedge clk) begin
    if (!reset_n) started = 1'b1;

    if (started) begin
      edge_number++;
      issue_tile8 = {issue_tile8[6:0], issue && tile_size == 11'd8};

      // a beat refused at the output port is backpressure, and the head beat is held by it (or by the drain
      // after it) when it waits only for a result or status slot that the packer has kept past TAKE_LIMIT
      refused = out_valid && !out_ready;
      holding = 1'b0;
      if (head_valid && needs_slot && allocate_busy) begin
        if (slot_kind[allocate_slot] != SLOT_WRITEBACK && allocated_at[allocate_slot] >= 0
            && edge_number - allocated_at[allocate_slot] > TAKE_LIMIT) begin
          holding = !bank_conflict;
        end else begin
          slot_waits++;
        end
      end

      // compound writes against the samples issued before them
      for (int b = 0; b < 2; b++) begin
        if (compound_enable[b] && compound_write[b]) begin
          if (compound_pending[b].size() == 0 || compound_pending[b][0].word != int'(compound_address[b])) begin
            compound_unexpected++;
          end else begin
            automatic sample_t p = compound_pending[b].pop_front();
            automatic longint raw = edge_number - p.edge_number;
            automatic longint drains = raw - p.refused_holds;
            automatic longint judged = drains - p.drain_holds;
            compound_samples++;
            if (raw > compound_raw_max) compound_raw_max = raw;
            if (drains > compound_drains_max) begin
              compound_drains_max = drains;
              compound_drains_at = p.edge_number;
            end
            if (judged > compound_judged_max) begin
              compound_judged_max = judged;
              compound_judged_at = p.edge_number;
            end
            if (p.refused_holds == 0 && p.drain_holds == 0) begin
              compound_clean++;
              if (raw > compound_clean_max) compound_clean_max = raw;
            end
          end
        end
      end

      // issue takes the oldest beat of the input buffer, held edges counted from its acceptance on
      if (issue) begin
        if (accepted.size() == 0) begin
          order_errors++;
        end else begin
          automatic accept_t a = accepted.pop_front();
          if ((a.kind == 0) != sample_issue) order_errors++;
          if (sample_issue && !angle_last) begin
            compound_pending[pair[0]].push_back('{a.edge_number, refused_holds - a.refused_holds,
                                                  drain_holds - a.drain_holds, int'(pair[8:1])});
          end
          if (sample_issue && angle_last) compound_final++;
        end
      end

      if (in_valid && in_ready) accepted.push_back('{edge_number, refused_holds, drain_holds, int'(in_data[63:62])});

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
          count_read(2, 0, 0, issue_tile8[2] && issue_tile8[6]);
          count_read(3, 1, 0, issue_tile8[2] && issue_tile8[6]);
        end else begin
          if ($countones(operand_slots) != 1) port_errors++;
          for (int s = 0; s < SLOTS; s++) begin
            if (operand_slots[s]) begin
              count_read(last_low[s], 0, edge_number - last_low_at[s], issue_tile8[2] && last_low_tile8[s]);
              count_read(last_high[s], 1, edge_number - last_high_at[s], issue_tile8[2] && last_high_tile8[s]);
              if (result_write && int'(result_slot) == s) port_errors++;
              stored_read_at[s] = edge_number;
            end
          end
        end
      end

      // packer (R2, R3)
      if (head_release) begin
        if ($countones(head_slots) != 1) port_errors++;
        if (result_write && (head_slots[result_slot])) begin
          count_read(2, 2, 0, slot_tile8[result_slot] && issue_tile8[6]);
          count_read(3, 3, 0, slot_tile8[result_slot] && issue_tile8[6]);
        end else begin
          for (int s = 0; s < SLOTS; s++) begin
            if (head_slots[s]) begin
              count_read(last_low[s], 2, edge_number - last_low_at[s], slot_tile8[s] && last_low_tile8[s]);
              if (head_kind == 2'(SLOT_STATUS)) begin
                status_r3_dropped++;
              end else begin
                count_read(last_high[s], 3, edge_number - last_high_at[s], slot_tile8[s] && last_high_tile8[s]);
              end
            end
          end
        end

        // a slot taken late must follow a refused beat, or come right behind another late slot, else the
        // packer kept it without backpressure
        for (int s = 0; s < SLOTS; s++) begin
          if (head_slots[s] && allocated_at[s] >= 0) begin
            automatic bit held = edge_number - allocated_at[s] > TAKE_LIMIT;
            if (held) begin
              held_slots++;
              if (refused_edges == refused_at_allocation[s] && !(last_take_held && last_take == edge_number - 1))
                unexcused_slots++;
            end
            last_take = edge_number;
            last_take_held = held;
          end
        end
      end

      // register file writes, W0 and W1 together on a fill or status word
      if (fill || status_write) begin
        if (stored_read_at[fill_slot] >= 0) begin
          automatic longint margin = edge_number - stored_read_at[fill_slot];
          if (margin == 0) fill_meets_read++;
          if (fill_margin < 0 || margin < fill_margin) fill_margin = margin;
          stored_read_at[fill_slot] = -1;
        end
        last_low[fill_slot] = 0;
        last_high[fill_slot] = 1;
        last_low_at[fill_slot] = edge_number;
        last_high_at[fill_slot] = edge_number;
        last_low_tile8[fill_slot] = issue_tile8[1];
        last_high_tile8[fill_slot] = issue_tile8[1];
      end
      if (result_write) begin
        last_low[result_slot] = 2;
        last_high[result_slot] = 3;
        last_low_at[result_slot] = edge_number;
        last_high_at[result_slot] = edge_number;
        last_low_tile8[result_slot] = issue_tile8[6];
        last_high_tile8[result_slot] = issue_tile8[6];
      end

      // slot release and allocation
      for (int s = 0; s < SLOTS; s++) begin
        if (released[s]) begin
          released_at[s] = edge_number;
          released_kind[s] = slot_kind[s];
        end
      end
      if (allocate) begin
        if (released_kind[allocate_slot] == SLOT_WRITEBACK) begin
          automatic longint slack = edge_number - released_at[allocate_slot];
          if (writeback_slack < 0 || slack < writeback_slack) writeback_slack = slack;
        end
        allocated_at[allocate_slot] = edge_number;
        slot_tile8[allocate_slot] = issue_tile8[0];
        slot_kind[allocate_slot] = int'(allocate_kind);
        refused_at_allocation[allocate_slot] = refused_edges;
      end

      if (refused) refused_edges++;
      if (holding && refused) refused_holds++;
      if (holding && !refused) drain_holds++;

      // reset discards every beat, write and slot in flight
      if (!reset_n) begin
        compound_dropped += longint'(accepted.size() + compound_pending[0].size() + compound_pending[1].size());
        accepted.delete();
        compound_pending[0].delete();
        compound_pending[1].delete();
        foreach (lag_pending[m]) begin
          lag_dropped += longint'(lag_pending[m].size());
          lag_pending[m].delete();
        end
        forget_slots();
      end
    end
  end

  final begin
    automatic longint compound_lost = longint'(compound_pending[0].size() + compound_pending[1].size());
    automatic longint lag_lost = 0;
    foreach (lag_pending[m]) lag_lost += longint'(lag_pending[m].size());

    for (int w = 0; w < 4; w++)
      for (int r = 0; r < 4; r++)
        if (w % 2 == r % 2) begin
          $display("monitor pair W%0d R%0d same %0d next %0d later %0d", w, r, pair_count[w][r][SAME],
                   pair_count[w][r][NEXT], pair_count[w][r][LATER]);
          $display("monitor pair8 W%0d R%0d same %0d next %0d later %0d", w, r, tile8_count[w][r][SAME],
                   tile8_count[w][r][NEXT], tile8_count[w][r][LATER]);
        end
    $display("monitor compound samples %0d max %0d max_at %0d drains %0d drains_at %0d raw %0d clean %0d clean_max %0d lost %0d unexpected %0d final %0d dropped %0d",
             compound_samples, compound_judged_max, compound_judged_at, compound_drains_max, compound_drains_at,
             compound_raw_max, compound_clean, compound_clean_max, compound_lost, compound_unexpected,
             compound_final, compound_dropped);
    $display("monitor lag reads %0d max %0d lost %0d final %0d other %0d dropped %0d", lag_reads, lag_max,
             lag_lost, lag_final, lag_other_writes, lag_dropped);
    $display("monitor slots waits %0d refused %0d refused_holds %0d drain_holds %0d held %0d unexcused %0d writeback_slack %0d fill_margin %0d fill_meets_read %0d",
             slot_waits, refused_edges, refused_holds, drain_holds, held_slots, unexcused_slots, writeback_slack,
             fill_margin, fill_meets_read);
    $display("monitor ports errors %0d order %0d status_r3 %0d", port_errors, order_errors, status_r3_dropped);
  end

endmodule
