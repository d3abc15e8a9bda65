// Correction pipeline of the read-barrier unit.
// An issued entry spends one cycle at the forwarding-cache macros (M), one comparing the four tags
// as the read data arrives (C) and one completing (D): a color-only entry or a hit goes to the
// writeback buffer, anything else to the miss registers. Relocated forwarding responses are
// installed by read-modify-write of their set in cycles the lookups leave free, and a flush or
// reset clears the tag macro with a 256-cycle walk.

module rbu_correction (
    input  logic         clk,
    input  logic         rst,

    input  logic [3:0]   good_mask,
    input  logic [17:0]  heap_base,

    // issue from the replay queue
    input  logic         issue_start,
    input  logic         issue_valid,
    input  logic         issue_kill,
    input  logic [1:0]   issue_kind,
    input  logic [38:0]  issue_object,
    input  logic [7:0]   issue_tag,
    input  logic [5:0]   issue_index,
    input  logic         issue_displaced,
    output logic         credit_ok,
    output logic         block_lookup,

    // page-state wake-up
    input  logic         wake_valid,
    input  logic         wake_forward,
    input  logic [20:0]  wake_page,

    // completion
    output logic         done_valid,
    output logic         done_push,
    output logic [1:0]   done_kind,
    output logic [38:0]  done_value,
    output logic [5:0]   done_index,
    output logic         done_displaced,
    output logic         done_release,

    // forwarding install
    input  logic         install_valid,
    input  logic [1:0]   install_mr,
    input  logic [38:0]  install_object,
    input  logic [38:0]  install_offset,
    output logic         install_done,
    output logic [1:0]   install_done_mr,

    // flush walk
    input  logic         walk_fwd,
    input  logic [7:0]   walk_index,

    // writeback port
    output logic         wb_valid,
    input  logic         wb_ready,
    output logic [63:0]  wb_ref,
    output logic [7:0]   wb_tag
);

    localparam logic [1:0] KIND_COLOR  = 2'd0;
    localparam logic [1:0] KIND_LOOKUP = 2'd1;
    localparam logic [1:0] KIND_PAGE   = 2'd2;

    // An issued entry holds a credit from its read cycle until its result leaves the port, five
    // cycles while wb_ready is high, so six credits keep issue going every cycle.
    localparam int WB_SLOTS = 6;
    localparam int FIFO_DEPTH = WB_SLOTS - 1;

    // install engine
    localparam logic [1:0] INSTALL_IDLE       = 2'd0;
    localparam logic [1:0] INSTALL_READ_WAIT  = 2'd1;
    localparam logic [1:0] INSTALL_CAPTURE    = 2'd2;
    localparam logic [1:0] INSTALL_WRITE_WAIT = 2'd3;

    function automatic logic page_kill(input logic [1:0] kind, input logic [20:0] object_page,
                                       input logic valid, input logic forward, input logic [20:0] page);
        page_kill = valid && !forward && (kind == KIND_PAGE) && (object_page == page);
    endfunction

    // M stage
    logic        m_valid;
    logic        m_kill;
    logic [1:0]  m_kind;
    logic [38:0] m_object;
    logic [7:0]  m_tag;
    logic [5:0]  m_index;
    logic        m_displaced;

    always_ff @(posedge clk) begin
        if (rst) begin
            m_valid <= 1'b0;
        end else begin
            m_valid <= issue_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (issue_valid) begin
            m_kill <= issue_kill;
            m_kind <= issue_kind;
            m_object <= issue_object;
            m_tag <= issue_tag;
            m_index <= issue_index;
            m_displaced <= issue_displaced;
        end
    end

    // C stage
    logic        c_valid;
    logic        c_kill;
    logic [1:0]  c_kind;
    logic [38:0] c_object;
    logic [7:0]  c_tag;
    logic [5:0]  c_index;
    logic        c_displaced;

    always_ff @(posedge clk) begin
        if (rst) begin
            c_valid <= 1'b0;
        end else begin
            c_valid <= m_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (m_valid) begin
            c_kill <= m_kill || page_kill(m_kind, m_object[38:18], wake_valid, wake_forward, wake_page);
            c_kind <= m_kind;
            c_object <= m_object;
            c_tag <= m_tag;
            c_index <= m_index;
            c_displaced <= m_displaced;
        end
    end

    // macros
    logic         tag_ce;
    logic         tag_we;
    logic [7:0]   tag_addr;
    logic [127:0] tag_wdata;
    logic [127:0] tag_rdata;
    logic [1:0]   data_ce;
    logic [1:0]   data_we;
    logic [7:0]   data_addr;
    logic [127:0] data_wdata;
    logic [127:0] data_rdata [2];

    rbu_sram_256x128 u_tag (
        .clk   (clk),
        .ce    (tag_ce),
        .we    (tag_we),
        .addr  (tag_addr),
        .wdata (tag_wdata),
        .rdata (tag_rdata)
    );

    rbu_sram_256x128 u_data0 (
        .clk   (clk),
        .ce    (data_ce[0]),
        .we    (data_we[0]),
        .addr  (data_addr),
        .wdata (data_wdata),
        .rdata (data_rdata[0])
    );

    rbu_sram_256x128 u_data1 (
        .clk   (clk),
        .ce    (data_ce[1]),
        .we    (data_we[1]),
        .addr  (data_addr),
        .wdata (data_wdata),
        .rdata (data_rdata[1])
    );

    // install engine state
    logic [1:0]   install_state;
    logic [3:0]   install_wait;
    logic [1:0]   install_mr_q;
    logic [7:0]   install_set;
    logic [30:0]  install_tag;
    logic [38:0]  install_to;
    logic [1:0]   install_way;
    logic [127:0] install_word;
    logic [38:0]  install_partner;
    logic [1:0]   way_counter;

    logic lookup_m;
    logic read_go;
    logic write_go;

    assign lookup_m = m_valid && (m_kind == KIND_LOOKUP);
    assign read_go = (install_state == INSTALL_READ_WAIT) && !lookup_m && !walk_fwd;
    assign write_go = (install_state == INSTALL_WRITE_WAIT) && !lookup_m && !walk_fwd;

    // macro port
    always_comb begin
        tag_ce = walk_fwd || lookup_m || read_go || write_go;
        tag_we = walk_fwd || write_go;
        if (walk_fwd) begin
            tag_addr = walk_index;
        end else if (lookup_m) begin
            tag_addr = m_object[7:0];
        end else begin
            tag_addr = install_set;
        end
        tag_wdata = walk_fwd ? 128'd0 : install_word;

        data_addr = lookup_m ? m_object[7:0] : install_set;
        for (int d = 0; d < 2; d++) begin
            data_we[d] = write_go && (install_way[1] == d[0]);
            data_ce[d] = lookup_m || read_go || data_we[d];
        end
        if (install_way[0]) begin
            data_wdata = {25'd0, install_to, 25'd0, install_partner};
        end else begin
            data_wdata = {25'd0, install_partner, 25'd0, install_to};
        end
    end

    // tag compare, C stage
    logic [3:0]  way_hit;
    logic [3:0]  way_first;
    logic        hit;
    logic [38:0] way_data [4];
    logic [38:0] hit_data;

    assign way_data[0] = data_rdata[0][38:0];
    assign way_data[1] = data_rdata[0][102:64];
    assign way_data[2] = data_rdata[1][38:0];
    assign way_data[3] = data_rdata[1][102:64];

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            way_hit[w] = tag_rdata[32 * w + 31] && (tag_rdata[32 * w +: 31] == c_object[38:8]);
        end
        way_first[0] = way_hit[0];
        way_first[1] = way_hit[1] && !way_hit[0];
        way_first[2] = way_hit[2] && !(|way_hit[1:0]);
        way_first[3] = way_hit[3] && !(|way_hit[2:0]);
        hit = |way_hit;
        hit_data = '0;
        for (int w = 0; w < 4; w++) begin
            if (way_first[w]) begin
                hit_data = hit_data | way_data[w];
            end
        end
    end

    // D stage
    logic        d_valid;
    logic        d_kill;
    logic        d_push;
    logic [1:0]  d_kind;
    logic [38:0] d_value;
    logic [7:0]  d_tag;
    logic [5:0]  d_index;
    logic        d_displaced;
    logic        c_hit_lookup;

    assign c_hit_lookup = (c_kind == KIND_LOOKUP) && hit;

    always_ff @(posedge clk) begin
        if (rst) begin
            d_valid <= 1'b0;
        end else begin
            d_valid <= c_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (c_valid) begin
            d_kill <= c_kill || page_kill(c_kind, c_object[38:18], wake_valid, wake_forward, wake_page);
            d_push <= (c_kind == KIND_COLOR) || c_hit_lookup;
            d_kind <= c_kind;
            d_value <= c_hit_lookup ? hit_data : c_object;
            d_tag <= c_tag;
            d_index <= c_index;
            d_displaced <= c_displaced;
        end
    end

    assign done_valid = d_valid && !d_kill;
    assign done_push = d_push;
    assign done_kind = d_kind;
    assign done_value = d_value;
    assign done_index = d_index;
    assign done_displaced = d_displaced;

    logic push;

    assign push = done_valid && d_push;
    assign done_release = push;

    // install engine
    logic [3:0]  set_valid;
    logic [1:0]  free_way;
    logic [1:0]  chosen_way;
    logic        install_waiting;

    assign install_waiting = (install_state == INSTALL_READ_WAIT) || (install_state == INSTALL_WRITE_WAIT);

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            set_valid[w] = tag_rdata[32 * w + 31];
        end
        if (!set_valid[0]) begin
            free_way = 2'd0;
        end else if (!set_valid[1]) begin
            free_way = 2'd1;
        end else if (!set_valid[2]) begin
            free_way = 2'd2;
        end else begin
            free_way = 2'd3;
        end
        chosen_way = (&set_valid) ? way_counter : free_way;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            install_state <= INSTALL_IDLE;
            install_wait <= '0;
            block_lookup <= 1'b0;
            way_counter <= '0;
        end else begin
            way_counter <= way_counter + 2'd1;
            case (install_state)
                INSTALL_IDLE: begin
                    if (install_valid) begin
                        install_state <= INSTALL_READ_WAIT;
                    end
                end
                INSTALL_READ_WAIT: begin
                    if (read_go) begin
                        install_state <= INSTALL_CAPTURE;
                    end
                end
                INSTALL_CAPTURE: begin
                    install_state <= INSTALL_WRITE_WAIT;
                end
                default: begin
                    if (write_go) begin
                        install_state <= INSTALL_IDLE;
                    end
                end
            endcase

            // An access that has waited five cycles stops lookup issue, so the M stage is free of
            // lookups by the eighth cycle of waiting.
            if (install_waiting && !read_go && !write_go) begin
                install_wait <= install_wait + {3'd0, (install_wait != 4'd15)};
                block_lookup <= install_wait >= 4'd5;
            end else begin
                install_wait <= '0;
                block_lookup <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if ((install_state == INSTALL_IDLE) && install_valid) begin
            install_mr_q <= install_mr;
            install_set <= install_object[7:0];
            install_tag <= install_object[38:8];
            install_to <= install_offset;
        end
    end

    // merge the new way
    always_ff @(posedge clk) begin
        if (install_state == INSTALL_CAPTURE) begin
            install_way <= chosen_way;
            for (int w = 0; w < 4; w++) begin
                if (chosen_way == w[1:0]) begin
                    install_word[32 * w +: 32] <= {1'b1, install_tag};
                end else begin
                    install_word[32 * w +: 32] <= tag_rdata[32 * w +: 32];
                end
            end
            case (chosen_way)
                2'd0:    install_partner <= data_rdata[0][102:64];
                2'd1:    install_partner <= data_rdata[0][38:0];
                2'd2:    install_partner <= data_rdata[1][102:64];
                default: install_partner <= data_rdata[1][38:0];
            endcase
        end
    end

    assign install_done = write_go;
    assign install_done_mr = install_mr_q;

    // credits for results in flight
    logic [2:0] credits_used;
    logic [2:0] credits_next;
    logic       credit_return_done;
    logic       credit_return_port;

    assign credit_return_done = d_valid && !push;
    assign credit_return_port = wb_valid && wb_ready;
    assign credits_next = credits_used + {2'd0, issue_start}
                          - {2'd0, credit_return_done} - {2'd0, credit_return_port};

    always_ff @(posedge clk) begin
        if (rst) begin
            credits_used <= '0;
            credit_ok <= 1'b1;
        end else begin
            credits_used <= credits_next;
            credit_ok <= credits_next < 3'(WB_SLOTS);
        end
    end

    // writeback buffer
    logic [68:0] fifo [FIFO_DEPTH];
    logic [2:0]  fifo_read;
    logic [2:0]  fifo_write;
    logic [2:0]  fifo_count;
    logic [68:0] result;
    logic        out_load;
    logic        fifo_pop;
    logic        fifo_push;

    function automatic logic [2:0] fifo_next(input logic [2:0] pointer);
        fifo_next = (pointer == 3'(FIFO_DEPTH - 1)) ? 3'd0 : pointer + 3'd1;
    endfunction

    assign result = {good_mask, heap_base, d_value, d_tag};
    assign out_load = !wb_valid || wb_ready;
    assign fifo_pop = out_load && (fifo_count != 3'd0);
    assign fifo_push = push && !(out_load && (fifo_count == 3'd0));

    always_ff @(posedge clk) begin
        if (rst) begin
            wb_valid <= 1'b0;
            fifo_read <= '0;
            fifo_write <= '0;
            fifo_count <= '0;
        end else begin
            if (out_load) begin
                wb_valid <= (fifo_count != 3'd0) || push;
            end
            if (fifo_pop) begin
                fifo_read <= fifo_next(fifo_read);
            end
            if (fifo_push) begin
                fifo_write <= fifo_next(fifo_write);
            end
            fifo_count <= fifo_count + {2'd0, fifo_push} - {2'd0, fifo_pop};
        end
    end

    always_ff @(posedge clk) begin
        if (fifo_push) begin
            fifo[fifo_write] <= result;
        end
    end

    logic [68:0] out_next;

    assign out_next = (fifo_count != 3'd0) ? fifo[fifo_read] : result;

    always_ff @(posedge clk) begin
        if (out_load && ((fifo_count != 3'd0) || push)) begin
            wb_ref <= {out_next[68:8], 3'b000};
            wb_tag <= out_next[7:0];
        end
    end

    // invariants
    logic [3:0] install_duplicate;

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            install_duplicate[w] = tag_rdata[32 * w + 31] && (tag_rdata[32 * w +: 31] == install_tag);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(fifo_push && (fifo_count == 3'(FIFO_DEPTH)) && !fifo_pop))
                else $error("writeback buffer overflow");
            assert (!(c_valid && (c_kind == KIND_LOOKUP)) || ($countones(way_hit) <= 1))
                else $error("forwarding cache holds an object twice in one set");
            assert ((install_state != INSTALL_CAPTURE) || (install_duplicate == 4'd0))
                else $error("forwarding install of an object already in its set");
        end
    end

endmodule
