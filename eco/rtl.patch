--- a/rtl/timd_neighbor_store.v
+++ b/rtl/timd_neighbor_store.v
@@ -378,6 +378,7 @@
   wire [1:0]   bank_ht16;
   wire [11:0]  bank_length;
   wire [11:0]  bank_top_last;
+  wire [11:0]  bank_edge_lane;
   wire [1:0]   bank_top_needed;
   wire [1:0]   bank_above_needed;
   wire [1:0]   bank_left_needed;
@@ -430,6 +431,7 @@
     .bank_ht16           (bank_ht16),
     .bank_length         (bank_length),
     .bank_top_last       (bank_top_last),
+    .bank_edge_lane      (bank_edge_lane),
     .bank_top_needed     (bank_top_needed),
     .bank_above_needed   (bank_above_needed),
     .bank_left_needed    (bank_left_needed),
@@ -487,6 +489,7 @@
         .bank_ht16       (bank_ht16[b]),
         .bank_length     (bank_length[b*6 +: 6]),
         .top_last        (bank_top_last[b*6 +: 6]),
+        .beyond_lane     (bank_edge_lane[b*6 +: 6]),
         .top_needed      (bank_top_needed[b]),
         .above_needed    (bank_above_needed[b]),
         .left_needed     (bank_left_needed[b]),
--- a/rtl/timd_store_capture.v
+++ b/rtl/timd_store_capture.v
@@ -14,6 +14,7 @@
   input  wire         bank_ht16,
   input  wire [5:0]   bank_length,
   input  wire [5:0]   top_last,
+  input  wire [5:0]   beyond_lane,
   input  wire         top_needed,
   input  wire         above_needed,
   input  wire         left_needed,
@@ -57,6 +58,14 @@
   wire       row_top        = (hit_row == 6'd0);
   wire       row_above      = (hit_row != 6'd0) & (hit_row < 6'd5);
 
+  // Pick the top row's last available sample, which also pads the lanes beyond the right edge
+  wire [3:0] pad_group  = (top_last + 6'd3) >> 2;
+  wire       pad_first  = (pad_group == hit_group + 4'd1);
+  wire       pad_second = (pad_group == hit_group + 4'd2) & ~beat_narrow;
+  wire [1:0] pad_low    = top_last[1:0] + 2'd3;
+  wire [9:0] pad_sample = beat_data[{pad_second, pad_low}*10 +: 10];
+  wire       pad_hit    = row_top & top_needed & (pad_first | pad_second);
+
   genvar lane;
 
   generate
@@ -84,8 +93,10 @@
         assign used = row_top & (INDEX < bank_length);
       end
 
-      assign capture_enable[lane] = hit_open & beat_valid & (first | second) & used;
-      assign capture_data[lane*10 +: 10] = sample;
+      wire beyond = pad_hit & (INDEX >= beyond_lane) & (INDEX < bank_length);
+
+      assign capture_enable[lane] = hit_open & beat_valid & (((first | second) & used) | beyond);
+      assign capture_data[lane*10 +: 10] = beyond ? pad_sample : sample;
     end
   endgenerate
 
--- a/rtl/timd_store_read.v
+++ b/rtl/timd_store_read.v
@@ -46,6 +46,7 @@
   output wire [1:0]    bank_ht16,
   output wire [11:0]   bank_length,
   output wire [11:0]   bank_top_last,
+  output wire [11:0]   bank_edge_lane,
   output wire [1:0]    bank_top_needed,
   output wire [1:0]    bank_above_needed,
   output wire [1:0]    bank_left_needed,
@@ -353,6 +354,7 @@
   assign bank_ht16 = ht16_of;
   assign bank_length = {length_of(wt16_of[1], ht16_of[1]), length_of(wt16_of[0], ht16_of[0])};
   assign bank_top_last = {top_last_of[1], top_last_of[0]};
+  assign bank_edge_lane = {edge_lane_of[1], edge_lane_of[0]};
   assign bank_top_needed = top_needed_of;
   assign bank_above_needed = above_of;
   assign bank_left_needed = left_of;
@@ -782,6 +784,41 @@
   wire [5:0]  place_used_lanes = (place_row == 3'd0) ? place_length : (wt16_of[place_bank] ? 6'd21 : 6'd13);
   wire        place_y_zero = (y_of[place_bank] == 13'd0);
 
+  // Pad the top row beyond the right edge with its last available sample. The read path pads
+  // only once it has read that sample itself, otherwise it leaves the lanes to the capture path.
+  wire [5:0]   pad_lane = top_last_of[place_bank];
+  wire         pad_needed = top_needed_of[place_bank];
+  wire [379:0] band_sample;
+  wire [37:0]  pad_select;
+  reg  [9:0]   pad_read;
+  reg  [9:0]   pad_sample;
+  reg          pad_known;
+
+  always @(*) begin : pad_mux
+    integer n;
+    pad_read = 10'd0;
+    for (n = 0; n < 38; n = n + 1) begin
+      pad_read = pad_read | (band_sample[n*10 +: 10] & {10{pad_select[n]}});
+    end
+  end
+
+  wire         pad_found = place_valid & (place_row == 3'd0) & pad_needed & (|pad_select) & (pad_lane < written_lane);
+  wire         pad_ready = pad_found | pad_known;
+  wire [9:0]   pad_value = pad_found ? pad_read : pad_sample;
+
+  always @(posedge clk) begin
+    if (reset) begin
+      pad_known <= 1'b0;
+    end else if (setup_go) begin
+      pad_known <= 1'b0;
+    end else if (pad_found) begin
+      pad_known <= 1'b1;
+    end
+    if (pad_found) begin
+      pad_sample <= pad_read;
+    end
+  end
+
   wire [379:0] band_data;
   wire [37:0]  band_in_chunk;
   wire [37:0]  band_unused;
@@ -807,15 +844,19 @@
       wire in_chunk = (place_offset == 3'd0) ? (place_chunk == CHUNK0)
                     : (place_offset == 3'd2) ? (place_chunk == CHUNK2) : (place_chunk == CHUNK4);
       wire top = (place_row == 3'd0);
+      wire beyond = top & (INDEX >= edge_lane_of[place_bank]);
+      wire padded = beyond & pad_needed;
 
-      assign band_data[(lane-5)*10 +: 10] = sample;
+      assign band_sample[(lane-5)*10 +: 10] = sample;
+      assign pad_select[lane-5] = band_in_chunk[lane-5] & top & (INDEX == pad_lane);
+      assign band_data[(lane-5)*10 +: 10] = padded ? pad_value : sample;
       assign band_in_chunk[lane-5] = in_chunk & ((place_row == 3'd0) | (lane < 21));
       assign band_unused[lane-5] = (INDEX >= place_used_lanes);
-      assign band_beyond[lane-5] = top & (INDEX >= edge_lane_of[place_bank]);
+      assign band_beyond[lane-5] = beyond & ~padded;
       assign band_unavailable[lane-5] = place_negative | place_y_zero
                                       | (top & (INDEX >= coded_lane_of[place_bank]) & (INDEX < edge_lane_of[place_bank]));
       assign band_pending[lane-5] = ~band_unused[lane-5] & ~band_unavailable[lane-5] & ~band_beyond[lane-5]
-                                  & (INDEX >= written_lane);
+                                  & (padded ? ~pad_ready : (INDEX >= written_lane));
     end
   endgenerate
 
