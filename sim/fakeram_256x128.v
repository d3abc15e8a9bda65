// Simulation model of the fakeram_256x128 macro: one port, read before write

module fakeram_256x128 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg [127:0] rd_out;
    input      [7:0]   addr_in;
    input              we_in;
    input      [127:0] wd_in;
    input              clk;
    input              ce_in;

    reg [127:0] memory [0:255];

    // A write returns the old word, and rd_out holds while ce_in is low.
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= memory[addr_in];
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end
        end
    end

endmodule
