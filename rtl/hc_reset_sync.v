// Reset synchronizer

module hc_reset_sync (
    input  wire clk,
    input  wire test_mode,
    input  wire rst_n_in,
    output wire rst_n_out
);

    reg capture;
    reg release_n;

    // Sample the pin in the domain
    // Neither flop has a reset of its own, because the kit has no scan flop with an
    // asynchronous reset. The clock must therefore run while the pin is low.
    always @(posedge clk) begin
        capture <= rst_n_in;
        release_n <= capture;
    end

    // Hold the domain out of reset during shift
    assign rst_n_out = release_n | test_mode;

endmodule
