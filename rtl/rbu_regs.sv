// Control and status registers of the clk domain.
// Writes arrive from the AXI slave as a pulse one axi_clk cycle long, which spans two clk
// edges, so the pulse is applied on its first clk edge only. The pipes keep their own copies
// of CTRL.enable, GOOD_MASK and HEAP_BASE, loaded one cycle after a write and cleared with
// the registers in a core reset.

module rbu_regs (
    input  logic        clk,
    input  logic        rst,

    // writes from the AXI slave
    input  logic        write_valid,
    input  logic [9:0]  write_address,
    input  logic [17:0] write_data,
    input  logic [2:0]  write_bytes,

    // reads for the AXI slave
    input  logic [9:0]  read_address,
    output logic [31:0] read_data,

    // status from the back end
    input  logic        status_busy,
    input  logic [6:0]  status_occupancy,
    input  logic [2:0]  status_fills,

    // registers
    output logic [3:0]  good_mask,
    output logic [17:0] heap_base,
    output logic        flush_tlb,
    output logic        flush_fwd,

    // pipe copies
    output logic        copy_load,
    output logic        copy_enable,
    output logic [3:0]  copy_good_mask,
    output logic [17:0] copy_heap_base
);

    localparam logic [9:0] ADDR_CTRL = 10'h000;
    localparam logic [9:0] ADDR_GOOD_MASK = 10'h001;
    localparam logic [9:0] ADDR_HEAP_BASE = 10'h002;
    localparam logic [9:0] ADDR_FLUSH = 10'h003;
    localparam logic [9:0] ADDR_STATUS = 10'h004;

    logic ctrl_enable;

    // write pulse edge
    // The sampler has no reset, so that neither reset alone can make a pulse look new again.
    logic write_sample;
    logic write_apply;

    always_ff @(posedge clk) begin
        write_sample <= write_valid;
    end

    assign write_apply = write_valid & ~write_sample;

    // write decode
    logic       write_ctrl;
    logic       write_good_mask;
    logic [2:0] write_heap_base;
    logic       write_flush;

    assign write_ctrl = write_apply & (write_address == ADDR_CTRL) & write_bytes[0];
    assign write_good_mask = write_apply & (write_address == ADDR_GOOD_MASK) & write_bytes[0];
    assign write_heap_base = {3{write_apply & (write_address == ADDR_HEAP_BASE)}} & write_bytes;
    assign write_flush = write_apply & (write_address == ADDR_FLUSH) & write_bytes[0];

    // registers
    always_ff @(posedge clk) begin
        if (rst) begin
            ctrl_enable <= 1'b0;
            good_mask <= 4'd0;
            heap_base <= 18'd0;
        end else begin
            if (write_ctrl) begin
                ctrl_enable <= write_data[0];
            end
            if (write_good_mask) begin
                good_mask <= write_data[3:0];
            end
            if (write_heap_base[0]) begin
                heap_base[7:0] <= write_data[7:0];
            end
            if (write_heap_base[1]) begin
                heap_base[15:8] <= write_data[15:8];
            end
            if (write_heap_base[2]) begin
                heap_base[17:16] <= write_data[17:16];
            end
        end
    end

    // flush requests
    always_ff @(posedge clk) begin
        if (rst) begin
            flush_tlb <= 1'b0;
            flush_fwd <= 1'b0;
        end else begin
            flush_tlb <= write_flush & write_data[0];
            flush_fwd <= write_flush & write_data[1];
        end
    end

    // pipe copies
    logic copy_update;

    always_ff @(posedge clk) begin
        if (rst) begin
            copy_update <= 1'b0;
        end else begin
            copy_update <= write_apply;
        end
    end

    // In a core reset the copies load zeros on the same edge as the registers, so a pipe's
    // byp_kill follows CTRL.enable without a cycle of lag.
    assign copy_load = rst | copy_update;
    assign copy_enable = ctrl_enable & ~rst;
    assign copy_good_mask = good_mask & {4{~rst}};
    assign copy_heap_base = heap_base & {18{~rst}};

    // read data
    always_comb begin
        read_data = 32'd0;
        case (read_address)
            ADDR_CTRL: read_data[0] = ctrl_enable;
            ADDR_GOOD_MASK: read_data[3:0] = good_mask;
            ADDR_HEAP_BASE: read_data[17:0] = heap_base;
            ADDR_STATUS: begin
                read_data[0] = status_busy;
                read_data[14:8] = status_occupancy;
                read_data[18:16] = status_fills;
            end
            // FLUSH and the reserved GOOD_MASK_B read 0
            default: read_data = 32'd0;
        endcase
    end

endmodule
