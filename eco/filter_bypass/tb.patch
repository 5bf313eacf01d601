--- a/tb/cfm_model.sv
+++ b/tb/cfm_model.sv
@@ -20,6 +20,7 @@
     bit [31:0] angles;
     bit [31:0] frames;
     bit [31:0] tile_pixels;
+    bit [31:0] filter_mode;
 
     // position of the next sample beat
     int pair;
@@ -39,6 +40,7 @@
     longint r0[MaxPixels];
 
     bit [143:0] expected[$];
+    longint bypassed = 0;
 
     function new();
       reset();
@@ -50,6 +52,7 @@
       angles = 1;
       frames = 4;
       tile_pixels = 8;
+      filter_mode = 0;
       pair = 0;
       angle = 0;
       frame = 0;
@@ -86,6 +89,7 @@
         4'd2: return value >= 1 && value <= 8;
         4'd3: return value >= 4 && value <= 16;
         4'd4: return value >= 8 && value <= 1024 && !value[0];
+        4'd5: return value <= 1;
         default: return 1'b0;
       endcase
     endfunction
@@ -110,14 +114,15 @@
       word[105:104] = kind;
       word[109:106] = number;
       word[110] = tile_open();
+      word[111] = filter_mode[0];
       word[143:142] = 2'd1;
       return word;
     endfunction
 
     function void configure(bit [3:0] number, bit [31:0] value);
       bit [3:0] errors = '0;
-      errors[ErrorUnknown] = number > 4;
-      errors[ErrorRange] = number <= 4 && !legal(number, value);
+      errors[ErrorUnknown] = number > 5;
+      errors[ErrorRange] = number <= 5 && !legal(number, value);
       errors[ErrorInside] = tile_open();
       if (errors == 0) begin
         case (number)
@@ -126,6 +131,7 @@
           4'd2: angles = value;
           4'd3: frames = value;
           4'd4: tile_pixels = value;
+          4'd5: filter_mode = value;
           default: ;
         endcase
       end
@@ -148,6 +154,8 @@
 
       x_i = partial_i[index];
       x_q = partial_q[index];
+
+      // frame 0 starts from x[-1] = x[0] and y[-1] = 0, so the filter gives y[0] = 0
       if (frame == 0) begin
         last_x_i[index] = x_i;
         last_x_q[index] = x_q;
@@ -156,11 +164,16 @@
         r1_real[index] = 0;
         r1_imag[index] = 0;
         r0[index] = 0;
-        return;
       end
 
-      y_i = x_i - last_x_i[index];
-      y_q = x_q - last_x_q[index];
+      // writes land only between tiles, so the register holds the mode the tile started with
+      if (filter_mode[0]) begin
+        y_i = x_i;
+        y_q = x_q;
+      end else begin
+        y_i = x_i - last_x_i[index];
+        y_q = x_q - last_x_q[index];
+      end
       term_real = longint'(y_i) * last_y_i[index] + longint'(y_q) * last_y_q[index];
       term_imag = longint'(y_q) * last_y_i[index] - longint'(y_i) * last_y_q[index];
       term_power = longint'(y_i) * y_i + longint'(y_q) * y_q;
@@ -193,6 +206,7 @@
         word[140:132] = pair[8:0];
         word[141] = pair == pairs - 1;
         expected.push_back(word);
+        if (filter_mode[0]) bypassed++;
       end
 
       pair++;
