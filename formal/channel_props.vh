// Return buffer properties

`ifdef FORMAL
    // model the controller, which sends a read beat only against a credit it holds
    reg       past_valid = 1'b0;
    reg [3:0] controller_credits;

    always @(posedge clk) begin
        past_valid <= 1'b1;
        if (!rst_n) begin
            controller_credits <= 4'd0;
        end else begin
            controller_credits <= controller_credits + {3'd0, ch_rcredit} - {3'd0, ch_rvalid};
        end
    end

    always @(*) begin
        if (!past_valid) assume (!rst_n);
        if (!rst_n || controller_credits == 4'd0) assume (!ch_rvalid);
        assume (!queue_valid && !beat_valid && !wcredit_take);
        assume (!ch_cmd_credit && !ch_wcredit && !ch_bvalid);
    end

    // keep the controller's tags unique and a port's head on its beat until that beat bids
    // A port's head moves only when its head beat leaves the port, and a head-slot beat in
    // this buffer leaves only through its own bid.
    integer u;

    always @(*) begin
        for (u = 0; u < ENTRIES; u = u + 1) begin
            if (rst_n && ch_rvalid && entry_valid[u]) assume (ch_rtag != {entry_port[u*3 +: 3], entry_slot[u*7 +: 7]});
        end
    end

    reg [ENTRIES-1:0] head_kept;

    always @(posedge clk) begin
        if (!rst_n) begin
            head_kept <= {ENTRIES{1'b0}};
        end else begin
            head_kept <= entry_valid & candidate_head & ~head_release;
        end
    end

    always @(*) begin
        if (past_valid && rst_n) assume ((head_kept & ~candidate_head) == {ENTRIES{1'b0}});
    end

    // count busy entries one bit wider than busy_count, so a wrap shows
    integer k;
    reg [3:0] busy_wide;

    always @(*) begin
        busy_wide = 4'd0;
        for (k = 0; k < ENTRIES; k = k + 1) begin
            busy_wide = busy_wide + {3'd0, entry_valid[k] | bid_entry[k]};
        end
    end

    // count the passes that each waiting head-slot beat has seen
    reg [ENTRIES-1:0] waiting;
    reg [2:0]         passes_seen [0:ENTRIES-1];

    always @(*) begin
        waiting = candidate & candidate_head & ~entry_new;
    end

    genvar n;
    generate
        for (n = 0; n < ENTRIES; n = n + 1) begin : g_passes
            always @(posedge clk) begin
                if (!rst_n || !waiting[n]) begin
                    passes_seen[n] <= 3'd0;
                end else if (head_new && passes_seen[n] != 3'd7) begin
                    passes_seen[n] <= passes_seen[n] + 3'd1;
                end
            end

            always @(*) begin
                if (past_valid && rst_n) begin
                    assert (passes_seen[n] <= pass_count);
                end
            end
        end
    endgenerate

    // count the cycles that a new head beat waits for its bid
    reg [ENTRIES-1:0] head_late;
    reg [2:0]         head_wait [0:ENTRIES-1];

    generate
        for (n = 0; n < ENTRIES; n = n + 1) begin : g_head_wait
            always @(posedge clk) begin
                if (!rst_n || choice[n]) begin
                    head_late[n] <= 1'b0;
                    head_wait[n] <= 3'd0;
                end else if (entry_new[n] && candidate_head[n]) begin
                    head_late[n] <= 1'b1;
                    head_wait[n] <= 3'd1;
                end else if (head_late[n] && head_wait[n] != 3'd7) begin
                    head_wait[n] <= head_wait[n] + 3'd1;
                end
            end

            always @(*) begin
                if (past_valid && rst_n) begin
                    assert (head_wait[n] <= 3'd3);
                    if (head_late[n]) assert (entry_valid[n] && candidate[n] && candidate_head[n] && !entry_new[n]);
                end
            end
        end
    endgenerate

    // check the credit rule and the bid choice
    always @(*) begin
        if (past_valid && rst_n) begin
            assert (!(ch_rvalid && target == {ENTRIES{1'b0}}));
            assert (controller_credits <= CREDITS);
            assert ({1'b0, credits_out} == controller_credits + {3'd0, ch_rcredit});
            assert ({1'b0, credits_out} + busy_wide <= ENTRIES);
            assert ((entry_new & ~candidate) == {ENTRIES{1'b0}});
            assert ((target & (entry_valid | bid_entry)) == {ENTRIES{1'b0}});
            assert ($onehot0(choice));
            assert ($onehot0(target));
            assert (pass_count <= PASS_LIMIT);
            assert (new_first_off == (pass_count == PASS_LIMIT));
            if (|(entry_new & candidate_head) && !new_first_off) begin
                assert (choice == (entry_new & candidate_head));
            end
            if (new_first_off && |waiting) begin
                assert ((choice & entry_new) == {ENTRIES{1'b0}});
            end
        end
    end

    // hold the pipeline and age invariants that induction needs
    integer a, b, c;

    always @(*) begin
        if (past_valid && rst_n) begin
            assert (startup_count <= 4'd9);
            if (startup_count < 4'd9) assert (!ch_rcredit);
            if (startup_count < 4'd8) assert (credits_out == 3'd0 && entry_valid == 0 && bid_entry == 0);
            assert ($onehot0(bid_entry) && $onehot0(return_entry) && $onehot0(result_entry));
            assert (bid_valid == |bid_entry);
            assert (entry_pending == ((bid_head ? 0 : bid_entry) | (return_head ? 0 : return_entry) | (result_head ? 0 : result_entry)));
            assert ((entry_pending & ~entry_valid) == 0);
            if (bid_head) assert ((bid_entry & entry_valid) == 0);
            if (!bid_head && bid_entry != 0) assert (bid_entry != return_entry && bid_entry != result_entry);
            if (!return_head && return_entry != 0) assert (return_entry != result_entry);
            for (a = 0; a < ENTRIES; a = a + 1) begin
                for (b = 0; b < ENTRIES; b = b + 1) begin
                    if (a != b && entry_valid[a] && entry_valid[b]) begin
                        assert (entry_older[a*ENTRIES + b] != entry_older[b*ENTRIES + a]);
                        for (c = 0; c < ENTRIES; c = c + 1) begin
                            if (c != a && c != b && entry_valid[c] && entry_older[a*ENTRIES + b] && entry_older[b*ENTRIES + c]) begin
                                assert (entry_older[a*ENTRIES + c]);
                            end
                        end
                    end
                end
            end
        end
    end

    // reach the room limit, a full buffer, an overtake and the pass limit
    always @(*) begin
        if (past_valid && rst_n) begin
            cover (credits_out != CREDITS && {1'b0, credits_out} + busy_wide == ENTRIES);
            cover (busy_wide == ENTRIES);
            cover (head_new && |waiting);
            cover (new_first_off && |waiting);
        end
    end
`endif
