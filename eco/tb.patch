# bsu_eco: testbench of the changed revision
--- a/tb/bsu_tb.sv
+++ b/tb/bsu_tb.sv
@@ -18,6 +18,9 @@
   localparam real         RING_PERIOD_NS   = 50.0;
   localparam real         RESET_MINIMUM_NS = 4 * RING_PERIOD_NS;
 
+  // The changed revision's cases are generated into its patched copy
+  localparam string       CASE_ROOT        = "build/bsu_eco/src/tests/cases/";
+
   localparam logic [7:0]  NODE_ADDRESS     = 8'hB5;
   localparam logic [7:0]  OTHER_NODE       = 8'h5A;
 
@@ -243,7 +246,7 @@
 
   task automatic load_case(input string name);
     string folder;
-    folder    = {"tests/cases/", name};
+    folder    = {CASE_ROOT, name};
     case_name = name;
 
     require_file({folder, "/meta.hex"});
@@ -345,6 +348,7 @@
     if (address == REG_CONTROL)                                       return 24'h000001;
     if (address == REG_SAT_THRESHOLD)                                 return 24'h00007F;
     if (address == REG_REMOVE_THRESHOLD)                              return 24'h001FFF;
+    if (address == REG_WIDTH_WINDOW)                                  return 24'h00000F;
     if (address >= REG_AMP_TABLE && address < REG_AMP_TABLE + 10'd32) return 24'h001FFF;
     if (address >= REG_ZONE_MAP  && address < REG_ZONE_MAP  + 10'd48) return 24'h000007;
     if (address >= REG_HALO_MODEL)                                    return 24'hFFFFFF;
@@ -1033,10 +1037,19 @@
     check_counters();
   endtask
 
+  // The frame is sent twice, the second time right behind the first, so
+  // ingest meets a frame start while it is in frame.
   task automatic test_frame();
     run_case("frame", 100, READY_HIGH, 100, 0);
     report_tile_gaps("frame", 1'b0);
     check_counters();
+
+    reg_write(REG_CONTROL, 24'h1, 1'b0);
+    start_case_stream();
+    $display("bench: frame sent again in frame");
+    wait_case_done(3 * case_cycles());
+    reg_expect(REG_FRAMING_ERRORS, 24'h0,                "framing errors after two frames");
+    reg_expect(REG_TILE_COUNT,     24'(2 * case_tiles), "tiles drained after two frames");
   endtask
 
   task automatic test_small(input string name);
@@ -1279,6 +1292,7 @@
   task automatic test_registers();
     logic [7:0]  status;
     logic [23:0] data;
+    logic [23:0] read_back;
     logic [9:0]  spare_halo;
     logic [9:0]  unlisted [6];
 
@@ -1305,8 +1319,11 @@
     reg_expect(REG_REMOVE_THRESHOLD, 24'h001FFF, "REMOVE_THRESHOLD width");
     reg_write(REG_CONTROL, 24'hFFFFFE, 1'b0);
     reg_expect(REG_CONTROL, 24'h0, "CONTROL width");
-    reg_write(REG_WIDTH_WINDOW, 24'h00000F, 1'b0);
-    reg_expect(REG_WIDTH_WINDOW, 24'h0, "WIDTH_WINDOW is reserved");
+    reg_write(REG_WIDTH_WINDOW, 24'hFFFFFF, 1'b0);
+    reg_expect(REG_WIDTH_WINDOW, 24'h00000F, "WIDTH_WINDOW width");
+    reg_write(REG_WIDTH_WINDOW, 24'h000006, 1'b0);
+    reg_expect(REG_WIDTH_WINDOW, 24'h000006, "WIDTH_WINDOW");
+    reg_write(REG_WIDTH_WINDOW, 24'h0, 1'b0);
     reg_write(REG_TILE_COUNT, 24'h000123, 1'b0);
     reg_expect(REG_TILE_COUNT, 24'h0, "write to a read-only register");
     reg_write(10'h00A, 24'hABCDEF, 1'b0);
@@ -1358,6 +1375,14 @@
     poll_expect(CLEAR_STICKY, 8'h09, 8'hFF, "poll that clears the sticky bits");
     poll_expect(8'h00, 8'h01, 8'hFF, "after clearing the sticky bits");
 
+    // a write leaves the read data of the last read
+    reg_read(REG_REMOVE_THRESHOLD, data);
+    ring_packet(NODE_ADDRESS, OP_WRITE, REG_SAT_THRESHOLD, 24'h000015);
+    ring_wait_done("write after a read", status, read_back);
+    shadow_write(REG_SAT_THRESHOLD, 24'h000015);
+    if (read_back !== data)
+      fail($sformatf("a write changed the read data from %06h to %06h", data, read_back));
+
     $display("bench: register map, partial packet, pass-through and overrun checked");
   endtask
 
@@ -1417,6 +1442,13 @@
     reg_expect(address, shadow[address], {what, " after a refused write"});
   endtask
 
+  task automatic check_tables();
+    for (int entry = 0; entry < 32; entry++)
+      reg_expect_shadow(REG_AMP_TABLE + 10'(entry), "AMP_TABLE after loading");
+    for (int entry = 0; entry < 48; entry++)
+      reg_expect_shadow(REG_ZONE_MAP + 10'(entry), "ZONE_MAP after loading");
+  endtask
+
   task automatic test_config();
     int          trigger;
     int          halo_address;
@@ -1427,9 +1459,10 @@
     load_case("config");
     if (alt_write_count == 0 || case_tiles < 3)
       fail("config: the case needs alternative writes and at least three tiles");
-    set_watchdog(3 * case_cycles());
+    set_watchdog(3 * case_cycles() + 200000);
     bench_reset();
     load_configuration();
+    check_tables();
     pk_valid_percent = 90;
     pc_ready_mode    = READY_BURSTS;
     pc_ready_percent = 90;
@@ -1490,6 +1523,14 @@
       fail("config: the block did not stop");
     reg_write(REG_AMP_TABLE + 10'd5, 24'h000BCD, 1'b0);
     reg_expect(REG_AMP_TABLE + 10'd5, 24'h000BCD, "AMP_TABLE written while stopped");
+
+    // Loaded highest entry first, a write that also reaches a higher entry
+    // shows in the read-back.
+    for (int entry = 31; entry >= 0; entry--)
+      reg_write(REG_AMP_TABLE + 10'(entry), random_word() & 24'h001FFF, 1'b0);
+    for (int entry = 47; entry >= 0; entry--)
+      reg_write(REG_ZONE_MAP + 10'(entry), random_word() & 24'h000007, 1'b0);
+    check_tables();
     reg_write(REG_CONTROL, 24'h1, 1'b0);
     check_counters();
   endtask
@@ -1530,6 +1571,10 @@
     while (word_index < cut_word)
       @(negedge clk);
     wait_clk(random_below(8));
+
+    // The reset cuts the traffic long before a tile that took this window
+    // could reach the output.
+    reg_write(REG_WIDTH_WINDOW, 24'h000009, 1'b0);
     #(random_below(1000) * clk_period_ns / 1000.0);
     $display("bench: core reset at word %0d, record %0d", word_index, pk_index);
     rst_n = 1'b0;
@@ -1572,6 +1617,7 @@
     reg_expect(REG_CONTROL,          24'h0,          "CONTROL after the core reset");
     reg_expect(REG_SAT_THRESHOLD,    SAT_DEFAULT,    "SAT_THRESHOLD after the core reset");
     reg_expect(REG_REMOVE_THRESHOLD, REMOVE_DEFAULT, "REMOVE_THRESHOLD after the core reset");
+    reg_expect(REG_WIDTH_WINDOW,     24'h0,          "WIDTH_WINDOW after the core reset");
     reg_expect(REG_AMP_TABLE + 10'd20, 24'h0,        "AMP_TABLE after the core reset");
     reg_expect(REG_AMP_TABLE + 10'd31, 24'h0,        "AMP_TABLE after the core reset");
     reg_expect(REG_STATUS, STATUS_STOPPED | STATUS_OUT_OF_FRAME, "STATUS after the core reset");
@@ -1928,6 +1974,9 @@
       "sticky":       begin
         test_small("sticky");
         test_framing();
+        test_small("window");
+        test_small("window_wide");
+        test_small("threshold_zero");
       end
       "overflow":     begin
         test_small("overflow");
