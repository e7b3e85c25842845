RTL changes of the size variant (top-size-6) against rtl/: 103 more clock gates
through the clock_gate wrapper and the changes that go with them. This patch is
their only source. Its hunks were written with git diff 70c8f60 fa2e1e7 -- rtl/,
main against the branch size-rtl-3 on which the changes were made, and their
line numbers follow rtl/ as it is now. make applies it with patch -p1 -F0 to a
copy of rtl/ in build/eco/size_rtl (target size-rtl). The flat synthesis
(TOP_SYNTH_FLAT=1) and signoff/track_finder_size.toml read that copy, and rtl/
itself is never patched.

diff --git a/rtl/cc_fifo.sv b/rtl/cc_fifo.sv
index 1fa5f78..232cee9 100644
--- a/rtl/cc_fifo.sv
+++ b/rtl/cc_fifo.sv
@@ -4,6 +4,7 @@ module cc_fifo #(
 ) (
   input  logic             clk,
   input  logic             rst,
+  input  logic             scan_en,
   input  logic             push,
   input  logic [WIDTH-1:0] push_data,
   input  logic             pop,
@@ -45,11 +46,23 @@ module cc_fifo #(
     end
   end
 
-  // storage
-  always_ff @(posedge clk) begin
-    if (push) begin
-      storage[write_pointer] <= push_data;
+  // storage, one clock gate per entry in place of a load multiplexer
+  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
+    logic entry_clk;
+    logic [WIDTH-1:0] entry;
+
+    clock_gate u_gate (
+      .clk(clk),
+      .enable((push & (write_pointer == POINTER_BITS'(i))) | rst),
+      .test_enable(scan_en),
+      .gated_clk(entry_clk)
+    );
+
+    always_ff @(posedge entry_clk) begin
+      entry <= push_data;
     end
+
+    assign storage[i] = entry;
   end
 
   // Checks start once a reset has been seen: gate-level runs start from random
diff --git a/rtl/config_regs.sv b/rtl/config_regs.sv
index 30444e7..bb3dba1 100644
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -58,10 +58,11 @@ module config_regs (
   } access_state_t;
 
   logic          control_clk;
-  logic          settings_clk;
+  logic          threshold_clk;
+  logic          min_hits_clk;
+  logic          weight_base_clk;
   logic [1:0]    set_clk;
   logic          control_enable;
-  logic          settings_enable;
 
   logic          request_seen;
   logic          armed;
@@ -104,7 +105,6 @@ module config_regs (
 
   // clock gates
   assign control_enable = reset_early | handshake_reset_early | run_active | request_seen | ~armed | (access_state != ACCESS_IDLE);
-  assign settings_enable = reset_early | write_strobe;
 
   clock_gate u_control_gate (
     .clk(clk),
@@ -113,13 +113,6 @@ module config_regs (
     .gated_clk(control_clk)
   );
 
-  clock_gate u_settings_gate (
-    .clk(clk),
-    .enable(settings_enable),
-    .test_enable(scan_en),
-    .gated_clk(settings_clk)
-  );
-
   clock_gate u_set_gate_0 (
     .clk(clk),
     .enable(reset_early | event_start[0]),
@@ -246,37 +239,98 @@ module config_regs (
     end
   end
 
-  // staged settings
-  always_ff @(posedge settings_clk) begin
-    if (reset) begin
-      for (int s = 0; s < 7; s++) begin
-        window[s] <= 8'd8;
-        offset[s] <= 8'd0;
+  // staged settings, one clock gate per setting in place of its load multiplexer
+  for (genvar s = 0; s < 7; s++) begin : g_window
+    logic window_clk;
+    logic [7:0] window_q;
+    logic [7:0] offset_q;
+
+    clock_gate u_gate (
+      .clk(clk),
+      .enable(reset_early | (write_strobe & select_window & (select_index == 3'(s)))),
+      .test_enable(scan_en),
+      .gated_clk(window_clk)
+    );
+
+    always_ff @(posedge window_clk) begin
+      if (reset) begin
+        window_q <= 8'd8;
+        offset_q <= 8'd0;
+      end else begin
+        window_q <= access_wdata[7:0];
+        offset_q <= access_wdata[15:8];
       end
+    end
+
+    assign window[s] = window_q;
+    assign offset[s] = offset_q;
+  end
+
+  clock_gate u_threshold_gate (
+    .clk(clk),
+    .enable(reset_early | (write_strobe & select_threshold)),
+    .test_enable(scan_en),
+    .gated_clk(threshold_clk)
+  );
+
+  always_ff @(posedge threshold_clk) begin
+    if (reset) begin
       threshold <= 16'd0;
+    end else begin
+      threshold <= access_wdata[15:0];
+    end
+  end
+
+  clock_gate u_min_hits_gate (
+    .clk(clk),
+    .enable(reset_early | (write_strobe & select_min_hits)),
+    .test_enable(scan_en),
+    .gated_clk(min_hits_clk)
+  );
+
+  always_ff @(posedge min_hits_clk) begin
+    if (reset) begin
       min_hits <= 8'd3;
+    end else begin
+      min_hits <= access_wdata[7:0];
+    end
+  end
+
+  clock_gate u_weight_base_gate (
+    .clk(clk),
+    .enable(reset_early | (write_strobe & select_weight_base)),
+    .test_enable(scan_en),
+    .gated_clk(weight_base_clk)
+  );
+
+  always_ff @(posedge weight_base_clk) begin
+    if (reset) begin
       weight_base <= 8'd0;
-      for (int w = 0; w < 6; w++) begin
-        weight_word[w] <= 32'd0;
-      end
     end else begin
-      if (select_window) begin
-        window[select_index] <= access_wdata[7:0];
-        offset[select_index] <= access_wdata[15:8];
-      end
-      if (select_threshold) begin
-        threshold <= access_wdata[15:0];
-      end
-      if (select_min_hits) begin
-        min_hits <= access_wdata[7:0];
-      end
-      if (select_weight_base) begin
-        weight_base <= access_wdata[7:0];
-      end
-      if (select_weight_data) begin
-        weight_word[select_index] <= access_wdata;
+      weight_base <= access_wdata[7:0];
+    end
+  end
+
+  for (genvar w = 0; w < 6; w++) begin : g_weight_word
+    logic word_clk;
+    logic [31:0] word_q;
+
+    clock_gate u_gate (
+      .clk(clk),
+      .enable(reset_early | (write_strobe & select_weight_data & (select_index == 3'(w)))),
+      .test_enable(scan_en),
+      .gated_clk(word_clk)
+    );
+
+    always_ff @(posedge word_clk) begin
+      if (reset) begin
+        word_q <= 32'd0;
+      end else begin
+        word_q <= access_wdata;
       end
     end
+
+    assign weight_word[w] = word_q;
   end
 
   always_comb begin
diff --git a/rtl/connected_components.sv b/rtl/connected_components.sv
index 7b45b1a..695b565 100644
--- a/rtl/connected_components.sv
+++ b/rtl/connected_components.sv
@@ -140,13 +140,10 @@ module connected_components
     end
   end
 
+  // no load enable: every read of these is qualified by score_valid_q
   always_ff @(posedge front_clk) begin
-    for (int s = 0; s < SECTORS; s++) begin
-      if (score_valid[s]) begin
-        score_id_q[s] <= score_id[s];
-        accepted_q[s] <= accepted[s];
-      end
-    end
+    score_id_q <= score_id;
+    accepted_q <= accepted;
   end
 
   // a result that meets an empty queue is offered at once, which saves a cycle of credit latency.
@@ -158,6 +155,7 @@ module connected_components
     ) u_results (
       .clk(front_clk),
       .rst(reset_q),
+      .scan_en(scan_en),
       .push(score_valid_q[s]),
       .push_data({accepted_q[s], score_id_q[s]}),
       .pop(queue_pop[s]),
@@ -224,13 +222,10 @@ module connected_components
     end
   end
 
+  // read only where sent_valid_q qualifies them
   always_ff @(posedge clk) begin
-    for (int s = 0; s < SECTORS; s++) begin
-      if (sent_valid[s]) begin
-        sent_count_q[s] <= sent_count[s];
-        sent_parity_q[s] <= sent_parity[s];
-      end
-    end
+    sent_count_q <= sent_count;
+    sent_parity_q <= sent_parity;
   end
 
   // results outstanding per bank and sector, negative until the sent count arrives. Retirements
diff --git a/rtl/edge_engine.sv b/rtl/edge_engine.sv
index 4be5595..67f5fca 100644
--- a/rtl/edge_engine.sv
+++ b/rtl/edge_engine.sv
@@ -266,25 +266,33 @@ module edge_engine
     end
   end
 
-  logic settings_clk;
+  // compare and send settings, one clock gate each
+  logic compare_clk;
+  logic send_clk;
 
-  clock_gate u_settings_gate (
+  clock_gate u_compare_gate (
     .clk(clk),
-    .enable(take_compare | take_send | rst),
+    .enable(take_compare | rst),
     .test_enable(scan_en),
-    .gated_clk(settings_clk)
+    .gated_clk(compare_clk)
   );
 
-  always_ff @(posedge settings_clk) begin
-    if (take_compare) begin
-      compare_pair <= pair;
-      compare_low <= {{2{event_offset[7]}}, event_offset} - {2'b00, event_window};
-      compare_high <= {{2{event_offset[7]}}, event_offset} + {2'b00, event_window};
-    end
-    if (take_send) begin
-      send_key <= {pending_parity, pending_pair};
-      send_offset <= pending_parity ? settings_offset[1] : settings_offset[0];
-    end
+  always_ff @(posedge compare_clk) begin
+    compare_pair <= pair;
+    compare_low <= {{2{event_offset[7]}}, event_offset} - {2'b00, event_window};
+    compare_high <= {{2{event_offset[7]}}, event_offset} + {2'b00, event_window};
+  end
+
+  clock_gate u_send_gate (
+    .clk(clk),
+    .enable(take_send | rst),
+    .test_enable(scan_en),
+    .gated_clk(send_clk)
+  );
+
+  always_ff @(posedge send_clk) begin
+    send_key <= {pending_parity, pending_pair};
+    send_offset <= pending_parity ? settings_offset[1] : settings_offset[0];
   end
 
   // read tags, two stages to the read data register
diff --git a/rtl/hit_ingest.sv b/rtl/hit_ingest.sv
index dbfddff..d960085 100644
--- a/rtl/hit_ingest.sv
+++ b/rtl/hit_ingest.sv
@@ -33,22 +33,24 @@ module hit_ingest
 
   // reset stage and unit clock
   logic reset;
-  logic core_enable;
+  logic accept;
+  logic core_busy;
   logic core_clk;
 
   always_ff @(posedge clk) begin
     reset <= rst;
   end
 
+  // hit_tvalid reaches the enable through two cells, because the gate sits at the root of the
+  // unit's tree and is clocked well before the port's reference register
   clock_gate u_core_gate (
     .clk(clk),
-    .enable(core_enable | rst),
+    .enable(accept | core_busy),
     .test_enable(scan_en),
     .gated_clk(core_clk)
   );
 
   // port register
-  logic accept;
   logic port_clk;
   logic port_valid;
   logic [63:0] port_data;
@@ -433,7 +435,7 @@ module hit_ingest
     end
   end
 
-  assign core_enable = accept | port_valid | head_run | (|sector_busy) | (|lane_valid) | (|bank_released) | reopen | (!closed & !port_open) | (run_active != run_active_seen) | event_accepted | (drop_count != 4'd0);
+  assign core_busy = port_valid | head_run | (|sector_busy) | (|lane_valid) | (|bank_released) | reopen | (!closed & !port_open) | (run_active != run_active_seen) | event_accepted | (drop_count != 4'd0) | rst;
 
   // Checks start once a reset has been seen: gate-level runs start from random
   // register states, which no assertion may judge.
diff --git a/rtl/ingest_sector.sv b/rtl/ingest_sector.sv
index 482663c..447e627 100644
--- a/rtl/ingest_sector.sv
+++ b/rtl/ingest_sector.sv
@@ -169,7 +169,7 @@ module ingest_sector (
       logic counter_clear;
       logic [4:0] counter;
 
-      assign counter_write = load & (write_parity == 1'(p)) & (superlayer == 3'(l));
+      assign counter_write = load & !full_bucket & (write_parity == 1'(p)) & (superlayer == 3'(l));
       assign counter_clear = bank_released & (read_parity == 1'(p));
 
       clock_gate u_gate (
@@ -179,11 +179,11 @@ module ingest_sector (
         .gated_clk(counter_clk)
       );
 
-      // the count stops at 16, a full bucket
+      // written only below a full bucket, so the count stops at 16
       always_ff @(posedge counter_clk) begin
         if (reset || counter_clear)
           counter <= 5'd0;
-        else if (!counter[4])
+        else
           counter <= slot_next;
       end
 
diff --git a/rtl/track_output.sv b/rtl/track_output.sv
index f384e10..401d548 100644
--- a/rtl/track_output.sv
+++ b/rtl/track_output.sv
@@ -51,6 +51,7 @@ module track_output (
   ) u_words (
     .clk(gated_clk),
     .rst(reset_q),
+    .scan_en(scan_en),
     .push(word_valid),
     .push_data({word_last, word_empty, word_event, word_sector, word_root, word_size}),
     .pop(pop),
diff --git a/rtl/union_find.sv b/rtl/union_find.sv
index 86bf61b..98d0e93 100644
--- a/rtl/union_find.sv
+++ b/rtl/union_find.sv
@@ -184,6 +184,7 @@ module union_find
   ) u_requests (
     .clk(gated_clk),
     .rst(reset_q),
+    .scan_en(scan_en),
     .push(fifo_push),
     .push_data(fifo_push_data),
     .pop(fifo_pop),
@@ -441,22 +442,8 @@ module union_find
     if ((state == FIND_A) && !find_step) begin
       node <= node_b;
     end
-    if (state == FIND_A) begin
-      root_a <= node;
-      size_a <= root_size;
+    if ((state == FIND_A) || ((state == FIND_B) && !b_is_large && !find_step)) begin
       root_word <= word_value;
-      address_a <= read_address;
-    end
-    if (state == FIND_B) begin
-      link_address <= b_is_large ? read_address : address_a;
-      size_address <= b_is_large ? address_a : read_address;
-      small_root <= b_is_large ? root_a : node;
-      large_lane <= b_is_large ? node[2:0] : root_a[2:0];
-      merged_size <= size_sum[6:0];
-      same_word <= b_same_word;
-      if (!b_is_large && !find_step) begin
-        root_word <= word_value;
-      end
     end
     if ((state_next == CLOSE) && (state != CLOSE)) begin
       scan_parity <= close_parity;
@@ -465,17 +452,71 @@ module union_find
     if (scan_issue) begin
       scan_pending_index <= scan_index;
     end
-    if (head_empty_next && (hold_mask[1] != '0)) begin
-      hold_index[0] <= hold_index[1];
-      hold_sizes[0] <= hold_sizes[1];
-    end else if (head_empty_next && scan_pending) begin
-      hold_index[0] <= scan_pending_index;
-      hold_sizes[0] <= word_sizes;
-    end
-    if (!head_empty_next && scan_pending) begin
-      hold_index[1] <= scan_pending_index;
-      hold_sizes[1] <= word_sizes;
+  end
+
+  // root of a, link of the last hop and the two held words, one clock gate each
+  logic root_clk;
+  logic link_clk;
+  logic [1:0] hold_load;
+  logic [1:0][5:0] hold_next_index;
+  logic [1:0][7:0][6:0] hold_next_sizes;
+
+  assign hold_load[0] = head_empty_next && ((hold_mask[1] != '0) || scan_pending);
+  assign hold_load[1] = !head_empty_next && scan_pending;
+
+  clock_gate u_root_gate (
+    .clk(gated_clk),
+    .enable((state == FIND_A) || rst),
+    .test_enable(scan_en),
+    .gated_clk(root_clk)
+  );
+
+  always_ff @(posedge root_clk) begin
+    root_a <= node;
+    size_a <= root_size;
+    address_a <= read_address;
+  end
+
+  clock_gate u_link_gate (
+    .clk(gated_clk),
+    .enable((state == FIND_B) || rst),
+    .test_enable(scan_en),
+    .gated_clk(link_clk)
+  );
+
+  always_ff @(posedge link_clk) begin
+    link_address <= b_is_large ? read_address : address_a;
+    size_address <= b_is_large ? address_a : read_address;
+    small_root <= b_is_large ? root_a : node;
+    large_lane <= b_is_large ? node[2:0] : root_a[2:0];
+    merged_size <= size_sum[6:0];
+    same_word <= b_same_word;
+  end
+
+  assign hold_next_index[0] = (hold_mask[1] != '0) ? hold_index[1] : scan_pending_index;
+  assign hold_next_sizes[0] = (hold_mask[1] != '0) ? hold_sizes[1] : word_sizes;
+  assign hold_next_index[1] = scan_pending_index;
+  assign hold_next_sizes[1] = word_sizes;
+
+  for (genvar h = 0; h < 2; h++) begin : g_hold
+    logic hold_clk;
+    logic [5:0] index_q;
+    logic [7:0][6:0] sizes_q;
+
+    clock_gate u_gate (
+      .clk(gated_clk),
+      .enable(hold_load[h] || rst),
+      .test_enable(scan_en),
+      .gated_clk(hold_clk)
+    );
+
+    always_ff @(posedge hold_clk) begin
+      index_q <= hold_next_index[h];
+      sizes_q <= hold_next_sizes[h];
     end
+
+    assign hold_index[h] = index_q;
+    assign hold_sizes[h] = sizes_q;
   end
 
   // Checks start once a reset has been seen: gate-level runs start from random
