// Back end of the read-barrier unit: replay queue, correction pipeline, miss registers, TLB install
// and flush control.

module rbu_backend #(
    parameter int REPLAY_DEPTH = 41
) (
    input  logic              clk,
    input  logic              rst,

    // registers and flush requests
    input  logic [3:0]        good_mask,
    input  logic [17:0]       heap_base,
    input  logic              flush_tlb,
    input  logic              flush_fwd,

    // state for the pipes and STATUS
    output logic              ready,
    output logic              busy,
    output logic              admit,
    output logic [6:0]        occupancy,
    output logic [2:0]        fills_in_use,

    // TLB reads of the pipes, cycle 1
    input  logic [3:0]        tlb_read,

    // TLB write port
    output logic [1:0]        tlb_write_way,
    output logic [5:0]        tlb_write_set,
    output logic [27:0]       tlb_write_data,

    // pending TLB write
    output logic              pending_valid,
    output logic [20:0]       pending_page,
    output logic              pending_relocating,
    output logic [1:0]        pending_class,

    // granted entries, cycle 3
    input  logic [3:0]        enq_valid,
    input  logic [3:0][38:0]  enq_object,
    input  logic [3:0][7:0]   enq_tag,
    input  logic [3:0][1:0]   enq_kind,
    input  logic [3:0]        enq_displaced,

    // late trap
    output logic              late_valid,
    output logic [7:0]        late_tag,
    input  logic              late_taken,

    // ports
    output logic              wb_valid,
    input  logic              wb_ready,
    output logic [63:0]       wb_ref,
    output logic [7:0]        wb_tag,
    output logic              fill_req_valid,
    input  logic              fill_req_ready,
    output logic [41:0]       fill_req_addr,
    input  logic              fill_rsp_valid,
    input  logic [127:0]      fill_rsp_data
);

    // queue and correction
    logic        busy_next;
    logic        queue_empty;
    logic        credit_ok;
    logic        block_lookup;
    logic        issue_start;
    logic        issue_valid;
    logic        issue_kill;
    logic [1:0]  issue_kind;
    logic [38:0] issue_object;
    logic [7:0]  issue_tag;
    logic [5:0]  issue_index;
    logic        issue_displaced;

    // completion
    logic        done_valid;
    logic        done_push;
    logic [1:0]  done_kind;
    logic [38:0] done_value;
    logic [5:0]  done_index;
    logic        done_displaced;
    logic        done_release;
    logic        search_wait;
    logic        search_take;
    logic        search_full;
    logic [1:0]  search_mr;
    logic [41:0] search_response;

    // wake-up
    logic        wake_valid;
    logic        wake_forward;
    logic [1:0]  wake_mr;
    logic [20:0] wake_page;
    logic [41:0] wake_response;
    logic        mr_freed;
    logic        mr_idle;

    // installs and walks
    logic        install_valid;
    logic [1:0]  install_mr;
    logic [38:0] install_object;
    logic [38:0] install_offset;
    logic        install_done;
    logic [1:0]  install_done_mr;
    logic        tlb_load;
    logic [20:0] tlb_load_page;
    logic        tlb_load_relocating;
    logic [1:0]  tlb_load_class;
    logic        tlb_busy_next;
    logic        tlb_written;
    logic        walk_tlb;
    logic        walk_fwd;
    logic [7:0]  walk_index;

    rbu_replay_queue #(
        .REPLAY_DEPTH (REPLAY_DEPTH)
    ) u_queue (
        .clk                (clk),
        .rst                (rst),
        .enq_valid          (enq_valid),
        .enq_object         (enq_object),
        .enq_tag            (enq_tag),
        .enq_kind           (enq_kind),
        .enq_displaced      (enq_displaced),
        .pending_valid      (pending_valid),
        .pending_page       (pending_page),
        .pending_relocating (pending_relocating),
        .pending_class      (pending_class),
        .busy_next          (busy_next),
        .admit              (admit),
        .occupancy          (occupancy),
        .empty              (queue_empty),
        .credit_ok          (credit_ok),
        .block_lookup       (block_lookup),
        .issue_start        (issue_start),
        .issue_valid        (issue_valid),
        .issue_kill         (issue_kill),
        .issue_kind         (issue_kind),
        .issue_object       (issue_object),
        .issue_tag          (issue_tag),
        .issue_index        (issue_index),
        .issue_displaced    (issue_displaced),
        .done_valid         (done_valid),
        .done_release       (done_release),
        .done_kind          (done_kind),
        .done_page          (done_value[38:18]),
        .done_index         (done_index),
        .search_wait        (search_wait),
        .search_take        (search_take),
        .search_full        (search_full),
        .search_mr          (search_mr),
        .search_response    (search_response),
        .wake_valid         (wake_valid),
        .wake_forward       (wake_forward),
        .wake_mr            (wake_mr),
        .wake_page          (wake_page),
        .wake_response      (wake_response),
        .mr_freed           (mr_freed),
        .late_valid         (late_valid),
        .late_tag           (late_tag),
        .late_taken         (late_taken)
    );

    rbu_correction u_correction (
        .clk             (clk),
        .rst             (rst),
        .good_mask       (good_mask),
        .heap_base       (heap_base),
        .issue_start     (issue_start),
        .issue_valid     (issue_valid),
        .issue_kill      (issue_kill),
        .issue_kind      (issue_kind),
        .issue_object    (issue_object),
        .issue_tag       (issue_tag),
        .issue_index     (issue_index),
        .issue_displaced (issue_displaced),
        .credit_ok       (credit_ok),
        .block_lookup    (block_lookup),
        .wake_valid      (wake_valid),
        .wake_forward    (wake_forward),
        .wake_page       (wake_page),
        .done_valid      (done_valid),
        .done_push       (done_push),
        .done_kind       (done_kind),
        .done_value      (done_value),
        .done_index      (done_index),
        .done_displaced  (done_displaced),
        .done_release    (done_release),
        .install_valid   (install_valid),
        .install_mr      (install_mr),
        .install_object  (install_object),
        .install_offset  (install_offset),
        .install_done    (install_done),
        .install_done_mr (install_done_mr),
        .walk_fwd        (walk_fwd),
        .walk_index      (walk_index),
        .wb_valid        (wb_valid),
        .wb_ready        (wb_ready),
        .wb_ref          (wb_ref),
        .wb_tag          (wb_tag)
    );

    // Bits above 41 of a fill response carry nothing for either kind.
    rbu_miss_regs u_miss_regs (
        .clk                 (clk),
        .rst                 (rst),
        .done_valid          (done_valid),
        .done_push           (done_push),
        .done_kind           (done_kind),
        .done_value          (done_value),
        .done_displaced      (done_displaced),
        .search_wait         (search_wait),
        .search_take         (search_take),
        .search_full         (search_full),
        .search_mr           (search_mr),
        .search_response     (search_response),
        .wake_valid          (wake_valid),
        .wake_forward        (wake_forward),
        .wake_mr             (wake_mr),
        .wake_page           (wake_page),
        .wake_response       (wake_response),
        .mr_freed            (mr_freed),
        .fills_in_use        (fills_in_use),
        .idle                (mr_idle),
        .fill_req_valid      (fill_req_valid),
        .fill_req_ready      (fill_req_ready),
        .fill_req_addr       (fill_req_addr),
        .fill_rsp_valid      (fill_rsp_valid),
        .fill_rsp_data       (fill_rsp_data[41:0]),
        .install_valid       (install_valid),
        .install_mr          (install_mr),
        .install_object      (install_object),
        .install_offset      (install_offset),
        .install_done        (install_done),
        .install_done_mr     (install_done_mr),
        .tlb_load            (tlb_load),
        .tlb_load_page       (tlb_load_page),
        .tlb_load_relocating (tlb_load_relocating),
        .tlb_load_class      (tlb_load_class),
        .tlb_busy_next       (tlb_busy_next),
        .tlb_written         (tlb_written)
    );

    rbu_tlb_ctrl u_tlb_ctrl (
        .clk                 (clk),
        .rst                 (rst),
        .tlb_read            (tlb_read),
        .tlb_load            (tlb_load),
        .tlb_load_page       (tlb_load_page),
        .tlb_load_relocating (tlb_load_relocating),
        .tlb_load_class      (tlb_load_class),
        .tlb_busy_next       (tlb_busy_next),
        .tlb_written         (tlb_written),
        .walk_tlb            (walk_tlb),
        .walk_index          (walk_index[5:0]),
        .tlb_write_way       (tlb_write_way),
        .tlb_write_set       (tlb_write_set),
        .tlb_write_data      (tlb_write_data),
        .pending_valid       (pending_valid),
        .pending_page        (pending_page),
        .pending_relocating  (pending_relocating),
        .pending_class       (pending_class)
    );

    rbu_flush_ctrl u_flush_ctrl (
        .clk           (clk),
        .rst           (rst),
        .flush_tlb     (flush_tlb),
        .flush_fwd     (flush_fwd),
        .queue_empty   (queue_empty),
        .enq_any       (|enq_valid),
        .mr_idle       (mr_idle),
        .pending_valid (pending_valid),
        .ready         (ready),
        .busy          (busy),
        .busy_next     (busy_next),
        .walk_tlb      (walk_tlb),
        .walk_fwd      (walk_fwd),
        .walk_index    (walk_index)
    );

endmodule
