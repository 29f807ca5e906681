// Write table and B ordering

module hc_wtable #(
    parameter INDEX_WIDTH = 5
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   scan_en,

    // pieces stamped on the write lane
    input  wire                   allocate,
    input  wire                   allocate_last,
    input  wire [INDEX_WIDTH-1:0] allocate_index,
    output reg  [4:0]             tail_entry,
    output wire                   space,

    // acknowledgements from the channels and from dropped pieces
    input  wire [7:0]             back_valid,
    input  wire [39:0]            back_entry,
    input  wire [15:0]            back_resp,
    input  wire                   error_done_valid,
    input  wire [4:0]             error_done_entry,

    output reg                    bvalid,
    input  wire                   bready,
    output reg  [5:0]             bid,
    output reg  [1:0]             bresp,

    // AXI ID of the head write, held by the tracker
    output wire [INDEX_WIDTH-1:0] lookup_index,
    input  wire [5:0]             lookup_id,

    // writes whose B has left
    output reg                    release_valid,
    output reg  [INDEX_WIDTH-1:0] release_index
);

    reg  [31:0]            done;
    reg  [63:0]            response;
    wire [32*(INDEX_WIDTH+1)-1:0] entry_word;
    reg  [4:0]             head;
    reg  [5:0]             count;
    reg  [1:0]             worst;
    reg  [INDEX_WIDTH-1:0] b_index;
    reg                    spare_valid;

    assign space = ~count[5];

    // Allocate in AW order
    // The free tail entry is written every cycle, so the stamp only moves the pointer.
    genvar slot;
    generate
        for (slot = 0; slot < 32; slot = slot + 1) begin : g_entry
            wire                 entry_clk;
            reg  [INDEX_WIDTH:0] word;

            hc_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (~count[5] & (tail_entry == slot)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= {allocate_last, allocate_index};
            end

            assign entry_word[slot*(INDEX_WIDTH+1) +: INDEX_WIDTH+1] = word;
        end
    endgenerate

    // Decode each acknowledgement once and merge the one-hot results
    reg  [31:0] done_set;
    reg  [63:0] response_set;
    reg  [31:0] hit;
    integer     channel;
    integer     entry;

    always @* begin
        done_set = 32'd0;
        response_set = 64'd0;
        for (channel = 0; channel < 9; channel = channel + 1) begin
            if (channel < 8) begin
                hit = {31'd0, back_valid[channel]} << back_entry[channel*5 +: 5];
            end else begin
                hit = {31'd0, error_done_valid} << error_done_entry;
            end
            done_set = done_set | hit;
            for (entry = 0; entry < 32; entry = entry + 1) begin
                if (channel < 8) begin
                    response_set[entry*2 +: 2] = response_set[entry*2 +: 2] | ({2{hit[entry]}} & back_resp[channel*2 +: 2]);
                end else begin
                    response_set[entry*2 +: 2] = response_set[entry*2 +: 2] | {hit[entry], 1'b0};
                end
            end
        end
    end

    // Step the head over finished pieces, keeping the worst response of the write
    wire       head_done;
    wire       head_last;
    wire [1:0] head_response;
    wire [1:0] merged;
    wire       step;

    assign head_done = done[head];
    assign {head_last, lookup_index} = entry_word[head*(INDEX_WIDTH+1) +: INDEX_WIDTH+1];
    assign head_response = response[head*2 +: 2];
    assign merged = (head_response > worst) ? head_response : worst;
    assign step = head_done & (~head_last | ~spare_valid);

    always @(posedge clk) begin
        if (!rst_n) begin
            done <= 32'd0;
            head <= 5'd0;
            tail_entry <= 5'd0;
            count <= 6'd0;
            worst <= 2'b00;
        end else begin
            done <= (done & ~(step ? (32'd1 << head) : 32'd0)) | done_set;
            if (step) begin
                head <= head + 5'd1;
                worst <= head_last ? 2'b00 : merged;
            end
            if (allocate) begin
                tail_entry <= tail_entry + 5'd1;
            end
            count <= count + {5'd0, allocate} - {5'd0, step};
        end
    end

    always @(posedge clk) begin
        for (entry = 0; entry < 32; entry = entry + 1) begin
            if (done_set[entry]) begin
                response[entry*2 +: 2] <= response_set[entry*2 +: 2];
            end
        end
    end

    // B register with a spare
    // The head steps a finished write only into a free spare, so bready reaches these
    // two entries and nothing behind them.
    wire                   b_finish;
    wire                   b_pop;
    wire                   b_free;
    reg  [5:0]             spare_id;
    reg  [1:0]             spare_response;
    reg  [INDEX_WIDTH-1:0] spare_index;

    assign b_finish = step & head_last;
    assign b_pop = bvalid & bready;
    assign b_free = ~bvalid | b_pop;

    always @(posedge clk) begin
        if (!rst_n) begin
            bvalid <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            bvalid <= ~b_free | spare_valid | b_finish;
            spare_valid <= ~b_free & (spare_valid | b_finish);
        end
    end

    always @(posedge clk) begin
        if (!spare_valid) begin
            spare_id <= lookup_id;
            spare_response <= merged;
            spare_index <= lookup_index;
        end
    end

    always @(posedge clk) begin
        if (b_free && (spare_valid || b_finish)) begin
            if (spare_valid) begin
                bid <= spare_id;
                bresp <= spare_response;
                b_index <= spare_index;
            end else begin
                bid <= lookup_id;
                bresp <= merged;
                b_index <= lookup_index;
            end
        end
    end

    // Retire the write in the tracker once B has left
    always @(posedge clk) begin
        if (!rst_n) begin
            release_valid <= 1'b0;
        end else begin
            release_valid <= bvalid & bready;
        end
    end

    always @(posedge clk) begin
        release_index <= b_index;
    end

endmodule
