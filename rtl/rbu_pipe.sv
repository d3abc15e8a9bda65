// One load pipe of the read-barrier unit.
// A flagged load is captured at the west pins, tested in the next cycle (which drives byp_kill
// and reads both barrier-TLB ways for a bad color), compared against the TLB ways and the
// pending TLB write in the cycle after, and leaves its verdict register in cycle 3. The pipe
// holds its own copies of CTRL.enable, GOOD_MASK and HEAP_BASE, so that in cycles 1 and 2 only
// the back end's TLB write port and state bits reach into the slice.

module rbu_pipe (
    input  logic        clk,

    // load result, cycle 0
    input  logic        ld_valid,
    input  logic        ld_ref,
    input  logic [63:0] ld_value,
    input  logic [7:0]  ld_tag,

    // bypass kill, cycle 1
    output logic        byp_kill,

    // verdict, cycle 3
    output logic        vd_replay,
    output logic        vd_trap,
    output logic [7:0]  vd_tag,

    // register copies
    input  logic        copy_load,
    input  logic        copy_enable,
    input  logic [3:0]  copy_good_mask,
    input  logic [17:0] copy_heap_base,

    // back end state
    input  logic        ready,
    input  logic        busy,
    input  logic        admit,

    // barrier TLB
    output logic        tlb_read,
    input  logic [1:0]  tlb_write_way,
    input  logic [5:0]  tlb_write_set,
    input  logic [27:0] tlb_write_data,
    input  logic        pending_valid,
    input  logic [20:0] pending_page,
    input  logic        pending_relocating,
    input  logic [1:0]  pending_class,

    // late trap
    output logic        lane_free,
    input  logic        late_select,
    input  logic [7:0]  late_tag,

    // replay queue entry, cycle 3
    output logic        enq_valid,
    output logic [38:0] enq_object,
    output logic [7:0]  enq_tag,
    output logic [1:0]  enq_kind,
    output logic        enq_displaced
);

    localparam logic [1:0] KIND_COLOR = 2'd0;
    localparam logic [1:0] KIND_LOOKUP = 2'd1;
    localparam logic [1:0] KIND_PAGE = 2'd2;

    // register copies
    // Kept apart from the other pipes' equal copies, which synthesis would otherwise merge into
    // one register and so undo the point of a copy inside each slice.
    (* keep *) logic        enable_copy;
    (* keep *) logic [3:0]  mask_copy;
    (* keep *) logic [17:0] base_copy;

    always_ff @(posedge clk) begin
        if (copy_load) begin
            enable_copy <= copy_enable;
            mask_copy <= copy_good_mask;
            base_copy <= copy_heap_base;
        end
    end

    // load-result register
    // The valid bit has no reset on purpose: a flagged load during a core reset must still reach
    // the verdict register, where the back end's ready bit turns it into a trap.
    logic        load_flagged;
    logic [63:0] load_value;
    logic [7:0]  load_tag;

    always_ff @(posedge clk) begin
        load_flagged <= ld_valid & ld_ref;
    end

    always_ff @(posedge clk) begin
        if (ld_valid & ld_ref) begin
            load_value <= ld_value;
            load_tag <= ld_tag;
        end
    end

    // metadata test and bypass kill
    logic is_null;
    logic color_good;
    logic in_heap;
    logic kill;

    rbu_tester u_tester (
        .value      (load_value),
        .good_mask  (mask_copy),
        .heap_base  (base_copy),
        .is_null    (is_null),
        .color_good (color_good),
        .in_heap    (in_heap)
    );

    assign kill = load_flagged & enable_copy & ~is_null & ~color_good;
    assign byp_kill = kill;

    // TLB read, cycle 1
    logic [1:0]  way_ce;
    logic [5:0]  way0_addr;
    logic [5:0]  way1_addr;

    // TLB word bits 27:19 are always zero
    /* verilator lint_off UNUSEDSIGNAL */
    logic [27:0] way0_word;
    logic [27:0] way1_word;
    /* verilator lint_on UNUSEDSIGNAL */

    assign tlb_read = kill & ready & ~busy;
    assign way_ce = tlb_write_way | {2{tlb_read}};
    assign way0_addr = tlb_write_way[0] ? tlb_write_set : load_value[26:21];
    assign way1_addr = tlb_write_way[1] ? tlb_write_set : load_value[26:21];

    rbu_sram_64x28 u_tlb0 (
        .clk   (clk),
        .ce    (way_ce[0]),
        .we    (tlb_write_way[0]),
        .addr  (way0_addr),
        .wdata (tlb_write_data),
        .rdata (way0_word)
    );

    rbu_sram_64x28 u_tlb1 (
        .clk   (clk),
        .ce    (way_ce[1]),
        .we    (tlb_write_way[1]),
        .addr  (way1_addr),
        .wdata (tlb_write_data),
        .rdata (way1_word)
    );

    // verdict rows decided in cycle 1
    // Ready and busy are taken in the same cycle as the TLB chip enable, so a load that
    // reaches the compare always has its read.
    logic trap_next;
    logic lookup_next;

    assign trap_next = load_flagged & (~ready | (enable_copy & ~is_null & (~in_heap | (~color_good & busy))));
    assign lookup_next = tlb_read & in_heap;

    // cycle 2 register
    logic        check_trap;
    logic        check_lookup;
    logic [1:0]  check_displaced;
    logic [38:0] check_object;
    logic [7:0]  check_tag;

    always_ff @(posedge clk) begin
        check_trap <= trap_next;
        check_lookup <= lookup_next;
        check_displaced <= tlb_write_way & {2{tlb_read}};
    end

    always_ff @(posedge clk) begin
        if (lookup_next) begin
            check_object <= load_value[41:3];
        end
    end

    always_ff @(posedge clk) begin
        if (load_flagged) begin
            check_tag <= load_tag;
        end
    end

    // TLB compare, cycle 2
    // A way whose read lost to a TLB write does not hit. If the other way misses too, the
    // page may still match the pending write, which stays visible for the cycle after its write.
    logic [14:0] page_tag;
    logic [20:0] page;
    logic        way0_hit;
    logic        way1_hit;
    logic        pending_hit;
    logic        any_hit;
    logic        relocating;
    logic [1:0]  page_class;
    logic        page_free;

    assign page_tag = check_object[38:24];
    assign page = check_object[38:18];

    assign way0_hit = ~check_displaced[0] & way0_word[0] & (way0_word[15:1] == page_tag);
    assign way1_hit = ~check_displaced[1] & way1_word[0] & (way1_word[15:1] == page_tag);
    assign pending_hit = pending_valid & (pending_page == page);
    assign any_hit = way0_hit | way1_hit | pending_hit;

    assign relocating = way0_hit ? way0_word[16] : (way1_hit ? way1_word[16] : pending_relocating);
    assign page_class = way0_hit ? way0_word[18:17] : (way1_hit ? way1_word[18:17] : pending_class);

    assign page_free = any_hit & (page_class == 2'd0);

    // verdict, cycle 2
    logic       own_trap;
    logic       own_replay;
    logic [1:0] kind;
    logic       displaced;

    assign own_trap = check_trap | (check_lookup & (page_free | ~admit));
    assign own_replay = check_lookup & ~page_free & admit;
    assign lane_free = ~check_trap & ~check_lookup;

    assign kind = ~any_hit ? KIND_PAGE : (relocating ? KIND_LOOKUP : KIND_COLOR);

    assign displaced = ~any_hit & (check_displaced[0] | check_displaced[1]);

    // verdict register
    logic        verdict_replay;
    logic        verdict_trap;
    logic [7:0]  verdict_tag;
    logic [38:0] entry_object;
    logic [1:0]  entry_kind;
    logic        entry_displaced;

    always_ff @(posedge clk) begin
        verdict_replay <= own_replay;
        verdict_trap <= own_trap | late_select;
    end

    always_ff @(posedge clk) begin
        if (~lane_free | late_select) begin
            verdict_tag <= late_select ? late_tag : check_tag;
        end
    end

    always_ff @(posedge clk) begin
        if (check_lookup) begin
            entry_object <= check_object;
            entry_kind <= kind;
            entry_displaced <= displaced;
        end
    end

    assign vd_replay = verdict_replay;
    assign vd_trap = verdict_trap;
    assign vd_tag = verdict_tag;

    assign enq_valid = verdict_replay;
    assign enq_object = entry_object;
    assign enq_tag = verdict_tag;
    assign enq_kind = entry_kind;
    assign enq_displaced = entry_displaced;

    // pipeline checks
    always @(posedge clk) begin
        assert (kill !== 1'b1 || trap_next === 1'b1 || lookup_next === 1'b1);
        assert (trap_next !== 1'b1 || lookup_next !== 1'b1);
        assert (own_replay !== 1'b1 || (own_trap | late_select) !== 1'b1);
        assert (late_select !== 1'b1 || lane_free === 1'b1);
    end

endmodule
