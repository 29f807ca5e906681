// Formal stand-ins for the channel unit

// pass the clock
// run.sh turns each entry's gated clock into a load enable, so an entry's tag holds
// between loads as it does behind the clock gate.
module hc_clock_gate (input wire clk, input wire enable, input wire test_enable, output wire gated_clk);
    assign gated_clk = clk;
endmodule

module hc_sram_64x64 (
    input  wire        read_clk,
    input  wire        read_enable,
    input  wire [5:0]  read_address,
    output wire [63:0] read_data,
    input  wire        write_clk,
    input  wire        write_enable,
    input  wire [5:0]  write_address,
    input  wire [63:0] write_data
);
    assign read_data = 64'd0;
endmodule
