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
    input  wire [7:0]  port_idle,
    output reg         cfg_hold,
    output reg         cfg_load,
    output wire [2:0]  cfg_granule,
    output wire [31:0] cfg_mask0,
    output wire [31:0] cfg_mask1,
    output wire [31:0] cfg_mask2
);

    // Cycles to wait after cfg_hold rises before port_idle is trusted. The ports register
    // awready and port_idle, so a burst accepted just after the rise shows up late.
    localparam SETTLE_LAST = 3'd7;

    wire       request;
    reg        acknowledge;
    reg        loaded;
    reg        ports_idle;
    reg  [2:0] settle;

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
            ports_idle <= 1'b0;
        end else begin
            ports_idle <= &port_idle;
        end
    end

    // Hold, drain, load and acknowledge
    always @(posedge mc_clk) begin
        if (!mc_rst_n) begin
            cfg_hold <= 1'b0;
            cfg_load <= 1'b0;
            acknowledge <= 1'b0;
            loaded <= 1'b0;
            settle <= 3'd0;
        end else begin
            cfg_load <= 1'b0;
            if (cfg_load) begin
                cfg_hold <= 1'b0;
            end else if (acknowledge) begin
                if (!request) begin
                    acknowledge <= 1'b0;
                end
            end else if (!request) begin
                cfg_hold <= 1'b0;
                settle <= 3'd0;
            end else if (!cfg_hold) begin
                cfg_hold <= 1'b1;
            end else if (settle != SETTLE_LAST) begin
                settle <= settle + 3'd1;
            end else if (ports_idle) begin
                cfg_load <= 1'b1;
                loaded <= 1'b1;
                acknowledge <= 1'b1;
                settle <= 3'd0;
            end
        end
    end

    // Pass the staging values
    // They are stable whenever cfg_load can pulse, because the staging register changes
    // only while both the request and the acknowledge are low.
    assign cfg_granule = stage_granule;
    assign cfg_mask0 = stage_mask0;
    assign cfg_mask1 = stage_mask1;
    assign cfg_mask2 = stage_mask2;

    // Return the acknowledge and LOADED
    hc_sync u_acknowledge_sync (
        .clk   (apb_clk),
        .rst_n (apb_rst_n),
        .d     (acknowledge),
        .q     (apb_acknowledge)
    );

    hc_sync u_loaded_sync (
        .clk   (apb_clk),
        .rst_n (apb_rst_n),
        .d     (loaded),
        .q     (apb_loaded)
    );

endmodule
