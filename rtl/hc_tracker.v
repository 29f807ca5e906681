// ID tracker and stamp decision

module hc_tracker #(
    parameter TRACKED_IDS = 16,
    parameter INDEX_WIDTH = 5
) (
    input  wire                   clk,
    input  wire                   rst_n,

    // read lane
    input  wire                   read_valid,
    input  wire [5:0]             read_id,
    input  wire                   read_first,
    input  wire                   read_error,
    input  wire                   read_space,
    input  wire                   read_go,
    output wire                   read_stamp,
    output wire                   read_command,
    output wire [INDEX_WIDTH-1:0] read_index,

    // write lane
    input  wire                   write_valid,
    input  wire [5:0]             write_id,
    input  wire                   write_first,
    input  wire                   write_table_space,
    input  wire                   write_pending_space,
    input  wire                   write_promised,
    output wire                   write_room,
    output wire                   write_stamp,
    output wire [INDEX_WIDTH-1:0] write_index,

    // bursts retired at R and B
    input  wire                   read_release_valid,
    input  wire [INDEX_WIDTH-1:0] read_release_index,
    input  wire                   write_release_valid,
    input  wire [INDEX_WIDTH-1:0] write_release_index,

    // AXI IDs for R and B
    input  wire [INDEX_WIDTH-1:0] read_lookup_index,
    output wire [5:0]             read_lookup_id,
    input  wire [INDEX_WIDTH-1:0] write_lookup_index,
    output wire [5:0]             write_lookup_id
);

    // Entries 0 .. TRACKED_IDS-1 are shared. The last two are kept for writes and reads
    // alone, so that one direction holding every shared entry never stalls the other.
    localparam ENTRIES = TRACKED_IDS + 2;
    localparam WRITE_SPARE = TRACKED_IDS;
    localparam READ_SPARE = TRACKED_IDS + 1;

    wire [6*ENTRIES-1:0]   entry_id;
    wire [ENTRIES-1:0]     entry_valid;
    wire [ENTRIES-1:0]     read_match;
    wire [ENTRIES-1:0]     write_match;
    reg                    write_priority;
    reg  [INDEX_WIDTH-1:0] read_burst_index;
    reg  [INDEX_WIDTH-1:0] write_burst_index;

    // Compare both lane IDs against every entry
    genvar entry;
    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_match
            wire [5:0] id;

            assign id = entry_id[entry*6 +: 6];
            if (entry == WRITE_SPARE) begin : g_write_spare
                assign read_match[entry] = 1'b0;
                assign write_match[entry] = entry_valid[entry] & (id == write_id);
            end else if (entry == READ_SPARE) begin : g_read_spare
                assign read_match[entry] = entry_valid[entry] & (id == read_id);
                assign write_match[entry] = 1'b0;
            end else begin : g_shared
                assign read_match[entry] = entry_valid[entry] & (id == read_id);
                assign write_match[entry] = entry_valid[entry] & (id == write_id);
            end
        end
    endgenerate

    // Prefer a shared hit, because an ID can sit in a shared entry and a spare at once
    wire               read_shared_hit;
    wire               write_shared_hit;
    wire               read_hit;
    wire               write_hit;
    wire [ENTRIES-1:0] read_hit_select;
    wire [ENTRIES-1:0] write_hit_select;

    assign read_shared_hit = |read_match[TRACKED_IDS-1:0];
    assign write_shared_hit = |write_match[TRACKED_IDS-1:0];
    assign read_hit = read_shared_hit | read_match[READ_SPARE];
    assign write_hit = write_shared_hit | write_match[WRITE_SPARE];
    assign read_hit_select = {read_match[READ_SPARE] & ~read_shared_hit, 1'b0, read_match[TRACKED_IDS-1:0]};
    assign write_hit_select = {1'b0, write_match[WRITE_SPARE] & ~write_shared_hit, write_match[TRACKED_IDS-1:0]};

    // A read takes the lowest free shared entry and a write the highest, else the lane's spare
    wire [TRACKED_IDS-1:0] shared_free;
    reg  [TRACKED_IDS-1:0] free_below;
    reg  [TRACKED_IDS-1:0] free_above;
    wire [TRACKED_IDS-1:0] lowest_free;
    wire [TRACKED_IDS-1:0] highest_free;
    wire                   free_seen;
    wire                   second_free_seen;
    integer                shift;
    integer                scan;

    assign shared_free = ~entry_valid[TRACKED_IDS-1:0];

    // Spread the free bits both ways in log steps, so each choice is a few gates deep
    always @* begin
        free_below = {shared_free[TRACKED_IDS-2:0], 1'b0};
        free_above = {1'b0, shared_free[TRACKED_IDS-1:1]};
        for (shift = 1; shift < TRACKED_IDS; shift = shift * 2) begin
            free_below = free_below | (free_below << shift);
            free_above = free_above | (free_above >> shift);
        end
    end

    assign lowest_free = shared_free & ~free_below;
    assign highest_free = shared_free & ~free_above;
    assign free_seen = |shared_free;
    assign second_free_seen = |(shared_free & free_below);

    // Both lanes may take a new entry in one cycle. Two new bursts of one ID share the read's
    // entry; a write takes the lowest free entry whenever its ID is the read lane's, which
    // needs no wait for the hit logic. A new burst counts against the other lane only in a
    // cycle in which it is stamped if it gets an entry. When both such bursts want the one
    // free shared entry, the lane with the turn takes it and the other takes its spare, or
    // waits while its spare is busy. The turn changes at each such meeting and only then,
    // not while both wait with no shared entry free, so the lanes take the last entries in
    // turn. A write whose data request went out a cycle early has the turn, because its
    // grant may already be on its way.
    wire read_new;
    wire write_new;
    wire read_takes;
    wire write_takes;
    wire conflict;
    wire same_id;
    wire contended;
    wire write_turn;
    wire read_shared;
    wire write_shared;
    wire read_can_allocate;
    wire write_can_allocate;
    wire read_entry_ok;
    wire write_entry_ok;
    wire read_ready;
    wire [ENTRIES-1:0] read_allocate_select;
    wire [ENTRIES-1:0] write_allocate_select;

    assign read_new = read_valid & read_first & ~read_hit;
    assign write_new = write_valid & write_first & ~write_hit;
    assign read_takes = read_new & read_space & (read_error | read_go);
    assign write_takes = write_new & write_table_space & write_pending_space;
    assign conflict = read_takes & write_takes;
    assign same_id = (read_id == write_id);
    assign contended = conflict & ~same_id & free_seen & ~second_free_seen;
    assign write_turn = write_priority | write_promised;
    assign read_shared = free_seen & ~(contended & write_turn);
    assign write_shared = free_seen & ~(contended & ~write_turn);
    assign read_can_allocate = read_shared | ~entry_valid[READ_SPARE];
    assign write_can_allocate = write_shared | ~entry_valid[WRITE_SPARE];
    assign read_allocate_select = read_shared ? {2'b00, lowest_free} : {1'b1, 1'b0, {TRACKED_IDS{1'b0}}};
    assign write_allocate_select = write_shared ? {2'b00, same_id ? lowest_free : highest_free}
                                                : {1'b0, 1'b1, {TRACKED_IDS{1'b0}}};
    assign read_entry_ok = ~read_new | read_can_allocate;
    assign write_entry_ok = ~write_new | write_can_allocate;

    // Promise a write entry for the next cycle only if one is left after a read takes one now
    assign write_room = ~entry_valid[WRITE_SPARE] | second_free_seen | (free_seen & ~read_takes);

    always @(posedge clk) begin
        if (!rst_n) begin
            write_priority <= 1'b0;
        end else if (contended && !write_promised) begin
            write_priority <= ~write_priority;
        end
    end

    // Stamp decisions
    assign read_ready = read_valid & read_space & read_entry_ok;
    assign read_stamp = read_ready & (read_error | read_go);
    assign read_command = read_stamp & ~read_error;
    assign write_stamp = write_valid & write_table_space & write_pending_space & write_entry_ok;

    // Entry index of each lane's burst
    wire [ENTRIES-1:0]     read_select;
    wire [ENTRIES-1:0]     write_select;
    reg  [INDEX_WIDTH-1:0] read_select_index;
    reg  [INDEX_WIDTH-1:0] write_select_index;

    assign read_select = read_hit ? read_hit_select : read_allocate_select;
    assign write_select = write_hit ? write_hit_select : write_allocate_select;

    always @* begin
        read_select_index = {INDEX_WIDTH{1'b0}};
        write_select_index = {INDEX_WIDTH{1'b0}};
        for (scan = 0; scan < ENTRIES; scan = scan + 1) begin
            if (read_select[scan]) begin
                read_select_index = read_select_index | scan[INDEX_WIDTH-1:0];
            end
            if (write_select[scan]) begin
                write_select_index = write_select_index | scan[INDEX_WIDTH-1:0];
            end
        end
    end

    always @(posedge clk) begin
        if (read_stamp && read_first) begin
            read_burst_index <= read_select_index;
        end
        if (write_stamp && write_first) begin
            write_burst_index <= write_select_index;
        end
    end

    assign read_index = read_first ? read_select_index : read_burst_index;
    assign write_index = write_first ? write_select_index : write_burst_index;

    // Count bursts per entry
    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
            reg  [5:0] id;
            reg  [5:0] read_count;
            reg  [5:0] write_count;
            wire       read_increment;
            wire       read_decrement;
            wire       write_increment;
            wire       write_decrement;

            assign read_increment = read_stamp & read_first & read_select[entry];
            assign read_decrement = read_release_valid & (read_release_index == entry);
            assign write_increment = write_stamp & write_first & write_select[entry];
            assign write_decrement = write_release_valid & (write_release_index == entry);

            // Both neighbors of each count are ready before the late stamp decision picks one
            wire [5:0] read_up;
            wire [5:0] read_down;
            wire [5:0] write_up;
            wire [5:0] write_down;

            assign read_up = read_count + 6'd1;
            assign read_down = read_count - 6'd1;
            assign write_up = write_count + 6'd1;
            assign write_down = write_count - 6'd1;

            always @(posedge clk) begin
                if (!rst_n) begin
                    read_count <= 6'd0;
                    write_count <= 6'd0;
                end else begin
                    if (read_increment && !read_decrement) begin
                        read_count <= read_up;
                    end else if (read_decrement && !read_increment) begin
                        read_count <= read_down;
                    end
                    if (write_increment && !write_decrement) begin
                        write_count <= write_up;
                    end else if (write_decrement && !write_increment) begin
                        write_count <= write_down;
                    end
                end
            end

            always @(posedge clk) begin
                if (read_increment && !read_hit) begin
                    id <= read_id;
                end else if (write_increment && !write_hit) begin
                    id <= write_id;
                end
            end

            assign entry_valid[entry] = (read_count != 6'd0) | (write_count != 6'd0);
            assign entry_id[entry*6 +: 6] = id;
        end
    endgenerate

    // Read the IDs from a table padded to a power of two, so no index runs past its end
    wire [6*(1<<INDEX_WIDTH)-1:0] id_table;

    assign id_table = {{(6*((1<<INDEX_WIDTH)-ENTRIES)){1'b0}}, entry_id};
    assign read_lookup_id = id_table[read_lookup_index*6 +: 6];
    assign write_lookup_id = id_table[write_lookup_index*6 +: 6];

endmodule
