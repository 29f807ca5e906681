// Request crossbar

module hc_req_xbar (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // commands from the ports' read and write lanes
    input  wire [7:0]   rcmd_valid,
    input  wire [23:0]  rcmd_channel,
    input  wire [263:0] rcmd_addr,
    input  wire [15:0]  rcmd_len,
    input  wire [55:0]  rcmd_slot,
    output reg  [7:0]   rcmd_ready,
    input  wire [7:0]   wcmd_valid,
    input  wire [23:0]  wcmd_channel,
    input  wire [263:0] wcmd_addr,
    input  wire [15:0]  wcmd_len,
    input  wire [39:0]  wcmd_entry,
    output reg  [7:0]   wcmd_ready,

    // commands to the channel queues
    output reg  [7:0]   queue_valid,
    input  wire [7:0]   queue_ready,
    output reg  [7:0]   queue_write,
    output reg  [263:0] queue_addr,
    output reg  [15:0]  queue_len,
    output reg  [79:0]  queue_tag
);

    // grant the lowest request at or above the pointer, else the lowest
    function [7:0] round_robin;
        input [7:0] request;
        input [7:0] above;
        reg   [7:0] masked;
        begin
            masked = request & above;
            if (|masked) begin
                round_robin = masked & (~masked + 8'd1);
            end else begin
                round_robin = request & (~request + 8'd1);
            end
        end
    endfunction

    // take no command until the cycle after reset
    reg running;

    always @(posedge clk) begin
        running <= rst_n;
    end

    // load the holding registers, port p and channel c at index p*8 + c
    // A port's two lanes load the registers of different channels in the same cycle. When
    // both want the same free register, they take turns.
    reg [63:0]   hold_valid;
    wire [2751:0] hold_command;
    reg [63:0]   read_load;
    reg [63:0]   write_load;
    reg [63:0]   load;
    reg [63:0]   taken;
    reg [63:0]   write_select;
    reg [7:0]    same;
    reg [7:0]    write_turn;
    reg [7:0]    read_yield;
    reg [7:0]    write_yield;

    // Decode each pair's load from its own holding register alone, which keeps the other
    // pairs' state off its clock gate
    always @(*) begin : load_decode
        integer p;
        integer c;
        for (p = 0; p < 8; p = p + 1) begin
            same[p] = rcmd_valid[p] & wcmd_valid[p] & (rcmd_channel[p*3 +: 3] == wcmd_channel[p*3 +: 3]);
            read_yield[p] = same[p] & write_turn[p];
            write_yield[p] = same[p] & ~write_turn[p];
            rcmd_ready[p] = running & ~read_yield[p];
            wcmd_ready[p] = running & ~write_yield[p];
            for (c = 0; c < 8; c = c + 1) begin
                if (hold_valid[p*8 + c] && rcmd_channel[p*3 +: 3] == c) begin
                    rcmd_ready[p] = 1'b0;
                end
                if (hold_valid[p*8 + c] && wcmd_channel[p*3 +: 3] == c) begin
                    wcmd_ready[p] = 1'b0;
                end
                write_select[p*8 + c] = wcmd_valid[p] & (wcmd_channel[p*3 +: 3] == c) & ~write_yield[p];
                read_load[p*8 + c] = running & rcmd_valid[p] & (rcmd_channel[p*3 +: 3] == c) & ~hold_valid[p*8 + c]
                                     & ~read_yield[p];
                write_load[p*8 + c] = running & write_select[p*8 + c] & ~hold_valid[p*8 + c];
                load[p*8 + c] = read_load[p*8 + c] | write_load[p*8 + c];
            end
        end
    end

    always @(posedge clk) begin : turn_update
        integer p;
        if (!rst_n) begin
            write_turn <= 8'd0;
        end else begin
            for (p = 0; p < 8; p = p + 1) begin
                if (same[p] && (rcmd_ready[p] || wcmd_ready[p])) begin
                    write_turn[p] <= ~write_turn[p];
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            hold_valid <= 64'd0;
        end else begin
            hold_valid <= (hold_valid & ~taken) | load;
        end
    end

    // gate each holding register's clock with its load
    // The register stores the stamp alone, since the tag's port bits follow from
    // its position.
    genvar pair;
    generate
        for (pair = 0; pair < 64; pair = pair + 1) begin : g_hold
            wire       hold_clk;
            reg [42:0] command;

            hc_clock_gate u_hold_gate (
                .clk         (clk),
                .enable      (load[pair]),
                .test_enable (scan_en),
                .gated_clk   (hold_clk)
            );

            always @(posedge hold_clk) begin
                if (write_select[pair]) begin
                    command <= {1'b1, wcmd_addr[(pair/8)*33 +: 33], wcmd_len[(pair/8)*2 +: 2], 2'b00, wcmd_entry[(pair/8)*5 +: 5]};
                end else begin
                    command <= {1'b0, rcmd_addr[(pair/8)*33 +: 33], rcmd_len[(pair/8)*2 +: 2], rcmd_slot[(pair/8)*7 +: 7]};
                end
            end

            assign hold_command[pair*43 +: 43] = command;
        end
    endgenerate

    // pick one holding register a cycle for each channel
    reg [63:0] pointer;
    reg [63:0] pick;

    always @(*) begin : channel_pick
        integer p;
        integer c;
        reg [7:0]  request;
        reg [7:0]  winner;
        reg [42:0] command;
        reg [2:0]  port;
        for (c = 0; c < 8; c = c + 1) begin
            for (p = 0; p < 8; p = p + 1) begin
                request[p] = hold_valid[p*8 + c];
            end
            winner = round_robin(request, pointer[c*8 +: 8]);
            command = 43'd0;
            port = 3'd0;
            for (p = 0; p < 8; p = p + 1) begin
                pick[c*8 + p] = winner[p];
                taken[p*8 + c] = winner[p] & queue_ready[c];
                command = command | ({43{winner[p]}} & hold_command[(p*8 + c)*43 +: 43]);
                port = port | ({3{winner[p]}} & p[2:0]);
            end
            queue_valid[c] = |request;
            queue_write[c] = command[42];
            queue_addr[c*33 +: 33] = command[41:9];
            queue_len[c*2 +: 2] = command[8:7];
            queue_tag[c*10 +: 10] = {port, command[6:0]};
        end
    end

    // move the pointer past each taken command
    always @(posedge clk) begin : pointer_update
        integer c;
        reg [7:0] winner;
        if (!rst_n) begin
            pointer <= 64'd0;
        end else begin
            for (c = 0; c < 8; c = c + 1) begin
                winner = pick[c*8 +: 8];
                if (queue_valid[c] && queue_ready[c]) begin
                    pointer[c*8 +: 8] <= ~(winner | (winner - 8'd1));
                end
            end
        end
    end

endmodule
