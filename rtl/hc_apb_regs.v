// APB configuration registers

module hc_apb_regs (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [11:0] paddr,
    input  wire [31:0] pwdata,
    output reg  [31:0] prdata,
    output reg         pready,
    output reg         pslverr,

    output reg         apply_request,
    input  wire        apply_acknowledge,
    input  wire        loaded,
    output reg  [2:0]  stage_granule,
    output reg  [31:0] stage_mask0,
    output reg  [31:0] stage_mask1,
    output reg  [31:0] stage_mask2
);

    localparam ADDRESS_CTRL = 12'h000;
    localparam ADDRESS_STATUS = 12'h004;
    localparam ADDRESS_GRANULE = 12'h008;
    localparam ADDRESS_MASK0 = 12'h00C;
    localparam ADDRESS_MASK1 = 12'h010;
    localparam ADDRESS_MASK2 = 12'h014;

    reg [2:0]  granule;
    reg [31:0] mask0;
    reg [31:0] mask1;
    reg [31:0] mask2;

    reg        write_apply;
    reg        write_granule;
    reg        write_mask0;
    reg        write_mask1;
    reg        write_mask2;

    reg [31:0] read_value;
    reg        known_address;

    // Answer a setup phase, or an access phase left unanswered across a reset release
    wire respond = psel & ~(penable & pready);
    wire busy = apply_request | apply_acknowledge;

    // Decode the offset
    always @(*) begin
        known_address = 1'b1;
        read_value = 32'd0;
        case (paddr)
            ADDRESS_CTRL: read_value = 32'd0;
            ADDRESS_STATUS: read_value = {30'd0, loaded, busy};
            ADDRESS_GRANULE: read_value = {29'd0, granule};
            ADDRESS_MASK0: read_value = mask0;
            ADDRESS_MASK1: read_value = mask1;
            ADDRESS_MASK2: read_value = mask2;
            default: known_address = 1'b0;
        endcase
    end

    // Refuse unknown offsets, an apply while busy and granule 7
    wire apply_refused = (paddr == ADDRESS_CTRL) & pwrite & pwdata[0] & busy;
    wire granule_refused = (paddr == ADDRESS_GRANULE) & pwrite & (pwdata[2:0] == 3'd7);
    wire refused = ~known_address | apply_refused | granule_refused;

    // Register the reply and the write strobes
    // They are taken at the end of the setup phase, so every output leaves a flop and the
    // bus still needs no wait state.
    always @(posedge clk) begin
        if (!rst_n) begin
            pready <= 1'b0;
            pslverr <= 1'b0;
            prdata <= 32'd0;
            write_apply <= 1'b0;
            write_granule <= 1'b0;
            write_mask0 <= 1'b0;
            write_mask1 <= 1'b0;
            write_mask2 <= 1'b0;
        end else begin
            pready <= respond;
            pslverr <= respond & refused;
            prdata <= (respond & ~pwrite) ? read_value : 32'd0;
            write_apply <= respond & pwrite & ~refused & (paddr == ADDRESS_CTRL) & pwdata[0];
            write_granule <= respond & pwrite & ~refused & (paddr == ADDRESS_GRANULE);
            write_mask0 <= respond & pwrite & (paddr == ADDRESS_MASK0);
            write_mask1 <= respond & pwrite & (paddr == ADDRESS_MASK1);
            write_mask2 <= respond & pwrite & (paddr == ADDRESS_MASK2);
        end
    end

    // Write the fields at the end of the access phase
    always @(posedge clk) begin
        if (!rst_n) begin
            granule <= 3'd0;
            mask0 <= 32'd0;
            mask1 <= 32'd0;
            mask2 <= 32'd0;
        end else begin
            if (write_granule) begin
                granule <= pwdata[2:0];
            end
            if (write_mask0) begin
                mask0 <= pwdata;
            end
            if (write_mask1) begin
                mask1 <= pwdata;
            end
            if (write_mask2) begin
                mask2 <= pwdata;
            end
        end
    end

    // Raise the request and drop it on the acknowledge
    always @(posedge clk) begin
        if (!rst_n) begin
            apply_request <= 1'b0;
        end else if (write_apply) begin
            apply_request <= 1'b1;
        end else if (apply_acknowledge) begin
            apply_request <= 1'b0;
        end
    end

    // Copy the fields at the start of an apply
    // The staging register has no reset, so that a reset of this domain alone cannot change
    // what the clock domain of the ports is loading. It changes only while nothing is busy.
    always @(posedge clk) begin
        if (write_apply) begin
            stage_granule <= granule;
            stage_mask0 <= mask0;
            stage_mask1 <= mask1;
            stage_mask2 <= mask2;
        end
    end

endmodule
