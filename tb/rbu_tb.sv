// Top-level self-checking testbench of rbu
module rbu_tb;
  import rbu_model_pkg::*;

  localparam int TAG_FREE = 0;
  localparam int TAG_PIPE = 1;
  localparam int TAG_WAIT = 2;
  localparam int TAG_QUARANTINE = 3;

  // traffic kinds
  localparam int K_IDLE = 0;
  localparam int K_UNFLAGGED = 1;
  localparam int K_GOOD = 2;
  localparam int K_NULL = 3;
  localparam int K_OUTSIDE = 4;
  localparam int K_MISALIGNED = 5;
  localparam int K_PLAIN = 6;
  localparam int K_RELOCATED = 7;
  localparam int K_UNRELOCATED = 8;
  localparam int K_FREE = 9;
  localparam int K_MISS = 10;
  localparam int K_WARM = 11;
  localparam int K_KINDS = 12;

  // expected final result of a directed load
  localparam int F_MODEL = 0;
  localparam int F_WRITEBACK = 1;
  localparam int F_TRAP = 2;

  typedef struct {
    bit          flagged;
    bit          void_load;
    logic [63:0] value;
    logic [7:0]  tag;
    longint      c0;
    int          kind;
    int          expect_verdict;
    int          expect_final;
    int          page_floor;
    int          forward_floor;
  } load_t;

  typedef struct {
    int          state;
    logic [63:0] value;
    longint      c0;
    longint      verdict_cycle;
    int          page_floor;
    int          forward_floor;
    int          expect_final;
    int          kind;
    bit          squashed;
    longint      quarantine_until;
  } tag_t;

  typedef struct {
    logic [2:0]  kind;
    logic [41:0] addr;
    longint      due;
  } fill_t;

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          order;
    int          gap;
    int          ready_delay;
    bit          early;
  } axi_cmd_t;

  // run control
  string       test_name = "workload";
  int unsigned seed = 1;
  real         period_ns = 1.111;
  int          errors = 0;
  longint      cycle = 0;
  longint      max_cycles = 200000;
  bit          checks_on = 1'b0;

  rbu_registers regs;
  rbu_flush     flushes;
  rbu_memory    memory;

  // clocks
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  initial begin
    string text;
    real high_ns;
    real low_ns;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    /* verilator lint_off ZERODLY */
    forever begin
      #(low_ns * 1ns);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(high_ns * 1ns);
      clk = 1'b0;
    end
    /* verilator lint_on ZERODLY */
  end

  // unit under test
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic [3:0]   ld_valid = '0;
  logic [255:0] ld_value = '0;
  logic [3:0]   ld_ref = '0;
  logic [31:0]  ld_tag = '0;
  logic [3:0]   byp_kill;
  logic [3:0]   vd_replay;
  logic [3:0]   vd_trap;
  logic [31:0]  vd_tag;
  logic         wb_valid;
  logic         wb_ready = 1'b0;
  logic [63:0]  wb_ref;
  logic [7:0]   wb_tag;
  logic         fill_req_valid;
  logic         fill_ready_drive = 1'b0;
  logic         fill_req_ready;
  logic [41:0]  fill_req_addr;
  logic         fill_rsp_valid = 1'b0;
  logic [127:0] fill_rsp_data = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  // the fill partner is held in reset with the core
  assign fill_req_ready = fill_ready_drive & rst_n;

  rbu dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ld_valid(ld_valid),
    .ld_value(ld_value),
    .ld_ref(ld_ref),
    .ld_tag(ld_tag),
    .byp_kill(byp_kill),
    .vd_replay(vd_replay),
    .vd_trap(vd_trap),
    .vd_tag(vd_tag),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .wb_ref(wb_ref),
    .wb_tag(wb_tag),
    .fill_req_valid(fill_req_valid),
    .fill_req_ready(fill_req_ready),
    .fill_req_addr(fill_req_addr),
    .fill_rsp_valid(fill_rsp_valid),
    .fill_rsp_data(fill_rsp_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp)
  );

  // error reporting
  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime / 1ns, text);
    if (errors >= 25) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Reset tracking
  // ---------------------------------------------------------------------------

  bit     rst_previous = 1'b1;
  bit     axi_rst_previous = 1'b1;
  longint reset_fall = NEVER;
  longint reset_rise = NEVER;
  longint axi_fall = NEVER;
  longint axi_rise = NEVER;
  int     resets_seen = 0;

  // readiness of a load whose cycle 0 is the given cycle
  function automatic int ready_status(longint c0);
    if (reset_fall == NEVER || c0 < reset_fall + 2)
      return READY;
    if (reset_rise == NEVER || c0 < reset_rise + 255)
      return NOT_READY;
    if (c0 < reset_rise + 259)
      return MAYBE_READY;
    return READY;
  endfunction

  // results sampled at these edges belong to the reset and are ignored
  function automatic bit void_result_edge(longint edge_index);
    return reset_fall != NEVER && edge_index >= reset_fall && edge_index <= reset_fall + 2;
  endfunction

  // wb_valid and fill_req_valid must be low here
  function automatic bit quiet_edge(longint edge_index);
    if (reset_fall == NEVER || edge_index < reset_fall + 3)
      return 0;
    return reset_rise == NEVER || edge_index <= reset_rise + 255;
  endfunction

  // ---------------------------------------------------------------------------
  // ROB model
  // ---------------------------------------------------------------------------

  tag_t   tags[256];
  int     wait_count = 0;
  int     hot_tags = 0;
  logic [7:0] freed_order[$];
  longint replay_total = 0;
  longint result_total = 0;
  longint replay_history[64];
  longint result_history[64];
  int     admit_limit = MIN_DEPTH - ADMIT_FREE;
  int     squash_percent = 0;
  longint squashed_results = 0;
  longint max_latency = 4000;
  longint latency_worst = 0;
  longint last_activity = 0;

  int     late_lane_count[4];
  bit     watch_traps = 0;
  longint first_trap_c0 = NEVER;
  longint watched_replays[$];
  logic [20:0] watched_pages[$];

  function automatic void free_tag(logic [7:0] tag);
    if (tags[tag].state == TAG_WAIT)
      wait_count--;
    tags[tag].state = TAG_FREE;
    tags[tag].squashed = 0;
    freed_order.push_back(tag);
    if (freed_order.size() > 64)
      void'(freed_order.pop_front());
  endfunction

  // A tag is free only after its cycle 3, or after its result when it was replayed.
  function automatic bit alloc_tag(output logic [7:0] tag);
    if (hot_tags != 0)
      for (int k = freed_order.size() - 1; k >= 0; k--)
        if (tags[freed_order[k]].state == TAG_FREE) begin
          tag = freed_order[k];
          return 1;
        end
    begin
      int start = $urandom % 256;
      for (int k = 0; k < 256; k++) begin
        logic [7:0] candidate = 8'(start + k);
        if (tags[candidate].state == TAG_QUARANTINE && tags[candidate].quarantine_until < cycle)
          tags[candidate].state = TAG_FREE;
        if (tags[candidate].state == TAG_FREE) begin
          tag = candidate;
          return 1;
        end
      end
    end
    return 0;
  endfunction

  function automatic int occupancy_bound(longint c0);
    return int'(replay_history[6'(c0 + 2)] - result_history[6'(c0 + 1)]);
  endfunction

  // ---------------------------------------------------------------------------
  // Load pipes
  // ---------------------------------------------------------------------------

  load_t       stage[4][8];
  bit          slot_valid[4];
  logic [63:0] slot_value[4];
  int          slot_verdict[4];
  int          slot_final[4];
  bit          slot_unflagged[4];
  logic [7:0]  slot_tag[4];
  bit          traffic_on = 0;
  bit          traffic_all_flagged = 0;
  int          weight[K_KINDS];
  logic [3:0]  pipe_mask = 4'hf;

  // pools of pages and objects, and every page and object a load has named
  bit          seen_pages[longint];
  bit          seen_objects[longint];
  logic [20:0] plain_pages[$];
  logic [20:0] reloc_pages[$];
  logic [20:0] free_pages[$];
  logic [38:0] warm_objects[$];
  logic [38:0] unreloc_objects[$];
  logic [20:0] miss_pages[$];
  int          miss_set_low = 40;
  int          miss_set_high = 62;

  function automatic logic [3:0] good_color_for(logic [3:0] mask);
    logic [3:0] color;
    if (mask == 4'd0)
      return 4'd0;
    do
      color = 4'($urandom) & mask;
    while (color == 4'd0);
    return color;
  endfunction

  function automatic logic [3:0] bad_color_for(logic [3:0] mask);
    logic [3:0] color;
    do
      color = 4'($urandom);
    while (good_color(color, mask));
    return color;
  endfunction

  function automatic logic [38:0] object_on(logic [20:0] page);
    return {page, 18'($urandom)};
  endfunction

  function automatic logic [20:0] fresh_miss_page();
    int set = miss_set_low + ($urandom % (miss_set_high - miss_set_low + 1));
    if (miss_pages.size() != 0 && ($urandom % 4) != 0)
      return miss_pages[$urandom % miss_pages.size()];
    return {15'($urandom), 6'(set)};
  endfunction

  function automatic logic [63:0] make_value(int kind);
    reg_state_t  state = regs.latest();
    logic [3:0]  good = good_color_for(state.mask);
    logic [3:0]  bad = bad_color_for(state.mask);
    logic [38:0] object = {21'd1, 18'($urandom)};
    if (plain_pages.size() != 0)
      object = object_on(plain_pages[$urandom % plain_pages.size()]);
    case (kind)
      K_GOOD: begin
        if (reloc_pages.size() != 0 && ($urandom % 2) != 0)
          object = object_on(reloc_pages[$urandom % reloc_pages.size()]);
        return make_ref(good, state.base, object);
      end
      K_NULL:
        return {4'($urandom), 60'd0};
      K_OUTSIDE:
        return make_ref(($urandom % 2) != 0 ? good : bad, state.base ^ (18'd1 << ($urandom % 18)), object);
      K_MISALIGNED:
        return make_ref(($urandom % 2) != 0 ? good : bad, state.base, object) | (64'($urandom % 7) + 64'd1);
      K_PLAIN:
        return make_ref(bad, state.base, object);
      K_RELOCATED:
        if (reloc_pages.size() != 0)
          return make_ref(bad, state.base, object_on(reloc_pages[$urandom % reloc_pages.size()]));
      K_UNRELOCATED:
        if (unreloc_objects.size() != 0)
          return make_ref(bad, state.base, unreloc_objects[$urandom % unreloc_objects.size()]);
      K_FREE:
        if (free_pages.size() != 0)
          return make_ref(bad, state.base, object_on(free_pages[$urandom % free_pages.size()]));
      K_MISS:
        return make_ref(bad, state.base, object_on(fresh_miss_page()));
      K_WARM:
        if (warm_objects.size() != 0)
          return make_ref(bad, state.base, warm_objects[$urandom % warm_objects.size()]);
      default: ;
    endcase
    return make_ref(bad, state.base, object);
  endfunction

  function automatic int pick_kind();
    int total = 0;
    int draw;
    for (int k = 0; k < K_KINDS; k++)
      total += weight[k];
    if (total == 0)
      return K_IDLE;
    draw = $urandom % total;
    for (int k = 0; k < K_KINDS; k++) begin
      if (draw < weight[k])
        return k;
      draw -= weight[k];
    end
    return K_IDLE;
  endfunction

  function automatic void set_profile(string name);
    foreach (weight[k])
      weight[k] = 0;
    traffic_all_flagged = 0;
    case (name)
      "mixed": begin
        weight[K_IDLE] = 6;
        weight[K_UNFLAGGED] = 6;
        weight[K_GOOD] = 40;
        weight[K_NULL] = 6;
        weight[K_OUTSIDE] = 4;
        weight[K_MISALIGNED] = 3;
        weight[K_PLAIN] = 6;
        weight[K_RELOCATED] = 6;
        weight[K_UNRELOCATED] = 2;
        weight[K_FREE] = 2;
        weight[K_MISS] = 4;
        weight[K_WARM] = 5;
      end
      "workload": begin
        traffic_all_flagged = 1;
        weight[K_GOOD] = 66;
        weight[K_NULL] = 8;
        weight[K_OUTSIDE] = 3;
        weight[K_MISALIGNED] = 2;
        weight[K_PLAIN] = 5;
        weight[K_RELOCATED] = 4;
        weight[K_UNRELOCATED] = 1;
        weight[K_FREE] = 1;
        weight[K_MISS] = 3;
        weight[K_WARM] = 7;
      end
      "heavy": begin
        traffic_all_flagged = 1;
        weight[K_GOOD] = 20;
        weight[K_PLAIN] = 20;
        weight[K_RELOCATED] = 20;
        weight[K_UNRELOCATED] = 5;
        weight[K_FREE] = 5;
        weight[K_MISS] = 15;
        weight[K_WARM] = 15;
      end
      "hot": begin
        weight[K_WARM] = 100;
        traffic_all_flagged = 1;
      end
      "lookups": begin
        weight[K_GOOD] = 50;
        weight[K_WARM] = 50;
        traffic_all_flagged = 1;
      end
      "quiet_flagged": begin
        traffic_all_flagged = 1;
        weight[K_GOOD] = 70;
        weight[K_NULL] = 30;
      end
      default: ;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Load checks
  // ---------------------------------------------------------------------------

  longint refs_judged = 0;
  longint kill_checks = 0;
  int     verdict_count[3];
  longint late_traps = 0;
  longint writebacks = 0;
  longint forwarded_writebacks = 0;

  function automatic int allowed_verdicts(load_t load);
    reg_state_t states[$];
    int allowed;
    bit must_admit = occupancy_bound(load.c0) <= admit_limit;
    bit class0 = memory.class0_possible(page_of(load.value), load.page_floor);
    regs.states_at(load.c0, states);
    allowed = rbu_tester::verdicts(load.value, states, ready_status(load.c0), flushes.status(load.c0),
                                   must_admit, class0);
    if (load.expect_verdict != 0) begin
      if ((allowed & load.expect_verdict) == 0)
        fail($sformatf("bench: directed expectation %s outside the model's %s for %h",
                       verdict_name(load.expect_verdict), verdict_name(allowed), load.value));
      allowed &= load.expect_verdict;
    end
    return allowed;
  endfunction

  function automatic void check_kills();
    for (int p = 0; p < 4; p++) begin
      load_t load = stage[p][3'(cycle - 2)];
      if (load.c0 != cycle - 2 || load.void_load)
        continue;
      if (!load.flagged) begin
        if (byp_kill[p])
          fail($sformatf("pipe %0d: byp_kill with no flagged load in cycle 1", p));
        continue;
      end
      begin
        reg_state_t states[$];
        bit may_kill = 0;
        bit may_pass = 0;
        regs.states_at(load.c0, states);
        foreach (states[k])
          if (rbu_tester::kill(load.value, states[k]))
            may_kill = 1;
          else
            may_pass = 1;
        kill_checks++;
        if (byp_kill[p] ? !may_kill : !may_pass)
          fail($sformatf("pipe %0d tag %h: byp_kill %0d, expected %0d for %h (mask %h enable %0d)", p,
                         load.tag, byp_kill[p], !byp_kill[p], load.value, states[0].mask, states[0].enable));
      end
    end
  endfunction

  // One replayed tag's final result, from a writeback or a late trap. Writebacks are
  // compared as whole 64-bit references against the forwarding table's to-offsets (R3).
  function automatic void take_result(logic [7:0] tag, bit trap, logic [63:0] value, int lane = -1);
    result_t allowed[$];
    bit      found = 0;
    tag_t    entry = tags[tag];
    if (void_result_edge(cycle))
      return;
    if (entry.state == TAG_QUARANTINE) begin
      fail($sformatf("%s for tag %h%s, which was replayed before the core reset at cycle %0d and is discarded",
                     trap ? "late trap" : "writeback", tag, lane >= 0 ? $sformatf(" on lane %0d", lane) : "",
                     reset_fall));
      return;
    end
    if (entry.state != TAG_WAIT) begin
      fail($sformatf("%s for tag %h, which is waiting for no result", trap ? "late trap" : "writeback", tag));
      return;
    end
    memory.results(object_of(entry.value), entry.page_floor, entry.forward_floor, allowed);
    foreach (allowed[k]) begin
      if (entry.expect_final == F_WRITEBACK && allowed[k].trap)
        continue;
      if (entry.expect_final == F_TRAP && !allowed[k].trap)
        continue;
      if (trap ? allowed[k].trap : (!allowed[k].trap && allowed[k].target == value[41:3]))
        found = 1;
    end
    if (!found) begin
      string text = "";
      foreach (allowed[k])
        text = {text, allowed[k].trap ? " late-trap" : $sformatf(" writeback of object %h", allowed[k].target)};
      fail($sformatf("tag %h (load %h): got %s, allowed:%s%s", tag, entry.value,
                     trap ? "late trap" : $sformatf("writeback %h", value), text,
                     entry.expect_final == F_MODEL ? "" : " (directed)"));
    end
    if (!trap) begin
      reg_state_t states[$];
      bit fits = 0;
      regs.states_between(entry.verdict_cycle - 1, cycle, states);
      foreach (states[k])
        if (value[63:60] == states[k].mask && value[59:42] == states[k].base)
          fits = 1;
      if (!fits || value[2:0] != 3'd0)
        fail($sformatf("tag %h: writeback %h carries a mask, heap base or low bits the registers never held",
                       tag, value));
      writebacks++;
      if (value[41:3] != object_of(entry.value))
        forwarded_writebacks++;
    end else
      late_traps++;
    if (cycle - entry.verdict_cycle > latency_worst)
      latency_worst = cycle - entry.verdict_cycle;
    if (entry.squashed)
      squashed_results++;
    result_total++;
    free_tag(tag);
  endfunction

  // Verdicts, cycle exact, and the late-trap lane rule (a clean load on the lane is R4).
  function automatic void check_verdicts();
    bit own[4];
    int late_lane = -1;
    for (int p = 0; p < 4; p++) begin
      load_t      load = stage[p][3'(cycle - 4)];
      bit         replay = vd_replay[p];
      bit         trap = vd_trap[p];
      logic [7:0] tag = vd_tag[8 * p +: 8];
      bit         current = load.c0 == cycle - 4 && load.flagged;
      own[p] = 0;
      if (replay && trap)
        fail($sformatf("lane %0d: vd_replay and vd_trap together", p));
      if (current && (replay || trap) && tag == load.tag)
        own[p] = 1;
      if (current && !load.void_load) begin
        int observed = own[p] ? (replay ? V_REPLAY : V_TRAP) : V_NONE;
        int allowed = allowed_verdicts(load);
        refs_judged++;
        verdict_count[observed == V_NONE ? 0 : (observed == V_TRAP ? 1 : 2)]++;
        // the page verdict is due at the pins in cycle 3, within 4 cycles of the load (R8)
        if ((observed & allowed) == 0)
          fail($sformatf("pipe %0d tag %h: verdict %s in cycle 3, allowed %s, for %h (ready %0d flush %0d occupancy <= %0d)",
                         p, load.tag, verdict_name(observed), verdict_name(allowed), load.value,
                         ready_status(load.c0), flushes.status(load.c0), occupancy_bound(load.c0)));
        if (watch_traps && observed == V_TRAP && first_trap_c0 == NEVER)
          first_trap_c0 = load.c0;
        if (watch_traps && observed == V_REPLAY) begin
          watched_replays.push_back(load.c0);
          watched_pages.push_back(page_of(load.value));
        end
        if (observed == V_REPLAY) begin
          tags[load.tag].state = TAG_WAIT;
          tags[load.tag].value = load.value;
          tags[load.tag].c0 = load.c0;
          tags[load.tag].verdict_cycle = cycle;
          tags[load.tag].page_floor = load.page_floor;
          tags[load.tag].forward_floor = load.forward_floor;
          tags[load.tag].expect_final = load.expect_final;
          tags[load.tag].kind = load.kind;
          wait_count++;
          replay_total++;
        end else
          free_tag(load.tag);
      end
      if ((replay || trap) && !own[p] && !void_result_edge(cycle)) begin
        if (replay)
          fail($sformatf("lane %0d: replay for tag %h, which is not its own load in cycle 3", p, tag));
        else if (late_lane >= 0)
          fail($sformatf("lanes %0d and %0d: two late traps in one cycle", late_lane, p));
        else
          late_lane = p;
      end
    end
    if (late_lane >= 0) begin
      for (int p = 0; p < late_lane; p++)
        if (!own[p])
          fail($sformatf("late trap for tag %h on lane %0d, but lane %0d had no verdict of its own (R4)",
                         vd_tag[8 * late_lane +: 8], late_lane, p));
      late_lane_count[late_lane]++;
      take_result(vd_tag[8 * late_lane +: 8], 1, '0, late_lane);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Writeback sink
  // ---------------------------------------------------------------------------

  int          wb_ready_percent = 100;
  int          wb_hold = 0;
  bit          wb_previous_stall = 0;
  logic [63:0] wb_previous_ref;
  logic [7:0]  wb_previous_tag;

  function automatic void check_writeback();
    if (wb_previous_stall && !void_result_edge(cycle)
        && (!wb_valid || wb_ref != wb_previous_ref || wb_tag != wb_previous_tag))
      fail($sformatf("writeback changed while stalled: valid %0d ref %h tag %h, was %h tag %h", wb_valid, wb_ref,
                     wb_tag, wb_previous_ref, wb_previous_tag));
    if (quiet_edge(cycle) && wb_valid)
      fail("wb_valid high during core reset or the post-reset walk");
    if (wb_valid && wb_ready)
      take_result(wb_tag, 0, wb_ref);
    wb_previous_stall = wb_valid && !wb_ready && rst_n;
    wb_previous_ref = wb_ref;
    wb_previous_tag = wb_tag;
    if (wb_hold > 0)
      wb_hold--;
    else begin
      wb_ready <= ($urandom % 100) < wb_ready_percent;
      if (wb_ready_percent > 0 && wb_ready_percent < 100 && ($urandom % 64) == 0)
        wb_hold = $urandom % 24;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Fill partner
  // ---------------------------------------------------------------------------

  fill_t  fill_queue[$];
  int     fill_ready_percent = 100;
  int     fill_latency_min = 1;
  int     fill_latency_max = 4;
  int     fill_gap_percent = 0;
  bit     fill_hold = 0;
  int     fill_allow = 0;
  bit     fill_previous_stall = 0;
  logic [41:0] fill_previous_addr;
  int     page_requests[longint];
  int     object_requests[longint];
  int     kind1_total = 0;
  int     kind2_total = 0;
  longint fill_responses = 0;

  function automatic void fill_partner();
    if (fill_previous_stall && rst_n && (!fill_req_valid || fill_req_addr != fill_previous_addr))
      fail($sformatf("fill request dropped or changed while stalled: valid %0d addr %h, was %h", fill_req_valid,
                     fill_req_addr, fill_previous_addr));
    if (quiet_edge(cycle) && fill_req_valid)
      fail("fill_req_valid high during core reset or the post-reset walk");
    if (!rst_n)
      fill_queue.delete();
    if (fill_req_valid && fill_req_ready && checks_on) begin
      fill_t request;
      int    latency = fill_latency_min + int'($urandom % 32'(fill_latency_max - fill_latency_min + 1));
      request.kind = fill_req_addr[2:0];
      request.addr = fill_req_addr;
      request.due = cycle + longint'(latency) - 1;
      if (request.kind == 3'd1 && fill_req_addr[20:3] != 18'd0)
        fail($sformatf("page-state request %h has nonzero bits 20:3", fill_req_addr));
      if (request.kind != 3'd1 && request.kind != 3'd2)
        fail($sformatf("fill request %h has kind %0d", fill_req_addr, request.kind));
      if (fill_queue.size() >= 4)
        fail("a fifth fill request while four are outstanding");
      foreach (fill_queue[k])
        if (fill_queue[k].addr == fill_req_addr)
          fail($sformatf("fill request %h is already outstanding", fill_req_addr));
      if (request.kind == 3'd1) begin
        longint page = longint'(fill_req_addr[41:21]);
        kind1_total++;
        page_requests[page] = page_requests.exists(page) ? page_requests[page] + 1 : 1;
      end else begin
        longint object = longint'(fill_req_addr[41:3]);
        kind2_total++;
        object_requests[object] = object_requests.exists(object) ? object_requests[object] + 1 : 1;
      end
      fill_queue.push_back(request);
    end
    fill_previous_stall = fill_req_valid && !fill_req_ready && rst_n;
    fill_previous_addr = fill_req_addr;

    // responses in request order, at most one per cycle
    if (rst_n && (!fill_hold || fill_allow > 0) && fill_queue.size() != 0 && fill_queue[0].due <= cycle
        && ($urandom % 100) >= fill_gap_percent) begin
      fill_t head = fill_queue.pop_front();
      if (fill_hold)
        fill_allow--;
      fill_rsp_valid <= 1'b1;
      fill_rsp_data <= head.kind == 3'd1 ? memory.page_response(head.addr[41:21])
                                         : memory.forward_response(head.addr[41:3]);
      fill_responses++;
    end else begin
      fill_rsp_valid <= 1'b0;
      fill_rsp_data <= {$urandom, $urandom, $urandom, $urandom};
    end
    fill_ready_drive <= ($urandom % 100) < fill_ready_percent;
  endfunction

  // ---------------------------------------------------------------------------
  // AXI4-Lite master and checks
  // ---------------------------------------------------------------------------

  axi_cmd_t    write_queue[$];
  axi_cmd_t    read_queue[$];
  int          writes_done = 0;
  int          reads_done = 0;
  int          writes_aborted = 0;
  int          reads_aborted = 0;
  logic [31:0] read_data;

  // master state
  bit          write_busy = 0;
  axi_cmd_t    write_cmd;
  int          aw_delay;
  int          w_delay;
  bit          aw_done;
  bit          w_done;
  bit          b_waiting = 0;
  axi_cmd_t    b_cmd;
  int          b_delay;
  int          b_age;
  int          r_age;
  bit          read_busy = 0;
  axi_cmd_t    read_cmd;
  bit          ar_done;
  int          r_delay;

  // slave-side observations
  bit          mon_aw = 0;
  bit          mon_w = 0;
  logic [11:0] mon_awaddr;
  logic [31:0] mon_wdata;
  logic [3:0]  mon_wstrb;
  longint      mon_aw_edge;
  longint      mon_w_edge;
  bit          mon_b_due = 0;
  longint      mon_b_deadline;
  bit          mon_b_seen = 0;
  bit          mon_b_was_state = 0;
  bit          mon_b_was_flush = 0;
  longint      mon_apply_edge;
  bit          mon_ar = 0;
  logic [11:0] mon_araddr;
  longint      mon_ar_edge;
  bit          mon_r_seen = 0;
  bit          mon_previous_b = 0;
  bit          mon_previous_bready = 0;
  bit          mon_previous_r = 0;
  bit          mon_previous_rready = 0;
  logic [31:0] mon_previous_rdata;
  longint      status_reads = 0;
  int          status_wait_peak = 0;

  function automatic bit axi_readies_must_be_low();
    if (axi_fall != NEVER && cycle >= axi_fall + 6 && (axi_rise == NEVER || cycle <= axi_rise))
      return 1;
    if (reset_fall != NEVER && cycle >= reset_fall + 10 && (reset_rise == NEVER || cycle <= reset_rise))
      return 1;
    return 0;
  endfunction

  function automatic bit axi_in_own_reset();
    return axi_fall != NEVER && cycle >= axi_fall + 6 && (axi_rise == NEVER || cycle <= axi_rise);
  endfunction

  // from the AXI reset's fall until its synchronizer has let go, the slave's state is
  // in doubt, so the protocol checks pause
  function automatic bit axi_reset_span();
    return axi_fall != NEVER && cycle >= axi_fall && (axi_rise == NEVER || cycle <= axi_rise);
  endfunction

  function automatic bit near_core_reset(longint edge_index);
    return reset_fall != NEVER && edge_index >= reset_fall - 24 && (reset_rise == NEVER || edge_index <= reset_rise + 8);
  endfunction

  // a register write has both its handshakes
  function automatic void apply_axi_write(longint edge_index);
    reg_state_t after = apply_write(regs.latest(), mon_awaddr, mon_wdata, mon_wstrb);
    mon_apply_edge = edge_index;
    mon_b_was_state = 0;
    mon_b_was_flush = 0;
    if (near_core_reset(edge_index) && (reset_rise == NEVER || edge_index <= reset_rise + 2)) begin
      // The core reset may or may not let this write through; a readback tells.
      if (is_state_register(mon_awaddr))
        regs.reset_lossy(edge_index - 1, after, mon_awaddr);
      if ({mon_awaddr[11:2], 2'b00} == REG_FLUSH && mon_wstrb[0])
        flushes.add(edge_index - 1, mon_wdata[1:0], memory.page_epoch, memory.forward_epoch);
      return;
    end
    if (is_state_register(mon_awaddr)) begin
      regs.add(edge_index - 1, NEVER, after, 0, mon_awaddr);
      mon_b_was_state = 1;
    end
    if ({mon_awaddr[11:2], 2'b00} == REG_FLUSH && mon_wstrb[0] && mon_wdata[1:0] != 2'b00) begin
      flushes.add(edge_index - 1, mon_wdata[1:0], memory.page_epoch, memory.forward_epoch);
      mon_b_was_flush = 1;
    end
  endfunction

  function automatic void check_read(logic [31:0] data);
    logic [11:0] word = {mon_araddr[11:2], 2'b00};
    longint first = mon_ar_edge - 1;
    if (word == REG_CTRL || word == REG_GOOD_MASK || word == REG_HEAP_BASE) begin
      logic [31:0] values[$];
      bit fits = 0;
      if (!regs.resolve(mon_araddr, data, cycle))
        fail($sformatf("readback %h of register %h is neither the old nor the written value", data, word));
      regs.values_between(word, first, cycle, values);
      foreach (values[k])
        if (values[k] == data)
          fits = 1;
      if (!fits)
        fail($sformatf("read of register %h returned %h, expected %h", word, data, values[0]));
    end else if (word == REG_STATUS) begin
      bit may_busy = 0;
      bit must_busy = 1;
      for (longint c = mon_ar_edge - 4; c <= cycle; c++) begin
        int flush_state = flushes.status(c);
        int ready = ready_status(c);
        if (flush_state != FLUSH_IDLE || ready != READY)
          may_busy = 1;
        if (flush_state != FLUSH_BUSY && ready != NOT_READY)
          must_busy = 0;
      end
      status_reads++;
      if (data[0] && !may_busy)
        fail("STATUS busy 1 with no flush requested and the unit ready");
      if (!data[0] && must_busy)
        fail("STATUS busy 0 while a flush or the post-reset walk must be running");
      if (!data[0])
        flushes.clear(mon_ar_edge - 5, cycle, memory.page_floor, memory.forward_floor);
      if (data[31:19] != 0 || data[15] != 0 || data[7:1] != 0)
        fail($sformatf("STATUS %h has reserved bits set", data));
      if (int'(data[14:8]) > MAX_DEPTH)
        fail($sformatf("STATUS occupancy %0d above any allowed depth", data[14:8]));
      if (data[18:16] > 4)
        fail($sformatf("STATUS shows %0d miss registers in use", data[18:16]));
      if (int'(data[14:8]) > status_wait_peak + 8)
        fail($sformatf("STATUS occupancy %0d, but only %0d replayed loads wait for a result", data[14:8],
                       status_wait_peak));
      if (last_activity < mon_ar_edge - 64 && (data[14:8] != 0 || data[18:16] != 0))
        fail($sformatf("STATUS %h shows queue or miss registers in use while the unit is idle", data));
    end else if (data != 32'd0)
      fail($sformatf("read of offset %h returned %h, expected 0", mon_araddr, data));
  endfunction

  // runs at every axi_clk rising edge
  function automatic void axi_edge();
    bit own_reset = !axi_rst_n;
    if (axi_readies_must_be_low() && (s_axi_awready || s_axi_wready || s_axi_arready))
      fail($sformatf("AXI ready high while a domain is in reset (aw %0d w %0d ar %0d)", s_axi_awready, s_axi_wready,
                     s_axi_arready));
    if (axi_in_own_reset() && (s_axi_bvalid || s_axi_rvalid))
      fail("bvalid or rvalid high during the AXI reset");

    // A write cut off by the AXI reset may be lost. The slave can still take one in
    // the cycles before its synchronizer asserts.
    if (axi_reset_span()) begin
      if (s_axi_awvalid && s_axi_awready) begin
        mon_aw = 1;
        mon_awaddr = s_axi_awaddr;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        mon_w = 1;
        mon_wdata = s_axi_wdata;
        mon_wstrb = s_axi_wstrb;
      end
      if (mon_aw && mon_w && !mon_b_due) begin
        apply_axi_write(cycle);
        mon_b_due = 1;
        mon_b_seen = 0;
      end
      if (mon_b_due && !mon_b_seen)
        regs.make_lossy();
      if (axi_in_own_reset()) begin
        mon_aw = 0;
        mon_w = 0;
        mon_b_due = 0;
        mon_ar = 0;
      end
    end

    // write channel, slave side
    if (checks_on && !axi_reset_span()) begin
      if (s_axi_awvalid && s_axi_awready) begin
        if (mon_aw || mon_b_due)
          fail("AW taken before the previous write's B handshake");
        mon_aw = 1;
        mon_awaddr = s_axi_awaddr;
        mon_aw_edge = cycle;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        if (mon_w || mon_b_due)
          fail("W taken before the previous write's B handshake");
        mon_w = 1;
        mon_wdata = s_axi_wdata;
        mon_wstrb = s_axi_wstrb;
        mon_w_edge = cycle;
      end
      if (mon_aw && mon_w && !mon_b_due) begin
        apply_axi_write(cycle);
        mon_b_due = 1;
        mon_b_seen = 0;
        mon_b_deadline = cycle + 10;
      end
      if (mon_previous_b && !mon_previous_bready && !s_axi_bvalid)
        fail("bvalid fell before bready");
      if (s_axi_bvalid) begin
        if (!mon_b_due)
          fail("bvalid with no write in progress");
        else if (!mon_b_seen) begin
          mon_b_seen = 1;
          if (mon_b_was_state)
            regs.settle_last(cycle - 2);
          if (mon_b_was_flush)
            flushes.settle_last(cycle - 2);
        end
        if (s_axi_bresp != 2'b00)
          fail($sformatf("bresp %b", s_axi_bresp));
      end
      if (mon_b_due && !mon_b_seen && cycle > mon_b_deadline && !near_core_reset(mon_apply_edge)
          && !near_core_reset(cycle)) begin
        fail("bvalid later than 4 axi_clk cycles after the write's handshakes");
        mon_b_deadline = NEVER;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        mon_b_due = 0;
        mon_aw = 0;
        mon_w = 0;
      end

      // read channel, slave side
      if (s_axi_arvalid && s_axi_arready) begin
        if (mon_ar)
          fail("AR taken before the previous read's R handshake");
        mon_ar = 1;
        mon_araddr = s_axi_araddr;
        mon_ar_edge = cycle;
        mon_r_seen = 0;
        status_wait_peak = wait_count;
      end
      if (mon_previous_r && !mon_previous_rready && (!s_axi_rvalid || s_axi_rdata != mon_previous_rdata))
        fail("rvalid fell or rdata changed before rready");
      if (s_axi_rvalid) begin
        if (!mon_ar)
          fail("rvalid with no read in progress");
        if (s_axi_rresp != 2'b00)
          fail($sformatf("rresp %b", s_axi_rresp));
        mon_r_seen = 1;
      end
      if (mon_ar && !mon_r_seen && cycle > mon_ar_edge + 10 && !near_core_reset(cycle)) begin
        fail("rvalid later than 4 axi_clk cycles after the AR handshake");
        mon_ar_edge = NEVER - 100;
      end
      if (s_axi_rvalid && s_axi_rready && mon_ar) begin
        check_read(s_axi_rdata);
        mon_ar = 0;
      end
    end
    if (mon_ar && wait_count > status_wait_peak)
      status_wait_peak = wait_count;
    mon_previous_b = s_axi_bvalid && !axi_reset_span();
    mon_previous_bready = s_axi_bready;
    mon_previous_r = s_axi_rvalid && !axi_reset_span();
    mon_previous_rready = s_axi_rready;
    mon_previous_rdata = s_axi_rdata;

    axi_master(own_reset);
  endfunction

  function automatic void axi_master(bit own_reset);
    if (own_reset) begin
      if (write_busy || b_waiting) begin
        writes_aborted++;
        writes_done++;
      end
      if (read_busy) begin
        reads_aborted++;
        reads_done++;
      end
      write_busy = 0;
      b_waiting = 0;
      read_busy = 0;
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_bready <= 1'b0;
      s_axi_arvalid <= 1'b0;
      s_axi_rready <= 1'b0;
      return;
    end

    // write: address and data
    if (write_busy) begin
      if (s_axi_awvalid && s_axi_awready)
        aw_done = 1;
      if (s_axi_wvalid && s_axi_wready)
        w_done = 1;
      if (aw_done && w_done && !b_waiting) begin
        b_waiting = 1;
        b_age = 0;
        b_cmd = write_cmd;
        b_delay = write_cmd.ready_delay;
        write_busy = 0;
      end
    end
    if (b_waiting) begin
      b_age++;
      if (s_axi_bvalid && s_axi_bready) begin
        b_waiting = 0;
        writes_done++;
      end else if (s_axi_bvalid && b_delay > 0)
        b_delay--;
      else if (b_age > 64) begin
        fail($sformatf("write to %h was accepted but got no B response in 64 axi_clk cycles", b_cmd.addr));
        b_waiting = 0;
        writes_aborted++;
        writes_done++;
        mon_b_due = 0;
        mon_aw = 0;
        mon_w = 0;
      end
    end
    if (!write_busy && write_queue.size() != 0 && (!b_waiting || b_cmd.early)) begin
      write_cmd = write_queue.pop_front();
      write_busy = 1;
      aw_done = 0;
      w_done = 0;
      aw_delay = write_cmd.order == 2 ? write_cmd.gap : 0;
      w_delay = write_cmd.order == 1 ? write_cmd.gap : 0;
    end
    if (write_busy) begin
      s_axi_awvalid <= !aw_done && aw_delay == 0;
      s_axi_wvalid <= !w_done && w_delay == 0;
      s_axi_awaddr <= write_cmd.addr;
      s_axi_wdata <= write_cmd.data;
      s_axi_wstrb <= write_cmd.strobe;
      if (aw_delay > 0)
        aw_delay--;
      if (w_delay > 0)
        w_delay--;
    end else begin
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_awaddr <= 12'($urandom);
      s_axi_wdata <= $urandom;
    end
    s_axi_bready <= b_waiting && (b_delay == 0 || (b_delay == 1 && s_axi_bvalid));

    // read
    if (read_busy) begin
      if (s_axi_arvalid && s_axi_arready)
        ar_done = 1;
      if (ar_done)
        r_age++;
      if (s_axi_rvalid && s_axi_rready) begin
        read_data = s_axi_rdata;
        read_busy = 0;
        reads_done++;
      end else if (s_axi_rvalid && r_delay > 0)
        r_delay--;
      else if (r_age > 64) begin
        fail($sformatf("read of %h was accepted but got no R response in 64 axi_clk cycles", read_cmd.addr));
        read_busy = 0;
        reads_aborted++;
        reads_done++;
        mon_ar = 0;
      end
    end
    if (!read_busy && read_queue.size() != 0) begin
      read_cmd = read_queue.pop_front();
      read_busy = 1;
      ar_done = 0;
      r_age = 0;
      r_delay = read_cmd.ready_delay;
    end
    s_axi_arvalid <= read_busy && !ar_done && !(s_axi_arvalid && s_axi_arready);
    s_axi_araddr <= read_busy ? read_cmd.addr : 12'($urandom);
    s_axi_rready <= read_busy && ar_done && (r_delay == 0 || (r_delay == 1 && s_axi_rvalid));
  endfunction

  // ---------------------------------------------------------------------------
  // Main clock edge
  // ---------------------------------------------------------------------------

  longint figure_window_start = NEVER;
  longint figure_window_end = NEVER;
  longint window_refs = 0;
  longint window_writebacks = 0;
  longint window_forwarded = 0;
  longint window_fills = 0;

  function automatic void track_resets();
    if (!rst_n && rst_previous) begin
      // the ROB and the fill partner are reset with rst_n, and the load pipes discard what they hold
      reset_fall = cycle;
      reset_rise = NEVER;
      resets_seen++;
      for (int p = 0; p < 4; p++)
        for (int k = 0; k < 8; k++)
          if (stage[p][k].c0 >= cycle - 4 && stage[p][k].flagged) begin
            stage[p][k].void_load = 1;
            if (tags[stage[p][k].tag].state == TAG_PIPE) begin
              tags[stage[p][k].tag].state = TAG_QUARANTINE;
              tags[stage[p][k].tag].quarantine_until = NEVER;
            end
          end
      for (int t = 0; t < 256; t++)
        if (tags[t].state == TAG_WAIT) begin
          tags[t].state = TAG_QUARANTINE;
          tags[t].quarantine_until = NEVER;
          result_total++;
        end
      wait_count = 0;
      regs.reset(cycle);
      flushes.reset(cycle);
      memory.settle();
      if (mon_b_due && !mon_b_seen) begin
        reg_state_t after = apply_write('0, mon_awaddr, mon_wdata, mon_wstrb);
        if (is_state_register(mon_awaddr))
          regs.reset_lossy(cycle + 2, after, mon_awaddr);
        if ({mon_awaddr[11:2], 2'b00} == REG_FLUSH && mon_wstrb[0])
          flushes.add(cycle + 2, mon_wdata[1:0], memory.page_epoch, memory.forward_epoch);
        mon_b_was_state = 0;
        mon_b_was_flush = 0;
      end
    end
    if (rst_n && !rst_previous) begin
      reset_rise = cycle;
      for (int t = 0; t < 256; t++)
        if (tags[t].state == TAG_QUARANTINE)
          tags[t].quarantine_until = cycle + 1500;
    end
    if (axi_clk) begin
      if (!axi_rst_n && axi_rst_previous) begin
        axi_fall = cycle;
        axi_rise = NEVER;
      end
      if (axi_rst_n && !axi_rst_previous)
        axi_rise = cycle;
      axi_rst_previous = axi_rst_n;
    end
    rst_previous = rst_n;
    if (!checks_on && reset_fall != NEVER && cycle >= reset_fall + 3)
      checks_on = 1;
  endfunction

  function automatic void drive_loads();
    logic [3:0]   valid = '0;
    logic [3:0]   flag = 4'($urandom);
    logic [255:0] value = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    logic [31:0]  tag_bus = $urandom;
    for (int p = 0; p < 4; p++) begin
      load_t load;
      int    kind = K_IDLE;
      load.flagged = 0;
      load.void_load = 0;
      load.c0 = cycle;
      load.expect_verdict = 0;
      load.expect_final = F_MODEL;
      load.page_floor = memory.page_floor;
      load.forward_floor = memory.forward_floor;
      load.value = '0;
      load.tag = '0;
      if (slot_valid[p]) begin
        kind = slot_unflagged[p] ? K_UNFLAGGED : K_PLAIN;
        load.value = slot_value[p];
        load.expect_verdict = slot_verdict[p];
        load.expect_final = slot_final[p];
        slot_valid[p] = 0;
      end else if (traffic_on && pipe_mask[p]) begin
        do
          kind = pick_kind();
        while (traffic_all_flagged && (kind == K_IDLE || kind == K_UNFLAGGED));
        if (kind != K_IDLE && kind != K_UNFLAGGED)
          load.value = make_value(kind);
      end
      load.kind = kind;
      if (kind == K_UNFLAGGED) begin
        valid[p] = 1;
        flag[p] = 0;
        value[64 * p +: 64] = load.value | {$urandom, $urandom};
      end else if (kind == K_IDLE) begin
        valid[p] = 0;
      end else begin
        logic [7:0] tag;
        if (!alloc_tag(tag)) begin
          if (load.expect_verdict != 0 || slot_final[p] != F_MODEL)
            fail("bench: no free ROB tag for a directed load");
          valid[p] = 0;
        end else begin
          if (tags[tag].state != TAG_FREE)
            fail($sformatf("bench: ROB gave out tag %h while the unit still holds it", tag));
          valid[p] = 1;
          flag[p] = 1;
          load.flagged = 1;
          load.tag = tag;
          value[64 * p +: 64] = load.value;
          tag_bus[8 * p +: 8] = tag;
          tags[tag].state = TAG_PIPE;
          tags[tag].squashed = 0;
          slot_tag[p] = tag;
          seen_pages[longint'(page_of(load.value))] = 1;
          seen_objects[longint'(object_of(load.value))] = 1;
          if (squash_percent != 0 && ($urandom % 100) < squash_percent)
            tags[tag].squashed = 1;
        end
      end
      // a load presented in the two cycles after the core reset falls may get any verdict
      if (reset_fall != NEVER && cycle >= reset_fall && cycle <= reset_fall + 1 && !rst_n)
        load.void_load = 1;
      stage[p][3'(cycle)] = load;
    end
    ld_valid <= valid;
    ld_ref <= flag;
    ld_value <= value;
    ld_tag <= tag_bus;
  endfunction

  function automatic void rob_upkeep();
    // squash some replayed loads while they wait; the ROB keeps the tag until the result
    if (squash_percent != 0 && ($urandom % 16) == 0) begin
      logic [7:0] tag = 8'($urandom);
      if (tags[tag].state == TAG_WAIT)
        tags[tag].squashed = 1;
    end
    if ((cycle & 63) == 0)
      for (int t = 0; t < 256; t++)
        if (tags[t].state == TAG_WAIT && cycle - tags[t].verdict_cycle > max_latency) begin
          fail($sformatf("tag %h (load %h) replayed at cycle %0d has had no result for %0d cycles", t[7:0],
                         tags[t].value, tags[t].verdict_cycle, cycle - tags[t].verdict_cycle));
          tags[t].verdict_cycle = cycle;
        end
    if (wait_count != 0 || fill_queue.size() != 0 || fill_req_valid || wb_valid)
      last_activity = cycle;
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 5; k++)
        if (stage[p][3'(cycle - longint'(k))].flagged && stage[p][3'(cycle - longint'(k))].c0 == cycle - longint'(k))
          last_activity = cycle;
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    track_resets();
    if (axi_clk)
      axi_edge();
    if (checks_on) begin
      check_kills();
      check_verdicts();
      check_writeback();
    end else
      wb_ready <= 1'b0;
    fill_partner();
    rob_upkeep();
    drive_loads();
    replay_history[6'(cycle)] = replay_total;
    result_history[6'(cycle)] = result_total;
    if (cycle >= figure_window_start && cycle < figure_window_end) begin
      for (int p = 0; p < 4; p++)
        if (stage[p][3'(cycle - 4)].flagged && stage[p][3'(cycle - 4)].c0 == cycle - 4)
          window_refs++;
      if (wb_valid && wb_ready) begin
        window_writebacks++;
        if (wb_ref[41:3] != object_of(tags[wb_tag].value))
          window_forwarded++;
      end
      if (fill_req_valid && fill_req_ready)
        window_fills++;
    end
    if (cycle > max_cycles) begin
      $display("ERROR cycle %0d: watchdog, test %s did not finish", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer helpers (run between clock edges)
  // ---------------------------------------------------------------------------

  task automatic step(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic present(int pipe, logic [63:0] value, int expect_verdict = 0, int expect_final = F_MODEL);
    slot_valid[pipe] = 1;
    slot_unflagged[pipe] = 0;
    slot_value[pipe] = value;
    slot_verdict[pipe] = expect_verdict;
    slot_final[pipe] = expect_final;
  endtask

  task automatic present_unflagged(int pipe, logic [63:0] value);
    slot_valid[pipe] = 1;
    slot_unflagged[pipe] = 1;
    slot_value[pipe] = value;
    slot_verdict[pipe] = 0;
    slot_final[pipe] = F_MODEL;
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe = 4'hf, int order = -1,
                           bit wait_done = 1, bit early = 0);
    axi_cmd_t cmd;
    int target;
    cmd.write = 1;
    cmd.addr = addr;
    cmd.data = data;
    cmd.strobe = strobe;
    cmd.order = order < 0 ? $urandom % 3 : order;
    cmd.gap = $urandom % 3;
    cmd.ready_delay = ($urandom % 4) == 0 ? $urandom % 3 : 0;
    cmd.early = early;
    target = writes_done + write_queue.size() + (write_busy ? 1 : 0) + (b_waiting ? 1 : 0) + 1;
    write_queue.push_back(cmd);
    if (wait_done)
      while (writes_done < target)
        @(negedge clk);
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data);
    axi_cmd_t cmd;
    int target;
    cmd.write = 0;
    cmd.addr = addr;
    cmd.ready_delay = ($urandom % 4) == 0 ? $urandom % 3 : 0;
    target = reads_done + read_queue.size() + (read_busy ? 1 : 0) + 1;
    read_queue.push_back(cmd);
    while (reads_done < target)
      @(negedge clk);
    data = read_data;
  endtask

  task automatic wait_writes();
    while (write_queue.size() != 0 || write_busy || b_waiting)
      @(negedge clk);
  endtask

  task automatic read_back_registers();
    logic [31:0] data;
    axi_read(REG_CTRL, data);
    axi_read(REG_GOOD_MASK, data);
    axi_read(REG_HEAP_BASE, data);
  endtask

  task automatic configure(logic enable, logic [3:0] mask, logic [17:0] base);
    axi_write(REG_HEAP_BASE, {14'd0, base});
    axi_write(REG_GOOD_MASK, {28'd0, mask});
    axi_write(REG_CTRL, {31'd0, enable});
  endtask

  task automatic wait_flush_done(int limit = 4000);
    logic [31:0] data;
    longint start = cycle;
    do begin
      axi_read(REG_STATUS, data);
      if (cycle - start > longint'(limit)) begin
        fail("STATUS busy did not clear");
        return;
      end
    end while (data[0] || flushes.pending());
  endtask

  task automatic read_status(output logic [31:0] data);
    axi_read(REG_STATUS, data);
  endtask

  task automatic drain(int limit = 20000);
    longint start = cycle;
    traffic_on = 0;
    fill_hold = 0;
    if (fill_ready_percent == 0)
      fill_ready_percent = 100;
    if (wb_ready_percent == 0)
      wb_ready_percent = 100;
    step(8);
    while (wait_count != 0 || fill_queue.size() != 0) begin
      step();
      if (cycle - start > longint'(limit)) begin
        fail($sformatf("drain: %0d replayed tags still wait for a result", wait_count));
        return;
      end
    end
    step(6);
  endtask

  task automatic core_reset(int low_cycles);
    rst_n = 1'b0;
    step(low_cycles);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    while (reset_rise == NEVER || cycle < reset_rise + 262)
      step();
  endtask

  // power-up: both resets, then the registers and the post-reset walk
  task automatic start_up(logic [3:0] mask, logic [17:0] base);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    step(10);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    configure(1'b1, mask, base);
    wait_ready();
    memory.settle();
    top_of_window_check();
  endtask

  task automatic finish_test();
    logic [31:0] data;
    drain();
    step(80);
    read_status(data);
    wait_writes();
    step(4);
    $display("summary: %0d loads judged, %0d kills checked, verdicts none/trap/replay %0d/%0d/%0d",
             refs_judged, kill_checks, verdict_count[0], verdict_count[1], verdict_count[2]);
    $display("summary: %0d writebacks (%0d forwarded), %0d late traps, %0d squashed results discarded",
             writebacks, forwarded_writebacks, late_traps, squashed_results);
    $display("summary: fills %0d page-state, %0d forwarding, worst result latency %0d cycles", kind1_total,
             kind2_total, latency_worst);
    if (verdict_count[2] == 0 && test_name != "axi")
      fail("bench: no load was replayed in this run");
    $display("FIGURE cycles %0d", cycle);
    if (errors != 0)
      $display("BENCH FAIL: %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Pools
  // ---------------------------------------------------------------------------

  function automatic page_state_t page(int page_class, int relocating);
    page_state_t state;
    state.page_class = 2'(page_class);
    state.relocating = relocating != 0;
    return state;
  endfunction

  function automatic forward_t relocated_to(logic [38:0] target);
    forward_t entry;
    entry.relocated = 1;
    entry.to_object = target;
    return entry;
  endfunction

  function automatic forward_t unrelocated();
    forward_t entry;
    entry.relocated = 0;
    entry.to_object = '0;
    return entry;
  endfunction

  // Resident pages keep to TLB sets 0 to 27 and misses to 40 to 62, so misses never
  // evict the resident set.
  function automatic void setup_pools();
    plain_pages.delete();
    reloc_pages.delete();
    free_pages.delete();
    warm_objects.delete();
    unreloc_objects.delete();
    for (int k = 0; k < 32; k++) begin
      logic [20:0] number = {15'(k * 97 + 5 + ($urandom % 37) * 512), 6'(k % 16)};
      plain_pages.push_back(number);
      memory.set_page(number, page(1 + $urandom % 3, 0));
    end
    for (int k = 0; k < 8; k++) begin
      logic [20:0] number = {15'(k * 131 + 9 + ($urandom % 41) * 256), 6'(16 + k)};
      reloc_pages.push_back(number);
      memory.set_page(number, page(1 + $urandom % 3, 1));
    end
    for (int k = 0; k < 4; k++) begin
      logic [20:0] number = {15'(k * 71 + 3 + ($urandom % 29) * 512), 6'(24 + k)};
      free_pages.push_back(number);
      memory.set_page(number, page(0, $urandom % 2));
    end
    for (int k = 0; k < 256; k++) begin
      logic [38:0] object = {reloc_pages[k % 4], 10'($urandom), 8'(k)};
      warm_objects.push_back(object);
      memory.set_forward(object, relocated_to(39'({$urandom, $urandom})));
    end
    for (int k = 0; k < 24; k++) begin
      logic [38:0] object = object_on(reloc_pages[k % 8]);
      unreloc_objects.push_back(object);
      memory.set_forward(object, unrelocated());
    end
    // the top page of the window, whose TLB set and tag are all ones (R9)
    memory.set_page(21'h1fffff, page(3, 1));
    memory.set_forward({39{1'b1}}, relocated_to(39'h12_3456_789a));
    memory.set_forward({21'h1fffff, 18'h2_0000}, relocated_to(39'h23_4567_89ab));
    memory.settle();
  endfunction

  // References to the top page and the top object, all ones in the TLB and forwarding
  // cache, must miss after the post-reset walk (R9).
  task automatic top_of_window_check();
    reg_state_t state = regs.latest();
    logic [63:0] value = make_ref(bad_color_for(state.mask), state.base, {39{1'b1}});
    int requests_before = kind1_total + kind2_total;
    present(0, value, V_REPLAY, F_WRITEBACK);
    step();
    present(1, make_ref(bad_color_for(state.mask), state.base, {21'h1fffff, 18'h2_0000}), V_REPLAY, F_WRITEBACK);
    step();
    drain();
    if (kind1_total + kind2_total - requests_before < 2)
      fail("top of the window: a reference hit the TLB or forwarding cache after the post-reset walk (R9)");
  endtask

  // warm the TLB with the resident pages and the forwarding cache with the warm objects
  task automatic warm_up();
    reg_state_t state = regs.latest();
    foreach (plain_pages[k]) begin
      present(k % 4, make_ref(bad_color_for(state.mask), state.base, object_on(plain_pages[k])), V_REPLAY);
      if (k % 4 == 3)
        step();
      if (k % 8 == 7)
        drain(400);
    end
    foreach (reloc_pages[k]) begin
      present(k % 4, make_ref(bad_color_for(state.mask), state.base, object_on(reloc_pages[k])), V_REPLAY);
      if (k % 4 == 3)
        step();
    end
    drain(400);

    // batches of eight are always admitted
    foreach (warm_objects[k]) begin
      present(k % 4, make_ref(bad_color_for(state.mask), state.base, warm_objects[k]), V_REPLAY);
      if (k % 4 == 3)
        step();
      if (k % 8 == 7)
        drain(400);
    end
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  function automatic logic [63:0] bad_ref(logic [38:0] object);
    reg_state_t state = regs.latest();
    return make_ref(bad_color_for(state.mask), state.base, object);
  endfunction

  function automatic logic [63:0] good_ref(logic [38:0] object);
    reg_state_t state = regs.latest();
    return make_ref(good_color_for(state.mask), state.base, object);
  endfunction

  function automatic int requests_for_page(logic [20:0] number);
    longint key = longint'(number);
    return page_requests.exists(key) ? page_requests[key] : 0;
  endfunction

  function automatic int requests_for_object(logic [38:0] object);
    longint key = longint'(object);
    return object_requests.exists(key) ? object_requests[key] : 0;
  endfunction

  function automatic logic [20:0] new_page(int set);
    return {15'($urandom), 6'(set)};
  endfunction

  // A page or object no load has named yet, so neither the TLB nor the forwarding
  // cache can hold an older version of it.
  function automatic logic [20:0] fresh_page(int set);
    logic [20:0] number;
    do
      number = new_page(set);
    while (seen_pages.exists(longint'(number)) || memory.pages.exists(longint'(number)));
    return number;
  endfunction

  function automatic logic [38:0] fresh_object(logic [20:0] number);
    logic [38:0] object;
    do
      object = object_on(number);
    while (seen_objects.exists(longint'(object)) || memory.forwards.exists(longint'(object)));
    return object;
  endfunction

  // An object on a resident relocating page, in the given forwarding set
  function automatic logic [38:0] fresh_object_in(int set);
    logic [38:0] object;
    do
      object = {reloc_pages[$urandom % 8], 10'($urandom), 8'(set)};
    while (seen_objects.exists(longint'(object)) || memory.forwards.exists(longint'(object)));
    return object;
  endfunction

  // A miss takes the lowest free miss register, so each load goes alone and its request
  // leaves before the next load comes.
  task automatic allocate_miss(logic [38:0] object, int expect_final);
    longint start = cycle;
    present(1, bad_ref(object), V_REPLAY, expect_final);
    step();
    while (requests_for_object(object) == 0 && cycle < start + 100)
      step();
    if (requests_for_object(object) != 1)
      fail($sformatf("bench: object %h sent %0d requests, expected one", object, requests_for_object(object)));
  endtask

  task automatic release_responses(int count);
    longint start = cycle;
    longint target = fill_responses + count;
    fill_allow += count;
    while (fill_responses < target && cycle < start + 100)
      step();
    step(8);
  endtask

  // The holder's miss register takes a relocated response while the waiter's, which is
  // younger, still waits for an unrelocated one, and three more loads of the waiter's
  // object meet it then. Hitting lookups on lane 3 in every cycle keep the install
  // waiting, so the holder keeps its response as long as the waiter's register is in use.
  // The joiners and the waiter's response are placed with the present issue timing in view.
  task automatic pair_round(int holder, int waiter, logic [38:0] hits[4]);
    logic [38:0] held = fresh_object_in(16 + $urandom % 200);
    logic [38:0] joined = fresh_object_in(16 + $urandom % 200);
    logic [38:0] fillers[$];
    int          ahead = -1;
    int          pages = kind1_total;
    int          holder_step;
    memory.set_forward(held, relocated_to(39'({$urandom, $urandom})));
    memory.set_forward(joined, unrelocated());
    fill_hold = 1;
    fill_allow = 0;

    // fillers below the holder, the holder, then the waiter in the lowest free register
    for (int r = 0; r < holder; r++) begin
      fillers.push_back(fresh_object_in(16 + $urandom % 200));
      memory.set_forward(fillers[$], unrelocated());
      allocate_miss(fillers[$], F_TRAP);
    end
    allocate_miss(held, F_WRITEBACK);
    if (waiter < holder)
      release_responses(waiter + 1);
    for (int r = waiter < holder ? 0 : holder + 1; r < waiter; r++) begin
      fillers.push_back(fresh_object_in(16 + $urandom % 200));
      memory.set_forward(fillers[$], unrelocated());
      allocate_miss(fillers[$], F_TRAP);
    end
    allocate_miss(joined, F_TRAP);
    foreach (fill_queue[k])
      if (fill_queue[k].addr[41:3] == held)
        ahead = k;
    if (ahead < 0 || fill_queue[fill_queue.size() - 1].addr[41:3] != joined)
      fail($sformatf("bench: pair %0d/%0d lost its held requests", holder, waiter));

    // every response but the waiter's from step 10, the holder's in holder_step
    holder_step = 10 + ahead;
    for (int t = 0; t < holder_step + 44; t++) begin
      present(3, bad_ref(hits[t % 4]), V_REPLAY, F_WRITEBACK);
      if (t == 10)
        fill_allow = fill_queue.size() - 1;
      if (t == holder_step - 6 || t == holder_step - 4 || t == holder_step - 2)
        present(0, bad_ref(joined), V_REPLAY, F_TRAP);
      if (t == holder_step + 14)
        fill_allow++;
      step();
    end
    fill_hold = 0;
    drain(400);

    if (requests_for_object(joined) != 1)
      fail($sformatf("pair %0d/%0d: object %h requested %0d times, though each of its loads met the first request outstanding",
                     holder, waiter, joined, requests_for_object(joined)));
    if (kind1_total != pages || requests_for_object(held) != 1)
      fail($sformatf("bench: pair %0d/%0d did not build its case (%0d page-state requests, %0d for the holder's object)",
                     holder, waiter, kind1_total - pages, requests_for_object(held)));
    foreach (fillers[k])
      if (requests_for_object(fillers[k]) != 1)
        fail($sformatf("bench: pair %0d/%0d filler %h requested %0d times", holder, waiter, fillers[k],
                       requests_for_object(fillers[k])));
    foreach (hits[k])
      if (requests_for_object(hits[k]) != 1)
        fail($sformatf("bench: pair %0d/%0d: hitting object %h missed", holder, waiter, hits[k]));
  endtask

  // Workload: a warm forwarding cache, a window of hitting lookups, then a steady window
  // of all four pipes flagged every cycle. Its activity is the power workload.
  task automatic test_workload();
    longint lookups_start;
    max_cycles = 16000;
    setup_pools();
    start_up(4'b0110, 18'($urandom) | 18'h1);
    fill_latency_min = 1;
    fill_latency_max = 3;
    warm_up();

    // hitting lookups only, wb_ready high (R5)
    set_profile("lookups");
    wb_ready_percent = 100;
    traffic_on = 1;
    step(64);
    window_writebacks = 0;
    window_fills = 0;
    figure_window_start = cycle + 1;
    figure_window_end = cycle + 1001;
    step(1000);
    traffic_on = 0;
    if (window_fills != 0)
      fail($sformatf("lookup window: %0d fill requests, so the queue held more than hitting lookups", window_fills));
    $display("FIGURE lookups_per_cycle %0.3f", real'(window_writebacks) / 1000.0);
    drain();

    // steady mixed traffic
    set_profile("workload");
    fill_latency_min = 2;
    fill_latency_max = 14;
    fill_ready_percent = 85;
    fill_gap_percent = 10;
    wb_ready_percent = 92;
    traffic_on = 1;
    step(200);
    window_refs = 0;
    window_forwarded = 0;
    figure_window_start = cycle + 1;
    figure_window_end = cycle + 5001;
    $display("FIGURE steady_start_ns %0.1f", $realtime / 1ns);
    step(5000);
    $display("FIGURE steady_end_ns %0.1f", $realtime / 1ns);
    traffic_on = 0;
    $display("FIGURE refs_per_cycle %0.3f", real'(window_refs) / 5000.0);
    $display("FIGURE mixed_lookups_per_cycle %0.3f", real'(window_forwarded) / 5000.0);
  endtask

  // Every verdict row in order of priority, with the kill of each
  task automatic test_verdicts();
    reg_state_t  state;
    logic [38:0] object;
    logic [20:0] number;
    int          earlier;
    max_cycles = 12000;
    setup_pools();

    // not ready: loads during the reset and the walk trap, enable or not
    set_profile("heavy");
    traffic_on = 1;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    step(10);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    configure(1'b1, 4'b1010, 18'($urandom) | 18'h2);
    wait_ready();
    traffic_on = 0;
    drain();
    memory.settle();
    state = regs.latest();

    // enable 0 passes everything
    axi_write(REG_CTRL, 32'd0);
    step(4);
    for (int k = K_NULL; k <= K_WARM; k++) begin
      present(k % 4, make_value(k), V_NONE);
      step();
    end
    axi_write(REG_CTRL, 32'd1);
    step(4);

    // null, any color
    for (int color = 0; color < 16; color++) begin
      present(color % 4, {4'(color), 60'd0}, V_NONE);
      step();
    end

    // outside the window or misaligned, either color
    for (int k = 0; k < 16; k++) begin
      object = object_on(plain_pages[k]);
      present(0, make_ref(good_color_for(state.mask), state.base ^ 18'(1 << (k % 18)), object), V_TRAP);
      present(1, make_ref(bad_color_for(state.mask), state.base ^ 18'(1 << (k % 18)), object), V_TRAP);
      present(2, make_ref(good_color_for(state.mask), state.base, object) | (64'(k % 7) + 64'd1), V_TRAP);
      present(3, make_ref(bad_color_for(state.mask), state.base, object) | (64'(k % 7) + 64'd1), V_TRAP);
      step();
    end

    // good colors pass, free pages too
    for (int k = 0; k < 16; k++) begin
      present(k % 4, good_ref(object_on(free_pages[k % 4])), V_NONE);
      step();
      present(k % 4, good_ref(object_on(plain_pages[k])), V_NONE);
      step();
    end

    // replay: page-state request, then color-only once the page is resident
    number = plain_pages[3];
    present(0, bad_ref(object_on(number)), V_REPLAY, F_WRITEBACK);
    step();
    drain();
    earlier = kind1_total;
    present(1, bad_ref(object_on(number)), V_REPLAY, F_WRITEBACK);
    step();
    drain();
    if (kind1_total != earlier)
      fail("color-only entry: a resident page was requested again");

    // replay: forwarding lookup on a relocating page, relocated and unrelocated
    present(2, bad_ref(object_on(reloc_pages[0])), V_REPLAY);
    step();
    drain();
    present(3, bad_ref(warm_objects[0]), V_REPLAY, F_WRITEBACK);
    step();
    drain();
    present(0, bad_ref(unreloc_objects[0]), V_REPLAY, F_TRAP);
    step();
    drain();

    // free page: a miss replays and ends in a late trap, then the hit traps in cycle 3 (R8)
    for (int k = 0; k < 4; k++) begin
      if (requests_for_page(free_pages[k]) == 0)
        present(k, bad_ref(object_on(free_pages[k])), V_REPLAY, F_TRAP);
      else begin
        $display("free page %h was requested before, so its first load may hit", free_pages[k]);
        present(k, bad_ref(object_on(free_pages[k])), 0, F_TRAP);
      end
      step();
      drain();
      present((k + 1) % 4, bad_ref(object_on(free_pages[k])), V_TRAP);
      step();
      drain();
    end

    // flush busy: failing references trap, good ones still pass
    axi_write(REG_FLUSH, 32'd1);
    for (int k = 0; k < 30; k++) begin
      present(0, bad_ref(object_on(plain_pages[k])), V_TRAP);
      present(1, good_ref(object_on(plain_pages[k])), V_NONE);
      present(2, bad_ref(object_on(free_pages[k % 4])), V_TRAP);
      present(3, make_ref(bad_color_for(state.mask), state.base ^ 18'h1, object_on(plain_pages[k])), V_TRAP);
      step();
    end
    wait_flush_done();
    earlier = requests_for_page(plain_pages[3]);
    present(0, bad_ref(object_on(plain_pages[3])), V_REPLAY, F_WRITEBACK);
    step();
    drain();
    if (requests_for_page(plain_pages[3]) != earlier + 1)
      fail("after a TLB flush a resident page still hit");

    // not admitted: the queue fills while fills are held
    fill_ready_percent = 0;
    earlier = verdict_count[1];
    for (int k = 0; k < 56; k++) begin
      present(k % 4, bad_ref(object_on(new_page(40 + k % 8))));
      step();
    end
    step(6);
    if (verdict_count[1] == earlier)
      fail("the queue admitted 56 loads while no fill could leave");
    max_latency = 100000;
    fill_ready_percent = 100;
    drain();
    max_latency = 4000;

    // everything at once
    set_profile("mixed");
    wb_ready_percent = 80;
    fill_latency_max = 8;
    traffic_on = 1;
    step(2500);
    traffic_on = 0;
  endtask

  // Miss-register merging, collisions of responses with compares (R1), a waiting
  // register joined while an older one holds its response, displaced reads (R12) and
  // free pages learned from a fill
  task automatic test_fills();
    logic [20:0] number;
    logic [38:0] object;
    int          earlier;
    int          tracked_busy;
    int          churn_busy;
    max_cycles = 30000;
    setup_pools();
    start_up(4'b0011, 18'($urandom) | 18'h4);
    warm_up();

    // same page, several entries, one request
    fill_latency_min = 20;
    fill_latency_max = 20;
    for (int round = 0; round < 4; round++) begin
      number = fresh_page(44 + round);
      memory.set_page(number, page(1 + round % 3, round % 2));
      for (int k = 0; k < 10; k++) begin
        present(k % 4, bad_ref(object_on(number)));
        if (k % 3 == 2)
          step();
      end
      step();
      drain();
      if (requests_for_page(number) != 1)
        fail($sformatf("page %h: %0d page-state requests for entries that could share one", number,
                       requests_for_page(number)));
    end

    // same object, several entries, one request
    for (int round = 0; round < 4; round++) begin
      object = fresh_object(reloc_pages[4 + round]);
      memory.set_forward(object, round == 3 ? unrelocated() : relocated_to(39'({$urandom, $urandom})));
      present(0, bad_ref(object));
      step();
      drain();
      object = fresh_object(reloc_pages[4 + round]);
      memory.set_forward(object, round == 3 ? unrelocated() : relocated_to(39'({$urandom, $urandom})));
      for (int k = 0; k < 8; k++) begin
        present(k % 4, bad_ref(object));
        if (k % 2 == 1)
          step();
      end
      step();
      drain();
      if (requests_for_object(object) != 1)
        fail($sformatf("object %h: %0d forwarding requests for entries that could share one", object,
                       requests_for_object(object)));
    end

    // R1: page-state response in the cycle of a compare of the same page, swept over
    // the offset of the second load; free pages included (class 0 from the pending write)
    for (int latency = 1; latency <= 5; latency += 2)
      for (int offset = 0; offset < 14; offset++) begin
        fill_latency_min = latency;
        fill_latency_max = latency;
        number = fresh_page(40 + offset);
        memory.set_page(number, page(offset % 3 == 0 ? 0 : 1 + offset % 3, offset % 2));
        present(0, bad_ref(object_on(number)), 0, offset % 3 == 0 ? F_TRAP : F_MODEL);
        step();
        if (offset > 0)
          step(offset - 1);
        present(offset % 4, bad_ref(object_on(number)));
        present((offset + 1) % 4, bad_ref(object_on(number)));
        step();
        drain(400);
        if (requests_for_page(number) != 1)
          fail($sformatf("R1: page %h requested %0d times, latency %0d offset %0d", number,
                         requests_for_page(number), latency, offset));
      end

    // R1: forwarding response while a lookup of the same object is in compare
    for (int latency = 1; latency <= 3; latency += 2)
      for (int offset = 0; offset < 14; offset++) begin
        bit relocated = (offset % 2) != 0;
        fill_latency_min = latency;
        fill_latency_max = latency;
        object = fresh_object(reloc_pages[offset % 8]);
        memory.set_forward(object, relocated ? relocated_to(39'({$urandom, $urandom})) : unrelocated());
        present(1, bad_ref(object), 0, relocated ? F_WRITEBACK : F_TRAP);
        step();
        if (offset > 0)
          step(offset - 1);
        present((offset + 2) % 4, bad_ref(object), 0, relocated ? F_WRITEBACK : F_TRAP);
        step();
        drain(400);
        if (requests_for_object(object) > (relocated ? 1 : 2))
          fail($sformatf("R1: object %h requested %0d times, latency %0d offset %0d", object,
                         requests_for_object(object), latency, offset));
      end

    // every pair of miss registers, the younger one joined while the older holds a response
    begin
      logic [38:0] hits[4];
      for (int k = 0; k < 4; k++) begin
        hits[k] = fresh_object_in(240 + k);
        memory.set_forward(hits[k], relocated_to(39'({$urandom, $urandom})));
        present(k, bad_ref(hits[k]), V_REPLAY, F_WRITEBACK);
      end
      step();
      drain(400);
      for (int holder = 0; holder < 4; holder++)
        for (int waiter = 0; waiter < 4; waiter++)
          if (holder != waiter)
            pair_round(holder, waiter, hits);
    end

    // Victim bit per set: a third page replaces the older of the two, whatever is
    // installed in other sets meanwhile. The second pass puts one more install before
    // the third pages, so that a bit shared between sets shows in odd and even sets.
    fill_latency_min = 2;
    fill_latency_max = 5;
    for (int pass = 0; pass < 2; pass++) begin
      axi_write(REG_FLUSH, 32'd1);
      wait_flush_done();
      for (int which = 0; which < 3; which++) begin
        if (which == 2 && pass == 1) begin
          memory.set_page({15'h7ff0, 6'd63}, page(1, 0));
          memory.settle_pages();
          present(0, bad_ref(object_on({15'h7ff0, 6'd63})), V_REPLAY, F_WRITEBACK);
          step();
          drain(300);
        end
        for (int set = 0; set < 64 - pass; set++) begin
          number = {15'(16 + 3 * pass + which), 6'(set)};
          memory.set_page(number, page(1 + which, 0));
          memory.settle_pages();
          present(set % 4, bad_ref(object_on(number)), V_REPLAY, F_WRITEBACK);
          if (set % 4 == 3)
            step();
          if (set % 8 == 7)
            drain(300);
        end
        step();
        drain(300);
      end
      earlier = kind1_total;
      for (int set = 0; set < 64 - pass; set++) begin
        present(set % 4, bad_ref(object_on({15'(17 + 3 * pass), 6'(set)})), V_REPLAY, F_WRITEBACK);
        if (set % 4 == 3)
          step();
        if (set % 8 == 7)
          drain(300);
      end
      step();
      drain(300);
      if (kind1_total != earlier)
        fail($sformatf("victim bits: %0d sets replaced their newer page instead of the older", kind1_total - earlier));
    end

    // R12: the plain pages fill sets 0 to 15 two deep; four of them are free pages.
    // Install each alone, so each has exactly one request.
    for (int k = 0; k < 4; k++)
      memory.set_page(plain_pages[k * 8 + 1], page(0, k % 2));
    axi_write(REG_FLUSH, 32'd1);
    wait_flush_done();
    fill_latency_min = 2;
    fill_latency_max = 2;
    foreach (plain_pages[k]) begin
      present(k % 4, bad_ref(object_on(plain_pages[k])), V_REPLAY);
      step();
      drain(300);
      if (requests_for_page(plain_pages[k]) != 2)
        fail($sformatf("R12 setup: page %h requested %0d times in all", plain_pages[k],
                       requests_for_page(plain_pages[k])));
    end

    // busy pass: four pipes every cycle, resident pages and fresh pages in sets 32 to 62,
    // back-to-back page-state responses force TLB writes that displace reads
    earlier = kind1_total;
    tracked_busy = 0;
    foreach (plain_pages[k])
      tracked_busy -= requests_for_page(plain_pages[k]);
    fill_latency_min = 1;
    fill_latency_max = 1;
    miss_set_low = 32;
    miss_set_high = 62;
    for (int k = 0; k < 700; k++) begin
      for (int p = 0; p < 4; p++)
        if (($urandom % 2) != 0)
          present(p, bad_ref(object_on(plain_pages[$urandom % 32])));
        else
          present(p, bad_ref(object_on(new_page(32 + $urandom % 31))));
      step();
    end
    drain();
    foreach (plain_pages[k])
      tracked_busy += requests_for_page(plain_pages[k]);
    churn_busy = kind1_total - earlier - tracked_busy;
    $display("R12: %0d page-state requests for resident pages from displaced reads, %0d for new pages",
             tracked_busy, churn_busy);
    if (tracked_busy > 4 * churn_busy)
      fail("R12: displaced reads requested more pages than four per TLB write");

    // quiet pass: every resident page must still hit, so none was installed twice
    foreach (plain_pages[k]) begin
      earlier = requests_for_page(plain_pages[k]);
      present(k % 4, bad_ref(object_on(plain_pages[k])));
      step(2);
      drain(300);
      if (requests_for_page(plain_pages[k]) != earlier)
        fail($sformatf("R12: page %h missed after the busy pass; a page was installed twice or a displaced read's page was installed",
                       plain_pages[k]));
    end
    miss_set_low = 40;
    fill_latency_min = 1;
    fill_latency_max = 6;
    fill_ready_percent = 70;

    // free-page case: class 0 from a fill, the pending write or a displaced read ends in a late trap
    set_profile("heavy");
    traffic_on = 1;
    step(1500);
    traffic_on = 0;
  endtask

  // Flushes of each kind with entries queued and fills outstanding
  task automatic test_flush();
    logic [31:0] data;
    logic [38:0] objects[8];
    logic [38:0] targets[8];
    int          earlier;
    max_cycles = 30000;
    setup_pools();
    start_up(4'b1100, 18'($urandom) | 18'h8);
    warm_up();

    for (int kinds = 0; kinds < 4; kinds++) begin
      // one resident page in each TLB set from 28 to 39, besides the pools
      for (int set = 28; set < 40; set++) begin
        present(set % 4, bad_ref(object_on({15'(kinds + 100), 6'(set)})));
        if (set % 4 == 3)
          step();
      end
      step();
      drain();

      // entries waiting on slow fills
      fill_latency_min = 25;
      fill_latency_max = 40;
      for (int k = 0; k < 12; k++) begin
        present(0, bad_ref(object_on(new_page(40 + k))));
        present(1, bad_ref(object_on(reloc_pages[k % 8])));
        present(2, bad_ref(warm_objects[k * 7]));
        present(3, bad_ref(object_on(plain_pages[k])));
        step();
      end
      axi_write(REG_FLUSH, 32'(kinds), 4'hf, -1, 0);
      set_profile("heavy");
      traffic_on = 1;
      step(30);
      read_status(data);
      step(20);
      traffic_on = 0;
      wait_flush_done();
      fill_latency_min = 1;
      fill_latency_max = 4;
      drain();

      // what the flush cleared shows as new requests, in every TLB set and every
      // forwarding set that held something
      if (kinds[0]) begin
        earlier = kind1_total;
        for (int set = 0; set < 40; set++) begin
          logic [20:0] number = set < 16 ? plain_pages[set] : set < 24 ? reloc_pages[set - 16] :
                                set < 28 ? free_pages[set - 24] : {15'(kinds + 100), 6'(set)};
          present(set % 4, bad_ref(object_on(number)));
          if (set % 4 == 3)
            step();
          if (set % 8 == 7)
            drain(300);
        end
        step();
        drain();
        if (kind1_total - earlier < 40)
          fail($sformatf("FLUSH %0d: only %0d of 40 resident pages missed after the TLB flush", kinds,
                         kind1_total - earlier));
      end
      if (kinds[1]) begin
        earlier = kind2_total;
        foreach (warm_objects[k]) begin
          present(k % 4, bad_ref(warm_objects[k]));
          if (k % 4 == 3)
            step();
          if (k % 8 == 7)
            drain(300);
        end
        drain();
        if (kind2_total - earlier < 256)
          fail($sformatf("FLUSH %0d: only %0d of 256 forwarding sets missed after the flush", kinds,
                         kind2_total - earlier));
      end
      earlier = requests_for_page(plain_pages[20]);
      present(0, bad_ref(object_on(plain_pages[20])));
      step();
      drain();
      if (kinds[0] && requests_for_page(plain_pages[20]) == earlier)
        fail($sformatf("FLUSH %0d: a page resident before the TLB flush still hit", kinds));
      if (!kinds[0] && requests_for_page(plain_pages[20]) != earlier && earlier != 0)
        fail($sformatf("FLUSH %0d: a resident page missed although the TLB was not flushed", kinds));
      earlier = requests_for_object(warm_objects[100]);
      present(1, bad_ref(warm_objects[100]), V_REPLAY, F_WRITEBACK);
      step();
      drain();
      if (!kinds[1] && requests_for_object(warm_objects[100]) != earlier)
        fail($sformatf("FLUSH %0d: a cached object missed although the cache was not flushed", kinds));
    end

    // a flush requested during a walk runs after it, and the set fills its invalid ways first
    present(0, bad_ref(object_on(plain_pages[21])), V_REPLAY);
    step();
    drain();
    axi_write(REG_FLUSH, 32'd2);
    step(100);
    axi_write(REG_FLUSH, 32'd1);
    for (int k = 0; k < 40; k++) begin
      present(k % 4, bad_ref(object_on(plain_pages[k % 32])), V_TRAP);
      step();
    end
    wait_flush_done();
    earlier = requests_for_page(plain_pages[21]);
    present(1, bad_ref(object_on(plain_pages[21])), V_REPLAY);
    step();
    drain();
    if (requests_for_page(plain_pages[21]) != earlier + 1)
      fail("a TLB flush requested during the forwarding walk was lost");
    present(0, bad_ref(object_on(reloc_pages[6])), V_REPLAY);
    step();
    drain();
    for (int k = 0; k < 4; k++) begin
      do
        objects[k] = {reloc_pages[6], 10'($urandom), 8'h5a};
      while (seen_objects.exists(longint'(objects[k])) || memory.forwards.exists(longint'(objects[k])));
      memory.set_forward(objects[k], relocated_to(39'({$urandom, $urandom})));
      present(k, bad_ref(objects[k]), V_REPLAY, F_WRITEBACK);
      step();
      drain();
    end
    earlier = kind2_total;
    for (int k = 0; k < 4; k++) begin
      present(k, bad_ref(objects[k]), V_REPLAY, F_WRITEBACK);
      step();
      drain();
    end
    if (kind2_total != earlier)
      fail("forwarding set 5a: an install replaced a valid way while an invalid one was free");

    // stale-mapping case: new forwarding table for a from-page while installs and fills
    // are in flight; after the flush every lookup gives the new mapping or fills again
    for (int k = 0; k < 8; k++) begin
      objects[k] = object_on(reloc_pages[5]);
      memory.set_forward(objects[k], relocated_to(39'({$urandom, $urandom})));
      present(k % 4, bad_ref(objects[k]));
      step();
    end
    drain();
    fill_latency_min = 6;
    fill_latency_max = 12;
    for (int k = 0; k < 8; k++) begin
      present(k % 4, bad_ref(objects[k]));
      present((k + 1) % 4, bad_ref(object_on(reloc_pages[5])));
      step();
    end
    for (int k = 0; k < 8; k++) begin
      targets[k] = 39'({$urandom, $urandom});
      memory.set_forward(objects[k], relocated_to(targets[k]));
    end
    axi_write(REG_FLUSH, 32'd3, 4'hf, -1, 0);
    set_profile("heavy");
    traffic_on = 1;
    step(40);
    traffic_on = 0;
    wait_flush_done();
    drain();
    for (int k = 0; k < 8; k++) begin
      earlier = requests_for_object(objects[k]);
      present(k % 4, bad_ref(objects[k]), V_REPLAY, F_WRITEBACK);
      step();
      drain();
      if (requests_for_object(objects[k]) != earlier + 1)
        fail($sformatf("object %h: no new forwarding request after the flush", objects[k]));
    end

    // GOOD_MASK written with entries queued: writebacks carry the old or the new mask
    wb_ready_percent = 0;
    max_latency = 100000;
    for (int k = 0; k < 20; k++) begin
      present(k % 4, bad_ref(object_on(plain_pages[k])));
      step();
    end
    axi_write(REG_GOOD_MASK, 32'h9);
    step(10);
    wb_ready_percent = 70;
    drain();
    max_latency = 4000;

    // phase change: tables, FLUSH, STATUS busy 0, then GOOD_MASK
    for (int k = 0; k < 4; k++)
      memory.set_page(reloc_pages[k], page(2, 0));
    memory.set_page(plain_pages[0], page(1, 1));
    axi_write(REG_FLUSH, 32'd3);
    wait_flush_done();
    axi_write(REG_GOOD_MASK, 32'h6);
    set_profile("mixed");
    traffic_on = 1;
    step(1500);
    traffic_on = 0;
  endtask

  // Nothing can leave while fill requests are refused, so occupancy counts replays and
  // the first refusal gives the depth. Fill requests stay refused on return.
  // The pages go round TLB sets 40 to 62, which leaves at most two to a set up to depth 48.
  // A third page would evict one of them, and the full-queue run needs every page to hit again.
  task automatic infer_depth(output int depth);
    int replays = 0;
    depth = 0;
    fill_ready_percent = 0;
    max_latency = 100000;
    watch_traps = 1;
    first_trap_c0 = NEVER;
    watched_replays.delete();
    watched_pages.delete();
    for (int k = 0; k < 60 && first_trap_c0 == NEVER; k++) begin
      present(k % 4, bad_ref(object_on(new_page(40 + k % 23))));
      step();
    end
    step(6);
    watch_traps = 0;
    if (first_trap_c0 == NEVER) begin
      fail("the queue never refused a load; it admits past any allowed depth");
      return;
    end
    foreach (watched_replays[k])
      if (watched_replays[k] <= first_trap_c0 - 2)
        replays++;
    depth = replays + ADMIT_FREE - 1;
    $display("full queue: first refusal with %0d entries written, so REPLAY_DEPTH is %0d", replays, depth);
    if (depth < MIN_DEPTH || depth > MAX_DEPTH)
      fail($sformatf("inferred queue depth %0d is outside 24 to 48", depth));
    admit_limit = depth - ADMIT_FREE;
  endtask

  // Admission at the free-count threshold and two back-to-back groups on a nearly
  // full queue (R2)
  task automatic test_full_queue();
    logic [31:0] data;
    int          depth;
    int          earlier;
    max_cycles = 20000;
    setup_pools();
    start_up(4'b0101, 18'($urandom) | 18'h10);
    infer_depth(depth);
    if (depth == 0)
      return;
    read_status(data);
    if (int'(data[14:8]) != watched_replays.size())
      fail($sformatf("STATUS occupancy %0d, expected %0d", data[14:8], watched_replays.size()));
    if (data[18:16] != 4)
      fail($sformatf("STATUS shows %0d miss registers in use, expected 4", data[18:16]));
    for (int k = 0; k < 8; k++) begin
      present(k % 4, bad_ref(object_on(new_page(50 + k))), V_TRAP);
      step();
    end
    fill_ready_percent = 100;
    drain();
    read_status(data);

    // every queue entry held a true miss, so every page must now hit
    earlier = kind1_total;
    foreach (watched_pages[k]) begin
      present(k % 4, bad_ref(object_on(watched_pages[k])));
      step(2);
    end
    drain();
    if (kind1_total != earlier)
      fail($sformatf("%0d pages installed from a full queue missed again", kind1_total - earlier));

    // R2: fill to depth - 8, then groups of four in four back-to-back cycles
    fill_ready_percent = 0;
    for (int k = 0; k < depth - ADMIT_FREE; k++) begin
      present(0, bad_ref(object_on(new_page(40 + k % 20))), V_REPLAY);
      step();
    end
    step(4);
    for (int group = 0; group < 4; group++) begin
      for (int p = 0; p < 4; p++)
        present(p, bad_ref(object_on(new_page(40 + p))), group < 2 ? V_REPLAY : V_TRAP);
      step();
    end
    step(6);
    read_status(data);
    if (int'(data[14:8]) != depth)
      fail($sformatf("R2: STATUS occupancy %0d after two admitted groups, expected the full %0d", data[14:8], depth));
    fill_ready_percent = 100;
    drain();

    // admission at exactly 8 free and at 7 free
    fill_ready_percent = 0;
    for (int k = 0; k < depth - ADMIT_FREE + 1; k++) begin
      present(0, bad_ref(object_on(new_page(40 + k % 20))), V_REPLAY);
      step();
    end
    step(4);
    present(1, bad_ref(object_on(new_page(41))), V_TRAP);
    step();
    step(4);
    fill_ready_percent = 100;
    drain();
    fill_ready_percent = 0;
    for (int k = 0; k < depth - ADMIT_FREE; k++) begin
      present(0, bad_ref(object_on(new_page(40 + k % 20))), V_REPLAY);
      step();
    end
    step(4);
    present(2, bad_ref(object_on(new_page(42))), V_REPLAY);
    step();
    step(4);
    fill_ready_percent = 100;
    drain();
    max_latency = 4000;

    // Every queue entry through each wake-up, entered from every lane: fill all of it
    // while fills are held, release, then check each result and that each page now hits.
    foreach (reloc_pages[k]) begin
      present(k % 4, bad_ref(object_on(reloc_pages[k])));
      step();
    end
    drain();
    for (int pass = 0; pass < 6; pass++) begin
      logic [38:0] objects[$];
      bit          forwarding = pass >= 4;
      objects.delete();
      for (int k = 0; k < depth; k++) begin
        if (forwarding) begin
          logic [38:0] object = object_on(reloc_pages[k % 8]);
          memory.set_forward(object, (k % 4) == 3 ? unrelocated() : relocated_to(39'({$urandom, $urandom})));
          objects.push_back(object);
        end else begin
          logic [20:0] number = {15'($urandom), 6'(32 + k / 2)};
          memory.set_page(number, page(k % 4, (k / 4) % 2));
          objects.push_back(object_on(number));
        end
      end
      memory.settle_pages();
      fill_ready_percent = 0;
      for (int k = 0; k < depth - ADMIT_FREE; k++) begin
        present((k + pass) % 4, bad_ref(objects[k]), V_REPLAY);
        step();
      end
      step(4);
      // the last eight as two groups of four in back-to-back cycles, whatever the depth
      for (int k = depth - ADMIT_FREE; k < depth; k++) begin
        int lane = (k - depth + ADMIT_FREE) % 4;
        present((lane + pass) % 4, bad_ref(objects[k]), V_REPLAY);
        if (lane == 3)
          step();
      end
      step(6);
      read_status(data);
      if (int'(data[14:8]) != depth)
        fail($sformatf("STATUS occupancy %0d with every entry in use, expected %0d", data[14:8], depth));
      fill_ready_percent = 100;
      drain();
      if (!forwarding) begin
        earlier = kind1_total;
        foreach (objects[k]) begin
          present(k % 4, bad_ref(objects[k]));
          step(2);
        end
        drain();
        if (kind1_total != earlier)
          fail($sformatf("pass %0d: %0d pages installed from a full queue missed again", pass, kind1_total - earlier));
      end
    end

    // near full under load: slow fills and a stalling writeback port
    set_profile("heavy");
    fill_ready_percent = 60;
    fill_latency_min = 4;
    fill_latency_max = 20;
    wb_ready_percent = 35;
    max_latency = 20000;
    traffic_on = 1;
    step(2500);
    traffic_on = 0;
    drain();
    max_latency = 4000;
  endtask

  // One entry alone, gone before the next, so the free ring keeps its order
  task automatic single_entry(int lane, logic [38:0] object);
    present(lane, bad_ref(object), V_REPLAY);
    step();
    drain(400);
  endtask

  // Creator, waiter, trapper, page and taker, one a cycle (see the plan's queue slots)
  task automatic entry_round(int epoch, ref int position, input logic [20:0] home);
    logic [38:0] creator = fresh_object(home);
    logic [38:0] waiter;
    logic [38:0] trapper;
    logic [20:0] number = fresh_page(40 + position % 20);
    longint      start = cycle;
    memory.set_forward(creator, relocated_to(39'({$urandom, $urandom})));
    waiter = fresh_object(home);
    memory.set_forward(waiter, relocated_to(39'({$urandom, $urandom})));
    trapper = fresh_object(home);
    memory.set_forward(trapper, unrelocated());
    memory.set_page(number, page($urandom % 4, $urandom % 2));
    fill_hold = 1;
    fill_allow = 0;
    present((epoch + position) % 4, bad_ref(creator), V_REPLAY, F_WRITEBACK);
    step();
    position++;
    present((epoch + position) % 4, bad_ref(waiter), V_REPLAY, F_WRITEBACK);
    step();
    position++;
    present((epoch + position) % 4, bad_ref(trapper), V_REPLAY, F_TRAP);
    step();
    position++;
    present((epoch + position) % 4, bad_ref(object_on(number)), V_REPLAY);
    step();
    position++;
    while (fill_queue.size() < 4 && cycle < start + 200)
      step();
    if (fill_queue.size() != 4)
      fail($sformatf("entry round at slot %0d: %0d fill requests, expected 4", position, fill_queue.size()));
    present((epoch + position) % 4, bad_ref(creator), V_REPLAY, F_WRITEBACK);
    position++;

    // Released four cycles after the taker's load, the response lands between the
    // taker's tag read and the install's write of the same set.
    step(4);
    fill_allow = 1;
    step(14);
    fill_hold = 0;
    drain(400);
    if (requests_for_object(creator) != 1)
      fail($sformatf("object %h requested %0d times, though the taker found its response held", creator,
                     requests_for_object(creator)));
  endtask

  // An install waits at most eight cycles for each macro access, so four relocated
  // responses must be installed behind a stream of hitting lookups. With a core reset in
  // the stream, no install may survive the walk.
  task automatic installs_behind_lookups(logic [20:0] home, bit with_reset);
    reg_state_t  state = regs.latest();
    logic [31:0] data;
    logic [38:0] missing[4];
    int          earlier;
    warm_objects.delete();
    for (int k = 0; k < 24; k++) begin
      logic [38:0] object;
      do
        object = {home, 10'($urandom), 8'(k * 9)};
      while (seen_objects.exists(longint'(object)) || memory.forwards.exists(longint'(object)));
      memory.set_forward(object, relocated_to(39'({$urandom, $urandom})));
      warm_objects.push_back(object);
      present(k % 4, bad_ref(object), V_REPLAY, F_WRITEBACK);
      step();
      if (k % 4 == 3)
        drain(300);
    end
    drain();
    for (int k = 0; k < 4; k++) begin
      do
        missing[k] = {home, 10'($urandom), 8'(200 + k)};
      while (seen_objects.exists(longint'(missing[k])) || memory.forwards.exists(longint'(missing[k])));
      memory.set_forward(missing[k], relocated_to(39'({$urandom, $urandom})));
    end
    fill_latency_min = 2;
    fill_latency_max = 2;
    wb_ready_percent = 100;
    for (int p = 0; p < 4; p++)
      present(p, bad_ref(missing[p]), V_REPLAY, F_WRITEBACK);
    set_profile("hot");
    traffic_on = 1;
    step();
    if (with_reset) begin
      step(30);
      traffic_on = 0;
      core_reset(4);
      configure(1'b1, state.mask, state.base);
      wait_ready();
      memory.settle();
      for (int p = 0; p < 4; p++) begin
        earlier = requests_for_object(missing[p]);
        present(p, bad_ref(missing[p]), V_REPLAY, F_WRITEBACK);
        step();
        drain(300);
        if (requests_for_object(missing[p]) != earlier + 1)
          fail($sformatf("object %h hit after the core reset's walk; an install survived the reset", missing[p]));
      end
      return;
    end
    step(250);
    read_status(data);
    if (data[18:16] != 0)
      fail($sformatf("%0d miss registers still in use 250 cycles into a stream of hitting lookups; installs wait for ever behind lookups",
                     data[18:16]));
    step(50);
    traffic_on = 0;
    drain();
    earlier = kind2_total;
    for (int p = 0; p < 4; p++) begin
      present(p, bad_ref(missing[p]), V_REPLAY, F_WRITEBACK);
      step();
    end
    drain();
    if (kind2_total != earlier)
      fail("an object installed behind the lookup stream missed again");
  endtask

  // A page-state response is written into the TLB while every pipe reads in every cycle,
  // so the write is forced and displaces the reads of its way in that cycle. One lane
  // carries a load on a new page in each cycle of the window and the other lanes fail
  // outside the window, which reads the TLB without writing an entry. Exactly one of the
  // new pages is read in the forced cycle, and its response must not be installed, so
  // exactly one of them misses again.
  task automatic displaced_round(int lane, int release_at);
    logic [20:0] written = fresh_page(30);
    logic [20:0] numbers[12];
    int          misses = 0;
    longint      start = cycle;
    memory.set_page(written, page(1 + $urandom % 3, 0));
    fill_hold = 1;
    fill_allow = 0;
    present(lane, bad_ref(object_on(written)), V_REPLAY, F_WRITEBACK);
    step();
    while (fill_queue.size() < 1 && cycle < start + 100)
      step();
    for (int k = 0; k < 12; k++) begin
      numbers[k] = fresh_page(32 + k);
      memory.set_page(numbers[k], page(1 + $urandom % 3, 0));
      for (int p = 0; p < 4; p++)
        if (p == lane)
          present(p, bad_ref(object_on(numbers[k])), V_REPLAY, F_WRITEBACK);
        else
          present(p, make_ref(bad_color_for(regs.latest().mask), regs.latest().base ^ 18'h1,
                              object_on(numbers[k])), V_TRAP);
      if (k == release_at)
        fill_allow = 1;
      step();
    end
    fill_hold = 0;
    drain(400);
    foreach (numbers[k]) begin
      present(lane, bad_ref(object_on(numbers[k])), V_REPLAY, F_WRITEBACK);
      step();
    end
    drain(400);
    foreach (numbers[k])
      if (requests_for_page(numbers[k]) > 1)
        misses++;
    if (misses != 1)
      fail($sformatf("%0d of 12 pages read around a forced TLB write missed again, expected the one it displaced",
                     misses));
  endtask

  // Every queue slot in each role of a round. After a core reset the k-th entry takes
  // slot k, and single entries keep that order across the wrap. Rounds of an epoch go to
  // slots first, first + 5 and so on, so none meets a slot that an earlier round has
  // shuffled, and the epochs' first slots make each role meet every slot.
  // The walk after a core reset must clear every set, the lowest ones included
  task automatic cleared_by_reset(logic [20:0] home, logic [3:0] mask, logic [17:0] base);
    logic [38:0] objects[4];
    int          pages_before;
    int          objects_before;
    for (int k = 0; k < 4; k++) begin
      objects[k] = {home, 10'($urandom), 8'(k)};
      memory.set_forward(objects[k], relocated_to(39'({$urandom, $urandom})));
      present(k, bad_ref(object_on(plain_pages[k])), V_REPLAY, F_WRITEBACK);
      step();
      present(k, bad_ref(objects[k]), V_REPLAY, F_WRITEBACK);
      step();
      drain(300);
    end
    core_reset(4);
    configure(1'b1, mask, base);
    wait_ready();
    memory.settle();
    pages_before = kind1_total;
    objects_before = kind2_total;
    for (int k = 0; k < 4; k++) begin
      present(k, bad_ref(object_on(plain_pages[k])), V_REPLAY, F_WRITEBACK);
      step();
      present(k, bad_ref(objects[k]), V_REPLAY, F_WRITEBACK);
      step();
      drain(300);
    end
    if (kind1_total - pages_before < 5 || kind2_total - objects_before < 4)
      fail($sformatf("after a core reset only %0d of 5 pages and %0d of 4 objects in sets 0 to 3 missed",
                     kind1_total - pages_before, kind2_total - objects_before));
  endtask

  // The walk must wait while entries are queued, whatever their number. Color-only
  // entries are held behind a stopped writeback port until exactly 16 are queued.
  task automatic flush_waits_for_queue();
    logic [31:0] data;
    foreach (plain_pages[k]) begin
      present(k % 4, bad_ref(object_on(plain_pages[k])), V_REPLAY, F_WRITEBACK);
      step();
      if (k % 4 == 3)
        drain(300);
    end
    drain();
    wb_ready_percent = 0;
    max_latency = 100000;
    data = '0;
    for (int k = 0; k < 40 && data[14:8] < 16; k++) begin
      present(k % 4, bad_ref(object_on(plain_pages[k % 32])), V_REPLAY, F_WRITEBACK);
      step(12);
      read_status(data);
    end
    if (data[14:8] != 16)
      fail($sformatf("STATUS occupancy %0d with results held, expected to reach 16", data[14:8]));
    axi_write(REG_FLUSH, 32'd1);
    step(400);
    read_status(data);
    if (!data[0])
      fail("the flush walk ran while 16 entries were still queued");
    wb_ready_percent = 100;
    wait_flush_done();
    drain();
    max_latency = 4000;
  endtask

  function automatic bit common_factor(int a, int b);
    for (int k = 2; k <= a && k <= b; k++)
      if (a % k == 0 && b % k == 0)
        return 1;
    return 0;
  endfunction

  task automatic test_entries();
    int          depth;
    int          padding = 0;
    logic [20:0] home;
    logic [3:0]  mask = 4'b1001;
    logic [17:0] base = 18'($urandom) | 18'h40;
    max_cycles = 40000;
    setup_pools();
    start_up(mask, base);
    infer_depth(depth);
    fill_ready_percent = 100;
    drain();
    max_latency = 4000;
    if (depth == 0)
      return;
    home = reloc_pages[0];
    for (int first = 1; first <= depth % 5 + 5; first++) begin
      int position = 0;

      // a core reset puts the free ring back in index order
      if (first == 5) begin
        installs_behind_lookups(home, 1);
        position = 4;
      end else begin
        core_reset(4 + first % 3);
        configure(1'b1, mask, base);
        wait_ready();
        memory.settle();
      end
      fill_latency_min = 1;
      fill_latency_max = 1;
      single_entry((first + position) % 4, object_on(home));
      position++;
      while (position < first) begin
        single_entry((first + position) % 4, object_on(plain_pages[position]));
        position++;
      end
      for (int round = 0; round < depth / 5; round++)
        entry_round(first, position, home);
    end
    cleared_by_reset(home, mask, base);
    flush_waits_for_queue();
    installs_behind_lookups(home, 0);

    // a round's 25 entries, padded to a count prime to the depth, step through every slot
    while (common_factor(25 + padding, depth))
      padding++;
    for (int round = 0; round < depth + 20; round++) begin
      displaced_round(round % 4, round < depth + 4 ? 2 : 1 + round % 4);
      for (int k = 0; k < padding; k++)
        single_entry(k % 4, object_on(plain_pages[k]));
    end
  endtask

  // Resets alone and together, in mid-traffic and across a register write
  task automatic test_resets();
    logic [31:0] data;
    int          earlier;
    logic [17:0] base = 18'($urandom) | 18'h20;
    max_cycles = 30000;
    setup_pools();
    start_up(4'b0110, base);

    // After power-up the macros may hold anything, all ones in the worst case. Every TLB
    // set and every forwarding set must miss on the all-ones tag once the walk has run (R9).
    earlier = kind1_total;
    for (int set = 0; set < 63; set++) begin
      memory.set_page({15'h7fff, 6'(set)}, page(1 + set % 3, 0));
      memory.settle_pages();
      present(set % 4, bad_ref(object_on({15'h7fff, 6'(set)})), V_REPLAY, F_WRITEBACK);
      if (set % 4 == 3)
        step();
      if (set % 8 == 7)
        drain(300);
    end
    step();
    drain();
    if (kind1_total - earlier < 63)
      fail($sformatf("R9: only %0d of 63 TLB sets missed on the all-ones tag after the walk", kind1_total - earlier));
    earlier = kind2_total;
    for (int set = 0; set < 255; set++) begin
      memory.set_forward({21'h1fffff, 10'h3ff, 8'(set)}, relocated_to(39'({$urandom, $urandom})));
      present(set % 4, bad_ref({21'h1fffff, 10'h3ff, 8'(set)}), V_REPLAY, F_WRITEBACK);
      if (set % 4 == 3)
        step();
      if (set % 8 == 7)
        drain(300);
    end
    step();
    drain();
    if (kind2_total - earlier < 255)
      fail($sformatf("R9: only %0d of 255 forwarding sets missed on the all-ones tag after the walk",
                     kind2_total - earlier));

    // discarded-tag case: core reset alone in mid-traffic, with replays outstanding
    set_profile("heavy");
    fill_latency_min = 10;
    fill_latency_max = 30;
    wb_ready_percent = 60;
    traffic_on = 1;
    step(300 + $urandom % 50);
    axi_write(REG_GOOD_MASK, 32'h7, 4'hf, -1, 0);
    step($urandom % 4);
    core_reset(4 + $urandom % 3);
    configure(1'b1, 4'b0110, base);
    traffic_on = 0;

    // R11: one failing load in every cycle around the first accepting cycle
    while (cycle < reset_rise + 248)
      step();
    while (cycle < reset_rise + 266) begin
      present(0, bad_ref(object_on(new_page(40 + int'(cycle % 20)))));
      step();
    end
    drain();
    read_back_registers();
    top_of_window_check();

    // late traps held back by busy lanes when the core reset falls, swept over the
    // cycle of the fall; none may come out after the reset has taken effect
    fill_latency_min = 2;
    fill_latency_max = 4;
    for (int offset = 0; offset < 6; offset++) begin
      for (int k = 0; k < 6; k++) begin
        present(k % 4, bad_ref(unreloc_objects[(offset * 6 + k) % unreloc_objects.size()]), V_REPLAY, F_TRAP);
        step();
      end
      for (int k = 0; k < 24; k++) begin
        for (int p = 0; p < 4; p++)
          present(p, make_ref(4'd0, regs.latest().base ^ 18'h11, object_on(plain_pages[k])), V_TRAP);
        step();
      end
      step(offset);
      core_reset(4);
      configure(1'b1, 4'b0110, base);
      wait_ready();
    end

    // AXI reset alone in mid-traffic, during a write and a read
    setup_pools();
    set_profile("mixed");
    traffic_on = 1;
    step(100);
    for (int round = 0; round < 6; round++) begin
      axi_write(REG_HEAP_BASE, 32'(base), 4'($urandom), -1, 0);
      read_queue.push_back('{write: 0, addr: REG_STATUS, data: 0, strobe: 0, order: 0, gap: 0, ready_delay: 0, early: 0});
      step(round);
      axi_rst_n = 1'b0;
      step(8);
      axi_rst_n = 1'b1;
      read_back_registers();
      step(40);
    end

    // both together at the minimum length, in either order
    for (int round = 0; round < 3; round++) begin
      step(150 + $urandom % 100);
      axi_write(REG_CTRL, 32'd1, 4'hf, -1, 0);
      case (round)
        0: begin
          rst_n = 1'b0;
          axi_rst_n = 1'b0;
          step(4);
          rst_n = 1'b1;
          step(4);
          axi_rst_n = 1'b1;
        end
        1: begin
          axi_rst_n = 1'b0;
          step(3);
          rst_n = 1'b0;
          step(5);
          axi_rst_n = 1'b1;
          step(4);
          rst_n = 1'b1;
        end
        default: begin
          rst_n = 1'b0;
          step(2);
          axi_rst_n = 1'b0;
          step(4);
          rst_n = 1'b1;
          step(4);
          axi_rst_n = 1'b1;
        end
      endcase
      read_back_registers();
      configure(1'b1, 4'b0110, base);
      wait_ready();
    end
    traffic_on = 0;
    drain();

    // a reset in each cycle of a register write crossing into the clk domain
    for (int offset = 0; offset < 12; offset++) begin
      axi_write(REG_GOOD_MASK, 32'(offset + 1), 4'hf, offset % 3, 0);
      step(offset);
      core_reset(4);
      wait_writes();
      read_back_registers();
      step(20);
    end
    for (int offset = 0; offset < 12; offset++) begin
      axi_write(REG_HEAP_BASE, 32'(base ^ 18'(offset + 1)), 4'hf, offset % 3, 0);
      step(offset);
      axi_rst_n = 1'b0;
      step(8);
      axi_rst_n = 1'b1;
      read_back_registers();
      step(4);
    end
    configure(1'b1, 4'b0110, base);
    wait_ready();
    read_back_registers();
    set_profile("mixed");
    traffic_on = 1;
    step(400);
    traffic_on = 0;
  endtask

  // Every register, strobes, reserved offsets, channel orders and response timing,
  // with loads running so that each write meets loads in its window
  task automatic test_axi();
    logic [31:0] data;
    logic [11:0] offsets[18] = '{12'h000, 12'h004, 12'h008, 12'h00c, 12'h010, 12'h014, 12'h018, 12'h01c,
                                 12'h020, 12'h400, 12'h7fc, 12'hffc, 12'h024, 12'h048, 12'h084, 12'h104,
                                 12'h208, 12'h804};
    max_cycles = 20000;
    setup_pools();
    start_up(4'b0110, 18'($urandom) | 18'h40);
    set_profile("mixed");
    traffic_on = 1;
    foreach (offsets[k])
      for (int order = 0; order < 3; order++) begin
        axi_write(offsets[k] | 12'($urandom % 4), offsets[k] == REG_CTRL ? 32'(1 | $urandom) :
                  offsets[k] == REG_FLUSH ? 32'($urandom) & 32'hffff_fffc : $urandom, 4'($urandom), order);
        axi_read(offsets[k] | 12'($urandom % 4), data);
      end

    // writes and reads in flight together
    for (int k = 0; k < 20; k++) begin
      axi_write(REG_GOOD_MASK, 32'($urandom), 4'hf, -1, 0);
      axi_read((k % 2) != 0 ? REG_GOOD_MASK : REG_STATUS, data);
      wait_writes();
    end

    // the next write offered before the previous response
    for (int k = 0; k < 10; k++) begin
      axi_write(REG_HEAP_BASE, $urandom, 4'hf, -1, 0, 1);
      axi_write(REG_GOOD_MASK, $urandom, 4'hf, -1, 0, 1);
      axi_write(REG_CTRL, 32'd1, 4'hf, -1, 0);
      wait_writes();
    end

    // register writes under load
    for (int k = 0; k < 40; k++) begin
      case ($urandom % 3)
        0: axi_write(REG_GOOD_MASK, 32'($urandom % 16));
        1: axi_write(REG_HEAP_BASE, ($urandom % 4) == 0 ? $urandom : 32'(regs.latest().base));
        default: axi_write(REG_CTRL, 32'(($urandom % 4) != 0));
      endcase
      step($urandom % 12);
    end
    axi_write(REG_CTRL, 32'd1);
    axi_write(REG_FLUSH, 32'd0);
    axi_write(REG_FLUSH, 32'h3, 4'he);
    read_status(data);
    if (data[0])
      fail("STATUS busy after FLUSH writes that request nothing");
    traffic_on = 0;
  endtask

  // ROB tag rule: fast tag reuse, squashed loads (R10), late traps on lanes with clean
  // loads in their cycle 3 (R4)
  task automatic test_rob();
    max_cycles = 20000;
    setup_pools();
    start_up(4'b0110, 18'($urandom) | 18'h80);
    warm_up();

    // tags reused in the cycle after cycle 3 and right after their result
    hot_tags = 1;
    set_profile("mixed");
    traffic_on = 1;
    step(1500);

    // squashes before the verdict and while waiting on fills; the ROB holds the tag
    squash_percent = 30;
    fill_latency_min = 5;
    fill_latency_max = 30;
    step(1500);
    traffic_on = 0;
    drain();
    if (squashed_results == 0)
      fail("bench: no squashed load was replayed");
    squash_percent = 0;
    hot_tags = 0;

    // late traps while every lane has a clean load in cycle 3
    late_lane_count = '{0, 0, 0, 0};
    fill_latency_min = 8;
    fill_latency_max = 20;
    for (int k = 0; k < 12; k++) begin
      present(k % 4, bad_ref(unreloc_objects[k]), V_REPLAY, F_TRAP);
      step();
    end
    for (int k = 0; k < 60; k++) begin
      for (int p = 0; p < 4; p++)
        present(p, good_ref(object_on(plain_pages[(k + p) % 32])), V_NONE);
      step();
    end
    drain();

    // lanes 0 and 1 carry their own traps, so late traps go to lane 2
    for (int k = 0; k < 12; k++) begin
      present(k % 4, bad_ref(unreloc_objects[12 + k]), V_REPLAY, F_TRAP);
      step();
    end
    for (int k = 0; k < 60; k++) begin
      present(0, make_ref(4'd0, regs.latest().base ^ 18'h3, object_on(plain_pages[k % 32])), V_TRAP);
      present(1, make_ref(4'd0, regs.latest().base ^ 18'h5, object_on(plain_pages[k % 32])), V_TRAP);
      present(2, good_ref(object_on(plain_pages[k % 32])), V_NONE);
      present(3, good_ref(object_on(plain_pages[(k + 1) % 32])), V_NONE);
      step();
    end
    drain();

    // every lane busy: late traps must wait for a free lane
    for (int k = 0; k < 8; k++) begin
      present(k % 4, bad_ref(unreloc_objects[k]), V_REPLAY, F_TRAP);
      step();
    end
    for (int k = 0; k < 50; k++) begin
      for (int p = 0; p < 4; p++)
        present(p, make_ref(4'd0, regs.latest().base ^ 18'h9, object_on(plain_pages[k % 32])), V_TRAP);
      step();
    end
    drain();
    $display("late traps per lane: %0d %0d %0d %0d", late_lane_count[0], late_lane_count[1], late_lane_count[2],
             late_lane_count[3]);
    if (late_lane_count[0] == 0 || late_lane_count[2] == 0)
      fail("bench: the late-trap lane cases were not reached");
  endtask

  // Everything at random: traffic, register writes, flushes, stalls
  task automatic test_random();
    logic [31:0] data;
    max_cycles = 20000;
    setup_pools();
    start_up(4'($urandom) | 4'b0001, 18'($urandom));
    warm_up();
    squash_percent = 10;
    for (int round = 0; round < 12; round++) begin
      set_profile(($urandom % 2) != 0 ? "mixed" : "heavy");
      wb_ready_percent = 40 + $urandom % 61;
      fill_ready_percent = 40 + $urandom % 61;
      fill_latency_min = 1 + $urandom % 4;
      fill_latency_max = fill_latency_min + $urandom % 20;
      fill_gap_percent = ($urandom % 2) != 0 ? 0 : $urandom % 40;
      hot_tags = $urandom % 2;
      traffic_on = 1;
      step(100 + $urandom % 200);
      case ($urandom % 5)
        0: axi_write(REG_GOOD_MASK, 32'($urandom % 16));
        1: axi_write(REG_FLUSH, 32'($urandom % 4));
        2: read_status(data);
        3: begin
          memory.set_page(reloc_pages[$urandom % 8], page($urandom % 4, $urandom % 2));
          memory.set_forward(warm_objects[$urandom % 256], relocated_to(39'({$urandom, $urandom})));
        end
        default: axi_write(REG_CTRL, 32'd1);
      endcase
    end
    traffic_on = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Start
  // ---------------------------------------------------------------------------

  initial begin
    string text;
    regs = new();
    flushes = new();
    for (int t = 0; t < 256; t++) begin
      tags[t].state = TAG_FREE;
      tags[t].squashed = 0;
    end
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 8; k++) begin
        stage[p][k].flagged = 0;
        stage[p][k].c0 = -100;
        stage[p][k].void_load = 0;
      end
      slot_valid[p] = 0;
      slot_unflagged[p] = 0;
      slot_value[p] = '0;
      late_lane_count[p] = 0;
    end

    // gate simulation fills every variable without an initial value
    foreach (replay_history[k]) begin
      replay_history[k] = 0;
      result_history[k] = 0;
    end
    foreach (verdict_count[k])
      verdict_count[k] = 0;
    foreach (weight[k])
      weight[k] = 0;
    wb_previous_ref = '0;
    wb_previous_tag = '0;
    fill_previous_addr = '0;
    if ($value$plusargs("test=%s", text))
      test_name = text;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    memory = new(64'(seed));
    $display("rbu_tb: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "verdicts": test_verdicts();
      "fills": test_fills();
      "flush": test_flush();
      "fullqueue": test_full_queue();
      "entries": test_entries();
      "resets": test_resets();
      "axi": test_axi();
      "rob": test_rob();
      "random": test_random();
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
    finish_test();
  end

endmodule
