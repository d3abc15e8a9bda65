Revision B RTL: the GOOD_MASK_B register, its pipe copies and the two-mask color rule. Applied by make revb-src.
diff -ruN a/rtl/rbu.sv b/rtl/rbu.sv
--- a/rtl/rbu.sv
+++ b/rtl/rbu.sv
@@ -125,6 +125,7 @@
     logic        copy_load;
     logic        copy_enable;
     logic [3:0]  copy_good_mask;
+    logic [3:0]  copy_good_mask_b;
     logic [17:0] copy_heap_base;
     logic        busy;
     logic [6:0]  occupancy;
@@ -149,6 +150,7 @@
         .copy_load        (copy_load),
         .copy_enable      (copy_enable),
         .copy_good_mask   (copy_good_mask),
+        .copy_good_mask_b (copy_good_mask_b),
         .copy_heap_base   (copy_heap_base)
     );
 
@@ -190,6 +192,7 @@
         .copy_load          (copy_load),
         .copy_enable        (copy_enable),
         .copy_good_mask     (copy_good_mask),
+        .copy_good_mask_b   (copy_good_mask_b),
         .copy_heap_base     (copy_heap_base),
         .ready              (ready),
         .busy               (busy),
@@ -225,6 +228,7 @@
         .copy_load          (copy_load),
         .copy_enable        (copy_enable),
         .copy_good_mask     (copy_good_mask),
+        .copy_good_mask_b   (copy_good_mask_b),
         .copy_heap_base     (copy_heap_base),
         .ready              (ready),
         .busy               (busy),
@@ -260,6 +264,7 @@
         .copy_load          (copy_load),
         .copy_enable        (copy_enable),
         .copy_good_mask     (copy_good_mask),
+        .copy_good_mask_b   (copy_good_mask_b),
         .copy_heap_base     (copy_heap_base),
         .ready              (ready),
         .busy               (busy),
@@ -295,6 +300,7 @@
         .copy_load          (copy_load),
         .copy_enable        (copy_enable),
         .copy_good_mask     (copy_good_mask),
+        .copy_good_mask_b   (copy_good_mask_b),
         .copy_heap_base     (copy_heap_base),
         .ready              (ready),
         .busy               (busy),
diff -ruN a/rtl/rbu_pipe.sv b/rtl/rbu_pipe.sv
--- a/rtl/rbu_pipe.sv
+++ b/rtl/rbu_pipe.sv
@@ -2,8 +2,8 @@
 // A flagged load is captured at the west pins, tested in the next cycle (which drives byp_kill
 // and reads both barrier-TLB ways for a bad color), compared against the TLB ways and the
 // pending TLB write in the cycle after, and leaves its verdict register in cycle 3. The pipe
