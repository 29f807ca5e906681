// Configuration apply handshake

module hc_cfg_sync (
    input  wire        apb_clk,
    input  wire        apb_rst_n,
    input  wire        apply_request,
    output wire        apb_acknowledge,
    output wire        apb_loaded,
    input  wire [2:0]  stage_granule,
    input  wire [31:0] stage_mask0,
    input  wire [31:0] stage_mask1,
    input  wire [31:0] stage_mask2,

    input  wire        mc_clk,
    input  wire        mc_rst_n,
    input  wire [7:0]  map_loaded,
    output reg         cfg_load,
    output reg  [2:0]  cfg_granule,
    output reg  [31:0] cfg_mask0,
    output reg  [31:0] cfg_mask1,
    output reg  [31:0] cfg_mask2
);

    // Cycles from the load pulse until the registered map_loaded of every port can be trusted
    localparam SETTLE_LAST = 2'd3;

    wire       request;
    reg        acknowledge;
    reg        loaded;
    reg        waiting;
    reg        maps_loaded;
    reg  [1:0] settle;
    wire       settled;
    wire       start;

    // Synchronize the request
    hc_sync u_request_sync (
        .clk   (mc_clk),
        .rst_n (mc_rst_n),
        .d     (apply_request),
        .q     (request)
    );

    // Combine the ports
    always @(posedge mc_clk) begin
        if (!mc_rst_n) begin
            maps_loaded <= 1'b0;
        end else begin
            maps_loaded <= &map_loaded;
        end
    end

    // Load, wait for every lane and acknowledge
    // A new load starts only once every lane has taken the previous one, because lanes that
    // are still pending read the copy below. A request that falls before the acknowledge ends
    // the wait with no acknowledge, while the lanes go on to load the copy.
    assign settled = (settle == SETTLE_LAST);
    assign start = request & ~waiting & ~acknowledge & settled & maps_loaded;

    always @(posedge mc_clk) begin
        if (!mc_rst_n) begin
            cfg_load <= 1'b0;
            waiting <= 1'b0;
            acknowledge <= 1'b0;
            loaded <= 1'b0;
            settle <= SETTLE_LAST;
        end else begin
            cfg_load <= start;
            if (start) begin
                settle <= 2'd0;
            end else if (!settled) begin
                settle <= settle + 2'd1;
            end
            if (acknowledge) begin
                if (!request) begin
                    acknowledge <= 1'b0;
                end
            end else if (!request) begin
                waiting <= 1'b0;
            end else if (start) begin
                waiting <= 1'b1;
            end else if (waiting && settled && maps_loaded) begin
                waiting <= 1'b0;
                loaded <= 1'b1;
                acknowledge <= 1'b1;
            end
        end
    end

    // Copy the staging values on the load, with the masks cut below bit G+3 (G = 6 + granule)
    // They are stable while the synchronized request is high, because the staging register
    // changes only while both the request and the acknowledge are low.
    reg  [31:0] above;
    integer     bit_index;

    always @* begin
        above[0] = 1'b0;
        for (bit_index = 1; bit_index < 32; bit_index = bit_index + 1) begin
            above[bit_index] = (bit_index - 1 >= stage_granule);
        end
    end

    always @(posedge mc_clk) begin
        if (start) begin
            cfg_granule <= stage_granule;
            cfg_mask0 <= above & stage_mask0;
            cfg_mask1 <= above & stage_mask1;
            cfg_mask2 <= above & stage_mask2;
        end
    end

    // Return the acknowledge and LOADED
    hc_sync u_acknowledge_sync (
        .clk   (apb_clk),
        .rst_n (apb_rst_n),
        .d     (acknowledge),
        .q     (apb_acknowledge)
    );

    // Keep LOADED through a pclk reset
    // Its source is clk_mc state that presetn leaves alone, so a cleared copy would read 0
    // for two pclk cycles after the reset although the map is still loaded.
    hc_sync u_loaded_sync (
        .clk   (apb_clk),
        .rst_n (1'b1),
        .d     (loaded),
        .q     (apb_loaded)
    );

endmodule
