diff --git a/model/lpd_model_pkg.sv b/model/lpd_model_pkg.sv
index 8c73474..4b909a4 100644
--- a/model/lpd_model_pkg.sv
+++ b/model/lpd_model_pkg.sv
@@ -29,7 +29,7 @@ package lpd_model_pkg;
   localparam bit [15:0] SCHEDULE_BASE = 16'h1000;
   localparam bit [15:0] LOG_BASE = 16'h2000;
   localparam bit [15:0] COUNT_BASE = 16'h4000;
-  localparam bit [31:0] ID_VALUE = 32'h4C50_4401;
+  localparam bit [31:0] ID_VALUE = 32'h4C50_4402;
 
   typedef enum int {REGION_NONE, REGION_REGISTER, REGION_SCHEDULE, REGION_LOG, REGION_COUNT} region_e;
   typedef enum int {STOPPING, DRAINED, RUNNING} run_e;
@@ -693,7 +693,15 @@ package lpd_model_pkg;
           return;
         end
       end
+
+      // no enabled slot qualified, so the first enabled slot fires, or slot 0 where none is enabled
       index = entry[2:0];
+      for (int j = 0; j < 8; j++) begin
+        if (entry[4*j+3]) begin
+          index = entry[4*j +: 3];
+          break;
+        end
+      end
       no_slot = 1;
       if (known) slot_taken[8]++;
     endfunction
