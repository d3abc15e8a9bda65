// AXI4-Lite slave of the control registers, in the axi_clk domain.
// One write and one read are handled at a time. A write whose address and data are both taken
// raises write_valid for one axi_clk cycle, and bvalid follows in the next cycle, when the
// value has reached the pipes' copies. The register paths to and from the clk domain are timed
// as synchronous paths, because axi_clk is divided from clk.

module rbu_axi_slave (
    input  logic        axi_clk,
    input  logic        axi_reset,
    input  logic        core_reset,

    // write address and data
    // The address is decoded on bits 11:2, and the registers use data bits 17:0 only.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [11:0] s_axi_awaddr,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,

    // write response
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,

    // read
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [11:0] s_axi_araddr,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    /* verilator lint_on UNUSEDSIGNAL */

    // register file
    output logic        write_valid,
    output logic [9:0]  write_address,
    output logic [17:0] write_data,
    output logic [2:0]  write_bytes,
    output logic [9:0]  read_address,
    input  logic [31:0] read_data
);

    // handshakes
    logic awready;
    logic wready;
    logic arready;
    logic bvalid;
    logic rvalid;
    logic aw_fire;
    logic w_fire;
    logic ar_fire;

    assign aw_fire = s_axi_awvalid & awready;
    assign w_fire = s_axi_wvalid & wready;
    assign ar_fire = s_axi_arvalid & arready;

    // write sequence
    logic aw_full;
    logic w_full;
    logic write_start;
    logic aw_full_next;
    logic w_full_next;
    logic bvalid_next;
    logic write_pulse;

    assign write_start = (aw_full | aw_fire) & (w_full | w_fire);
    assign aw_full_next = (aw_full | aw_fire) & ~write_start;
    assign w_full_next = (w_full | w_fire) & ~write_start;
    assign bvalid_next = write_pulse | (bvalid & ~s_axi_bready);

    // The readies are registered and take rst straight from the clk domain, so they are low in
    // every axi_clk cycle that begins with the core reset sampled high. The core reset does not
    // clear the protocol state: a transfer already taken still gets its response.
    always_ff @(posedge axi_clk) begin
        if (axi_reset) begin
            aw_full <= 1'b0;
            w_full <= 1'b0;
            write_pulse <= 1'b0;
            bvalid <= 1'b0;
            awready <= 1'b0;
            wready <= 1'b0;
        end else begin
            aw_full <= aw_full_next;
            w_full <= w_full_next;
            write_pulse <= write_start;
            bvalid <= bvalid_next;
            awready <= ~core_reset & ~aw_full_next & ~write_start & ~bvalid_next;
            wready <= ~core_reset & ~w_full_next & ~write_start & ~bvalid_next;
        end
    end

    always_ff @(posedge axi_clk) begin
        if (aw_fire) begin
            write_address <= s_axi_awaddr[11:2];
        end
    end

    always_ff @(posedge axi_clk) begin
        if (w_fire) begin
            write_data <= s_axi_wdata[17:0];
            write_bytes <= s_axi_wstrb[2:0];
        end
    end

    // read sequence
    logic        rvalid_next;
    logic [31:0] rdata;

    assign rvalid_next = ar_fire | (rvalid & ~s_axi_rready);
    assign read_address = s_axi_araddr[11:2];

    always_ff @(posedge axi_clk) begin
        if (axi_reset) begin
            rvalid <= 1'b0;
            arready <= 1'b0;
        end else begin
            rvalid <= rvalid_next;
            arready <= ~core_reset & ~rvalid_next;
        end
    end

    // read data is taken at the AR handshake
    always_ff @(posedge axi_clk) begin
        if (ar_fire) begin
            rdata <= read_data;
        end
    end

    // outputs
    assign write_valid = write_pulse;
    assign s_axi_awready = awready;
    assign s_axi_wready = wready;
    assign s_axi_arready = arready;
    assign s_axi_bvalid = bvalid;
    assign s_axi_bresp = 2'b00;
    assign s_axi_rvalid = rvalid;
    assign s_axi_rdata = rdata;
    assign s_axi_rresp = 2'b00;

    // protocol checks
    always @(posedge axi_clk) begin
        assert (write_pulse !== 1'b1 || bvalid !== 1'b1);
        assert (write_pulse !== 1'b1 || (awready !== 1'b1 && wready !== 1'b1));
    end

endmodule
