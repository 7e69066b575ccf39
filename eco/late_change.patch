diff --git a/rtl/partition/drain_control.v b/rtl/partition/drain_control.v
index e283376..d5ebf36 100644
--- a/rtl/partition/drain_control.v
+++ b/rtl/partition/drain_control.v
@@ -91,9 +91,6 @@ module drain_control #(
   reg       reading;
   reg [1:0] row;
   reg [3:0] taken;
-  reg [3:0] holds_last;
-  reg [3:0] written;
-  reg [3:0] free_slot;
 
   assign port_load = {4{reading}} & ~taken & (~rf_wr_valid | rf_grant_bank);
 
@@ -123,33 +120,15 @@ module drain_control #(
     end
   end
 
-  // slot free once every port has written row 3
-  wire [3:0] written_now = written | (rf_wr_valid & rf_grant_bank & holds_last);
-
-  always @(posedge clk) begin
-    if (release_macros) begin
-      free_slot <= slot;
-    end
-  end
-
-  always @(posedge clk) begin
-    if (!rst_n) begin
-      holds_last <= 4'd0;
-    end else begin
-      holds_last <= (port_load & {4{row == 2'd3}}) | (holds_last & ~port_load);
-    end
-  end
-
+  // slot free at drain start
   always @(posedge clk) begin
     if (!rst_n) begin
-      written <= 4'd0;
       slot_free_valid <= 1'b0;
       slot_free_id <= 4'd0;
     end else begin
-      written <= (&written_now) ? 4'd0 : written_now;
-      slot_free_valid <= &written_now;
-      if (&written_now) begin
-        slot_free_id <= free_slot;
+      slot_free_valid <= start;
+      if (start) begin
+        slot_free_id <= read_slot;
       end
     end
   end
diff --git a/rtl/partition/slot_merge.v b/rtl/partition/slot_merge.v
index 5fb78ff..a11070a 100644
--- a/rtl/partition/slot_merge.v
+++ b/rtl/partition/slot_merge.v
@@ -140,4 +140,25 @@ module slot_merge #(
     end
   endgenerate
 
+`ifndef SYNTHESIS
+  // A freed slot can take beats of its next gather while it drains. The merge block
+  // already holds every beat from selection to release, so no stall of its own is built.
+  // This checks that no SRAM write reaches a row of the drained slot that some port has
+  // not taken yet.
+  generate
+    for (m = 0; m < 4; m = m + 1) begin : gen_drained_check
+      wire [3:0] write_slot = ram_address[6*m+2 +: 4];
+      wire [1:0] write_row = ram_address[6*m +: 2];
+      wire       selected = drain_start && write_slot < WARP_SLOTS && slot_clear[write_slot];
+      wire       draining = drain_owner && write_slot == drain_address[5:2] && write_row >= drain_address[1:0];
+
+      always @(posedge clk) begin
+        if (rst_n && ram_write[m] && (selected || draining)) begin
+          $error("slot SRAM %0d written at slot %0d row %0d before the drain has taken that row", m, write_slot, write_row);
+        end
+      end
+    end
+  endgenerate
+`endif
+
 endmodule