diff --git a/rtl/lpd_top_regfile.sv b/rtl/lpd_top_regfile.sv
index 81f43bc..85d139e 100644
--- a/rtl/lpd_top_regfile.sv
+++ b/rtl/lpd_top_regfile.sv
@@ -293,7 +293,7 @@ module lpd_top_regfile (
   always_comb begin
     register_value = 32'd0;
     if (select_id) begin
-      register_value = 32'h4C50_4401;
+      register_value = 32'h4C50_4402;
     end
     if (select_control) begin
       register_value = {31'd0, control_enable};
diff --git a/rtl/lpd_top_sequencer.sv b/rtl/lpd_top_sequencer.sv
index 99ef55a..7c30b06 100644
--- a/rtl/lpd_top_sequencer.sv
+++ b/rtl/lpd_top_sequencer.sv
@@ -62,6 +62,7 @@ module lpd_top_sequencer (
   logic        held_now;
   logic [7:0]  qualified;
   logic        slot_found;
+  logic [2:0]  fallback;              // first enabled slot's spacing, else slot 0's
   logic [2:0]  chosen;
   logic [2:0]  applied_index;
   logic [8:0]  pointer_next;
@@ -95,13 +96,20 @@ module lpd_top_sequencer (
   );
 
   // SLOT CHOICE
-  // The first enabled slot whose spacing is below the threshold wins, else slot 0.
+  // The first enabled slot whose spacing is below the threshold wins, else the first enabled slot,
+  // and slot 0 only in an entry with no enabled slot.
   always_comb begin
     for (int j = 0; j < 8; j++) begin
       qualified[j] = entry[4*j+3] & below[entry[4*j +: 3]];
     end
     slot_found = |qualified;
-    chosen = entry[2:0];
+    fallback = entry[2:0];
+    for (int j = 7; j >= 0; j--) begin
+      if (entry[4*j+3]) begin
+        fallback = entry[4*j +: 3];
+      end
+    end
+    chosen = fallback;
     for (int j = 7; j >= 0; j--) begin
       if (qualified[j]) begin
         chosen = entry[4*j +: 3];
diff --git a/tb/lpd_tb.sv b/tb/lpd_tb.sv
index 7e4d415..47c4a33 100644
--- a/tb/lpd_tb.sv
+++ b/tb/lpd_tb.sv
@@ -264,6 +264,8 @@ module lpd_tb;
   int shots_seen;
   int last_shot_cycle;
   bit [2:0] shot_index_log[$];
+  int shot_entry_log[$];
+  bit shot_no_slot_log[$];                  // no slot qualified, as the model chose
 
   // AXI MASTER
   typedef struct {
@@ -719,6 +721,7 @@ module lpd_tb;
   endfunction
 
   function automatic void monitor_laser();
+    int fallbacks_before;
     if (core_logic_reset(cycle)) begin
       if (laser_shot !== 1'b0 || laser_index !== 3'd0 || laser_spacing !== 15'd0)
         fail("laser port not zero while the core is in reset");
@@ -731,7 +734,10 @@ module lpd_tb;
       if (model.run_state == STOPPING && model.enable && cycle - last_lane_busy <= model.shot_period())
         fail($sformatf("shot fired %0d cycles after the last photon word ended a stop, SHOT_PERIOD is %0d",
                        cycle - last_lane_busy, model.copy_period));
+      fallbacks_before = model.fallbacks;
       model.fire(laser_index, laser_spacing, cycle);
+      shot_entry_log.push_back(model.pointer == 0 ? int'(model.copy_length) - 1 : model.pointer - 1);
+      shot_no_slot_log.push_back(model.fallbacks != fallbacks_before);
       laser_index_held = laser_index;
       laser_spacing_held = laser_spacing;
       shot_index_log.push_back(laser_index);
@@ -1066,6 +1072,23 @@ module lpd_tb;
       fail($sformatf("FLAGS %04h, expected %04h (bits %04h either way)", data[15:0], model.flags, model.flags_open));
   endtask
 
+  // FLAGS just after a shot. A no_slot read set is cleared, so that the next shot sets it again or not.
+  task automatic check_no_slot(output bit seen);
+    bit [31:0] data;
+    int mark = shots_seen;
+    wait_cycles(4);
+    read_register(FLAGS_ADDR, data);
+    if ((data[15:0] & ~model.flags_open) !== (model.flags & ~model.flags_open))
+      fail($sformatf("FLAGS %04h after shot %0d, expected %04h (bits %04h either way)", data[15:0],
+                     (shots_seen - 1) & 255, model.flags, model.flags_open));
+    seen = data[0];
+    if (seen) begin
+      write_register(FLAGS_ADDR, 32'h0000_0001);
+      check_flags();
+    end
+    if (shots_seen != mark) fail("a shot fired while FLAGS was read, so the run does not test no_slot shot by shot");
+  endtask
+
   task automatic check_held();
     bit [31:0] data;
     read_register(HELD_ADDR, data);
@@ -2558,9 +2581,17 @@ module lpd_tb;
     read_subset_counts();
   endtask
 
-  // hop sequence under jamming, THRESHOLD and the fallback to slot 0
+  // hop sequence under jamming, THRESHOLD and the fallback when no enabled slot qualifies
   task automatic test_hop();
     int first_shot;
+    int mark;
+    int last;
+    bit seen;
+    int slot_one_fallbacks;
+    int slot_three_fallbacks;
+    int slot_zero_fallbacks;
+    int kept_total_shots;
+    int released_shots;
     string sequence_text;
     wait_drained();
     program_windows(base_spacing, 15'd3);
@@ -2642,6 +2673,114 @@ module lpd_tb;
     stop_and_drain();
     if (model.shot_count < 256) fail("shot numbers did not pass 256");
     final_checks(shots_seen - 12, 12);
+
+    // Entry 0 fires spacing 6, so the jammed spacings are foreign there and their held totals reach
+    // THRESHOLD. Entry 1 disables slot 0 and every spacing it names is jammed, spacing 0 of slot 0 too.
+    // Entry 2 disables slot 0 on spacing 3, which stays below THRESHOLD, and enables slots 3 and up.
+    note("fallback to the first enabled slot");
+    program_block(200, 3, 20);
+    write_schedule(0, slots(6));
+    write_schedule(1, slots(-1, 5, -1, -1, 2, -1, 4));
+    write_schedule(2, slots(-1, -1, -1, 7, -1, 1, 5) | 32'h0000_0003);
+    write_register(FLAGS_ADDR, 32'h0000_FFFF);
+    generator = GEN_RANDOM;
+    random_words_low = 4;
+    random_words_high = 8;
+    random_gap = 1;
+    random_spread = 150;
+    own_percent = 40;
+    foreign_percent = 0;
+    jam_pairs = 6;
+    jam_mask = 8'b1011_0111;
+    slot_one_fallbacks = 0;
+    slot_three_fallbacks = 0;
+    first_shot = shots_seen;
+    enable_block();
+    for (int shot = 0; shot < 9; shot++) begin
+      if (shot > 0) wait_shots(1);
+      check_no_slot(seen);
+      last = shots_seen - 1;
+      if (seen && shot_no_slot_log[last] && shot_entry_log[last] == 1 && shot_index_log[last] == 5) slot_one_fallbacks++;
+      if (seen && shot_no_slot_log[last] && shot_entry_log[last] == 2 && shot_index_log[last] == 7) slot_three_fallbacks++;
+    end
+    note($sformatf("%0d shots fell back to slot 1 of entry 1 and %0d to slot 3 of entry 2", slot_one_fallbacks,
+                   slot_three_fallbacks));
+    if (slot_one_fallbacks < 2 || slot_three_fallbacks < 2)
+      fail($sformatf("%0d and %0d shots fell back to the first enabled slot of entries 1 and 2, so the run does not test the fallback",
+                     slot_one_fallbacks, slot_three_fallbacks));
+    stop_and_drain();
+    final_checks(first_shot, shots_seen - first_shot);
+
+    // Slot 0 names spacing 3, which is below THRESHOLD, and no slot is enabled.
+    note("entry with no enabled slot");
+    program_block(200, 1, 20);
+    write_schedule(0, 32'h0621_7543);
+    generator = GEN_RANDOM;
+    jam_mask = 8'b1001_0000;
+    slot_zero_fallbacks = 0;
+    first_shot = shots_seen;
+    enable_block();
+    for (int shot = 0; shot < 5; shot++) begin
+      if (shot > 0) wait_shots(1);
+      check_no_slot(seen);
+      last = shots_seen - 1;
+      if (seen && shot_no_slot_log[last] && shot_index_log[last] == 3) slot_zero_fallbacks++;
+    end
+    if (slot_zero_fallbacks < 4)
+      fail($sformatf("%0d shots of an entry with no enabled slot fired slot 0 and set no_slot, so the run does not test it",
+                     slot_zero_fallbacks));
+    stop_and_drain();
+    final_checks(first_shot, shots_seen - first_shot);
+
+    // Spacings 2 and 4 are jammed while 6 fires. Entry 0 is then rewritten twice while the block runs,
+    // first to spacing 2 in slot 0 and 6 in slot 1, then to spacings 2 and 4 in slots 1 and 2 alone. A shot
+    // may still use the entry as it was before a rewrite, so each rewrite is timed where both give the same
+    // spacing. Spacing 2 skips its jam in one shot, so that it qualifies in the first shot that may see the
+    // second rewrite.
+    note("fired spacing keeps its held total");
+    program_block(200, 1, 20);
+    write_schedule(0, slots(6));
+    generator = GEN_RANDOM;
+    jam_mask = 8'b0001_0100;
+    first_shot = shots_seen;
+    enable_block();
+    wait_shots(1);
+    mark = shots_seen;
+    write_schedule(0, slots(2, 6));
+    wait_shots(1);
+    jam_mask = 8'b0001_0000;
+    wait_shots(1);
+    jam_mask = 8'b0001_0100;
+    wait_shots(1);
+    if (shots_seen != mark + 3) fail("a rewrite of entry 0 came late, so the run does not test the held total kept");
+    mark = shots_seen;
+    write_schedule(0, slots(-1, 2, 4));
+    if (shots_seen != mark) fail("a rewrite of entry 0 came late, so the run does not test the held total kept");
+
+    // Spacing 2 now fires at every shot and keeps its total. Its own jam stops, spacing 4's stays, and
+    // no_slot is set again after every clear. Once spacing 4's jam stops, 4 fires and no_slot stays clear.
+    kept_total_shots = 0;
+    released_shots = 0;
+    for (int shot = 0; shot < 10; shot++) begin
+      wait_shots(1);
+      if (shot == 1) jam_mask = 8'b0001_0000;
+      if (shot == 4) jam_mask = 8'b0000_0000;
+      check_no_slot(seen);
+      last = shots_seen - 1;
+      if (shot >= 2 && shot <= 6 && seen && shot_no_slot_log[last] && shot_index_log[last] == 2) kept_total_shots++;
+      if (shot >= 7 && !seen && !shot_no_slot_log[last] && shot_index_log[last] == 4) released_shots++;
+    end
+    sequence_text = "";
+    for (int i = first_shot; i < shots_seen; i++) begin
+      sequence_text = {sequence_text, $sformatf(" %0d", shot_index_log[i])};
+      if (shot_no_slot_log[i]) sequence_text = {sequence_text, "*"};
+    end
+    note($sformatf("laser_index sequence, no_slot marked:%s", sequence_text));
+    if (kept_total_shots < 4 || released_shots < 1)
+      fail($sformatf("no_slot set again in %0d shots of a kept held total and clear in %0d shots after it, so the run does not test it",
+                     kept_total_shots, released_shots));
+    stop_and_drain();
+    final_checks(first_shot, shots_seen - first_shot);
   endtask
 
   initial begin
diff --git a/tests/xprop/xprop_tb.sv b/tests/xprop/xprop_tb.sv
index e4b9110..36540a4 100644
--- a/tests/xprop/xprop_tb.sv
+++ b/tests/xprop/xprop_tb.sv
@@ -294,8 +294,8 @@ module xprop_tb;
     // REGISTERS
     axi_read(16'h0000, data, response);
     $display("ID read 0x%h, response %0d", data, response);
-    if (data !== 32'h4c50_4401 || response !== 2'd0) begin
-      $display("FAIL  ID read 0x%h response %b, expected 0x4c504401 OKAY", data, response);
+    if (data !== 32'h4c50_4402 || response !== 2'd0) begin
+      $display("FAIL  ID read 0x%h response %b, expected 0x4c504402 OKAY", data, response);
       failed++;
     end
     axi_read(16'h0100, data, response);
