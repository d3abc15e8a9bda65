// Reference metadata test for one load pipe

module rbu_tester (
    input  logic [63:0] value,
    input  logic [3:0]  good_mask,
    input  logic [17:0] heap_base,
    output logic        is_null,
    output logic        color_good,
    output logic        in_heap
);

    logic [3:0] color;
    logic       in_window;
    logic       aligned;

    assign color = value[63:60];

    // color and null
    assign is_null = (value[59:0] == 60'd0);
    assign color_good = (color != 4'd0) && ((color & ~good_mask) == 4'd0);

    // heap window and object alignment
    assign in_window = (value[59:42] == heap_base);
    assign aligned = (value[2:0] == 3'd0);
    assign in_heap = in_window && aligned;

endmodule
