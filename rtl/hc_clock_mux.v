// Test clock mux

module hc_clock_mux (
    input  wire clk_in,
    input  wire test_clk,
    input  wire test_mode,
    output wire clk_out
);

    assign clk_out = test_mode ? test_clk : clk_in;

endmodule
