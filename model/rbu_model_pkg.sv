// Reference model of the read-barrier unit, as seen at its ports
package rbu_model_pkg;

  localparam int MIN_DEPTH  = 24;
  localparam int MAX_DEPTH  = 48;
  localparam int ADMIT_FREE = 8;
  localparam longint NEVER  = 64'h3fff_ffff_ffff_ffff;

  // register offsets
  localparam logic [11:0] REG_CTRL        = 12'h000;
  localparam logic [11:0] REG_GOOD_MASK   = 12'h004;
  localparam logic [11:0] REG_HEAP_BASE   = 12'h008;
  localparam logic [11:0] REG_FLUSH       = 12'h00c;
  localparam logic [11:0] REG_STATUS      = 12'h010;
  localparam logic [11:0] REG_GOOD_MASK_B = 12'h014;

  // verdict sets, one bit per outcome
  localparam int V_NONE   = 1;
  localparam int V_TRAP   = 2;
  localparam int V_REPLAY = 4;

  // readiness and flush state of a load
  localparam int NOT_READY = 0;
  localparam int MAYBE_READY = 1;
  localparam int READY = 2;
  localparam int FLUSH_IDLE = 0;
  localparam int FLUSH_MAYBE = 1;
  localparam int FLUSH_BUSY = 2;

  typedef struct packed {
    logic        enable;
    logic [3:0]  mask;
    logic [17:0] base;
  } reg_state_t;

  typedef struct packed {
    logic [1:0] page_class;
    logic       relocating;
  } page_state_t;

  typedef struct packed {
    logic        relocated;
    logic [38:0] to_object;
  } forward_t;

  typedef struct packed {
    logic        trap;
    logic [38:0] target;
  } result_t;

  // reference fields
  function automatic logic [3:0] color_of(logic [63:0] value);
    return value[63:60];
  endfunction

  function automatic logic [20:0] page_of(logic [63:0] value);
    return value[41:21];
  endfunction

  function automatic logic [38:0] object_of(logic [63:0] value);
    return value[41:3];
  endfunction

  function automatic logic good_color(logic [3:0] color, logic [3:0] mask);
    return (color != 4'd0) && ((color & ~mask) == 4'd0);
  endfunction

  function automatic logic is_null(logic [63:0] value);
    return value[59:0] == 60'd0;
  endfunction

  function automatic logic in_window(logic [63:0] value, logic [17:0] base);
    return value[59:42] == base;
  endfunction

  function automatic logic aligned(logic [63:0] value);
    return value[2:0] == 3'd0;
  endfunction

  function automatic logic [63:0] make_ref(logic [3:0] color, logic [17:0] base, logic [38:0] object);
    return {color, base, object, 3'b000};
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] x);
    x = x ^ (x >> 33);
    x = x * 64'hff51_afd7_ed55_8ccd;
    x = x ^ (x >> 33);
    x = x * 64'hc4ce_b9fe_1a85_ec53;
    x = x ^ (x >> 33);
    return x;
  endfunction

  // A register write seen through its byte strobes. Address bits 1:0 are not decoded.
  function automatic reg_state_t apply_write(reg_state_t state, logic [11:0] addr, logic [31:0] data,
                                             logic [3:0] strobe);
    reg_state_t next = state;
    case ({addr[11:2], 2'b00})
      REG_CTRL: if (strobe[0]) next.enable = data[0];
      REG_GOOD_MASK: if (strobe[0]) next.mask = data[3:0];
      REG_HEAP_BASE: begin
        if (strobe[0]) next.base[7:0] = data[7:0];
        if (strobe[1]) next.base[15:8] = data[15:8];
        if (strobe[2]) next.base[17:16] = data[17:16];
      end
      default: ;
    endcase
    return next;
  endfunction

  function automatic bit is_state_register(logic [11:0] addr);
    logic [11:0] word = {addr[11:2], 2'b00};
    return word == REG_CTRL || word == REG_GOOD_MASK || word == REG_HEAP_BASE;
  endfunction

  function automatic logic [31:0] register_value(reg_state_t state, logic [11:0] addr);
    case ({addr[11:2], 2'b00})
      REG_CTRL: return {31'd0, state.enable};
      REG_GOOD_MASK: return {28'd0, state.mask};
      REG_HEAP_BASE: return {14'd0, state.base};
      default: return 32'd0;
    endcase
  endfunction

  function automatic void push_state(ref reg_state_t list[$], input reg_state_t state);
    foreach (list[k]) if (list[k] == state) return;
    list.push_back(state);
  endfunction

  function automatic void push_result(ref result_t list[$], input result_t result);
    foreach (list[k]) if (list[k] == result) return;
    list.push_back(result);
  endfunction

  function automatic void push_page(ref page_state_t list[$], input page_state_t state);
    foreach (list[k]) if (list[k] == state) return;
    list.push_back(state);
  endfunction

  function automatic void push_forward(ref forward_t list[$], input forward_t entry);
    foreach (list[k]) if (list[k] == entry) return;
    list.push_back(entry);
  endfunction

  // History of one register's value per clk cycle. Each write opens a window of cycles
  // in which a load may be judged with either value, and settles when bvalid is seen.
  // A write that a reset may have cut off stays lossy until a readback settles it.
  class rbu_register_history;
    typedef struct {
      longint      open;
      longint      settle;
      logic [31:0] prior;
      logic [31:0] after;
      bit          lossy;
    } change_t;

    logic [31:0] start;
    change_t     changes[$];

    function logic [31:0] latest();
      if (changes.size() == 0)
        return start;
      return changes[$].after;
    endfunction

    function void add(longint open, longint settle, logic [31:0] after, bit lossy);
      change_t change;
      // a newer write ends the doubt about an older lossy one once it lands
      if (changes.size() != 0 && changes[$].lossy) begin
        changes[$].lossy = 0;
        changes[$].settle = open;
      end
      change.open = open;
      change.settle = settle;
      change.prior = latest();
      change.after = after;
      change.lossy = lossy;
      changes.push_back(change);
      if (changes.size() > 1024) begin
        start = changes[0].after;
        void'(changes.pop_front());
      end
    endfunction

    function void settle_last(longint cycle);
      if (changes.size() != 0 && changes[$].settle == NEVER && !changes[$].lossy)
        changes[$].settle = cycle;
    endfunction

    function void make_lossy();
      if (changes.size() != 0 && changes[$].settle == NEVER)
        changes[$].lossy = 1;
    endfunction

    function void force_settle(longint cycle);
      foreach (changes[k])
        if (changes[k].settle == NEVER || changes[k].lossy) begin
          changes[k].settle = cycle;
          changes[k].lossy = 0;
        end
    endfunction

    function bit lossy();
      return changes.size() != 0 && changes[$].lossy;
    endfunction

    // returns 0 when a lossy write reads back as neither value
    function bit resolve(logic [31:0] value, longint cycle);
      if (!lossy())
        return 1;
      if (changes[$].after != value) begin
        if (changes[$].prior != value)
          return 0;
        changes[$].after = changes[$].prior;
      end
      changes[$].lossy = 0;
      changes[$].settle = cycle;
      return 1;
    endfunction

    function void push_value(ref logic [31:0] list[$], input logic [31:0] value);
      foreach (list[k])
        if (list[k] == value)
          return;
      list.push_back(value);
    endfunction

    function void values_at(longint cycle, ref logic [31:0] list[$]);
      int k = changes.size() - 1;
      list.delete();
      while (k >= 0 && changes[k].open > cycle)
        k--;
      if (k < 0) begin
        push_value(list, start);
        return;
      end
      push_value(list, changes[k].after);
      while (k >= 0 && cycle < changes[k].settle) begin
        push_value(list, changes[k].prior);
        k--;
      end
    endfunction

    function void values_between(longint first, longint last, ref logic [31:0] list[$]);
      values_at(first, list);
      foreach (changes[k])
        if (changes[k].open > first && changes[k].open <= last) begin
          push_value(list, changes[k].prior);
          push_value(list, changes[k].after);
        end
    endfunction
  endclass

  // CTRL, GOOD_MASK and HEAP_BASE as seen by a load or a writeback
  class rbu_registers;
    rbu_register_history history[3];
    int last_written;

    function new();
      last_written = -1;
      foreach (history[k]) begin
        history[k] = new();
        history[k].start = '0;
      end
    endfunction

    static function int index_of(logic [11:0] addr);
      case ({addr[11:2], 2'b00})
        REG_CTRL: return 0;
        REG_GOOD_MASK: return 1;
        REG_HEAP_BASE: return 2;
        default: return -1;
      endcase
    endfunction

    static function logic [11:0] addr_of(int index);
      return 12'(4 * index);
    endfunction

    function reg_state_t compose(logic [31:0] ctrl, logic [31:0] mask, logic [31:0] base);
      reg_state_t state;
      state.enable = ctrl[0];
      state.mask = mask[3:0];
      state.base = base[17:0];
      return state;
    endfunction

    function reg_state_t latest();
      return compose(history[0].latest(), history[1].latest(), history[2].latest());
    endfunction

    function bit unresolved();
      foreach (history[k])
        if (history[k].lossy())
          return 1;
      return 0;
    endfunction

    // a write with both handshakes; after is the whole state it leaves
    function void add(longint open, longint settle, reg_state_t after, bit lossy, logic [11:0] addr);
      int index = index_of(addr);
      if (index < 0)
        return;
      history[index].add(open, settle, register_value(after, addr), lossy);
      last_written = index;
    endfunction

    function void settle_last(longint cycle);
      if (last_written >= 0)
        history[last_written].settle_last(cycle);
    endfunction

    function void make_lossy();
      if (last_written >= 0)
        history[last_written].make_lossy();
    endfunction

    // core reset: every register returns to zero from the third edge after the fall
    function void reset(longint first_edge);
      foreach (history[k]) begin
        history[k].force_settle(first_edge);
        history[k].add(first_edge - 1, first_edge + 2, '0, 0);
      end
      last_written = -1;
    endfunction

    // A write that the core reset may or may not have let through: the register holds
    // zero or the written value until a readback tells.
    function void reset_lossy(longint open, reg_state_t after, logic [11:0] addr);
      add(open, NEVER, after, 1, addr);
    endfunction

    function bit resolve(logic [11:0] addr, logic [31:0] value, longint cycle);
      int index = index_of(addr);
      if (index < 0)
        return 1;
      return history[index].resolve(value, cycle);
    endfunction

    // states a load whose cycle 0 is the given cycle may be judged with
    function void states_at(longint cycle, ref reg_state_t list[$]);
      logic [31:0] ctrl[$];
      logic [31:0] mask[$];
      logic [31:0] base[$];
      history[0].values_at(cycle, ctrl);
      history[1].values_at(cycle, mask);
      history[2].values_at(cycle, base);
      list.delete();
      foreach (ctrl[a])
        foreach (mask[b])
          foreach (base[c])
            push_state(list, compose(ctrl[a], mask[b], base[c]));
    endfunction

    // states the registers may hold in some cycle from first to last
    function void states_between(longint first, longint last, ref reg_state_t list[$]);
      logic [31:0] ctrl[$];
      logic [31:0] mask[$];
      logic [31:0] base[$];
      history[0].values_between(first, last, ctrl);
      history[1].values_between(first, last, mask);
      history[2].values_between(first, last, base);
      list.delete();
      foreach (ctrl[a])
        foreach (mask[b])
          foreach (base[c])
            push_state(list, compose(ctrl[a], mask[b], base[c]));
    endfunction

    function void values_between(logic [11:0] addr, longint first, longint last, ref logic [31:0] list[$]);
      int index = index_of(addr);
      list.delete();
      if (index >= 0)
        history[index].values_between(first, last, list);
    endfunction
  endclass

  // Flush requests, each with the window in which it is certainly busy and the cycle
  // from which STATUS has shown it finished.
  class rbu_flush;
    typedef struct {
      longint open;
      longint settle;
      longint cleared;
      logic [1:0] kinds;
      int     page_epoch;
      int     forward_epoch;
    } request_t;

    request_t requests[$];

    function void add(longint open, logic [1:0] kinds, int page_epoch, int forward_epoch);
      request_t request;
      if (kinds == 2'b00)
        return;
      request.open = open;
      request.settle = NEVER;
      request.cleared = NEVER;
      request.kinds = kinds;
      request.page_epoch = page_epoch;
      request.forward_epoch = forward_epoch;
      requests.push_back(request);
      if (requests.size() > 256)
        void'(requests.pop_front());
    endfunction

    function void settle_last(longint cycle);
      if (requests.size() != 0 && requests[$].settle == NEVER)
        requests[$].settle = cycle;
    endfunction

    // The walk takes at least 64 cycles from the cycle after the write reached the
    // registers, so a load whose cycle 2 falls before that sees the flush busy.
    function int status(longint cycle);
      int result = FLUSH_IDLE;
      foreach (requests[k]) begin
        if (cycle >= requests[k].open && cycle <= requests[k].cleared && result == FLUSH_IDLE)
          result = FLUSH_MAYBE;
        if (cycle >= requests[k].settle && cycle + 8 < requests[k].open + 66)
          result = FLUSH_BUSY;
      end
      return result;
    endfunction

    function bit pending();
      foreach (requests[k])
        if (requests[k].cleared == NEVER)
          return 1;
      return 0;
    endfunction

    // STATUS showed busy 0 in a read whose address was taken at cycle taken
    function void clear(longint taken, longint cycle, ref int page_floor, ref int forward_floor);
      foreach (requests[k])
        if (requests[k].settle <= taken && requests[k].cleared == NEVER) begin
          requests[k].cleared = cycle;
          if (requests[k].kinds[0] && requests[k].page_epoch > page_floor)
            page_floor = requests[k].page_epoch;
          if (requests[k].kinds[1] && requests[k].forward_epoch > forward_floor)
            forward_floor = requests[k].forward_epoch;
        end
    endfunction

    function void reset(longint cycle);
      foreach (requests[k])
        if (requests[k].cleared > cycle) begin
          if (requests[k].settle > cycle)
            requests[k].settle = cycle;
          requests[k].cleared = cycle;
        end
    endfunction
  endclass

  class rbu_page_entry;
    int          epoch[$];
    page_state_t state[$];
  endclass

  class rbu_forward_entry;
    int       epoch[$];
    forward_t entry[$];
  endclass

  // Page table and forwarding table in memory, behind the fill port. Every change
  // takes a new epoch. The floors give the oldest epoch that the unit may still
  // hold in its TLB or forwarding cache, so a load may see any version from the
  // floor at its cycle 0 to the newest.
  class rbu_memory;
    rbu_page_entry    pages[longint];
    rbu_forward_entry forwards[longint];
    int               page_epoch;
    int               forward_epoch;
    int               page_floor;
    int               forward_floor;
    logic [63:0]      salt;

    function new(logic [63:0] seed);
      salt = mix64(seed ^ 64'h5bd1_e995_0000_0001);
      page_epoch = 0;
      forward_epoch = 0;
      page_floor = 0;
      forward_floor = 0;
    endfunction

    function page_state_t default_page(logic [20:0] page);
      logic [63:0] hash = mix64({43'd0, page} ^ salt);
      page_state_t state;
      state.page_class = (hash[3:0] == 4'd0) ? 2'd0 : ((hash[5:4] == 2'd0) ? 2'd1 : hash[5:4]);
      state.relocating = hash[6] & hash[7];
      return state;
    endfunction

    function forward_t default_forward(logic [38:0] object);
      logic [63:0] hash = mix64({25'd0, object} ^ salt ^ 64'h9e37_79b9_7f4a_7c15);
      forward_t entry;
      entry.relocated = hash[2:0] != 3'd0;
      entry.to_object = hash[63:25];
      return entry;
    endfunction

    function void set_page(logic [20:0] page, page_state_t state);
      page_epoch++;
      if (!pages.exists(longint'(page)))
        pages[longint'(page)] = new();
      pages[longint'(page)].epoch.push_back(page_epoch);
      pages[longint'(page)].state.push_back(state);
    endfunction

    function void set_forward(logic [38:0] object, forward_t entry);
      forward_epoch++;
      if (!forwards.exists(longint'(object)))
        forwards[longint'(object)] = new();
      forwards[longint'(object)].epoch.push_back(forward_epoch);
      forwards[longint'(object)].entry.push_back(entry);
    endfunction

    // no page older than now can be in the TLB (it was flushed and nothing refilled it)
    function void settle_pages();
      page_floor = page_epoch;
    endfunction

    // nothing older than now can be cached (after a reset walk or at setup)
    function void settle();
      page_floor = page_epoch;
      forward_floor = forward_epoch;
    endfunction

    function page_state_t page_state(logic [20:0] page);
      if (!pages.exists(longint'(page)))
        return default_page(page);
      return pages[longint'(page)].state[$];
    endfunction

    function forward_t forward(logic [38:0] object);
      if (!forwards.exists(longint'(object)))
        return default_forward(object);
      return forwards[longint'(object)].entry[$];
    endfunction

    function void page_states(logic [20:0] page, int floor, ref page_state_t list[$]);
      list.delete();
      if (!pages.exists(longint'(page))) begin
        list.push_back(default_page(page));
        return;
      end
      begin
        rbu_page_entry entry = pages[longint'(page)];
        page_state_t   at_floor = default_page(page);
        foreach (entry.epoch[k])
          if (entry.epoch[k] <= floor)
            at_floor = entry.state[k];
        list.push_back(at_floor);
        foreach (entry.epoch[k])
          if (entry.epoch[k] > floor)
            push_page(list, entry.state[k]);
      end
    endfunction

    function void forward_entries(logic [38:0] object, int floor, ref forward_t list[$]);
      list.delete();
      if (!forwards.exists(longint'(object))) begin
        list.push_back(default_forward(object));
        return;
      end
      begin
        rbu_forward_entry versions = forwards[longint'(object)];
        forward_t         at_floor = default_forward(object);
        foreach (versions.epoch[k])
          if (versions.epoch[k] <= floor)
            at_floor = versions.entry[k];
        list.push_back(at_floor);
        foreach (versions.epoch[k])
          if (versions.epoch[k] > floor)
            push_forward(list, versions.entry[k]);
      end
    endfunction

    // final results a replayed load may end in
    function void results(logic [38:0] object, int page_floor_at_load, int forward_floor_at_load,
                          ref result_t list[$]);
      page_state_t states[$];
      forward_t    entries[$];
      result_t     result;
      list.delete();
      page_states(object[38:18], page_floor_at_load, states);
      foreach (states[k]) begin
        if (states[k].page_class == 2'd0) begin
          result.trap = 1;
          result.target = '0;
          push_result(list, result);
        end else if (!states[k].relocating) begin
          result.trap = 0;
          result.target = object;
          push_result(list, result);
        end else begin
          forward_entries(object, forward_floor_at_load, entries);
          foreach (entries[j]) begin
            result.trap = !entries[j].relocated;
            result.target = entries[j].relocated ? entries[j].to_object : '0;
            push_result(list, result);
          end
        end
      end
    endfunction

    function bit class0_possible(logic [20:0] page, int floor);
      page_state_t states[$];
      page_states(page, floor, states);
      foreach (states[k])
        if (states[k].page_class == 2'd0)
          return 1;
      return 0;
    endfunction

    // Fill responses carry random bits wherever the format leaves them unused.
    function logic [127:0] page_response(logic [20:0] page);
      page_state_t state = page_state(page);
      logic [127:0] data = {$urandom, $urandom, $urandom, $urandom};
      data[1:0] = state.page_class;
      data[2] = state.relocating;
      return data;
    endfunction

    function logic [127:0] forward_response(logic [38:0] object);
      forward_t entry = forward(object);
      logic [127:0] data = {$urandom, $urandom, $urandom, $urandom};
      data[0] = entry.relocated;
      if (entry.relocated)
        data[41:3] = entry.to_object;
      return data;
    endfunction
  endclass

  // Kill and the verdict rows that depend on the registers alone
  class rbu_tester;
    static function bit kill(logic [63:0] value, reg_state_t state);
      return state.enable && !is_null(value) && !good_color(color_of(value), state.mask);
    endfunction

    // rows 2 to 5; returns 0 for a reference that goes on to rows 6 to 9
    static function bit decided(logic [63:0] value, reg_state_t state, output int verdict);
      verdict = V_NONE;
      if (!state.enable)
        return 1;
      if (is_null(value))
        return 1;
      if (!in_window(value, state.base) || !aligned(value)) begin
        verdict = V_TRAP;
        return 1;
      end
      if (good_color(color_of(value), state.mask))
        return 1;
      return 0;
    endfunction

    // Verdicts a flagged load may get. The caller gives what it knows of the state that
    // the ports do not show: readiness, flush, whether the group must be admitted and
    // whether the page may be of class 0.
    static function int verdicts(logic [63:0] value, reg_state_t states[$], int ready, int flush,
                                 bit must_admit, bit class0);
      int allowed = 0;
      if (ready != READY)
        allowed |= V_TRAP;
      if (ready == NOT_READY)
        return allowed;
      foreach (states[k]) begin
        int verdict;
        if (decided(value, states[k], verdict))
          allowed |= verdict;
        else if (flush == FLUSH_BUSY)
          allowed |= V_TRAP;
        else begin
          allowed |= V_REPLAY;
          if (flush == FLUSH_MAYBE || !must_admit || class0)
            allowed |= V_TRAP;
        end
      end
      return allowed;
    endfunction
  endclass

  function automatic string verdict_name(int verdicts);
    string text = "";
    if ((verdicts & V_NONE) != 0) text = {text, "none "};
    if ((verdicts & V_TRAP) != 0) text = {text, "trap "};
    if ((verdicts & V_REPLAY) != 0) text = {text, "replay "};
    if (text == "") text = "nothing ";
    return text;
  endfunction

endpackage
