// Flush requests, drain condition and the walks that clear the TLBs and the forwarding tags.

module rbu_flush_ctrl (
    input  logic        clk,
    input  logic        rst,

    input  logic        flush_tlb,
    input  logic        flush_fwd,

    // drain condition
    input  logic        queue_empty,
    input  logic        enq_any,
    input  logic        mr_idle,
    input  logic        pending_valid,

    output logic        ready,
    output logic        busy,
    output logic        busy_next,

    output logic        walk_tlb,
    output logic        walk_fwd,
    output logic [7:0]  walk_index
);

    logic pending_tlb;
    logic pending_fwd;
    logic walking;
    logic walk_tlb_q;
    logic walk_fwd_q;
    logic drained;
    logic start;
    logic finish;
    logic pending_tlb_next;
    logic pending_fwd_next;
    logic walking_next;

    assign drained = queue_empty && !enq_any && mr_idle && !pending_valid;
    assign start = !walking && (pending_tlb || pending_fwd) && drained;
    assign finish = walking && (walk_index == (walk_fwd_q ? 8'd255 : 8'd63));

    // Requests that arrive during a walk stay pending and start another walk after it.
    assign pending_tlb_next = (pending_tlb && !start) || flush_tlb;
    assign pending_fwd_next = (pending_fwd && !start) || flush_fwd;
    assign walking_next = start || (walking && !finish);
    assign busy_next = pending_tlb_next || pending_fwd_next || walking_next;

    // The post-reset walk clears both structures and starts as soon as reset ends.
    always_ff @(posedge clk) begin
        if (rst) begin
            pending_tlb <= 1'b0;
            pending_fwd <= 1'b0;
            walking <= 1'b1;
            walk_tlb_q <= 1'b1;
            walk_fwd_q <= 1'b1;
            walk_index <= '0;
            busy <= 1'b1;
            ready <= 1'b0;
        end else begin
            pending_tlb <= pending_tlb_next;
            pending_fwd <= pending_fwd_next;
            walking <= walking_next;
            busy <= busy_next;
            if (start) begin
                walk_tlb_q <= pending_tlb;
                walk_fwd_q <= pending_fwd;
                walk_index <= '0;
            end else if (walking) begin
                walk_index <= walk_index + 8'd1;
            end
            if (finish) begin
                ready <= 1'b1;
            end
        end
    end

    assign walk_tlb = walking && walk_tlb_q && (walk_index[7:6] == 2'd0);
    assign walk_fwd = walking && walk_fwd_q;

endmodule
