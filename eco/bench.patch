diff --git a/model/trq_model_pkg.sv b/model/trq_model_pkg.sv
index b75a285..f5c7ec4 100644
--- a/model/trq_model_pkg.sv
+++ b/model/trq_model_pkg.sv
@@ -6,6 +6,12 @@ package trq_model_pkg;
     logic [127:0] data;
   } trq_beat_t;
 
+  typedef struct {
+    logic [127:0] header;
+    bit low_rounding;
+    bit offset_visible;
+  } rounding_note_t;
+
   // a block is held in raster order (row * N + column), up to 32x32
   typedef int block_t [0:1023];
 
@@ -165,21 +171,22 @@ package trq_model_pkg;
       return sat16((scaled + (longint'(1) << (shift - 1))) >>> shift);
     endfunction
 
-    static function int quantize(int coef, int qp, int log2_size);
+    // offset in 512ths, 171 or, from release 1.1, 85 when low_rounding is set
+    static function int quantize(int coef, int qp, int log2_size, int offset = 171);
       int qbits = 21 + qp / 6 - log2_size;
       longint magnitude = (coef < 0) ? -longint'(coef) : longint'(coef);
-      longint level = (magnitude * QUANT_SCALE[qp % 6] + (longint'(171) << (qbits - 9))) >>> qbits;
+      longint level = (magnitude * QUANT_SCALE[qp % 6] + (longint'(offset) << (qbits - 9))) >>> qbits;
       return sat16((coef < 0) ? -level : level);
     endfunction
 
     static function void requantize(int level, int coef, int qp_in, int qp_out, int log2_size, bit pass,
-                                    output int new_level, output int residual);
+                                    output int new_level, output int residual, input int offset = 171);
       int combined = sat16(longint'(dequantize(level, qp_in, log2_size)) + longint'(coef));
       if (pass) begin
         new_level = level;
         residual = coef;
       end else begin
-        new_level = quantize(combined, qp_out, log2_size);
+        new_level = quantize(combined, qp_out, log2_size, offset);
         residual = sat16(longint'(combined) - longint'(dequantize(new_level, qp_out, log2_size)));
       end
     endfunction
@@ -356,6 +363,7 @@ package trq_model_pkg;
 
     bit config_valid;
     int qp_delta [0:2];
+    bit low_rounding;
 
     bit picture_valid;
     int picture_width;
@@ -365,9 +373,14 @@ package trq_model_pkg;
     logic [127:0] tu_header;
     int tu_log2_size;
     int tu_qp_out;
+    bit tu_low_rounding;
     int tu_beats;
     int tu_levels [0:1023];
 
+    // Each requantized TU with an output record is noted with its rounding choice, and with whether the
+    // other offset would have given other levels, so that a test can tell that the choice was observable.
+    rounding_note_t rounding_notes[$];
+
     trq_math math;
 
     function new();
@@ -377,6 +390,7 @@ package trq_model_pkg;
       config_valid = 0;
       picture_valid = 0;
       qp_delta = '{0, 0, 0};
+      low_rounding = 0;
       picture_width = 0;
       picture_height = 0;
     endfunction
@@ -454,6 +468,7 @@ package trq_model_pkg;
             qp_delta[0] = int'($signed(data[10:4]));
             qp_delta[1] = int'($signed(data[17:11]));
             qp_delta[2] = int'($signed(data[24:18]));
+            low_rounding = data[25];
           end
         end
         4'd2: begin
@@ -512,6 +527,7 @@ package trq_model_pkg;
       tu_header = data;
       tu_log2_size = int'(data[8:6]);
       tu_qp_out = trq_math::clip(0, 51, int'(data[44:39]) + qp_delta[plane]);
+      tu_low_rounding = low_rounding;
       tu_beats = 0;
       foreach (tu_levels[i]) begin
         tu_levels[i] = 0;
@@ -545,6 +561,12 @@ package trq_model_pkg;
       int level;
       int new_level;
       int difference;
+      int offset = tu_low_rounding ? 85 : 171;
+      int other_offset = tu_low_rounding ? 171 : 85;
+      int other_level;
+      int other_difference;
+      bit offset_visible = 0;
+      rounding_note_t note;
       int base = plane_base(plane);
       int width = plane_width(plane);
       trq_beat_t beat;
@@ -586,7 +608,10 @@ package trq_model_pkg;
         for (int v = 0; v < size; v++) begin
           level = bad ? 0 : tu_levels[u * size + v];
           trq_math::requantize(level, math.block[v * size + u], qp_in, tu_qp_out, log2_size, pass, new_level,
-                               difference);
+                               difference, offset);
+          trq_math::requantize(level, math.block[v * size + u], qp_in, tu_qp_out, log2_size, pass, other_level,
+                               other_difference, other_offset);
+          if (other_level != new_level) offset_visible = 1;
           levels_out[u * size + v] = new_level;
           residual[v * size + u] = difference;
         end
@@ -605,6 +630,13 @@ package trq_model_pkg;
         return;
       end
 
+      if (!pass) begin
+        note.header = header;
+        note.low_rounding = tu_low_rounding;
+        note.offset_visible = offset_visible;
+        rounding_notes.push_back(note);
+      end
+
       // output record
       beat.first = 1;
       beat.last = 0;
@@ -643,6 +675,7 @@ package trq_model_pkg;
       config_valid = 0;
       picture_valid = 0;
       qp_delta = '{0, 0, 0};
+      low_rounding = 0;
       expected.delete();
     endfunction
 
diff --git a/tb/trq_stim_pkg.sv b/tb/trq_stim_pkg.sv
index ee8b794..3fc19be 100644
--- a/tb/trq_stim_pkg.sv
+++ b/tb/trq_stim_pkg.sv
@@ -82,6 +82,9 @@ package trq_stim_pkg;
     bit chroma = 1;
     int force_mode = -1;
 
+    // low_rounding of the configuration records, drawn for each record when negative
+    int low_rounding = 0;
+
     // record faults mixed into emitted content
     int config_pct = 0;
     int discard_pct = 0;
@@ -142,6 +145,7 @@ package trq_stim_pkg;
       data[10:4] = 7'(delta_y);
       data[17:11] = 7'(delta_cb);
       data[24:18] = 7'(delta_cr);
+      data[25] = low_rounding < 0 ? 1'(pick(2)) : 1'(low_rounding);
       push(data, 1'b1, 1'b1);
     endfunction
 
diff --git a/tb/trq_tb.sv b/tb/trq_tb.sv
index d8fb501..2e68fe6 100644
--- a/tb/trq_tb.sv
+++ b/tb/trq_tb.sv
@@ -419,6 +419,7 @@ module trq_tb;
 
   task automatic run_workload();
     longint samples;
+    stim.low_rounding = -1;
     stim.config_record(6, 4, 4);
     stim.picture_start(320, 192, 1);
     stim.plan_picture();
@@ -536,6 +537,7 @@ module trq_tb;
   endtask
 
   task automatic run_edges();
+    stim.low_rounding = -1;
     stim.config_record(6, 3, 5);
 
     // first TU of a picture with nothing available, partial CTUs at both edges
@@ -984,11 +986,174 @@ module trq_tb;
     $display("stall: %0d output beats in %0d records", beats_out, records_out);
   endtask
 
+  // rounding checks
+
+  // Every note from index first on must carry the choice that the stimulus meant, and at least one TU among
+  // them must have levels that differ between the offsets, or a wrong offset would go unseen.
+  function automatic void check_rounding_after(string what, int first, bit choice);
+    int count;
+    int shown;
+    count = 0;
+    shown = 0;
+    for (int i = first; i < model.rounding_notes.size(); i++) begin
+      count++;
+      if (model.rounding_notes[i].low_rounding != choice) begin
+        fail($sformatf("%s: the model requantized the %s with low_rounding %0d, the test meant %0d", what,
+                       describe(model.rounding_notes[i].header), model.rounding_notes[i].low_rounding, choice));
+      end
+      if (model.rounding_notes[i].offset_visible) shown++;
+    end
+    $display("%s: %0d TUs requantized with low_rounding %0d, %0d with levels that differ between the offsets",
+             what, count, choice, shown);
+    if (shown == 0) fail($sformatf("%s: no TU that follows has levels that differ between the offsets", what));
+  endfunction
+
+  // dense levels in the next TUs, so that the offset shows in their output
+  function automatic void dense_next(int count);
+    for (int i = 0; i < count && i < stim.planned.size(); i++) stim.planned[i].level_kind = LEVELS_DENSE;
+  endfunction
+
+  // levels whose requantized value depends on the offset when F = 0, that is in a TU without references
+  function automatic level_array_t offset_levels(int log2_size, int qp_in, int qp_out);
+    int candidates[$];
+    int coef;
+    level_array_t levels;
+    for (int level = 1; level < 256; level++) begin
+      coef = trq_math::dequantize(level, qp_in, log2_size);
+      if (trq_math::quantize(coef, qp_out, log2_size, 85) != trq_math::quantize(coef, qp_out, log2_size, 171)) begin
+        candidates.push_back(level);
+      end
+    end
+    levels = new[1 << (2 * log2_size)];
+    foreach (levels[i]) begin
+      levels[i] = candidates.size() == 0 ? 16'd0 : 16'(chance(50) ? -candidates[pick(candidates.size())]
+                                                                       : candidates[pick(candidates.size())]);
+    end
+    return levels;
+  endfunction
+
+  typedef struct {
+    int plane;
+    int x;
+    int y;
+    bit low_rounding;
+  } rounding_case_t;
+
+  rounding_case_t rounding_cases[$];
+
+  // sends one TU now, after a configuration record that changes only low_rounding when the choice differs
+  function automatic void send_rounding(tu_fields_t tu, bit choice);
+    if (int'(choice) != stim.low_rounding) begin
+      stim.low_rounding = choice;
+      stim.config_record(5, 5, 5);
+    end
+    stim.plan(tu);
+    stim.emit(1);
+    if (!tu.pass) rounding_cases.push_back('{tu.plane, tu.x, tu.y, choice});
+  endfunction
+
+  // a 4x4 TU without references whose every level depends on the offset
+  function automatic tu_fields_t isolated_4x4(int plane, int x, int y, int qp);
+    tu_fields_t tu;
+    tu = stim.plan_tu(plane, 2, x, y, plane == 0 ? stim.luma_mode() : 0, qp);
+    tu.pass = 1'b0;
+    tu.avail_left = '0;
+    tu.avail_above = '0;
+    tu.avail_corner = 1'b0;
+    stim.given_levels = offset_levels(2, tu.qp, tu.qp + 5);
+    tu.level_kind = LEVELS_GIVEN;
+    return tu;
+  endfunction
+
+  // The choice changes between two luma TUs of one CTU, between the luma and chroma TUs of one CTU and
+  // between the chroma planes, each time while the TUs before the change are still in the pipeline. Dense
+  // levels go up by a QP step of 5, whose scale ratio is no power of 2, so many of them depend on the offset.
+  task automatic run_rounding();
+    tu_fields_t tu;
+    rounding_note_t note;
+    int first;
+    int found;
+    int shown;
+    int qp;
+    qp = 12;
+    stim.zero_pct = 0;
+    stim.pass_pct = 0;
+    stim.low_rounding = 0;
+    stim.config_record(5, 5, 5);
+    stim.picture_start(128, 64, 70);
+    first = model.rounding_notes.size();
+    rounding_cases.delete();
+
+    // luma of the first 32x32 before its chroma
+    for (int q = 0; q < 4; q++) begin
+      tu = stim.plan_tu(0, 4, (q % 2) * 16, (q / 2) * 16, stim.luma_mode(), qp);
+      tu.level_kind = LEVELS_DENSE;
+      send_rounding(tu, q == 1 || q == 2);
+    end
+    for (int plane = 1; plane < 3; plane++) begin
+      for (int q = 0; q < 4; q++) begin
+        tu = stim.plan_tu(plane, 3, (q % 2) * 8, (q / 2) * 8, 0, qp);
+        tu.level_kind = LEVELS_DENSE;
+        send_rounding(tu, plane == 1);
+      end
+    end
+
+    // an 8x8 split into 4x4 TUs in H.265 order, then a pass TU, which keeps its levels
+    for (int q = 0; q < 4; q++) send_rounding(isolated_4x4(0, 32 + (q % 2) * 4, (q / 2) * 4, qp), q >= 2);
+    send_rounding(isolated_4x4(1, 16, 0, qp), 1'b0);
+    send_rounding(isolated_4x4(2, 16, 0, qp), 1'b1);
+    tu = stim.plan_tu(0, 3, 40, 0, stim.luma_mode(), qp);
+    tu.pass = 1'b1;
+    tu.level_kind = LEVELS_DENSE;
+    send_rounding(tu, 1'b0);
+    send_rounding(isolated_4x4(1, 20, 0, qp), 1'b0);
+    send_rounding(isolated_4x4(2, 20, 0, qp), 1'b0);
+
+    // the second CTU with configuration records drawn between its TUs
+    stim.low_rounding = -1;
+    stim.config_pct = 30;
+    stim.qp_base = qp;
+    stim.plan_ctu(1, 0);
+    stim.emit();
+    stim.config_pct = 0;
+    drain();
+
+    foreach (rounding_cases[i]) begin
+      found = 0;
+      for (int n = first; n < model.rounding_notes.size(); n++) begin
+        if (model.rounding_notes[n].header[5:4] == 2'(rounding_cases[i].plane)
+            && model.rounding_notes[n].header[20:9] == 12'(rounding_cases[i].x)
+            && model.rounding_notes[n].header[32:21] == 12'(rounding_cases[i].y)) begin
+          note = model.rounding_notes[n];
+          found++;
+        end
+      end
+      if (found != 1) begin
+        fail($sformatf("rounding: %0d notes for the TU of plane %0d at (%0d,%0d)", found, rounding_cases[i].plane,
+                       rounding_cases[i].x, rounding_cases[i].y));
+      end else if (note.low_rounding != rounding_cases[i].low_rounding) begin
+        fail($sformatf("rounding: the model requantized the %s with low_rounding %0d, the test meant %0d",
+                       describe(note.header), note.low_rounding, rounding_cases[i].low_rounding));
+      end else if (!note.offset_visible) begin
+        fail($sformatf("rounding: the levels of the %s are the same for both offsets", describe(note.header)));
+      end
+    end
+    shown = 0;
+    for (int n = first; n < model.rounding_notes.size(); n++) begin
+      if (model.rounding_notes[n].offset_visible) shown++;
+    end
+    $display("rounding: %0d TUs requantized, %0d with levels that differ between the offsets, %0d sent around changes",
+             model.rounding_notes.size() - first, shown, rounding_cases.size());
+    if (shown == 0) fail("rounding: no TU has levels that differ between the offsets");
+  endtask
+
   task automatic resets_input_side();
     beat_queue_t rest;
+    int first;
     ready_mode = READY_RANDOM;
     ready_pct = 70;
     stim.leaf32_pct = 10;
+    stim.low_rounding = 1;
     stim.config_record(5, 3, 3);
     stim.picture_start(128, 128, 40);
     stim.plan_picture();
@@ -999,18 +1164,24 @@ module trq_tb;
     rest = stim.emit_part();
     drain(60);
     reset_assert(1'b0, 1'b1);
+    first = model.rounding_notes.size();
     stim.push_queue(rest);
     reset_release();
     report_first_transfer("in_rst_n in a record");
+    dense_next(2);
     stim.emit(30);
     drain();
+    check_rounding_after("in_rst_n in a record", first, 1'b1);
 
     // while idle: the next record's first beat is offered during the reset
     reset_assert(1'b0, 1'b1);
+    first = model.rounding_notes.size();
+    dense_next(2);
     stim.emit(30);
     reset_release();
     report_first_transfer("in_rst_n while idle");
     drain();
+    check_rounding_after("in_rst_n while idle", first, 1'b1);
 
     // while the pipeline is busy and the input quiet: with one TU left, the level
     // ring has room for all of it, so the FIFO is empty; a stray beat is offered
@@ -1019,23 +1190,46 @@ module trq_tb;
     while (records_pending() > 1) @(posedge clk);
     repeat (40) @(posedge in_clk);
     reset_assert(1'b0, 1'b1);
+    first = model.rounding_notes.size();
     stim.push(stim.filler(), 1'b0, 1'b1);
+    dense_next(2);
     stim.emit(30);
     reset_release();
     report_first_transfer("in_rst_n with the pipeline busy");
     drain();
+    check_rounding_after("in_rst_n with the pipeline busy", first, 1'b1);
+
+    // a configuration record that clears low_rounding is the first beat after the reset, with the
+    // pipeline busy as above
+    stim.emit(40);
+    wait_input_sent();
+    while (records_pending() > 1) @(posedge clk);
+    repeat (40) @(posedge in_clk);
+    reset_assert(1'b0, 1'b1);
+    first = model.rounding_notes.size();
+    stim.low_rounding = 0;
+    stim.config_record(5, 3, 3);
+    dense_next(2);
+    stim.emit(30);
+    reset_release();
+    report_first_transfer("in_rst_n, then a configuration record");
+    drain();
+    check_rounding_after("in_rst_n, then a configuration record", first, 1'b0);
 
     // twice in a row, the second cutting a record again
     rest = stim.emit_part();
     drain(60);
     reset_assert(1'b0, 1'b1);
+    first = model.rounding_notes.size();
     reset_release();
     repeat (20) @(posedge in_clk);
     reset_assert(1'b0, 1'b1);
     stim.push_queue(rest);
     reset_release(20.0);
+    dense_next(2);
     stim.emit();
     drain();
+    check_rounding_after("in_rst_n twice", first, 1'b0);
   endtask
 
   // records that the block must discard after a core reset, before a picture starts
@@ -1048,8 +1242,10 @@ module trq_tb;
     beat_queue_t rest;
     tu_fields_t old_tu;
     longint base;
+    int first;
     ready_mode = READY_RANDOM;
     ready_pct = 80;
+    stim.low_rounding = 1;
     stim.config_record(5, 3, 3);
     stim.picture_start(192, 128, 50);
     stim.leaf32_pct = 100;
@@ -1069,30 +1265,38 @@ module trq_tb;
     repeat (200) @(posedge clk);
     old_tu = stim.planned[0];
     reset_assert(1'b1, 1'b0);
+    first = model.rounding_notes.size();
     stim.beats.delete();
     stim.planned.delete();
     stim.push_queue(rest);
     send_before_picture(old_tu);
+    stim.low_rounding = 0;
     stim.config_record(7, 2, 5);
     send_before_picture(old_tu);
     stim.picture_start(128, 64, 51);
     stim.plan_ctu(0, 0);
     stim.plan_ctu(1, 0);
+    dense_next(2);
     stim.emit();
     out_hold = 1'b0;
     reset_release();
     report_first_transfer("rst_n in an output record");
     drain();
+    check_rounding_after("rst_n in an output record", first, 1'b0);
 
     // idle, a configuration record is offered during the reset
     reset_assert(1'b1, 1'b0);
+    first = model.rounding_notes.size();
+    stim.low_rounding = 1;
     stim.config_record(4, 6, 2);
     stim.picture_start(64, 128, 52);
     stim.plan_picture();
+    dense_next(2);
     stim.emit();
     reset_release(12.0);
     report_first_transfer("rst_n while idle");
     drain();
+    check_rounding_after("rst_n while idle", first, 1'b1);
 
     // both at once in the middle of a TU record with the output running
     stim.picture_start(192, 64, 53);
@@ -1101,27 +1305,35 @@ module trq_tb;
     rest = stim.emit_part();
     wait_input_sent();
     reset_assert(1'b1, 1'b1);
+    first = model.rounding_notes.size();
     stim.planned.delete();
     stim.push_queue(rest);
+    stim.low_rounding = 0;
     stim.config_record(3, 3, 3);
     stim.picture_start(192, 64, 54);
     stim.plan_picture();
+    dense_next(2);
     stim.emit();
     reset_release();
     report_first_transfer("both resets in a record");
     drain();
+    check_rounding_after("both resets in a record", first, 1'b0);
 
     // overlapping: in_rst_n first, rst_n released first; a picture start offered
     // before any configuration is discarded
     reset_assert(1'b1, 1'b1, 3.3);
+    first = model.rounding_notes.size();
     stim.push(stim.picture_beat(64, 64, 98), 1'b1, 1'b1);
+    stim.low_rounding = 1;
     stim.config_record(6, 5, 4);
     stim.picture_start(64, 64, 55);
     stim.plan_picture();
+    dense_next(2);
     stim.emit();
     reset_release(16.0, 5.1);
     report_first_transfer("overlapping resets");
     drain();
+    check_rounding_after("overlapping resets", first, 1'b1);
 
     // rst_n with the output streaming: beats up to the fourth edge count
     stim.leaf32_pct = 100;
@@ -1131,14 +1343,19 @@ module trq_tb;
     base = beats_out;
     while (beats_out < base + 100) @(posedge clk);
     reset_assert(1'b1, 1'b0);
+    first = model.rounding_notes.size();
     stim.beats.delete();
+    stim.low_rounding = 0;
     stim.config_record(5, 3, 3);
     stim.leaf32_pct = 25;
     stim.picture_start(128, 64, 57);
     stim.plan_picture();
+    dense_next(2);
     stim.emit();
     reset_release();
+    report_first_transfer("rst_n with the output streaming");
     drain();
+    check_rounding_after("rst_n with the output streaming", first, 1'b0);
   endtask
 
   task automatic run_resets();
@@ -1151,17 +1368,8 @@ module trq_tb;
     resets_core();
   endtask
 
-  initial begin
-    model = new();
-    stim = new();
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("seed=%d", seed));
-    void'($value$plusargs("max_cycles=%d", max_cycles));
-    void'($value$plusargs("test_mode=%d", test_mode));
-    void'($urandom(seed));
-    $display("test %s, seed %0d, clk period %0.3f ns, test_mode %0d", test_name, seed, clk_period, test_mode);
-    power_up_reset();
-    case (test_name)
+  task automatic run_test(string name);
+    case (name)
       "workload": run_workload();
       "small": run_small();
       "chain": run_chain();
@@ -1174,11 +1382,58 @@ module trq_tb;
       "slices": run_slices();
       "config": run_config();
       "malformed": run_malformed();
-      default: fail($sformatf("unknown test %s", test_name));
+      "rounding": run_rounding();
+      default: fail($sformatf("unknown test %s", name));
     endcase
+  endtask
+
+  // Tests named in one run with commas (+test=config,rounding) follow each other after one power-up
+  // reset, each with stimulus settings of its own, because sign-off takes at most twelve runs.
+  task automatic run_tests(string list);
+    int start;
+    start = 0;
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list.getc(i) == ",") begin
+        if (start > 0) begin
+          drain();
+          stim = new();
+          ready_mode = READY_HIGH;
+          input_gap_pct = 0;
+        end
+        run_test(list.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+  endtask
+
+  function automatic void report_rounding();
+    int count [2];
+    int shown [2];
+    count = '{0, 0};
+    shown = '{0, 0};
+    foreach (model.rounding_notes[i]) begin
+      count[model.rounding_notes[i].low_rounding]++;
+      if (model.rounding_notes[i].offset_visible) shown[model.rounding_notes[i].low_rounding]++;
+    end
+    $display("rounding: %0d TUs at 171 and %0d at 85, %0d and %0d of them with levels that differ between the offsets",
+             count[0], count[1], shown[0], shown[1]);
+  endfunction
+
+  initial begin
+    model = new();
+    stim = new();
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("max_cycles=%d", max_cycles));
+    void'($value$plusargs("test_mode=%d", test_mode));
+    void'($urandom(seed));
+    $display("test %s, seed %0d, clk period %0.3f ns, test_mode %0d", test_name, seed, clk_period, test_mode);
+    power_up_reset();
+    run_tests(test_name);
     drain(500);
     $display("%0d input beats, %0d output beats in %0d records, %0d clk cycles", beats_in, beats_out,
              records_out, clk_cycles);
+    report_rounding();
     finish_run();
   end
 
