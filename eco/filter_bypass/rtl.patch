--- a/rtl/cfm_correlator_lane.sv
+++ b/rtl/cfm_correlator_lane.sv
@@ -7,6 +7,7 @@
   input  logic [14:0]  x_i,
   input  logic [14:0]  x_q,
   input  logic         filter_load,
+  input  logic         filter_bypass,
   input  logic         product_load,
   input  logic         round_load,
   input  logic         result_load,
@@ -152,8 +153,14 @@
   logic [29:0] filter_x;
   logic [65:0] filter_accumulators;
 
-  assign difference_i = {operand_x_i[14], operand_x_i} - {operand_word[14], operand_word[14:0]};
-  assign difference_q = {operand_x_q[14], operand_x_q} - {operand_word[29], operand_word[29:15]};
+  logic [14:0] previous_i;
+  logic [14:0] previous_q;
+
+  // the bypass clears x[n-1], so that y = x in every frame
+  assign previous_i = operand_word[14:0] & ~{15{filter_bypass}};
+  assign previous_q = operand_word[29:15] & ~{15{filter_bypass}};
+  assign difference_i = {operand_x_i[14], operand_x_i} - {previous_i[14], previous_i};
+  assign difference_q = {operand_x_q[14], operand_x_q} - {previous_q[14], previous_q};
 
   always_ff @(posedge filter_clk) begin
     filter_y_i <= difference_i;
--- a/rtl/cfm_input.sv
+++ b/rtl/cfm_input.sv
@@ -36,6 +36,7 @@
   output logic operand_load,
   output logic frame_first,
   output logic filter_load,
+  output logic filter_bypass,
   output logic product_load,
   output logic round_load,
   output logic result_load,
@@ -56,7 +57,7 @@
   output logic status_write,
   output logic fill_bank,
   output logic [SLOT_BITS-1:0] fill_slot,
-  output logic [110:0] status_word,
+  output logic [111:0] status_word,
   output logic operand_forward,
   output logic [SLOTS-1:0] operand_slots,
   output logic result_write,
@@ -160,6 +161,7 @@
   logic [3:0] angle_count_q;
   logic [4:0] frame_count_q;
   logic [10:0] tile_size_q;
+  logic filter_mode_q;
 
   // position
   logic [8:0] pair_q;
@@ -250,17 +252,19 @@
   logic [3:0] angle_count_next;
   logic [4:0] frame_count_next;
   logic [10:0] tile_size_next;
+  logic filter_mode_next;
 
   assign register_number = head[59:56];
   assign value = head[31:0];
   assign config_write = head_kind == KIND_CONFIG;
