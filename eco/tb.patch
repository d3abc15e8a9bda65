Revision B bench and reference model: GOOD_MASK_B in the register model, colors from either mask, and the masks run. Applied by make revb-src.
diff -ruN a/model/rbu_model_pkg.sv b/model/rbu_model_pkg.sv
--- a/model/rbu_model_pkg.sv
+++ b/model/rbu_model_pkg.sv
@@ -30,6 +30,7 @@
   typedef struct packed {
     logic        enable;
     logic [3:0]  mask;
+    logic [3:0]  mask_b;
     logic [17:0] base;
   } reg_state_t;
 
@@ -65,6 +66,11 @@
     return (color != 4'd0) && ((color & ~mask) == 4'd0);
   endfunction
 
+  // revision B accepts a color that is good under either mask
+  function automatic logic accepted_color(logic [3:0] color, reg_state_t state);
+    return good_color(color, state.mask) || good_color(color, state.mask_b);
+  endfunction
+
   function automatic logic is_null(logic [63:0] value);
     return value[59:0] == 60'd0;
   endfunction
@@ -97,6 +103,7 @@
     case ({addr[11:2], 2'b00})
       REG_CTRL: if (strobe[0]) next.enable = data[0];
       REG_GOOD_MASK: if (strobe[0]) next.mask = data[3:0];
+      REG_GOOD_MASK_B: if (strobe[0]) next.mask_b = data[3:0];
       REG_HEAP_BASE: begin
         if (strobe[0]) next.base[7:0] = data[7:0];
         if (strobe[1]) next.base[15:8] = data[15:8];
@@ -109,7 +116,7 @@
 
   function automatic bit is_state_register(logic [11:0] addr);
     logic [11:0] word = {addr[11:2], 2'b00};
-    return word == REG_CTRL || word == REG_GOOD_MASK || word == REG_HEAP_BASE;
+    return word == REG_CTRL || word == REG_GOOD_MASK || word == REG_HEAP_BASE || word == REG_GOOD_MASK_B;
   endfunction
 
   function automatic logic [31:0] register_value(reg_state_t state, logic [11:0] addr);
@@ -117,6 +124,7 @@
       REG_CTRL: return {31'd0, state.enable};
       REG_GOOD_MASK: return {28'd0, state.mask};
       REG_HEAP_BASE: return {14'd0, state.base};
+      REG_GOOD_MASK_B: return {28'd0, state.mask_b};
       default: return 32'd0;
     endcase
   endfunction
@@ -250,9 +258,9 @@
     endfunction
   endclass
 
-  // CTRL, GOOD_MASK and HEAP_BASE as seen by a load or a writeback
+  // CTRL, GOOD_MASK, HEAP_BASE and GOOD_MASK_B as seen by a load or a writeback
   class rbu_registers;
-    rbu_register_history history[3];
+    rbu_register_history history[4];
     int last_written;
 
     function new();
@@ -268,24 +276,26 @@
         REG_CTRL: return 0;
         REG_GOOD_MASK: return 1;
         REG_HEAP_BASE: return 2;
+        REG_GOOD_MASK_B: return 3;
         default: return -1;
       endcase
     endfunction
 
     static function logic [11:0] addr_of(int index);
-      return 12'(4 * index);
+      return index == 3 ? REG_GOOD_MASK_B : 12'(4 * index);
     endfunction
 
-    function reg_state_t compose(logic [31:0] ctrl, logic [31:0] mask, logic [31:0] base);
+    function reg_state_t compose(logic [31:0] ctrl, logic [31:0] mask, logic [31:0] base, logic [31:0] mask_b);
       reg_state_t state;
       state.enable = ctrl[0];
       state.mask = mask[3:0];
+      state.mask_b = mask_b[3:0];
       state.base = base[17:0];
       return state;
     endfunction
 
     function reg_state_t latest();
-      return compose(history[0].latest(), history[1].latest(), history[2].latest());
+      return compose(history[0].latest(), history[1].latest(), history[2].latest(), history[3].latest());
     endfunction
 
     function bit unresolved();
@@ -341,14 +351,17 @@
       logic [31:0] ctrl[$];
       logic [31:0] mask[$];
       logic [31:0] base[$];
+      logic [31:0] mask_b[$];
       history[0].values_at(cycle, ctrl);
       history[1].values_at(cycle, mask);
       history[2].values_at(cycle, base);
+      history[3].values_at(cycle, mask_b);
       list.delete();
       foreach (ctrl[a])
         foreach (mask[b])
           foreach (base[c])
-            push_state(list, compose(ctrl[a], mask[b], base[c]));
+            foreach (mask_b[d])
+              push_state(list, compose(ctrl[a], mask[b], base[c], mask_b[d]));
     endfunction
 
     // states the registers may hold in some cycle from first to last
@@ -356,14 +369,17 @@
       logic [31:0] ctrl[$];
       logic [31:0] mask[$];
       logic [31:0] base[$];
+      logic [31:0] mask_b[$];
       history[0].values_between(first, last, ctrl);
       history[1].values_between(first, last, mask);
       history[2].values_between(first, last, base);
+      history[3].values_between(first, last, mask_b);
       list.delete();
       foreach (ctrl[a])
         foreach (mask[b])
           foreach (base[c])
-            push_state(list, compose(ctrl[a], mask[b], base[c]));
+            foreach (mask_b[d])
+              push_state(list, compose(ctrl[a], mask[b], base[c], mask_b[d]));
     endfunction
 
     function void values_between(logic [11:0] addr, longint first, longint last, ref logic [31:0] list[$]);
@@ -633,7 +649,7 @@
   // Kill and the verdict rows that depend on the registers alone
   class rbu_tester;
     static function bit kill(logic [63:0] value, reg_state_t state);
-      return state.enable && !is_null(value) && !good_color(color_of(value), state.mask);
+      return state.enable && !is_null(value) && !accepted_color(color_of(value), state);
     endfunction
 
     // rows 2 to 5; returns 0 for a reference that goes on to rows 6 to 9
@@ -647,7 +663,7 @@
         verdict = V_TRAP;
         return 1;
       end
-      if (good_color(color_of(value), state.mask))
+      if (accepted_color(color_of(value), state))
         return 1;
       return 0;
     endfunction
diff -ruN a/tb/rbu_tb.sv b/tb/rbu_tb.sv
--- a/tb/rbu_tb.sv
+++ b/tb/rbu_tb.sv
@@ -330,8 +330,13 @@
   int          miss_set_low = 40;
   int          miss_set_high = 62;
 
-  function automatic logic [3:0] good_color_for(logic [3:0] mask);
+  // With GOOD_MASK_B at 0 these draw exactly as revision A's bench does, so the runs that
+  // never write it keep their random streams and the timing of their directed cases.
+  function automatic logic [3:0] good_color_for(reg_state_t state);
+    logic [3:0] mask = state.mask;
     logic [3:0] color;
+    if (state.mask_b != 4'd0 && (mask == 4'd0 || ($urandom % 2) != 0))
+      mask = state.mask_b;
     if (mask == 4'd0)
       return 4'd0;
     do
@@ -340,11 +345,11 @@
     return color;
   endfunction
 
-  function automatic logic [3:0] bad_color_for(logic [3:0] mask);
+  function automatic logic [3:0] bad_color_for(reg_state_t state);
     logic [3:0] color;
     do
       color = 4'($urandom);
-    while (good_color(color, mask));
+    while (accepted_color(color, state));
     return color;
   endfunction
 
@@ -361,8 +366,8 @@
 
   function automatic logic [63:0] make_value(int kind);
     reg_state_t  state = regs.latest();
-    logic [3:0]  good = good_color_for(state.mask);
-    logic [3:0]  bad = bad_color_for(state.mask);
+    logic [3:0]  good = good_color_for(state);
+    logic [3:0]  bad = bad_color_for(state);
     logic [38:0] object = {21'd1, 18'($urandom)};
     if (plain_pages.size() != 0)
       object = object_on(plain_pages[$urandom % plain_pages.size()]);
@@ -525,8 +530,9 @@
             may_pass = 1;
         kill_checks++;
         if (byp_kill[p] ? !may_kill : !may_pass)
-          fail($sformatf("pipe %0d tag %h: byp_kill %0d, expected %0d for %h (mask %h enable %0d)", p,
-                         load.tag, byp_kill[p], !byp_kill[p], load.value, states[0].mask, states[0].enable));
+          fail($sformatf("pipe %0d tag %h: byp_kill %0d, expected %0d for %h (mask %h mask_b %h enable %0d)", p,
+                         load.tag, byp_kill[p], !byp_kill[p], load.value, states[0].mask, states[0].mask_b,
+                         states[0].enable));
       end
     end
   endfunction
@@ -861,7 +867,7 @@
   function automatic void check_read(logic [31:0] data);
     logic [11:0] word = {mon_araddr[11:2], 2'b00};
     longint first = mon_ar_edge - 1;
-    if (word == REG_CTRL || word == REG_GOOD_MASK || word == REG_HEAP_BASE) begin
+    if (is_state_register(mon_araddr)) begin
       logic [31:0] values[$];
       bit fits = 0;
       if (!regs.resolve(mon_araddr, data, cycle))
@@ -1400,6 +1406,7 @@
     axi_read(REG_CTRL, data);
     axi_read(REG_GOOD_MASK, data);
     axi_read(REG_HEAP_BASE, data);
+    axi_read(REG_GOOD_MASK_B, data);
   endtask
 
   task automatic configure(logic enable, logic [3:0] mask, logic [17:0] base);
@@ -1559,11 +1566,11 @@
   // cache, must miss after the post-reset walk (R9).
   task automatic top_of_window_check();
     reg_state_t state = regs.latest();
-    logic [63:0] value = make_ref(bad_color_for(state.mask), state.base, {39{1'b1}});
+    logic [63:0] value = make_ref(bad_color_for(state), state.base, {39{1'b1}});
     int requests_before = kind1_total + kind2_total;
     present(0, value, V_REPLAY, F_WRITEBACK);
     step();
-    present(1, make_ref(bad_color_for(state.mask), state.base, {21'h1fffff, 18'h2_0000}), V_REPLAY, F_WRITEBACK);
+    present(1, make_ref(bad_color_for(state), state.base, {21'h1fffff, 18'h2_0000}), V_REPLAY, F_WRITEBACK);
     step();
     drain();
     if (kind1_total + kind2_total - requests_before < 2)
@@ -1574,14 +1581,14 @@
   task automatic warm_up();
     reg_state_t state = regs.latest();
     foreach (plain_pages[k]) begin
-      present(k % 4, make_ref(bad_color_for(state.mask), state.base, object_on(plain_pages[k])), V_REPLAY);
+      present(k % 4, make_ref(bad_color_for(state), state.base, object_on(plain_pages[k])), V_REPLAY);
       if (k % 4 == 3)
         step();
       if (k % 8 == 7)
         drain(400);
     end
     foreach (reloc_pages[k]) begin
-      present(k % 4, make_ref(bad_color_for(state.mask), state.base, object_on(reloc_pages[k])), V_REPLAY);
+      present(k % 4, make_ref(bad_color_for(state), state.base, object_on(reloc_pages[k])), V_REPLAY);
       if (k % 4 == 3)
         step();
     end
@@ -1589,7 +1596,7 @@
 
     // batches of eight are always admitted
     foreach (warm_objects[k]) begin
-      present(k % 4, make_ref(bad_color_for(state.mask), state.base, warm_objects[k]), V_REPLAY);
+      present(k % 4, make_ref(bad_color_for(state), state.base, warm_objects[k]), V_REPLAY);
       if (k % 4 == 3)
         step();
       if (k % 8 == 7)
@@ -1604,12 +1611,12 @@
 
   function automatic logic [63:0] bad_ref(logic [38:0] object);
     reg_state_t state = regs.latest();
-    return make_ref(bad_color_for(state.mask), state.base, object);
+    return make_ref(bad_color_for(state), state.base, object);
   endfunction
 
   function automatic logic [63:0] good_ref(logic [38:0] object);
     reg_state_t state = regs.latest();
-    return make_ref(good_color_for(state.mask), state.base, object);
+    return make_ref(good_color_for(state), state.base, object);
   endfunction
 
   function automatic int requests_for_page(logic [20:0] number);
@@ -1749,6 +1756,7 @@
     max_cycles = 16000;
     setup_pools();
     start_up(4'b0110, 18'($urandom) | 18'h1);
+    axi_write(REG_GOOD_MASK_B, 32'h8);
     fill_latency_min = 1;
     fill_latency_max = 3;
     warm_up();
@@ -1833,10 +1841,10 @@
     // outside the window or misaligned, either color
     for (int k = 0; k < 16; k++) begin
       object = object_on(plain_pages[k]);
-      present(0, make_ref(good_color_for(state.mask), state.base ^ 18'(1 << (k % 18)), object), V_TRAP);
-      present(1, make_ref(bad_color_for(state.mask), state.base ^ 18'(1 << (k % 18)), object), V_TRAP);
-      present(2, make_ref(good_color_for(state.mask), state.base, object) | (64'(k % 7) + 64'd1), V_TRAP);
-      present(3, make_ref(bad_color_for(state.mask), state.base, object) | (64'(k % 7) + 64'd1), V_TRAP);
+      present(0, make_ref(good_color_for(state), state.base ^ 18'(1 << (k % 18)), object), V_TRAP);
+      present(1, make_ref(bad_color_for(state), state.base ^ 18'(1 << (k % 18)), object), V_TRAP);
+      present(2, make_ref(good_color_for(state), state.base, object) | (64'(k % 7) + 64'd1), V_TRAP);
+      present(3, make_ref(bad_color_for(state), state.base, object) | (64'(k % 7) + 64'd1), V_TRAP);
       step();
     end
 
@@ -1892,7 +1900,7 @@
       present(0, bad_ref(object_on(plain_pages[k])), V_TRAP);
       present(1, good_ref(object_on(plain_pages[k])), V_NONE);
       present(2, bad_ref(object_on(free_pages[k % 4])), V_TRAP);
-      present(3, make_ref(bad_color_for(state.mask), state.base ^ 18'h1, object_on(plain_pages[k])), V_TRAP);
+      present(3, make_ref(bad_color_for(state), state.base ^ 18'h1, object_on(plain_pages[k])), V_TRAP);
       step();
     end
     wait_flush_done();
@@ -2668,7 +2676,7 @@
         if (p == lane)
           present(p, bad_ref(object_on(numbers[k])), V_REPLAY, F_WRITEBACK);
         else
-          present(p, make_ref(bad_color_for(regs.latest().mask), regs.latest().base ^ 18'h1,
+          present(p, make_ref(bad_color_for(regs.latest()), regs.latest().base ^ 18'h1,
                               object_on(numbers[k])), V_TRAP);
       if (k == release_at)
         fill_allow = 1;
@@ -3020,9 +3028,10 @@
 
     // register writes under load
     for (int k = 0; k < 40; k++) begin
-      case ($urandom % 3)
+      case ($urandom % 4)
         0: axi_write(REG_GOOD_MASK, 32'($urandom % 16));
         1: axi_write(REG_HEAP_BASE, ($urandom % 4) == 0 ? $urandom : 32'(regs.latest().base));
+        2: axi_write(REG_GOOD_MASK_B, 32'($urandom % 16));
         default: axi_write(REG_CTRL, 32'(($urandom % 4) != 0));
       endcase
       step($urandom % 12);
@@ -3126,7 +3135,7 @@
       hot_tags = $urandom % 2;
       traffic_on = 1;
       step(100 + $urandom % 200);
-      case ($urandom % 5)
+      case ($urandom % 6)
         0: axi_write(REG_GOOD_MASK, 32'($urandom % 16));
         1: axi_write(REG_FLUSH, 32'($urandom % 4));
         2: read_status(data);
@@ -3134,12 +3143,201 @@
           memory.set_page(reloc_pages[$urandom % 8], page($urandom % 4, $urandom % 2));
           memory.set_forward(warm_objects[$urandom % 256], relocated_to(39'({$urandom, $urandom})));
         end
+        4: axi_write(REG_GOOD_MASK_B, 32'($urandom % 16));
         default: axi_write(REG_CTRL, 32'd1);
       endcase
     end
     traffic_on = 0;
   endtask
 
+  // Revision B: colors judged against both masks in every pipe, GOOD_MASK_B at its reset
+  // value, its byte strobes, queued entries across a GOOD_MASK_B write, the phase change
+  // in the specified order, and each reset alone with GOOD_MASK_B set
+  function automatic int color_category(logic [3:0] color, logic [3:0] mask, logic [3:0] mask_b);
+    bit under_mask = color != 4'd0 && (color & ~mask) == 4'd0;
+    bit under_mask_b = color != 4'd0 && (color & ~mask_b) == 4'd0;
+    return {under_mask_b, under_mask};
+  endfunction
+
+  task automatic set_masks(logic [3:0] mask, logic [3:0] mask_b);
+    if (regs.latest().mask != mask)
+      axi_write(REG_GOOD_MASK, {28'd0, mask});
+    if (regs.latest().mask_b != mask_b)
+      axi_write(REG_GOOD_MASK_B, {28'd0, mask_b});
+  endtask
+
+  task automatic test_masks();
+    logic [31:0] data;
+    logic [17:0] base = 18'($urandom) | 18'h100;
+    int          reached[4][4];
+    int          earlier;
+    max_cycles = 40000;
+    setup_pools();
+    start_up(4'b0110, base);
+    foreach (reached[p, c])
+      reached[p][c] = 0;
+
+    // reset value: reads 0 and accepts nothing beyond GOOD_MASK
+    axi_read(REG_GOOD_MASK_B, data);
+    if (data != 32'd0)
+      fail($sformatf("GOOD_MASK_B reads %h after reset, expected 0", data));
+    for (int color = 0; color < 16; color++) begin
+      logic [38:0] object = object_on(plain_pages[color % 16]);
+      present(color % 4, make_ref(4'(color), base, object),
+              color_category(4'(color), 4'b0110, 4'd0) != 0 ? V_NONE : V_REPLAY);
+      step();
+    end
+    drain();
+
+    // byte strobes: only lane 0 writes, and neither the other registers nor the
+    // addresses around 0x14 reach it
+    for (int strobe = 0; strobe < 16; strobe++) begin
+      axi_write(REG_GOOD_MASK_B | 12'($urandom % 4), $urandom, 4'(strobe));
+      axi_read(REG_GOOD_MASK_B | 12'(strobe % 4), data);
+    end
+    axi_write(12'h018, 32'hf, 4'hf);
+    axi_write(12'h414, 32'h5, 4'hf);
+    axi_write(REG_STATUS, 32'ha, 4'hf);
+    axi_write(REG_GOOD_MASK, 32'h6, 4'hf);
+    axi_read(REG_GOOD_MASK_B, data);
+    axi_read(12'h414, data);
+    axi_read(REG_GOOD_MASK, data);
+
+    // every pair of masks, and every color in every pipe over four pairs
+    wb_ready_percent = 100;
+    fill_latency_min = 1;
+    fill_latency_max = 4;
+    for (int pair = 0; pair < 256; pair++) begin
+      logic [3:0] mask = 4'(pair >> 4);
+      logic [3:0] mask_b = 4'(pair);
+      set_masks(mask, mask_b);
+      for (int row = 0; row < 4; row++) begin
+        for (int p = 0; p < 4; p++) begin
+          logic [3:0] color = 4'(4 * row + (p + pair) % 4);
+          int category = color_category(color, mask, mask_b);
+          reached[p][category]++;
+          present(p, make_ref(color, base, object_on(plain_pages[(pair + p) % 16])),
+                  category != 0 ? V_NONE : 0);
+        end
+        step();
+      end
+      step(4);
+    end
+    drain();
+    for (int p = 0; p < 4; p++)
+      for (int category = 0; category < 4; category++)
+        if (reached[p][category] == 0)
+          fail($sformatf("bench: pipe %0d saw no color of category %0d", p, category));
+
+    // the writeback carries GOOD_MASK, never GOOD_MASK_B
+    set_masks(4'b0001, 4'b1000);
+    for (int k = 0; k < 24; k++) begin
+      present(k % 4, make_ref(4'b0110, base, object_on(plain_pages[k % 16])), V_REPLAY, F_WRITEBACK);
+      present((k + 1) % 4, make_ref(4'b1000, base, object_on(plain_pages[k % 16])), V_NONE);
+      step();
+      if (k % 8 == 7)
+        drain(300);
+    end
+    drain();
+
+    // GOOD_MASK_B written with entries queued: they keep their results and GOOD_MASK
+    wb_ready_percent = 0;
+    max_latency = 100000;
+    for (int k = 0; k < 20; k++) begin
+      present(k % 4, make_ref(4'b0100, base, object_on(plain_pages[k % 16])), V_REPLAY, F_WRITEBACK);
+      step();
+    end
+    step(10);
+    axi_write(REG_GOOD_MASK_B, 32'h4);
+    step(10);
+    for (int k = 0; k < 8; k++) begin
+      present(k % 4, make_ref(4'b0100, base, object_on(plain_pages[k % 16])), V_NONE);
+      step();
+    end
+    wb_ready_percent = 70;
+    drain();
+    max_latency = 4000;
+
+    // phase change: tables, FLUSH, STATUS busy 0, then GOOD_MASK and GOOD_MASK_B
+    set_profile("mixed");
+    traffic_on = 1;
+    for (int k = 0; k < 4; k++)
+      memory.set_page(reloc_pages[k], page(2, 0));
+    memory.set_page(plain_pages[0], page(1, 1));
+    axi_write(REG_FLUSH, 32'd3);
+    wait_flush_done();
+    axi_write(REG_GOOD_MASK, 32'h3);
+    axi_write(REG_GOOD_MASK_B, 32'hc);
+    step(600);
+
+    // AXI reset alone: GOOD_MASK_B keeps its value, and a read waits at the first cycle
+    for (int round = 0; round < 4; round++) begin
+      axi_write(REG_GOOD_MASK_B, 32'(4'hc ^ 4'(round)), 4'hf, -1, 0);
+      step(round);
+      axi_rst_n = 1'b0;
+      step(8);
+      read_queue.push_back('{write: 0, addr: REG_GOOD_MASK_B, data: 0, strobe: 0, order: 0, gap: 0, ready_delay: 0,
+                             early: 0});
+      axi_rst_n = 1'b1;
+      read_back_registers();
+      step(100);
+    end
+    set_masks(4'b0011, 4'b1100);
+    step(200);
+
+    // core reset alone in mid-traffic: GOOD_MASK_B and the pipes' copies clear, so a
+    // color good only under the old GOOD_MASK_B fails again. A GOOD_MASK_B write waits
+    // at the end of the reset, and loads good only under it cover the first accepting cycle.
+    core_reset(4);
+    traffic_on = 0;
+    axi_write(REG_GOOD_MASK_B, 32'h8, 4'hf, -1, 0);
+    configure(1'b1, 4'b0011, base);
+    while (cycle < reset_rise + 248)
+      step();
+    while (cycle < reset_rise + 266) begin
+      present(0, make_ref(4'b1000, base, object_on(plain_pages[cycle % 16])));
+      present(1, make_ref(4'b0100, base, object_on(plain_pages[cycle % 16])));
+      step();
+    end
+    drain();
+    read_back_registers();
+    memory.settle();
+    core_reset(4);
+    configure(1'b1, 4'b0011, base);
+    wait_ready();
+    for (int k = 0; k < 8; k++) begin
+      present(k % 4, make_ref(4'b1000, base, object_on(plain_pages[k])), V_REPLAY, F_WRITEBACK);
+      present((k + 1) % 4, make_ref(4'b0011, base, object_on(plain_pages[k])), V_NONE);
+      step();
+    end
+    drain();
+
+    // a core reset in each cycle of a GOOD_MASK_B write crossing into the clk domain
+    for (int offset = 0; offset < 12; offset++) begin
+      axi_write(REG_GOOD_MASK_B, 32'(offset + 3), 4'hf, offset % 3, 0);
+      step(offset);
+      core_reset(4);
+      wait_writes();
+      read_back_registers();
+      step(20);
+    end
+    configure(1'b1, 4'b0101, base);
+    axi_write(REG_GOOD_MASK_B, 32'ha);
+    wait_ready();
+    memory.settle();
+    set_profile("mixed");
+    traffic_on = 1;
+    step(800);
+
+    // the other order of a phase change, GOOD_MASK_B first
+    axi_write(REG_FLUSH, 32'd3);
+    wait_flush_done();
+    axi_write(REG_GOOD_MASK_B, 32'h5);
+    axi_write(REG_GOOD_MASK, 32'ha);
+    step(600);
+    traffic_on = 0;
+  endtask
+
   // ---------------------------------------------------------------------------
   // Start
   // ---------------------------------------------------------------------------
@@ -3193,6 +3391,7 @@
       "axi": test_axi();
       "rob": test_rob();
       "random": test_random();
+      "masks": test_masks();
       default: begin
         $display("BENCH FAIL: unknown test %s", test_name);
         $finish;
