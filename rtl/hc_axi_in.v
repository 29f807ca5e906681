// AXI address skids and write buffer

module hc_axi_in (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire          cfg_load,

    input  wire          awvalid,
    output wire          awready,
    input  wire [5:0]    awid,
    input  wire [39:0]   awaddr,
    input  wire [7:0]    awlen,
    input  wire [2:0]    awsize,
    input  wire [1:0]    awburst,

    input  wire          wvalid,
    output reg           wready,
    input  wire [127:0]  wdata,
    input  wire [15:0]   wstrb,

    input  wire          arvalid,
    output wire          arready,
    input  wire [5:0]    arid,
    input  wire [39:0]   araddr,
    input  wire [7:0]    arlen,
    input  wire [2:0]    arsize,
    input  wire [1:0]    arburst,

    // bursts towards the hash lanes, stepped one block at a time
    output wire          aw_valid,
    output wire [5:0]    aw_id,
    output wire [39:4]   aw_address,
    output wire [7:0]    aw_length,
    output wire          aw_error,
    output wire          aw_first,
    output wire          aw_old,
    input  wire          aw_pop,
    input  wire          aw_advance,
    input  wire [39:6]   aw_next_block,
    input  wire [7:0]    aw_next_length,
    output wire          ar_valid,
    output wire [5:0]    ar_id,
    output wire [39:4]   ar_address,
    output wire [7:0]    ar_length,
    output wire          ar_error,
    output wire          ar_first,
    output wire          ar_old,
    input  wire          ar_pop,
    input  wire          ar_advance,
    input  wire [39:6]   ar_next_block,
    input  wire [7:0]    ar_next_length,

    // head of the write buffer
    output reg  [2:0]    w_count,
    output wire [127:0]  w_data,
    output wire [15:0]   w_strobe,
    output wire          w_push,
    input  wire          w_pop
);

    // Address channel 0 is AW, 1 is AR. A burst is {error, length, address, id}.
    localparam BURST_WIDTH = 51;

    wire [1:0]                 burst_in_valid;
    wire [2*BURST_WIDTH-1:0]   burst_in;
    wire [1:0]                 burst_pop;
    wire [1:0]                 burst_advance;
    wire [83:0]                burst_next;
    wire [1:0]                 handshake;
    reg  [1:0]                 ready;
    reg  [1:0]                 main_valid;
    reg  [1:0]                 continued;
    reg  [1:0]                 spare_valid;
    wire [2*BURST_WIDTH-1:0]   main_burst;

    // Flag unsupported size or burst type on capture
    assign burst_in_valid = {arvalid, awvalid};
    assign burst_in[BURST_WIDTH-1:0] = {(awsize != 3'b100) | (awburst != 2'b01), awlen, awaddr[39:4], awid};
    assign burst_in[2*BURST_WIDTH-1:BURST_WIDTH] = {(arsize != 3'b100) | (arburst != 2'b01), arlen, araddr[39:4], arid};
    assign burst_pop = {ar_pop, aw_pop};
    assign burst_advance = {ar_advance, aw_advance};
    assign burst_next = {ar_next_length, ar_next_block, aw_next_length, aw_next_block};
    assign handshake = burst_in_valid & ready;

    wire [1:0] take;
    wire [1:0] spare_next;
    wire [1:0] main_load;
    wire [1:0] spare_load;

    assign take = main_valid & burst_pop;
    assign spare_next = main_valid & ~take & (spare_valid | handshake);
    assign main_load = ~main_valid | take;
    assign spare_load = ready & main_valid & ~take;

    // Two-entry skids with a registered ready
    always @(posedge clk) begin
        if (!rst_n) begin
            main_valid <= 2'b00;
            spare_valid <= 2'b00;
            ready <= 2'b00;
            continued <= 2'b00;
        end else begin
            main_valid <= (main_valid & ~take) | (main_load & (spare_valid | handshake));
            continued <= (continued & ~take) | burst_advance;
            spare_valid <= spare_next;
            ready <= ~spare_next;
        end
    end

    // Mark the bursts held at a map load as old
    // A lane keeps its map until its old bursts have left, so every burst accepted up to
    // the load cycle is hashed with the previous map and every later one with the new map.
    reg  [1:0] main_old;
    reg  [1:0] spare_old;

    always @(posedge clk) begin
        if (!rst_n) begin
            main_old <= 2'b00;
            spare_old <= 2'b00;
        end else begin
            main_old <= {2{cfg_load}} | (main_load & spare_valid & spare_old) | (~main_load & main_old);
            spare_old <= {2{cfg_load}} | (~spare_load & spare_old);
        end
    end

    // Load the held burst, or step it to its next block after each piece
    // The spare copies the inputs whenever it is free, valid or not, to keep awvalid and
    // arvalid off the clock gates.
    genvar channel;
    generate
        for (channel = 0; channel < 2; channel = channel + 1) begin : g_skid
            wire                   main_clk;
            wire                   spare_clk;
            reg  [BURST_WIDTH-1:0] main;
            reg  [BURST_WIDTH-1:0] spare;

            hc_clock_gate u_main_gate (
                .clk         (clk),
                .enable      (main_load[channel] | burst_advance[channel]),
                .test_enable (scan_en),
                .gated_clk   (main_clk)
            );

            hc_clock_gate u_spare_gate (
                .clk         (clk),
                .enable      (spare_load[channel]),
                .test_enable (scan_en),
                .gated_clk   (spare_clk)
            );

            always @(posedge main_clk) begin
                if (main_load[channel]) begin
                    if (spare_valid[channel]) begin
                        main <= spare;
                    end else begin
                        main <= burst_in[channel*BURST_WIDTH +: BURST_WIDTH];
                    end
                end else begin
                    main[49:6] <= {burst_next[channel*42 + 34 +: 8], burst_next[channel*42 +: 34], 2'b00};
                end
            end

            always @(posedge spare_clk) begin
                spare <= burst_in[channel*BURST_WIDTH +: BURST_WIDTH];
            end

            assign main_burst[channel*BURST_WIDTH +: BURST_WIDTH] = main;
        end
    endgenerate

    assign awready = ready[0];
    assign arready = ready[1];

    assign aw_valid = main_valid[0];
    assign aw_first = ~continued[0];
    assign aw_old = main_old[0];
    assign {aw_error, aw_length, aw_address, aw_id} = main_burst[BURST_WIDTH-1:0];
    assign ar_valid = main_valid[1];
    assign ar_first = ~continued[1];
    assign ar_old = main_old[1];
    assign {ar_error, ar_length, ar_address, ar_id} = main_burst[2*BURST_WIDTH-1:BURST_WIDTH];

    // Write buffer
    wire [575:0] beat;
    reg  [1:0]   write_pointer;
    reg  [1:0]   read_pointer;
    wire [2:0]   count_popped;
    wire         full_with_push;
    wire         full_without_push;

    assign w_push = wvalid & wready;

    // Settle the pop first, so that wvalid only picks between two results
    assign count_popped = w_count - {2'b00, w_pop};
    assign full_with_push = (count_popped == 3'd3);
    assign full_without_push = count_popped[2];

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            w_count <= 3'd0;
            wready <= 1'b0;
        end else begin
            if (w_push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (w_pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            if (w_push) begin
                w_count <= count_popped + 3'd1;
                wready <= ~full_with_push;
            end else begin
                w_count <= count_popped;
                wready <= ~full_without_push;
            end
        end
    end

    // Write the free entry every cycle, so wvalid only moves the pointer
    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_beat
            wire         beat_clk;
            reg  [143:0] word;

            hc_clock_gate u_beat_gate (
                .clk         (clk),
                .enable      (wready & (write_pointer == entry)),
                .test_enable (scan_en),
                .gated_clk   (beat_clk)
            );

            always @(posedge beat_clk) begin
                word <= {wstrb, wdata};
            end

            assign beat[entry*144 +: 144] = word;
        end
    endgenerate

    assign {w_strobe, w_data} = beat[read_pointer*144 +: 144];

endmodule