-  assign register_known = register_number <= 4'd4;
+  assign register_known = register_number <= 4'd5;
 
   always_comb begin
     case (register_number)
       4'd2: value_legal = (value >= 32'd1) && (value <= 32'd8);
       4'd3: value_legal = (value >= 32'd4) && (value <= 32'd16);
       4'd4: value_legal = !value[0] && (value >= 32'd8) && (value <= 32'd1024);
+      4'd5: value_legal = value <= 32'd1;
       default: value_legal = 1'b1;
     endcase
   end
@@ -272,6 +276,7 @@
   assign angle_count_next = (config_accepted && register_number == 4'd2) ? value[3:0] : angle_count_q;
   assign frame_count_next = (config_accepted && register_number == 4'd3) ? value[4:0] : frame_count_q;
   assign tile_size_next = (config_accepted && register_number == 4'd4) ? value[10:0] : tile_size_q;
+  assign filter_mode_next = (config_accepted && register_number == 4'd5) ? value[0] : filter_mode_q;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -280,12 +285,14 @@
       angle_count_q <= 4'd1;
       frame_count_q <= 5'd4;
       tile_size_q <= 11'd8;
+      filter_mode_q <= 1'b0;
     end else if (status_issue) begin
       weights0_q <= weights0_next;
       weights1_q <= weights1_next;
       angle_count_q <= angle_count_next;
       frame_count_q <= frame_count_next;
       tile_size_q <= tile_size_next;
+      filter_mode_q <= filter_mode_next;
     end
   end
 
@@ -310,9 +317,9 @@
   assign weight = weight_q;
 
   // status word, written into its slot at the next edge
-  logic [110:0] status_next;
+  logic [111:0] status_next;
   logic status_clk;
-  logic [110:0] status_word_q;
+  logic [111:0] status_word_q;
 
   assign status_next[31:0] = weights0_next;
   assign status_next[63:32] = weights1_next;
@@ -327,6 +334,7 @@
   assign status_next[105:104] = head_kind;
   assign status_next[109:106] = config_write ? register_number : 4'd0;
   assign status_next[110] = tile_open;
+  assign status_next[111] = filter_mode_next;
 
   cfm_clock_gate u_status_gate (
     .clk(clk),
@@ -371,6 +379,7 @@
   logic edge1_sample_q;
   logic edge1_status_q;
   logic edge1_lag_q;
+  logic edge1_bypass_q;
   logic edge1_fill_q;
   logic edge1_hit_q;
   logic edge1_use_partial_q;
@@ -382,6 +391,7 @@
 
   logic edge2_sample_q;
   logic edge2_lag_q;
+  logic edge2_bypass_q;
   logic edge2_forward_q;
   logic edge2_frame_first_q;
   logic edge2_final_frame_q;
@@ -390,6 +400,7 @@
   logic [SLOTS-1:0] edge2_operand_slots_q;
 
   logic edge3_lag_q;
+  logic edge3_bypass_q;
   logic edge3_final_frame_q;
   logic [8:0] edge3_pair_q;
   logic [SLOT_BITS-1:0] edge3_slot_q;
@@ -447,6 +458,7 @@
     edge1_use_partial_q <= ~angle_zero;
     edge1_frame_first_q <= frame_zero;
     edge1_final_frame_q <= frame_last;
+    edge1_bypass_q <= filter_mode_q;
     edge1_pair_q <= pair_q;
     edge1_slot_q <= allocate_slot;
     edge1_operand_slots_q <= (lookup & hit) ? hit_slots : allocate_onehot;
@@ -454,11 +466,13 @@
     edge2_forward_q <= edge1_hit_q & edge5_lag_q & edge1_operand_slots_q[edge5_slot_q];
     edge2_frame_first_q <= edge1_frame_first_q;
     edge2_final_frame_q <= edge1_final_frame_q;
+    edge2_bypass_q <= edge1_bypass_q;
     edge2_pair_q <= edge1_pair_q;
     edge2_slot_q <= edge1_slot_q;
     edge2_operand_slots_q <= edge1_operand_slots_q;
 
     edge3_final_frame_q <= edge2_final_frame_q;
+    edge3_bypass_q <= edge2_bypass_q;
     edge3_pair_q <= edge2_pair_q;
     edge3_slot_q <= edge2_slot_q;
 
@@ -499,6 +513,7 @@
 
   // edges 4 to 7: correlator stages and result
   assign filter_load = edge3_lag_q;
+  assign filter_bypass = edge3_bypass_q;
   assign product_load = edge4_lag_q;
   assign round_load = edge5_lag_q;
   assign result_load = edge6_lag_q;
--- a/rtl/cfm_lag_file.sv
+++ b/rtl/cfm_lag_file.sv
@@ -25,7 +25,7 @@
   input  logic status_write,
   input  logic fill_bank,
   input  logic [SLOT_BITS-1:0] fill_slot,
-  input  logic [110:0] status_word,
+  input  logic [111:0] status_word,
 
   // lane operands (R0, R1)
   input  logic operand_forward,
@@ -207,7 +207,7 @@
   end
 
   // slot entries, written through one gate per slot
-  assign low_data0 = status_write ? {17'd0, status_word} : (fill_bank ? bank1_read_data0 : bank0_read_data0);
+  assign low_data0 = status_write ? {16'd0, status_word} : (fill_bank ? bank1_read_data0 : bank0_read_data0);
   assign low_data1 = fill_bank ? bank1_read_data1 : bank0_read_data1;
 
   for (genvar s = 0; s < SLOTS; s++) begin : slot
--- a/rtl/cfm_output_packer.sv
+++ b/rtl/cfm_output_packer.sv
@@ -85,7 +85,7 @@
 
   always_comb begin
     if (head_kind == SLOT_STATUS) begin
-      stored_beat = {2'b01, 31'd0, head_data0[110:0]};
+      stored_beat = {2'b01, 30'd0, head_data0[111:0]};
     end else begin
       stored_beat = {2'b00, head_last, head_pair, head_sums1, head_data0[127:62]};
     end
--- a/rtl/jewelry_cfm.sv
+++ b/rtl/jewelry_cfm.sv
@@ -57,6 +57,7 @@
   logic operand_load;
   logic frame_first;
   logic filter_load;
+  logic filter_bypass;
   logic product_load;
   logic round_load;
   logic result_load;
@@ -75,7 +76,7 @@
   logic status_write;
   logic fill_bank;
   logic [SLOT_BITS-1:0] fill_slot;
-  logic [110:0] status_word;
+  logic [111:0] status_word;
   logic operand_forward;
   logic [SLOTS-1:0] operand_slots;
   logic result_write;
@@ -115,6 +116,7 @@
     .operand_load(operand_load),
     .frame_first(frame_first),
     .filter_load(filter_load),
+    .filter_bypass(filter_bypass),
     .product_load(product_load),
     .round_load(round_load),
     .result_load(result_load),
@@ -225,6 +227,7 @@
     .x_i(sum0_i),
     .x_q(sum0_q),
     .filter_load(filter_load),
+    .filter_bypass(filter_bypass),
     .product_load(product_load),
     .round_load(round_load),
     .result_load(result_load),
@@ -241,6 +244,7 @@
     .x_i(sum1_i),
     .x_q(sum1_q),
     .filter_load(filter_load),
+    .filter_bypass(filter_bypass),
     .product_load(product_load),
     .round_load(round_load),
     .result_load(result_load),