--- a/tb/cfm_tb.sv
+++ b/tb/cfm_tb.sv
@@ -117,8 +117,26 @@
                        $signed(word[87:66]), $signed(word[109:88]), word[131:110]);
     return {$sformatf("status kind %0d register %0d errors %b open %0d tiles %0d ", word[105:104], word[109:106],
                       word[103:100], word[110], word[99:84]),
-            $sformatf("A %0d E %0d pixels %0d weights %h %h spare %h", word[67:64], word[72:68], word[83:73],
-                      word[63:32], word[31:0], {word[143:142], word[141:111]})};
+            $sformatf("A %0d E %0d pixels %0d weights %h %h mode %0d kind %0d spare %h", word[67:64], word[72:68],
+                      word[83:73], word[63:32], word[31:0], word[111], word[143:142], word[141:112])};
+  endfunction
+
+  // largest accumulators seen while every tile is bypassed
+  bit bound_watch = 1'b0;
+  longint bound_r0 = 0;
+  longint bound_r1 = 0;
+
+  function automatic void watch_bound(logic [143:0] word);
+    for (int side = 0; side < 2; side++) begin
+      longint r1_real = $signed(word[66*side+:22]);
+      longint r1_imag = $signed(word[66*side+22+:22]);
+      longint r0 = word[66*side+44+:22];
+      if (r1_real < 0) r1_real = -r1_real;
+      if (r1_imag < 0) r1_imag = -r1_imag;
+      if (r0 > bound_r0) bound_r0 = r0;
+      if (r1_real > bound_r1) bound_r1 = r1_real;
+      if (r1_imag > bound_r1) bound_r1 = r1_imag;
+    end
   endfunction
 
   task automatic take_output();
@@ -133,6 +151,9 @@
     end
     expected = model.expected.pop_front();
     latency = edge_number - accept_edge.pop_front();
