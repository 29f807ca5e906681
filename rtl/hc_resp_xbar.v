// Response crossbar

module hc_resp_xbar (
    input  wire          clk,
    input  wire          rst_n,

    // bids and beats from the channel return buffers
    input  wire [7:0]    bid_valid,
    input  wire [23:0]   bid_port,
    input  wire [7:0]    bid_head,
    input  wire [55:0]   return_slot,
    input  wire [1023:0] return_data,
    input  wire [15:0]   return_resp,
    output reg  [7:0]    bid_taken,

    // reorder heads from the ports, one copy per pair of channels
    input  wire [55:0]   rob_head,
    output reg  [223:0]  head_copy,

    // write acknowledgements from the channels
    input  wire [7:0]    ack_valid,
    input  wire [79:0]   ack_tag,
    input  wire [15:0]   ack_resp,

    // read beats to the reorder buffers
    output reg  [7:0]    rbeat_valid,
    output reg  [55:0]   rbeat_slot,
    output reg  [1023:0] rbeat_data,
    output reg  [15:0]   rbeat_resp,

    // write acknowledgements to the write tables
    output reg  [63:0]   back_valid,
    output reg  [319:0]  back_entry,
    output reg  [127:0]  back_resp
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

    // register the bids beside each port, port p and channel c at index p*8 + c
    reg [63:0] request;
    reg [63:0] request_head;

    always @(posedge clk) begin : bid_copy
        integer p;
        integer c;
        if (!rst_n) begin
            request <= 64'd0;
            request_head <= 64'd0;
        end else begin
            for (p = 0; p < 8; p = p + 1) begin
                for (c = 0; c < 8; c = c + 1) begin
                    request[p*8 + c] <= bid_valid[c] & (bid_port[c*3 +: 3] == p);
                    request_head[p*8 + c] <= bid_valid[c] & (bid_port[c*3 +: 3] == p) & bid_head[c];
                end
            end
        end
    end

    // grant each port a head-slot beat first, else round-robin
    reg [63:0] pointer;
    reg [63:0] grant;
    reg [63:0] granted;

    always @(*) begin : port_grant
        integer p;
        reg [7:0] head;
        for (p = 0; p < 8; p = p + 1) begin
            head = request_head[p*8 +: 8];
            if (|head) begin
                grant[p*8 +: 8] = round_robin(head, pointer[p*8 +: 8]);
            end else begin
                grant[p*8 +: 8] = round_robin(request[p*8 +: 8], pointer[p*8 +: 8]);
            end
        end
    end

    // remember the grants and move the pointers
    always @(posedge clk) begin : grant_state
        integer p;
        if (!rst_n) begin
            pointer <= 64'd0;
            granted <= 64'd0;
        end else begin
            granted <= grant;
            for (p = 0; p < 8; p = p + 1) begin
                if (grant[p*8 +: 8] != 8'd0) begin
                    pointer[p*8 +: 8] <= ~(grant[p*8 +: 8] | (grant[p*8 +: 8] - 8'd1));
                end
            end
        end
    end

    // tell each channel whether its bid of two cycles ago was taken
    always @(*) begin : taken_return
        integer p;
        integer c;
        for (c = 0; c < 8; c = c + 1) begin
            bid_taken[c] = 1'b0;
            for (p = 0; p < 8; p = p + 1) begin
                bid_taken[c] = bid_taken[c] | granted[p*8 + c];
            end
        end
    end

    // load the winning beat beside the reorder macros
    always @(posedge clk) begin : beat_register
        integer p;
        integer c;
        reg [127:0] data;
        reg [6:0]   slot;
        reg [1:0]   resp;
        for (p = 0; p < 8; p = p + 1) begin
            data = 128'd0;
            slot = 7'd0;
            resp = 2'd0;
            for (c = 0; c < 8; c = c + 1) begin
                if (grant[p*8 + c]) begin
                    data = data | return_data[c*128 +: 128];
                    slot = slot | return_slot[c*7 +: 7];
                    resp = resp | return_resp[c*2 +: 2];
                end
            end
            if (!rst_n) begin
                rbeat_valid[p] <= 1'b0;
            end else begin
                rbeat_valid[p] <= grant[p*8 +: 8] != 8'd0;
            end
            rbeat_data[p*128 +: 128] <= data;
            rbeat_slot[p*7 +: 7] <= slot;
            rbeat_resp[p*2 +: 2] <= resp;
        end
    end

    // copy the reorder heads between each pair of channels
    always @(posedge clk) begin
        head_copy <= {4{rob_head}};
    end

    // register the acknowledgements beside each port
    always @(posedge clk) begin : ack_register
        integer p;
        integer c;
        for (p = 0; p < 8; p = p + 1) begin
            for (c = 0; c < 8; c = c + 1) begin
                if (!rst_n) begin
                    back_valid[p*8 + c] <= 1'b0;
                end else begin
                    back_valid[p*8 + c] <= ack_valid[c] & (ack_tag[c*10 + 7 +: 3] == p);
                end
                back_entry[p*40 + c*5 +: 5] <= ack_tag[c*10 +: 5];
                back_resp[p*16 + c*2 +: 2] <= ack_resp[c*2 +: 2];
            end
        end
    end

endmodule
