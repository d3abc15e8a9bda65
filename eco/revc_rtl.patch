Revision C RTL: CTRL.NO_INSTALL, which gates the forwarding install's macro write enables. Applied after revision B's patches by make revc-src.
diff -ruN a/rtl/rbu.sv b/rtl/rbu.sv
--- a/rtl/rbu.sv
+++ b/rtl/rbu.sv
@@ -120,6 +120,7 @@
 
     logic [3:0]  good_mask;
     logic [17:0] heap_base;
+    logic        no_install;
     logic        flush_tlb;
     logic        flush_fwd;
     logic        copy_load;
@@ -145,6 +146,7 @@
         .status_fills     (fills_in_use),
         .good_mask        (good_mask),
         .heap_base        (heap_base),
+        .no_install       (no_install),
         .flush_tlb        (flush_tlb),
         .flush_fwd        (flush_fwd),
         .copy_load        (copy_load),
@@ -341,6 +343,7 @@
         .rst                (rst),
         .good_mask          (good_mask),
         .heap_base          (heap_base),
+        .no_install         (no_install),
         .flush_tlb          (flush_tlb),
         .flush_fwd          (flush_fwd),
         .ready              (ready),
diff -ruN a/rtl/rbu_backend.sv b/rtl/rbu_backend.sv
--- a/rtl/rbu_backend.sv
+++ b/rtl/rbu_backend.sv
@@ -10,6 +10,7 @@
     // registers and flush requests
     input  logic [3:0]        good_mask,
     input  logic [17:0]       heap_base,
+    input  logic              no_install,
     input  logic              flush_tlb,
     input  logic              flush_fwd,
 
@@ -166,6 +167,7 @@
         .rst             (rst),
         .good_mask       (good_mask),
         .heap_base       (heap_base),
+        .no_install      (no_install),
         .issue_start     (issue_start),
         .issue_valid     (issue_valid),
         .issue_kill      (issue_kill),
diff -ruN a/rtl/rbu_correction.sv b/rtl/rbu_correction.sv
--- a/rtl/rbu_correction.sv
+++ b/rtl/rbu_correction.sv
@@ -11,6 +11,7 @@
 
     input  logic [3:0]   good_mask,
     input  logic [17:0]  heap_base,
+    input  logic         no_install,
 
     // issue from the replay queue
     input  logic         issue_start,
@@ -194,8 +195,11 @@
 
     // macro port
     always_comb begin
+        // NO_INSTALL gates only the install's write enables. The chip enables and the done
+        // handshake keep their write slot, so a dropped write is a plain read whose data nobody
+        // takes, and the miss register is still released.
         tag_ce = walk_fwd || lookup_m || read_go || write_go;
-        tag_we = walk_fwd || write_go;
+        tag_we = walk_fwd || (write_go && !no_install);
         if (walk_fwd) begin
             tag_addr = walk_index;
         end else if (lookup_m) begin
@@ -207,8 +211,8 @@
 
         data_addr = lookup_m ? m_object[7:0] : install_set;
         for (int d = 0; d < 2; d++) begin
-            data_we[d] = write_go && (install_way[1] == d[0]);
-            data_ce[d] = lookup_m || read_go || data_we[d];
+            data_we[d] = write_go && !no_install && (install_way[1] == d[0]);
+            data_ce[d] = lookup_m || read_go || (write_go && (install_way[1] == d[0]));
         end
         if (install_way[0]) begin
             data_wdata = {25'd0, install_to, 25'd0, install_partner};
diff -ruN a/rtl/rbu_regs.sv b/rtl/rbu_regs.sv
--- a/rtl/rbu_regs.sv
+++ b/rtl/rbu_regs.sv
@@ -2,7 +2,8 @@
 // Writes arrive from the AXI slave as a pulse one axi_clk cycle long, which spans two clk
 // edges, so the pulse is applied on its first clk edge only. The pipes keep their own copies
 // of CTRL.enable, GOOD_MASK, GOOD_MASK_B and HEAP_BASE, loaded one cycle after a write and
-// cleared with the registers in a core reset.
+// cleared with the registers in a core reset. NO_INSTALL has no copy and goes straight to the
+// correction pipeline.
 
 module rbu_regs (
     input  logic        clk,
@@ -26,6 +27,7 @@
     // registers
     output logic [3:0]  good_mask,
     output logic [17:0] heap_base,
+    output logic        no_install,
     output logic        flush_tlb,
     output logic        flush_fwd,
 
@@ -75,12 +77,14 @@
     always_ff @(posedge clk) begin
         if (rst) begin
             ctrl_enable <= 1'b0;
+            no_install <= 1'b0;
             good_mask <= 4'd0;
             good_mask_b <= 4'd0;
             heap_base <= 18'd0;
         end else begin
             if (write_ctrl) begin
                 ctrl_enable <= write_data[0];
+                no_install <= write_data[1];
             end
             if (write_good_mask) begin
                 good_mask <= write_data[3:0];
@@ -134,7 +138,10 @@
     always_comb begin
         read_data = 32'd0;
         case (read_address)
-            ADDR_CTRL: read_data[0] = ctrl_enable;
+            ADDR_CTRL: begin
+                read_data[0] = ctrl_enable;
+                read_data[1] = no_install;
+            end
             ADDR_GOOD_MASK: read_data[3:0] = good_mask;
             ADDR_GOOD_MASK_B: read_data[3:0] = good_mask_b;
             ADDR_HEAP_BASE: read_data[17:0] = heap_base;
