// Reorder buffer

module hc_rob #(
    parameter INDEX_WIDTH = 5
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   scan_en,

    // pieces stamped on the read lane
    input  wire                   piece_push,
    input  wire [1:0]             piece_length,
    input  wire                   piece_last,
    input  wire                   piece_error,
    input  wire [INDEX_WIDTH-1:0] piece_index,
    output reg  [6:0]             tail_slot,
    output wire                   space,

    // beats from the response crossbar
    input  wire                   rbeat_valid,
    input  wire [6:0]             rbeat_slot,
    input  wire [127:0]           rbeat_data,
    input  wire [1:0]             rbeat_resp,
    output wire [6:0]             rob_head,

    // AXI ID of the head piece, held by the tracker
    output wire [INDEX_WIDTH-1:0] lookup_index,
    input  wire [5:0]             lookup_id,

    output wire                   rvalid,
    input  wire                   rready,
    output wire [5:0]             rid,
    output wire [127:0]           rdata,
    output wire [1:0]             rresp,
    output wire                   rlast,

    // bursts whose last beat has left
    output reg                    release_valid,
    output reg  [INDEX_WIDTH-1:0] release_index
);

    // Slot state
    reg  [127:0] slot_valid;
    reg  [1:0]   slot_resp [0:127];
    reg  [7:0]   used;
    reg  [6:0]   head;

    // Piece FIFO, each entry {error, index, last, length}
    localparam PIECE_WIDTH = INDEX_WIDTH + 4;

    wire [32*PIECE_WIDTH-1:0] piece;
    reg  [4:0]             piece_write;
    reg  [4:0]             piece_read;
    reg  [5:0]             piece_count;
    wire                   current_error;
    wire [INDEX_WIDTH-1:0] current_index;
    wire                   current_last;
    wire [1:0]             current_length;

    assign {current_error, current_index, current_last, current_length} = piece[piece_read*PIECE_WIDTH +: PIECE_WIDTH];

    // Take a piece only while four slots and a FIFO entry are free
    assign space = (used <= 8'd124) & ~piece_count[5];

    // Write the free tail entry every cycle, so the stamp only moves the pointer
    genvar entry;
    generate
        for (entry = 0; entry < 32; entry = entry + 1) begin : g_piece
            wire                   piece_clk;
            reg  [PIECE_WIDTH-1:0] word;

            hc_clock_gate u_piece_gate (
                .clk         (clk),
                .enable      (~piece_count[5] & (piece_write == entry)),
                .test_enable (scan_en),
                .gated_clk   (piece_clk)
            );

            always @(posedge piece_clk) begin
                word <= {piece_error, piece_index, piece_last, piece_length};
            end

            assign piece[entry*PIECE_WIDTH +: PIECE_WIDTH] = word;
        end
    endgenerate

    // Head loop
    // Pieces of unsupported reads have no beats in the macros, so they step without
    // their valid bits.
    reg  [1:0] beat;
    reg        stage_valid;
    reg  [1:0] out_valid;
    wire       output_full;
    reg        stepped;
    reg  [6:0] stepped_slot;
    wire       piece_waiting;
    wire       fetch;
    wire       bypass;
    wire       step;
    wire       piece_end;
    wire       piece_pop;
    wire       output_pop;

    assign piece_waiting = (piece_count != 6'd0);
    assign fetch = piece_waiting & ~output_full & (slot_valid[head] | current_error);

    // Pass the head slot's beat straight to an empty R register
    // The beat is still written to the macros but not read back, because a read in
    // the write's cycle returns the old word. The slot compare runs beside the
    // slot_valid mux, so the head loop gains only the final OR.
    assign bypass = piece_waiting & rbeat_valid & (rbeat_slot == head) & ~stage_valid & ~out_valid[0];
    assign step = fetch | bypass;
    assign piece_end = (beat == current_length);
    assign piece_pop = step & piece_end;

    // Count both ways ahead of the step, which arrives late from the head loop
    wire [5:0] count_after_push;
    wire [5:0] count_after_pop;

    assign count_after_push = piece_count + {5'd0, piece_push};
    assign count_after_pop = count_after_push - 6'd1;

    // Decode only under valid, so that unknown slot numbers stay out of the bitmap
    wire [127:0] slot_clear;
    wire [127:0] slot_set;

    assign slot_clear = stepped ? (128'd1 << stepped_slot) : 128'd0;
    assign slot_set = rbeat_valid ? (128'd1 << rbeat_slot) : 128'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            head <= 7'd0;
            beat <= 2'd0;
            piece_write <= 5'd0;
            piece_read <= 5'd0;
            piece_count <= 6'd0;
            tail_slot <= 7'd0;
            used <= 8'd0;
            slot_valid <= 128'd0;
            stepped <= 1'b0;
        end else begin
            if (step) begin
                head <= head + 7'd1;
                beat <= piece_end ? 2'd0 : beat + 2'd1;
            end
            if (piece_pop) begin
                piece_read <= piece_read + 5'd1;
            end
            if (piece_push) begin
                piece_write <= piece_write + 5'd1;
                tail_slot <= tail_slot + {5'd0, piece_length} + 7'd1;
            end
            if (piece_pop) begin
                piece_count <= count_after_pop;
            end else begin
                piece_count <= count_after_push;
            end
            used <= used + (piece_push ? {6'd0, piece_length} + 8'd1 : 8'd0) - {7'd0, stepped};
            slot_valid <= (slot_valid & ~slot_clear) | slot_set;
            stepped <= step;
        end
    end

    // Clear the stepped slot a cycle late to keep the loop's fan-out small. The head has
    // moved past it, and the slot is not handed out again before the clear.
    always @(posedge clk) begin
        if (step) begin
            stepped_slot <= head;
        end
    end

    always @(posedge clk) begin
        if (rbeat_valid) begin
            slot_resp[rbeat_slot] <= rbeat_resp;
        end
    end

    // Beat memories
    wire        write_clk;
    wire        read_clk;
    wire [63:0] read_low;
    wire [63:0] read_high;

    hc_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (rbeat_valid),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    // Open the read clock whenever a piece waits, not on the step itself. The step is
    // the end of the head loop and would miss the gate's setup on the early macro clock.
    // The macros read only with read_enable, so their output holds meanwhile.
    hc_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (piece_waiting),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    hc_sram_128x64 u_ram_low (
        .read_clk      (read_clk),
        .read_enable   (fetch),
        .read_address  (head),
        .read_data     (read_low),
        .write_clk     (write_clk),
        .write_enable  (rbeat_valid),
        .write_address (rbeat_slot),
        .write_data    (rbeat_data[63:0])
    );

    hc_sram_128x64 u_ram_high (
        .read_clk      (read_clk),
        .read_enable   (fetch),
        .read_address  (head),
        .read_data     (read_high),
        .write_clk     (write_clk),
        .write_enable  (rbeat_valid),
        .write_address (rbeat_slot),
        .write_data    (rbeat_data[127:64])
    );

    // Read stage beside the macro outputs
    // The macros hold their output between reads, so a beat can wait here for a free R
    // entry. The stage and two R entries hold the three beats in flight that one beat a
    // cycle needs.
    localparam META_WIDTH = INDEX_WIDTH + 9;

    reg  [INDEX_WIDTH+2:0] stage_meta;
    reg                    stage_error;
    wire                   stage_move;
    wire [127:0]           stage_data;
    wire [META_WIDTH-1:0]  stage_out;

    // Move on whenever the second R entry is free, so rready stays off this path
    // The second entry is only taken behind the first, so the stage and both entries are
    // full exactly when the stage and the second entry are.
    assign stage_move = stage_valid & ~out_valid[1];
    assign output_full = stage_valid & out_valid[1];

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= fetch | (stage_valid & ~stage_move);
        end
    end

    always @(posedge clk) begin
        if (!stage_valid || stage_move) begin
            stage_meta <= {current_index, current_last & piece_end, current_error ? 2'b10 : slot_resp[head]};
            stage_error <= current_error;
        end
    end

    // Fetch the AXI ID on the way out of the stage
    assign lookup_index = stage_meta[INDEX_WIDTH+2:3];
    assign stage_data = stage_error ? 128'd0 : {read_high, read_low};
    assign stage_out = {stage_meta, lookup_id};

    // R output register, two entries
    reg  [127:0]           out_data0;
    reg  [127:0]           out_data1;
    reg  [META_WIDTH-1:0]  out_meta0;
    reg  [META_WIDTH-1:0]  out_meta1;

    assign output_pop = out_valid[0] & rready;

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 2'b00;
        end else begin
            if (!out_valid[0] || output_pop) begin
                out_valid[0] <= out_valid[1] | stage_move | bypass;
            end
            if (out_valid[1]) begin
                out_valid[1] <= ~output_pop;
            end else begin
                out_valid[1] <= stage_move & out_valid[0] & ~output_pop;
            end
        end
    end

    // Only RLAST of the first entry has a reset, because the data matter only under rvalid
    wire out_load0;
    wire out_load1;

    assign out_load0 = ((!out_valid[0] || output_pop) && (out_valid[1] || stage_move)) || bypass;

    // Take a bypassed beat's piece fields from the empty stage
    // The stage reloads the head piece's fields in every cycle that it is empty, and
    // no step can come in the cycle before a bypass, so the fields belong to the beat.
    always @(posedge clk) begin
        if (out_load0) begin
            if (out_valid[1]) begin
                out_data0 <= out_data1;
                out_meta0[META_WIDTH-1:9] <= out_meta1[META_WIDTH-1:9];
                out_meta0[7:0] <= out_meta1[7:0];
            end else if (stage_valid) begin
                out_data0 <= stage_data;
                out_meta0[META_WIDTH-1:9] <= stage_out[META_WIDTH-1:9];
                out_meta0[7:0] <= stage_out[7:0];
            end else begin
                out_data0 <= rbeat_data;
                out_meta0[META_WIDTH-1:9] <= stage_out[META_WIDTH-1:9];
                out_meta0[7:0] <= {rbeat_resp, stage_out[5:0]};
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            out_meta0[8] <= 1'b0;
        end else if (out_load0) begin
            out_meta0[8] <= out_valid[1] ? out_meta1[8] : stage_out[8];
        end
    end

    // Load the second entry through an enable, not a clock gate
    // Its data come from the stage register on the same edge, and a gated clock there left
    // the capture to the simulator's order of events.
    assign out_load1 = stage_move & out_valid[0];

    always @(posedge clk) begin
        if (out_load1) begin
            out_data1 <= stage_data;
            out_meta1 <= stage_out;
        end
    end

    assign rvalid = out_valid[0];
    assign rdata = out_data0;
    assign {rlast, rresp, rid} = out_meta0[8:0];
    assign rob_head = head;

    // Retire the burst in the tracker once its last beat has left
    always @(posedge clk) begin
        if (!rst_n) begin
            release_valid <= 1'b0;
        end else begin
            release_valid <= output_pop & out_meta0[8];
        end
    end

    always @(posedge clk) begin
        release_index <= out_meta0[META_WIDTH-1:9];
    end

endmodule
