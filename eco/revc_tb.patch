Revision C bench and reference model: CTRL.NO_INSTALL in the register model, random NO_INSTALL writes, and the no_install run. Applied after revision B's patches by make revc-src.
diff -ruN a/model/rbu_model_pkg.sv b/model/rbu_model_pkg.sv
--- a/model/rbu_model_pkg.sv
+++ b/model/rbu_model_pkg.sv
@@ -29,6 +29,7 @@
 
   typedef struct packed {
     logic        enable;
+    logic        no_install;
     logic [3:0]  mask;
     logic [3:0]  mask_b;
     logic [17:0] base;
@@ -101,7 +102,10 @@
                                              logic [3:0] strobe);
     reg_state_t next = state;
     case ({addr[11:2], 2'b00})
-      REG_CTRL: if (strobe[0]) next.enable = data[0];
+      REG_CTRL: if (strobe[0]) begin
+        next.enable = data[0];
+        next.no_install = data[1];
+      end
       REG_GOOD_MASK: if (strobe[0]) next.mask = data[3:0];
       REG_GOOD_MASK_B: if (strobe[0]) next.mask_b = data[3:0];
       REG_HEAP_BASE: begin
@@ -121,7 +125,7 @@
 
   function automatic logic [31:0] register_value(reg_state_t state, logic [11:0] addr);
     case ({addr[11:2], 2'b00})
-      REG_CTRL: return {31'd0, state.enable};
+      REG_CTRL: return {30'd0, state.no_install, state.enable};
       REG_GOOD_MASK: return {28'd0, state.mask};
       REG_HEAP_BASE: return {14'd0, state.base};
       REG_GOOD_MASK_B: return {28'd0, state.mask_b};
@@ -288,6 +292,7 @@
     function reg_state_t compose(logic [31:0] ctrl, logic [31:0] mask, logic [31:0] base, logic [31:0] mask_b);
       reg_state_t state;
       state.enable = ctrl[0];
+      state.no_install = ctrl[1];
       state.mask = mask[3:0];
       state.mask_b = mask_b[3:0];
       state.base = base[17:0];
@@ -388,6 +393,21 @@
       if (index >= 0)
         history[index].values_between(first, last, list);
     endfunction
+
+    // Whether a relocated forwarding response may be installed and may be left out. Its
+    // install writes the set in some cycle from first to last, and NO_INSTALL is judged in
+    // that cycle with the window of any register write.
+    function void install_outcomes(longint first, longint last, output bit may_install, output bit may_skip);
+      logic [31:0] ctrl[$];
+      history[0].values_between(first, last, ctrl);
+      may_install = 0;
+      may_skip = 0;
+      foreach (ctrl[k])
+        if (ctrl[k][1])
+          may_skip = 1;
+        else
+          may_install = 1;
+    endfunction
   endclass
 
   // Flush requests, each with the window in which it is certainly busy and the cycle
diff -ruN a/tb/rbu_tb.sv b/tb/rbu_tb.sv
--- a/tb/rbu_tb.sv
+++ b/tb/rbu_tb.sv
@@ -708,6 +708,7 @@
   int     kind1_total = 0;
   int     kind2_total = 0;
   longint fill_responses = 0;
+  longint forward_arrival[longint];
 
   function automatic void fill_partner();
     if (fill_previous_stall && rst_n && (!fill_req_valid || fill_req_addr != fill_previous_addr))
@@ -755,6 +756,8 @@
       fill_rsp_valid <= 1'b1;
       fill_rsp_data <= head.kind == 3'd1 ? memory.page_response(head.addr[41:21])
                                          : memory.forward_response(head.addr[41:3]);
+      if (head.kind == 3'd2)
+        forward_arrival[longint'(head.addr[41:3])] = cycle + 1;
       fill_responses++;
     end else begin
       fill_rsp_valid <= 1'b0;
@@ -3117,15 +3120,12 @@
       fail("bench: the late-trap lane cases were not reached");
   endtask
 
-  // Everything at random: traffic, register writes, flushes, stalls
-  task automatic test_random();
+  // Everything at random: traffic, register writes, flushes, stalls, and NO_INSTALL in
+  // every CTRL write
+  task automatic random_rounds(int count);
     logic [31:0] data;
-    max_cycles = 20000;
-    setup_pools();
-    start_up(4'($urandom) | 4'b0001, 18'($urandom));
-    warm_up();
     squash_percent = 10;
-    for (int round = 0; round < 12; round++) begin
+    for (int round = 0; round < count; round++) begin
       set_profile(($urandom % 2) != 0 ? "mixed" : "heavy");
       wb_ready_percent = 40 + $urandom % 61;
       fill_ready_percent = 40 + $urandom % 61;
@@ -3144,12 +3144,20 @@
           memory.set_forward(warm_objects[$urandom % 256], relocated_to(39'({$urandom, $urandom})));
         end
         4: axi_write(REG_GOOD_MASK_B, 32'($urandom % 16));
-        default: axi_write(REG_CTRL, 32'd1);
+        default: axi_write(REG_CTRL, {30'd0, 1'($urandom), 1'b1});
       endcase
     end
     traffic_on = 0;
   endtask
 
+  task automatic test_random();
+    max_cycles = 20000;
+    setup_pools();
+    start_up(4'($urandom) | 4'b0001, 18'($urandom));
+    warm_up();
+    random_rounds(12);
+  endtask
+
   // Revision B: colors judged against both masks in every pipe, GOOD_MASK_B at its reset
   // value, its byte strobes, queued entries across a GOOD_MASK_B write, the phase change
   // in the specified order, and each reset alone with GOOD_MASK_B set
@@ -3338,6 +3346,335 @@
     traffic_on = 0;
   endtask
 
+  // Revision C: CTRL.NO_INSTALL. The model keeps no copy of the forwarding cache, so the
+  // run tells an install from the requests that the next load of the same object sends.
+  // An install writes the set at most 24 cycles after its response is at the pins: a
+  // wake-up, then a read and a write that each wait at most eight cycles for a free slot.
+  // With no lookup and no other install in flight both slots are free, and 8 cycles cover
+  // the response register, the wake-up, the read, the merge and the write.
+  localparam int INSTALL_SPAN = 24;
+  localparam int QUIET_INSTALL_SPAN = 8;
+
+  logic [38:0] swept_objects[$];
+
+  function automatic logic [31:0] ctrl_value(bit no_install);
+    return {30'd0, no_install, 1'b1};
+  endfunction
+
+  // a relocated object on a resident relocating page, in the given forwarding set
+  function automatic logic [38:0] relocated_object(int set);
+    logic [38:0] object = fresh_object_in(set);
+    memory.set_forward(object, relocated_to(39'({$urandom, $urandom})));
+    return object;
+  endfunction
+
+  // New table entries for objects that the cache cannot hold: only the newest version
+  // may be written back.
+  function automatic void new_target(logic [38:0] object);
+    memory.set_forward(object, relocated_to(39'({$urandom, $urandom})));
+    memory.forward_floor = memory.forward_epoch;
+  endfunction
+
+  task automatic warm_relocating_pages();
+    foreach (reloc_pages[k]) begin
+      present(k % 4, bad_ref(object_on(reloc_pages[k])), V_REPLAY);
+      step();
+    end
+    drain();
+  endtask
+
+  task automatic load_relocated(logic [38:0] object, int lane, output int fetched);
+    int earlier = requests_for_object(object);
+    present(lane, bad_ref(object), V_REPLAY, F_WRITEBACK);
+    step();
+    drain(600);
+    fetched = requests_for_object(object) - earlier;
+  endtask
+
+  task automatic expect_fetched(logic [38:0] object, int lane, bit fetched, string where);
+    int    requests;
+    string reason = "not installed";
+    if (!fetched)
+      reason = "installed, so it must hit";
+    load_relocated(object, lane, requests);
+    if (requests != int'(fetched))
+      fail($sformatf("%s: object %h sent %0d forwarding requests, expected %0d (%s)", where, object, requests,
+                     fetched, reason));
+  endtask
+
+  task automatic expect_registers_free(string where);
+    logic [31:0] data;
+    step(40);
+    read_status(data);
+    if (data[18:16] != 0 || data[14:8] != 0)
+      fail($sformatf("%s: STATUS %h shows %0d miss registers and %0d queue entries in use with the unit idle", where,
+                     data, data[18:16], data[14:8]));
+  endtask
+
+  task automatic expect_ctrl(logic [31:0] expected, string where);
+    logic [31:0] data;
+    axi_read(REG_CTRL, data);
+    if (data != expected)
+      fail($sformatf("%s: CTRL reads %h, expected %h", where, data, expected));
+  endtask
+
+  // The next load of the object tells whether its response was installed, which the
+  // model allows from NO_INSTALL between the response's arrival and its latest write.
+  task automatic judge_install(logic [38:0] object, int span, string where, ref int decided[3]);
+    bit     may_install;
+    bit     may_skip;
+    int     requests;
+    longint arrival = forward_arrival[longint'(object)];
+    regs.install_outcomes(arrival, arrival + span, may_install, may_skip);
+    load_relocated(object, 0, requests);
+    if (requests > 1)
+      fail($sformatf("%s: object %h sent %0d forwarding requests for one load", where, object, requests));
+    if (requests != 0 && !may_skip)
+      fail($sformatf("%s: object %h was not installed, but NO_INSTALL was 0 from its response at cycle %0d on",
+                     where, object, arrival));
+    if (requests == 0 && !may_install)
+      fail($sformatf("%s: object %h was installed, but NO_INSTALL was 1 from its response at cycle %0d on", where,
+                     object, arrival));
+    decided[may_install && may_skip ? 2 : int'(may_skip)]++;
+    swept_objects.push_back(object);
+  endtask
+
+  // One relocated response released at an offset from the start of a NO_INSTALL write.
+  // A negative offset releases the response first.
+  task automatic window_case(bit value, int offset, ref int decided[3]);
+    logic [38:0] object = relocated_object(136 + $urandom % 104);
+    fill_hold = 1;
+    fill_allow = 0;
+    allocate_miss(object, F_WRITEBACK);
+    if (offset < 0) begin
+      fill_allow = 1;
+      step(-offset);
+      axi_write(REG_CTRL, ctrl_value(value), 4'hf, -1, 0);
+    end else begin
+      axi_write(REG_CTRL, ctrl_value(value), 4'hf, -1, 0);
+      step(offset);
+      fill_allow = 1;
+    end
+    wait_writes();
+    drain(600);
+    judge_install(object, QUIET_INSTALL_SPAN, $sformatf("window, NO_INSTALL to %0d at offset %0d", value, offset),
+                  decided);
+  endtask
+
+  // A hitting lookup on lane 3 in every cycle holds each of the install's two macro
+  // accesses for up to eight cycles. The offsets were placed with the present install
+  // timing in view: from 2 to about 11, NO_INSTALL changes between the install's read
+  // and its write.
+  task automatic install_behind_lookups(bit value, int offset, logic [38:0] hits[4], ref int decided[3]);
+    logic [38:0] object = relocated_object(136 + $urandom % 104);
+    string       where = $sformatf("install behind lookups, NO_INSTALL to %0d at offset %0d", value, offset);
+    fill_hold = 1;
+    fill_allow = 0;
+    allocate_miss(object, F_WRITEBACK);
+    for (int t = 0; t < 60; t++) begin
+      present(3, bad_ref(hits[t % 4]), V_REPLAY, F_WRITEBACK);
+      if (t == 20)
+        fill_allow = 1;
+      if (t == 20 + offset)
+        axi_write(REG_CTRL, ctrl_value(value), 4'hf, 0, 0);
+      step();
+    end
+    wait_writes();
+    drain(600);
+    expect_registers_free(where);
+    judge_install(object, INSTALL_SPAN, where, decided);
+  endtask
+
+  task automatic test_no_install();
+    logic [17:0] base = 18'($urandom) | 18'h200;
+    logic [38:0] kept[4];
+    logic [38:0] skipped[4];
+    logic [38:0] flight[4];
+    logic [38:0] behind[4];
+    logic [38:0] hits[4];
+    int          decided[3];
+    max_cycles = 60000;
+    setup_pools();
+    start_up(4'b0110, base);
+
+    // reset value, read-back, byte strobes and the address bits below the word
+    core_reset(4);
+    expect_ctrl(32'h0, "after a core reset");
+    configure(1'b1, 4'b0110, base);
+    wait_ready();
+    memory.settle();
+    warm_relocating_pages();
+    for (int k = 0; k < 16; k++) begin
+      logic [31:0] data;
+      axi_write(REG_CTRL | 12'(k % 4), 32'($urandom) | 32'h1, 4'(k));
+      axi_read(REG_CTRL | 12'(k / 4), data);
+    end
+    axi_write(REG_CTRL, 32'h2);
+    expect_ctrl(32'h2, "after writing 2");
+    axi_write(REG_CTRL, 32'h3);
+    expect_ctrl(32'h3, "after writing 3");
+    axi_write(REG_CTRL, 32'h1);
+    expect_ctrl(32'h1, "after writing 1");
+
+    // installed while 0, fetched at every load while 1, installed again once cleared
+    for (int k = 0; k < 4; k++) begin
+      kept[k] = relocated_object(32 + k);
+      expect_fetched(kept[k], k, 1, "NO_INSTALL 0, first load");
+      expect_fetched(kept[k], (k + 1) % 4, 0, "NO_INSTALL 0, second load");
+    end
+    axi_write(REG_CTRL, ctrl_value(1));
+    for (int k = 0; k < 4; k++) begin
+      skipped[k] = relocated_object(48 + k);
+      expect_fetched(skipped[k], k, 1, "NO_INSTALL 1, first load");
+      expect_registers_free("NO_INSTALL 1, first load");
+      new_target(skipped[k]);
+      expect_fetched(skipped[k], (k + 2) % 4, 1, "NO_INSTALL 1, second load with a new table entry");
+      expect_fetched(kept[k], (k + 3) % 4, 0, "NO_INSTALL 1, object installed before it was set");
+    end
+    axi_write(REG_CTRL, ctrl_value(0));
+    for (int k = 0; k < 4; k++) begin
+      new_target(skipped[k]);
+      expect_fetched(skipped[k], k, 1, "NO_INSTALL cleared, first load");
+      expect_fetched(skipped[k], (k + 1) % 4, 0, "NO_INSTALL cleared, second load");
+    end
+
+    // A full set keeps all four ways while misses in it are not installed. An install
+    // that wrote the data macro alone would change one way's to-offset.
+    for (int k = 0; k < 4; k++) begin
+      hits[k] = relocated_object(64);
+      expect_fetched(hits[k], k, 1, "full set, fill");
+    end
+    axi_write(REG_CTRL, ctrl_value(1));
+    for (int round = 0; round < 4; round++) begin
+      logic [38:0] object = relocated_object(64);
+      expect_fetched(object, round, 1, "full set, miss with NO_INSTALL 1");
+      for (int k = 0; k < 4; k++)
+        expect_fetched(hits[k], (k + round) % 4, 0, "full set, a way after a miss with NO_INSTALL 1");
+      expect_fetched(object, round, 1, "full set, the same miss again");
+    end
+    axi_write(REG_CTRL, ctrl_value(0));
+    expect_registers_free("full set");
+
+    // an AXI reset alone keeps NO_INSTALL, and a core reset clears it
+    axi_write(REG_CTRL, ctrl_value(1));
+    axi_rst_n = 1'b0;
+    step(8);
+    axi_rst_n = 1'b1;
+    step(8);
+    expect_ctrl(32'h3, "after an AXI reset alone");
+    begin
+      logic [38:0] object = relocated_object(66);
+      expect_fetched(object, 2, 1, "after an AXI reset alone, first load");
+      expect_fetched(object, 3, 1, "after an AXI reset alone, second load");
+      core_reset(4);
+      expect_ctrl(32'h0, "after a core reset with NO_INSTALL set");
+      configure(1'b1, 4'b0110, base);
+      wait_ready();
+      memory.settle();
+      warm_relocating_pages();
+      expect_fetched(object, 0, 1, "after a core reset, first load");
+      expect_fetched(object, 1, 0, "after a core reset, second load");
+    end
+
+    // a core reset in each cycle of a NO_INSTALL write
+    for (int offset = 0; offset < 12; offset++) begin
+      axi_write(REG_CTRL, 32'h3, 4'hf, offset % 3, 0);
+      step(offset);
+      core_reset(4);
+      wait_writes();
+      read_back_registers();
+      step(20);
+    end
+    configure(1'b1, 4'b0110, base);
+    wait_ready();
+    memory.settle();
+    warm_relocating_pages();
+
+    // the write window: one response moved across each write, in both directions
+    decided = '{0, 0, 0};
+    for (int offset = -30; offset <= 16; offset++)
+      for (int value = 1; value >= 0; value--)
+        window_case(1'(value), offset, decided);
+    $display("write window: %0d installs required, %0d left out required, %0d either", decided[0], decided[1],
+             decided[2]);
+    if (decided[0] < 8 || decided[1] < 8 || decided[2] < 8)
+      fail("bench: the window sweep did not reach each kind of outcome");
+
+    // Four relocated misses in flight when NO_INSTALL is set. Their miss registers must
+    // still be released, so four misses waiting behind them get requests and results.
+    for (int k = 0; k < 4; k++) begin
+      flight[k] = relocated_object(80 + 16 * k);
+      behind[k] = relocated_object(81 + 16 * k);
+    end
+    fill_latency_min = 1;
+    fill_latency_max = 4;
+    fill_hold = 1;
+    fill_allow = 0;
+    for (int k = 0; k < 4; k++)
+      allocate_miss(flight[k], F_WRITEBACK);
+    for (int k = 0; k < 4; k++) begin
+      present(k, bad_ref(behind[k]), V_REPLAY, F_WRITEBACK);
+      step();
+    end
+    axi_write(REG_CTRL, ctrl_value(1));
+    fill_allow = 4;
+    fill_hold = 0;
+    drain(2000);
+    foreach (behind[k])
+      if (requests_for_object(behind[k]) != 1)
+        fail($sformatf("four misses in flight: object %h waiting behind them sent %0d requests", behind[k],
+                       requests_for_object(behind[k])));
+    expect_registers_free("four misses in flight");
+    for (int k = 0; k < 4; k++) begin
+      expect_fetched(flight[k], k, 1, "four misses in flight, next load");
+      expect_fetched(behind[k], k, 1, "four misses in flight, the misses behind them");
+    end
+    axi_write(REG_FLUSH, 32'h3);
+    wait_flush_done(2000);
+    warm_relocating_pages();
+
+    // NO_INSTALL written around installs that wait behind lookups, in both directions
+    axi_write(REG_CTRL, ctrl_value(0));
+    for (int k = 0; k < 4; k++) begin
+      hits[k] = relocated_object(100 + k);
+      expect_fetched(hits[k], k, 1, "lookup stream, fill");
+    end
+    decided = '{0, 0, 0};
+    for (int offset = -6; offset <= 16; offset++)
+      for (int value = 1; value >= 0; value--)
+        install_behind_lookups(1'(value), offset, hits, decided);
+    $display("installs behind lookups: %0d installs required, %0d left out required, %0d either", decided[0],
+             decided[1], decided[2]);
+
+    // A FLUSH of both structures with NO_INSTALL set clears what was installed before.
+    // Every object of the sweeps gets a new table entry first, so a stale hit shows as a
+    // wrong writeback as well as a missing request.
+    axi_write(REG_CTRL, ctrl_value(1));
+    foreach (hits[k])
+      memory.set_forward(hits[k], relocated_to(39'({$urandom, $urandom})));
+    foreach (swept_objects[k])
+      memory.set_forward(swept_objects[k], relocated_to(39'({$urandom, $urandom})));
+    axi_write(REG_FLUSH, 32'h3);
+    wait_flush_done(2000);
+    warm_relocating_pages();
+    foreach (swept_objects[k])
+      expect_fetched(swept_objects[k], k % 4, 1, "after a FLUSH with NO_INSTALL 1, an object of the sweeps");
+    for (int k = 0; k < 4; k++) begin
+      expect_fetched(hits[k], k, 1, "after a FLUSH with NO_INSTALL 1, first load");
+      expect_fetched(hits[k], k, 1, "after a FLUSH with NO_INSTALL 1, second load");
+    end
+    axi_write(REG_CTRL, ctrl_value(0));
+    for (int k = 0; k < 4; k++) begin
+      expect_fetched(hits[k], k, 1, "NO_INSTALL cleared after the FLUSH, first load");
+      expect_fetched(hits[k], k, 0, "NO_INSTALL cleared after the FLUSH, second load");
+    end
+    expect_registers_free("end of the directed cases");
+
+    // NO_INSTALL at random under random traffic
+    warm_up();
+    random_rounds(6);
+  endtask
+
   // ---------------------------------------------------------------------------
   // Start
   // ---------------------------------------------------------------------------
@@ -3392,6 +3729,7 @@
       "rob": test_rob();
       "random": test_random();
       "masks": test_masks();
+      "no_install": test_no_install();
       default: begin
         $display("BENCH FAIL: unknown test %s", test_name);
         $finish;
