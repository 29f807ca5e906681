// Write-data crossbar

module hc_wdata_xbar (
    input  wire          clk,
    input  wire          rst_n,

    // piece requests and beats from the ports
    input  wire [7:0]    wreq_valid,
    input  wire [23:0]   wreq_channel,
    input  wire [15:0]   wreq_len,
    output reg  [7:0]    wreq_grant,
    input  wire [7:0]    wbeat_valid,
    input  wire [1023:0] wbeat_data,
    input  wire [127:0]  wbeat_strb,
    input  wire [7:0]    wbeat_last,
    input  wire [79:0]   wbeat_tag,

    // write credits and beats to the channels
    input  wire [7:0]    wcredit_ready,
    output reg  [7:0]    wcredit_take,
    output reg  [7:0]    beat_valid,
    output reg  [1023:0] beat_data,
    output reg  [127:0]  beat_strb,
    output reg  [7:0]    beat_last,
    output reg  [79:0]   beat_tag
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

    // keep grant state for each channel, channel c and port p at index c*8 + p
    reg [63:0] pointer;
    reg [63:0] granted;
    reg [15:0] busy;
    reg [63:0] owner;
    reg [15:0] owner_count;

    // grant straight from the port request registers
    // The request of the port granted last cycle is masked, because its wreq_valid
    // only falls in the cycle after the grant pulse.
    reg [63:0] grant;
    reg [15:0] grant_len;

    always @(*) begin : channel_grant
        integer c;
        integer p;
        reg [7:0] eligible;
        reg [7:0] winner;
        for (c = 0; c < 8; c = c + 1) begin
            for (p = 0; p < 8; p = p + 1) begin
                eligible[p] = wreq_valid[p] & (wreq_channel[p*3 +: 3] == c) & ~granted[c*8 + p];
            end
            winner = round_robin(eligible, pointer[c*8 +: 8]);
            if (!wcredit_ready[c] || busy[c*2 +: 2] != 2'd0) begin
                winner = 8'd0;
            end
            grant[c*8 +: 8] = winner;
            wcredit_take[c] = |winner;
            grant_len[c*2 +: 2] = 2'd0;
            for (p = 0; p < 8; p = p + 1) begin
                grant_len[c*2 +: 2] = grant_len[c*2 +: 2] | ({2{winner[p]}} & wreq_len[p*2 +: 2]);
            end
        end
    end

    // track grants, pointers and link owners
    always @(posedge clk) begin : grant_state
        integer c;
        integer p;
        if (!rst_n) begin
            pointer <= 64'd0;
            granted <= 64'd0;
            busy <= 16'd0;
            owner <= 64'd0;
            owner_count <= 16'd0;
            wreq_grant <= 8'd0;
        end else begin
            granted <= grant;
            for (p = 0; p < 8; p = p + 1) begin
                wreq_grant[p] <= grant[p] | grant[8 + p] | grant[16 + p] | grant[24 + p] | grant[32 + p] | grant[40 + p] | grant[48 + p] | grant[56 + p];
            end
            for (c = 0; c < 8; c = c + 1) begin
                if (wcredit_take[c]) begin
                    pointer[c*8 +: 8] <= ~(grant[c*8 +: 8] | (grant[c*8 +: 8] - 8'd1));
                    busy[c*2 +: 2] <= grant_len[c*2 +: 2];
                end else if (busy[c*2 +: 2] != 2'd0) begin
                    busy[c*2 +: 2] <= busy[c*2 +: 2] - 2'd1;
                end

                // take the length from busy, which holds it in the cycle after the grant
                if (granted[c*8 +: 8] != 8'd0) begin
                    owner[c*8 +: 8] <= granted[c*8 +: 8];
                    owner_count[c*2 +: 2] <= busy[c*2 +: 2];
                end else if (owner_count[c*2 +: 2] != 2'd0) begin
                    owner_count[c*2 +: 2] <= owner_count[c*2 +: 2] - 2'd1;
                end else begin
                    owner[c*8 +: 8] <= 8'd0;
                end
            end
        end
    end

    // steer the owner's beat into the channel link register
    always @(*) begin : beat_mux
        integer c;
        integer p;
        for (c = 0; c < 8; c = c + 1) begin
            beat_valid[c] = 1'b0;
            beat_data[c*128 +: 128] = 128'd0;
            beat_strb[c*16 +: 16] = 16'd0;
            beat_last[c] = 1'b0;
            beat_tag[c*10 +: 10] = 10'd0;
            for (p = 0; p < 8; p = p + 1) begin
                beat_valid[c] = beat_valid[c] | (owner[c*8 + p] & wbeat_valid[p]);
                beat_data[c*128 +: 128] = beat_data[c*128 +: 128] | ({128{owner[c*8 + p]}} & wbeat_data[p*128 +: 128]);
                beat_strb[c*16 +: 16] = beat_strb[c*16 +: 16] | ({16{owner[c*8 + p]}} & wbeat_strb[p*16 +: 16]);
                beat_last[c] = beat_last[c] | (owner[c*8 + p] & wbeat_last[p]);
                beat_tag[c*10 +: 10] = beat_tag[c*10 +: 10] | ({10{owner[c*8 + p]}} & wbeat_tag[p*10 +: 10]);
            end
        end
    end

endmodule
