// Miss registers and fill port of the read-barrier unit.
// A page-state entry or a forwarding miss searches the four registers at completion: it joins a
// register for the same kind and address, takes the response at once if the register already holds
// it, or allocates a free one. Registers are kept in allocation order, which is also the order of
// requests, responses and wake-ups, so one small list of register numbers tracks all three.

module rbu_miss_regs (
    input  logic         clk,
    input  logic         rst,

    // search from the completion stage
    input  logic         done_valid,
    input  logic         done_push,
    input  logic [1:0]   done_kind,
    input  logic [38:0]  done_value,
    input  logic         done_displaced,
    output logic         search_wait,
    output logic         search_take,
    output logic         search_full,
    output logic [1:0]   search_mr,
    output logic [41:0]  search_response,

    // wake-up broadcast
    output logic         wake_valid,
    output logic         wake_forward,
    output logic [1:0]   wake_mr,
    output logic [20:0]  wake_page,
    output logic [41:0]  wake_response,
    output logic         mr_freed,

    // status
    output logic [2:0]   fills_in_use,
    output logic         idle,

    // fill port
    output logic         fill_req_valid,
    input  logic         fill_req_ready,
    output logic [41:0]  fill_req_addr,
    input  logic         fill_rsp_valid,
    input  logic [41:0]  fill_rsp_data,

    // forwarding install
    output logic         install_valid,
    output logic [1:0]   install_mr,
    output logic [38:0]  install_object,
    output logic [38:0]  install_offset,
    input  logic         install_done,
    input  logic [1:0]   install_done_mr,

    // page-state install
    output logic         tlb_load,
    output logic [20:0]  tlb_load_page,
    output logic         tlb_load_relocating,
    output logic [1:0]   tlb_load_class,
    input  logic         tlb_busy_next,
    input  logic         tlb_written
);

    localparam logic [1:0] KIND_LOOKUP = 2'd1;

    // register states
    localparam logic [2:0] FREE    = 3'd0;
    localparam logic [2:0] WAIT    = 3'd1;
    localparam logic [2:0] HELD    = 3'd2;
    localparam logic [2:0] INSTALL = 3'd3;
    localparam logic [2:0] TLB     = 3'd4;
    localparam logic [2:0] LAST    = 3'd5;

    logic [2:0]  state    [4];
    logic        forward  [4];
    logic [38:0] address  [4];
    logic        install  [4];
    logic [41:0] response [4];

    logic [3:0]  has_response;
    logic [3:0]  free;

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            free[m] = (state[m] == FREE);
            has_response[m] = (state[m] == HELD) || (state[m] == INSTALL) || (state[m] == TLB) || (state[m] == LAST);
        end
    end

    // search
    logic        search;
    logic        search_forward;
    logic        true_miss;
    logic [3:0]  match;
    logic [1:0]  match_index;
    logic [1:0]  free_index;
    logic        allocate;
    logic [38:0] search_address;

    assign search = done_valid && !done_push;
    assign search_forward = (done_kind == KIND_LOOKUP);
    assign true_miss = search && !search_forward && !done_displaced;
    assign search_address = search_forward ? done_value : {done_value[38:18], 18'd0};

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            match[m] = !free[m] && (forward[m] == search_forward)
                       && (address[m][38:18] == done_value[38:18])
                       && (!search_forward || (address[m][17:0] == done_value[17:0]));
        end
        if (free[0]) begin
            free_index = 2'd0;
        end else if (free[1]) begin
            free_index = 2'd1;
        end else if (free[2]) begin
            free_index = 2'd2;
        end else begin
            free_index = 2'd3;
        end
    end

    // at most one register matches, so its number is encoded by ORs
    assign match_index = {match[3] || match[2], match[3] || match[1]};

    assign search_take = search && (|match) && has_response[match_index];
    assign search_wait = search && ((|match) ? !has_response[match_index] : (|free));
    assign search_full = search && !(|match) && !(|free);
    assign search_mr = (|match) ? match_index : free_index;
    assign search_response = response[match_index];
    assign allocate = search && !(|match) && (|free);

    // allocation order
    logic [1:0] order [4];
    logic [2:0] order_count;
    logic [2:0] request_pointer;
    logic [2:0] response_pointer;

    // fill response, registered at the pin
    logic        response_valid;
    logic [41:0] response_data;
    logic [1:0]  response_mr;

    always_ff @(posedge clk) begin
        if (rst) begin
            response_valid <= 1'b0;
        end else begin
            response_valid <= fill_rsp_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (fill_rsp_valid) begin
            response_data <= fill_rsp_data;
        end
    end

    assign response_mr = order[response_pointer[1:0]];

    // wake-up in response order
    logic [1:0]  front;
    logic        front_arriving;
    logic        front_ready;
    logic [41:0] front_response;
    logic        front_install;
    logic        wake_go;

    assign front = order[0];
    assign front_arriving = response_valid && (response_pointer == 3'd0);
    assign front_ready = (order_count != 3'd0) && ((state[front] == HELD) || front_arriving);
    assign front_response = (state[front] == HELD) ? response[front] : response_data;
    assign front_install = install[front] || (true_miss && match[front]);
    assign wake_go = front_ready && (forward[front] || !tlb_busy_next);

    always_ff @(posedge clk) begin
        if (rst) begin
            wake_valid <= 1'b0;
        end else begin
            wake_valid <= wake_go;
        end
    end

    always_ff @(posedge clk) begin
        if (wake_go) begin
            wake_forward <= forward[front];
            wake_mr <= front;
            wake_page <= address[front][38:18];
            wake_response <= front_response;
        end
    end

    assign tlb_load = wake_go && !forward[front] && front_install;
    assign tlb_load_page = address[front][38:18];
    assign tlb_load_relocating = front_response[2];
    assign tlb_load_class = front_response[1:0];

    // fill request register
    logic        request_next_valid;
    logic [1:0]  request_mr;
    logic        request_load;

    assign request_next_valid = request_pointer < order_count;
    assign request_mr = order[request_pointer[1:0]];

    // A new request is loaded only while the register is empty, so fill_req_ready reaches nothing
    // but the valid flop. Requests therefore leave at most every other cycle.
    assign request_load = request_next_valid && !fill_req_valid;

    always_ff @(posedge clk) begin
        if (rst) begin
            fill_req_valid <= 1'b0;
        end else if (fill_req_valid) begin
            fill_req_valid <= !fill_req_ready;
        end else begin
            fill_req_valid <= request_next_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (request_load) begin
            fill_req_addr <= {address[request_mr], 1'b0, forward[request_mr], !forward[request_mr]};
        end
    end

    // order list and pointers
    logic [2:0] push_position;

    assign push_position = order_count - {2'd0, wake_go};

    always_ff @(posedge clk) begin
        if (rst) begin
            order_count <= '0;
            request_pointer <= '0;
            response_pointer <= '0;
        end else begin
            order_count <= order_count + {2'd0, allocate} - {2'd0, wake_go};
            request_pointer <= request_pointer + {2'd0, request_load} - {2'd0, wake_go};
            response_pointer <= response_pointer + {2'd0, response_valid} - {2'd0, wake_go};
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            if (allocate && (push_position == 3'(k))) begin
                order[k] <= free_index;
            end else if (wake_go && (k < 3)) begin
                order[k] <= order[(k + 1) % 4];
            end
        end
    end

    // register state
    logic [3:0] release_now;

    for (genvar m = 0; m < 4; m++) begin : g_mr
        logic wake_this;
        logic response_this;

        assign wake_this = wake_go && (front == 2'(m));
        assign response_this = response_valid && (response_mr == 2'(m));
        assign release_now[m] = (state[m] == LAST) || ((state[m] == TLB) && tlb_written);

        always_ff @(posedge clk) begin
            if (rst) begin
                state[m] <= FREE;
            end else if (allocate && (free_index == 2'(m))) begin
                state[m] <= WAIT;
            end else if (wake_this) begin
                if (forward[m]) begin
                    state[m] <= front_response[0] ? INSTALL : LAST;
                end else begin
                    state[m] <= front_install ? TLB : LAST;
                end
            end else if (response_this) begin
                state[m] <= HELD;
            end else if ((state[m] == INSTALL) && install_done && (install_done_mr == 2'(m))) begin
                state[m] <= LAST;
            end else if (release_now[m]) begin
                state[m] <= FREE;
            end
        end

        always_ff @(posedge clk) begin
            if (allocate && (free_index == 2'(m))) begin
                forward[m] <= search_forward;
                address[m] <= search_address;
            end
        end

        always_ff @(posedge clk) begin
            if (allocate && (free_index == 2'(m))) begin
                install[m] <= true_miss;
            end else if (true_miss && match[m]) begin
                install[m] <= 1'b1;
            end
        end

        always_ff @(posedge clk) begin
            if (response_this) begin
                response[m] <= response_data;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            mr_freed <= 1'b0;
        end else begin
            mr_freed <= |release_now;
        end
    end

    // install offer
    logic [1:0] install_index;

    always_comb begin
        install_index = 2'd0;
        for (int m = 3; m >= 0; m--) begin
            if (state[m] == INSTALL) begin
                install_index = 2'(m);
            end
        end
    end

    assign install_valid = (state[0] == INSTALL) || (state[1] == INSTALL) || (state[2] == INSTALL) || (state[3] == INSTALL);
    assign install_mr = install_index;
    assign install_object = address[install_index];
    assign install_offset = response[install_index][41:3];

    // status
    always_comb begin
        fills_in_use = '0;
        for (int m = 0; m < 4; m++) begin
            fills_in_use = fills_in_use + {2'd0, !free[m]};
        end
    end

    assign idle = &free;

    // invariants
    always_ff @(posedge clk) begin
        if (!rst) begin
            assert ($countones(match) <= 1)
                else $error("two miss registers for one address");
            assert (!response_valid || ((response_pointer + {2'd0, fill_req_valid}) < request_pointer))
                else $error("fill response with no request outstanding");
            assert (!tlb_load || !tlb_busy_next)
                else $error("page-state install while another is pending");
        end
    end

endmodule
