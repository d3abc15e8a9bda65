// Four-state reset check of the rbu RTL: control outputs known after reset and through traffic
`timescale 1ps / 1ps

module xcheck_tb;

    localparam int HALF = 555;
    localparam int PERIOD = 2 * HALF;

    // Both synchronized resets are applied by clk edge 5, the third axi_clk edge, so every
    // sample from edge 6 on must be known.
    localparam int CHECK_FROM_EDGE = 6;

    logic         clk = 1'b0;
    logic         axi_clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         axi_rst_n = 1'b0;
    logic         scan_en = 1'b0;
    logic [7:0]   scan_in = '0;
    wire  [7:0]   scan_out;
    logic [3:0]   ld_valid = '0;
    logic [255:0] ld_value = '0;
    logic [3:0]   ld_ref = '0;
    logic [31:0]  ld_tag = '0;
    wire  [3:0]   byp_kill;
    wire  [3:0]   vd_replay;
    wire  [3:0]   vd_trap;
    wire  [31:0]  vd_tag;
    wire          wb_valid;
    logic         wb_ready = 1'b1;
    wire  [63:0]  wb_ref;
    wire  [7:0]   wb_tag;
    wire          fill_req_valid;
    logic         fill_req_ready = 1'b1;
    wire  [41:0]  fill_req_addr;
    logic         fill_rsp_valid = 1'b0;
    logic [127:0] fill_rsp_data = '0;
    logic         s_axi_awvalid = 1'b0;
    wire          s_axi_awready;
    logic [11:0]  s_axi_awaddr = '0;
    logic         s_axi_wvalid = 1'b0;
    wire          s_axi_wready;
    logic [31:0]  s_axi_wdata = '0;
    logic [3:0]   s_axi_wstrb = '0;
    wire          s_axi_bvalid;
    logic         s_axi_bready = 1'b0;
    wire  [1:0]   s_axi_bresp;
    logic         s_axi_arvalid = 1'b0;
    wire          s_axi_arready;
    logic [11:0]  s_axi_araddr = '0;
    wire          s_axi_rvalid;
    logic         s_axi_rready = 1'b0;
    wire  [31:0]  s_axi_rdata;
    wire  [1:0]   s_axi_rresp;

    rbu dut (.*);

    // Clocks
    // One process drives both, so every flop of either domain sees the same edge. axi_clk
    // rises on the odd clk edges.
    int edges = 0;

    initial begin
        forever begin
            #HALF;
            clk = 1'b1;
            axi_clk = (edges % 2 == 0);
            edges++;
            #HALF;
            clk = 1'b0;
        end
    end

    // Resets at their minimum lengths
    initial begin
        #(4 * PERIOD);
        rst_n = 1'b1;
    end

    initial begin
        #(8 * PERIOD);
        axi_rst_n = 1'b1;
    end

    // Control outputs, sampled at every rising clk edge
    localparam int CONTROLS = 10;
    string control_name [CONTROLS] = '{"byp_kill", "vd_replay", "vd_trap", "wb_valid", "fill_req_valid",
                                       "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready",
                                       "s_axi_rvalid"};
    int last_unknown [CONTROLS];
    int errors = 0;
    int kills = 0;
    int replays = 0;
    int traps = 0;
    int writebacks = 0;
    int fills = 0;
    int write_responses = 0;
    int read_responses = 0;

    function automatic logic [3:0] control_value(int index);
        case (index)
            0: return byp_kill;
            1: return vd_replay;
            2: return vd_trap;
            3: return {3'b000, wb_valid};
            4: return {3'b000, fill_req_valid};
            5: return {3'b000, s_axi_awready};
            6: return {3'b000, s_axi_wready};
            7: return {3'b000, s_axi_bvalid};
            8: return {3'b000, s_axi_arready};
            default: return {3'b000, s_axi_rvalid};
        endcase
    endfunction

    // Icarus 13 gives $isunknown as 1 for some known vectors, so the reduction is used instead.
    function automatic bit unknown(logic [127:0] value);
        return (^value) === 1'bx;
    endfunction

    task automatic report(string message);
        errors++;
        if (errors <= 20) $display("ERROR edge %0d (%0t ps): %0s", edges, $time, message);
    endtask

    initial foreach (last_unknown[index]) last_unknown[index] = 0;

    always @(posedge clk) begin
        for (int index = 0; index < CONTROLS; index++) begin
            if (unknown(control_value(index))) begin
                last_unknown[index] = edges;
                if (edges >= CHECK_FROM_EDGE) report($sformatf("%0s = %b", control_name[index], control_value(index)));
            end
        end
        if (edges >= CHECK_FROM_EDGE) begin
            for (int pipe = 0; pipe < 4; pipe++) begin
                if ((vd_replay[pipe] | vd_trap[pipe]) === 1'b1 && unknown(vd_tag[8*pipe +: 8]))
                    report($sformatf("vd_tag[%0d] = %h with a verdict", pipe, vd_tag[8*pipe +: 8]));
            end
            if (wb_valid === 1'b1 && unknown({wb_ref, wb_tag})) report($sformatf("wb_ref %h wb_tag %h with wb_valid", wb_ref, wb_tag));
            if (fill_req_valid === 1'b1 && unknown(fill_req_addr)) report($sformatf("fill_req_addr = %h with fill_req_valid", fill_req_addr));
            if (s_axi_bvalid === 1'b1 && unknown(s_axi_bresp)) report($sformatf("s_axi_bresp = %b with s_axi_bvalid", s_axi_bresp));
            if (s_axi_rvalid === 1'b1 && unknown({s_axi_rdata, s_axi_rresp})) report($sformatf("s_axi_rdata %h s_axi_rresp %b with s_axi_rvalid", s_axi_rdata, s_axi_rresp));
        end

        // traffic seen
        for (int pipe = 0; pipe < 4; pipe++) begin
            if (byp_kill[pipe] === 1'b1) kills++;
            if (vd_replay[pipe] === 1'b1) replays++;
            if (vd_trap[pipe] === 1'b1) traps++;
        end
        if (wb_valid === 1'b1 && wb_ready) writebacks++;
        if (s_axi_bvalid === 1'b1 && s_axi_bready && axi_clk) write_responses++;
        if (s_axi_rvalid === 1'b1 && s_axi_rready && axi_clk) read_responses++;
    end

    // Fill partner
    // It answers each request in order from the cycle after its handshake, and forgets every
    // request while rst_n is low.
    logic [41:0] fill_queue [$];
    int fill_delay = 0;

    always @(posedge clk) begin
        if (!rst_n) fill_queue.delete();
        else if (fill_req_valid === 1'b1 && fill_req_ready) begin
            fill_queue.push_back(fill_req_addr);
            fills++;
        end
    end

    always @(negedge clk) begin
        logic [41:0] address;
        fill_rsp_valid <= 1'b0;
        fill_rsp_data <= '0;
        if (fill_queue.size() > 0 && fill_delay >= 3) begin
            address = fill_queue.pop_front();
            fill_rsp_valid <= 1'b1;
            // page class 1, relocating for odd pages; forwarding entries relocated to a nearby object
            if (address[2:0] == 3'd1) fill_rsp_data <= {125'd0, address[21], 2'd1};
            else fill_rsp_data <= {86'd0, address[41:3] ^ 39'h40, 3'd1};
            fill_delay = 0;
        end else begin
            fill_delay++;
        end
    end

    // AXI4-Lite master
    // Inputs change at a falling clk edge, which never meets an axi_clk edge.
    task automatic axi_write(logic [11:0] address, logic [31:0] data);
        bit address_done;
        bit data_done;
        @(negedge clk);
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = address;
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hf;
        address_done = 0;
        data_done = 0;
        while (!(address_done && data_done)) begin
            @(posedge axi_clk);
            if (s_axi_awvalid && s_axi_awready === 1'b1) address_done = 1;
            if (s_axi_wvalid && s_axi_wready === 1'b1) data_done = 1;
            @(negedge clk);
            if (address_done) s_axi_awvalid = 1'b0;
            if (data_done) s_axi_wvalid = 1'b0;
        end
        s_axi_bready = 1'b1;
        do @(posedge axi_clk); while (s_axi_bvalid !== 1'b1);
        @(negedge clk);
        s_axi_bready = 1'b0;
    endtask

    task automatic axi_read(logic [11:0] address, output logic [31:0] data);
        @(negedge clk);
        s_axi_arvalid = 1'b1;
        s_axi_araddr = address;
        do @(posedge axi_clk); while (s_axi_arready !== 1'b1);
        @(negedge clk);
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b1;
        do @(posedge axi_clk); while (s_axi_rvalid !== 1'b1);
        data = s_axi_rdata;
        @(negedge clk);
        s_axi_rready = 1'b0;
    endtask

    // One flagged load on a pipe for one cycle
    localparam logic [17:0] HEAP_BASE = 18'h00123;

    function automatic logic [63:0] reference(logic [3:0] color, logic [20:0] page, logic [17:0] object);
        return {color, HEAP_BASE, page, object, 3'b000};
    endfunction

    task automatic load(int pipe, logic [63:0] value, logic [7:0] tag);
        @(negedge clk);
        ld_valid[pipe] = 1'b1;
        ld_ref[pipe] = 1'b1;
        ld_value[64*pipe +: 64] = value;
        ld_tag[8*pipe +: 8] = tag;
        @(negedge clk);
        ld_valid[pipe] = 1'b0;
        ld_ref[pipe] = 1'b0;
    endtask

    task automatic summary();
        for (int index = 0; index < CONTROLS; index++) begin
            if (last_unknown[index] == edges) $display("%-15s unknown at the last edge", control_name[index]);
            else $display("%-15s known at every edge from clk edge %0d", control_name[index], last_unknown[index] + 1);
        end
        $display("traffic: %0d kills, %0d replays, %0d traps, %0d writebacks, %0d fill requests, %0d write and %0d read responses",
                 kills, replays, traps, writebacks, fills, write_responses, read_responses);
    endtask

    // Watchdog
    initial begin
        #(4000 * PERIOD);
        summary();
        $display("XCHECK FAIL: time-out at edge %0d, %0d errors before it", edges, errors);
        $finish;
    end

    task automatic configure();
        logic [31:0] status;
        int waited;
        axi_write(12'h004, 32'h2);
        axi_write(12'h008, {14'd0, HEAP_BASE});
        axi_write(12'h000, 32'h1);
        waited = 0;
        do begin
            axi_read(12'h010, status);
            waited++;
        end while (status[0] !== 1'b0 && waited < 64);
        if (status[0] !== 1'b0) report($sformatf("STATUS.busy still %b after %0d reads", status[0], waited));
    endtask

    task automatic wait_writebacks(int count);
        int waited;
        waited = 0;
        while (writebacks < count && waited < 400) begin
            @(negedge clk);
            waited++;
        end
        if (writebacks < count) report($sformatf("%0d writebacks, expected %0d", writebacks, count));
    endtask

    initial begin
        logic [31:0] status;

        // reset and the walk behind it
        wait (rst_n && axi_rst_n);
        repeat (270) @(negedge clk);
        configure();

        // Loads
        // Bad colors on pages 0x10 and 0x11 replay and fetch their page state, and page 0x11 is
        // relocating, so it also fetches a forwarding entry. Pipe 2 is clean, pipe 3 out of the window.
        fork
            load(0, reference(4'b0100, 21'h10, 18'h00040), 8'h01);
            load(1, reference(4'b1000, 21'h11, 18'h00080), 8'h02);
            load(2, reference(4'b0010, 21'h12, 18'h000c0), 8'h03);
            load(3, {4'b0100, 18'h3ffff, 42'h100}, 8'h04);
        join
        load(0, 64'h4000_0000_0000_0000, 8'h05);
        @(negedge clk);
        ld_valid = 4'b1111;
        @(negedge clk);
        ld_valid = 4'b0000;
        wait_writebacks(2);

        axi_write(12'h004, 32'h3);
        axi_read(12'h004, status);
        if (status !== 32'h3) report($sformatf("GOOD_MASK reads %h after writing 3", status));

        // Core reset alone
        // A replayed load and its page-state fill are in flight when rst_n falls.
        fork
            load(1, reference(4'b0100, 21'h13, 18'h00100), 8'h06);
            begin
                repeat (3) @(negedge clk);
                rst_n = 1'b0;
                repeat (4) @(negedge clk);
                rst_n = 1'b1;
            end
        join
        repeat (270) @(negedge clk);
        configure();
        load(2, reference(4'b0100, 21'h14, 18'h00140), 8'h07);
        wait_writebacks(3);

        // AXI reset alone
        @(negedge clk);
        axi_rst_n = 1'b0;
        repeat (8) @(negedge clk);
        axi_rst_n = 1'b1;
        repeat (8) @(negedge clk);
        axi_write(12'h004, 32'h2);
        axi_read(12'h004, status);
        if (status !== 32'h2) report($sformatf("GOOD_MASK reads %h after writing 2", status));
        repeat (20) @(negedge clk);

        // Results
        summary();
        if (kills == 0 || replays == 0 || traps == 0 || writebacks == 0 || fills == 0 || write_responses == 0 || read_responses == 0)
            report("the traffic did not reach every output");
        if (errors == 0)
            $display("XCHECK PASS: no unknown control output from clk edge %0d to %0d", CHECK_FROM_EDGE, edges);
        else
            $display("XCHECK FAIL: %0d errors", errors);
        $finish;
    end

endmodule
