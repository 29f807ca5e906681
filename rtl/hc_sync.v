// Two-stage synchronizer

module hc_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output reg  [WIDTH-1:0] q
);

    reg [WIDTH-1:0] capture;

    always @(posedge clk) begin
        if (!rst_n) begin
            capture <= {WIDTH{1'b0}};
            q <= {WIDTH{1'b0}};
        end else begin
            capture <= d;
            q <= capture;
        end
    end

endmodule
