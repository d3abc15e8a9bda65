// Page-state install into the barrier TLBs of all four pipes, and the TLB part of a flush walk.

module rbu_tlb_ctrl (
    input  logic         clk,
    input  logic         rst,

    // TLB reads
    input  logic [3:0]   tlb_read,

    // new pending write
    input  logic         tlb_load,
    input  logic [20:0]  tlb_load_page,
    input  logic         tlb_load_relocating,
    input  logic [1:0]   tlb_load_class,
    output logic         tlb_busy_next,
    output logic         tlb_written,

    // flush walk
    input  logic         walk_tlb,
    input  logic [5:0]   walk_index,

    // write port
    output logic [1:0]   tlb_write_way,
    output logic [5:0]   tlb_write_set,
    output logic [27:0]  tlb_write_data,

    // pending write
    output logic         pending_valid,
    output logic [20:0]  pending_page,
    output logic         pending_relocating,
    output logic [1:0]   pending_class
);

    logic        written;
    logic [1:0]  waited;
    logic        way;
    logic [63:0] victim;
    logic        active;
    logic        write_now;

    assign active = pending_valid && !written;

    // write slot
    assign write_now = active && ((tlb_read == 4'd0) || (waited == 2'd3));

    always_ff @(posedge clk) begin
        if (rst) begin
            pending_valid <= 1'b0;
            written <= 1'b0;
            waited <= '0;
        end else if (tlb_load) begin
            pending_valid <= 1'b1;
            written <= 1'b0;
            waited <= '0;
        end else if (pending_valid && written) begin
            pending_valid <= 1'b0;
            written <= 1'b0;
        end else if (write_now) begin
            written <= 1'b1;
        end else if (active) begin
            waited <= waited + 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (tlb_load) begin
            pending_page <= tlb_load_page;
            pending_relocating <= tlb_load_relocating;
            pending_class <= tlb_load_class;
            way <= victim[tlb_load_page[5:0]];
        end
    end

    // victim ways
    for (genvar s = 0; s < 64; s++) begin : g_victim
        always_ff @(posedge clk) begin
            if (walk_tlb && (walk_index == 6'(s))) begin
                victim[s] <= 1'b0;
            end else if (write_now && (pending_page[5:0] == 6'(s))) begin
                victim[s] <= !victim[s];
            end
        end
    end

    assign tlb_busy_next = active;
    assign tlb_written = pending_valid && written;

    // write port and walk
    always_comb begin
        if (walk_tlb) begin
            tlb_write_way = 2'b11;
            tlb_write_set = walk_index;
            tlb_write_data = '0;
        end else begin
            tlb_write_way = {write_now && way, write_now && !way};
            tlb_write_set = active ? pending_page[5:0] : 6'd0;
            tlb_write_data = active ? {9'd0, pending_class, pending_relocating, pending_page[20:6], 1'b1} : 28'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(walk_tlb && active))
                else $error("TLB walk while a page-state install is pending");
        end
    end

endmodule
