// Pending writes and request register

module hc_wpend #(
    parameter PORT = 0
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    // pieces stamped on the write lane
    input  wire          push,
    input  wire [2:0]    push_channel,
    input  wire [32:0]   push_address,
    input  wire [1:0]    push_length,
    input  wire [4:0]    push_entry,
    input  wire          push_error,
    output wire          space,

    // write piece entering the hash register, stamped next cycle if promised
    input  wire          emit,
    input  wire [2:0]    emit_channel,
    input  wire [1:0]    emit_length,
    input  wire          emit_error,
    input  wire          emit_first,
    input  wire          table_space,
    input  wire          entry_room,
    output reg           promised,

    // head of the write buffer
    input  wire [2:0]    w_count,
    input  wire [127:0]  w_data,
    input  wire [15:0]   w_strobe,
    input  wire          w_push,
    output wire          w_pop,

    output reg           wreq_valid,
    output reg  [2:0]    wreq_channel,
    output reg  [1:0]    wreq_len,
    input  wire          wreq_grant,
    output reg           wbeat_valid,
    output reg  [127:0]  wbeat_data,
    output reg  [15:0]   wbeat_strb,
    output reg           wbeat_last,
    output reg  [9:0]    wbeat_tag,

    // pieces of unsupported writes, once their beats are dropped
    output wire          error_done_valid,
    output wire [4:0]    error_done_entry,

    // read commands from the stamp
    input  wire          read_command,
    input  wire [2:0]    read_channel,
    input  wire [32:0]   read_address,
    input  wire [1:0]    read_length,
    input  wire [6:0]    read_slot,
    output wire          read_go,

    // command registers of the two lanes
    output reg           rcmd_valid,
    output reg  [2:0]    rcmd_channel,
    output reg  [32:0]   rcmd_addr,
    output reg  [1:0]    rcmd_len,
    output reg  [6:0]    rcmd_slot,
    input  wire          rcmd_ready,
    output reg           wcmd_valid,
    output reg  [2:0]    wcmd_channel,
    output reg  [32:0]   wcmd_addr,
    output reg  [1:0]    wcmd_len,
    output reg  [4:0]    wcmd_entry,
    input  wire          wcmd_ready
);

    // Pending pieces, each {error, entry, length, address, channel}
    wire [175:0] pending;
    reg  [1:0]  tail;
    reg  [1:0]  head;
    reg  [1:0]  next_grant;
    reg  [2:0]  count;
    reg  [2:0]  granted;
    wire        head_error;
    wire [4:0]  head_entry;
    wire [1:0]  head_length;
    wire [32:0] head_address;
    wire [2:0]  head_channel;
    wire        next_error;
    wire [4:0]  next_entry;
    wire [1:0]  next_length;
    wire [2:0]  next_channel;

    assign {head_error, head_entry, head_length, head_address, head_channel} = pending[head*44 +: 44];
    assign next_error = pending[next_grant*44 + 43];
    assign next_entry = pending[next_grant*44 + 38 +: 5];
    assign next_length = pending[next_grant*44 + 36 +: 2];
    assign next_channel = pending[next_grant*44 +: 3];
    assign space = ~count[2];

    // Write the free tail entry every cycle, so the stamp only moves the pointer
    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_pending
            wire        pending_clk;
            reg  [43:0] piece;

            hc_clock_gate u_pending_gate (
                .clk         (clk),
                .enable      (~count[2] & (tail == entry)),
                .test_enable (scan_en),
                .gated_clk   (pending_clk)
            );

            always @(posedge pending_clk) begin
                piece <= {push_error, push_entry, push_length, push_address, push_channel};
            end

            assign pending[entry*44 +: 44] = piece;
        end
    endgenerate

    // Ask for the data crossbar once the whole piece is in the write buffer
    // The request rises in the cycle after the stamp or the completing W beat, whichever is
    // later, or in the stamp cycle itself when the beats came first. A stream pops one beat
    // a cycle until left is 0, and the next request is raised no earlier than two cycles
    // before the stream ends, so its grant cannot overlap it.
    reg  [1:0] left;
    reg        dropping;
    reg  [4:0] stream_entry;
    wire       waiting;
    wire [2:0] available;
    wire       beats_ready;
    wire       drop_start;
    wire       start;
    wire       candidate;
    wire       candidate_error;
    wire [1:0] candidate_length;
    wire [2:0] candidate_channel;
    wire       stream_room;
    wire       raise_now;
    wire       raise_on_push;
    wire       early;

    assign waiting = (count != granted);
    assign available = w_count - {1'b0, left};
    assign beats_ready = (available > {1'b0, next_length});
    assign drop_start = waiting & next_error & beats_ready & (left == 2'd0);
    assign start = wreq_grant | drop_start;
    assign w_pop = start | (left != 2'd0);
    assign stream_room = (left != 2'd3);

    // Take the piece being stamped when none waits
    assign candidate = waiting | push;
    assign candidate_error = waiting ? next_error : push_error;
    assign candidate_length = waiting ? next_length : push_length;
    assign candidate_channel = waiting ? next_channel : push_channel;

    // Ask in the cycle before the stamp when nothing waits and the stamp cannot fail
    // Its grant can then come in the cycle after the stamp, when the piece is already in
    // the pending FIFO. No write is stamped while the hash register fills, so the
    // table and FIFO space seen now still hold, and the tracker lets this write win.
    assign early = ~wreq_valid & ~waiting & emit & ~emit_error & stream_room & (available > {1'b0, emit_length})
                   & table_space & ~count[2] & (~emit_first | entry_room);

    // Keep wvalid to the last gate before the request flop
    assign raise_now = (candidate & ~candidate_error & stream_room & (available > {1'b0, candidate_length})) | early;
    assign raise_on_push = candidate & ~candidate_error & stream_room & (available == {1'b0, candidate_length});

    always @(posedge clk) begin
        if (!rst_n) begin
            wreq_valid <= 1'b0;
            promised <= 1'b0;
        end else begin
            if (wreq_valid) begin
                wreq_valid <= ~wreq_grant;
            end else begin
                wreq_valid <= raise_now | (raise_on_push & w_push);
            end
            promised <= early;
        end
    end

    // Load the request fields while no request is up, so w_push stays off their enable
    always @(posedge clk) begin
        if (!rst_n) begin
            wreq_channel <= 3'd0;
            wreq_len <= 2'd0;
        end else if (!wreq_valid && (candidate || emit)) begin
            wreq_channel <= candidate ? candidate_channel : emit_channel;
            wreq_len <= candidate ? candidate_length : emit_length;
        end
    end

    // Stream the granted piece, or drop the beats of an unsupported one
    always @(posedge clk) begin
        if (!rst_n) begin
            left <= 2'd0;
            dropping <= 1'b0;
            next_grant <= 2'd0;
        end else if (start) begin
            left <= next_length;
            dropping <= next_error;
            next_grant <= next_grant + 2'd1;
        end else if (left != 2'd0) begin
            left <= left - 2'd1;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            stream_entry <= next_entry;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            wbeat_valid <= 1'b0;
            wbeat_last <= 1'b0;
        end else begin
            wbeat_valid <= wreq_grant | ((left != 2'd0) & ~dropping);
            if (w_pop) begin
                wbeat_last <= start ? (next_length == 2'd0) : (left == 2'd1);
            end
        end
    end

    // Copy the head beat every cycle, because it matters only under wbeat_valid
    always @(posedge clk) begin
        wbeat_data <= w_data;
        wbeat_strb <= w_strobe;
        wbeat_tag <= {PORT[2:0], 2'b00, start ? next_entry : stream_entry};
    end

    // Release the oldest piece one cycle before its last beat is on wbeat
    reg  write_spare_valid;
    reg  read_spare_valid;
    wire release_ready;
    wire write_candidate;
    wire error_retire;
    wire write_go;
    wire head_pop;

    assign release_ready = (granted >= 3'd2) | ((granted == 3'd1) & (left <= 2'd2));
    assign write_candidate = release_ready & ~head_error;
    assign error_retire = release_ready & head_error;
    assign write_go = ~write_spare_valid & write_candidate;
    assign read_go = ~read_spare_valid;
    assign head_pop = write_go | error_retire;
    assign error_done_valid = error_retire;
    assign error_done_entry = head_entry;

    always @(posedge clk) begin
        if (!rst_n) begin
            tail <= 2'd0;
            head <= 2'd0;
            count <= 3'd0;
            granted <= 3'd0;
        end else begin
            if (push) begin
                tail <= tail + 2'd1;
            end
            if (head_pop) begin
                head <= head + 2'd1;
            end
            count <= count + {2'd0, push} - {2'd0, head_pop};
            granted <= granted + {2'd0, start} - {2'd0, head_pop};
        end
    end

    // Read command register with a spare
    // The lanes have a register each, so a command that its channel cannot take holds
    // only the later commands of its own lane.
    wire [44:0] read_incoming;
    reg  [44:0] read_spare;
    wire        read_load;

    assign read_incoming = {read_channel, read_address, read_length, read_slot};
    assign read_load = ~rcmd_valid | rcmd_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            rcmd_valid <= 1'b0;
            read_spare_valid <= 1'b0;
        end else begin
            if (read_load) begin
                rcmd_valid <= read_spare_valid | read_command;
            end
            read_spare_valid <= ~read_load & (read_spare_valid | read_command);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            rcmd_channel <= 3'd0;
        end else if (read_load && (read_spare_valid || read_command)) begin
            rcmd_channel <= read_spare_valid ? read_spare[44:42] : read_channel;
        end
    end

    always @(posedge clk) begin
        if (read_load && (read_spare_valid || read_command)) begin
            {rcmd_addr, rcmd_len, rcmd_slot} <= read_spare_valid ? read_spare[41:0] : read_incoming[41:0];
        end
    end

    // The free spare copies every incoming command, so rcmd_ready only reaches the output register
    wire read_spare_clk;

    hc_clock_gate u_read_spare_gate (
        .clk         (clk),
        .enable      (~read_spare_valid),
        .test_enable (scan_en),
        .gated_clk   (read_spare_clk)
    );

    always @(posedge read_spare_clk) begin
        read_spare <= read_incoming;
    end

    // Write command register with a spare
    wire [42:0] write_incoming;
    reg  [42:0] write_spare;
    wire        write_load;

    assign write_incoming = {head_channel, head_address, head_length, head_entry};
    assign write_load = ~wcmd_valid | wcmd_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            wcmd_valid <= 1'b0;
            write_spare_valid <= 1'b0;
        end else begin
            if (write_load) begin
                wcmd_valid <= write_spare_valid | write_go;
            end
            write_spare_valid <= ~write_load & (write_spare_valid | write_go);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            wcmd_channel <= 3'd0;
        end else if (write_load && (write_spare_valid || write_go)) begin
            wcmd_channel <= write_spare_valid ? write_spare[42:40] : head_channel;
        end
    end

    always @(posedge clk) begin
        if (write_load && (write_spare_valid || write_go)) begin
            {wcmd_addr, wcmd_len, wcmd_entry} <= write_spare_valid ? write_spare[39:0] : write_incoming[39:0];
        end
    end

    wire write_spare_clk;

    hc_clock_gate u_write_spare_gate (
        .clk         (clk),
        .enable      (~write_spare_valid),
        .test_enable (scan_en),
        .gated_clk   (write_spare_clk)
    );

    always @(posedge write_spare_clk) begin
        write_spare <= write_incoming;
    end

endmodule