-// holds its own copies of CTRL.enable, GOOD_MASK and HEAP_BASE, so that in cycles 1 and 2 only
-// the back end's TLB write port and state bits reach into the slice.
+// holds its own copies of CTRL.enable, GOOD_MASK, GOOD_MASK_B and HEAP_BASE, so that in cycles
+// 1 and 2 only the back end's TLB write port and state bits reach into the slice.
 
 module rbu_pipe (
     input  logic        clk,
@@ -26,6 +26,7 @@
     input  logic        copy_load,
     input  logic        copy_enable,
     input  logic [3:0]  copy_good_mask,
+    input  logic [3:0]  copy_good_mask_b,
     input  logic [17:0] copy_heap_base,
 
     // back end state
@@ -65,12 +66,14 @@
     // one register and so undo the point of a copy inside each slice.
     (* keep *) logic        enable_copy;
     (* keep *) logic [3:0]  mask_copy;
+    (* keep *) logic [3:0]  mask_b_copy;
     (* keep *) logic [17:0] base_copy;
 
     always_ff @(posedge clk) begin
         if (copy_load) begin
             enable_copy <= copy_enable;
             mask_copy <= copy_good_mask;
+            mask_b_copy <= copy_good_mask_b;
             base_copy <= copy_heap_base;
         end
     end
@@ -100,12 +103,13 @@
     logic kill;
 
     rbu_tester u_tester (
-        .value      (load_value),
-        .good_mask  (mask_copy),
-        .heap_base  (base_copy),
-        .is_null    (is_null),
-        .color_good (color_good),
-        .in_heap    (in_heap)
+        .value       (load_value),
+        .good_mask   (mask_copy),
+        .good_mask_b (mask_b_copy),
+        .heap_base   (base_copy),
+        .is_null     (is_null),
+        .color_good  (color_good),
+        .in_heap     (in_heap)
     );
 
     assign kill = load_flagged & enable_copy & ~is_null & ~color_good;
diff -ruN a/rtl/rbu_regs.sv b/rtl/rbu_regs.sv
--- a/rtl/rbu_regs.sv
+++ b/rtl/rbu_regs.sv
@@ -1,8 +1,8 @@
 // Control and status registers of the clk domain.
 // Writes arrive from the AXI slave as a pulse one axi_clk cycle long, which spans two clk
 // edges, so the pulse is applied on its first clk edge only. The pipes keep their own copies
-// of CTRL.enable, GOOD_MASK and HEAP_BASE, loaded one cycle after a write and cleared with
-// the registers in a core reset.
+// of CTRL.enable, GOOD_MASK, GOOD_MASK_B and HEAP_BASE, loaded one cycle after a write and
+// cleared with the registers in a core reset.
 
 module rbu_regs (
     input  logic        clk,
@@ -33,6 +33,7 @@
     output logic        copy_load,
     output logic        copy_enable,
     output logic [3:0]  copy_good_mask,
+    output logic [3:0]  copy_good_mask_b,
     output logic [17:0] copy_heap_base
 );
 
@@ -41,8 +42,10 @@
     localparam logic [9:0] ADDR_HEAP_BASE = 10'h002;
     localparam logic [9:0] ADDR_FLUSH = 10'h003;
     localparam logic [9:0] ADDR_STATUS = 10'h004;
+    localparam logic [9:0] ADDR_GOOD_MASK_B = 10'h005;
 
-    logic ctrl_enable;
+    logic       ctrl_enable;
+    logic [3:0] good_mask_b;
 
     // write pulse edge
     // The sampler has no reset, so that neither reset alone can make a pulse look new again.
@@ -58,11 +61,13 @@
     // write decode
     logic       write_ctrl;
     logic       write_good_mask;
+    logic       write_good_mask_b;
     logic [2:0] write_heap_base;
     logic       write_flush;
 
     assign write_ctrl = write_apply & (write_address == ADDR_CTRL) & write_bytes[0];
     assign write_good_mask = write_apply & (write_address == ADDR_GOOD_MASK) & write_bytes[0];
+    assign write_good_mask_b = write_apply & (write_address == ADDR_GOOD_MASK_B) & write_bytes[0];
     assign write_heap_base = {3{write_apply & (write_address == ADDR_HEAP_BASE)}} & write_bytes;
     assign write_flush = write_apply & (write_address == ADDR_FLUSH) & write_bytes[0];
 
@@ -71,6 +76,7 @@
         if (rst) begin
             ctrl_enable <= 1'b0;
             good_mask <= 4'd0;
+            good_mask_b <= 4'd0;
             heap_base <= 18'd0;
         end else begin
             if (write_ctrl) begin
@@ -79,6 +85,9 @@
             if (write_good_mask) begin
                 good_mask <= write_data[3:0];
             end
+            if (write_good_mask_b) begin
+                good_mask_b <= write_data[3:0];
+            end
             if (write_heap_base[0]) begin
                 heap_base[7:0] <= write_data[7:0];
             end
@@ -118,6 +127,7 @@
     assign copy_load = rst | copy_update;
     assign copy_enable = ctrl_enable & ~rst;
     assign copy_good_mask = good_mask & {4{~rst}};
+    assign copy_good_mask_b = good_mask_b & {4{~rst}};
     assign copy_heap_base = heap_base & {18{~rst}};
 
     // read data
@@ -126,13 +136,14 @@
         case (read_address)
             ADDR_CTRL: read_data[0] = ctrl_enable;
             ADDR_GOOD_MASK: read_data[3:0] = good_mask;
+            ADDR_GOOD_MASK_B: read_data[3:0] = good_mask_b;
             ADDR_HEAP_BASE: read_data[17:0] = heap_base;
             ADDR_STATUS: begin
                 read_data[0] = status_busy;
                 read_data[14:8] = status_occupancy;
                 read_data[18:16] = status_fills;
             end
-            // FLUSH and the reserved GOOD_MASK_B read 0
+            // FLUSH reads 0
             default: read_data = 32'd0;
         endcase
     end
diff -ruN a/rtl/rbu_tester.sv b/rtl/rbu_tester.sv
--- a/rtl/rbu_tester.sv
+++ b/rtl/rbu_tester.sv
@@ -3,6 +3,7 @@
 module rbu_tester (
     input  logic [63:0] value,
     input  logic [3:0]  good_mask,
+    input  logic [3:0]  good_mask_b,
     input  logic [17:0] heap_base,
     output logic        is_null,
     output logic        color_good,
@@ -17,7 +18,7 @@
 
     // color and null
     assign is_null = (value[59:0] == 60'd0);
-    assign color_good = (color != 4'd0) && ((color & ~good_mask) == 4'd0);
+    assign color_good = (color != 4'd0) && (((color & ~good_mask) == 4'd0) || ((color & ~good_mask_b) == 4'd0));
 
     // heap window and object alignment
     assign in_window = (value[59:42] == heap_base);
