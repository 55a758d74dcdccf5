diff --git a/rtl/chest_cfg_parser.sv b/rtl/chest_cfg_parser.sv
index 77edc2b..520b3cf 100644
--- a/rtl/chest_cfg_parser.sv
+++ b/rtl/chest_cfg_parser.sv
@@ -12,6 +12,7 @@ module chest_cfg_parser (
   input  logic [1:0]             set_in_use,
   output logic                   pending,
   output logic                   bound_set,
+  output logic [15:0]            bound_tag,
   output logic                   commit,
   output logic                   commit_set,
 
@@ -60,9 +61,11 @@ module chest_cfg_parser (
   logic [14:0] occasion_bus;
   logic [23:0] port_map_bus;
   logic [19:0] segment_bus;
+  logic [1:0][15:0] tag;
 
   assign shadow_set = ~current_set;
   assign bound_set = pending ? shadow_set : current_set;
+  assign bound_tag = tag[bound_set];
   assign opcode = head_data[47:40];
   assign address = head_data[39:32];
   assign data = head_data[31:0];
@@ -215,6 +218,15 @@ module chest_cfg_parser (
 
     assign ref_offset[set] = set_ref_offset;
 
+    // the tag takes a data-side enable, so it needs no clock gate of its own
+    always_ff @(posedge clock) begin
+      if (reset) begin
+        tag[set] <= '0;
+      end else if (set_write & (written_address == 8'h03)) begin
+        tag[set] <= written_data[15:0];
+      end
+    end
+
     for (genvar index = 0; index < 4; index++) begin : g_cinit
       logic        cinit_write;
       logic        cinit_clock;
diff --git a/rtl/chest_merge.sv b/rtl/chest_merge.sv
index e5d7677..d505021 100644
--- a/rtl/chest_merge.sv
+++ b/rtl/chest_merge.sv
@@ -19,8 +19,11 @@ module chest_merge (
   output logic                 slot_free,
 
   input  logic                 occasion_start,
+  input  logic                 occasion_set,
+  input  logic [15:0]          occasion_tag,
   input  logic                 drop_first,
   input  logic [6:0]           drop_other,
+  output logic                 abort_owed,
 
   output logic [255:0]         m_axis_det_tdata,
   output logic                 m_axis_det_tvalid,
@@ -318,6 +321,7 @@ module chest_merge (
   logic         skid_clock;
   logic [16:0]  sum_first;
   logic [16:0]  sum_other;
+  logic [16:0]  tag_head;
 
   // the chain stops while the skid register is full or abort trailers are owed
   assign freeze = skid_valid | (owed != 2'd0);
@@ -328,7 +332,7 @@ module chest_merge (
   assign in_trailer = inject | chain_trailer;
   assign in_user = in_trailer ? {10'h3FF, 5'd0, inject} : chain_user;
   // an injected abort trailer meets whatever the frozen chain holds, so trailer data is built here
-  assign in_data = in_trailer ? {224'd0, count_other, count_first} : chain_data;
+  assign in_data = in_trailer ? {207'd0, tag_head, count_other, count_first} : chain_data;
   assign load_out = skid_valid ? drain : (in_valid & (~m_axis_det_tvalid | drain));
   assign load_skid = ~skid_valid & in_valid & m_axis_det_tvalid & ~drain;
 
@@ -389,6 +393,10 @@ module chest_merge (
     if (abort & skid_valid & skid_trailer) begin
       open_after = open_after + 2'd1;
     end
+    // a trailer that enters the skid register in an abort cycle is dropped with it
+    if (abort & load_skid & in_trailer) begin
+      open_after = open_after + 2'd1;
+    end
   end
 
   always_ff @(posedge clock) begin
@@ -430,4 +438,54 @@ module chest_merge (
     end
   end
 
+  // owed abort trailers, carried back to the scheduler beside the spine. an
+  // FFT reset lasts longer than these stages, so the scheduler leaves reset
+  // with the count already in view
+  logic [2:0] owed_delay;
+
+  always_ff @(posedge clock) begin
+    owed_delay <= {owed_delay[1:0], owed != 2'd0};
+  end
+
+  assign abort_owed = owed_delay[2];
+
+  // configuration tags
+  // each occasion's set and tag travel beside start_delay and wait in a
+  // queue until its trailer is transferred, so that an abort trailer that
+  // replaces a discarded normal trailer still finds its own entry
+  logic [2:0][16:0] tag_delay;
+  logic [2:0][16:0] tag_entry;
+  logic [1:0]       tag_write_index;
+  logic [1:0]       tag_read_index;
+  logic             tag_pop;
+
+  always_ff @(posedge clock) begin
+    tag_delay <= {tag_delay[1:0], occasion_set, occasion_tag};
+  end
+
+  for (genvar entry = 0; entry < 3; entry++) begin : g_tag_entry
+    always_ff @(posedge clock) begin
+      if (start_delay[2] & (tag_write_index == 2'(entry))) begin
+        tag_entry[entry] <= tag_delay[2];
+      end
+    end
+  end
+
+  assign tag_head = tag_entry[tag_read_index];
+  assign tag_pop = m_axis_det_tvalid & m_axis_det_tready & out_trailer;
+
+  always_ff @(posedge clock) begin
+    if (reset) begin
+      tag_write_index <= '0;
+      tag_read_index <= '0;
+    end else begin
+      if (start_delay[2]) begin
+        tag_write_index <= (tag_write_index == 2'd2) ? 2'd0 : tag_write_index + 2'd1;
+      end
+      if (tag_pop) begin
+        tag_read_index <= (tag_read_index == 2'd2) ? 2'd0 : tag_read_index + 2'd1;
+      end
+    end
+  end
+
 endmodule
diff --git a/rtl/chest_sched.sv b/rtl/chest_sched.sv
index 14405c3..7e82f72 100644
--- a/rtl/chest_sched.sv
+++ b/rtl/chest_sched.sv
@@ -11,6 +11,7 @@ module chest_sched #(
   input  logic                   parser_pop,
   input  logic                   bound_set,
   input  logic                   reference_ready,
+  input  logic                   abort_owed,
   input  logic [1:0][9:0]        bin_count,
   input  logic [1:0][9:0]        last_bin,
   input  logic [1:0][2:0]        last_layer,
@@ -81,7 +82,8 @@ module chest_sched #(
   assign staged_ready = staged & (staged_timer == 2'd0);
 
   // the last beat of a bin waits until the bin before it has left the staging bin, and the first
-  // beat of an occasion waits a cycle after a configuration beat, which can change its set
+  // beat of an occasion waits a cycle after a configuration beat, which can change its set, and
+  // until the merge has built every abort trailer that an FFT reset left owed
   assign sub_after = next_sub + {1'b0, take};
   assign active_after = take ? (sample_active | first_beat) & ~occasion_end : sample_active;
   assign staged_after = (staged & ~advance_consumes) | (take & bin_end);
@@ -99,7 +101,7 @@ module chest_sched #(
       sample_valid <= 1'b0;
       sample_sub <= '0;
     end else begin
-      take_allowed <= ((sub_after != 2'd3) | ~staged_after) & (active_after | (reference_ready & ~parser_pop));
+      take_allowed <= ((sub_after != 2'd3) | ~staged_after) & (active_after | (reference_ready & ~parser_pop & ~abort_owed));
       staged <= staged_after;
       sample_valid <= take;
       sample_sub <= next_sub;
diff --git a/rtl/chest_top.sv b/rtl/chest_top.sv
index a74b255..f0c4cf7 100644
--- a/rtl/chest_top.sv
+++ b/rtl/chest_top.sv
@@ -371,6 +371,8 @@ module chest_top (
   logic [1:0]            set_in_use;
   logic                  pending;
   logic                  bound_set;
+  logic [15:0]           bound_tag;
+  logic                  abort_owed;
   logic                  commit;
   logic                  commit_set;
   logic [1:0][9:0]       bin_count;
@@ -407,6 +409,7 @@ module chest_top (
     .set_in_use      (set_in_use),
     .pending         (pending),
     .bound_set       (bound_set),
+    .bound_tag       (bound_tag),
     .commit          (commit),
     .commit_set      (commit_set),
     .bin_count            (bin_count),
@@ -486,6 +489,7 @@ module chest_top (
     .parser_pop         (parser_pop),
     .bound_set          (bound_set),
     .reference_ready    (reference_ready),
+    .abort_owed         (abort_owed),
     .bin_count               (bin_count),
     .last_bin           (last_bin),
     .last_layer         (last_layer),
@@ -939,8 +943,11 @@ module chest_top (
     .slot_last_occasion (slot_last_occasion),
     .slot_free          (slot_free),
     .occasion_start     (first_beat),
+    .occasion_set       (bound_set),
+    .occasion_tag       (bound_tag),
     .drop_first         (config_dropped_first),
     .drop_other         (config_dropped[7:1]),
+    .abort_owed         (abort_owed),
     .m_axis_det_tdata   (m_axis_det_tdata),
     .m_axis_det_tvalid  (m_axis_det_tvalid),
     .m_axis_det_tready  (m_axis_det_tready),
