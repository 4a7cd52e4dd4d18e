diff -ruN a/rtl/abe_claim_bank.sv b/rtl/abe_claim_bank.sv
--- a/rtl/abe_claim_bank.sv
+++ b/rtl/abe_claim_bank.sv
@@ -98,14 +98,47 @@
   assign granted_weight = request_weight[choice];
   assign first_touch = !collect && !touched[granted_address];
 
+  // The flags load only on a grant or a slot start, so each block of 32 has a
+  // clock gate. Its enable leaves out the first-touch test to keep the path
+  // short, and a grant to a flag that is already set loads the same value.
+  // As in the hit map, the gates stay open from a core reset to the first
+  // edge after it.
+  logic running;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      touched <= '0;
-    end else if (slot_start) begin
-      touched <= '0;
-    end else if (found && first_touch) begin
-      touched[granted_address] <= 1'b1;
+      running <= 1'b0;
+    end else begin
+      running <= 1'b1;
+    end
+  end
+
+  for (genvar block = 0; block < 8; block++) begin : g_touched
+    logic        flag_clock;
+    logic        flag_enable;
+    logic [31:0] flags;
+
+    assign flag_enable = !running || slot_start || (found && granted_address[7:5] == 3'(block));
+
+    abe_clock_gate u_gate (
+      .clk       (clk),
+      .enable    (flag_enable),
+      .scan_en   (scan_en),
+      .test_mode (test_mode),
+      .clk_gated (flag_clock)
+    );
+
+    always_ff @(posedge flag_clock or negedge rst_n) begin
+      if (!rst_n) begin
+        flags <= '0;
+      end else if (slot_start) begin
+        flags <= '0;
+      end else if (found && first_touch && granted_address[7:5] == 3'(block)) begin
+        flags[granted_address[4:0]] <= 1'b1;
+      end
     end
+
+    assign touched[32 * block +: 32] = flags;
   end
 
   // STAGE 1: ACCESS
diff -ruN a/rtl/abe_hit_map.sv b/rtl/abe_hit_map.sv
--- a/rtl/abe_hit_map.sv
+++ b/rtl/abe_hit_map.sv
@@ -50,18 +50,53 @@
   // counts as a first write even though its flag is only cleared by that edge.
   assign first_write = !written[{hit_buffer, hit_addr}] || (slot_start && hit_buffer != slot_buffer);
 
+  // The flags load only on a hit write or a slot start, so each block of 32
+  // has a clock gate that opens for those cycles. The gates also stay open
+  // from a core reset to the first edge after it, so that the flags are
+  // clocked through a reset like every ungated register. A register holds
+  // that term, because the reset itself would reach the gates too late.
+  logic running;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      written <= '0;
+      running <= 1'b0;
     end else begin
-      for (int word = 0; word < 256; word++) begin
-        if (hit_valid && {hit_buffer, hit_addr} == 8'(word)) begin
-          written[word] <= 1'b1;
-        end else if (slot_start && word[7] != slot_buffer) begin
-          written[word] <= 1'b0;
+      running <= 1'b1;
+    end
+  end
+
+  for (genvar block = 0; block < 8; block++) begin : g_written
+    logic        flag_clock;
+    logic        flag_enable;
+    logic [31:0] flags;
+
+    assign flag_enable = !running
+                         || (hit_valid && {hit_buffer, hit_addr[6:5]} == 3'(block))
+                         || (slot_start && block / 4 != int'(slot_buffer));
+
+    abe_clock_gate u_gate (
+      .clk       (clk),
+      .enable    (flag_enable),
+      .scan_en   (scan_en),
+      .test_mode (test_mode),
+      .clk_gated (flag_clock)
+    );
+
+    always_ff @(posedge flag_clock or negedge rst_n) begin
+      if (!rst_n) begin
+        flags <= '0;
+      end else begin
+        for (int bit_index = 0; bit_index < 32; bit_index++) begin
+          if (hit_valid && {hit_buffer, hit_addr} == 8'(32 * block + bit_index)) begin
+            flags[bit_index] <= 1'b1;
+          end else if (slot_start && block / 4 != int'(slot_buffer)) begin
+            flags[bit_index] <= 1'b0;
+          end
         end
       end
     end
+
+    assign written[32 * block +: 32] = flags;
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
