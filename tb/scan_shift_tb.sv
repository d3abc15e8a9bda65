// Shift test of the stitched rbu netlist: every chain at once, against its traced length
`timescale 1ns / 10ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int MAX_LENGTH = 2048;
    localparam int MAX_CYCLES = 2 * MAX_LENGTH + 64;
    localparam real PERIOD = 10.0;

    logic         clk = 1'b0;
    logic         axi_clk;
    logic         rst_n = 1'b1;
    logic         axi_rst_n = 1'b1;
    logic         scan_en = 1'b1;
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
    logic         wb_ready = 1'b0;
    wire  [63:0]  wb_ref;
    wire  [7:0]   wb_tag;
    wire          fill_req_valid;
    logic         fill_req_ready = 1'b0;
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

    // both clock ports carry the scan clock
    always #(PERIOD / 2) clk = ~clk;
    assign axi_clk = clk;

    rbu dut (.*);

    int length [CHAINS];
    bit inverting [CHAINS];
    logic sent [CHAINS][MAX_CYCLES];
    logic seen [CHAINS][MAX_CYCLES];
    int cycles;

    // Chain table from the database trace
    task automatic read_chains(string path);
        int handle;
        int count;
        int chain;
        int stages;
        int inversion;
        string line;
        handle = $fopen(path, "r");
        if (handle == 0) $fatal(1, "cannot open %s", path);
        count = 0;
        while ($fgets(line, handle)) begin
            if (line.len() == 0 || line[0] == "#") continue;
            if ($sscanf(line, "%d %d %d", chain, stages, inversion) != 3) $fatal(1, "unreadable line in %s: %s", path, line);
            if (chain < 0 || chain >= CHAINS) $fatal(1, "chain %0d out of range", chain);
            if (stages < 1 || stages > MAX_LENGTH) $fatal(1, "chain %0d has %0d flops, outside 1 to %0d", chain, stages, MAX_LENGTH);
            length[chain] = stages;
            inverting[chain] = inversion[0];
            count++;
        end
        $fclose(handle);
        if (count != CHAINS) $fatal(1, "%s lists %0d chains, not %0d", path, count, CHAINS);
    endtask

    // PRBS-31 per chain after an 8-bit marker
    task automatic make_patterns();
        logic [30:0] state;
        for (int chain = 0; chain < CHAINS; chain++) begin
            state = 31'h5a5a_0001 ^ (31'(chain + 1) << 11);
            for (int bit_index = 0; bit_index < cycles; bit_index++) begin
                if (bit_index < 8) begin
                    sent[chain][bit_index] = (bit_index < 4);
                end else begin
                    sent[chain][bit_index] = state[30];
                    state = {state[29:0], state[30] ^ state[27]};
                end
            end
        end
    endtask

    // Delay and polarity at which a chain's output matches what went in
    function automatic string diagnose(int chain);
        bit match;
        int found_delay;
        int found_flip;
        found_delay = 0;
        found_flip = 0;
        for (int delay = 1; delay < cycles - 64 && found_delay == 0; delay++) begin
            for (int flip = 0; flip < 2 && found_delay == 0; flip++) begin
                match = 1;
                for (int sample = delay - 1; sample < cycles && match; sample++) begin
                    if (seen[chain][sample] !== (sent[chain][sample - delay + 1] ^ flip[0])) match = 0;
                end
                if (match) begin
                    found_delay = delay;
                    found_flip = flip;
                end
            end
        end
        if (found_delay == 0) return "data matches no delay";
        return $sformatf("data comes out after %0d cycles, %0s", found_delay, found_flip ? "inverted" : "not inverted");
    endfunction

    initial begin
        string chains_file;
        int longest;
        int flops;
        int failed_chains;
        int unknown;
        int wrong;
        int first_bad;
        logic expected;

        if (!$value$plusargs("chains=%s", chains_file)) $fatal(1, "no +chains=FILE");
        read_chains(chains_file);
        longest = 0;
        flops = 0;
        foreach (length[chain]) begin
            flops += length[chain];
            if (length[chain] > longest) longest = length[chain];
        end
        cycles = 2 * longest + 64;
        make_patterns();

        // Shift
        // scan_in changes and scan_out is sampled at the falling edge, half a period after each capture
        for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = sent[chain][0];
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain][cycle] = scan_out[chain];
                if (cycle + 1 < cycles) scan_in[chain] = sent[chain][cycle + 1];
            end
        end

        // Compare
        // Bit b leaves scan_out after the edge b + length - 1, inverted once per flop.
        failed_chains = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            unknown = 0;
            wrong = 0;
            first_bad = -1;
            for (int sample = length[chain] - 1; sample < cycles; sample++) begin
                expected = sent[chain][sample - length[chain] + 1] ^ inverting[chain];
                if (seen[chain][sample] !== 1'b0 && seen[chain][sample] !== 1'b1) unknown++;
                else if (seen[chain][sample] !== expected) wrong++;
                if (seen[chain][sample] !== expected && first_bad < 0) first_bad = sample;
            end
            if (unknown == 0 && wrong == 0) begin
                $display("chain %0d: %0d flops, %0s, %0d bits out, all match", chain, length[chain],
                         inverting[chain] ? "inverting" : "non-inverting", cycles - length[chain] + 1);
            end else begin
                failed_chains++;
                $display("chain %0d: %0d flops, %0s, %0d bits out, %0d wrong, %0d unknown, first at cycle %0d; %0s",
                         chain, length[chain], inverting[chain] ? "inverting" : "non-inverting",
                         cycles - length[chain] + 1, wrong, unknown, first_bad, diagnose(chain));
            end
        end

        if (failed_chains == 0)
            $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d shift cycles", CHAINS, flops, cycles);
        else
            $display("SCAN SHIFT FAIL: %0d of %0d chains wrong, %0d flops, %0d shift cycles", failed_chains, CHAINS, flops, cycles);
        $finish;
    end

endmodule
