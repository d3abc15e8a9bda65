// Read-barrier unit beside the four load pipes of a core.
// Each pipe tests its flagged loads and kills a bad bypass in cycle 1, and gives a verdict in
// cycle 3. References with a stale color enter the replay queue of the back end, which corrects
// them through the forwarding cache and its fills and returns them on the writeback port. The
// control registers sit behind an AXI4-Lite slave on axi_clk, which is divided from clk.

module rbu #(
    parameter int REPLAY_DEPTH = 41
) (
    input  logic          clk,
    input  logic          axi_clk,
    input  logic          rst_n,
    input  logic          axi_rst_n,

    // Scan stands in the RTL only: the flow swaps in scan flops, stitches the eight chains
    // and ties the clock gates' test enable to scan_en.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic          scan_en,
    input  logic [7:0]    scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]    scan_out,

    // load pipes
    input  logic [3:0]    ld_valid,
    input  logic [255:0]  ld_value,
    input  logic [3:0]    ld_ref,
    input  logic [31:0]   ld_tag,
    output logic [3:0]    byp_kill,
    output logic [3:0]    vd_replay,
    output logic [3:0]    vd_trap,
    output logic [31:0]   vd_tag,

    // writeback
    output logic          wb_valid,
    input  logic          wb_ready,
    output logic [63:0]   wb_ref,
    output logic [7:0]    wb_tag,

    // fill
    output logic          fill_req_valid,
    input  logic          fill_req_ready,
    output logic [41:0]   fill_req_addr,
    input  logic          fill_rsp_valid,
    input  logic [127:0]  fill_rsp_data,

    // AXI4-Lite
    input  logic          s_axi_awvalid,
    output logic          s_axi_awready,
    input  logic [11:0]   s_axi_awaddr,
    input  logic          s_axi_wvalid,
    output logic          s_axi_wready,
    input  logic [31:0]   s_axi_wdata,
    input  logic [3:0]    s_axi_wstrb,
    output logic          s_axi_bvalid,
    input  logic          s_axi_bready,
    output logic [1:0]    s_axi_bresp,
    input  logic          s_axi_arvalid,
    output logic          s_axi_arready,
    input  logic [11:0]   s_axi_araddr,
    output logic          s_axi_rvalid,
    input  logic          s_axi_rready,
    output logic [31:0]   s_axi_rdata,
    output logic [1:0]    s_axi_rresp
);

    assign scan_out = 8'd0;

    // resets
    logic rst;
    logic axi_reset;

    rbu_reset_sync u_core_reset_sync (
        .clk     (clk),
        .reset_n (rst_n),
        .reset   (rst)
    );

    rbu_reset_sync u_axi_reset_sync (
        .clk     (axi_clk),
        .reset_n (axi_rst_n),
        .reset   (axi_reset)
    );

    // AXI4-Lite slave and registers
    logic        write_valid;
    logic [9:0]  write_address;
    logic [17:0] write_data;
    logic [2:0]  write_bytes;
    logic [9:0]  read_address;
    logic [31:0] read_data;

    rbu_axi_slave u_axi_slave (
        .axi_clk       (axi_clk),
        .axi_reset     (axi_reset),
        .core_reset    (rst),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .write_valid   (write_valid),
        .write_address (write_address),
        .write_data    (write_data),
        .write_bytes   (write_bytes),
        .read_address  (read_address),
        .read_data     (read_data)
    );

    logic [3:0]  good_mask;
    logic [17:0] heap_base;
    logic        flush_tlb;
    logic        flush_fwd;
    logic        copy_load;
    logic        copy_enable;
    logic [3:0]  copy_good_mask;
    logic [17:0] copy_heap_base;
    logic        busy;
    logic [6:0]  occupancy;
    logic [2:0]  fills_in_use;

    rbu_regs u_regs (
        .clk              (clk),
        .rst              (rst),
        .write_valid      (write_valid),
        .write_address    (write_address),
        .write_data       (write_data),
        .write_bytes      (write_bytes),
        .read_address     (read_address),
        .read_data        (read_data),
        .status_busy      (busy),
        .status_occupancy (occupancy),
        .status_fills     (fills_in_use),
        .good_mask        (good_mask),
        .heap_base        (heap_base),
        .flush_tlb        (flush_tlb),
        .flush_fwd        (flush_fwd),
        .copy_load        (copy_load),
        .copy_enable      (copy_enable),
        .copy_good_mask   (copy_good_mask),
        .copy_heap_base   (copy_heap_base)
    );

    // back end state and TLB write port
    logic                ready;
    logic                admit;
    logic [3:0]          tlb_read;
    logic [1:0]          tlb_write_way;
    logic [5:0]          tlb_write_set;
    logic [27:0]         tlb_write_data;
    logic                pending_valid;
    logic [20:0]         pending_page;
    logic                pending_relocating;
    logic [1:0]          pending_class;

    // late trap and queue entries
    logic                late_valid;
    logic [7:0]          late_tag;
    logic                late_taken;
    logic [3:0]          lane_free;
    logic [3:0]          late_select;
    logic [3:0]          enq_valid;
    logic [3:0][38:0]    enq_object;
    logic [3:0][7:0]     enq_tag;
    logic [3:0][1:0]     enq_kind;
    logic [3:0]          enq_displaced;

    // load pipes, pipe 0 at the north
    rbu_pipe u_pipe0 (
        .clk                (clk),
        .ld_valid           (ld_valid[0]),
        .ld_ref             (ld_ref[0]),
        .ld_value           (ld_value[63:0]),
        .ld_tag             (ld_tag[7:0]),
        .byp_kill           (byp_kill[0]),
        .vd_replay          (vd_replay[0]),
        .vd_trap            (vd_trap[0]),
        .vd_tag             (vd_tag[7:0]),
        .copy_load          (copy_load),
        .copy_enable        (copy_enable),
        .copy_good_mask     (copy_good_mask),
        .copy_heap_base     (copy_heap_base),
        .ready              (ready),
        .busy               (busy),
        .admit              (admit),
        .tlb_read           (tlb_read[0]),
        .tlb_write_way      (tlb_write_way),
        .tlb_write_set      (tlb_write_set),
        .tlb_write_data     (tlb_write_data),
        .pending_valid      (pending_valid),
        .pending_page       (pending_page),
        .pending_relocating (pending_relocating),
        .pending_class      (pending_class),
        .lane_free          (lane_free[0]),
        .late_select        (late_select[0]),
        .late_tag           (late_tag),
        .enq_valid          (enq_valid[0]),
        .enq_object         (enq_object[0]),
        .enq_tag            (enq_tag[0]),
        .enq_kind           (enq_kind[0]),
        .enq_displaced      (enq_displaced[0])
    );

    rbu_pipe u_pipe1 (
        .clk                (clk),
        .ld_valid           (ld_valid[1]),
        .ld_ref             (ld_ref[1]),
        .ld_value           (ld_value[127:64]),
        .ld_tag             (ld_tag[15:8]),
        .byp_kill           (byp_kill[1]),
        .vd_replay          (vd_replay[1]),
        .vd_trap            (vd_trap[1]),
        .vd_tag             (vd_tag[15:8]),
        .copy_load          (copy_load),
        .copy_enable        (copy_enable),
        .copy_good_mask     (copy_good_mask),
        .copy_heap_base     (copy_heap_base),
        .ready              (ready),
        .busy               (busy),
        .admit              (admit),
        .tlb_read           (tlb_read[1]),
        .tlb_write_way      (tlb_write_way),
        .tlb_write_set      (tlb_write_set),
        .tlb_write_data     (tlb_write_data),
        .pending_valid      (pending_valid),
        .pending_page       (pending_page),
        .pending_relocating (pending_relocating),
        .pending_class      (pending_class),
        .lane_free          (lane_free[1]),
        .late_select        (late_select[1]),
        .late_tag           (late_tag),
        .enq_valid          (enq_valid[1]),
        .enq_object         (enq_object[1]),
        .enq_tag            (enq_tag[1]),
        .enq_kind           (enq_kind[1]),
        .enq_displaced      (enq_displaced[1])
    );

    rbu_pipe u_pipe2 (
        .clk                (clk),
        .ld_valid           (ld_valid[2]),
        .ld_ref             (ld_ref[2]),
        .ld_value           (ld_value[191:128]),
        .ld_tag             (ld_tag[23:16]),
        .byp_kill           (byp_kill[2]),
        .vd_replay          (vd_replay[2]),
        .vd_trap            (vd_trap[2]),
        .vd_tag             (vd_tag[23:16]),
        .copy_load          (copy_load),
        .copy_enable        (copy_enable),
        .copy_good_mask     (copy_good_mask),
        .copy_heap_base     (copy_heap_base),
        .ready              (ready),
        .busy               (busy),
        .admit              (admit),
        .tlb_read           (tlb_read[2]),
        .tlb_write_way      (tlb_write_way),
        .tlb_write_set      (tlb_write_set),
        .tlb_write_data     (tlb_write_data),
        .pending_valid      (pending_valid),
        .pending_page       (pending_page),
        .pending_relocating (pending_relocating),
        .pending_class      (pending_class),
        .lane_free          (lane_free[2]),
        .late_select        (late_select[2]),
        .late_tag           (late_tag),
        .enq_valid          (enq_valid[2]),
        .enq_object         (enq_object[2]),
        .enq_tag            (enq_tag[2]),
        .enq_kind           (enq_kind[2]),
        .enq_displaced      (enq_displaced[2])
    );

    rbu_pipe u_pipe3 (
        .clk                (clk),
        .ld_valid           (ld_valid[3]),
        .ld_ref             (ld_ref[3]),
        .ld_value           (ld_value[255:192]),
        .ld_tag             (ld_tag[31:24]),
        .byp_kill           (byp_kill[3]),
        .vd_replay          (vd_replay[3]),
        .vd_trap            (vd_trap[3]),
        .vd_tag             (vd_tag[31:24]),
        .copy_load          (copy_load),
        .copy_enable        (copy_enable),
        .copy_good_mask     (copy_good_mask),
        .copy_heap_base     (copy_heap_base),
        .ready              (ready),
        .busy               (busy),
        .admit              (admit),
        .tlb_read           (tlb_read[3]),
        .tlb_write_way      (tlb_write_way),
        .tlb_write_set      (tlb_write_set),
        .tlb_write_data     (tlb_write_data),
        .pending_valid      (pending_valid),
        .pending_page       (pending_page),
        .pending_relocating (pending_relocating),
        .pending_class      (pending_class),
        .lane_free          (lane_free[3]),
        .late_select        (late_select[3]),
        .late_tag           (late_tag),
        .enq_valid          (enq_valid[3]),
        .enq_object         (enq_object[3]),
        .enq_tag            (enq_tag[3]),
        .enq_kind           (enq_kind[3]),
        .enq_displaced      (enq_displaced[3])
    );

    // late trap lane
    // A late trap offered in the cycle the core reset takes hold must not reach a verdict register,
    // which has no reset, or it would leave after the reset has discarded its tag.
    rbu_late_trap u_late_trap (
        .late_valid  (late_valid & ~rst),
        .lane_free   (lane_free),
        .late_select (late_select),
        .late_taken  (late_taken)
    );

    // replay queue, forwarding cache and fills
    rbu_backend #(
        .REPLAY_DEPTH (REPLAY_DEPTH)
    ) u_backend (
        .clk                (clk),
        .rst                (rst),
        .good_mask          (good_mask),
        .heap_base          (heap_base),
        .flush_tlb          (flush_tlb),
        .flush_fwd          (flush_fwd),
        .ready              (ready),
        .busy               (busy),
        .admit              (admit),
        .occupancy          (occupancy),
        .fills_in_use       (fills_in_use),
        .tlb_read           (tlb_read),
        .tlb_write_way      (tlb_write_way),
        .tlb_write_set      (tlb_write_set),
        .tlb_write_data     (tlb_write_data),
        .pending_valid      (pending_valid),
        .pending_page       (pending_page),
        .pending_relocating (pending_relocating),
        .pending_class      (pending_class),
        .enq_valid          (enq_valid),
        .enq_object         (enq_object),
        .enq_tag            (enq_tag),
        .enq_kind           (enq_kind),
        .enq_displaced      (enq_displaced),
        .late_valid         (late_valid),
        .late_tag           (late_tag),
        .late_taken         (late_taken),
        .wb_valid           (wb_valid),
        .wb_ready           (wb_ready),
        .wb_ref             (wb_ref),
        .wb_tag             (wb_tag),
        .fill_req_valid     (fill_req_valid),
        .fill_req_ready     (fill_req_ready),
        .fill_req_addr      (fill_req_addr),
        .fill_rsp_valid     (fill_rsp_valid),
        .fill_rsp_data      (fill_rsp_data)
    );

endmodule
