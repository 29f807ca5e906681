// Channel link and queues

module hc_channel (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // command from the request crossbar
    input  wire         queue_valid,
    output reg          queue_ready,
    input  wire         queue_write,
    input  wire [32:0]  queue_addr,
    input  wire [1:0]   queue_len,
    input  wire [9:0]   queue_tag,

    // beats from the write-data crossbar
    output wire         wcredit_ready,
    input  wire         wcredit_take,
    input  wire         beat_valid,
    input  wire [127:0] beat_data,
    input  wire [15:0]  beat_strb,
    input  wire         beat_last,
    input  wire [9:0]   beat_tag,

    // read return to the response crossbar
    input  wire [55:0]  head_copy,
    output reg          bid_valid,
    output reg  [2:0]   bid_port,
    output reg          bid_head,
    output reg  [6:0]   return_slot,
    output reg  [127:0] return_data,
    output reg  [1:0]   return_resp,
    input  wire         bid_taken,

    // write acknowledgements
    output reg          ack_valid,
    output reg  [9:0]   ack_tag,
    output reg  [1:0]   ack_resp,

    // channel link
    output reg          ch_cmd_valid,
    output reg          ch_cmd_write,
    output reg  [32:0]  ch_cmd_addr,
    output reg  [1:0]   ch_cmd_len,
    output reg  [9:0]   ch_cmd_tag,
    input  wire         ch_cmd_credit,
    output reg          ch_wvalid,
    output reg  [127:0] ch_wdata,
    output reg  [15:0]  ch_wstrb,
    output reg          ch_wlast,
    output reg  [9:0]   ch_wtag,
    input  wire         ch_wcredit,
    input  wire         ch_rvalid,
    input  wire [127:0] ch_rdata,
    input  wire [1:0]   ch_rresp,
    input  wire [9:0]   ch_rtag,
    output reg          ch_rcredit,
    input  wire         ch_bvalid,
    input  wire [1:0]   ch_bresp,
    input  wire [9:0]   ch_btag
);

    // capture credit pulses
    reg cmd_credit_in;
    reg wcredit_in;

    always @(posedge clk) begin
        if (!rst_n) begin
            cmd_credit_in <= 1'b0;
            wcredit_in <= 1'b0;
        end else begin
            cmd_credit_in <= ch_cmd_credit;
            wcredit_in <= ch_wcredit;
        end
    end

    // track the ingress queue
    // A queue holding 64 words drops queue_ready, so a write never lands on the
    // word that is being fetched.
    reg  [6:0]  queue_count;
    reg  [5:0]  write_pointer;
    reg  [5:0]  read_pointer;
    reg         head_valid;
    reg  [7:0]  cmd_credits;
    wire [63:0] head_word;

    wire credit_available = |cmd_credits;

    // send the fetched head, or bypass the queue while it is empty
    wire queue_empty = (queue_count == 7'd0) & ~head_valid;
    wire accept = queue_valid & queue_ready;
    wire send_head = head_valid & credit_available;
    wire send_bypass = accept & queue_empty & credit_available;
    wire send = send_head | send_bypass;
    wire store = accept & ~send_bypass;
    wire fetch = (queue_count != 7'd0) & (~head_valid | send_head);

    wire [6:0] queue_count_next = queue_count + {6'd0, store} - {6'd0, fetch};

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_count <= 7'd0;
            write_pointer <= 6'd0;
            read_pointer <= 6'd0;
            head_valid <= 1'b0;
            queue_ready <= 1'b0;
            cmd_credits <= 8'd0;
        end else begin
            queue_count <= queue_count_next;
            queue_ready <= ~queue_count_next[6];
            cmd_credits <= cmd_credits + {7'd0, cmd_credit_in} - {7'd0, send};
            if (store) begin
                write_pointer <= write_pointer + 6'd1;
            end
            if (fetch) begin
                read_pointer <= read_pointer + 6'd1;
            end
            if (fetch) begin
                head_valid <= 1'b1;
            end else if (send_head) begin
                head_valid <= 1'b0;
            end
        end
    end

    // gate the queue clocks
    wire queue_write_clk;
    wire queue_read_clk;

    hc_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (store),
        .test_enable (scan_en),
        .gated_clk   (queue_write_clk)
    );

    hc_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (fetch),
        .test_enable (scan_en),
        .gated_clk   (queue_read_clk)
    );

    // store commands in the queue macro
    hc_sram_64x64 u_queue_ram (
        .read_clk      (queue_read_clk),
        .read_enable   (fetch),
        .read_address  (read_pointer),
        .read_data     (head_word),
        .write_clk     (queue_write_clk),
        .write_enable  (store),
        .write_address (write_pointer),
        .write_data    ({18'd0, queue_write, queue_addr, queue_len, queue_tag})
    );

    // load the command link register
    always @(posedge clk) begin
        if (!rst_n) begin
            ch_cmd_valid <= 1'b0;
        end else begin
            ch_cmd_valid <= send;
        end
    end

    // gate the command fields instead of holding them through a mux per bit
    wire cmd_clk;

    hc_clock_gate u_cmd_gate (
        .clk         (clk),
        .enable      (send),
        .test_enable (scan_en),
        .gated_clk   (cmd_clk)
    );

    always @(posedge cmd_clk) begin
        if (send_head) begin
            ch_cmd_write <= head_word[45];
            ch_cmd_addr <= head_word[44:12];
            ch_cmd_len <= head_word[11:10];
            ch_cmd_tag <= head_word[9:0];
        end else begin
            ch_cmd_write <= queue_write;
            ch_cmd_addr <= queue_addr;
            ch_cmd_len <= queue_len;
            ch_cmd_tag <= queue_tag;
        end
    end

    // count write credits
    reg [7:0] wcredits;

    assign wcredit_ready = |wcredits;

    always @(posedge clk) begin
        if (!rst_n) begin
            wcredits <= 8'd0;
        end else begin
            wcredits <= wcredits + {7'd0, wcredit_in} - {7'd0, wcredit_take};
        end
    end

    // load the write link register
    // The beat fields load every cycle and need no reset, because the crossbar
    // drives zeros whenever no port owns the link.
    always @(posedge clk) begin
        if (!rst_n) begin
            ch_wvalid <= 1'b0;
        end else begin
            ch_wvalid <= beat_valid;
        end
        ch_wdata <= beat_data;
        ch_wstrb <= beat_strb;
        ch_wlast <= beat_last;
        ch_wtag <= beat_tag;
    end

    // capture write acknowledgements
    always @(posedge clk) begin
        if (!rst_n) begin
            ack_valid <= 1'b0;
        end else begin
            ack_valid <= ch_bvalid;
        end
        ack_tag <= ch_btag;
        ack_resp <= ch_bresp;
    end

    // hold the return buffer entries
    // The buffer holds two beats more than the controller's four read credits, so a
    // credit can go back before the response crossbar has taken the beat.
    localparam ENTRIES = 6;
    localparam CREDITS = 4;

    reg  [ENTRIES-1:0]         entry_valid;
    reg  [ENTRIES-1:0]         entry_pending;
    reg  [ENTRIES-1:0]         entry_new;
    wire [ENTRIES*128-1:0]     entry_data;
    wire [ENTRIES*2-1:0]       entry_resp;
    wire [ENTRIES*3-1:0]       entry_port;
    wire [ENTRIES*7-1:0]       entry_slot;
    reg  [ENTRIES*ENTRIES-1:0] entry_older;
    reg  [ENTRIES-1:0]         bid_entry;

    // pick the entry that the next read beat will fill
    // The pick depends on registered state only, so the beat fields load from the
    // pins into that entry every cycle and only entry_valid waits for ch_rvalid.
    reg [ENTRIES-1:0] target;

    always @(*) begin : pick_free
        integer i;
        target = {ENTRIES{1'b0}};
        for (i = ENTRIES - 1; i >= 0; i = i - 1) begin
            if (!entry_valid[i] && !bid_entry[i]) begin
                target = {{(ENTRIES-1){1'b0}}, 1'b1} << i;
            end
        end
    end

    wire [ENTRIES-1:0] allocate = ch_rvalid ? target : {ENTRIES{1'b0}};

    // gate each entry's clock, so the beat loads with no mux in front of the flops
    wire [ENTRIES-1:0] entry_clk;

    genvar entry;
    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
            hc_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (target[entry]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk[entry])
            );

            reg [127:0] data;
            reg [1:0]   resp;
            reg [9:0]   tag;

            always @(posedge entry_clk[entry]) begin
                data <= ch_rdata;
                resp <= ch_rresp;
                tag <= ch_rtag;
            end

            assign entry_data[entry*128 +: 128] = data;
            assign entry_resp[entry*2 +: 2] = resp;
            assign entry_port[entry*3 +: 3] = tag[9:7];
            assign entry_slot[entry*7 +: 7] = tag[6:0];
        end
    endgenerate

    // flag beats for their port's head slot
    reg [ENTRIES-1:0] candidate;
    reg [ENTRIES-1:0] candidate_head;

    always @(*) begin : flag_head
        integer i;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            candidate[i] = entry_valid[i] & ~entry_pending[i];
            candidate_head[i] = entry_slot[i*7 +: 7] == head_copy[entry_port[i*3 +: 3]*7 +: 7];
        end
    end

    // choose the bid, a new head-slot beat first, then other head-slot beats, then oldest
    // A beat that arrives for its port's head bids at once, ahead of older head-slot
    // beats, unless the pass limit below is reached. A new entry is always a
    // candidate, because it is neither pending nor released in its first cycle.
    reg [ENTRIES-1:0] older_any;
    reg [ENTRIES-1:0] older_head;
    reg [ENTRIES-1:0] choice;
    reg               head_present;
    reg               head_new;
    reg               head_waiting;
    reg               new_first_off;

    always @(*) begin : choose_bid
        integer i;
        integer j;
        head_present = |(candidate & candidate_head);
        head_new = |(entry_new & candidate_head) & ~new_first_off;
        head_waiting = |(candidate & candidate_head & ~entry_new);
        for (i = 0; i < ENTRIES; i = i + 1) begin
            older_any[i] = 1'b0;
            older_head[i] = 1'b0;
            for (j = 0; j < ENTRIES; j = j + 1) begin
                if (j != i) begin
                    older_any[i] = older_any[i] | (candidate[j] & entry_older[j*ENTRIES + i]);
                    older_head[i] = older_head[i] | (candidate[j] & entry_older[j*ENTRIES + i] & candidate_head[j]);
                end
            end
            if (head_new) begin
                choice[i] = entry_new[i] & candidate_head[i];
            end else if (head_present) begin
                choice[i] = candidate[i] & candidate_head[i] & ~older_head[i];
            end else begin
                choice[i] = candidate[i] & ~older_any[i];
            end
        end
    end

    // bound the passes of a waiting head-slot beat
    // pass_count counts the cycles in which new head beats went ahead of a head-slot
    // beat that was already waiting, and clears only when no such beat waits. At
    // PASS_LIMIT the new-head priority stays off, so head-slot beats bid oldest first
    // until none waits. The switch is a register to keep it off the head_copy path.
    localparam PASS_LIMIT = 4;

    reg [2:0] pass_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            pass_count <= 3'd0;
            new_first_off <= 1'b0;
        end else if (!head_waiting) begin
            pass_count <= 3'd0;
            new_first_off <= 1'b0;
        end else if (head_new) begin
            pass_count <= pass_count + 3'd1;
            new_first_off <= pass_count == PASS_LIMIT - 1;
        end
    end

    // register the bid and delay its entry select
    reg [ENTRIES-1:0] return_entry;
    reg [ENTRIES-1:0] result_entry;
    reg               return_head;
    reg               result_head;
    reg [2:0]         choice_port;
    reg               choice_head;

    always @(*) begin : bid_fields
        integer i;
        choice_port = 3'd0;
        choice_head = 1'b0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            choice_port = choice_port | ({3{choice[i]}} & entry_port[i*3 +: 3]);
            choice_head = choice_head | (choice[i] & candidate_head[i]);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            bid_valid <= 1'b0;
            bid_head <= 1'b0;
            bid_entry <= {ENTRIES{1'b0}};
            return_entry <= {ENTRIES{1'b0}};
            result_entry <= {ENTRIES{1'b0}};
            return_head <= 1'b0;
            result_head <= 1'b0;
        end else begin
            bid_valid <= |choice;
            bid_head <= choice_head;
            bid_entry <= choice;
            return_entry <= bid_entry;
            result_entry <= return_entry;
            return_head <= bid_head;
            result_head <= return_head;
        end
    end

    always @(posedge clk) begin
        bid_port <= choice_port;
    end

    // drive the bid's beat one cycle after the bid
    always @(*) begin : return_mux
        integer i;
        return_data = 128'd0;
        return_resp = 2'd0;
        return_slot = 7'd0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            return_data = return_data | ({128{return_entry[i]}} & entry_data[i*128 +: 128]);
            return_resp = return_resp | ({2{return_entry[i]}} & entry_resp[i*2 +: 2]);
            return_slot = return_slot | ({7{return_entry[i]}} & entry_slot[i*7 +: 7]);
        end
    end

    // update entries
    // A head-slot bid always wins, so its entry is freed as it bids. The beat is
    // still read from the entry two cycles later, in the same edge that can first
    // overwrite it, which is why the pick skips bid_entry.
    wire [ENTRIES-1:0] head_release = choice_head ? choice : {ENTRIES{1'b0}};
    wire [ENTRIES-1:0] taken_release = (bid_taken && !result_head) ? result_entry : {ENTRIES{1'b0}};
    wire [ENTRIES-1:0] release_entry = head_release | taken_release;
    wire [ENTRIES-1:0] pending_set = choice_head ? {ENTRIES{1'b0}} : choice;
    wire [ENTRIES-1:0] pending_clear = result_head ? {ENTRIES{1'b0}} : result_entry;

    always @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= {ENTRIES{1'b0}};
            entry_pending <= {ENTRIES{1'b0}};
            entry_new <= {ENTRIES{1'b0}};
        end else begin
            entry_valid <= (entry_valid | allocate) & ~release_entry;
            entry_pending <= (entry_pending & ~pending_clear) | pending_set;
            entry_new <= allocate;
        end
    end

    // mark a new beat younger than every other entry
    always @(posedge clk) begin : entry_order
        integer i;
        integer j;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            if (allocate[i]) begin
                for (j = 0; j < ENTRIES; j = j + 1) begin
                    if (j != i) begin
                        entry_older[i*ENTRIES + j] <= 1'b0;
                        entry_older[j*ENTRIES + i] <= 1'b1;
                    end
                end
            end
        end
    end

    // count the entries that a beat cannot load
    reg [2:0] busy_count;

    always @(*) begin : count_busy
        integer i;
        busy_count = 3'd0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            busy_count = busy_count + {2'd0, entry_valid[i] | bid_entry[i]};
        end
    end

    // return read credits
    // credits_out counts the credits sent and not yet used by a beat. A credit goes
    // back while fewer than four are out and every beat that they allow still finds
    // a free entry. The first pulse leaves 9 cycles after reset, so a controller that
    // leaves reset up to 3 cycles later still counts all four.
    reg  [3:0] startup_count;
    reg  [2:0] credits_out;
    wire       credit_room = startup_count[3] & (({1'b0, credits_out} + {1'b0, busy_count}) < ENTRIES);

    // prepare both outcomes from registers, and let ch_rvalid pick one
    // ch_rvalid arrives late in the cycle, so it only selects between the two.
    wire       pulse_idle = credit_room & (credits_out != CREDITS);
    wire       pulse_beat = credit_room;
    wire [2:0] credits_idle = credits_out + {2'd0, pulse_idle};
    wire [2:0] credits_beat = credits_out + {2'd0, pulse_beat} - 3'd1;
    wire       credit_pulse = ch_rvalid ? pulse_beat : pulse_idle;

    always @(posedge clk) begin
        if (!rst_n) begin
            startup_count <= 4'd0;
            credits_out <= 3'd0;
            ch_rcredit <= 1'b0;
        end else begin
            if (startup_count != 4'd9) begin
                startup_count <= startup_count + 4'd1;
            end
            credits_out <= ch_rvalid ? credits_beat : credits_idle;
            ch_rcredit <= credit_pulse;
        end
    end

    // check the return buffer and the credit count
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(ch_rvalid && target == {ENTRIES{1'b0}}));
            assert (!(ch_rvalid && credits_out == 3'd0));
            assert ({1'b0, credits_out} + {1'b0, busy_count} <= ENTRIES);
            assert (pass_count <= PASS_LIMIT);
        end
    end

endmodule
