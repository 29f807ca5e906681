// Pending-write mutant miter

module hc_wpend_miter #(parameter PORT = 0) (
    input wire clk,
    input wire rst_n,
    input wire push, input wire [2:0] push_channel, input wire [32:0] push_address, input wire [1:0] push_length,
    input wire [4:0] push_entry, input wire push_error,
    input wire emit, input wire [2:0] emit_channel, input wire [1:0] emit_length, input wire emit_error,
    input wire emit_first, input wire table_space, input wire entry_room,
    input wire [127:0] w_data, input wire [15:0] w_strobe, input wire w_push,
    input wire wreq_grant,
    input wire read_command, input wire [2:0] read_channel,
    input wire [32:0] read_address, input wire [1:0] read_length, input wire [6:0] read_slot,
    input wire rcmd_ready, input wire wcmd_ready
);
    wire [254:0] out_a;
    wire [254:0] out_b;
    wire valid_a, valid_b, beat_a, beat_b;
    wire [2:0] channel_a, channel_b;
    wire [1:0] len_a, len_b;

    hc_wpend_original #(.PORT(PORT)) a (
        .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
        .push(push), .push_channel(push_channel), .push_address(push_address), .push_length(push_length),
        .push_entry(push_entry), .push_error(push_error), .space(out_a[0]),
        .emit(emit), .emit_channel(emit_channel), .emit_length(emit_length), .emit_error(emit_error),
        .emit_first(emit_first), .table_space(table_space), .entry_room(entry_room), .promised(out_a[1]),
        .w_count(w_count), .w_data(w_data), .w_strobe(w_strobe), .w_push(w_push), .w_pop(out_a[2]),
        .wreq_valid(valid_a), .wreq_channel(channel_a), .wreq_len(len_a), .wreq_grant(wreq_grant),
        .wbeat_valid(beat_a), .wbeat_data(out_a[130:3]), .wbeat_strb(out_a[146:131]), .wbeat_last(out_a[147]),
        .wbeat_tag(out_a[157:148]), .error_done_valid(out_a[158]), .error_done_entry(out_a[163:159]),
        .read_command(read_command), .read_channel(read_channel),
        .read_address(read_address), .read_length(read_length), .read_slot(read_slot), .read_go(out_a[164]),
        .rcmd_valid(out_a[165]), .rcmd_channel(out_a[168:166]), .rcmd_addr(out_a[201:169]),
        .rcmd_len(out_a[203:202]), .rcmd_slot(out_a[210:204]), .rcmd_ready(rcmd_ready),
        .wcmd_valid(out_a[211]), .wcmd_channel(out_a[214:212]), .wcmd_addr(out_a[247:215]),
        .wcmd_len(out_a[249:248]), .wcmd_entry(out_a[254:250]), .wcmd_ready(wcmd_ready)
    );

    hc_wpend_mutant #(.PORT(PORT)) b (
        .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
        .push(push), .push_channel(push_channel), .push_address(push_address), .push_length(push_length),
        .push_entry(push_entry), .push_error(push_error), .space(out_b[0]),
        .emit(emit), .emit_channel(emit_channel), .emit_length(emit_length), .emit_error(emit_error),
        .emit_first(emit_first), .table_space(table_space), .entry_room(entry_room), .promised(out_b[1]),
        .w_count(w_count), .w_data(w_data), .w_strobe(w_strobe), .w_push(w_push), .w_pop(out_b[2]),
        .wreq_valid(valid_b), .wreq_channel(channel_b), .wreq_len(len_b), .wreq_grant(wreq_grant),
        .wbeat_valid(beat_b), .wbeat_data(out_b[130:3]), .wbeat_strb(out_b[146:131]), .wbeat_last(out_b[147]),
        .wbeat_tag(out_b[157:148]), .error_done_valid(out_b[158]), .error_done_entry(out_b[163:159]),
        .read_command(read_command), .read_channel(read_channel),
        .read_address(read_address), .read_length(read_length), .read_slot(read_slot), .read_go(out_b[164]),
        .rcmd_valid(out_b[165]), .rcmd_channel(out_b[168:166]), .rcmd_addr(out_b[201:169]),
        .rcmd_len(out_b[203:202]), .rcmd_slot(out_b[210:204]), .rcmd_ready(rcmd_ready),
        .wcmd_valid(out_b[211]), .wcmd_channel(out_b[214:212]), .wcmd_addr(out_b[247:215]),
        .wcmd_len(out_b[249:248]), .wcmd_entry(out_b[254:250]), .wcmd_ready(wcmd_ready)
    );

    // W buffer count of the AXI input, whose wready is low at four beats
    reg [2:0] w_count = 3'd0;
    always @(posedge clk) begin
        if (!rst_n) w_count <= 3'd0;
        else w_count <= w_count - {2'd0, out_a[2]} + {2'd0, w_push};
    end
    always @(*) if (w_push) assume (rst_n && w_count < 3'd4);

    // hash register, filled only while empty
    reg piece_valid = 1'b0;
    reg [2:0] piece_channel = 3'd0;
    reg [1:0] piece_length = 2'd0;
    reg piece_error = 1'b0;
    always @(posedge clk) begin
        if (!rst_n) piece_valid <= 1'b0;
        else piece_valid <= emit | (piece_valid & ~push);
        if (!piece_valid) begin
            piece_channel <= emit_channel;
            piece_length <= emit_length;
            piece_error <= emit_error;
        end
    end
    always @(*) begin
        if (emit) assume (!piece_valid);
        if (push) assume (piece_valid && push_channel == piece_channel && push_length == piece_length
                          && push_error == piece_error && out_a[0]);
        // A promised write is stamped in the next cycle, because the tracker lets it win.
        if (out_a[1]) assume (push);
    end

    // one reset at the start
    reg started = 1'b0;
    always @(posedge clk) started <= 1'b1;
    always @(*) assume (rst_n == started);

    // grants only to a raised request, never two cycles running
    reg past_valid = 1'b0;
    reg past_grant = 1'b0;
    always @(posedge clk) begin
        past_valid <= valid_a;
        past_grant <= wreq_grant;
    end
    always @(*) if (wreq_grant) assume (started && past_valid && !past_grant);

    // owner window of the write-data crossbar
    reg [1:0] busy = 2'd0;
    reg [1:0] owner_count = 2'd0;
    reg owner = 1'b0;
    always @(posedge clk) begin
        busy <= len_a;
        if (!rst_n) begin
            owner <= 1'b0;
            owner_count <= 2'd0;
        end else if (wreq_grant) begin
            owner <= 1'b1;
            owner_count <= busy;
        end else if (owner_count != 2'd0) begin
            owner_count <= owner_count - 2'd1;
        end else begin
            owner <= 1'b0;
        end
    end

    // compare what the rest of the block reads
    // The crossbar reads wreq_channel and wreq_len only under wreq_valid, and wbeat_valid only
    // in the owner window.
    always @(*) if (started) begin
        assert (out_a == out_b);
        assert (valid_a == valid_b);
        if (valid_a) assert (channel_a == channel_b && len_a == len_b);
        if (owner) assert (beat_a == beat_b);
    end
endmodule
