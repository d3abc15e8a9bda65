// Late trap lane choice: the lowest lane with no verdict of its own

module rbu_late_trap (
    input  logic       late_valid,
    input  logic [3:0] lane_free,
    output logic [3:0] late_select,
    output logic       late_taken
);

    assign late_select[0] = late_valid & lane_free[0];
    assign late_select[1] = late_valid & lane_free[1] & ~lane_free[0];
    assign late_select[2] = late_valid & lane_free[2] & ~lane_free[1] & ~lane_free[0];
    assign late_select[3] = late_valid & lane_free[3] & ~lane_free[2] & ~lane_free[1] & ~lane_free[0];
    assign late_taken = late_valid & (|lane_free);

endmodule
