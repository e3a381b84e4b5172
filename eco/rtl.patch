# bsu_eco: width window register and the width rule of the halo engine
--- a/rtl/bsu_halo_engine.sv
+++ b/rtl/bsu_halo_engine.sv
@@ -12,10 +12,7 @@
   input  logic             halo_active,
   input  logic [1:0]       halo_buffer,
   input  logic [12:0]      remove_threshold,
-  // Width window and candidate width are held for the width-window rule
-  // verilator lint_off UNUSEDSIGNAL
   input  logic [3:0]       width_window,
-  // verilator lint_on UNUSEDSIGNAL
   input  logic [7:0]       origin_x,
   input  logic [7:0]       origin_y,
   output logic             tile_release,
@@ -71,9 +68,7 @@
   logic             cand_slot;
   logic [2:0]       cand_zone;
   logic [9:0]       cand_range;
-  // verilator lint_off UNUSEDSIGNAL
   logic [5:0]       cand_width;
-  // verilator lint_on UNUSEDSIGNAL
 
   // Walk bounds
   logic [4:0]       cand_row;
@@ -126,9 +121,14 @@
   logic [8:0]       u_addr;
   logic [31:0]      u_word    [2];
   logic [1:0]       u_match;
+  logic [1:0]       width_match;
   logic [12:0]      u_scale;
   logic [12:0]      new_amplitude [2];
+  logic [1:0]       floor_needed;
+  logic [12:0]      kept_amplitude [2];
+  logic [1:0]       below;
   logic [1:0]       removed;
+  logic [1:0]       attenuated;
 
   // Stage W
   logic             w_valid;
@@ -346,9 +346,21 @@
     u_scale   <= scale;
   end
 
+  // The width rule reads the word as registered. cand_width changes only
+  // when an own word leaves stage M, and an own word is never updated, so
+  // stage U sees the candidate width of the walk that read the word. The
+  // compare runs beside the subtraction, and the floor takes a zero test of
+  // its result: a slot that the scale empties and the width rule keeps is
+  // written with amplitude 1.
   for (genvar s = 0; s < 2; s++) begin : g_update
-    assign new_amplitude[s] = (u_word[s][21:9] > u_scale) ? u_word[s][21:9] - u_scale : 13'd0;
-    assign removed[s]       = (new_amplitude[s] < remove_threshold);
+    assign width_match[s]    = ({1'b0, u_word[s][8:3]} <= {1'b0, cand_width} + 7'(width_window))
+                            && ({1'b0, cand_width} <= {1'b0, u_word[s][8:3]} + 7'(width_window));
+    assign new_amplitude[s]  = (u_word[s][21:9] > u_scale) ? u_word[s][21:9] - u_scale : 13'd0;
+    assign floor_needed[s]   = (new_amplitude[s] == 13'd0) && (remove_threshold != 13'd0) && !width_match[s];
+    assign kept_amplitude[s] = {new_amplitude[s][12:1], new_amplitude[s][0] | floor_needed[s]};
+    assign below[s]          = (new_amplitude[s] < remove_threshold);
+    assign removed[s]        = below[s] && width_match[s];
+    assign attenuated[s]     = u_word[s][0] || (below[s] && !width_match[s]);
   end
 
   // --------------------------------------------------------------------------
@@ -370,8 +382,8 @@
   // Only matching slots are written, so the update assumes a match
   always_ff @(posedge gated_clk) begin
     write_addr  <= u_addr;
-    write_data0 <= {u_word[0][31:22], new_amplitude[0], u_word[0][8:2], removed[0], 1'b0};
-    write_data1 <= {u_word[1][31:22], new_amplitude[1], u_word[1][8:2], removed[1], 1'b0};
+    write_data0 <= {u_word[0][31:22], kept_amplitude[0], u_word[0][8:2], removed[0], attenuated[0]};
+    write_data1 <= {u_word[1][31:22], kept_amplitude[1], u_word[1][8:2], removed[1], attenuated[1]};
   end
 
   assign kill_pixel = write_addr;
--- a/rtl/bsu_regs.sv
+++ b/rtl/bsu_regs.sv
@@ -58,6 +58,7 @@
   localparam logic [9:0] ADDR_CONTROL          = 10'h000;
   localparam logic [9:0] ADDR_SAT_THRESHOLD    = 10'h001;
   localparam logic [9:0] ADDR_REMOVE_THRESHOLD = 10'h002;
+  localparam logic [9:0] ADDR_WIDTH_WINDOW     = 10'h003;
   localparam logic [9:0] ADDR_STATUS           = 10'h004;
   localparam logic [9:0] ADDR_TILE_COUNT       = 10'h005;
   localparam logic [9:0] ADDR_DROP_COUNT       = 10'h006;
@@ -116,18 +117,18 @@
   // Configuration
   // ------------------------------------------------------------------------
 
-  assign cfg_width_window = 4'd0;
-
   always_ff @(posedge clk) begin
     if (core_reset) begin
       cfg_run              <= 1'b0;
       cfg_sat_threshold    <= 7'd8;
       cfg_remove_threshold <= 13'd64;
+      cfg_width_window     <= 4'd0;
     end else if (register_write) begin
       case (cmd_addr)
         ADDR_CONTROL:          cfg_run              <= cmd_wdata[0];
         ADDR_SAT_THRESHOLD:    cfg_sat_threshold    <= cmd_wdata[6:0];
         ADDR_REMOVE_THRESHOLD: cfg_remove_threshold <= cmd_wdata[12:0];
+        ADDR_WIDTH_WINDOW:     cfg_width_window     <= cmd_wdata[3:0];
         default:               ;
       endcase
     end
@@ -254,6 +255,7 @@
         ADDR_CONTROL:          read_value = {23'd0, cfg_run};
         ADDR_SAT_THRESHOLD:    read_value = {17'd0, cfg_sat_threshold};
         ADDR_REMOVE_THRESHOLD: read_value = {11'd0, cfg_remove_threshold};
+        ADDR_WIDTH_WINDOW:     read_value = {20'd0, cfg_width_window};
         ADDR_STATUS:           read_value = {12'd0, ingest_out_of_frame, engine_busy, stopped, buffer_state};
         ADDR_TILE_COUNT:       read_value = tile_count;
         ADDR_DROP_COUNT:       read_value = drop_count;
