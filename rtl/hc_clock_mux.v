// Test clock mux

module hc_clock_mux (
    input  wire clk_in,
    input  wire test_clk,
    input  wire test_mode,
    output wire clk_out
);

    wire functional;

    // Select the clock in one AND-OR cell
    // Each clock enters the tree at one pin of one named cell, so synthesis can neither merge
    // nor copy the root, and each mode keeps one arc. The select is not free of hazards, so
    // test_mode may change only while both clocks are low.
    INVx2_ASAP7_75t_R u_select_inverter (
        .A (test_mode),
        .Y (functional)
    );

    AO22x2_ASAP7_75t_R u_cell (
        .A1 (clk_in),
        .A2 (functional),
        .B1 (test_clk),
        .B2 (test_mode),
        .Y  (clk_out)
    );

endmodule
