// Replay queue of the read-barrier unit.
// Failing references are written here in their cycle 3, up to four a cycle, into slots taken from a
// free list whose first four indexes are kept in registers. Each cycle the oldest ready entry is
// selected (age matrix, registered one-hot) and read out in the next cycle for the correction
// pipeline. Entries waiting on a miss register are woken by the registered response broadcast, and
// entries that end in a trap are offered one at a time as the late trap.

module rbu_replay_queue #(
    parameter int REPLAY_DEPTH = 41
) (
    input  logic              clk,
    input  logic              rst,

    // granted entries, cycle 3
    input  logic [3:0]        enq_valid,
    input  logic [3:0][38:0]  enq_object,
    input  logic [3:0][7:0]   enq_tag,
    input  logic [3:0][1:0]   enq_kind,
    input  logic [3:0]        enq_displaced,

    // pending TLB write
    input  logic              pending_valid,
    input  logic [20:0]       pending_page,
    input  logic              pending_relocating,
    input  logic [1:0]        pending_class,

    // admission and status
    input  logic              busy_next,
    output logic              admit,
    output logic [6:0]        occupancy,
    output logic              empty,

    // issue
    input  logic              credit_ok,
    input  logic              block_lookup,
    output logic              issue_start,
    output logic              issue_valid,
    output logic              issue_kill,
    output logic [1:0]        issue_kind,
    output logic [38:0]       issue_object,
    output logic [7:0]        issue_tag,
    output logic [5:0]        issue_index,
    output logic              issue_displaced,

    // completion
    input  logic              done_valid,
    input  logic              done_release,
    input  logic [1:0]        done_kind,
    input  logic [20:0]       done_page,
    input  logic [5:0]        done_index,
    input  logic              search_wait,
    input  logic              search_take,
    input  logic              search_full,
    input  logic [1:0]        search_mr,
    input  logic [41:0]       search_response,

    // wake-up broadcast
    input  logic              wake_valid,
    input  logic              wake_forward,
    input  logic [1:0]        wake_mr,
    input  logic [20:0]       wake_page,
    input  logic [41:0]       wake_response,
    input  logic              mr_freed,

    // late trap
    output logic              late_valid,
    output logic [7:0]        late_tag,
    input  logic              late_taken
);

    localparam int N = REPLAY_DEPTH;

    // entry states
    localparam logic [3:0] FREE         = 4'd0;
    localparam logic [3:0] COLOR        = 4'd1;
    localparam logic [3:0] LOOKUP       = 4'd2;
    localparam logic [3:0] PAGE         = 4'd3;
    localparam logic [3:0] PAGE_WAIT    = 4'd4;
    localparam logic [3:0] FWD_WAIT     = 4'd5;
    localparam logic [3:0] NO_MR_PAGE   = 4'd6;
    localparam logic [3:0] NO_MR_LOOKUP = 4'd7;
    localparam logic [3:0] TRAP         = 4'd8;

    // operation kinds, as enq_kind
    localparam logic [1:0] KIND_COLOR  = 2'd0;
    localparam logic [1:0] KIND_LOOKUP = 2'd1;
    localparam logic [1:0] KIND_PAGE   = 2'd2;

    // state from a page-state answer
    function automatic logic [3:0] page_answer(input logic [1:0] page_class, input logic relocating);
        if (page_class == 2'd0) begin
            page_answer = TRAP;
        end else if (relocating) begin
            page_answer = LOOKUP;
        end else begin
            page_answer = COLOR;
        end
    endfunction

    // state from a fill response
    function automatic logic [3:0] response_state(input logic forward, input logic [2:0] response);
        if (forward) begin
            response_state = response[0] ? COLOR : TRAP;
        end else begin
            response_state = page_answer(response[1:0], response[2]);
        end
    endfunction

    // entry storage
    logic [3:0]  state     [N];
    logic        issued    [N];
    logic [38:0] object    [N];
    logic [7:0]  tag       [N];
    logic [1:0]  mr        [N];
    logic        displaced [N];

    // free list
    logic [5:0]   ring [N];
    logic [N-1:0] head;
    logic [N-1:0] tail;
    logic [5:0]   window [4];
    logic [3:0]   window_lower [4];
    logic [N-1:0] window_hot [4];
    logic [6:0]   used;

    // lane slots
    logic [2:0] alloc_count;
    logic [1:0] lane_rank [4];
    logic [3:0] lane_pick [4];
    logic [5:0] lane_slot [4];
    logic [3:0] lane_state [4];

    always_comb begin
        alloc_count = 3'd0;
        for (int j = 0; j < 4; j++) begin
            lane_rank[j] = alloc_count[1:0];
            alloc_count = alloc_count + {2'b00, enq_valid[j]};
        end
    end

    for (genvar j = 0; j < 4; j++) begin : g_lane
        logic page_match;

        assign page_match = pending_valid && (enq_object[j][38:18] == pending_page);

        always_comb begin
            if (enq_kind[j] == KIND_COLOR) begin
                lane_state[j] = COLOR;
            end else if (enq_kind[j] == KIND_LOOKUP) begin
                lane_state[j] = LOOKUP;
            end else if (page_match) begin
                lane_state[j] = page_answer(pending_class, pending_relocating);
            end else begin
                lane_state[j] = PAGE;
            end
        end
    end

    // per-entry events
    logic [N-1:0] alloc;
    logic [3:0]   alloc_lane [N];
    logic [N-1:0] release_push;
    logic [N-1:0] release_late;
    logic [N-1:0] commit;
    logic [N-1:0] wake_page_hit;
    logic [N-1:0] wake_forward_hit;
    logic [N-1:0] ready;
    logic [N-1:0] trap_free;

    logic [N-1:0] select;
    logic [N-1:0] select_q;
    logic         kill_q;

    logic         push_release;
    logic [5:0]   push_release_index;
    logic         late_index_valid;
    logic [5:0]   late_index;
    logic         late_release;
    logic [5:0]   late_release_index;

    logic [3:0]   commit_state;
    logic [3:0]   wake_state;
    logic [38:0]  commit_object;

    // The search outcome is registered and applied to the entry one cycle later, so the path from
    // the correction pipeline into the entries stays short. An operation whose page is woken in the
    // search cycle is dropped here, since the wake-up has already given the entry its state.
    logic        commit_valid;
    logic [5:0]  commit_index;
    logic        commit_forward;
    logic        commit_take;
    logic        commit_wait;
    logic [1:0]  commit_mr;
    logic [41:0] commit_response;
    logic        search_killed;
    logic        woken_now;
    logic        commit_relocated;

    assign search_killed = wake_valid && !wake_forward && (done_kind == KIND_PAGE) && (done_page == wake_page);

    always_ff @(posedge clk) begin
        if (rst) begin
            commit_valid <= 1'b0;
        end else begin
            commit_valid <= done_valid && !done_release && !search_killed;
        end
    end

    always_ff @(posedge clk) begin
        if (done_valid && !done_release) begin
            commit_index <= done_index;
            commit_forward <= (done_kind == KIND_LOOKUP);
            commit_take <= search_take;
            commit_wait <= search_wait;
            commit_mr <= search_mr;
            commit_response <= search_response;
        end
    end

    // A register joined in the search cycle may be woken in this one.
    assign woken_now = commit_wait && wake_valid && (wake_mr == commit_mr) && (wake_forward == commit_forward);

    always_comb begin
        if (commit_take) begin
            commit_state = response_state(commit_forward, commit_response[2:0]);
        end else if (woken_now) begin
            commit_state = response_state(commit_forward, wake_response[2:0]);
        end else if (commit_wait) begin
            commit_state = commit_forward ? FWD_WAIT : PAGE_WAIT;
        end else if (mr_freed) begin
            commit_state = commit_forward ? LOOKUP : PAGE;
        end else begin
            commit_state = commit_forward ? NO_MR_LOOKUP : NO_MR_PAGE;
        end
    end

    assign commit_relocated = commit_forward
                              && ((commit_take && commit_response[0]) || (woken_now && wake_response[0]));
    assign commit_object = commit_take ? commit_response[41:3] : wake_response[41:3];

    assign wake_state = response_state(wake_forward, wake_response[2:0]);

    for (genvar i = 0; i < N; i++) begin : g_entry
        logic       page_waiting;
        logic       page_pending;
        logic [3:0] lane_new_state;
        logic [38:0] lane_object;
        logic [7:0] lane_tag;
        logic       lane_displaced;

        // writing lane, one-hot
        always_comb begin
            for (int j = 0; j < 4; j++) begin
                alloc_lane[i][j] = |(lane_pick[j] & {window_hot[3][i], window_hot[2][i], window_hot[1][i], window_hot[0][i]});
            end
        end

        assign alloc[i] = |alloc_lane[i];

        always_comb begin
            lane_new_state = '0;
            lane_object = '0;
            lane_tag = '0;
            lane_displaced = 1'b0;
            for (int j = 0; j < 4; j++) begin
                if (alloc_lane[i][j]) begin
                    lane_new_state = lane_new_state | lane_state[j];
                    lane_object = lane_object | enq_object[j];
                    lane_tag = lane_tag | enq_tag[j];
                    lane_displaced = lane_displaced | enq_displaced[j];
                end
            end
        end

        assign release_push[i] = push_release && (push_release_index == 6'(i));
        assign release_late[i] = late_release && (late_release_index == 6'(i));
        assign commit[i] = commit_valid && (commit_index == 6'(i));

        // wake-up compare
        assign page_waiting = (state[i] == PAGE_WAIT) && (mr[i] == wake_mr);
        assign page_pending = (state[i] == PAGE) || (state[i] == PAGE_WAIT) || (state[i] == NO_MR_PAGE);
        assign wake_page_hit[i] = wake_valid && !wake_forward
                                  && (page_waiting || (page_pending && (object[i][38:18] == wake_page)));
        assign wake_forward_hit[i] = wake_valid && wake_forward && (state[i] == FWD_WAIT) && (mr[i] == wake_mr);

        assign ready[i] = !issued[i]
                          && ((state[i] == COLOR) || (state[i] == PAGE) || ((state[i] == LOOKUP) && !block_lookup));

        assign trap_free[i] = (state[i] == TRAP)
                              && !(late_index_valid && (late_index == 6'(i)))
                              && !(late_release && (late_release_index == 6'(i)));

        // state
        always_ff @(posedge clk) begin
            if (rst) begin
                state[i] <= FREE;
            end else if (alloc[i]) begin
                state[i] <= lane_new_state;
            end else if (release_push[i] || release_late[i]) begin
                state[i] <= FREE;
            end else if (commit[i]) begin
                state[i] <= commit_state;
            end else if (wake_page_hit[i] || wake_forward_hit[i]) begin
                state[i] <= wake_state;
            end else if (mr_freed && (state[i] == NO_MR_PAGE)) begin
                state[i] <= PAGE;
            end else if (mr_freed && (state[i] == NO_MR_LOOKUP)) begin
                state[i] <= LOOKUP;
            end
        end

        // A wake-up clears the issued flag before a select can set it, so an entry woken in its
        // select cycle becomes ready again in its new state and the selected operation is killed.
        always_ff @(posedge clk) begin
            if (rst) begin
                issued[i] <= 1'b0;
            end else if (alloc[i] || commit[i] || wake_page_hit[i]) begin
                issued[i] <= 1'b0;
            end else if (select[i]) begin
                issued[i] <= 1'b1;
            end
        end

        // data fields
        always_ff @(posedge clk) begin
            if (alloc[i]) begin
                object[i] <= lane_object;
            end else if (wake_forward_hit[i] && wake_response[0]) begin
                object[i] <= wake_response[41:3];
            end else if (commit[i] && commit_relocated) begin
                object[i] <= commit_object;
            end
        end

        always_ff @(posedge clk) begin
            if (alloc[i]) begin
                tag[i] <= lane_tag;
                displaced[i] <= lane_displaced;
            end
        end

        always_ff @(posedge clk) begin
            if (commit[i] && commit_wait) begin
                mr[i] <= commit_mr;
            end
        end
    end

    // age matrix
    // older[y][x] is set when entry x was written before entry y.
    logic [N-1:0] older [N];

    for (genvar y = 0; y < N; y++) begin : g_age_row
        for (genvar x = 0; x < N; x++) begin : g_age
            if (x < y) begin : g_pair
                logic x_first;

                // Lanes of one group take their slots in ascending index order, so when both are
                // written together the lower index, x, is the older.
                always_ff @(posedge clk) begin
                    if (alloc[x] || alloc[y]) begin
                        x_first <= alloc[y];
                    end
                end

                assign older[y][x] = x_first;
                assign older[x][y] = !x_first;
            end else if (x == y) begin : g_self
                assign older[y][x] = 1'b0;
            end
        end
    end

    // oldest ready entry
    for (genvar i = 0; i < N; i++) begin : g_select
        assign select[i] = credit_ok && ready[i] && !(|(ready & older[i]));
    end

    assign issue_start = credit_ok && (|ready);

    always_ff @(posedge clk) begin
        if (rst) begin
            issue_valid <= 1'b0;
        end else begin
            issue_valid <= issue_start;
        end
    end

    always_ff @(posedge clk) begin
        select_q <= select;
        kill_q <= |(select & wake_page_hit);
    end

    // read of the selected entry
    always_comb begin
        issue_kill = kill_q || (|(select_q & wake_page_hit));
        issue_kind = KIND_COLOR;
        issue_object = '0;
        issue_tag = '0;
        issue_index = '0;
        issue_displaced = 1'b0;
        for (int i = 0; i < N; i++) begin
            if (select_q[i]) begin
                issue_kind = issue_kind | ((state[i] == LOOKUP) ? KIND_LOOKUP : 2'd0)
                                        | ((state[i] == PAGE) ? KIND_PAGE : 2'd0);
                issue_object = issue_object | object[i];
                issue_tag = issue_tag | tag[i];
                issue_index = issue_index | i[5:0];
                issue_displaced = issue_displaced | displaced[i];
            end
        end
    end

    // late trap offer
    function automatic logic [N-1:0] lowest_one(input logic [N-1:0] value);
        logic [N-1:0] below;
        below = value << 1;
        for (int step = 1; step < N; step = step * 2) begin
            below = below | (below << step);
        end
        lowest_one = value & ~below;
    endfunction

    logic [N-1:0] trap_pick;
    logic         trap_found;
    logic [5:0]   trap_index;
    logic [7:0]   trap_tag;

    assign trap_pick = lowest_one(trap_free);
    assign trap_found = |trap_free;

    always_comb begin
        trap_index = '0;
        trap_tag = '0;
        for (int i = 0; i < N; i++) begin
            if (trap_pick[i]) begin
                trap_index = trap_index | i[5:0];
                trap_tag = trap_tag | tag[i];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            late_index_valid <= 1'b0;
        end else if (!late_index_valid || late_taken) begin
            late_index_valid <= trap_found;
        end
    end

    always_ff @(posedge clk) begin
        if (!late_index_valid || late_taken) begin
            late_index <= trap_index;
            late_tag <= trap_tag;
        end
    end

    assign late_valid = late_index_valid;

    // The taken entry is released one cycle later to keep late_taken out of the count and free list.
    always_ff @(posedge clk) begin
        if (rst) begin
            late_release <= 1'b0;
        end else begin
            late_release <= late_index_valid && late_taken;
        end
    end

    always_ff @(posedge clk) begin
        if (late_index_valid && late_taken) begin
            late_release_index <= late_index;
        end
    end

    // An entry whose result entered the writeback buffer is released one cycle later, so that the
    // free list and the count see only registered events.
    always_ff @(posedge clk) begin
        if (rst) begin
            push_release <= 1'b0;
        end else begin
            push_release <= done_valid && done_release;
        end
    end

    always_ff @(posedge clk) begin
        if (done_valid && done_release) begin
            push_release_index <= done_index;
        end
    end

    // free list
    logic [1:0]   push_count;
    logic [N-1:0] head_next;
    logic [N-1:0] tail_next;

    assign push_count = {1'b0, push_release} + {1'b0, late_release};

    function automatic logic [N-1:0] rotate(input logic [N-1:0] value, input int amount);
        rotate = (value << amount) | (value >> (N - amount));
    endfunction

    always_comb begin
        case (alloc_count)
            3'd1:    head_next = rotate(head, 1);
            3'd2:    head_next = rotate(head, 2);
            3'd3:    head_next = rotate(head, 3);
            3'd4:    head_next = rotate(head, 4);
            default: head_next = head;
        endcase
        case (push_count)
            2'd1:    tail_next = rotate(tail, 1);
            2'd2:    tail_next = rotate(tail, 2);
            default: tail_next = tail;
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            head <= N'(1);
            tail <= N'(1);
        end else begin
            head <= head_next;
            tail <= tail_next;
        end
    end

    for (genvar i = 0; i < N; i++) begin : g_ring
        localparam int PREVIOUS = (i + N - 1) % N;

        always_ff @(posedge clk) begin
            if (rst) begin
                ring[i] <= 6'(i);
            end else if (tail[i] && push_release) begin
                ring[i] <= push_release_index;
            end else if (tail[i] && late_release) begin
                ring[i] <= late_release_index;
            end else if (tail[PREVIOUS] && push_release && late_release) begin
                ring[i] <= late_release_index;
            end
        end
    end

    // The window holds ring[head .. head+3] after this cycle's allocation, and which of its values
    // are lower than which. Its slots may be stale while fewer than eight entries are free, but then
    // no group is admitted.
    logic [5:0] window_next [4];

    for (genvar k = 0; k < 4; k++) begin : g_window
        logic [N-1:0] position;

        assign position = rotate(head_next, k);

        always_comb begin
            window_next[k] = '0;
            for (int i = 0; i < N; i++) begin
                if (position[i]) begin
                    window_next[k] = window_next[k] | ring[i];
                end
            end
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                window[k] <= 6'(k);
            end else begin
                window[k] <= window_next[k];
            end
        end

        always_ff @(posedge clk) begin
            for (int other = 0; other < 4; other++) begin
                window_lower[k][other] <= window_next[k] < window_next[other];
            end
        end
    end

    // A group of n lanes takes the first n window slots, handed out in ascending index order so
    // that the age matrix can order a group by index alone. Each lane picks its window position,
    // and the positions are decoded once, so no entry compares a slot number.
    always_comb begin
        for (int j = 0; j < 4; j++) begin
            lane_pick[j] = '0;
            for (int count = 1; count < 5; count++) begin
                for (int k = 0; k < count; k++) begin
                    logic [1:0] rank;
                    rank = '0;
                    for (int other = 0; other < count; other++) begin
                        rank = rank + {1'b0, window_lower[other][k]};
                    end
                    if (enq_valid[j] && (alloc_count == 3'(count)) && (rank == lane_rank[j])) begin
                        lane_pick[j][k] = 1'b1;
                    end
                end
            end
            lane_slot[j] = '0;
            for (int k = 0; k < 4; k++) begin
                if (lane_pick[j][k]) begin
                    lane_slot[j] = lane_slot[j] | window[k];
                end
            end
        end
        for (int k = 0; k < 4; k++) begin
            for (int i = 0; i < N; i++) begin
                window_hot[k][i] = (window[k] == 6'(i));
            end
        end
    end

    // occupancy and admission
    logic [6:0] used_next;

    assign used_next = used + {4'd0, alloc_count} - {5'd0, push_count};

    always_ff @(posedge clk) begin
        if (rst) begin
            used <= '0;
            admit <= 1'b0;
        end else begin
            used <= used_next;
            admit <= (used_next <= 7'(N - 8)) && !busy_next;
        end
    end

    assign occupancy = used;
    assign empty = (used == 7'd0);

    // invariants
    always_ff @(posedge clk) begin
        if (!rst) begin
            assert ({4'd0, alloc_count} <= 7'(N) - used)
                else $error("replay queue overflow");
            for (int j = 0; j < 4; j++) begin
                for (int k = j + 1; k < 4; k++) begin
                    assert (!(enq_valid[j] && enq_valid[k]) || (lane_slot[j] < lane_slot[k]))
                        else $error("replay queue group written out of index order");
                end
            end
            for (int i = 0; i < N; i++) begin
                assert (!alloc[i] || (state[i] == FREE))
                    else $error("replay queue slot reused while in use");
                assert (!(release_push[i] || commit[i]) || issued[i])
                    else $error("replay queue completion of an entry that was not issued");
                assert (!(done_valid && !done_release && (done_index == 6'(i)))
                        || ($countones({search_wait, search_take, search_full}) == 1))
                    else $error("miss register search gave no single outcome");
            end
        end
    end

endmodule