+    if (out_data[143:142] == 2'd1 && out_data[141:112] !== '0)
+      fail($sformatf("status beat with bits 141:112 at %h, 0 expected", out_data[141:112]));
+    if (bound_watch && out_data[143:142] == 2'd0) watch_bound(out_data);
     if (out_data !== expected)
       fail($sformatf("beat mismatch\n  expected %h (%s)\n  seen     %h (%s)", expected, describe(expected),
                      out_data, describe(out_data)));
@@ -347,7 +368,7 @@
     int choice = pick(StreamStimulus, 0, 9);
     if (choice < 5) return status_beat();
     if (choice < 8) return write_beat(draw(StreamStimulus) % 16, draw(StreamStimulus) % 20);
-    if (choice < 9) return write_beat(draw(StreamStimulus) % 5, draw(StreamStimulus));
+    if (choice < 9) return write_beat(draw(StreamStimulus) % 6, draw(StreamStimulus));
     return reserved_beat();
   endfunction
 
@@ -364,6 +385,8 @@
   localparam int PatternExtreme = 1;
   localparam int PatternExtremeRandom = 2;
   localparam int PatternSmall = 3;
+  localparam int PatternFloor = 4;
+  localparam int PatternCeiling = 5;
 
   function automatic bit [11:0] extreme(bit positive);
     return positive ? 12'h7FF : 12'h800;
@@ -389,6 +412,14 @@
         sample_i = 12'(pick(StreamSample, -40, 40));
         sample_q = 12'(pick(StreamSample, -40, 40));
       end
+      PatternFloor: begin
+        sample_i = extreme(1'b0);
+        sample_q = extreme(1'b0);
+      end
+      PatternCeiling: begin
+        sample_i = extreme(1'b1);
+        sample_q = extreme(1'b1);
+      end
       default: begin
         sample_i = draw(StreamSample);
         sample_q = draw(StreamSample);
@@ -462,6 +493,8 @@
     cfm_model reference = new();
     int x_i[4] = '{0, 1000, 1000, 0};
     int x_q[4] = '{0, 0, 1000, 1000};
+    int turn_i[4] = '{1000, 0, -1000, 0};
+    int turn_q[4] = '{0, 1000, 0, -1000};
 
     if (cfm_model::weigh(-2048, 255) != -2040) fail("weigh(-2048, 255)");
     if (cfm_model::weigh(2047, 255) != 2039) fail("weigh(2047, 255)");
@@ -498,11 +531,11 @@
 
     // two angles at weight 128, quarter turns of 1,000: pixel 0 turns forward and pixel 1 back
     reference.put({2'd1, 2'd0, 4'd2, 24'd0, 32'd2});
-    reference.put({2'd1, 2'd0, 4'd5, 24'd0, 32'd2});
+    reference.put({2'd1, 2'd0, 4'd6, 24'd0, 32'd2});
     reference.put({2'd1, 2'd0, 4'd3, 24'd0, 32'h0000_0103});
     expect_word(reference, {2'd1, 31'd0, 1'b0, 4'd2, 2'd1, 4'd0, 16'd2, 11'd8, 5'd4, 4'd2, 32'hFFFF_FFFF,
                             32'hFFFF_8080}, "angle write");
-    expect_word(reference, {2'd1, 31'd0, 1'b0, 4'd5, 2'd1, 4'b0100, 16'd2, 11'd8, 5'd4, 4'd2, 32'hFFFF_FFFF,
+    expect_word(reference, {2'd1, 31'd0, 1'b0, 4'd6, 2'd1, 4'b0100, 16'd2, 11'd8, 5'd4, 4'd2, 32'hFFFF_FFFF,
                             32'hFFFF_8080}, "unknown register");
     expect_word(reference, {2'd1, 31'd0, 1'b0, 4'd3, 2'd1, 4'b0001, 16'd2, 11'd8, 5'd4, 4'd2, 32'hFFFF_FFFF,
                             32'hFFFF_8080}, "range error");
@@ -518,6 +551,52 @@
     expect_word(reference, {2'd1, 31'd0, 1'b1, 4'd0, 2'd3, 4'b1000, 16'd2, 11'd8, 5'd4, 4'd2, 32'hFFFF_FFFF,
                             32'hFFFF_8080}, "reserved kind");
     for (int p = 0; p < 4; p++) expect_word(reference, result_word(p, p == 3, 0, 62, 93, 0, -62, 93), "rotation");
+
+    // filter mode: 2 and all ones are out of range, register 15 is unknown, 1 is taken
+    reference.put({2'd1, 2'd0, 4'd5, 24'd0, 32'd2});
+    reference.put({2'd1, 2'd0, 4'd5, 24'd0, 32'hFFFF_FFFF});
+    reference.put({2'd1, 2'd0, 4'd15, 24'd0, 32'd1});
+    reference.put({2'd1, 2'd0, 4'd5, 24'd0, 32'd1});
+    reference.put({2'd2, 62'd0});
+    expect_word(reference, {2'd1, 30'd0, 1'b0, 1'b0, 4'd5, 2'd1, 4'b0001, 16'd3, 11'd8, 5'd4, 4'd2, 32'hFFFF_FFFF,
+                            32'hFFFF_8080}, "mode 2");
+    expect_word(reference, {2'd1, 30'd0, 1'b0, 1'b0, 4'd5, 2'd1, 4'b0001, 16'd3, 11'd8, 5'd4, 4'd2, 32'hFFFF_FFFF,
+                            32'hFFFF_8080}, "mode all ones");
+    expect_word(reference, {2'd1, 30'd0, 1'b0, 1'b0, 4'd15, 2'd1, 4'b0100, 16'd3, 11'd8, 5'd4, 4'd2,
+                            32'hFFFF_FFFF, 32'hFFFF_8080}, "register 15");
+    expect_word(reference, {2'd1, 30'd0, 1'b1, 1'b0, 4'd5, 2'd1, 4'b0000, 16'd3, 11'd8, 5'd4, 4'd2, 32'hFFFF_FFFF,
+                            32'hFFFF_8080}, "mode 1");
+    expect_word(reference, {2'd1, 30'd0, 1'b1, 1'b0, 4'd0, 2'd2, 4'b0000, 16'd3, 11'd8, 5'd4, 4'd2, 32'hFFFF_FFFF,
+                            32'hFFFF_8080}, "status in bypass");
+
+    // bypass at two angles of weight 128, x turning by quarters of 1,000: y = x, and frame 0 adds its power
+    for (int n = 0; n < 4; n++)
+      for (int angle = 0; angle < 2; angle++)
+        for (int p = 0; p < 4; p++) begin
+          reference.put(two_pixel_beat(turn_i[n], turn_q[n], turn_i[n], -turn_q[n]));
+          if (n == 2 && angle == 0 && p == 2) reference.put({2'd1, 2'd0, 4'd5, 24'd0, 32'd0});
+        end
+    reference.put({2'd1, 2'd0, 4'd5, 24'd0, 32'd0});
+    expect_word(reference, {2'd1, 30'd0, 1'b1, 1'b1, 4'd5, 2'd1, 4'b0010, 16'd3, 11'd8, 5'd4, 4'd2, 32'hFFFF_FFFF,
+                            32'hFFFF_8080}, "mode write inside a tile");
+    for (int p = 0; p < 4; p++) expect_word(reference, result_word(p, p == 3, 0, 93, 124, 0, -93, 124), "bypass");
+    expect_word(reference, {2'd1, 30'd0, 1'b0, 1'b0, 4'd5, 2'd1, 4'b0000, 16'd4, 11'd8, 5'd4, 4'd2, 32'hFFFF_FFFF,
+                            32'hFFFF_8080}, "mode 0");
+    if (reference.expected.size() != 0) fail("model check: extra beats");
+
+    // the bypass bound: 8 angles at weight 255 and 16 frames of -2048 or 2047
+    reference = new();
+    reference.put({2'd1, 2'd0, 4'd2, 24'd0, 32'd8});
+    reference.put({2'd1, 2'd0, 4'd3, 24'd0, 32'd16});
+    reference.put({2'd1, 2'd0, 4'd5, 24'd0, 32'd1});
+    for (int k = 0; k < 3; k++) void'(reference.expected.pop_front());
+    repeat (16 * 8) for (int p = 0; p < 4; p++) reference.put(two_pixel_beat(-2048, -2048, 2047, 2047));
+    for (int p = 0; p < 4; p++)
+      expect_word(reference, result_word(p, p == 3, 243840, 0, 260096, 243600, 0, 259840), "bypass bound");
+    reference.put({2'd1, 2'd0, 4'd5, 24'd0, 32'd0});
+    void'(reference.expected.pop_front());
+    repeat (16 * 8) for (int p = 0; p < 4; p++) reference.put(two_pixel_beat(-2048, -2048, 2047, 2047));
+    for (int p = 0; p < 4; p++) expect_word(reference, result_word(p, p == 3, 0, 0, 0, 0, 0, 0), "filtered bound");
     if (reference.expected.size() != 0) fail("model check: extra beats");
   endtask
 
@@ -589,7 +668,7 @@
     statuses = status_taken;
     writes[0] = write_beat(4'd2, 2);
     writes[1] = write_beat(4'd4, 2 * next_pairs + 1);
-    writes[2] = write_beat(4'(5 + round), 8);
+    writes[2] = write_beat(4'(6 + round), 8);
     writes[3] = write_beat(4'd4, 2 * next_pairs);
     writes[4] = round % 2 ? write_beat(4'd0, random_weights()) : write_beat(4'd3, 32'h0000_0104);
 
@@ -671,6 +750,7 @@
         send(write_beat(4'd1, random_weights()));
       end
       send(write_beat(4'd4, 2 * pairs));
+      if (chance(StreamStimulus, 60)) send(write_beat(4'd5, draw(StreamStimulus) & 1));
       if (chance(StreamStimulus, 20)) send(status_beat());
       send(write_beat(4'd2, angles));
       send(write_beat(4'd3, frames));
@@ -746,6 +826,8 @@
     bit [31:0] frame_values[6] = '{32'd0, 32'd3, 32'd17, 32'h0000_0104, 32'hFFFF_FFF4, 32'h0001_0010};
     bit [31:0] pixel_values[10] = '{32'd0, 32'd6, 32'd7, 32'd9, 32'd1025, 32'd1026, 32'd2048, 32'h1000_0008,
                                     32'h8000_0400, 32'd1023};
+    bit [31:0] mode_values[12] = '{32'd2, 32'd1, 32'd3, 32'hFFFF_FFFF, 32'd0, 32'hFFFF_FFFE, 32'h0000_0100,
+                                   32'd1, 32'h8000_0001, 32'h0001_0000, 32'h8000_0000, 32'd0};
 
     edge_limit = 30000;
     reset_for(4);
@@ -768,7 +850,9 @@
     foreach (angle_values[k]) send(write_beat(4'd2, angle_values[k]));
     foreach (frame_values[k]) send(write_beat(4'd3, frame_values[k]));
     foreach (pixel_values[k]) send(write_beat(4'd4, pixel_values[k]));
-    for (int number = 5; number < 16; number++) begin
+    foreach (mode_values[k]) send(write_beat(4'd5, mode_values[k]));
+    send(status_beat());
+    for (int number = 6; number < 16; number++) begin
       send(write_beat(number, number % 3 == 0 ? 32'd8 : draw(StreamStimulus)));
       send(status_beat());
     end
@@ -965,6 +1049,223 @@
     repeat (30) send(random_request());
   endtask
 
+  task automatic set_mode(bit mode);
+    send(write_beat(4'd5, mode));
+    if (model.filter_mode != 32'(mode)) fail($sformatf("model did not take filter mode %0d", mode));
+  endtask
+
+  // tiles in alternating modes: the mode write is accepted right behind the last sample beat of a tile, after
+  // write_gap idle cycles, and the first sample beat of the next tile right behind the write
+  int boundaries = 0;
+
+  task automatic send_mode_chain(int pairs, int angles, int frames, int tiles, int pattern = PatternRandom,
+                                 int write_gap = 0);
+    int beats = pairs * angles * frames;
+    for (int k = 0; k < tiles; k++) begin
+      longint accepted[3];
+      bit mode;
+      send_tile(pairs, angles, frames, pattern, 0, -1, 0, beats - 1, k == 0 ? 0 : 1);
+      send(sample_beat(pattern, pairs - 1, frames - 1));
+      if (k == tiles - 1) break;
+      accepted[0] = last_accept_edge;
+      idle(write_gap);
+      mode = !model.filter_mode[0];
+      if (model.tile_open()) fail("mode write of a chain inside a tile");
+      set_mode(mode);
+      accepted[1] = last_accept_edge;
+      send(sample_beat(pattern, 0, 0));
+      accepted[2] = last_accept_edge;
+      if (accepted[1] != accepted[0] + 1 + write_gap || accepted[2] != accepted[1] + 1)
+        fail($sformatf("last sample, mode write and next sample accepted at edges %0d, %0d and %0d, %0d idle",
+                       accepted[0], accepted[1], accepted[2], write_gap));
+      else boundaries++;
+      note($sformatf("mode %0d from edge %0d, %0d pairs %0d angles %0d frames", mode, accepted[1], pairs, angles,
+                     frames));
+    end
+  endtask
+
+  // a mode write after the given number of sample beats of a tile, rejected, and the tile keeps its mode
+  task automatic mode_inside_tile(int pairs, int angles, int frames, int position, bit [31:0] value);
+    bit mode = model.filter_mode[0];
+    send_tile(pairs, angles, frames, PatternRandom, 0, -1, 0, position);
+    if (!model.tile_open()) fail("mode write meant inside a tile is between tiles");
+    send(write_beat(4'd5, value));
+    send(status_beat());
+    send_tile(pairs, angles, frames, PatternRandom, 0, -1, 0, -1, position);
+    if (model.filter_mode != 32'(mode)) fail("model took a mode write inside a tile");
+  endtask
+
+  task automatic run_bypass();
+    bit [31:0] illegal[10] = '{32'd2, 32'hFFFF_FFFF, 32'd3, 32'hFFFF_FFFE, 32'h0000_0100, 32'h8000_0000,
+                               32'h8000_0001, 32'h0001_0001, 32'h0000_0010, 32'h4000_0002};
+    int shapes[8][3] = '{'{4, 1, 4}, '{5, 1, 4}, '{4, 2, 4}, '{6, 1, 5}, '{7, 3, 5}, '{8, 1, 16}, '{9, 2, 4},
+                         '{32, 2, 4}};
+    edge_limit = 400000;
+    reset_for(4);
+
+    // reset value, and status before and after each change
+    send(status_beat());
+    send(write_beat(4'd5, 32'd0));
+    send(status_beat());
+    set_mode(1'b1);
+    send(status_beat());
+    set_mode(1'b1);
+    set_mode(1'b0);
+    send(status_beat());
+    set_mode(1'b1);
+    drain();
+
+    // default tile in bypass, then filtered
+    send_tile(4, 1, 4, PatternRandom);
+    send(status_beat());
+    set_mode(1'b0);
+    send(status_beat());
+    send_tile(4, 1, 4, PatternRandom);
+    drain();
+
+    note("illegal values and unknown registers, from both modes");
+    for (int mode = 0; mode < 2; mode++) begin
+      set_mode(mode);
+      foreach (illegal[k]) begin
+        send(write_beat(4'd5, illegal[k]));
+        send(status_beat());
+      end
+      for (int number = 6; number < 16; number++) send(write_beat(number, !mode));
+      send(status_beat());
+      send_tile(4, 1, 4, PatternRandom);
+      send(status_beat());
+    end
+    drain();
+
+    note("filter and bypass tiles back to back, in both orders");
+    foreach (shapes[k]) begin
+      configure(shapes[k][1], shapes[k][2], 2 * shapes[k][0], random_weights(), random_weights());
+      set_mode(k % 2);
+      send(status_beat());
+      send_mode_chain(shapes[k][0], shapes[k][1], shapes[k][2], 4);
+      send(status_beat());
+    end
+    drain();
+
+    note("a mode write a few idle cycles behind the last sample beat");
+    configure(1, 4, 8, random_weights(), random_weights());
+    for (int gap = 1; gap <= 6; gap++) send_mode_chain(4, 1, 4, 3, PatternRandom, gap);
+    configure(2, 4, 10, random_weights(), random_weights());
+    for (int gap = 1; gap <= 4; gap++) send_mode_chain(5, 2, 4, 3, PatternRandom, gap);
+    drain();
+
+    note("short tiles under output stalls, in both modes");
+    configure(1, 4, 8, random_weights(), random_weights());
+    for (int gap = 0; gap <= 2; gap++)
+      for (int offset = 6; offset <= 13; offset++) begin
+        set_mode((gap + offset) % 2);
+        send_tile(4, 1, 4, PatternRandom, gap, offset);
+      end
+    configure(1, 4, 10, random_weights(), random_weights());
+    for (int offset = 6; offset <= 14; offset++) begin
+      set_mode(offset % 2);
+      send_tile(5, 1, 4, PatternRandom, offset % 3, offset);
+    end
+    configure(1, 6, 8, random_weights(), random_weights());
+    set_mode(1'b1);
+    for (int offset = 6; offset <= 12; offset++) send_tile(4, 1, 6, PatternRandom, 0, offset, 20);
+    drain();
+
+    note("mode writes inside tiles");
+    for (int mode = 0; mode < 2; mode++) begin
+      configure(1, 4, 8, random_weights(), random_weights());
+      set_mode(mode);
+      mode_inside_tile(4, 1, 4, 1, !mode);
+      mode_inside_tile(4, 1, 4, 8, !mode);
+      mode_inside_tile(4, 1, 4, 12, !mode);
+      mode_inside_tile(4, 1, 4, 15, !mode);
+      mode_inside_tile(4, 1, 4, 15, mode);
+      mode_inside_tile(4, 1, 4, 3, 32'd2);
+      configure(3, 5, 14, random_weights(), random_weights());
+      set_mode(!mode);
+      mode_inside_tile(7, 3, 5, 1, mode);
+      mode_inside_tile(7, 3, 5, 7 * 3 * 4 + 7 * 2, mode);
+      mode_inside_tile(7, 3, 5, 7 * 3 * 5 - 1, mode);
+      mode_inside_tile(7, 3, 5, 7 * 3 * 5 - 1, 32'hFFFF_FFFF);
+      send_tile(7, 3, 5, PatternRandom, 0, -1, 30);
+      send(status_beat());
+    end
+    drain();
+
+    note("reset in mid tile while in bypass");
+    for (int phase = 0; phase < 7; phase++) begin
+      int limits[7] = '{0, 1, 16 * 2 + 5, 16 * 4 * 2 + 16 * 3 + 7, 16 * 4 * 4 + 16 * 3 + 2, 16 * 4 * 5 - 1,
+                        16 * 4 * 5};
+      configure(4, 5, 32, random_weights(), random_weights());
+      set_mode(1'b1);
+      send_tile(16, 4, 5, PatternRandom, 0, -1, 0, limits[phase]);
+      idle(phase % 3);
+      reset_for(4 + phase % 3);
+      if (phase % 2) send(status_beat());
+      send_tile(4, 1, 4, PatternRandom);
+      send(status_beat());
+      if (phase == 3) begin
+        configure(2, 6, 12, random_weights(), random_weights());
+        send_tile(6, 2, 6, PatternRandom);
+      end
+      drain();
+    end
+    for (int wait_cycles = 0; wait_cycles <= 5; wait_cycles++) begin
+      note($sformatf("reset %0d cycles after a mode write", wait_cycles));
+      set_mode(1'b1);
+      idle(wait_cycles);
+      reset_for(4);
+      send_tile(4, 1, 4, PatternRandom);
+      send(status_beat());
+      drain();
+    end
+
+    note("limits in bypass, 8 angles and 16 frames");
+    bound_watch = 1'b1;
+    configure(8, 16, 8, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
+    set_mode(1'b1);
+    send_tile(4, 8, 16, PatternFloor);
+    send_tile(4, 8, 16, PatternCeiling);
+    send_tile(4, 8, 16, PatternExtreme);
+    send_tile(4, 8, 16, PatternExtremeRandom);
+    configure(8, 16, 12, 32'h00FF_00FF, 32'hFF00_FFFF);
+    send_tile(6, 8, 16, PatternExtreme);
+    configure(8, 16, 12, 32'hFF00_FF00, 32'h00FF_FF00);
+    send_tile(6, 8, 16, PatternExtremeRandom);
+    configure(8, 16, 8, 32'h0000_0000, 32'h0000_0000);
+    send_tile(4, 8, 16, PatternExtreme);
+    configure(8, 16, 1024, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
+    send_tile(512, 8, 16, PatternExtreme);
+    drain();
+    bound_watch = 1'b0;
+    if (bound_r0 != 260096 || bound_r1 != 243840)
+      fail($sformatf("largest bypass R0 %0d and |R1| %0d, the bounds 260096 and 243840 expected", bound_r0, bound_r1));
+    configure(8, 16, 8, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
+    set_mode(1'b0);
+    send_mode_chain(4, 8, 16, 4, PatternExtreme);
+    send_mode_chain(4, 8, 16, 2, PatternFloor);
+    drain();
+
+    note("full rate and latency across a mode change");
+    configure(8, 16, 1024, 32'hFFD0A060, 32'h60A0D0FF);
+    set_mode(1'b1);
+    drain();
+    exact_latency = 1'b1;
+    count_samples = 1'b1;
+    send_mode_chain(512, 8, 16, 2);
+    count_samples = 1'b0;
+    send(status_beat());
+    drain();
+    exact_latency = 1'b0;
+    if (samples_accepted != 2 * 512 * 8 * 16) fail("sample count");
+    if (real'(samples_accepted) / real'(last_sample_edge - first_sample_edge + 1) < 0.99)
+      fail($sformatf("%0d samples in %0d edges across a mode change, 0.99 per edge expected", samples_accepted,
+                     last_sample_edge - first_sample_edge + 1));
+    $display("bypass run: %0.4f pairs per cycle across a mode change",
+             real'(samples_accepted) / real'(last_sample_edge - first_sample_edge + 1));
+    if (boundaries != 49) fail($sformatf("%0d of 49 mode changes behind a tile checked", boundaries));
+  endtask
+
   // run selection
   string test_name;
   int seed = 1;
@@ -986,6 +1287,7 @@
       "config": run_config();
       "reset": run_reset();
       "backpressure": run_backpressure();
+      "bypass": run_bypass();
       default: fail({"unknown test ", test_name});
     endcase
 
@@ -993,8 +1295,8 @@
     idle(20);
     if (model.expected.size() != 0) fail($sformatf("%0d expected beats missing", model.expected.size()));
     if (results_taken == 0) fail("no result beat was checked");
-    $display("%0d result beats and %0d status beats checked in %0d edges, %0d taken after a stall", results_taken,
-             status_taken, edge_number, stalled_takes);
+    $display("%0d result beats (%0d modelled in bypass) and %0d status beats checked in %0d edges, %0d taken %s",
+             results_taken, model.bypassed, status_taken, edge_number, stalled_takes, "after a stall");
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL: %0d errors", errors);
     $finish;
