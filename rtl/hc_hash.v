// Burst split and channel hash

module hc_hash (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    input  wire          cfg_load,
    input  wire [2:0]    cfg_granule,
    input  wire [31:0]   cfg_mask0,
    input  wire [31:0]   cfg_mask1,
    input  wire [31:0]   cfg_mask2,

    // bursts from the address registers
    input  wire          ar_valid,
    input  wire [5:0]    ar_id,
    input  wire [39:4]   ar_address,
    input  wire [7:0]    ar_length,
    input  wire          ar_error,
    input  wire          ar_first,
    input  wire          ar_old,
    output wire          ar_pop,
    output wire          ar_advance,
    output wire [39:6]   ar_next_block,
    output wire [7:0]    ar_next_length,
    input  wire          aw_valid,
    input  wire [5:0]    aw_id,
    input  wire [39:4]   aw_address,
    input  wire [7:0]    aw_length,
    input  wire          aw_error,
    input  wire          aw_first,
    input  wire          aw_old,
    output wire          aw_pop,
    output wire          aw_advance,
    output wire [39:6]   aw_next_block,
    output wire [7:0]    aw_next_length,

    // read lane pieces
    output wire          read_valid,
    output wire [2:0]    read_channel,
    output wire [32:0]   read_address,
    output wire [1:0]    read_length,
    output wire [5:0]    read_id,
    output wire          read_first,
    output wire          read_last,
    output wire          read_error,
    input  wire          read_take,

    // write lane pieces
    output wire          write_valid,
    output wire [2:0]    write_channel,
    output wire [32:0]   write_address,
    output wire [1:0]    write_length,
    output wire [5:0]    write_id,
    output wire          write_first,
    output wire          write_last,
    output wire          write_error,
    input  wire          write_take,

    // write piece entering its register this cycle
    output wire          write_emit,
    output wire [2:0]    write_emit_channel,
    output wire [1:0]    write_emit_length,
    output wire          write_emit_error,
    output wire          write_emit_first,

    output reg           map_loaded
);

    // Lane 0 takes reads, lane 1 writes. A piece is {error, last, first, id, length, address, channel}.
    localparam PIECE_WIDTH = 47;

    wire [1:0]               burst_valid;
    wire [11:0]              burst_id;
    wire [71:0]              burst_address;
    wire [15:0]              burst_length;
    wire [1:0]               burst_error;
    wire [1:0]               burst_first;
    wire [1:0]               burst_old;
    wire [1:0]               pending_next;
    wire [1:0]               burst_pop;
    wire [1:0]               burst_advance;
    wire [83:0]              burst_next;
    wire [1:0]               piece_take;
    wire [1:0]               piece_valid;
    wire [2*PIECE_WIDTH-1:0] piece;

    assign burst_valid = {aw_valid, ar_valid};
    assign burst_id = {aw_id, ar_id};
    assign burst_address = {aw_address, ar_address};
    assign burst_length = {aw_length, ar_length};
    assign burst_error = {aw_error, ar_error};
    assign burst_first = {aw_first, ar_first};
    assign burst_old = {aw_old, ar_old};
    assign piece_take = {write_take, read_take};

    genvar lane;
    genvar local_bit;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
            wire [39:4]            address;
            wire [7:0]             length_left;
            wire [1:0]             room;
            wire                   last;
            wire [1:0]             length;
            wire [2:0]             channel;
            wire [32:0]            local_address;
            wire                   emit;
            wire                   boundary;
            wire                   load;
            wire                   map_clk;
            wire                   piece_clk;
            reg                    pending;
            wire                   still_pending;
            reg  [2:0]             granule;
            reg  [39:9]            mask0;
            reg  [39:9]            mask1;
            reg  [39:9]            mask2;
            reg                    out_valid;
            reg  [PIECE_WIDTH-1:0] out_piece;

            // Take the new map before the first burst accepted after the load
            // A lane between bursts loads at once. Pieces wait for the one cycle of the load,
            // so every piece of a burst uses one map.
            assign boundary = ~burst_valid[lane] | (burst_first[lane] & ~burst_old[lane]);
            assign load = pending & boundary;
            assign still_pending = cfg_load | (pending & ~boundary);

            always @(posedge clk) begin
                if (!rst_n) begin
                    pending <= 1'b0;
                end else begin
                    pending <= still_pending;
                end
            end

            hc_clock_gate u_map_gate (
                .clk         (clk),
                .enable      (load | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (map_clk)
            );

            always @(posedge map_clk) begin
                if (!rst_n) begin
                    granule <= 3'd0;
                    mask0 <= 31'd0;
                    mask1 <= 31'd0;
                    mask2 <= 31'd0;
                end else begin
                    granule <= cfg_granule;
                    mask0 <= cfg_mask0[31:1];
                    mask1 <= cfg_mask1[31:1];
                    mask2 <= cfg_mask2[31:1];
                end
            end

            assign pending_next[lane] = still_pending;

            // Cut the next piece at the 64-byte block
            assign address = burst_address[lane*36 +: 36];
            assign length_left = burst_length[lane*8 +: 8];
            assign room = ~address[5:4];
            assign last = (length_left[7:2] == 6'd0) & (length_left[1:0] <= room);
            assign length = last ? length_left[1:0] : room;

            // Fold the upper bits into the channel
            assign channel[0] = address[6 + granule] ^ (^(address[39:9] & mask0));
            assign channel[1] = address[7 + granule] ^ (^(address[39:9] & mask1));
            assign channel[2] = address[8 + granule] ^ (^(address[39:9] & mask2));

            // Drop address bits G+2..G, then count in 16-byte units
            for (local_bit = 0; local_bit < 33; local_bit = local_bit + 1) begin : g_local
                if (local_bit < 9) begin : g_low
                    assign local_address[local_bit] = (local_bit < granule + 2) ? address[local_bit + 4] : address[local_bit + 7];
                end else begin : g_high
                    assign local_address[local_bit] = address[local_bit + 7];
                end
            end

            // Emit into an empty piece register only, so the stamp decision stays off this path.
            // A lane then gives a piece every other cycle, twice what a port can use.
            assign emit = burst_valid[lane] & ~piece_valid[lane] & ~load;
            assign burst_pop[lane] = emit & last;
            assign burst_advance[lane] = emit & ~last;
            assign burst_next[lane*42 +: 34] = address[39:6] + 34'd1;
            assign burst_next[lane*42 + 34 +: 8] = length_left - {6'd0, room} - 8'd1;

            always @(posedge clk) begin
                if (!rst_n) begin
                    out_valid <= 1'b0;
                end else begin
                    out_valid <= emit | (out_valid & ~piece_take[lane]);
                end
            end

            // Fill the empty piece register every cycle, so the emit decision stays off the gate
            hc_clock_gate u_piece_gate (
                .clk         (clk),
                .enable      (~out_valid),
                .test_enable (scan_en),
                .gated_clk   (piece_clk)
            );

            always @(posedge piece_clk) begin
                out_piece <= {burst_error[lane], last, burst_first[lane], burst_id[lane*6 +: 6], length, local_address, channel};
            end

            // Show the write piece a cycle before its stamp
            if (lane == 1) begin : g_write_emit
                assign write_emit = emit;
                assign write_emit_channel = channel;
                assign write_emit_length = length;
            end

            assign piece_valid[lane] = out_valid;
            assign piece[lane*PIECE_WIDTH +: PIECE_WIDTH] = out_piece;
        end
    endgenerate

    assign ar_pop = burst_pop[0];
    assign ar_advance = burst_advance[0];
    assign ar_next_block = burst_next[33:0];
    assign ar_next_length = burst_next[41:34];
    assign aw_pop = burst_pop[1];
    assign aw_advance = burst_advance[1];
    assign aw_next_block = burst_next[75:42];
    assign aw_next_length = burst_next[83:76];

    assign read_valid = piece_valid[0];
    assign {read_error, read_last, read_first, read_id, read_length, read_address, read_channel} = piece[PIECE_WIDTH-1:0];
    assign write_valid = piece_valid[1];
    assign {write_error, write_last, write_first, write_id, write_length, write_address, write_channel} = piece[2*PIECE_WIDTH-1:PIECE_WIDTH];

    assign write_emit_error = aw_error;
    assign write_emit_first = aw_first;

    // Report both lanes loaded since the last load pulse
    always @(posedge clk) begin
        if (!rst_n) begin
            map_loaded <= 1'b1;
        end else begin
            map_loaded <= ~|pending_next;
        end
    end

endmodule
