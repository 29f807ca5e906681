// Request crossbar

module hc_req_xbar (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // commands from the ports
    input  wire [7:0]   req_valid,
    input  wire [23:0]  req_channel,
    input  wire [7:0]   req_write,
    input  wire [263:0] req_addr,
    input  wire [15:0]  req_len,
    input  wire [79:0]  req_tag,
    output reg  [7:0]   req_ready,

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
    reg [63:0]   hold_valid;
    wire [2751:0] hold_command;
    reg [63:0]   load;
    reg [63:0]   taken;

    always @(*) begin : load_decode
        integer p;
        integer c;
        for (p = 0; p < 8; p = p + 1) begin
            req_ready[p] = running;
            for (c = 0; c < 8; c = c + 1) begin
                if (hold_valid[p*8 + c] && req_channel[p*3 +: 3] == c) begin
                    req_ready[p] = 1'b0;
                end
                load[p*8 + c] = running & req_valid[p] & (req_channel[p*3 +: 3] == c) & ~hold_valid[p*8 + c];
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
                command <= {req_write[pair/8], req_addr[(pair/8)*33 +: 33], req_len[(pair/8)*2 +: 2], req_tag[(pair/8)*10 +: 7]};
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
